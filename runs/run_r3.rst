Run R3: clock stage and post-route trim
=======================================

Run R3 rebuilt the frozen database from an empty build folder at eight threads in the main
checkout: synthesis to detailed placement at commit 18220a7, the clock stage, global route and
detailed route with the clock-stage files of commit 1518225, and the post-route stage and final
database at commit 83c0840. The whole sign-off did not run on it; sign-off ran with ``--only
antenna,parasitics,electrical,slack,clocks`` on its final database, and our clock-tree report ran
on it. The ECO was not rebuilt. The post-route latency trim of 83c0840 made hold, antennas and
register skew worse (below) and is taken out again in the commit that adds this record.

Clock stage (commit 1518225)
----------------------------

Two changes, both from run R2's misses (``runs/run_r2.rst``):

- Far tree cells leave slow leaf nets. Where a clock net's pins stay over 0.22 ns at ss with its
  driver at its family's largest size, the tree cells more than 150 um from the driver move to a
  net of their own, driven by a clkbuf_8 beside the driver (``isolate_far_tree_loads``). It put
  in 2 buffers, one on ``clknet_leaf_326_clk_line_regs``, R2's failing leaf.
- The latency trim runs again at the end of the stage, on the global route's estimate, after the
  splits and sizing that moved the leaves apart on R2.

==========================================  ============
worst clock-pin slew at ss, global route    R3
==========================================  ============
before the stage                            0.486 ns
after the split buffers (7)                 0.253 ns
after sizing them                           0.237 ns
after isolating far tree cells (2)          0.219 ns
after the latency trim                      0.219 ns
==========================================  ============

The trim added 1,464 and then 494 clkbuf_1 stages. Global route then left 942 overflows (R2: 967)
and setup +0.250 ns on ``clk_line`` after its repair. The detailed route converged from 53,749 to
0 violations in its first route (30 minutes), and its antenna rounds took 392 nets to 52, 11, 6
and 3, with 2 left.

Register skew after the detailed route
--------------------------------------

Our clock-tree report on the detailed route, with the post-route stage's extraction:

=============  ===============  ===============  =========
clock, ss      R2 (final)       R3 (det. route)  limit
=============  ===============  ===============  =========
clk_line       0.735 ns         0.775 ns         0.640 ns
clk_client     0.727 ns         0.562 ns         0.600 ns
clk_ring       0.649 ns         0.426 ns         2.000 ns
=============  ===============  ===============  =========

The estimate missed the early side of ``clk_line``: 672 grant-scheduler registers on
``clknet_leaf_374`` to ``_384_clk_line_regs`` arrive at 4.60 to 4.70 ns, and the latest are PCS
pair registers behind clkbuf_4 gated leaves at 5.38 ns. The trim on the global route's estimate
saw these leaves late enough to leave them alone.

Post-route trim (commit 83c0840), taken out
-------------------------------------------

The post-route stage ran the trim once on the routed block's extraction. It added 6,793 clkbuf_1
stages in front of 4,951 clock nets. Most of them are chains at single registers: the trim gives
a register its own chain when its net also feeds a tree cell, and the tree builder's dummy loads
(``clkload*``, no output) count as tree cells there. That fault is in the trim itself
(``flow/clock_gates.tcl``) and in every trim of the flow, the tree stage's and the clock stage's
included; it is not mended yet, and mending it redoes the flow from the tree stage.

The stage's own figures after repair were setup +0.055 ns at ss and hold +0.053 ns at ff, and
its route reached 0 violations after one restart on DRT-1231. Its antenna rounds left 16 nets
(266, 97, 46 and 15 clock nets over a rule, the new chains' inputs on PCS pair clock nets among
them). Sign-off ``--only`` and our report on its final database:

=============================  ======================================================
item                           R3 final database (post-route trim)
=============================  ======================================================
antenna                        16 nets (R2: 3), worst
                               ``clknet_3_0_0_u_pcs.pair[9].pair_clock`` on met3, ratio
                               1,438.72 against 400
slew at ss                     4 pins, worst ``place12836/A`` 1.589 ns against 1.5 ns
parasitics                     passes
slack                          45 of 48; hold in shift mode fails at ss (-0.157 ns,
                               ``u_ring_node.u_line_commit.hold[66]`` to ``data_out[66]``,
                               60 endpoints), tt (-0.107 ns) and ff (-0.064 ns)
our register skew, clk_line    0.801 ns (4.898 to 5.699 ns) against 0.640 ns
our register skew, clk_client  0.456 ns, passes
=============================  ======================================================

The stage timed its hold repair with the new chains' nets unextracted, so their delay was
underestimated, and the chains raised the latest arrival from 5.377 to 5.699 ns instead of
bringing the early leaves up. The clocks check was still running when the record was written.

What failed or was not run
--------------------------

- The whole sign-off, our other checks, the views' sign-off use and the ECO on R3: not run.
- Register skew on ``clk_line`` still fails, on both trims tried here.
- The trim's dummy-load fault above, and a trim on the routed block that extracts its new nets
  before repair: not done.
- The post-route stage without the trim, as the repository now has it, ran its repair on R3
  (setup +0.086 ns at ss after repair) but was stopped before its route, when the trim went in.
