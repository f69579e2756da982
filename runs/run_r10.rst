Run R10: the frozen build of the RTL with four repairs
======================================================

Run R10 is a new frozen build of the RTL of commit 8477c41: release 1.1's RTL with the three repairs
that run R9 carried and the fourth, a burst behind a dropped grant (``runs/rtl_repairs.rst``). The
flow's scripts are R9's but for the macro guide check (commit 8f1589d) and, from the global route
on, repair_timing without gate cloning in the global route stage (commit 668c815, below). Every
stage ran at eight threads in the build folder of the main checkout.

Synthesis gave 49,481 cells, 46,799 without buffers and ties (R9: 46,631 and 44,227). The plan
FIFO's second read port for the purge, its popped flags and the fourth pointer account for most of
the difference.

First attempt
-------------

=====================================  ==========================================================
stage                                  R10, first attempt
=====================================  ==========================================================
placement repair                       537 slew violations, 902 cells resized
after detailed placement, ss           clk_line -0.149 ns, clk_client -0.101 ns
after the tree's repair, ss            clk_line -0.024 ns, clk_client +0.096 ns
global route after repair, ss          clk_line -0.395 ns, clk_client -4.525 ns
global route overflow                  733
detailed route                         58,712, 22,135, 18,988, 1,760, 137, 27, 9, 4, 4, 0
                                       violations
post-route repair, ss                  clk_line -0.102 ns, clk_client -2.842 ns
=====================================  ==========================================================

The global route stage's second repair_timing, after the antenna diodes, started at -0.893 ns on
``u_axis_ingress.beat_byte_count[3]`` (with the repair's margins) and ended at -5.312 ns. Its
fourth and eighth moves cloned gates; one clone, ``clone27894`` (buf_6), went to (1,372, 1,602) um,
beside its loads, while its driver, the xnor2_4 ``_34355_``, stayed at (13, 269) um. That net then
carried 0.51 pF and 5.4 ns of slew on the path from ``u_axis_ingress.skid_read`` to
``beat_byte_count[2]``, and no later move of that repair undid it. The post-route stage, which
repairs without cloning, split the long net and resized, and left -2.842 ns. The attempt was
stopped in the post-route stage's route.

The global route stage's two repair_timing calls now skip gate cloning, as the post-route stage's
already did, and the flow ran again from the global route.

Second attempt
--------------

The stages before the global route are the first attempt's; from the global route on, the stages
ran at commit 668c815.

=====================================  ==========================================================
stage                                  R10
=====================================  ==========================================================
global route overflow                  733 (met3 560, met4 156, met2 13, met1 4), as before
global route, repair_timing ends       -0.788 ns and -0.396 ns with the repair's margins
global route after repair, ss          clk_line -0.396 ns (``u_grant_scheduler.report_values[89]``),
                                       clk_client +0.266 ns, clk_ring +0.221 ns
detailed route                         59,016, 22,392, 19,372, 2,019, 131, 26, 12, 11, 11, 0
                                       violations
antenna rounds                         417, 68, 19, 10, 10 nets; 7 left to the post-route stage
post-route stage, before repair, ss    clk_line -0.137 ns, clk_client -0.401 ns, on the detailed
                                       route's extraction
post-route stage, after repair, ss     clk_line -0.127 ns (``report_values[89]``, 33 endpoints
                                       below the repair's margin), clk_client +0.790 ns; hold
                                       +0.051 ns at ff
=====================================  ==========================================================

Without cloning, ``u_axis_ingress.beat_byte_count`` passes (+0.790 ns after the post-route repair),
and the line clock is short on the REPORT values. The path from ``divide4_quotient[0]`` to
``report_values[89]`` is the 16-bit compare of the REPORT threshold with the quotient: synthesis
mapped it as a ripple of twelve maj3_4 cells, 8.3 ns of the 12.8 ns period, and the capture
register's clock arrives 0.555 ns before the launch register's (5.089 ns against 5.644 ns on the
global route's estimate). R9 met the same path with +0.141 ns on its own placement.

The post-route stage's latency trim barely moved the line clock's registers: 4.574 to 5.306 ns
before it and 4.558 to 5.306 ns after it (new nets unextracted), a spread of 0.748 ns against our
own limit of 0.640 ns. R9's spread after the trim was 0.563 ns.

The antenna ECO stage found 57 slew and 1 capacitance violators at ss (none at ff) on the
post-route database's own extraction, repaired them to 0 at either corner, put one buffer before
``u_staging_0`` ``addr0[6]`` for the antenna rule, and left 0 antenna nets.

``runs/utx_routed_r10.png`` is R10's final database, met1 to met5 (``scripts/layout_png.py``).

Sign-off
--------

``scripts/signoff_all.sh frozen`` at 14 cores with ``SIGNOFF_RECORD=1`` on R10's final database
ended **SIGNOFF FAIL utx, 26 passed** (excerpt in ``runs/run_r10_signoff.txt``, figures in
``runs/signoff.csv``). Three checks failed:

* slack: setup -0.611 ns at ss, ``u_axis_ingress.skid_read`` to ``beat_byte_count[2]``, 30 of
  17,389 endpoints short by 2.864 ns in all. The post-route stage had read +0.790 ns on that path
  with its new nets estimated, not extracted;
* electrical: at ss in both modes 12 pins over the slew limit (worst 1.826 ns at the diodes
  ``ANTENNA_13013`` and ``ANTENNA_13011``, against 1.5 ns) and one over capacitance
  (``wire28997`` at 213.1 fF against 181.3 fF);
* crossings: scan chain 7 now ends on ``u_ring_node.u_client_snapshot.data_out[1]`` (clk_ring),
  which the configurations' scan output entry, naming ``u_ring_node.ring_out_data`` from R9's
  placement, does not cover.

Everything else passed, among it size, equivalence, the bench (17 of 17), the gate-level bench
(24 of 24), coverage, mutants, routing, DRC, LVS, antennas, IR drop and power. R10 is not a
candidate as it stands; the next build of this RTL needs the REPORT-value and ingress paths
closed on the routed extraction, the diode nets' slew repaired, and the scan output entry
matched to the chain's end.
