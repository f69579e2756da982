# utx: 10G-EPON ONU upstream burst transmitter

`utx` is the upstream MAC, PCS and FEC of our 10G-EPON ONU SoC. It takes Ethernet frames from the
SoC's packet DMA on a 128-bit AXI4-Stream, keeps them in an 8 KB staging buffer in four SRAMs, and
when the OLT grants a window it sends them as one upstream burst: EPON preamble and FCS, 64B/66B
coding, scrambling, stream RS(255,223) and the burst delimiters, two 66-bit blocks per 78.125 MHz
line cycle on a 132-bit bus to the SerDes. It is one flat sky130hd block with six SRAM macros in
an L-shaped outline around the SerDes PHY.

![Routed layout](runs/utx_routed_r18.png)

Run R18's routed layout, the frozen database of this commit's RTL, met1 to met5.

The RTL at this commit carries five repairs of faults found since release 1.1: the THRESHOLD
registers at `LLID_COUNT` 8, a burst that started one cycle late after an empty one-TQ grant, a
ring reset that could tear a commit, a burst that started late, outside its grant, behind a grant
dropped at its start edge, and the plan room that frames sent behind such a grant's undiscarded
frames kept (`runs/rtl_repairs.rst`). The ingress takes each beat's byte count from its input
register, ahead of the skid buffer's select, which changes no port's behaviour. The SRAM address
and mask inputs are held to 0.75 ns of slew, where release 1.1 held them to 1.5 ns.

Run R18 (`runs/run_r18.rst`) is the frozen layout of this RTL (unchanged since commit a2d7274), and
it is signed off; no fault of the six that `runs/rtl_repairs.rst` lists is left in it: **SIGNOFF
PASS utx, 29 passed** (`scripts/signoff_all.sh frozen` at seven cores with `SIGNOFF_RECORD=1` on
the final database of commit 5c6b1db, with the sign-off configuration of commit 540118c; excerpt
in `runs/run_r18_signoff.txt`). Of our own checks in the same script, five pass (the IR feed points, scan shift 12 of 12,
four-state reset 8 of 8, the synthesized and final cell counts) and three do not: the floorplan
check fails on utilization of the final database (49.4% against 46% +- 3; 46.1% after detailed
placement, where the specification measures it), and the clock-tree and mux4 reports stopped on a
missing environment variable. Run again by hand on the same database, the clock-tree report passes
(33 of 33) and the mux4 report fails on one endpoint (Open). **Its kit-update ECO database is not signed off:** `make eco` on it
passed its acceptance checks (99.71% of the frozen cells in place) and our timing with the kit
update's extraction (setup +0.115 ns at ss, hold +0.040 ns at ff), and `signoff run
signoff/utx_eco.toml` failed on clock-pin slew at tt, 159.16 ps against 150 ps on 6 of 15,308 pins
(`u_ring_node.in_data[1]`): **SIGNOFF FAIL utx_eco, 29 passed, failed: clocks**
(`runs/run_r18_eco_signoff.txt`; Open). Until one is signed off, release 1.1 stays the last signed-off pair of databases, and the
integration notes (`doc/integration.rst`) give release 1.1's figures.

Older frozen layouts of earlier RTL: run R11 (`runs/run_r11.rst`, the RTL of commit 8477c41, four
of the five repairs) and run R9 (`runs/run_r9.rst`, commit afecedc, three of them) each ended
**SIGNOFF PASS utx, 29 passed**, and neither has a kit-update ECO database. Runs R7, R8, R10, R12 to
R17 and R19 were stopped or failed sign-off and are not carried further (`runs/runs.rst`).

No ECO script or metal patch of release 1.1 is left out of the new builds: each is a new frozen
run, and `make eco` redoes the kit-update ECO with the same scripts.

The last signed-off pair of databases is release 1.1's (tag `v1.1`, run R6), built from the RTL
before these repairs by one `make signoff` with `SIGNOFF_RECORD=1` at commit c280e7a, whose last
line was `12 passed, 0 failed`: **SIGNOFF PASS utx, 28 passed** on the frozen database
(`runs/run_r6.rst`) and **SIGNOFF PASS utx_eco, 29 passed** on its kit-update ECO
(`runs/kit_eco.rst`, Run R6). The outline is 3,349.72 x 2,094.40 um. The design is flat, so timing
across a hierarchy and views of inner blocks do not arise.

## Targets and results

The table gives run R18's frozen database, built from this commit's RTL, and release 1.1's two
databases, built from the RTL before the repairs. R18's column comes from
`scripts/signoff_all.sh frozen` at seven cores with `SIGNOFF_RECORD=1` on the final database of
commit 5c6b1db, which ended **SIGNOFF PASS utx, 29 passed** (`runs/run_r18.rst`, excerpt in
`runs/run_r18_signoff.txt`, figures in `runs/signoff.csv`); its per-clock setup and per-corner
figures are read from sign-off's own path tables. In that run our clock-tree report and mux4
report stopped on a missing environment variable, and the figures in their rows come from the
same commands run again by hand on the same database (`runs/run_r18.rst`). R18 has no signed-off
ECO database. Slack is at ss_100C_1v60 with the setup uncertainty and 5% derates unless another
corner is named. Figures marked *estimate* rest on the SRAMs' typical-only views. Every figure of
the release 1.1 columns is from the release 1.1 run, `make signoff` with `SIGNOFF_RECORD=1` at
commit c280e7a, unless the row says otherwise. Its frozen database is run R6's final database, and
its ECO the kit-update ECO database made from it, judged with the kit update's extraction rules at
every corner. Release 1.1 held the SRAM address and mask inputs to 1.5 ns.

| Target | Specification | R18 frozen (5c6b1db, SIGNOFF PASS) | Release 1.1 frozen (R6, c280e7a) | Release 1.1 ECO (R6, c280e7a) |
|---|---|---|---|---|
| Line clock setup (`clk_line`, 12.8 ns) | no negative slack at sign-off | +0.129 ns at ss (`u_fec.parity_state[214]` to `parity_state[5]`); +4.173 ns at tt (`scan_out[1]`) | +0.265 ns at ss (`u_fec.parity_state[206]` to `parity_state[210]`); +3.278 ns at tt | +0.087 ns at ss (`u_fec.step_input[10]` to `parity_state[203]`); +2.736 ns at tt |
| Client and ring clock setup (12.0 ns, 40 ns) | as above | `clk_client` +0.537 ns at ss (`u_queue_manager.ring_full[5]` to `any_free`), the ingress byte count +0.676 ns (`u_axis_ingress.input_entry[8]` to `beat_byte_count[4]`); `clk_ring` +19.989 ns (`ring_out_data[0]`), from sign-off's own path table | sign-off gives one figure over all clocks (above) | as frozen |
| SerDes bus and `laser_en`, 4.5 ns output delay at the pin | no negative slack | every output at least +1.335 ns at ss (the worst, `scan_out[1]`); `serdes_txd[98]` +4.508 ns at tt; passes at every corner | +1.189 ns at ss; passes at every corner | +1.024 ns at ss; passes at every corner |
| Hold, 50 ps | no negative slack | func +0.228 ns (ss), +0.065 ns (tt), +0.060 ns (ff); shift +0.196 ns (ss), +0.065 ns (tt), +0.044 ns (ff) | func +0.168 ns (ss), +0.052 ns (tt), +0.042 ns (ff); shift +0.147 ns (ss), +0.052 ns (tt), +0.042 ns (ff) | func +0.213 ns (ss), +0.136 ns (tt), +0.057 ns (ff); shift +0.174 ns (ss), +0.072 ns (tt), +0.050 ns (ff) |
| Scan shift at 20 MHz | no negative slack | recovery +16.701 ns at ss (from `rst_ring_n`), setup +15.805 ns; hold as above | recovery +16.275 ns at ss (from `rst_line_n`), setup +17.969 ns; hold as above | recovery +16.236 ns at ss, setup +17.823 ns; hold as above |
| Standard cells | about 36,000 | 52,306 synthesized (49,108 without buffers and ties); 73,833 in the final netlist (49,884 without buffers and ties) | 45,817 synthesized (43,505 without buffers and ties); 67,656 in the final netlist (44,227 without buffers and ties) | 73,644 in the ECO netlist (49,478 without buffers and ties) |
| Die (bounding box) | the outline goal, 7,015,000 to 7,016,300 um2 | 3,349.72 x 2,094.40 um, the same outline (goals pass) | 3,349.72 x 2,094.40 um, `die_area_um2` 7,015,653.568 (goals pass) | the same outline (goals pass) |
| Utilization of the L core | 46% at RTL freeze, after detailed placement | 46.1% after detailed placement; 49.4% on the final database, where our floorplan check's 46% +- 3 fails | within 46% +- 3 on the final database (our floorplan check passed) | the ECO's acceptance checks the outline, not utilization |
| Burst throughput, 27 + 4 blocks per 15.5 cycles | no bubble in a burst | `burst_bubbles` 0 over 7,233 burst cycles | `burst_bubbles` 0 over 7,233 burst cycles | the same bench |
| First sync-pattern block after `laser_en` | at most 4 cycles | 0 cycles | 0 cycles | the same bench |
| Grant fit | within 78 cycles | 14 cycles in the workload, 36 at most | 14 cycles in the workload, 36 at most | the same bench |
| Coverage | 90% of lines and branches | 99.08% of lines, 98.44% of branches, no exclusion | 98.98% of lines, 98.17% of branches, no exclusion | the same bench |
| Mutants | sign-off's bars (85% all, 70% control) | 27 of 30 (90%), control 19 of 20; survivors in `runs/mutants.rst` | 26 of 30 (86.7%), control 19 of 20; survivors in `runs/mutants.rst` | 26 of 30, control 19 of 20 |
| Gate-level bench | passes on both netlists | 24 of 24 | 24 of 24 | 24 of 24 |
| Equivalence and RTL match | pass | equiv 6 of 6; rtl 7 of 7 (322 of 15,778 registers' next states rest on 64 random runs of 20,000 cycles) | equiv 6 of 6; rtl 7 of 7 (317 of 15,690 registers' next states rest on 64 random runs of 20,000 cycles) | equiv 6 of 6; rtl 7 of 7 (317 of 15,690 registers on the random runs) |
| Clock-domain crossings | every crossing listed and structured | 8 of 8; constrained 19 of 19 | 8 of 8; constrained 19 of 19 | 8 of 8; constrained 19 of 19 |
| Full scan | 8 chains | 8 chains, every flop but `laser_en`, lockup latches where a chain changes clock; 12 of 12 shift simulations with `laser_en` low | 8 chains, every flop but `laser_en`, lockup latches where a chain changes clock; 12 of 12 shift simulations with `laser_en` low (R10) | 12 of 12 by hand (`make eco-own-checks`), not in `make signoff` |
| No unknown output after reset | every control output known | 8 of 8 on the final netlist | 8 of 8 on the final netlist, `scan_out` included | 8 of 8 by hand (`make eco-own-checks`) |
| Signal layers | met1 to met4 | met1 to met4; routing check 0 opens, 0 shorts, 0 router violations | met1 to met4; routing check 0 opens, 0 shorts, 0 router violations | met1 to met4; 0 opens, 0 shorts, 0 router violations |
| mux4 paths, 8% margin for the kit update (design review R11) | 8% slack through two mux4 levels, 10% free sites | fails: one level worst +0.537 ns (`u_queue_manager.any_free`), 1 of 1,755 endpoints below 5% and 10 below 8%; two levels worst +1.181 ns (0 of 328 below 8%); 32 of 32 cluster bins with 10% free sites (Open) | one level worst +0.994 ns (0 of 1,990 endpoints below 5%); two levels worst +1.133 ns (0 of 185 below 8%); 34 of 34 cluster bins with 10% free sites | no mux4 left (below) |
| Clock skew over every register | our own report, 5% of the period | `clk_line` 0.630 ns at ss (limit 0.640 ns), 0.264 ns at ff; `clk_client` 0.511 ns (0.600 ns); `clk_ring` 0.515 ns (2.000 ns); 33 of 33 items pass | `clk_line` 0.581 ns at ss (limit 0.640 ns), 0.251 ns at ff; `clk_client` 0.466 ns (0.600 ns); `clk_ring` 0.442 ns (2.000 ns); 33 of 33 items pass | fails by hand (`make eco-own-checks`): `clk_line` 0.697 ns at ss against 0.640 ns; `clk_client` 0.430 ns, `clk_ring` 0.705 ns pass (Open) |
| Port skew and clock-pin slew | sign-off's bars | port skew 0.187 ns (`clk_line`, functional mode) at ss, 0.280 ns (`clk_client`); clock-pin slew 149.09 ps at tt, 0 of 15,308 pins over 150 ps | port skew 0.269 ns (`clk_line`) at ss; clock-pin slew 133.1 ps at tt, 0 of 15,221 pins over 150 ps | port skew 0.339 ns (`clk_line`) at ss; clock-pin slew 136.4 ps at tt, 0 of 15,221 pins over 150 ps |
| Slew and capacitance | sign-off's bars | 0 pins over; worst slew the SRAM input `u_staging_3` `addr1[1]`, 0.728 ns at ss against 0.75 ns; capacitance passes (`_61023_/X` 42.73 fF against 45.79 fF) | 0 pins over; worst slew `u_descriptor_0` `addr1[7]` 1.154 ns at ss; capacitance passes | 0 pins over; worst slew `u_descriptor_0` `addr0[7]` 1.187 ns at ss; capacitance passes |
| Power | reported | 156.6 mW on the workload at tt (*estimate*) | 155.1 mW on the workload at tt (*estimate*, SRAM power as Liberty states it) | 159.4 mW on the workload at tt (*estimate*) |
| Static IR drop | 3% per rail | VDD 1.24% (22.4 mV), VSS 1.35% (24.3 mV) (*estimate*) | VDD 1.25% (22.5 mV), VSS 1.35% (24.3 mV), fed at the met5 straps' ends on the outline (*estimate*) | VDD 1.26% (22.7 mV), VSS 1.37% (24.7 mV) (*estimate*) |
| DRC, LVS, antennas | clean | DRC clean (KLayout, 236 rules; SRAMs not checked inside, density not checked); LVS passes; antennas: 0 nets | DRC clean (KLayout, 236 rules; SRAMs not checked inside, density not checked); LVS passes; antennas: 0 nets | DRC clean (236 rules); LVS passes; antennas: 0 nets |
| Late kit update acceptance | no banned cell, 90% of frozen cells in place, outline, pins, macros and grid unchanged | R18's ECO: no banned instance among 500,364; 134,538 of 134,934 frozen cells in place (99.71%); outline, pins, macros and grid unchanged; each check fails on its bad input (the ECO's sign-off fails, Open) | n/a | no banned cell among 495,956 instances; 128,402 of 128,701 frozen cells outside the banned families in place (99.77%); outline (1,726 entries), pins (437), macros (6) and grid (166,368) unchanged; each check fails on its bad input |

## Open

`signoff/pending` has no row. What is open:

- The kit-update ECO database of R18, signed off. `make eco` on R18's final database ran to its
  end: its route's main route left 2 violations on `net18496`, which its global route had guided
  over `u_staging_0`'s core, and the route's mend session routed it again to 0; its post-route
  repair gave six SRAM address inputs between 0.624 and 0.765 ns a buffer beside the macro; its
  closing ECO sized 13 cells and delayed one capture register. Its sign-off fails on clock-pin
  slew at tt: 6 pins over 150 ps, the worst 159.16 ps at `u_ring_node.in_data[1]` (the frozen
  database reads 149.09 ps). The post-route repair sizes leaf drivers on its own extraction, and
  no stage after it looks at clock-pin slew (`runs/run_r18.rst`). The ECO's hand-off views were
  not built. Until a pair is signed off, release 1.1 stays the last signed-off pair, and the
  integration notes (`doc/integration.rst`) give its figures.
- Our mux4 report on R18's final database fails on one endpoint: `u_queue_manager.any_free`
  (`clk_client`, from `ring_full[5]`) has 0.537 ns of setup slack at ss through one mux4 level,
  below the 5% of its period (0.600 ns) that design review item R11 keeps for the kit update, which
  bans mux4; 10 endpoints are below 8%. The global route stage's repair holds mux4 paths to these
  margins on its estimate, and the routed block's extraction reads less. Sign-off's setup on that
  path passes (+0.537 ns); the kit-update ECO, which replaces every mux4, is the test of the margin.
- Our floorplan check on R18's final database fails on utilization: 49.4% of the L core against
  46% +- 3 (R11's final database read the same). The specification measures utilization after
  detailed placement, where R18 reads 46.1%; the final database adds the clock trees, the
  repairs' buffers and the diodes. This commit's RTL synthesizes to 52,306 cells, R11's to 49,481:
  the plan FIFO's copy select of each entry bit (1,472 bits) is a nor2 and an a21oi.
- In R18's recorded sign-off run our clock-tree and mux4 reports stopped on a missing environment
  variable (`scripts/signoff_all.sh` was started outside `make`, which exports it); the figures
  in their rows come from the same commands run again by hand on the same database.
- The marker parse of the detailed route's mend session is written twice, in
  `flow/detail_route.tcl` and `eco/kit_eco_route.tcl`: moving it into a shared script would have
  redone R18's frozen stages, which read the shared scripts.
- `make formal` passes 3 of 5 tasks: on the new plan FIFO the `entry_42` and `fit_llid` proofs
  end UNKNOWN (on this commit's RTL k-induction fails on the FIFO's assertions that no purge and no
  pop come while a copy is pending; they rest on the framer taking a frame at most every other
  cycle, which the harness, with the pop a free input, does not model); the `fit_llid` survivor rests on reasoning until they close. On this RTL the
  `entry_42` claim is false: a directed run reached 64 entries in use with the write pointer on
  entry 42 (the entry-42 mutant is not in this RTL's draw). Whether a one-cycle line flush on a
  `burst_start` edge lets the framer pop the next grant's entries has not been checked
  (`runs/mutants.rst`).
- Our clock-tree report on the ECO database. `make signoff` runs our scan shift simulation,
  four-state reset simulation and clock-tree report on the frozen database only. Run by hand on
  the ECO database (`make eco-own-checks`), the simulations pass (12 of 12, 8 of 8), and the
  clock-tree report fails on `clk_line` register skew: 0.697 ns at ss against 0.640 ns (R6's
  ECO; 0.785 ns on R4's). The kit update's extra wire capacitance slows the trees unevenly, and
  the ECO has no latency trim. A probe of the frozen flow's trim on the ECO database reached
  0.640 ns before any route, at the limit (`runs/kit_eco.rst`). Sign-off's port skew passes.
- Global route leaves 925 overflows on release 1.1 (R4, whose route R6 took), 749 on R9, 733 on
  R10 (and R11, which keeps R10's route) and 705 on R18, where the PCS pair and plan FIFO clock
  trees cross on met3 and met4 (`runs/global_route_overflow.rst`); the detailed router ends with 0
  violations on those. R12 left 1,194, R13 12,380, R14 12,163, R16 1,214 and R17 12,301
  (`runs/run_r12.rst`, `runs/run_r18.rst`).
- On this commit's RTL three mutants survive, and one in control logic (27 of 30, 19 of 20); on
  release 1.1's RTL four, two of them proved unreachable by `make formal` (`runs/mutants.rst`). The sync pattern, the delimiters and the FEC pad position have not been
  found in public material on IEEE 802.3 clause 76; the CRC-8 agrees with a public EPON dissector
  (`runs/functional.rst`).

## Releases

Release 1.1 (tag `v1.1`, on the commit that records the run) is the release 1.1 run above: its
flow, constraints and RTL are those of commit c280e7a, where `make signoff` ran, and the tag
rebuilds it. Its RTL has the three faults that `runs/rtl_repairs.rst` describes, and it held the
SRAM address and mask inputs to 1.5 ns of slew. The views of both databases are in `build/flow/views/` and
`build/flow/views_eco/` after `make views`, and `doc/integration.rst` gives release 1.1's figures.

Release 1.0 (tag `v1.0`) is run R4, from one `make signoff` at commit 2fd5a78 that ended `11
passed, 1 failed`: SIGNOFF PASS utx (28 passed) and SIGNOFF PASS utx_eco (29 passed), with our
clock-tree check failing on the frozen database's `clk_line` register skew (0.692 ns against
0.640 ns). `runs/run_r4.rst` and `runs/kit_eco.rst` keep its figures; the tag rebuilds it.

## Tools

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS is a sign-off),
OpenROAD-flow-scripts with OpenROAD, Yosys (with its built-in slang frontend) and KLayout,
Verilator, Icarus Verilog, and Python 3 with NumPy. The sky130A kit is read from `$PDK_ROOT`.

## Use

The test command is `make ci`. It runs the checks in `scripts/ci_checks.txt` and ends with a line
`N passed, N failed`: the reference model's self-test; the flow through detailed placement;
`signoff run signoff/utx.toml --only lock,design,bench,goals,mutants,coverage,placement` on the
database that CI placed (so the outline goal is judged at every landing); the bench at
`LLID_COUNT` 8 (`make bench-llid8`); our floorplan and scan
check and its failing case; `signoff run --early` on the placed database and the netlist; the scan
shift simulation on the placed netlist and its broken-chain case; the four-state reset simulation
and its unknown-input case; the kit-update checks and their failing cases; the sign-off totals,
which must fail with neither part run. CI stops at placement;
`make signoff` goes to the end. Every flow stage runs at eight threads whatever `NUM_CORES` says,
since a placement or a route repeats exactly only at one thread count.

| Target | What it does |
|---|---|
| `make synth` | synthesis in OpenROAD-flow-scripts, to `build/flow/1_synth.v` |
| `make count` | our own standard-cell count against 36,000 |
| `make floorplan` | outline, pins, macros, power grid, taps, scan flop swap |
| `make place` | timing- and routability-driven global placement (the SerDes output registers beside their pins, the notch strips and the edge channel below the lower staging pair kept nearly free), scan stitching, repair, detailed placement |
| `make cts` | leaf buffers below each clock gate with the gate at their centroid, clock trees, the SRAM clock pins on the register tree, a latency trim, repair after the tree, hold repair in the shift mode |
| `make route` | global route (clocks on met3 and met4) with clock buffers and leaf drivers for clock pins over 0.22 ns at ss on its estimate, slew, setup, hold and antenna repair on layer RC scaled per corner as the kit's maximum and minimum extraction, the mux4 paths' and the FEC's margins as repair targets, hold in the shift mode; detailed route with up to five antenna rounds in the router's session, and when the route leaves violations, a second session that routes the nets that they name globally again with every other wire in place and then in detail |
| `make post-route` | a latency trim on the routed block's own extraction (the kit's maximum and minimum rules) for the registers more than 0.35 ns ahead of their clock's latest, kept off the nets within 0.25 ns of it (since v1.0), then repair on that extraction: antenna diodes, clock buffers and clock drivers for the clock-pin slew, slew, capacitance, setup, hold in both modes; the changed nets routed again (after the incremental global route, a plain global route of the nets without wires; the whole block with `POST_ROUTE_ALL=1`), a route stopped by `DRT-1231` again in a new session, then diode rounds, with a buffer in place of a diode for a signal pin whose net has four diodes or more. The antenna ECO follows it (`FINAL_FROM=5_2_detail_route` takes the detailed route instead; `runs/route_repair.rst`) |
| `make antenna-eco` | after the post-route stage: slew and capacitance repair on the post-route database's own extraction (sign-off's rules, both corners), a buffer beside each signal pin that its diode rounds leave over an antenna rule, a diode beside each such clock pin, and a route of what changed |
| `make closing-eco` | after the antenna ECO, on its own extraction (sign-off's rules, both corners): each cell on the worst path to an endpoint below 0.1 ns of setup slack at ss takes the larger drive of its function that gains most there; a launch register that still misses has the clkbuf_1 trim stage ahead of its leaf buffer bypassed, so that its whole leaf clocks a stage earlier, and a capture register takes clkbuf_1 stages ahead of its clock pin, each within our 5% register skew, 0.1 ns of hold slack at ff and the slack on its other side; a buffer that drives only antenna diodes and comes within 30% of the slew or capacitance limit at ss takes the smallest larger drive of its own function that clears that margin; then a route of what changed and a diode for each pin that the new wires leave over an antenna rule. It removes no instance or net. The final database comes from it (`flow/closing_eco.tcl`) |
| `make views` | for the frozen database in `build/flow/views/` and the kit-update ECO database in `build/flow/views_eco/` (`make frozen-views`, `make eco-views` for one of them): GDS, netlist, SPEF (nominal, maximum and minimum), a Liberty view per corner, LEF abstract cut to the L, SDC of each mode, the pin order and the SerDes black box |
| `make signoff` | both databases and their views, then two parts side by side (`scripts/signoff_all.sh`): `make signoff-frozen` (`signoff run signoff/utx.toml` and our own checks on the frozen database) and `make signoff-eco` (the ECO's acceptance checks, its timing under the new RC and `signoff run signoff/utx_eco.toml`); the last line totals both parts, and a part that did not reach its end counts as failed |
| `make check` | floorplan and scan targets on the placed database |
| `make early` | early sign-off on the placed database and the netlist |
| `make scan-placed`, `make xprop` | scan shift and four-state reset simulations on the placed and synthesized netlists |
| `make eco` | the late kit update as an ECO on the frozen final database: banned cells replaced beside the old ones, repair under the new RC in both modes, the block routed again, then a post-route repair on its own extraction with the scaled rules (antenna diodes, clock buffers, slew, setup, hold in both modes) and a route of the nets that it changed, then the closing ECO on that route's own extraction with the scaled rules and the ban in force (`KIT_ECO_FROM` names an earlier stage to end on), the ECO database `7_kit_eco` with its GDS and its SPEF from the scaled rules; its global route lists guides over a macro core, and its route mends a main route that leaves violations as the flow's detailed route does |
| `make eco-checks` | the ECO's acceptance checks (no banned cell, outline, pins, macros and grid unchanged, 90% of the frozen cells in place), each also run on a bad input that must fail |
| `make eco-own-checks` | our scan shift simulation, four-state reset simulation and clock-tree report on the ECO database, each run even when one before it fails; not part of `make signoff`, and it fails today on the clock-tree report (Open) |
| `make kit-update` | the late kit update derived from the installed kit (banned cells, met1 to met4 capacitance times 1.12) and its checks; `make kit-update-bad` shows them failing |
| `make pin-order-bad` | the pin order check on a database with two bus bits swapped, which must fail |
| `make clock-tree-bad` | our clock-tree check with register skew held to 1% of the period, which must fail |
| `make bench-llid8` | the bench built at `LLID_COUNT` 8 (the architecture's largest) running its ring run, which covers the register map of 32 queues and the REPORT thresholds of the first and the last LLID; sign-off's bench cannot set a parameter |
| `make formal` | the k-induction proofs about two mutant survivors (`formal/`, `runs/mutants.rst`), outside CI |

`build/` holds everything that is built. Each stage saves its database there and starts from the
previous one; a stage is redone when the content of its sources changes (`build/flow/stamps`).
`make` honours `BUILD=build/flow-NAME` for a second build beside the main one, and sign-off judges it
with `-D build=build/flow-NAME`. The flow's runs in `runs/` name their thread counts, since a
placement or a route repeats exactly only at the same count.

Hand-off files, in `build/flow/views/` (frozen) and `build/flow/views_eco/` (kit-update ECO)
after `make views`, under the same names: `utx.gds`, `utx.v`, `utx_max.spef`, `utx_nom.spef`,
`utx_min.spef`, `utx_ss.lib`, `utx_tt.lib`, `utx_ff.lib` (each written in a session of its own,
from the functional constraints as sign-off reads them, without the driving cell), `utx.lef`,
`utx_func.sdc`, `utx_shift.sdc`, `utx_pin_order.csv` and `serdes/` (the SerDes black box).
`doc/integration.rst` tells the chip team how to place and connect the block.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `utx` is the top |
| `tb/` | the self-checking top-level testbench, its SRAM models, and the gate-level benches in `tb/gate/` |
| `model/` | bit-exact reference model, which writes the vectors in `tests/cases/` |
| `constraints/` | SDC for the functional and the scan shift mode |
| `flow/` | synthesis settings and our own Tcl stages |
| `scripts/` | cell count, floorplan check, clock-tree and mux4 reports, scan and reset simulations, IR feed points, CI runner |
| `signoff/` | sign-off configuration, the specification's limits, the pending list |
| `doc/` | specification, interface, unit interfaces, design review |
| `runs/` | run records, layout pictures and report excerpts |
