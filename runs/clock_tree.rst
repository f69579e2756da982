Clock trees and the repair after them
=====================================

Trial runs in ``build/flow`` on the trial netlist (RTL 4fd0f78), outline 3,360 um, placement
density 0.65, with ``flow/cts.tcl`` and ``flow/cts_repair.tcl`` as they stood before commit
efe85b8. Slack is setup at ss_100C_1v60 with the setup uncertainty and 5% derates, placement
parasitics and propagated clocks, after the SDC is read again with ``clock_tree_built`` set.

The clock ports
---------------

The first tree left each port driving the tree's root buffer and a delay buffer, up to 1,700 um
away. The SDC drives every input with ``sky130_fd_sc_hd__buf_2``::

    clk_ring                                0.20    0.54   -0.34 (VIOLATED)    (max capacitance)

and the line clock arrived 4.43 ns after its edge at the farthest register. A ``clkbuf_16`` put at
each port before the tree made the tree builder balance that buffer against the registers with
chains of delay cells::

    41.86 source latency u_fec.data1_stage3[41]$_DFF_P_/CLK ^

(worst setup slack -36.5 ns). Put in after the tree, at the port, it adds the same delay to every
sink; the three ports then drive one short net each, and the largest insertion delay fell to
4.27 ns (line), 4.19 ns (client) and 3.83 ns (ring).

The SRAM clock pins
-------------------

``flow/cts.tcl`` takes the twelve SRAM clock pins off their nets before the tree and puts each on
the leaf net that clocks most of the registers facing that port: those capturing ``dout1`` for
``clk1``, those launching the address and data for ``clk0``. The clock-tree report
(``scripts/report_clock_tree.tcl``) then read, at the slow corner, each staging SRAM's ``clk1``
between -0.001 and +0.080 ns from the mean of its 32 capture registers.

A clock gate's enable
---------------------

With the tree built, the clock gates sit near the root and are clocked about 2.9 ns ahead of
their registers. The enable of the ingress skid buffer's gates came from ``beat_ready``, through
the queue manager's page logic::

    -7.711 u_axis_ingress.beat_priority[0]$_DFFE_PP_/Q -> u_axis_ingress.g_skid[0].u_gate.u_gate/GATE

Commit 0ddade7 enables those gates by a kept beat alone (the entry written is free; an assertion
holds it), which takes ``beat_ready`` off the gate's path.

Scan enable and tie cells
-------------------------

The flow times the scan data inputs, so ``scan_en`` and ``test_mode`` are left free in repair.
``repair_design`` then spent over 15 minutes in the parasitics of the 13,633-load scan-enable net
(``sta::ReduceToPiElmore::reduceElmoreDfs`` at every sample) and was stopped.
``flow/fanout_tree.tcl`` builds that tree first, by halving the loads by location, in 2 s
(1,024, 64 and 4 buffers). With the ports free, repair also timed ``scan_en`` to every ``SCE`` pin
(WNS -3.379 ns over 2,811 endpoints), a path that no mode of sign-off times, since both hold the
port by case analysis: the flow sets a false path from the two ports (``flow/scan_timing.tcl``).

After the tree the slews read::

    u_staging_2.u_macro/wmask0[0]           1.50    9.67   -8.17 (VIOLATED)
    u_line_reset_sync.first_stage$_DFF_PN0_/D    1.50    3.76   -2.26 (VIOLATED)

Synthesis gave one tie cell for each value, whose nets reached every SRAM's write mask and every
reset synchronizer. ``repair_tie_fanout`` in ``flow/repair.tcl`` gives each load its own.

Repair after the tree
---------------------

On the trial, after ``repair_design``, ``repair_timing -setup`` (margin 0.05 ns) and
``repair_timing -hold`` (margin 0.05 ns) at both corners: setup +0.109 ns on ``clk_line``,
+0.070 ns on ``clk_client``, +6.315 ns on ``clk_ring``, +0.134 ns to the SerDes pins; hold
+0.19 ns at the slow corner and +0.04 ns at the fast corner (an SRAM data input).

Tree settings tried
-------------------

Register skew from ``scripts/report_clock_tree.tcl`` at the slow corner (fast in brackets):

==========================================  =================  =================  =================
tree                                        clk_line           clk_client         clk_ring
==========================================  =================  =================  =================
stock clustering (30 sinks, 50 um)          1.479 (0.566) ns   0.822 (0.333) ns   0.414 (0.158) ns
``-balance_levels``                         1.479 (0.566) ns   0.822 (0.333) ns   0.414 (0.158) ns
``-balance_levels``, 12 sinks, 40 um        1.071 (0.436) ns   0.951 (0.388) ns   0.660 (0.267) ns
==========================================  =================  =================  =================

Neither setting was better on all three clocks; the flow keeps the stock clustering.

Clock-pin slew on the frozen design
-----------------------------------

Sign-off holds clock-pin slew to 150 ps at the typical corner; the routed trial had 942 pins over
it. On the frozen design after the tree, at the slow corner with placement parasitics, 447 of
15,189 register clock pins see more than 0.25 ns (worst 0.485 ns). The worst pins sit on nets of
the upper tree levels that reach a few registers far from the rest of their clock::

    0.485 u_queue_manager.descriptor_write_data[8]$_DFF_P_/CLK net clknet_leaf_114_clk_client_regs
          driver sky130_fd_sc_hd__clkbuf_16, 12 loads, net box 1116 x 407 um
    0.482 u_queue_manager.staging_write_data[30]$_DFF_P_/CLK net clknet_4_4_0_clk_client_regs
          driver sky130_fd_sc_hd__clkbuf_16, 7 loads, net box 748 x 468 um

The client registers that write the descriptor RAMs stand at the top right, next to their macros,
while the rest of the client domain lies along the left edge. Three tree settings were tried on the
same placement, judged by the same count:

===================================================================  ===========  =========
tree                                                                 pins > 0.25  worst (ns)
===================================================================  ===========  =========
the flow's settings                                                  447          0.485
``configure_cts_characterization -max_slew 0.25``                    447          0.485
``-distance_between_buffers 100``                                    474          0.559
``-distance_between_buffers 150``, 20 sinks, 50 um clusters          465          1.027
===================================================================  ===========  =========

None helped, so the flow keeps its settings and the slew stays open. The arrival at the port
registers after the tree is within 0.26 ns of each clock's mean (176 line, 151 client and 9 ring
registers), inside sign-off's 300 ps.
