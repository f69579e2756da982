RTL defects since release 1.1 and the SRAM input slew
=====================================================

Release 1.1's RTL had four faults, and its constraints held the SRAM address and mask inputs to
1.5 ns of slew while the sign-off waiver named 0.75 ns. The mend of the fourth brought a fifth
fault. Each RTL fault got a test in the project's bench. Each test was run on the RTL before its
mend, where it fails, and on the mended RTL, where it passes with the other runs. The mends of the
first three are in commit 5c67f6a, the fourth's in commit 8477c41, the fifth's in commits 7ac2110
and 90938fc, and the slew limit's final form in commit 3db5b5a.

THRESHOLD at LLID_COUNT 8
-------------------------

The ring node compared the word offset of the 0x100 range with ``6'(2 * QUEUE_COUNT)``. At 32
queues that bound is 64, which truncates to 0 in six bits, so no ``THRESHOLD`` address hit. The
compare is now seven bits wide. A read through the ring node's and the units' other sized casts at
LLID_COUNT 2 and 8 found no other truncation, and Verilator's lint at both sizes gives no width
warning.

The sign-off bench cannot set a parameter, so ``make bench-llid8`` builds the same bench with
``UTX_TB_LLID_COUNT=8`` and runs its ring run, which now reads, writes and masks every register of
the map at either size and checks that a REPORT of the first and the last LLID carries each written
threshold. CI runs it (check ``bench_llid8``). On release 1.1's RTL it fails::

    ERROR ...: ring read of 00000100 not served: came back as 8 bytes '{'h12, 'h1, 'h0, 'h0, ...}
    ERROR ...: register 00000100 (reset value) reads 00000000, expected 0000ffff
    BENCH FAIL ring read of 00000100 not served: ... (579 errors)

Late burst after an empty one-TQ grant
--------------------------------------

When the head grant retired, the scheduler cleared its compare for a cycle and loaded the start
registers from the retiring entry, so the next grant's start was compared two cycles after the
retired grant's decision. A grant 1 TQ (1.25 cycles) later needs its decision one cycle after. The
start registers now load from the next entry when the head retires, and the compare stays valid
while another grant is queued. A grant taken in the retiring cycle is not written yet and is
compared a cycle later, as before.

The ``tq_phase`` run now sends one, two and three empty one-TQ grants ahead of a grant for a frame,
the first at each of the five TQ phases and leads of 70 to 73 TQ, which puts the start at all 20
places of the five-edge pattern (60 cases). ``laser_en`` must rise at the first edge whose captured
time reaches the start and fall by start plus length. On release 1.1's RTL, 55 of the 60 cases start
one to three edges late, and in 30 of them ``laser_en`` falls 3.2 to 16 ns after the grant's end::

    ERROR ...: 1 empty grants ahead (phase 0, lead 70): laser_en rose at edge 867, 1 edges late:
               edge 866 is the first whose captured time reaches the start 100002b5

Ring reset at a commit's start edge
-----------------------------------

The commit handshake's holding register and request toggle are reset only with the destination
domain, but at the start edge they loaded from the shadow words and from a start strobe that the
ring reset cleared asynchronously. The ring domain's reset synchronizer now has a second output
without the asynchronous clear, which falls at the first ``clk_ring`` edge after ``rst_ring_n``
falls and rises with the synchronized reset. The packet state, the pending flags and the shadow
words take their reset from it, so they change only after a clock edge and the recovery and removal
checks of static timing cover them. The ring output register keeps its asynchronous reset, and the
release timing is unchanged.

In commit 5c67f6a that output was a flop that sampled the synchronizer's first stage. Sign-off's
crossing check on run R7's final netlist failed it, since the first stage then fed two flops and a
metastable first stage could resolve differently in each (``runs/run_r7.rst``). From commit
1b8db2d the output comes from a two-stage chain of its own: a first stage cleared with the others,
and a second stage without the clear. Its edges in simulation are the same as before.
``signoff run signoff/utx.toml --only design,bench`` passes on that RTL (14 of 14, 17 of 17).
Sign-off's crossing check on run R8 then failed the four synchronizers whose clocked output is
unused. The flow keeps every register, so their clocked chain's first stage stayed with no load
(``runs/run_r8.rst``). From commit afecedc a parameter builds that chain in
``u_ring_reset_sync`` alone.

The ``reset_ring`` run asserts the ring reset in the time step of a commit's start edge, before and
after it, for a written ``COMMIT`` to both domains, a pending one and the automatic commits after a
line and a client reset. Verilator gives no order inside a time step, so the bench lets six rounds
of nonblocking updates pass between the two events. The line copy is read from a REPORT burst and
the client copy from the counters over frames of 3, 5 and 8 pages, and each must be a whole
committed set. On release 1.1's RTL the automatic commits with the reset just before the edge fail::

    ERROR ...: ring reset just before the start edge of the automatic commits: line copy not a
               committed set: the grant for a REPORT gave 0 data blocks and 0 REPORT

With the reset and the clock in one step and nothing between them, every register takes the old
values and release 1.1's RTL passes, so the test shows the fault only in the order above. The
pending commit's start edge cannot be seen at the ports; the trials sweep 2 to 5 edges after the
automatic start, and a lost pending commit would not be caught, since it carries the same values.

Burst behind a dropped grant
----------------------------

A grant dropped at its start edge (a burst still on, or its fit not complete) stayed at the head of
the grant queue while its planned frames were purged, one every 21 cycles and not while a burst was
on, and the start decision looked only at the head. The grant behind it was decided only once the
last purge had retired the dropped grant, and then at once, however late. In commit 8477c41 a
grant leaves the queue as soon as it is decided and its fit is complete; the dropped grant's
frames stay in the plan FIFO, a burst that starts behind them moves the FIFO's head to its own
first entry, and the entries passed over are purged later at the same pace.

The ``drop_ahead`` cases, written from the specification, drop a grant with 25 to 30 planned
frames by a forward step of the local time, 12 of them during a 303-cycle burst (the dropped grant
200 or 600 TQ long, the step 40 to 80 edges into the burst, the next grant 200 to 760 TQ behind the
dropped one's start, for either LLID) and 4 before the dropped grant's fit is complete. Each checks
both edges of ``laser_en`` for the next grant, the counters and every frame. The sign-off list runs
them with ``tq_phase`` as the run ``start_edges``. On the RTL before commit 8477c41::

    ERROR ...: drop ahead: 13 of 16 cases failed, laser_en of the next grant rose 36 to 540 edges off its start edge
    BENCH FAIL laser_en rose at edge 2442 with no accepted grant starting ...

The three passing cases are those whose next grant starts after the last discard. On the mended
RTL all 16 cases pass, and so do the twelve listed runs. The cases read the counters 64 x 21 line
cycles after the last burst, since the discards now go on after the next grant's burst.

Plan room behind a dropped grant
--------------------------------

Commit 8477c41 let a burst start behind a dropped grant's frames that still wait to be discarded.
The plan FIFO then freed an entry only when it was the oldest stored one: an entry that such a burst
popped was only flagged and kept its place until the discard had reached it, one entry every 21
cycles and never during a burst, and the scheduler gave the entry's room back only then. Fits made
meanwhile saw the plan fuller than it was, against the specification's Fit, step 7, and a forced
REPORT could find no entry free (step 6). Giving the room back at the pop alone would not do, since
the popped entries still held the FIFO's places. In commit 7ac2110 a pop behind passed-over
entries frees the oldest place and copies the oldest entry into the popped entry's place, so
the passed-over entries always lie between the oldest entry and the head, every pop and purge
frees an entry at once, and the stored entries are the planned frames. The discard takes the
dropped frames in another order, which changes nothing at the ports. That form enabled the
entries' clock gates from the pop, which depends on the start decision through the purge; on the
first placement of run R12 the path from ``time_now`` to those gates read -0.35 ns at ss and
-1.38 ns on the global route, and the global route stage's repair stopped converging. In commit
90938fc the oldest entry is taken into a register at the pop and written a cycle later, so the
gates are enabled from registers. Synthesis gives 53,509 cells (49,481 before): each entry's
register takes the copy through a select of its own, 1,472 bits, which synthesis maps to a
nor2 and an a21oi each.

The ``plan_room`` run, written from the specification, drops grant B with 31 planned frames by a
forward step during A's burst, sends C's 32 frames on time past B's frames, and takes grant D with
a REPORT and 30 frames about 65 cycles after C's burst, while 18 to 20 of B's frames still wait to
be discarded, then grant E with a REPORT for a LLID with nothing queued. Four cases vary the step
and D's phase. The sign-off list runs it in ``start_edges`` after ``drop_ahead`` and ``tq_phase``.
On the RTL of commit 8477c41::

    ERROR ...: plan room 1 (...): D's burst carried 8 of 30 frames and a REPORT, with 20 of B's frames still to be discarded at its start (51 planned with D's, at most 64)
    ERROR ...: plan room 1 (...): E asked for a REPORT and had no burst
    ERROR ...: plan room: 4 of 4 cases failed

D carried 8 to 10 frames, and E no burst in two cases; at LLID_COUNT 8, 7 to 10 frames. On the
mended RTL all four cases pass at the delivered LLID_COUNT and at 8 (D 30 frames and a REPORT, E
its REPORT), and so do the twelve listed runs, with the RTL's assertions enabled. On commit
90938fc sign-off's function checks (``signoff run signoff/utx.toml --only
lock,design,bench,goals,mutants,coverage,placement`` on run R12's detailed placement) pass: bench 17
of 17, lines 99.08% and branches 98.44%, mutants 27 of 30 and control 19 of 20, with the survivors
of commit 8477c41 (``runs/mutants.rst``).

SRAM address and mask slew
--------------------------

The SRAM Liberty limits the address and mask inputs to 0.04 ns of slew, which no driver meets at
the slow corner. Release 1.1's flow read a copy without that limit, and sign-off waived it in favour
of the SDC's limit, which was 1.5 ns on the whole design, while the waiver's reason named 0.75 ns.

The first mend (5c67f6a) set ``set_max_transition 0.75`` on the design in both SDCs, since OpenSTA
takes a slew limit on a design, a port or a clock and not on a pin (``set_max_transition`` on the
SRAM pins or instances stops with STA-0100). Every pin of the block was then held to 0.75 ns, and
placement repair put 2,513 buffers in for slew where the old limit gave 1,476. After the clock tree
the REPORT value path read -0.65 ns at ss on placement parasitics, against -0.07 ns with the old
limit on the same netlist (synthesis gave it unchanged), and repair at global route stopped at
-1.71 ns on it. That path ran from ``divide4_index`` through an 8-to-1 select of the queue's
thresholds, a 16-bit compare and the min into ``report_values``. Commit 202d19e selects the
thresholds a stage earlier into a register, so the compare starts from flops, and it stays in as
the line domain's margin. The second build then stopped at global route with
``u_axis_ingress.beat_data`` DE at -0.68 ns, half of whose path was buffers on long nets, and repair
made no more progress.

The limit now stands on the pins themselves. The run-time copy of the SRAM Liberty that the flow
reads carries ``max_transition 0.75`` on ``addr0``, ``addr1`` and ``wmask0`` in place of 0.04, and
``flow/platform.sh`` checks the three lines. ``repair_design`` holds those pins to it, and sign-off
reads the same copy through ``lib`` of its ``[[macro]]`` entries, with no waiver. Every other pin is
held to the SDC's 1.5 ns, the cells' own limit.

The first build of this form kept the old view: the Makefile's rule for the platform copy came
before the definition of ``STAMP``, which make expands as it reads a rule, so the copy had no
prerequisite and a kept build folder never remade it. Placement of that build left 61 of the 128
SRAM address and mask pins over 0.75 ns (worst 1.06 ns at ``u_descriptor_0`` ``addr0[7]``, on
placement parasitics at ss). With the rule moved below ``STAMP`` the copy was remade, and placement
left none over 0.75 ns (worst 0.592 ns) and 1,466 slew buffers, against 2,513 with the design-wide
limit. Setup after detailed placement read +0.075 ns on ``clk_line`` and +0.043 ns on
``clk_client``.

