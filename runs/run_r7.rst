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

The route of the changed nets did not converge. Its violations fell from 1,946 to 20 in eleven
iterations and stood at one short from the 13th iteration to the 64th::

    violation type: Short
        srcs: inst:u_staging_1.u_macro net:clknet_4_6_0_clk_client_regs
        bbox = (1199.8400, 1620.5300) - (1199.9800, 2035.8300) on Layer met2

That is a met2 wire of the client register tree's leaf net running the whole height of the SRAM
``u_staging_1``. The net was one that the trim changed. The stage then stopped, as it must with a
violation left, and no final database was written. Why the router's guides took that net across
the SRAM has not been looked into.

The stage was started again with ``POST_ROUTE_ALL=1``, which destroys every signal and clock wire
and routes the block from a fresh global route, the flow's documented answer to an incremental
route that stalls (``flow/eco_route.tcl``). That route reached 0 violations in ten iterations
(55,308, 19,695, 17,652, 1,762, 204, 40, 4, 3, 3, 0), but the new wires broke an antenna rule on
242 nets (206 signal, 36 clock, 287 pins). Its first diode round stalled at 122 violations after 24
iterations, so the stage kept the route before it, with those antenna nets. The final stage's
report on that database read setup -0.132 ns on ``clk_line`` and -0.774 ns on ``clk_client`` at ss,
since the post-route repair had sized the block for the old wires. That database is no candidate
for sign-off, and it was not signed off. R7 has no usable final database, no sign-off and no
kit-update ECO yet. The next step is to find why the incremental route's guides took the clock net
across the SRAM, and to mend that, rather than to route the whole block after the repair.

Checks on R7's RTL
------------------

On the RTL of commit 202d19e, which the later commits leave unchanged, ``signoff run
signoff/utx.toml --only design,bench`` passed (14 of 14, 17 of 17), ``make bench-llid8`` passed,
and the scheduler proofs (``make formal``) gave 5 of 5. ``signoff run signoff/utx.toml --only
lock,design,bench,coverage,mutants`` on that RTL passed: 99.06% of lines and 98.38% of branches, 26 of
30 mutants caught (86.7%) and 19 of 20 in control logic, with the same survivors as release 1.1's
(``runs/mutants.rst``).
CI's ``.ci/run``, in a clean clone of commit ce64a2d with an empty HOME, ended 15 passed, 0 failed.
