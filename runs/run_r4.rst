Run R4: the latency trim's faults, and why the global route's estimate misses register skew
==========================================================================================

Run R4 rebuilt the frozen database from an empty build folder at eight threads in the main
checkout at commit d5e1cb4 (the trim no longer counts the tree builder's dummy loads as tree
cells), through the post-route stage, the final database and its views. Its flow files are those
of commit 5f264d7, whose clean clone then ran the frozen sign-off and the kit ECO over the same
build folder (below). Run R5, at the end of this record, tried the fixes that R4's diagnosis
found.

Stage figures
-------------

=================================================  ==========================================
stage                                              R4
=================================================  ==========================================
tree stage trim (placement estimate)               991 and 957 clkbuf_1 stages
clock stage trim (global route estimate)           1,454 and 476 stages
global route overflow                              925
setup at global route after repair, ss             clk_line +0.220 ns, clk_client +0.657,
                                                   clk_ring +0.761, serdes +0.511
diodes at global route                             10,043 and 4,414
detailed route                                     0 violations; antenna rounds 390, 51, 6,
                                                   3, 1 nets, then 0 after round 5
post-route repair, before (routed extraction)      setup +0.266 ns ss; hold +0.130 ns ss,
                                                   +0.014 ns ff; 0 slew, 0 antenna nets
post-route repair, after                           func hold +0.213 ss, +0.062 ff; shift hold
                                                   +0.139 ss, +0.050 ff; 84 nets rerouted,
                                                   0 violations, 0 antenna nets
worst clock-pin slew at ss, routed extraction      0.224 ns (no split or isolation needed)
=================================================  ==========================================

Register skew
-------------

Our clock-tree report on R4's final database (``scripts/report_clock_tree.tcl`` with the final
maximum and minimum extractions):

=============  =========  =========  =========  =========
clock, ss      R2         R3 (det.)  R4         limit
=============  =========  =========  =========  =========
clk_line       0.735 ns   0.775 ns   0.692 ns   0.640 ns
clk_client     0.727 ns   0.562 ns   0.466 ns   0.600 ns
clk_ring       0.649 ns   0.426 ns   0.442 ns   2.000 ns
=============  =========  =========  =========  =========

The global route stage's own estimate of the same database read clk_line's register skew at
0.464 ns, clk_client at 0.610 ns and clk_ring at 0.424 ns; the first detailed route's extraction
(maximum rules, before the antenna rounds) read 0.673, 0.398 and 0.438 ns. The trims balance the
estimate, so the diagnosis compared each clock pin's arrival at ss on the global route's estimate
with its arrival on the first detailed route's extraction.

Three causes, in order of size:

1. **The trim stages' nets are estimated ten times too heavy.** Each trim stage is a clkbuf_1
   placed at the cell that it drives, and its net is 1 to 3 um long. The global route gives it the
   clock layers (met3 and met4) over two global cells, and the estimate from those guides read
   4.6 fF of wire on ``clock_trim_1312`` where the extraction read 0.4 fF. A stage read 0.22 to
   0.23 ns on the estimate and 0.14 to 0.16 ns routed, so a branch with a chain arrived about
   0.075 ns early for each stage. clk_line registers moved by -0.007 to -0.703 ns from the estimate
   to the route (mean -0.312 ns, standard deviation 0.119 ns). The placement estimate of the same
   net read 0.6 fF. With the nets within 20 um estimated from placement, the global route's
   estimate read clk_line at 0.591 ns and the spread of the difference fell to -0.431 to +0.036 ns
   (standard deviation 0.088 ns).
2. **Antenna diodes on clock nets came after the last trim.** The global route stage puts 1,596
   diodes on clk_line's nets after the clock stage's trim; clk_client's gated leaves
   ``gated_clock_leaf_2944`` to ``2949`` read up to 5.457 ns against the clock stage's target of
   5.015 ns.
3. **Long tree nets are estimated slower than they route**: each upper net reads 0.02 to 0.07 ns
   less routed than estimated, and deep branches collect more of it. clk_line registers right of
   the clock port (x above 1,600 um) moved by -0.25 to -0.35 ns on average, those on the left by
   -0.12 to -0.17 ns. This is left as it is.

Two faults in the trim came out on the way. Both count pins that are not clock pins as registers
on an upper net of the tree, each of which then gets a chain of its own:

- the tree builder's dummy loads (mended at d5e1cb4, before R4's tree stage);
- antenna diodes on clock nets (mended at 0cb0db2): a trial of a third trim after the global route
  stage's diodes added 6,034 stages, most of them to diodes.

Neither affected R4's own trims, which run before the diodes exist.

Sign-off of the frozen database
-------------------------------

A clean clone at commit 5f264d7, over R4's build folder, ran ``make signoff-frozen`` with
``SIGNOFF_RECORD=1`` at four sign-off cores. It found the final database and its views built and
ended ``SIGNOFF FAIL utx (not signed off): 25 passed; failed: antenna, clocks, electrical``. Each
of the three failed only on its row in ``signoff/pending``: "nothing fails under the pending row:
remove the row". Every item under them passed:

================================  ==========================================================
sign-off item                     R4 (5f264d7)
================================  ==========================================================
setup, func, ss                   +0.265 ns (``u_fec.parity_state[206]`` to ``[210]``)
hold, func, ss / tt / ff          +0.213 / +0.051 / +0.062 ns
hold, shift, ss / tt / ff         +0.139 / +0.051 / +0.050 ns
SerDes output setup, ss           +1.189 ns
antenna                           0 nets
slew, ss                          0 pins over; worst ``u_descriptor_0`` ``addr1[7]`` 1.154 ns
clock-pin slew, tt                133.1 ps, 0 of 15,221 pins over 150 ps
port skew, clk_line, ss           0.342 ns (limit 0.5 ns)
IR drop                           VDD 1.25%, VSS 1.35%
DRC, LVS, rtl, equiv, gatesim     pass
================================  ==========================================================

Our own checks on the same database: scan shift 12 of 12, the four-state reset 8 of 8, the
floorplan check and the mux4 report (7 of 7) pass; the clock-tree report fails on clk_line's
register skew at ss, 0.692 ns against 0.640 ns (32 of 33 items). The rows of ``signoff/pending``
were taken out (commit 8ca7fa0), and the frozen sign-off ran again as the record.

The record
----------

``make signoff-frozen`` with ``SIGNOFF_RECORD=1`` in a clean clone at commit 8ca7fa0, over R4's
build folder, at six sign-off cores: ``SIGNOFF PASS utx: 28 passed; not applicable: lock, frozen,
rebuilt, levels, faults, record`` (3,944 s). Every figure of ``runs/signoff.csv`` equals the first
run's. Our checks: ``frozen: 8 passed, 1 failed``, the clock-tree report failing as above.

Release 1.0's ``make signoff`` (``SIGNOFF_RECORD=1``, commit 2fd5a78, a clean clone over the same
build folder, six sign-off cores) judged this database again beside the ECO's part: ``SIGNOFF
PASS utx: 28 passed`` in 3,744 s with the same figures, and ``frozen: 8 passed, 1 failed`` in our
checks. With the ECO's part (3 of 3) the run ended ``11 passed, 1 failed``
(``runs/kit_eco.rst``).

Run R5: the estimate mended, judged at global route and on the first route
--------------------------------------------------------------------------

Run R5 took R4's build folder from the clock stage on at commits f510506 and cc0edd0: clock nets
whose pins lie within 20 um take the placement estimate after each estimate on the global route
(``estimate_local_clock_nets``), the trim's step is 0.16 ns, and a third trim runs at the end of
the global route stage, after the diodes and the repairs. Two trials before it failed and are
left out: the third trim right after the antenna repair gave each diode on an upper net a chain of
its own (6,034 stages, the fault mended at 0cb0db2), and with that mended, the repair after the
trim in the same session stopped on EST-0104 (inconsistent parasitics state), which a test on
R4's global route reproduced with and without the local estimate.

=========================================  ==========  ==========  ==========
register skew at ss                        clk_line    clk_client  clk_ring
=========================================  ==========  ==========  ==========
R4, global route, its own estimate         0.464 ns    0.610 ns    0.424 ns
R4, global route, local nets mended        0.591 ns    0.409 ns    0.328 ns
R4, first detailed route                   0.673 ns    0.398 ns    0.438 ns
R5, global route, local nets mended        0.422 ns    0.288 ns    0.300 ns
R5, first detailed route                   0.667 ns    0.318 ns    0.323 ns
limit (5% of the period)                   0.640 ns    0.600 ns    2.000 ns
=========================================  ==========  ==========  ==========

The trims added 2,109 and 561 stages in the clock stage and 1,155 at the end of the global route
stage; global route left 911 overflows and setup +0.240 ns on clk_line after its repair. The
estimate balanced clk_line to 0.422 ns, and the first route still read 0.667 ns: the difference
from the estimate to the route now runs from -0.423 to +0.049 ns (mean -0.186 ns, standard
deviation 0.094 ns) and follows the position on the die. The earliest routed leaves lie at the
right end (``clknet_leaf_438`` and ``_488`` to ``_555_clk_line_regs``, x 3,100 to 3,300 um), whose
registers route 0.35 to 0.40 ns faster than estimated; the latest lie at the left end (x 230 to
600 um), within 0.05 ns of their estimate. That is cause 3 above: the long upper nets toward the
right end read slower on the global route's estimate than on their routed wires, and the trim can
only balance what the estimate shows. R5 was stopped after its first route, since it would not
meet the limit either. R4 stays the frozen database, and the flow files go back to R4's (commit
5f264d7), so that ``make`` rebuilds the database that was signed off. R5's changes stay in the
history at commit cc0edd0 for the next attempt: they mend the estimate of every trim stage and
clk_client (0.318 against R4's 0.398 ns on the first route), and the next step is the estimate of
the long upper clock nets. The diode fault of the trim (mended at 0cb0db2) goes back with them;
R4's flow runs no trim after the diodes, so it does not arise there.
