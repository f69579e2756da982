Kit update ECO on the frozen database
=====================================

The late kit update bans the xor3, xnor3, mux4 and dlygate4sd1 families and raises met1 to met4
capacitance by 12%. ``make eco`` applies it to the frozen final database with the stages in
``eco/``, saved as ``7_*`` in the build folder, and ``make eco-checks`` runs the acceptance checks
and their failing cases. Run R6 below is the ECO of release 1.1 and run R4 the ECO of release 1.0.
Run R2 is ``make eco`` on run R2's frozen database (``runs/run_r2.rst``), and the earlier trial ran
on the database of commit 78259b3.

Run R11
-------

``make eco`` on run R11's final database, the frozen layout of the repaired RTL, ran the swap and
both repair stages and stopped twice in the global route stage, in the antenna repair's first diode
round after 1,212 jumpers, on a segmentation fault in ``grt::RepairAntennas::setDiodeLoc``. The
second run had that stage's repair_timing remove no buffer, and changed nothing at the crash. R11
has no ECO database; ``runs/run_r11.rst`` has the details.

The cause is in OpenROAD's antenna repair, read in its source and checked on R11's final database.
It names each new diode ``ANTENNA_<n>`` from a counter that starts at the lowest free n and then
counts up without checking the name; ``dbInst::create`` returns null for a name in use, and
``setDiodeLoc`` reads that null instance's box. R11's closing ECO had removed 26 diodes with the
four buffers that drove only them, so its final database had 26 free names below
``ANTENNA_17995``, the lowest ``ANTENNA_1499`` with ``ANTENNA_1500`` in use, and the second diode of
the first round collided. In a session on that database, creating ``ANTENNA_1499`` succeeded and
``ANTENNA_1500`` returned null. R10's antenna ECO database has ``ANTENNA_1`` to ``ANTENNA_17995``
without a gap. The closing ECO now removes nothing (commit 8d82904): a buffer that drives only
diodes keeps them and is sized up where it is near a limit, and a bypassed trim stage stays.

With that closing ECO, ``make eco`` ran to the end on a scratch copy of R11's build folder (stages
up to the antenna ECO R10's, eight threads, the ECO stages of commit 8d82904). The global route
stage passed its first diode round (1,207 jumpers for 1,032 nets); every route ended with 0
violations. ``make eco-checks`` passed: no banned instance among 499,294; outline, pins, macros and
grid as frozen; 134,102 of 134,501 frozen cells in place (99.70%). ``make eco-timing`` failed setup:
-0.831 ns at ss on ``u_axis_ingress.beat_byte_count[2]`` (clk_client) and -0.138 ns on
``u_frame_reader.staging_captured[104]`` (clk_line); hold +0.193 ns (ss) and +0.050 ns (ff), and in
the shift mode setup +15.854 ns and hold +0.048 ns (ff). The ECO database also had 8 slew and 1
capacitance violators at ss, the worst ``split29717``, a buffer that the ECO's own repair put in and
that drives four diodes at 4.652 ns and 296 fF, and one net over an antenna rule (``u_staging_2``
``din0[27]``). That database is not kept, and no sign-off ran on it.

Run R6
------

``make eco`` ran on run R6's frozen database (``runs/run_r6.rst``) at eight threads, with the ECO
stages of commit 2fd5a78, which commit c280e7a keeps unchanged. The stages up to the global route
(``7_1`` to ``7_4``) ran in a clone whose files differ from c280e7a only in the records; the route
(``7_5``), the post-route stages (``7_6``, ``7_7``) and the ECO database were made by release 1.1's
``make signoff`` at commit c280e7a over the same build folder. A route stopped by the end of a
session had left a ``7_5_kit_route.odb`` that make would take as done, since the stage saves the
database after its main route and after each antenna round; it was deleted before the run.

The swap replaced 2,696 banned instances with 7,999 cells (2,602 mux4_2, 5 mux4_4, 83 xnor3_1,
1 xnor3_2 and 5 xor3_1), as on R4. The new cells moved 0.81 um from the old ones on average,
21.5 um at most.

==============================================  ==========  ==========  ==========  ==========
stage, worst slack at ss (ns)                   clk_line    clk_client  clk_ring    hold ff
==============================================  ==========  ==========  ==========  ==========
frozen database, kit update's extraction        -0.474      -1.514      +8.407      +0.033
frozen cells swapped, placement estimates       -0.567      +0.501      +1.116      +0.033
after the repair on placement estimates         +0.060      +0.501      +1.116      +0.053
fresh global route, new RC                      -0.766      +0.035      -0.271      -0.025
after repair and antennas at global route       +0.059      +0.170      +0.921      +0.038
routed, kit update's extraction (``7_5``)       -0.036      +0.416      +19.826     +0.057
after the post-route repair (``7_6``)           +0.086      +0.416      +19.823     +0.057
==============================================  ==========  ==========  ==========  ==========

The swapped row is the repair stage's first timing of ``7_1``, as in R4's table; the swap stage's
own timing of the same database reads clk_client at -1.514 ns. Where the two differ was not looked
into. In the routed rows the post-route stage's report gives clk_ring's worst path as the port
``ring_out_data[6]``.

The global route left 905 overflows (R4: 902). Its repair and antenna repair (1,127 jumpers for
972 nets, 1,431 diodes in the last pass) moved 278 frozen cells and resized 875, none of them a
clock-tree cell or a register. The main route converged from 57,577 to 0 violations, and its
antenna rounds went from 232 to 29 to 4 nets, each routed clean, with 4 nets left over a rule. The
post-route stage put in 5 diodes, gave 8 SRAM data inputs between 1.200 and 1.379 ns a buf_16
driver, sized up 15 clock leaf drivers over 0.23 ns at ss (one, ``clknet_leaf_1_clk_ring`` at
0.231 ns, is a clkbuf_16 already), repaired setup from -0.036 to +0.086 ns at ss and hold in the
shift mode to +0.050 ns at ff. It moved 294 frozen cells (13 of them clock-tree cells) and
resized 899 (15). Its route of the 70 changed nets reached 0 violations, and its antenna rounds
went from 3 to 1 to 1 net, each routed clean, and left none. 128,402 of 128,701 frozen instances
outside the banned families stand at their frozen place (99.77%).

Acceptance, timing and sign-off of run R6
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.1's ``make signoff`` with ``SIGNOFF_RECORD=1`` at commit c280e7a ran the ECO's part
after the ECO's views, at six sign-off cores. ``make eco-checks`` passed: no banned instance among
495,956 instances of the ECO netlist; outline (1,726 entries), pins (437), macros (6) and power
grid (166,368 entries) as frozen; and 128,402 of 128,701 frozen instances outside the banned
families at their frozen place (99.77%, against 90%). Each check also failed, as it must, on the
frozen netlist and on a database broken on every item. ``make eco-timing`` gave setup +0.087 ns
at ss and hold +0.057 ns (func) and +0.050 ns (shift) at ff.

Sign-off ended ``SIGNOFF PASS utx_eco: 29 passed; not applicable: lock, rebuilt, levels, faults,
record``; its DRC ended at 3,733 s.

================================  ==========================================================
item                              ECO database (release 1.1)
================================  ==========================================================
setup, ss                         +0.087 ns (``u_fec.step_input[10]`` to ``parity_state[203]``)
output setup, ss                  +1.024 ns (``serdes_txd[95]``)
hold, func                        +0.213 ns (ss), +0.136 ns (tt), +0.057 ns (ff)
hold, shift                       +0.174 ns (ss), +0.072 ns (tt), +0.050 ns (ff)
slew, ss                          0 pins over; worst ``u_descriptor_0`` ``addr0[7]`` 1.187 ns
clock-pin slew, tt                136.4 ps, 0 of 15,221 pins over 150 ps
port skew, clk_line, ss           0.339 ns (limit 0.5 ns)
antenna                           0 nets
IR drop                           VDD 1.26% (22.7 mV), VSS 1.37% (24.7 mV)
power, tt                         159.4 mW (*estimate*)
frozen against ``6_final``        4 of 4: ports, pins, pin order and outline unchanged
DRC, LVS, equiv, rtl, gatesim     pass (gatesim 24 of 24; rtl: 317 of 15,690 registers on the
                                  random runs)
standard cells                    73,644 (49,478 without buffers and ties)
================================  ==========================================================

Our own checks on the ECO database
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make signoff`` runs our scan shift simulation, four-state reset simulation and clock-tree report
on the frozen database only. The same three commands (``make eco-own-checks``) were run by hand on
the ECO databases of R4 and R6, with the kit update's maximum and minimum extraction for the
clock-tree report:

=========================  ========================  ========================
check                      R4 ECO database           R6 ECO database
=========================  ========================  ========================
scan shift                 12 passed, 0 failed       12 passed, 0 failed
four-state reset           8 passed, 0 failed        8 passed, 0 failed
clock tree                 fails: ``clk_line``       fails: ``clk_line``
                           register skew 0.785 ns    register skew 0.697 ns
                           at ss (4.787 to 5.572)    at ss (4.861 to 5.558)
``clk_client``, ss         0.447 ns                  0.430 ns
``clk_ring``, ss           0.634 ns                  0.705 ns
=========================  ========================  ========================

The frozen trees read 0.692 ns (R4) and 0.581 ns (R6) on ``clk_line``. The kit update's 12% more
wire capacitance slows the trees unevenly: on R6 the earliest register moved by +0.173 ns and the
latest by +0.289 ns. The ECO repairs the clock-pin slew but has no latency trim, so its register
skew is over our 5% of the period, while sign-off's port skew passes (0.5 ns). A probe loaded
the R6 ECO database with its kit extraction and ran the post-route stage's trim
(``flow/clock_trim_routed.tcl``, tolerance 0.35 ns, 0.20 ns per stage) on it, without a route:
it added 295 clkbuf_1 stages and moved 4 chains one level down, and ``clk_line`` read 4.918 to
5.558 ns, a spread of 0.640 ns with the new nets unextracted, which is at the limit and leaves no
room for the route. The trim's cells need names of their own in the ECO, since R6's frozen
database already holds ``eco_clock_trim_1`` onward (the probe stopped on the first name taken).
The trim is not in the ECO, and this check is open on the ECO database.

Run R4
------

``make eco`` ran on run R4's signed-off frozen database (``runs/run_r4.rst``) at eight threads.
Its stages up to the route (``7_1`` to ``7_5``) ran in a clean clone at commit c8b3cf7, and the
post-route stages (``7_6``, ``7_7``) and the ECO database were made by the release's ``make
signoff`` at commit 2fd5a78 over the same build folder, after the fixes below.

The swap replaced 2,696 banned instances with 7,999 cells: 2,602 mux4_2 and 5 mux4_4 (S0 late in
1,578, S1 in 1,029), 83 xnor3_1, 1 xnor3_2 and 5 xor3_1, with the same choices as in run R2. The new
cells moved 0.80 um from the old ones on average, 21.5 um at most.

==============================================  ==========  ==========  ==========  ==========
stage, worst slack (ns)                         clk_line    clk_client  clk_ring    hold ff
==============================================  ==========  ==========  ==========  ==========
frozen database, kit update's extraction        -0.474      -1.295      +8.407      +0.033
frozen cells swapped, placement estimates       -0.567      +0.501      +1.115      +0.033
after the repair on placement estimates         +0.061      +0.501      +1.115      +0.050
fresh global route, new RC                      -0.441      +0.036      -0.245      +0.030
after repair and antennas at global route       +0.057      +0.119      +0.924      +0.042
==============================================  ==========  ==========  ==========  ==========

On the routed extraction with the kit update's rules, the worst setup slack over all clocks was
-0.030 ns at ss after the route (``7_5``, hold +0.046 ns at ff), +0.097 ns after the post-route
repair (``7_6``, hold +0.051 ns) and +0.095 ns on the ECO database (``make eco-timing``, hold
+0.050 ns in both modes).

The global route left 902 overflows. Its repair and antenna repair (1,130 jumpers, 4,285 and 1,385
diodes) moved 285 frozen cells and resized 866, none of them a clock-tree cell or a register. The
route reached 0 violations, and its antenna rounds went from 233 to 21 to 2 nets, with 3 nets left
over a rule. The post-route stage added 4 diodes for 4 of them, repaired setup from -0.030 to
+0.097 ns at ss on the routed extraction, and held shift-mode hold at +0.053 ns (ss) and
+0.050 ns (ff). Its route of the changed nets reached 0 violations, and its antenna rounds (3, 1,
then 0 nets) left none. 128,244 of 128,544 frozen instances outside the banned families stand at
their frozen place (99.77%).

First sign-off and the fixes
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The post-route stage's first complete run on R4 (commit 4821cd2), followed by ``make
signoff-eco`` without the record, passed the acceptance checks (99.78% in place) and our timing
report (setup +0.095 ns at ss, hold +0.050 ns at ff in both modes). Sign-off ended ``SIGNOFF FAIL
utx_eco (not signed off): 26 passed; failed: frozen, clocks, electrical, record`` with setup
+0.095 ns, 0 antenna nets and every other check passing:

=============  =====================================================================  ===========================================
check          miss                                                                   fix (commits 7c82d4f, 2fd5a78)
=============  =====================================================================  ===========================================
electrical     ``u_staging_2.u_macro/din0[24]`` 1.59 ns at ss against 1.5 ns. It      SRAM inputs over 1.20 ns at ss on the routed
               read 1.443 ns on the routed extraction before the stage; the stage's   extraction get a buf_16 driver (9 drivers)
               repair saw its net on an estimate once a diode was added, and the
               route put in one more diode and a new path
clocks         4 clock pins of ``u_pcs.pair[16]`` at 150.09 ps at tt against 150 ps,  clock leaf drivers size up from 0.23 ns at ss
               0.253 ns at ss, below the stage's 0.30 ns threshold                    (10 drivers, clkbuf_4 to clkbuf_8); the stage
                                                                                      now keeps their size, which it had given back
frozen         the isolate buffer on ``clknet_leaf_1_clk_ring`` changed the clock     the ECO configuration keeps ports, pins, pin
               tree, which ``signoff/utx_eco.toml`` kept                              order and outline; the ECO repairs the trees
record         1,664 excepted endpoints against R2's 1,704                            the release run records its own figures
=============  =====================================================================  ===========================================

Acceptance, timing and sign-off of run R4
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The release's ``make signoff`` with ``SIGNOFF_RECORD=1`` at commit 2fd5a78 ran the ECO's part
beside the frozen one, at six sign-off cores. ``make eco-checks`` passed: no banned instance among
495,603 instances of the ECO netlist; outline (1,726 entries), pins (437), macros (6) and power grid
(166,368 entries) as frozen; and 128,244 of 128,544 frozen instances outside the banned families at
their frozen place (99.77%, against 90%). Each check also failed, as it must, on the frozen netlist
and on a database broken on every item. ``make eco-timing`` gave setup +0.095 ns at ss and hold
+0.050 ns at ff in both modes.

Sign-off ended ``SIGNOFF PASS utx_eco: 29 passed; not applicable: lock, rebuilt, levels, faults,
record`` (about 3,900 s).

================================  ==========================================================
item                              ECO database (release 1.0)
================================  ==========================================================
setup, ss                         +0.095 ns (``u_fec.step_input[1]`` to ``parity_state[251]``)
output setup, ss                  +0.823 ns (``serdes_txd[95]``)
hold, func                        +0.237 ns (ss), +0.140 ns (tt), +0.050 ns (ff)
hold, shift                       +0.053 ns (ss), +0.051 ns (tt), +0.050 ns (ff)
slew, ss                          0 pins over; worst ``u_staging_2`` ``addr1[6]`` 1.165 ns
clock-pin slew, tt                135.7 ps, 0 of 15,221 pins over 150 ps
port skew, clk_line, ss           0.414 ns (limit 0.5 ns)
antenna                           0 nets
IR drop                           VDD 1.26% (22.7 mV), VSS 1.37% (24.7 mV)
power, tt                         159.4 mW (*estimate*)
frozen against ``6_final``        ports, pins, pin order and outline unchanged
DRC, LVS, equiv, rtl, gatesim     pass (rtl: 316 of 15,690 registers on the random runs)
================================  ==========================================================

``runs/signoff.csv`` holds the figures of both parts of that run.

Run R2
------

``make eco`` ran with the stage files of commit 2ea2516 (the swap had stopped once on the placement
check, see below) and took 1 hour 48 minutes at eight threads, beside the frozen sign-off.

==================  =========  ============================================================
frozen cell         instances  replacement
==================  =========  ============================================================
mux4_2              2,601      two mux2i_1 and a mux2i_2 (S0 late in 1,637, S1 in 970)
mux4_4              6          two mux2i_1 and a mux2i_4
xnor3_1             82         xor2_1 into xnor2_1 (the latest input into the second gate)
xnor3_2             2          as xnor3_1
xor3_1              5          xor2_1 into xor2_1
==================  =========  ============================================================

The 7,999 new cells went to free sites 0.75 um from the old ones on average, 21.3 um at most. The
swap first stopped on DPL-0033 in the check after legalization: a tie cell of the frozen database
(``u_staging_2.u_macro_20586``) abuts a diode that the frozen detailed route's antenna rounds put
beside it, and the check applied the tie cells' padding to frozen cells that the ECO may not move.
The check now leaves that padding out (commit 06fc79c); legalization keeps it.

==========================================  ==========  ==========  ==========  ==========
stage, worst slack at ss (ns)               clk_line    clk_client  clk_ring    hold ff
==========================================  ==========  ==========  ==========  ==========
frozen cells swapped, placement estimates   -0.797      +0.448      +1.137      +0.008
after the repair on placement estimates     +0.065      +0.448      +1.137      +0.051
fresh global route, new RC                  -1.675      -0.309      -0.217      +0.036
after repair and antennas at global route   +0.053      +0.136      +0.933      +0.055
==========================================  ==========  ==========  ==========  ==========

The repair on placement estimates resized 117 cells and put in 63 buffers and 29 hold buffers,
and one hold buffer in the shift mode. Every signal and clock wire then went (64,479 nets); the
fresh global route left 880 overflows (967 in the frozen run). Its repair and antenna repair
(1,144 jumpers, 4,377 and 1,244 diodes) moved 287 frozen cells and resized 881, none of them a
clock-tree cell or a register. The main detailed route converged in 31 minutes (57,393, 23,549,
20,249, 1,186, 78, then 0 violations) and the three antenna rounds went from 222 to 24 to 4 nets,
each routed clean; 3 nets stay over a rule, all at SRAM inputs on met4 (``u_staging_2``
``addr0[5]``, ``u_staging_0`` ``din0[8]`` and ``din0[10]``), as in the frozen database. The route
needed no restart. 126,405 of 126,696 frozen instances, fillers and taps included, stand where they
stood (99.77%).

Acceptance, timing and sign-off of run R2
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make eco-checks`` passed: no banned instance among 494,209 instances of the ECO netlist;
outline (1,726 entries), pins (437), macros (6) and power grid (166,368 entries) as frozen; and
126,405 of 126,696 frozen instances outside the banned families at their frozen place (99.77%,
against 90%). Each check also failed, as it must, on the frozen netlist (banned cells) and on a
database broken on every item (79.83% in place there).

Sign-off of the ECO database, with the kit update's extraction rules at every corner
(``signoff/utx_eco.toml``), ended ``SIGNOFF FAIL utx_eco (not signed off): 25 passed; failed: antenna, slack, clocks, electrical``. Its frozen check (pins, pin order,
outline, clock tree against the frozen database) passes, as do equivalence, rtl, gate-level
simulation, LVS, DRC (236 rules), IR (VDD 1.26%, VSS 1.36%), power (158.5 mW at tt, *estimate*)
and the goals. It fails on:

==================  ===========================================================================
check               figure
==================  ===========================================================================
slack               setup -0.063 ns at ss on ``u_fec.step_input[47]`` to ``parity_state[207]``
                    (1 endpoint); shift-mode hold -0.034 ns at ff on three scan hops into
                    ``u_fec.step_input``, -0.002 ns at tt on one plan FIFO hop
electrical          7 slew pins at ss, worst 1.852 ns against 1.5 ns; capacitance passes
clocks              clock-pin slew 153.8 ps at tt on 4 register pins of ``u_pcs.pair[29]``
antenna             3 nets at SRAM inputs, as listed above
==================  ===========================================================================

Our own timing report on the ECO's extraction (``make eco-timing``) gives the same setup and hold
figures. The ECO repairs on the global route's estimate under the new RC and has no repair after
its route, which the flow's post-route stage now provides for the frozen database; those misses are
listed in ``signoff/pending`` under ``utx_eco``. The sign-off ran before those rows existed, so its
verdict is FAIL rather than OPEN.


Earlier trial
-------------

This trial started from the frozen database of the run at commit 78259b3,
whose flow ended with the first detailed route (no post-route repair). Its ``6_final`` files were
copied into a build folder of their own, and the stages ran there from the Makefile's rules::

    make BUILD=build/kit-eco/flow FLOW_THREADS=4 -o build/kit-eco/flow/6_final.odb eco eco-checks eco-timing

``-o`` keeps make from building the frozen database again. The swap, repair and route sessions
ran at four threads, and the extractions, the GDS and the timing reports at one or two threads
each, side by side. ``make eco`` pins eight threads, so its placement and routing will differ in
detail from this trial.

Replaced cells
--------------

==================  =========  ============================================================
frozen cell         instances  replacement
==================  =========  ============================================================
mux4_2              2,605      two mux2i_1 and a mux2i_2
mux4_4              2          two mux2i_1 and a mux2i_4
xnor3_1             84         xor2_1 into xnor2_1
xor3_1              5          xor2_1 into xor2_1
dlygate4sd1_1       0          dlygate4sd2_1 (none in the frozen netlist)
==================  =========  ============================================================

A mux4 becomes a tree of three two-input muxes. The select with less setup slack drives the
output stage (S0 in 1,507 cells, S1 in 1,100), and the xor3 input with the least slack enters the
second gate. With mux2i the inner stage inverts and the output stage inverts back, so the function
is exact. The choice of mux2i over mux2 rests on a trial on the mended-grid build and was not
compared again. The 7,999 new cells went to free sites beside the old ones, 0.70 um on average and
18.3 um at most, with every other cell locked. New nets take a ``_net`` suffix, so that no net
shares its cell's name in the written netlist.

Repair
------

Repair reads the frozen extraction with the kit update's rules for every net that the ECO keeps,
and placement estimates with the scaled wire RC for the nets that it touches. Unchanged frozen
cells are locked around each detailed placement. In functional mode ``repair_design`` found 467
slew and 70 capacitance violations (375 cells resized, 134 buffers), ``repair_timing`` took 34
setup endpoints (30 resized, 1 buffer) and 40 hold endpoints (40 hold buffers). The shift mode
took 3 hold buffers.

Route
-----

An earlier trial on the closing run's database (commit 22cd5ad flow) destroyed only the wires of the
18,877 nets that the ECO touched and routed them from incremental guides. Its detailed route stalled
near 330 violations (shorts and spacing on met1 to met4) at iteration 13, 82 minutes in. Its first
session had stopped with ``DRT-1231`` on the ``RESET_B`` pin (a met1 bar) of an unmoved flop on an
untouched net. The route stage still catches that stop, destroys the wires of the nets that it names
and routes again. This trial never met it. The route is now made as the flow's post-route stage
makes it. Every signal and clock wire goes (63,873 nets), the global route starts afresh with the
global route stage's capacity adjustments (15 rounds, congestion allowed), and antenna repair puts
in jumpers, then diodes::

    Total          2498233        978207           39.16%             7 /  7 / 861
    [INFO GRT-0302] Inserted 1175 jumpers for 1013 nets.
    [INFO GRT-0015] Inserted 4926 diodes.
    [INFO GRT-0015] Inserted 1859 diodes.
    [INFO ANT-0002] Found 42 net violations.

The frozen run's global route had left 869 overflows. The detailed route from the new guides
converged (violations at the end of each iteration):

=======================  ======  ======  ======  =====  ===  ===  ===  ===
iteration                0       1       2       3      4    5    6    7
=======================  ======  ======  ======  =====  ===  ===  ===  ===
ECO, main route          57,387  24,155  21,183  1,646  36   4    4    0
frozen flow (8 threads)  53,243  18,812  16,036  964    73   9    0
=======================  ======  ======  ======  =====  ===  ===  ===  ===

Pin access took 14 minutes and the eight iterations 69, at four threads beside two other flow runs.
The first session routed the whole block in one go and reached 0 too. Its first diode round then
stopped in ``global_route -end_incremental`` with ``[ERROR ODB-0269] Unable to open @.../V to write
markers``, a marker file with an unreadable name, and make deleted the routed database. Each
``-end_incremental`` now gets a report file of its own, a round that stops leaves the database
saved before it, and the global route is a stage of its own (``7_4_kit_global_route``). The second
session started from that saved global route and repeated the first one's counts at every
iteration. The router's peak memory was 9.3 GB in the first session, which held the global router
too, and 7.2 GB in the second (8.8 GB in its diode round).

After the main route 280 nets broke an antenna rule (229 signal nets, 51 clock nets). The first
diode round put 312 diodes in, with an incremental route of the 280 nets. That route started at
8,542 violations and stalled between 20 and 64 from its 4th iteration to its 34th, when we stopped
it. Its markers at iteration 32 are 20 shorts (14 on met2, 6 on met3), all on one net
(``net18678``, which drives ``u_staging_2.u_macro/din0[31]``): 18 against the SRAM itself and two
against VDD and VSS, in a strip at x 256 to 261 um from y 61 to 477 um. The SRAM stands at
(46.07, 60.67) um, so the strip runs from its bottom edge, where ``din0[31]`` lies, up past its top
edge. The diode round places a macro pin's diode on the pin and lets the legalizer find it a row,
and the new wire to that diode crosses the macro on met2 and met3. The diode rounds should leave
macro pins to the global route's antenna repair, which reads the gate area in the SRAM LEFs, or
place their diode beside the driver. That was not done, and the final database here comes from
the main route, with its 280 antenna nets.

The antenna repair's legalizer moves cells beside the diodes that it places, since it holds only
the failing gates in place. It took the share of frozen cells at their frozen place from 99.91%
after repair to 95.93%. Of the 4,917 frozen cells that it moved, 4,257 are the frozen design's own
diodes, 129 are clock buffers, inverters and gates, and 212 are flops, so the clock tree is no
longer the frozen one (sign-off below). The global route stage now locks every placed cell around
``repair_antennas``. It was run once more with that lock, on the same repaired database, in a
scratch folder. It kept 123,574 of 123,701 frozen cells (99.90%) at their place, put in 4,926 and
1,640 diodes and left 27 nets over an antenna rule (42 before). Its detailed route was not run.

Timing under the kit update
---------------------------

=====================================  ========  ==========  ========  ======  =======  =======
functional mode, ns                    clk_line  clk_client  clk_ring  SerDes  hold ss  hold ff
=====================================  ========  ==========  ========  ======  =======  =======
frozen, kit update extraction          -1.488    -1.069      +8.409    +1.263  +0.092   +0.003
after the swap                         -1.687    -1.069      +8.409    +1.263  +0.092   +0.008
after repair (estimates)               +0.056    +0.545      +0.842    +1.263  +0.095   +0.051
routed ECO, kit update extraction      -1.528    +0.473      +9.478    +1.219  +0.026   +0.000
=====================================  ========  ==========  ========  ======  =======  =======

Setup is at ss and the SerDes column is the output budget. The first two rows read the functional
SDC as the flow does. The repair session frees the scan ports as the flow's repair does, which
changes the clk_client and clk_ring figures (before its repair it read -1.687, +0.545 and +0.842
ns). The last row comes from ``make eco-timing`` (``eco/kit_eco_report.tcl``), which reads the
functional SDC with the scan inputs as false paths, as sign-off does, on the kit update's maximum
and minimum extraction of the routed ECO database. With the kit's own rules, sign-off of the frozen
database read -0.613 ns of setup at ss (FEC parity loop, 14 endpoints) and -0.012 ns of hold at
ff.

The repair gain rested on placement estimates for the touched nets and on the frozen extraction
for the rest. Routing every net again changed the FEC parity loop's wires, and the routed ECO
misses setup by 1.528 ns there (74 endpoints, -22.785 ns in all). Hold passes at both corners, and
the shift mode passes (setup +15.709 ns, hold +0.026 at ss and +0.000 at ff). Our report counts 486
slew and 75 capacitance violations against the Liberty limits. The ECO has no repair after its
route yet, so it does not meet every target under the new RC.

Acceptance
----------

``make eco-checks`` on the ECO database, and on the bad inputs, each of which fails as it should:

====================================  ==========================  ======================
check                                 ECO database                bad input
====================================  ==========================  ======================
banned cells (``check_banned.tcl``)   PASS, none in 492,564       frozen netlist: 2,696
outline, pins, macros, power grid     PASS (166,368 grid shapes)  FAIL on each of them
frozen cells at their frozen place    PASS, 95.93%                FAIL, 76.76%
====================================  ==========================  ======================

The share counts 118,671 of 123,701 frozen standard cells outside the banned families at the same
name, origin and orientation (logic cells alone 60,931 of 61,704, or 98.75%). The bad ECO database
comes from ``tests/cases/eco_frozen_broken.tcl``. The ECO's GDS was streamed by the flow's KLayout
step in a flow variant of its own (``kit_eco``), and its log shows no error.

Sign-off
--------

The whole sign-off was not run, for want of time. ``signoff run signoff/utx_eco.toml -D
build=build/kit-eco/flow --only frozen,structure -j 4`` on the ECO database gave SIGNOFF FAIL.
Structure passes (7 of 7). Frozen passes ports, pins, pin order and outline, and fails the clock
tree::

    fail clock_tree: 108 changes: clkbuf_0_u_axis_ingress.g_skid[0].entry_clock (was
    sky130_fd_sc_hd__clkbuf_16 ... at 158.7 998.24 MX, is sky130_fd_sc_hd__clkbuf_16 ... at 159.62 998.24 MX), ...

Its figures are 8,177 cells added, 2,696 removed, 336 resized and 773 moved, and 52,446 nets
rerouted. The moves come from the antenna repair's legalizer (above).

Not done
--------

The diode rounds did not finish, so 280 nets break an antenna rule, and the round's stall on an
SRAM pin's diode is not mended. Setup at ss misses by 1.528 ns in the FEC parity loop, and the ECO
has no repair on its own extraction after the route. The clock tree fails the frozen check on this
database. The global route stage with the lock has not been routed in detail. The whole sign-off of
the ECO database has not been run, and no run has used eight threads.

The trial's global route found no clock net (``GRT-0019 Found 0 clock nets``), since that
session read no constraints, so the clock nets were routed as signals on met1 to met4. The
global route stage now reads the functional constraints first, as the flow's post-route stage
does; that change has not been run.

Repair at global route, on the release run's database
------------------------------------------------------

The flow's global route stage now repairs on its own parasitics, and its detailed route stage
repairs antennas in the router's session. The ECO follows both. After the fresh global route it
repairs slew and capacitance (margins of 25% and 20%), setup and hold in the functional mode, puts
in jumpers and diodes, repairs again and repairs hold in the shift mode (margin 0.08 ns), each
step with an incremental global route. It works on the kit update's layer RC with the flow's
corner factors, with the banned cells as dont-use, and with the flow's 0.7 ns setup margin on the
FEC's capture registers. No mux4 is left after the swap, so the FEC margin sits on the plan's
uncertainty alone and the mux4 margin is not set. Every frozen cell at its frozen place and master
is locked at each legalization, so only new and resized cells move. The route stage ends with up
to three antenna rounds in the router's own session, and the diode rounds in new sessions are gone.

This trial started from the frozen database of the release run (commit 3de2cf8's flow), at four
threads in a build folder of its own. That ``6_final.odb`` is byte for byte the one of the trial
above, so the swap and the repair on estimates gave the same figures (2,696 cells replaced, 99.91%
of frozen cells in place after repair). The global router now finds the clock nets
(``GRT-0019 Found 6850 clock nets``). Its first pass left the same overflow as before::

    Total          2498233        978437           39.17%             7 /  7 / 884

The first run of the stage locked the frozen cells around a single diode call of two iterations.
That call sets the gates that it repaired to PLACED after its legalizer, so its second legalizer
took 15,603 cells (14,730 with the lock set again) and moved 29 frozen cells, 2 clock tree cells
and 8 registers among them. Each round of diodes is now a call of its own with the lock set again. The
second run moved no clock tree cell and no register, and its figures are the ones below.

==============================  ========  ==========  ========  ======  =======  =======
global route estimate, ns       clk_line  clk_client  clk_ring  SerDes  hold ss  hold ff
==============================  ========  ==========  ========  ======  =======  =======
fresh global route              -1.931    +0.055      -0.218    +0.635  +0.146   +0.032
after repair, functional        +0.054    +0.095      +0.864    +0.757  +0.101   +0.050
shift mode, before its repair                                           -0.017   -0.018
shift mode, after its repair                                            +0.129   +0.077
==============================  ========  ==========  ========  ======  =======  =======

Setup is at ss, with the plan's uncertainty (the FEC margin is taken off for the report). The first
``repair_design`` found 1,341 slew and 123 capacitance violations (1,083 cells resized, 363
buffers). ``repair_timing`` started at -0.901 ns on 191 endpoints with the FEC margin and ended at
+0.050 ns (80 resized, 7 buffers, 6 hold buffers). After the diodes the second repair found 89
slew, 5 capacitance, 6 setup and 3 hold violations. The shift mode took 328 hold buffers and stopped
with ``RSZ-0064`` short of its margin, at +0.077 ns at ff. Three capacitance violations are left on
SRAM ``dout1`` pins (``u_staging_2`` ``dout1[0]`` at 0.07 pF against 0.03 pF).

The global router found 1,963 nets over an antenna rule. It put in 1,193 jumpers on 1,027 nets,
then 4,446 and 1,612 diodes, and 22 nets were left (24 at the end of the stage, after the repairs).

===============================  ============  ==============  ==================
frozen cells (of 123,701)        moved         resized         at frozen place
===============================  ============  ==============  ==================
after repair on estimates        108           336             99.91%
after ``repair_design``          396           1,324
after ``repair_timing``          417           1,396
after antenna repair             429           1,396
end of the global route stage    457           1,470           99.63%
===============================  ============  ==============  ==================

No clock tree cell or register moved. Each frozen cell that moved had been resized or moved before.
The stage took the block from 131,884 to 138,674 instances, with 6,058 more diodes.

The detailed route started from this global route at four threads, beside two other detailed
routes. Pin access took 15 minutes. The violations at the end of each
iteration followed the trial above:

======================  ======  ======  ======
iteration                0       1       2
======================  ======  ======  ======
ECO, main route         57,064  23,833  20,915
======================  ======  ======  ======

The router held 7.2 GB. It was stopped halfway through its fourth iteration, at 15,730
violations, when the session that ran it ended. The rest of the route, the antenna rounds in its session, the timing of the routed ECO
under the kit update's extraction, the acceptance checks and sign-off are not part of this record.
In the stage as it ran, a round's ``repair_antennas`` stood outside the catch that guards the
round's route, so an error there would fail the stage and make would delete the main route's
database. The call now sits inside the catch. This change has not been run.
