=============
Design review
=============

The plan was reviewed before design work by readers who had no part in it and were given only the
requirements and the plan. They worked concrete cases through it and reported the faults below,
each with its failing case. The plan was then fixed, and each row names the test or run that
covers the fix. Bench runs are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With an equality compare of the start time, a time step from S-1 to S+2 or a grant released
       after a line reset never fires, then fires 68.7 s later in another ONU's slot. With an
       unsigned compare, a start of 0x40 seen at local time 0xFFFFFFF0 fires 1.28 us early.
     - serious
     - Signed modulo-2^32 differences, acceptance window, late and out-of-range grants dropped and
       counted, laser rises once the difference is zero or more.
     - ``test=grants`` (late, step over the start, wrap, grants after a line reset); bench check
       that ``laser_en`` is never high outside an accepted grant, in every run
   * - R2
     - A ring reset during a commit lets the line domain capture data bits falling to reset values,
       committing a torn LLID. With a toggle, a ring reset after an odd number of commits raises a
       false commit of reset values.
     - serious
     - Request toggle and holding register reset only with the destination domain.
     - ``test=reset_ring``: ``rst_ring_n`` at each phase of a commit; the line copy equals the last
       complete commit
   * - R3
     - After a client reset at beat 41 of a 95-beat frame, the ingress takes beats 41 to 95 as a new
       frame and the MAC adds a good FCS.
     - serious
     - After a flush that found a frame half taken, the ingress discards beats up to and including
       the next ``tlast``. After a client reset the DMA abandons the cut frame and restarts with a
       first beat, so nothing is discarded (the second review's case 4 below).
     - ``test=reset_client``, ``test=reset_line``, ``test=resets_alone``: each reset alone in
       mid-frame and between frames; no frame that the DMA did not send whole reaches the
       scoreboard, and the first whole frame after a reset is sent
   * - R4
     - A 9,000-byte frame needs 71 of 64 pages, so ``s_axis_tready`` stays low for ever. LLID index 5
       at ``LLID_COUNT`` 4 wraps onto LLID 1's ring.
     - serious
     - 1,996-byte limit (2,000 with FCS); oversize, out-of-range and over-quota frames dropped at
       the ingress with ``tready`` high, pages freed, counted.
     - ``test=drops``: oversize frames and out-of-range indices in mid-traffic; traffic goes on and
       the counters match
   * - R5
     - The FEC takes 27 blocks per 15.5 cycles but the MAC cannot stall inside a frame, so a
       1,514-byte frame backs up 28 blocks with nowhere to go.
     - serious
     - Elastic buffer between idle deletion and the FEC, and the MAC starts a frame only at a low
       buffer level, idling for deletion meanwhile. The buffer is 64 blocks, not the plan's 40,
       because the level is seen a few cycles late (specification, Elastic buffer).
     - ``test=workload`` and ``test=codewords``: back-to-back 1,996-byte and minimum frames,
       ``burst_bubbles`` 0, no byte lost, ``ELASTIC_HIGH_WATER`` read and printed
   * - R6
     - Each block enters the codeword as 65 bits, so two blocks bring 130 bits per cycle, not 128.
       Parity from 64-bit payloads fails at the OLT, and lane 1 was left empty after a lane-0
       codeword.
     - serious
     - 65-bit input, 130-to-128 gearbox, 37-bit leading pad, parity positions for both lane phases.
     - model self-test (codeword is zero at the 32 roots); known-answer vectors for codewords that
       start in each lane; ``test=codewords``: bench recomputes every parity block
   * - R7
     - One LLID fed at 1 Gb/s with small grants fills all 64 pages in about 65 us, and then
       ``tready`` stays low for every LLID.
     - moderate
     - Per-LLID page quota register, tail drop with a counter.
     - ``test=drops``: one LLID flooded with small grants; the others keep their throughput
   * - R8
     - The read address of both SRAM types enters at the lower right, on the write side of the
       plan's orientations.
     - moderate
     - Pin sides taken from the LEF; orientation chosen from a channel track count in the
       floorplan script.
     - floorplan stage report of track counts per channel (``flow/macros.tcl``); congestion maps
       at global route in ``runs/routing.rst`` (overflow above the notch corner and in single lines
       over the staging SRAMs, none at the read-address pins)
   * - R9
     - Input register, compare and output register put ``laser_en`` two cycles after the start time,
       plus up to one cycle of TQ phase: up to 38.4 ns late.
     - moderate
     - Decision two cycles ahead from the captured time and a TQ phase counter; the laser rises at
       the first edge at or after the start.
     - ``test=start_edges`` (the ``tq_phase`` and ``drop_ahead`` runs): every TQ phase, and the
       grant behind a dropped one; bench check that ``laser_en`` rises 0 to 12.8 ns after the
       start time
   * - R10
     - The ``laser_en`` flop in a scan chain toggles with shifted data, so a board test with the
       fiber attached transmits outside any grant.
     - moderate
     - ``laser_en`` flop left out of the chains and held in reset while ``test_mode`` is high.
     - ``scripts/scan_shift.sh``: a pattern through each of the 8 chains and back out, one capture,
       ``laser_en`` checked low at every sample (``make scan-placed`` in CI on the placed netlist,
       ``make signoff`` on the final one); the floorplan check holds the ``laser_en`` flop out of
       the chains
   * - R11
     - At 5% margin, two mux4 levels end at -0.20 ns once the kit update turns mux4 into mux2 cells,
       and about 7,200 um2 more cells land in the aligner band.
     - moderate
     - 8% slack on paths through two mux4 levels and about 10% free sites where mux4 cells cluster.
     - ``scripts/report_mux4.tcl`` on the frozen design (in ``make signoff``); the ECO trial's
       moved-cell count is not run yet
   * - R12
     - Fed along every met5 strap, the drop reads under 1% and hides the strap resistance; fed from
       the block edges it approaches 3% near the FEC array.
     - moderate
     - Each met5 strap fed at its ends on the block boundary.
     - sign-off IR run with those sources (``[power]`` in ``signoff/utx.toml``, written by
       ``scripts/ir_sources.tcl``); not yet run on the routed design
   * - R13
     - ``cells = 72000`` in the limits lets a netlist of 108,000 cells pass the size check.
     - not adopted
     - The limit is a ceiling at twice the estimate, because synthesis settings alone move the count
       by half. The target of about 36,000 is held by ``LLID_COUNT`` and the project's own count.
     - own cell count at every synthesis, in runs/ and the README

Smaller points taken into the plan: the ring depth is a power of two so that consecutive slots
alternate between the descriptor SRAMs; the specification states from which ring cycle after reset
a byte is taken; the port driver and load assumption is stated.

Second review of the plan
=========================

A second reading of the plan against the requirements raised four more cases. Each now has a
directed test, run on the design.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - Id
     - Case
     - Outcome
     - Design
     - Covered by
   * - S1
     - A grant fit that allows a partial last codeword leaves the FEC either to run past the grant
       with a full codeword or to encode a shortened one with the wrong pad.
     - already handled
     - The last codeword is shortened and encoded with its own zero pad (specification, FEC). The
       example's D = 28 cannot occur, since the stream budget F is always odd; a 42 TQ grant gives
       P = 28 with a one-block last codeword.
     - ``test=fit_edges``: the reference model's burst compared cycle for cycle, one-block codewords,
       grants filled to the last slot; every run checks that each burst ends by its grant's end
   * - S2
     - Rounding the IPG stretch up for every short frame starves the FEC, and the idles that fill
       the gaps are not in the fit's budget.
     - already handled
     - The MAC paces frames by the elastic buffer's level, not by a per-frame stretch, and the
       deletable idles never reach the FEC (specification, MAC framer and Elastic buffer).
     - ``test=fit_edges``: 56 and 32 frames of 88 bytes in one grant, no bubble, nothing beyond the
       fit's blocks, each burst within its grant
   * - S3
     - After a line or client reset alone, that domain runs on reset values while the ring's
       registers read back the programmed ones; a write made during the reset is lost.
     - fixed
     - The ring node commits the domain's whole configuration again when its reset ends, with the
       writes made during it, and the domain takes no grant or frame until then (interface,
       Commit).
     - ``test=resets_alone``: a programmed sync time and page quota survive each reset alone,
       writes and ``COMMIT`` during a line reset take effect
   * - S4
     - The ingress discards the first whole frame after its own reset and after every flush, even
       when no frame was cut.
     - fixed
     - An in-frame flag kept through flushes; only the tail of a frame cut by a flush is discarded,
       and after a client reset the DMA starts again with a first beat.
     - ``test=resets_alone``: the first frame after power-up and after a client reset is sent, a
       line reset between frames loses nothing

Changes to the plan after layout
================================

Layout runs showed six places where the plan did not hold. Each row gives the failing case from
the run, the change, and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - Id
     - Failing case
     - Severity
     - Change, or reason for none
     - Covered by
   * - L1
     - The plan puts the FEC array above and left of the notch corner. The placer puts it in the
       lower left leg, between the PCS and the lower staging SRAMs, and neither seeds along the
       data flow nor a fence near the corner held it there (the fence stopped the placer on
       ``RSZ-2008`` or diverged).
     - moderate
     - None in the plan. The FEC stays where the timing- and routability-driven placer puts it,
       and its nets are repaired on global-route parasitics.
     - runs/placement.rst
   * - L2
     - Each clock gate drives registers spread over most of the die, and the tree builder clusters
       only nets of 200 sinks or more, so the gated nets got no leaf buffers: 4,341 clock pins over
       150 ps at tt and 1.28 ns of register skew on ``clk_line`` at ss.
     - serious
     - Each gate's registers are grouped into leaves of 150 um and 16 registers before the tree,
       the gate stands at their centroid, and a latency trim replaces the tree's delay buffers.
     - runs/clock_gates.rst; sign-off's clocks check and our register skew report
   * - L3
     - The chains ended on flops without reset, so ``scan_out`` was unknown after reset on the
       stitched netlist.
     - minor
     - Each chain ends on a flop with an asynchronous reset or set in its own domain
       (specification, Test).
     - our four-state reset check on the final netlist
   * - L4
     - The plan hangs the SRAM clock pins on the register tree. Hung on a leaf's own wire at the
       macro edge, a staging SRAM's ``clk0`` reached 2.175 ns of slew at ss, and the leaf's
       registers broke the 150 ps clock-pin slew at tt.
     - serious
     - Each SRAM clock pin has a copy of its leaf's buffer beside it, driven from the leaf
       buffer's input, so it keeps the leaf's arrival.
     - runs/clock_gates.rst; sign-off's clocks and electrical checks
   * - L5
     - The flow's layer RC is one set near the kit's nominal extraction, and sign-off extracts with
       the maximum rules at ss. Repair at global route saw the line clock at +0.053 ns where
       sign-off read -1.212 ns.
     - serious
     - Global route repairs on layer RC scaled per corner as the kit's maximum and minimum
       extraction. A post-route stage repairs on the routed block's own extraction and routes it
       again, but the new route undid the repair, so the final database comes from the detailed
       route until a route that keeps the untouched wires converges.
     - runs/routing.rst; sign-off's slack check
   * - L6
     - Chain 0's first flop stands 1.2 mm from ``scan_in[0]``. Sign-off times its SCD setup in the
       functional mode against the line clock (-0.894 ns at ss), although ``scan_en`` is 0 there
       and the flop then takes D alone.
     - minor
     - The functional mode takes the setup and hold checks of the scan flops' SCD pins off
       (``constraints/utx_func_scan_inputs.sdc``, with its reason); the shift mode times them at
       20 MHz. A false path from the scan inputs, tried first, left a line-to-client crossing
       without a bound, which sign-off's constrained check fails.
     - sign-off's slack, constrained and exceptions checks
   * - L7
     - Even on the scaled layer RC, the global route's estimate misses the routed length and
       coupling of the FEC parity loop's nets: repair at global route left it at +0.073 ns, and
       sign-off read -0.613 ns. The global route's antenna repair works on its own wires, and the
       routed block still broke the rule on 409 nets.
     - serious
     - Repair at global route aims 0.7 ns beyond the setup margin on the FEC's capture registers.
       The detailed route stage repairs antennas on its own wires, in the router's session, a few
       rounds at most. Run R1 passed every slack item (+0.155 ns at ss) and left 5 antenna nets.
     - runs/route_repair.rst; sign-off's slack and antenna checks
   * - L8
     - The tree builder clusters a small tree's registers by the buffers' load limit and leaves
       clock gates on first-level nets across the die, so a few clock pins see 0.45 to 0.6 ns at ss.
       Its own estimate can't find them, and the post-route stage's buffers for them can't be
       routed.
     - serious
     - A clock stage before the global route, on a global route's estimate, puts a clock buffer in
       front of each far group of clock pins over 0.22 ns at ss (about 150 ps at tt) and sizes the
       leaf drivers still over it. Run R2 left 3 clock pins at 159.8 ps at tt (from 28 at 312.6 ps),
       but its sizing moved the leaves apart after the latency trim, and our register skew on
       ``clk_line`` rose to 0.735 ns at ss against 0.640 ns.
     - runs/route_repair.rst, runs/run_r2.rst; sign-off's clocks check and our register skew report
   * - L9
     - A detailed route that stops on ``DRT-1231`` leaves its markers in the session, and a second
       route there starts from them and never clears them, so the post-route stage stalled at 165
       violations.
     - serious
     - The post-route stage and the kit ECO's route start a stopped route again in a new session.
       On R1's repaired block the route then converged to 0 violations in four iterations.
     - runs/route_repair.rst; the stage's own violation count
