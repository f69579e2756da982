Run R7: release 1.1's RTL repairs, with the SRAM inputs held to 0.75 ns
=======================================================================

Run R7 is a new frozen build from synthesis: the RTL with the three repairs of
``runs/rtl_repairs.rst`` and the REPORT thresholds selected a stage early, and the SRAM address and
mask inputs held to 0.75 ns by the pin limit in the SRAM views. The flow files are R6's otherwise.
Every stage ran at eight threads in the build folder of the main checkout, and synthesis gave the
same netlist as the two stopped builds before it (they differ only in source paths). Two builds
were stopped at global route before it, on the design-wide 0.75 ns limit (``runs/rtl_repairs.rst``).

Stages
------

=====================================  ==========================================================
stage                                  R7 (commit 370ac01)
=====================================  ==========================================================
synthesis                              43,311 cells without buffers and ties
placement repair                       561 slew nets, 1,466 buffers; SRAM pins 0 of 128 over
                                       0.75 ns (worst 0.592 ns, placement parasitics)
after detailed placement, ss           clk_line +0.075 ns, clk_client +0.043 ns
after the tree's repair, ss            clk_line +0.051 ns, clk_client +0.119 ns
global route after repair, ss          clk_line +0.090 ns, clk_client +0.676 ns, clk_ring +0.183 ns
global route overflow                  730 (met3 511, met4 214, met2 5)
detailed route                         54,295, 18,886, 16,864, 1,394, 110, 8, 2, 0 violations
antenna rounds                         418, 60, 12, 4 nets, 5 left to the post-route stage
=====================================  ==========================================================

Global route took 20 minutes, detailed route 17 minutes to 0 violations and the five antenna
rounds 35 minutes.

Post-route stage
----------------

The post-route stage read the detailed route with its own extraction (the kit's maximum and
minimum rules). Its latency trim added 270 clkbuf_1 stages, and its repair gave:

===============================================  ==============================================
item                                             R7, post-route repair (routed extraction)
===============================================  ==============================================
clk_line registers at ss before the trim         4.620 to 5.351 ns (0.732 ns)
clk_line registers after it, new nets            4.688 to 5.351 ns (0.664 ns)
unextracted
setup, ss                                        +0.057 ns (``u_fec.parity_state[41]``)
hold, functional mode                            +0.137 ns (ss), +0.052 ns (ff)
hold, shift mode                                 +0.137 ns (ss), +0.050 ns (ff)
clock-pin slew at ss                             worst 0.238 ns
nets that lost their wires                       163 of 496 changed
===============================================  ==============================================

First attempt (commit 370ac01)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The route of the changed nets did not converge. Its violations fell from 1,946 to 20 in eleven
iterations and stood at one short from the 13th iteration to the 64th::

    violation type: Short
        srcs: inst:u_staging_1.u_macro net:clknet_4_6_0_clk_client_regs
        bbox = (1199.8400, 1620.5300) - (1199.9800, 2035.8300) on Layer met2

That is a met2 wire of the client register tree's leaf net running the whole height of the SRAM
``u_staging_1``. The trim had changed the net, which has loads both above and below the SRAM. The
stage stopped, as it must with a violation left, and wrote no final database.

The stage was then started again with ``POST_ROUTE_ALL=1``. That setting destroys every signal
and clock wire and routes the block from a fresh global route. That route reached 0 violations in
ten iterations (55,308, 19,695, 17,652, 1,762, 204, 40, 4, 3, 3, 0). However, the new wires broke
an antenna rule on 242 nets (206 signal, 36 clock, 287 pins). Its first diode round stalled at 122
violations after 24 iterations, so the stage kept the route from before that round. The post-route
repair had sized the block for the old wires, and that database was not signed off.

Cause: the incremental global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage's incremental global route had given the net a met4 guide over the core of
``u_staging_1``, from x 1200.6 to 1207.5 um and y 1587.0 to 2063.1 um. No other net on the
detailed route's database has a guide there. The SRAM closes met1 and met2 over its whole core.
It leaves met3 and met4 partly open inside, but closes both layers along its edges except at the
pins, so no wire from outside can reach those tracks. The detailed router, held to the guide,
crossed on met2.

Probes on the stage's database, each one rerouting that net after a clkbuf_1 was added to it, gave:

* With ``-start_incremental`` and ``-end_incremental`` in a new session, the router put the net
  over the SRAM with 61 gcells of met4 overflow. It did so whether the stage ran 2, 5, 20 or 50
  congestion iterations, and whether the SRAM core carried a region adjustment of 1.0 or an
  obstruction on met3 and met4. The router's resources were the same in all three cases, so it
  already gave that core no capacity. The incremental route does not rip the net up.
* ``global_route`` without ``-start_incremental``, run in the same session with the global route
  stage's capacity adjustments, routed only the 496 nets without wires. It cleared the overflow
  in 11 extra iterations, took 18 s at eight threads, put no guide over a macro core and left the
  guides of the routed nets in place (67,886 nets with guides).

The mend (commit feb396f, ``flow/eco_guides.tcl``): after the incremental route, the post-route
stage routes the nets without wires again by a plain global route. Its diode rounds and the kit
ECO's post-route repair do the same. ``eco_check_macro_guides`` then stops the stage if a net to
be routed has a guide over a macro core, taken 10 um inside the outline. On the first attempt's
database the check fails with ``clknet_4_6_0_clk_client_regs has a met4 guide over the core of
u_staging_1.u_macro``.

Second attempt (commit feb396f)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the same repair, the changed nets routed to 0 violations in five iterations (1,924, 470, 374,
34, 0). The diode rounds went 22 pins, then 4, then 3, and left 5 signal pins over the antenna
rule after their three rounds. Four of them were SRAM data inputs (``u_staging_0`` ``din0[14]``,
``din0[18]`` and ``din0[5]``) that the detailed route stage had left too. Their nets carried 44 to
55 diodes each. On ``din0[14]`` the met4 side-area ratio was 18,598 against 14,285: 698 um of met4
around the macro, on a gate of 0.06 um2. The kit's ratio with diodes flattens out, so more diodes
would not mend these pins. The fifth pin was the D input of ``u_axis_ingress.beat_data[37]``,
whose net has 12 diodes.

Third attempt (commit 5c9be67)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mend (``flow/eco_antenna_buffers.tcl``): a failing signal pin whose net carries four diodes or
more gets a buf_6 beside it, in place of another diode. The long wire then ends on the buffer's
input (0.495 um2). The post-route stage put buffers before the five SRAM data inputs that the
detailed route stage left (``u_staging_0`` ``din0[5]``, ``[14]``, ``[18]``; ``u_staging_2``
``din0[3]``, ``[29]``) and diodes on two clock pins. It then changed 501 nets, of which 163 lost
their wires. The results:

* The repair's figures were the same as in the first attempt: setup +0.057 ns, hold func +0.137
  ns (ss) and +0.052 ns (ff).
* The changed nets routed to 0 violations in five iterations.
* The diode rounds took 2 signal and 13 clock nets, then 2 clock nets, then 1. They left no
  antenna net.
* The final stage's report on the nominal extraction at ss read ``clk_line`` +0.719 ns and
  ``clk_ring`` +8.276 ns.
* The same report read ``clk_client`` -0.739 ns, on the crossing bound from ``clk_line`` to
  ``u_queue_manager.staging_write_data[82]`` SCD. That figure comes from the final stage reading
  only the functional SDC. Sign-off's functional mode also reads the scan data pins' constraints
  and does not time SCD there, and the shift mode times it. The worst ``clk_client`` path to a D
  pin read +0.497 ns.

Sign-off of the third attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/signoff_all.sh frozen`` at six cores with ``SIGNOFF_RECORD=1``, on the final database of
commit 5c9be67, ended **SIGNOFF FAIL utx, 28 passed**; only crossings failed (5 of 8). All the
other checks passed:

* setup +0.058 ns and hold +0.044 ns over both modes and corners;
* antennas, routing, DRC, LVS and IR drop;
* electrical limits, with the SRAM address and mask inputs held to 0.75 ns by the SRAM views;
* power 155.58 mW (*estimate*).

The three crossing items that failed:

* ``reset/rst_line_n``: the ring domain's reset synchronizer. Its first stage fed both the second
  stage and the clocked copy that the RTL repair of the ring reset had added
  (``u_ring_reset_sync.clocked_stage``). A first stage that goes metastable at the release could
  then resolve differently in the two. The RTL repair had been checked by the bench, which runs
  without delays, and not by the crossing check, which needs a netlist.
* ``unlisted/func`` and ``other/u_ring_node.ring_out_data``: the scan output crossing. The
  configuration named release 1.1's last flop of chain 7 (``u_ring_node.ring_out_data``), but the
  new placement's stitching ends that chain on another ring-domain flop.

The first needs an RTL change, so R7 is not carried further. R8 takes the mend from synthesis
(``runs/run_r8.rst``). Our own scan shift simulation passed on R7's final netlist (12 of 12).

Checks on R7's RTL
------------------

On the RTL of commit 202d19e, which the later commits leave unchanged, ``signoff run
signoff/utx.toml --only design,bench`` passed (14 of 14, 17 of 17), ``make bench-llid8`` passed,
and the scheduler proofs (``make formal``) gave 5 of 5. ``signoff run signoff/utx.toml --only
lock,design,bench,coverage,mutants`` on that RTL passed: 99.06% of lines and 98.38% of branches, 26 of
30 mutants caught (86.7%) and 19 of 20 in control logic, with the same survivors as release 1.1's
(``runs/mutants.rst``).
CI's ``.ci/run``, in a clean clone of commit ce64a2d with an empty HOME, ended 15 passed, 0 failed.
