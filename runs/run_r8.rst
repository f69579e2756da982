Run R8: the ring state reset from a synchronizer chain of its own
=================================================================

Run R8 is a new frozen build from synthesis at commit 1b8db2d. Its RTL is R7's with one change.
The ring node's clocked reset (``ring_state_reset_n``) now comes from a two-stage chain of its
own in ``utx_reset_sync``, so each first stage feeds one flop. R7's sign-off failed the crossing
check on the old form (``runs/run_r7.rst``). The sign-off configurations of commit 84268e0 name
the flop that ends scan chain 7 on this placement's stitching
(``u_ring_node.u_client_snapshot.data_out[118]``). The flow is that of commit 5c9be67, with the antenna ECO stage of commit 974d753 after the
post-route stage. Commit 5c9be67 has:

* the plain global route of the post-route stage's unrouted nets;
* the check of their guides against the macro cores;
* the antenna buffers.

Every stage ran at eight threads in the build folder of the main checkout.

Stages
------

=====================================  ==========================================================
stage                                  R8 (commit 1b8db2d)
=====================================  ==========================================================
synthesis                              46,344 cells, 43,973 without buffers and ties
placement repair                       593 slew violations
after detailed placement, ss           clk_line -0.036 ns, clk_client -0.007 ns
after the tree's repair, ss            clk_line +0.058 ns, clk_client +0.095 ns
global route after repair, ss          clk_line +0.096 ns, clk_client +0.681 ns, clk_ring +0.070 ns
global route overflow                  979
detailed route                         56,042, 20,687, 17,276, 1,395, 113, 24, 8, 4, 1, 1, 0
                                       violations
antenna rounds                         409, 71, 14, 13, 13 nets; 10 left to the post-route stage
=====================================  ==========================================================

Synthesis took 3.5 minutes, placement to the detailed placement 7 minutes, the clock stages 10
minutes, global route 37 minutes, and the detailed route with its antenna rounds 62 minutes.

Post-route stage and antenna ECO
--------------------------------

The post-route stage read the detailed route with its own extraction. Its latency trim added 111
clkbuf_1 stages. The ``clk_line`` registers went from 4.543-5.245 ns to 4.587-5.245 ns at ss, a
spread of 0.659 ns with the new nets unextracted. Nine of the ten antenna pins that the detailed
route left had four diodes or more on their nets (10 to 66), so each took a buf_6 beside it. They
were SRAM data inputs of ``u_staging_0`` and ``u_staging_2``, and the D input of
``u_axis_ingress.beat_data[49]``. The tenth took a diode. The repair gave:

* setup +0.126 ns at ss;
* hold in the functional mode +0.174 ns (ss) and +0.054 ns (ff);
* no slew or capacitance violator at either corner.

It changed 260 nets, 105 of which lost their wires. The plain global route of the unrouted nets
put no guide over a macro core. The detailed route went 1,239, 250, 250, 5, 0. The diode rounds
took:

* round 1: 3 signal and 9 clock pins (2 buffers, 13 diodes);
* round 2: 4 signal pins (2 buffers, 2 diodes);
* round 3: 1 signal pin (1 diode).

That left ``u_staging_2.u_macro/addr0[3]`` at a met4 side-area ratio of 4,624 against 4,373, with
two diodes on its net.

The antenna ECO stage (commit 974d753, ``flow/antenna_eco.tcl``) runs on the post-route database.
It put a buf_6 beside that pin, routed the changed nets to 0 violations in two iterations (2, 0)
and left 0 antenna nets. The final database comes from this stage.

Checks on R8's RTL
------------------

On the RTL of commit 1b8db2d:

* ``signoff run signoff/utx.toml --only lock,design,bench,coverage,mutants`` passed: 99.06% of
  lines (1,578 of 1,593), 98.39% of branches (610 of 620), 26 of 30 mutants (86.7%) and 19 of 20 in
  control logic, with the same four survivors as release 1.1's;
* ``make bench-llid8`` passed.

Sign-off
--------

``scripts/signoff_all.sh frozen`` at six cores on the final database of commit 974d753 ended
**SIGNOFF FAIL utx, 28 passed**. Crossings failed one item of 8, and every other check passed
(excerpt in ``runs/run_r8_signoff.txt``):

* setup +0.127 ns at ss (``u_fec.parity_state[226]`` to ``parity_state[251]``), +2.963 ns at tt;
* hold +0.184 ns (ss), +0.058 ns (tt) and +0.054 ns (ff) in the functional mode, and +0.043 ns
  at ff in the shift mode;
* the SerDes bus +1.296 ns at ss;
* clock-pin slew 146.6 ps at tt against 150 ps, and port skew 0.242 ns on ``clk_line``;
* worst slew ``u_staging_2`` ``addr1[1]`` 0.734 ns at ss, against the SRAM views' 0.75 ns;
* 0 antenna nets, and routing, DRC (236 rules) and LVS clean;
* IR drop VDD 1.24% and VSS 1.35%, power 155.4 mW (*estimate*);
* equivalence 6 of 6, RTL match 7 of 7 and the gate-level bench 24 of 24.

The crossing failure is ``reset/rst_line_n``. The four synchronizers whose clocked output is
unused (``u_line_reset_sync``, ``u_client_reset_sync``, ``u_line_reset_ring_sync`` and
``u_client_reset_ring_sync``) kept their clocked chain's first stage, which then fed nothing. The
flow keeps every register against merging (``flow/synth_names.tcl``), and the chain's unused
second stage was removed. The scan output crossing passed on the new entry. From commit afecedc a
parameter builds the chain in ``u_ring_reset_sync`` alone. Synthesis of that RTL has it there only,
and ``signoff run signoff/utx.toml --only lock,design,bench,coverage,mutants`` and ``make
bench-llid8`` pass on it. R8 is not carried further, and ``make eco`` was not run to its end on it.

Our own checks in the same script passed 8 of 8: the scan shift simulation (12 of 12), the
four-state reset simulation (8 of 8), the floorplan check, the clock-tree report (``clk_line``
register skew 0.600 ns at ss against 0.640 ns, ``clk_client`` 0.499 ns against 0.600 ns,
``clk_ring`` 0.888 ns against 2.000 ns; 33 of 33), both cell counts and the mux4 report (7 of
7). Its last line was ``frozen: 8 passed, 1 failed``, the one being sign-off.

``runs/utx_routed_r8.png`` is R8's final database, met1 to met5 (``scripts/layout_png.py``).
