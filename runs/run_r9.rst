Run R9: the frozen build of the repaired RTL
============================================

Run R9 is a new frozen build of the RTL of commit afecedc: the three repairs of release 1.1
(``runs/rtl_repairs.rst``), the SRAM address and mask inputs held to 0.75 ns, and the ring domain's
clocked reset chain in ``u_ring_reset_sync`` alone. Synthesis and global placement ran at commit
afecedc. Commit a03c695 changed the scan stitching's test order only (``flow/scan_chains.tcl``
gained a setting that its bad-input test uses), so ``make`` redid the stages from scan stitching on
at that commit. The sign-off configurations of commit a03c695 name ``u_ring_node.ring_out_data``,
the flop that ends scan chain 7 on this placement, in the scan output crossing. Commit ee5533c
adds the slew and capacitance repair to the antenna ECO stage (below). Every stage ran at eight
threads in the build folder of the main checkout.

Stages
------

=====================================  ==========================================================
stage                                  R9
=====================================  ==========================================================
synthesis                              46,631 cells, 44,227 without buffers and ties
placement repair                       620 slew violations, 913 cells resized
after detailed placement, ss           clk_line +0.064 ns, clk_client +0.030 ns
after the tree's repair, ss            clk_line +0.120 ns, clk_client +0.050 ns
global route after repair, ss          clk_line +0.154 ns, clk_client +0.053 ns, clk_ring +1.222 ns
global route overflow                  749
detailed route                         55,240, 19,588, 16,653, 1,270, 94, 43, 20, 20, 0
                                       violations
antenna rounds                         408, 78, 20, 8, 9 nets; 6 left to the post-route stage
=====================================  ==========================================================

From scan stitching, the placement stages took 2 minutes, the clock stages 9 minutes, global route
29 minutes, and the detailed route with its antenna rounds 58 minutes.

Post-route stage
----------------

The post-route stage read the detailed route's extraction. Its latency trim added 44 clkbuf_1
stages. The ``clk_line`` registers went from 4.379-5.040 ns to 4.477-5.040 ns at ss, a spread of
0.563 ns with the new nets unextracted. The six antenna pins that the detailed route left had 22 to
65 diodes on their nets, so each took a buf_6 beside it: five SRAM data inputs of ``u_staging_0``
and ``u_staging_2``, and ``u_descriptor_1`` ``addr1[3]``. The repair gave:

* setup +0.141 ns at ss;
* hold in the functional mode +0.203 ns (ss) and +0.052 ns (ff), in the shift mode +0.050 ns (ff);
* no slew or capacitance violator at either corner, on the detailed route's extraction.

It changed 186 nets, 101 of which lost their wires. The first detailed route stopped on DRT-1231
(``u_grant_scheduler.u_plan_fifo.last_flags[21]`` ``RESET_B``), and the route began again in a
new session: 732, 78, 54, 1, 1, 0 violations. The diode rounds took:

* round 1: 2 signal and 3 clock pins (1 buffer, 4 diodes);
* round 2: 2 signal pins (1 buffer, 1 diode);
* round 3: no pin left.

First sign-off
--------------

``scripts/signoff_all.sh frozen`` at six cores on the final database of commit a03c695 ended
**SIGNOFF FAIL utx, 28 passed**, on the electrical check alone (excerpt in
``runs/run_r9_signoff_first.txt``). At ss in both modes one net was over: ``load_slew26643``, a
clkbuf_1 that repair_design had put in the post-route stage, drove 250 um to ``_50250_`` and
``place16374`` at 82.61 fF against its 81.49 fF, with 1.52 ns of slew at both loads against
1.5 ns. The post-route stage saw that net only by its estimate, since it repairs on the detailed
route's extraction, and the net was routed after the repair. Every other check passed: crossings 8
of 8 (the scan output entry included), setup +0.141 ns at ss (``u_fec.parity_state[189]`` to
``parity_state[248]``), hold +0.050 ns, 0 antenna nets, DRC, LVS and routing clean.

Antenna ECO with slew and capacitance repair
--------------------------------------------

From commit ee5533c the antenna ECO stage (``flow/antenna_eco.tcl``) first reads the post-route
database's own extraction at both corners, with the rules that sign-off uses, and repairs slew and
capacitance before it mends the antenna pins. On R9 it found the same net (3 slew and 1
capacitance violators at ss, none at ff), resized ``load_slew26643`` and left 0 violators at
either corner. The two changed nets were routed to 0 violations (16, 0), and 0 antenna nets were
left.

Kit-update ECO
--------------

``make eco`` on R9's first final database (commit a03c695) stopped in the ECO's global route
stage (``eco/kit_eco_global_route.tcl``). Swap, repair in both modes and the shift-mode hold
repair ran, and the global route stage ended with 99.79% of the frozen cells in place. Its last
check, that no net to be routed has a guide over an SRAM core (the outline less 10 um,
``flow/eco_guides.tcl``), stopped it: ``net21293`` had a met1 guide over ``u_staging_0``'s core.
That check came with the post-route stage's route of unrouted nets and had not run on a kit-update
ECO before. A probe session of the same stage, which wrote its database in place of the check,
found ten such guides on two nets. Both run down the 46 um channel between the die's left edge and
``u_staging_0``, and their guides reach up to 23 um into the macro on met1 and met2: ``net21293``,
an input net with antenna diodes, and ``net21295``, from an input buffer to a wire buffer.
A plain global route of every net on that database (``eco_route_unrouted``, 15 congestion
iterations), run in a second probe, also put a met1 guide over that core (``net16737``). So the
stage's incremental routes are not the only cause: the channel beside ``u_staging_0`` is short of
met1 and met2 tracks.

The ECO has not been run again on the final database of commit ee5533c, and R9 has no ECO
database.

Sign-off
--------

``scripts/signoff_all.sh frozen`` at 14 cores with ``SIGNOFF_RECORD=1`` on the final database of
commit ee5533c ended **SIGNOFF PASS utx, 29 passed** (excerpt in ``runs/run_r9_signoff.txt``,
figures in ``runs/signoff.csv``):

* setup +0.141 ns at ss (``u_fec.parity_state[189]`` to ``parity_state[248]``), +3.340 ns at tt;
* hold +0.205 ns (ss), +0.121 ns (tt) and +0.052 ns (ff) in the functional mode, and +0.050 ns
  at ff in the shift mode;
* the SerDes bus +1.674 ns at ss;
* clock-pin slew 135.4 ps at tt against 150 ps, and port skew 0.240 ns on ``clk_line``;
* 0 slew and capacitance violators; worst slew ``u_staging_2`` ``addr0[4]`` 0.728 ns at ss,
  against the SRAM views' 0.75 ns;
* crossings 8 of 8, 0 antenna nets, and routing, DRC (236 rules) and LVS clean;
* IR drop VDD 1.25% and VSS 1.35%, power 155.5 mW (*estimate*);
* equivalence 6 of 6, RTL match 7 of 7, the gate-level bench 24 of 24, coverage 99.06% of lines
  and 98.39% of branches, and 26 of 30 mutants (19 of 20 in control logic).

Our own checks in the same script passed 8 of 8: the scan shift simulation (12 of 12), the
four-state reset simulation (8 of 8), the floorplan check, the clock-tree report (``clk_line``
register skew 0.566 ns at ss against 0.640 ns, ``clk_client`` 0.591 ns against 0.600 ns,
``clk_ring`` 0.476 ns against 2.000 ns; 33 of 33), both cell counts (46,631 synthesized, 68,257
in the final netlist) and the mux4 report (7 of 7). Its last line was ``frozen: 9 passed, 0
failed``.

``runs/utx_routed_r9.png`` is R9's final database, met1 to met5 (``scripts/layout_png.py``).
