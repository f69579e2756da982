Run R11: run R10 with the closing ECO
=====================================

Run R11 is run R10 (``runs/run_r10.rst``: the RTL of commit 8477c41, the flow of commit 668c815)
up to its antenna ECO database, followed by a new stage, the closing ECO (``flow/closing_eco.tcl``,
``make closing-eco``, commit fb2d661), from which the final database now comes. Every stage before
the closing ECO is R10's own, unchanged: make found their inputs as they were. The stage ran at eight
threads in the build folder of the main checkout; a trial of the same script in a scratch build
folder, at eight threads on the same database, gave the same changes and 0 routing violations.

Why a new stage
---------------

R10's frozen sign-off failed on three items (``runs/run_r10.rst``). Two were on the routed block:

* setup -0.611 ns at ss from ``u_axis_ingress.skid_read`` to ``beat_byte_count[2]``. The byte-count
  logic sits at the left edge and the ``beat_byte_count`` registers at the top right, about 2.7 mm
  of wire apart. The post-route stage had split that net with two buf_6 cells (``wire28896``,
  ``wire28998`` and their pairs on bits 3 and 4), each driving 160 to 264 fF, 0.6 to 1.0 ns a
  stage, and it read +0.790 ns with those nets estimated. The line clock's REPORT compare, from
  ``divide4_quotient[0]`` and ``report_thresholds`` to ``report_values``, was -0.126 ns on the
  same extraction, 27 endpoints;
* 12 antenna diodes at 1.826 ns of slew and ``wire28997`` at 213.1 fF. The post-route stage's slew
  repair counts diodes as loads and had given eleven of ``beat_byte_count[2]``'s diodes a clkbuf_2
  of their own, 1.27 mm away from them. Three more buffers drove only diodes (``rebuffer27875``,
  ``split27876``, ``rebuffer27877``, 15 diodes).

repair_timing on the antenna ECO database's extraction was tried first, in a scratch folder. With
the block's guides loaded its rebuffering stopped on RSZ-0074 (a guide of
``divide4_quotient[0]`` that reached one of its two pins). With new guides for the nets of the
failing paths it found no buffered tree (RSZ-0075 on every driver), estimated every net that it
touched from a wire-load model (EST-0027), and ended at -0.857 ns with its 0.1 ns margin after
sizing 27 cells. It was stopped.

The closing ECO
---------------

The stage reads the antenna ECO database's extraction at both corners, made with the rules that
sign-off uses, and times each change on it:

=========================================  ==========================================================
step                                       R11
=========================================  ==========================================================
before, ss                                 setup -0.611 ns, 44 register endpoints below 0.1 ns;
                                           hold +0.129 ns
before, ff                                 hold +0.042 ns
sizing (worst path of each endpoint)       46 cells to a larger drive of their function, among them
                                           the ingress stages ``wire28896`` and ``wire28893`` buf_6 to
                                           buf_16 and ``wire28998``, ``wire28996`` buf_6 to buf_12;
                                           worst setup -0.101 ns after it
clock skew                                 the trim stage ``clock_trim_981_buffer`` ahead of
                                           ``clkbuf_leaf_289_clk_line_regs`` bypassed: its ten
                                           registers (``divide4_quotient``, ``report_thresholds``)
                                           0.303 ns earlier at ss, 0.093 ns at ff; no capture stage
diode-only buffers                         4 removed with their 26 diodes
route                                      117 nets, 0 violations; one antenna pin, one diode, one
                                           more route, 0 violations; 0 antenna nets
=========================================  ==========================================================

Each change keeps the clock's register arrivals within our 5% skew limit, less 0.05 ns, and each
register's hold slack at ff and its setup slack on the other side above 0.1 ns. A first trial moved
the clock pins of the three worst launch registers themselves onto the trim stage's output: the
clkbuf_1 then drove them at 0.342 ns of slew and gained 0.19 ns, not 0.30, and the REPORT compare
stayed at -0.033 ns; the stage now bypasses the trim for the whole leaf.

On the closing ECO database's own extraction at both corners (the same rules), in a session of its
own: setup +0.107 ns at ss (``u_fec.parity_state[77]``; ``clk_client`` +0.136 ns on
``beat_byte_count[3]``), hold +0.043 ns at ff, 0 slew, capacitance and fanout violators at either
corner; in the shift mode setup +15.656 ns at ss and hold +0.043 ns at ff. Our clock-tree report
on that extraction: 33 of 33, ``clk_line`` register skew 0.621 ns at ss against 0.640 ns,
``clk_client`` 0.493 ns against 0.600 ns.

On the final database with the kit's maximum and minimum extraction, as our own checks read it:
setup +0.107 ns at ss, hold +0.043 ns at ff. The final stage's own timing report, which reads only
the functional constraints and the nominal extraction in the session that wrote them, printed
``clk_client`` -1.394 ns; a session of its own on the same nominal SPEF and constraints reads
+0.471 ns on ``beat_byte_count[3]``. That report is not a check and was not looked into further.

``runs/utx_routed_r11.png`` is R11's final database, met1 to met5 (``scripts/layout_png.py``).

Sign-off
--------

``scripts/signoff_all.sh frozen`` at seven cores with ``SIGNOFF_RECORD=1`` on R11's final database
(commit 582f770 for the sign-off configurations, fb2d661 for the flow) ended **SIGNOFF PASS utx, 29
passed** (excerpt in ``runs/run_r11_signoff.txt``, figures in ``runs/signoff.csv``):

* slack: setup +0.107 ns at ss (``u_fec.parity_state[163]`` to ``parity_state[77]``), ``clk_client``
  +0.136 ns (``u_axis_ingress.skid_count[0]`` to ``beat_byte_count[3]``); hold +0.043 ns at ff;
* electrical: 19 of 19, worst slew 1.410 ns at ss (``_55520_/A``, limit 1.5 ns); the SRAM address
  and mask inputs at most 0.656 ns at ss (``u_staging_0`` ``addr0[7]``, limit 0.75 ns), read in a
  session of our own on sign-off's extraction;
* crossings 8 of 8 (the scan output entry now names ``u_ring_node.u_client_snapshot.data_out``);
* bench 17 of 17, gate-level bench 24 of 24, coverage 99.08% of lines and 98.44% of branches,
  mutants 27 of 30 (90%) and 19 of 20 in control logic, equivalence 6 of 6, RTL match 7 of 7
  (318 of 47,036 compare points rest on 64 random runs of 20,000 cycles);
* routing, antennas (0 nets), DRC (236 rules, 0), LVS (11 of 11), IR drop (VDD 1.25%, 22.5 mV;
  VSS 1.35%, 24.4 mV, *estimate*), power 157.1 mW on the workload at tt (*estimate*), port skew
  0.325 ns, clock-pin slew 133.4 ps at tt.

Our own checks in the same script: 8 passed, 1 failed.

* scan shift 12 of 12, four-state reset 8 of 8, clock tree 33 of 33 (``clk_line`` register skew
  0.621 ns at ss against 0.640 ns, ``clk_client`` 0.493 ns against 0.600 ns), mux4 7 of 7, cell
  counts (49,481 synthesized);
* the floorplan check fails on utilization: 49.4% of the L core on the final database, against 46%
  +- 3. The specification measures utilization after detailed placement, where
  ``scripts/check_floorplan.tcl`` reads 45.9% on R11's placed database (R10's, unchanged), which
  passes; the final database adds the clock trees, the repairs' buffers and the diodes. R9's final
  database passed the same check; R10's RTL synthesizes to 2,850 cells more. Every other item of
  the check passes (macros, pins, chains, layers).

Kit-update ECO
--------------

``make eco`` (eight threads) on R11's final database stopped in its global route stage
(``eco/kit_eco_global_route.tcl``). After the swap and both repair stages, and after the stage's
global route and its repair_timing (135 cells resized, 22 buffers, 11 hold buffers; 293 frozen
cells moved and 887 resized by it), the antenna repair inserted 1,212 jumpers for 1,039 nets, found
1,008 violations left, and the first diode round ended on a segmentation fault::

    [INFO GRT-0302] Inserted 1212 jumpers for 1039 nets.
    [INFO GRT-0012] Found 1008 antenna violations.
    Signal 11 received
     2# odb::dbInst::getBBox()
     3# grt::RepairAntennas::setDiodeLoc(...)
     4# grt::RepairAntennas::insertDiode(...)
     5# grt::RepairAntennas::repairAntennas(odb::dbMTerm*)

That repair_timing had removed two buffers before the stage's incremental global route started,
so a second run turned buffer removal and gate cloning off there (commit 4b33b48). It removed no
buffer, and the stage crashed at the same place (1,212 jumpers for 1,039 nets, 1,007 violations
left, the same stack). Commit 80a09bc meant to revert that change but reverted only the records;
the stage has kept it. A scan
of the final and closing ECO databases found no pin without an instance, no instance without a
bounding box and no empty net; the final database has five unused net numbers (the closing ECO's
destroyed nets), R9's none. R9's first final database passed this stage.

A probe then ran the same ECO stages, at the flow of commit 4b33b48 and eight threads in a scratch
build folder, on a final database made from R10's antenna ECO database (``FINAL_FROM=5_5_antenna_eco``),
that is R11 without the closing ECO. Its global route stage passed the point of the crash: 1,161
jumpers for 999 nets, 1,001 violations, then 231 after the first diode round. The probe was stopped
there. So the crash follows what the closing ECO changed (46 resized cells, one trim stage taken
out and its leaf buffer moved to the trim's input net, 31 instances and five nets destroyed, one
diode added). A second probe, in the same scratch folder, ran a variant of the closing ECO that
destroys nothing: the same sizing and trim bypass, the bypassed trim stage left in place driving its
own, now empty, output net, and the diode-only buffers left as they were. On its final database the
kit ECO's global route stage passed the point of the crash as well (1,188 jumpers for 1,025 nets,
1,003 violations, then 247 after the first diode round), and that probe was stopped there. So the
crash comes with the instances and nets that the closing ECO destroys. The variant was not
committed: it leaves the diodes' slew miss that sign-off failed on R10, and the flow that built R11
is the committed one. R11 has no ECO database, and no ECO sign-off ran.

The cause was found later, in the antenna repair's naming of new diodes: the 26 diodes that the
closing ECO removed left free names below the highest, and the repair's second new diode took a
name in use and got a null instance (``runs/kit_eco.rst``, Run R11). The closing ECO has destroyed
nothing since commit 8d82904.
