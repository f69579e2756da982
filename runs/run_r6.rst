Run R6: register-skew trim on the routed block
==============================================

Run R6 took run R4's build folder from the detailed route on and added a latency trim to the
post-route stage (``flow/clock_trim_routed.tcl``, sourced by ``flow/eco.tcl``). The earlier trims
run at the clock and global-route stages on the global route's estimate, and on R4 the routed
clock wires then drifted from that estimate by -0.42 to +0.05 ns (``runs/run_r4.rst``). Here the
arrivals are the routed extraction's, and only the pins whose registers lead the latest register
by more than a tolerance take clkbuf_1 stages. The stage then repairs, and the changed nets are
routed again as before. The flow of commit 3482af8 gives clk_line a register skew of 0.581 ns at
ss on the final database, against 0.640 ns (5% of the period). The flow files are R4's otherwise.

Trials on R4's routed block
---------------------------

Each trial loaded R4's detailed route with its own extraction and ran the trim alone.

=========  =====  ======  ==========================================================
tolerance  step   stages  clk_line registers after the trim, new nets unextracted
=========  =====  ======  ==========================================================
0.40 ns    0.16   115     4.615 to 5.269 ns
0.35 ns    0.16   272     4.581 to 5.269 ns
0.40 ns    0.20   59      4.580 to 5.269 ns
=========  =====  ======  ==========================================================

A clkbuf_1 stage read 0.20 to 0.22 ns at ss, so the step is 0.20 ns. The figures after the
trim understate the trimmed branches: the net ahead of each new chain loses its extraction when a
pin leaves it, and ``clknet_6_63_0_clk_line_regs`` then read 0.17 ns faster than on its routed
wires. A tolerance of 0.40 ns left leaves at 4.671 ns untrimmed, 0.002 ns short of a stage, so the
stage uses 0.35 ns.

First trial (commit 5f717f1)
----------------------------

The trim added 150 stages ahead of 150 pins (213 nets changed). The stage's repair left setup at
+0.266 ns at ss, hold at +0.199 ns (ss) and +0.053 ns (ff) in the functional mode and +0.101 ns
(ss) and +0.050 ns (ff) in the shift mode. The route reached 0 violations, and three antenna rounds
cleared 9, 2 and 1 clock nets at the new chains' inputs. On the final database our clock-tree report
read:

==========================  ==================  ==================
clk_line registers at ss    R4                  R6, first trial
==========================  ==================  ==================
earliest                    4.577 ns            4.670 ns
latest                      5.269 ns            5.364 ns
skew                        0.692 ns            0.693 ns
==========================  ==================  ==================

The early side came up as planned, but the latest register moved by 0.095 ns. Along the path to
it (``u_pcs.pair[16].even_block[26]``), ``clknet_1_0_0_clk_line`` now read 0.09 ns slower and
``clknet_0_clk_line`` 0.017 ns slower. Both lost their wires, since a chain went on each, and were
routed again on another path. That net also carries the PCS pair gates, whose registers are the
latest in the block.

Second trial (commit 3482af8)
-----------------------------

No chain goes on a net whose latest register lies within 0.25 ns of its clock's latest register.
The stages that such a node would take go one level down, onto its own output net, whose registers
are all early. Nine chains moved down, and the stage again added 150 stages. Its repair gave the
same figures as the first trial's (setup +0.266 ns at ss, hold +0.199 and +0.053 ns functional,
+0.101 and +0.050 ns shift). The route reached 0 violations, and one antenna round cleared 7 clock
nets.

=====================  ===============================  ===============================
register skew          R4 final database                R6 final database (3482af8)
=====================  ===============================  ===============================
clk_line, ss           0.692 ns (4.577 to 5.269 ns)     0.581 ns (4.688 to 5.269 ns)
clk_line, ff           0.277 ns                         0.251 ns
clk_client, ss         0.466 ns                         0.466 ns
clk_ring, ss           0.442 ns                         0.442 ns
limits (5%)            0.640, 0.600 and 2.000 ns        the same
=====================  ===============================  ===============================

The report passes every item on all three clocks (``scripts/report_clock_tree.tcl`` on the final
database with the kit's maximum and minimum extraction).

Frozen sign-off of R6
---------------------

``make signoff-frozen`` at four sign-off cores in a clone at commit 3482af8, without the record,
over R6's build folder (about 4,600 s in all):

====================================  ====================================================
check                                 R6 final database
====================================  ====================================================
``signoff run signoff/utx.toml``      ``SIGNOFF PASS utx: 29 passed``; its record check
                                      compares the figures with R4's ``runs/signoff.csv``
                                      and passes (19 of 19)
setup slack, ss                       +0.265 ns (R4: +0.265 ns)
hold slack, worst of modes, corners   +0.042 ns
power at tt                           155.08 mW (*estimate*)
our checks                            ``frozen: 9 passed, 0 failed``: scan shift 12 of 12,
                                      four-state reset 8 of 8, floorplan, clock tree 33 of
                                      33, cell counts, mux4 7 of 7
====================================  ====================================================

Release 1.1 run
---------------

``make signoff SIGNOFF_RECORD=1 NUM_CORES=6`` ran in a clean clone at commit c280e7a, whose build
folder held R6's final database and its views and the kit-update ECO up to its global route
(``runs/kit_eco.rst``, Run R6). No frozen stage was rebuilt: the stages' sources have the content
that made them. The frozen part ran beside the ECO's route, post-route stages and views; the ECO's
part followed them.

=====================================  ======================================================
check                                  R6 final database, release 1.1 run
=====================================  ======================================================
``signoff run signoff/utx.toml``       ``SIGNOFF PASS utx: 28 passed; not applicable: lock,
                                       frozen, rebuilt, levels, faults, record`` (3,541 s);
                                       the record check is not applicable when the run
                                       writes the record
setup slack, ss                        +0.265 ns (``u_fec.parity_state[206]`` to
                                       ``parity_state[210]``)
hold slack                             func +0.168 (ss), +0.052 (tt), +0.042 ns (ff); shift
                                       +0.147 (ss), +0.052 (tt), +0.042 ns (ff)
port skew, clk_line, ss                0.269 ns (R4: 0.342 ns)
clock-pin slew, tt                     133.1 ps, 0 of 15,221 pins over 150 ps
power at tt                            155.1 mW (*estimate*)
our checks                             ``frozen: 9 passed, 0 failed``: IR feed points (40
                                       as in ``signoff/utx.toml``), scan shift 12 of 12,
                                       four-state reset 8 of 8, floorplan, clock tree 33 of
                                       33 (``clk_line`` 0.581 ns at ss), cell counts (67,656
                                       in the final netlist, 44,227 without buffers and
                                       ties), mux4 7 of 7
=====================================  ======================================================

=====================================  ======================================================
ECO part                               R6 kit-update ECO database, release 1.1 run
=====================================  ======================================================
``make eco-checks``                    pass: no banned cell among 495,956 instances, 99.77%
                                       of the frozen cells in place, outline, pins, macros
                                       and grid unchanged
``make eco-timing``                    setup +0.087 ns at ss, hold +0.050 ns at ff
``signoff run signoff/utx_eco.toml``   ``SIGNOFF PASS utx_eco: 29 passed``
=====================================  ======================================================

The run's last line was ``12 passed, 0 failed`` (frozen 9, ECO 3). The ECO's figures are in
``runs/kit_eco.rst`` (Run R6). Our clock-tree report is not part of the ECO's sign-off; run by
hand on the ECO database it fails on ``clk_line`` (0.697 ns at ss), see there.

``runs/signoff.csv`` holds the run's figures of both databases, ``runs/closing_paths.txt`` the
worst setup path at ss and the worst hold paths at ff in both modes from sign-off's timing reports
of the frozen database, and ``runs/utx_routed.png`` the frozen GDS with met1 to met5 shown.
