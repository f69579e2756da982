Mutant survivors
================

The function sign-off's mutant check on the RTL of commit 8477c41, which made the grant scheduler
decide each grant at its own start edge and gave the plan FIFO a skip to a burst's first entry::

    signoff run signoff/utx.toml -j 3 --only lock,design,bench,goals,mutants,coverage --out ...
    PASS  mutants      2 of 2 items passed, 720 s      (27 of 30, 90%; 19 of 20 in control logic)

(The goals item of that run failed only because it was given no placed database for the die area.)
Three mutants survive over all modules, and one in control logic. The check draws its mutants
from the RTL, so this draw is not release 1.1's: the plan FIFO's entry 42 write enable is not in
it. The three survivors are the other three sites of the table below (mutants 9, 26 and 27), and
the control-logic survivor is the site of the last paragraph (mutant 95). On the RTL of commit
0ddade7, the frozen RTL of release 1.1, the check gave::

    signoff run signoff/utx.toml --only mutants --out build/signoff/mutants_a -j 2
    PASS  26 of 30 over all modules (86.7%), 19 of 20 in control logic (95%)

Each survivor was read against the RTL to find an input that exposes it, and none was
found: in each case the mutated logic only ever repeats a value that the design already holds, or
differs only in state that no output reads before it is cleared. No test was added, because no
test can catch them. The four of commit 0ddade7 are listed with what was run for each.

===========================================  =====================================================
mutant                                       outcome
===========================================  =====================================================
``utx_plan_fifo``, entry 42's write enable   unreachable. The FIFO keeps the write pointer less
stuck at 1                                   the read pointer equal to the stored count (mod 64)
                                             and never stores 64, so entry 42 is free whenever the
                                             write pointer stands on it, and it is read only after
                                             a real write. Proved by k-induction, task
                                             ``entry_42`` in ``formal/``.
``utx_grant_scheduler``, ``fit_state[1]``    unreachable. The idle branch also fires in
stuck at 0 in the idle match for             ``FIT_FINISH``, but there ``fit_llid`` already equals
``fit_llid``                                 ``entry_llid[fit_pointer]``, so the mutant reloads the
                                             value held. Proved by k-induction, task
                                             ``fit_llid`` in ``formal/``.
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

The proofs below are those of the RTL of commit 0ddade7. On the RTL of commit 8477c41 neither
closes: ``formal/run.sh`` passes 3 of 5 tasks (the two wrong invariants fail as required and the
cover is reached), and ``entry_42`` and ``fit_llid`` end UNKNOWN, since k-induction fails on the
plan FIFO's new assertion that a skip goes to a stored entry ahead of the head. The harness does
not follow a grant's first plan index from its fit to its burst, so that assertion is not
inductive there, and no invariant that makes it so has been written. The ``fit_llid`` survivor is
therefore reasoned, not proved, on this RTL.

On the RTL of commit 8477c41 the claim of ``entry_42`` is false, not only unproved. A burst now pops
the entries of its own grant while the entries of a dropped grant before them wait for the purge,
so a slot stays in use until it is freed, and the fit may reserve all 64 entries. A directed Icarus
run of the grant scheduler at LLID_COUNT 2, from a scratch testbench that is not in the tree (one
grant planned 41 frames and a REPORT, its burst popped all 42 entries, a second grant planned 63
frames and a REPORT), stopped on the property with the write pointer at 106, the oldest pointer and
the head on entry 42, 64 entries in use and the head valid. The entry-42 mutant is not in this
RTL's draw, so no survivor rests on the claim here; ``entry_42`` stays the proof about release 1.1's
RTL. A further attempt at invariants for ``fit_llid`` on this RTL (entries in use against pending
writes, popped flags against the boundary, one last flag per fitted grant, purges against the
queued grants' entries) held in bounded model checks to 36 steps, but the induction step did not
end in 15 minutes with Yices or Z3, and abc's PDR proved 53 of about 100 outputs before its time
limit. That harness also let the frame reader pop a head outside a burst, which the real framer
never does; a framer model in the harness pops only from the cycle after ``burst_start`` to the
entry marked last. Whether a one-cycle line flush on a ``burst_start`` edge lets the framer pop the
next grant's entries, since it blocks pops after a flush only through ``flush_latched``, was raised
by that reading and has not been checked.

The two proofs live in ``formal/`` and run outside CI with ``formal/run.sh`` (SymbiYosys with Yosys,
the slang front end and Yices), which prints PASS or FAIL for each task and counts them. The harness
reads the grant scheduler and the plan FIFO from ``rtl/`` unchanged, at LLID_COUNT 2, and drives
every input freely from registers, with two limits. The frame reader pops only a valid plan head,
which the FIFO's own assertion checks in every bench run, and the line reset is released once, since
a later reset leaves the same state as the first. The clock gates are simulated as the kit's latch
cell, so each half line cycle is a solver step. Beside each claim it proves the bookkeeping that
makes the claim inductive: the FIFO's pointers against its count and the scheduler's reservation,
the grant slots against the queue, fitted and unfitted entries, and where each waiting grant's
budget is against the descriptor reads. Two more tasks hold a wrong invariant each and must fail,
and a cover task reaches ``FIT_FINISH`` with the next grant already waiting. A cover of the write
pointer on entry 42 needs 42 planned frames and was stopped after 83 steps, so it is not in the set.

===================  =================================================  ==============
task                 result                                             time
===================  =================================================  ==============
``entry_42``         PASS, k-induction at depth 12 (6 line cycles)       8 s
``fit_llid``         PASS, k-induction at depth 12                       9 s
``entry_42_wrong``   FAIL as required, counterexample at step 25         11 s
``fit_llid_wrong``   FAIL as required, counterexample at step 13         7 s
``covers``           PASS, reached at step 25                            11 s
===================  =================================================  ==============

The whole set took 46 s on one core. The earlier record of these proofs came from a scratch
harness that rewrote the clock-gated registers as enable flops, and it was not kept. Eight of the
bench's runs at seeds 2 to 4 pass with each survivor in place (96 of 96), while the same build
fails at some seeds with caught mutants in place.

A control-logic survivor, ``u_ring_node.u_client_commit.request_reset_n`` (19 of 20 in control
logic), was not analysed.
