Mutant survivors
================

The function sign-off's mutant check, run twice on the frozen RTL (0ddade7)::

    signoff run signoff/utx.toml --only mutants --out build/signoff/mutants_a -j 2
    PASS  26 of 30 over all modules (86.7%), 19 of 20 in control logic (95%)

Four mutants survive. Each was read against the RTL to find an input that exposes it, and none was
found: in each case the mutated logic only ever repeats a value that the design already holds, or
differs only in state that no output reads before it is cleared. No test was added, because no
test can catch them. The four are listed with what was run for each.

===========================================  =====================================================
mutant                                       outcome
===========================================  =====================================================
``utx_plan_fifo``, entry 42's write enable   unreachable. The FIFO keeps the write pointer less
stuck at 1                                   the read pointer equal to the stored count (mod 64)
                                             and never stores 64, so entry 42 is free whenever the
                                             write pointer stands on it, and it is read only after
                                             a real write. Proved by k-induction (SymbiYosys) on a
                                             copy of the plan FIFO and grant scheduler with the
                                             invariants as assertions.
``utx_grant_scheduler``, ``fit_state[1]``    unreachable. The idle branch also fires in
stuck at 0 in the idle match for             ``FIT_FINISH``, but there ``fit_llid`` already equals
``fit_llid``                                 ``entry_llid[fit_pointer]``, so the mutant reloads the
                                             value held. Proved in the same k-induction run.
``utx_async_fifo``, ``write_binary``         not observable. The client-side pointer is cleared at
without reset                                the first client edge in reset, since the write clear
                                             is held by ``client_ready``'s asynchronous reset.
                                             Before that edge it feeds only registers in reset and
                                             a write address gated off. Reasoned, not proved.
``utx_queue_manager``, ``publish_pending``   not observable. It differs only between a client
without reset                                reset and the next client edge, and what it may write
                                             into the crossing FIFO is flushed on the line side
                                             before any output depends on it. Reasoned, not
                                             proved; a directed run in a scratch copy of the bench
                                             hit a pending publication in 12 of 72 client resets
                                             and passed with and without the mutant.
===========================================  =====================================================

The proofs were seen to fail on wrong invariants (one place tighter on the FIFO bound fails at
step 5, a wrong ``fit_llid`` relation at step 7), and a cover run reaches ``FIT_FINISH`` with two
unfitted grants. The harnesses rewrite the clock-gated registers as enable flops and live outside
the repository, so the proofs are a record of this run, not a check that CI repeats. Eight of
the bench's runs at seeds 2 to 4 pass with each survivor in place (96 of 96), while the same
build fails at some seeds with caught mutants in place.

A control-logic survivor, ``u_ring_node.u_client_commit.request_reset_n`` (19 of 20 in control
logic), was not analysed.
