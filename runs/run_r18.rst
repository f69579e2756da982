Run R18: the frozen build with the ingress count ahead of the select and a free channel below the lower staging pair
=================================================================================================================

Run R18 is a new frozen build of the RTL with all five repairs (``runs/rtl_repairs.rst``) and the
ingress byte count taken from the input register, ahead of the skid buffer's select (commit
a2d7274; the RTL of commit 26d1ad8). Its placement keeps the edge channel below the lower staging
pair nearly free during global placement (commit 823deeb). Three more runs of this session are
recorded here: R16 and R17, which showed the causes, and R19. Every run ran at eight threads; the
build folder's stages are keyed to the content of their inputs.

R16: the RTL of commit 90938fc again
------------------------------------

R16 rebuilt R12 (the RTL of commit 90938fc, the flow of commit 0ff8d88) from synthesis: 53,509
cells, as R12.

=====================================  ==========================================================
stage                                  R16
=====================================  ==========================================================
global route overflow                  1,214 (met3 440, met2 350, met4 295, met1 129)
global route, before repair, ss        clk_line -7.103 ns, clk_client -4.673 ns, clk_ring -1.485 ns
after the global route stage's         clk_line +0.147 ns, clk_client -1.294 ns, clk_ring +0.379 ns
setup and hold repair, ss
=====================================  ==========================================================

Its global route differed from R12's (1,194 overflows), though every stage before it gave R12's
figures. ``clk_client`` is again the ingress byte count (``beat_byte_count[3]`` at -2.481 ns in
the first repair pass). A session of our own on R16's detailed placement put ``skid_count`` and
``skid_read`` at (1,503, 1,669) um and (1,495, 1,629) um beside the queue manager, the 302 skid
entry registers at a mean of (307, 654) um, 142 of them in the edge channel below ``u_staging_2``
and ``u_staging_3``, and ``beat_byte_count`` at (907, 1,719) um: the select runs 2.2 mm down to
the tkeep entries and the count 1.7 mm back up. R16 was stopped in its global route stage's
hold repair.

R17: the ingress count ahead of the select again
------------------------------------------------

R17 ran the RTL with the count taken from the input register (commit a2d7274) and the flow of
commit 0ff8d88: 52,312 cells, as R13 and R14. Its first global route left 12,301 overflows (met2
8,054, met1 2,250, met4 1,168, met3 829); before repair clk_line -9.937 ns, clk_client -2.595 ns.
Its congestion map (``scripts/plot_congestion.py``) put nearly all of them over ``u_staging_2`` and
``u_staging_3``, vertical, in routing cells that the macros leave without capacity. On R17's tree
database the edge channel below the pair held 869 cells (R16: 898), but of another kind: where R16
had 142 skid entry registers and 58 input registers of the ingress there, R17 had 38 and 12, and
the unit map showed FEC logic in their place. The skid entries had moved up beside their input
registers (mean height 1,215 um); the global placement, which sees the cells above the pair as
near, filled the channel from the FEC above it. Of the 400 nets most often named in the overflow
over the two macros, 319 ran between two logic cells, 38 were the queue manager's staging write
data and address registers to the macros, and 9 the client data pins to their input registers.
R17 was stopped in its global route stage's repair.

R18
---

R18 adds a partial blockage of 25% over that channel during global placement, as on the strips
along the notch edges (commit 823deeb). After detailed placement the channel held 46 cells. Up to the
global route R18 ran in a scratch checkout of the files of commit a667ddd, whose blockage comment
in ``flow/global_place.tcl`` is the text that R18 read.

=====================================  ==========================================================
stage                                  R18
=====================================  ==========================================================
synthesis                              52,312 cells
placement repair, ss                   clk_line +0.003 ns, clk_client +0.143 ns
after detailed placement, ss           clk_line -0.027 ns, clk_client +0.145 ns (placement
                                       parasitics); utilization 46.1% of the L core, which our
                                       floorplan check passes
after the tree's repair, ss            clk_line +0.052 ns, clk_client +0.067 ns, clk_ring +2.004 ns
global route overflow                  705 (met3 471, met4 183, met2 45, met1 6)
global route, before repair, ss        clk_line -2.694 ns, clk_client -0.870 ns, clk_ring +0.584 ns
after the global route stage, ss       clk_line +0.052 ns, clk_client +0.349 ns, clk_ring +1.028 ns
guides over a macro core               16 guides of 4 nets, all over ``u_staging_0`` (among them
                                       ``s_axis_tdata[112]`` on met1 and met2)
detailed route                         0 violations after 10 iterations (22 minutes), so the
                                       second session of the stage (commit 8e815c5) did not run;
                                       antenna rounds: 385, 71, 16, 5 and 4 nets, each round routed
                                       to 0 violations; 3 nets over a rule after the fifth
=====================================  ==========================================================

Sign-off's function checks on R18's detailed placement, in a scratch checkout of the same files
(``--only lock,design,bench,goals,mutants,coverage,placement``): 6 passed, the lock not compared
there; bench 17 of 17.
Lines 99.08% and branches 98.44%; mutants 27 of 30 (90%) and 19 of 20 in control logic (95%),
the survivors those of commit 8477c41 (``runs/mutants.rst``).

From the detailed route on, the stages ran from the main checkout on the same build folder, with
the flow of commit a667ddd up to the closing ECO and that of commit 5c6b1db from it.

=====================================  ==========================================================
stage                                  R18
=====================================  ==========================================================
post-route stage, ss (its own          setup -0.142 ns before (``u_fec.parity_state[191]``),
extraction)                            +0.073 ns after its repair; clk_client +0.541 ns; 31 diodes
                                       and one antenna buffer (55 diodes on the input register
                                       ``input_beat[3]``'s net); 0 antenna nets at its end
antenna ECO                            0 slew, capacitance and fanout violators at either corner,
                                       0 antenna nets: nothing to do
closing ECO, on sign-off's rules       setup +0.129 ns at ss (``u_fec.parity_state[5]``),
                                       clk_client +0.537 ns (``u_queue_manager.any_free``); hold
                                       +0.228 ns at ss; 0 violators; no endpoint below its 0.1 ns
                                       margin, so nothing was sized, moved or routed; 0 antenna
                                       nets. Its first start stopped on a route with nothing to
                                       route (commit 5c6b1db mends that)
=====================================  ==========================================================

``runs/utx_routed_r18.png`` is R18's final database, met1 to met5 (``scripts/layout_png.py``).

Sign-off
--------

``scripts/signoff_all.sh frozen`` at seven cores with ``SIGNOFF_RECORD=1`` on R18's final database
(flow of commit 5c6b1db) first ended with crossings failed and 28 passed: scan chain 7 now ends on
``u_ring_node.ring_out_valid``, and the scan output's crossing entry named the flop at which R11's
stitching had ended it. Commit 540118c names the new flop in the same entry, with the same reason.
The second run ended **SIGNOFF PASS utx, 29 passed** (excerpt in ``runs/run_r18_signoff.txt``,
figures in ``runs/signoff.csv``):

* slack: setup +0.129 ns at ss (``u_fec.parity_state[214]`` to ``parity_state[5]``); ``clk_client``
  +0.537 ns (``u_queue_manager.ring_full[5]`` to ``any_free``), the ingress byte count +0.676 ns
  (``u_axis_ingress.input_entry[8]`` to ``beat_byte_count[4]``); hold +0.044 ns at ff (shift mode);
* electrical: 19 of 19, worst slew the SRAM input ``u_staging_3`` ``addr1[1]`` at 0.728 ns at ss
  (limit 0.75 ns);
* clocks: port skew at most 0.280 ns at ss in the functional mode, clock-pin slew 149.09 ps at tt
  against 150 ps;
* crossings 8 of 8, bench 17 of 17, gate-level bench 24 of 24, coverage 99.08% of lines and 98.44%
  of branches, mutants 27 of 30 and 19 of 20 in control logic, equivalence 6 of 6, RTL match 7 of 7
  (322 of 15,778 registers' next states rest on 64 random runs of 20,000 cycles);
* routing, antennas (0 nets), DRC (236 rules), LVS (11 of 11), IR drop (VDD 1.24%, VSS 1.35%,
  *estimate*), power 156.6 mW at tt (*estimate*).

Our own checks in the same script: the IR feed points, scan shift (12 of 12), four-state reset
(8 of 8) and both cell counts (52,306 synthesized, 73,833 final) passed; the floorplan check failed
on utilization of the final database, 49.4% of the L core against 46% +- 3 (46.1% after detailed
placement); our clock-tree and mux4 reports stopped on ``::env(UTX_BUILD)``, which make exports and
the script was started without. The same two commands, run again by hand on the same database with
make's environment: the clock-tree report 33 of 33 (``clk_line`` register skew 0.630 ns at ss
against 0.640 ns, ``clk_client`` 0.511 ns against 0.600 ns); the mux4 report 6 of 7, failing on
``u_queue_manager.any_free`` at 0.537 ns through one mux4 level against 5% of 12 ns (0.600 ns),
with 10 endpoints below 8%; two levels +1.181 ns.

R19: the RTL of commit 8477c41 with this flow
---------------------------------------------

R19 built the RTL of commit 8477c41 (R11's) with the flow of commit b5cb048 in a scratch checkout,
as a bed for the kit-update ECO's new stages. Its global route left 703 overflows (R10's, which R11
kept, 733) and 0 guides over a macro core; after the global route stage clk_line read -0.407 ns,
clk_client +0.036 ns and clk_ring +0.271 ns at ss. It was stopped in its detailed route when R18
reached its own, so that R18 had the cores.

Kit-update ECO
--------------

``make eco`` on R18's final database, eight threads. Its global route stage first stopped at its
end on ``eco_check_macro_guides``: ``net18496`` had a met1 guide over ``u_staging_0``'s core.
Commit 2d95aa5 makes the stage list such guides, as the flow's global route does (6 guides of
2 nets, ``net18496`` and ``net18511``, both over ``u_staging_0``), and gives the route stage a mend
session. The main route then left 2 violations on ``net18496``; the mend session took its wires
off, routed it globally with every other wire in place and then in detail, and the route left 0
violations.

After the route, the post-route repair on the route's own extraction with the kit update's rules
read setup -0.063 ns at ss before its repair (``u_grant_scheduler.backlog[64]``) and +0.018 ns
after it, the ingress byte count +0.243 ns, and left one slew violator at ss: ``u_staging_0``
``addr0[3]`` at 0.77 ns against 0.75 ns, driven by a buf_16 640 um away through 17 antenna
diodes. Its route after the repair left 0 violations. The run was stopped there, and commit
3077d1c gives such a pin a buffer of its own beside the macro. The stage then ran again from
its start: six address inputs between 0.624 and 0.765 ns took a buf_8 beside the macro with the
diodes within 50 um (11 to 55 of them), and its repair ended with 0 slew, capacitance and fanout
violators at either corner on its estimates for the new nets.

The route after the repair left 0 violations and, after three antenna rounds, 0 nets over a rule.
The closing ECO on that route's own extraction with the kit update's rules (``make eco``'s stage
``7_8_kit_closing``, commit b5cb048 with the mends of 1270508 and 5c6b1db) read setup -0.007 ns at
ss before it, sized 13 cells on the worst paths of four endpoints (``u_grant_scheduler.backlog[11]``
and ``[12]``, ``u_fec.parity_state[47]``) to +0.017 ns, and gave ``u_grant_scheduler.backlog[64]``
one clkbuf_1 stage ahead of its clock pin; no diode-only buffer was near its limits. It routed the
30 changed nets to 0 violations and left 0 antenna nets.

On the ECO database (``scripts/signoff_all.sh eco`` at 14 cores with ``SIGNOFF_RECORD=1``):

* acceptance: no banned instance among 500,364; outline (1,726 entries), pins (437), macros (6)
  and grid (166,368) unchanged; 134,538 of 134,934 frozen cells in place (99.71%); each check also
  fails on its bad input;
* our timing with the kit update's extraction: functional mode setup +0.115 ns at ss, hold
  +0.059 ns at ff; shift mode setup +15.641 ns at ss, hold +0.040 ns at ff.

``signoff run signoff/utx_eco.toml`` in the same script: its first run failed crossings on the scan
output's entry, which commit 540118c had renamed in the frozen configuration only; commit e1b7f65
renames it in the ECO's. The second run failed **clocks** on the clock-pin slew at tt: 159.16 ps
at ``u_ring_node.in_data[1]`` ``CLK`` against 150 ps, 6 of 15,308 pins over, in both modes (20 of
22 items). R18's frozen database read 149.09 ps there (``u_pcs.pair[1].odd_block[55]``). The ECO's
post-route repair sizes a leaf driver up one step on a clock net over 0.23 ns at ss on its own
extraction (it sized three, up to 0.243 ns) and ended with 0.257 ns the worst clock pin at ss; the
routes and the closing ECO after it changed the nets again, and nothing after the repair looks at
clock-pin slew. The run ended **SIGNOFF FAIL utx_eco: 29 passed; failed: clocks** (excerpt in
``runs/run_r18_eco_signoff.txt``): every other check passed, among them bench 17 of 17, gate-level
bench 24 of 24, equivalence 6 of 6, RTL match 7 of 7, crossings 8 of 8, frozen 4 of 4, electrical
19 of 19, slack 48 of 48, corners 15 of 15, antenna (0 nets), routing, LVS 11 of 11 and DRC. So R18
has no signed-off ECO database. Its figures were not kept in ``runs/signoff.csv``, which keeps
release 1.1's ECO figures.
