Run R8: the ring state reset from a synchronizer chain of its own
=================================================================

Run R8 is a new frozen build from synthesis at commit 1b8db2d. Its RTL is R7's with one change.
The ring node's clocked reset (``ring_state_reset_n``) now comes from a two-stage chain of its
own in ``utx_reset_sync``, so each first stage feeds one flop. R7's sign-off failed the crossing
check on the old form (``runs/run_r7.rst``). The sign-off configurations of commit 84268e0 name
the flop that ends scan chain 7 on this placement's stitching
(``u_ring_node.u_client_snapshot.data_out[118]``). The flow is that of commit 5c9be67, which has:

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
=====================================  ==========================================================

Synthesis took 3.5 minutes, placement to the detailed placement 7 minutes, the clock stages 10
minutes and global route 37 minutes.

Checks on R8's RTL
------------------

On the RTL of commit 1b8db2d:

* ``signoff run signoff/utx.toml --only lock,design,bench,coverage,mutants`` passed: 99.06% of
  lines (1,578 of 1,593), 98.39% of branches (610 of 620), 26 of 30 mutants (86.7%) and 19 of 20 in
  control logic, with the same four survivors as release 1.1's;
* ``make bench-llid8`` passed.
