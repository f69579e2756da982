# utx: 10G-EPON ONU upstream burst transmitter

`utx` is the upstream MAC, PCS and FEC of our 10G-EPON ONU SoC. It takes Ethernet frames from the
SoC's packet DMA on a 128-bit AXI4-Stream, keeps them in an 8 KB staging buffer in four SRAMs, and
when the OLT grants a window it sends them as one upstream burst: EPON preamble and FCS, 64B/66B
coding, scrambling, stream RS(255,223) and the burst delimiters, two 66-bit blocks per 78.125 MHz
line cycle on a 132-bit bus to the SerDes. It is one flat sky130hd block with six SRAM macros in
an L-shaped outline around the SerDes PHY.

![Routed layout](runs/utx_routed.png)

The design is **not signed off**. The RTL is frozen at 0ddade7 and the outline at 3,349.72 x
2,094.40 um. The figures below come from run R2 (`runs/run_r2.rst`): `make build/flow/5_2_detail_route.odb`
at commit 8bcb5c5, `make frozen-views` and `make eco` at commits 2601f3a and 2ea2516 (the same
flow and ECO files), then one `make signoff` with `SIGNOFF_RECORD=1` in the same clean clone at
commit e926185, at eight threads, which found both databases built, made the ECO's extraction and
views, and ran both sign-offs and our own checks. R2's build folder began as a copy of run R1's, whose content stamps
kept the stages up to the hold repair after the tree. Sign-off of the frozen database ends SIGNOFF
OPEN, which is not a sign-off: 25 checks pass (the record check is not applicable in a recording run), slack among them at every item, and antenna (3
nets into SRAM inputs), clocks (3 clock pins at 159.8 ps at tt) and electrical (1 slew pin on one
of those nets) are open, each with its figure in `signoff/pending`. Of our own checks, the
clock-tree report fails on register skew. The ECO database's sign-off is SIGNOFF FAIL (25 passed; antenna, slack, clocks and electrical fail, and their rows in `signoff/pending` came in after the run); the ECO passes its acceptance checks. `make signoff` ended "9 passed, 3 failed": the frozen sign-off's verdict, our frozen register skew and the ECO sign-off's verdict. The
design is flat, so timing across a hierarchy and views of inner blocks do not arise.

## Targets and results

Slack is at ss_100C_1v60 with the setup uncertainty and 5% derates unless another corner is
named. Figures marked *estimate* rest on the SRAMs' typical-only views. Every figure is from run
R2's `make signoff` at commit e926185 unless the row says otherwise; "frozen" is the final
database, "ECO" the kit-update ECO database made from it.

| Target | Specification | Frozen | ECO |
|---|---|---|---|
| Line clock setup (`clk_line`, 12.8 ns) | no negative slack at sign-off | +0.080 ns at ss (`u_fec.parity_state[225]` to `parity_state[64]`); +3.399 ns at tt | -0.063 ns at ss on one FEC endpoint (`u_fec.step_input[47]` to `parity_state[207]`), fails |
| Client and ring clock setup (12.0 ns, 40 ns) | as above | sign-off gives one figure over all clocks (above) | as frozen |
| SerDes bus and `laser_en`, 4.5 ns output delay at the pin | no negative slack | +1.575 ns at ss; passes at every corner | +1.374 ns at ss (our report on the kit update's extraction); sign-off's output setup passes |
| Hold, 50 ps | no negative slack | func +0.153 ns (ss), +0.061 ns (ff); shift +0.117 ns (ss), +0.023 ns (ff) | func +0.149 ns (ss), +0.054 ns (ff), our report; shift fails, -0.034 ns at ff on three scan hops, -0.002 ns at tt on one |
| Scan shift at 20 MHz | no negative slack | setup +16.477 ns at ss; hold as above | setup +17.393 ns on `clk_line` at ss (our report); hold as above |
| Standard cells | about 36,000 | 45,817 synthesized (43,505 without buffers and ties); 65,007 in the final netlist (44,223 without buffers and ties) | 70,801 in the ECO netlist (49,472 without buffers and ties) |
| Die (bounding box) | the outline goal, 7,015,000 to 7,016,300 um2 | 3,349.72 x 2,094.40 um, `die_area_um2` 7,015,653.568 (goals pass) | unchanged (ECO check) |
| Burst throughput, 27 + 4 blocks per 15.5 cycles | no bubble in a burst | `burst_bubbles` 0 over 7,233 burst cycles | RTL unchanged |
| First sync-pattern block after `laser_en` | at most 4 cycles | 0 cycles | RTL unchanged |
| Grant fit | within 78 cycles | 14 cycles in the workload, 36 at most | RTL unchanged |
| Coverage | 90% of lines and branches | 98.98% of lines, 98.17% of branches, no exclusion | RTL unchanged |
| Mutants | sign-off's bars (85% all, 70% control) | 26 of 30 (86.7%), control 19 of 20; survivors in `runs/mutants.rst` | RTL unchanged |
| Gate-level bench | passes on both netlists | 24 of 24 | 24 of 24 |
| Equivalence and RTL match | pass | equiv 6 of 6; rtl 7 of 7 (317 of 46,607 compare points rest on 20,000 random cycles) | equiv 6 of 6; rtl 7 of 7 |
| Clock-domain crossings | every crossing listed and structured | 8 of 8; constrained 19 of 19 | 8 of 8; constrained 19 of 19 |
| Full scan | 8 chains | 8 chains, every flop but `laser_en`, lockup latches where a chain changes clock; 12 of 12 shift simulations with `laser_en` low (R10) | chains as frozen; the shift simulation was not run on the ECO netlist |
| No unknown output after reset | every control output known | 8 of 8 on the final netlist, `scan_out` included | not run on the ECO netlist |
| Signal layers | met1 to met4 | met1 to met4; routing check 0 opens, 0 shorts, 0 router violations | met1 to met4; routing check passes, 0 router violations |
| mux4 paths, 8% margin for the kit update (R11) | 8% slack through two mux4 levels, 10% free sites | one level worst +0.718 ns (0 of 1,990 endpoints below 5%); two levels worst +1.075 ns (0 of 185 below 8%); 34 of 34 cluster bins with 10% free sites | no mux4 left |
| Clock skew over every register | our own report, 5% of the period | fails: `clk_line` 0.735 ns at ss against 0.640 ns, `clk_client` 0.727 ns against 0.600 ns; `clk_ring` 0.649 ns passes | not run on the ECO database |
| Port skew and clock-pin slew | sign-off's bars | port skew 0.313 ns (`clk_line`) at ss, passes; clock-pin slew 159.8 ps at tt, 3 of 15,221 pins over 150 ps | clock-pin slew 153.8 ps at tt, 4 of 15,221 pins over 150 ps; port skew passes |
| Slew and capacitance | sign-off's bars | 1 slew pin at ss, `u_staging_0` `din0[5]` 1.598 ns against 1.5 ns; capacitance passes | 7 slew pins at ss, worst 1.852 ns against 1.5 ns; capacitance passes |
| Power | reported | 154.2 mW on the workload at tt (*estimate*, SRAM power as Liberty states it) | 158.5 mW (*estimate*) |
| Static IR drop | 3% per rail | VDD 1.24% (22.4 mV), VSS 1.35% (24.2 mV), fed at the met5 straps' ends on the outline (*estimate*) | VDD 1.26% (22.6 mV), VSS 1.36% (24.6 mV) (*estimate*) |
| DRC, LVS, antennas | clean | DRC clean (KLayout, 236 rules; SRAMs not checked inside, density not checked); LVS passes; antennas: 3 nets | DRC clean (236 rules); LVS passes; antennas: 3 nets at SRAM inputs |
| Late kit update acceptance | no banned cell, 90% of frozen cells in place, outline, pins, macros and grid unchanged | n/a | no banned cell among 494,209 instances; 126,405 of 126,696 frozen instances in place (99.77%), no clock-tree cell or register moved; outline, pins, macros and grid unchanged; each check also fails on a bad input |

## Open

Each sign-off miss stands in `signoff/pending` with its figure; `runs/run_r2.rst` has the run.

- Run R3 (`runs/run_r3.rst`) rebuilt the frozen database with two clock-stage changes (far tree
  cells moved off slow leaf nets, and the latency trim again on the global route's estimate,
  commit 1518225) and, at commit 83c0840, a latency trim in the post-route stage. The whole
  sign-off did not run on R3, so the table above still gives R2. Sign-off `--only` on R3's final
  database found shift-mode hold failing (-0.157 ns at ss), 16 antenna nets and 4 slew pins, and
  our register skew on `clk_line` at 0.801 ns; the post-route trim is taken out again. The trim
  gives single registers their own chains wherever the tree builder left a dummy load on their
  net, which is a fault in the trim not yet mended. The default final database now comes from the
  post-route stage (`FINAL_FROM`), whose whole sign-off has not run.

- Antenna: 3 nets into SRAM inputs on met4 after five rounds, each already with its diodes; the
  repair adds no second diode to a net. A buffer beside each SRAM input is not in the flow.
- Electrical: 1 slew pin, the SRAM input net of one of those antenna misses with its diodes.
- Clocks: 3 register clock pins at 159.8 ps at tt. Our register skew fails on `clk_line` and
  `clk_client`, since the clock stage sized leaf drivers after the latency trim.
- The post-route stage now routes its changes to 0 violations (`runs/route_repair.rst`). On R2 it
  cleared the antenna and slew misses with slack passing (sign-off `--only`, `runs/run_r2.rst`), but
  the final database still comes from the detailed route (`FINAL_FROM`), and the whole sign-off of
  that database has not run. Its change to the placement check (commit 9ee87ff) came after R2 and
  makes `make` redo the stages from the clock stage on.
- Global route leaves 967 overflows, where the PCS pair and plan FIFO clock trees cross on met3
  and met4 (`runs/global_route_overflow.rst`); the cause is the placement of those clock gates, and
  the detailed router ends with 0 violations.
- The late kit update: the ECO database passes its acceptance checks, but its sign-off fails on setup (-0.063 ns, one FEC endpoint), shift-mode hold (-0.034 ns at ff), 7 slew pins, 4 clock pins at 153.8 ps and 3 antenna nets at SRAM inputs (`runs/kit_eco.rst`, rows under `utx_eco` in `signoff/pending`). The ECO repairs on the global route's estimate and has no repair after its route. Release 1.0 is not tagged, since neither database is signed off.
- Four mutants survive; two are proved unreachable (`make formal`) and two rest on reasoning
  (`runs/mutants.rst`). The sync pattern, the delimiters and the FEC pad position have not been
  found in public material on IEEE 802.3 clause 76; the CRC-8 agrees with a public EPON dissector
  (`runs/functional.rst`).

## Tools

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS is a sign-off),
OpenROAD-flow-scripts with OpenROAD, Yosys (with its built-in slang frontend) and KLayout,
Verilator, Icarus Verilog, and Python 3 with NumPy. The sky130A kit is read from `$PDK_ROOT`.

## Use

The test command is `make ci`. It runs the checks in `scripts/ci_checks.txt` and ends with a line
`N passed, N failed`: the reference model's self-test; the flow through detailed placement;
`signoff run signoff/utx.toml --only lock,design,bench,goals,mutants,coverage,placement` on the
database that CI placed (so the outline goal is judged at every landing); our floorplan and scan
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
| `make place` | timing- and routability-driven global placement (the SerDes output registers beside their pins, the notch strips kept free), scan stitching, repair, detailed placement |
| `make cts` | leaf buffers below each clock gate with the gate at their centroid, clock trees, the SRAM clock pins on the register tree, a latency trim, repair after the tree, hold repair in the shift mode |
| `make route` | global route (clocks on met3 and met4) with clock buffers and leaf drivers for clock pins over 0.22 ns at ss on its estimate, slew, setup, hold and antenna repair on layer RC scaled per corner as the kit's maximum and minimum extraction, the mux4 paths' and the FEC's margins as repair targets, hold in the shift mode; detailed route with up to five antenna rounds in the router's session |
| `make post-route` | repair on the routed block's own extraction (the kit's maximum and minimum rules): antenna diodes, clock buffers and clock drivers for the clock-pin slew, slew, capacitance, setup, hold in both modes; the changed nets routed again (the whole block with `POST_ROUTE_ALL=1`), a route stopped by `DRT-1231` again in a new session, then diode rounds. The final database comes from it (`FINAL_FROM=5_2_detail_route` takes the detailed route instead; `runs/route_repair.rst`) |
| `make views` | for the frozen database in `build/flow/views/` and the kit-update ECO database in `build/flow/views_eco/` (`make frozen-views`, `make eco-views` for one of them): GDS, netlist, SPEF (nominal, maximum and minimum), a Liberty view per corner, LEF abstract cut to the L, SDC of each mode, the pin order and the SerDes black box |
| `make signoff` | both databases and their views, then two parts side by side (`scripts/signoff_all.sh`): `make signoff-frozen` (`signoff run signoff/utx.toml` and our own checks on the frozen database) and `make signoff-eco` (the ECO's acceptance checks, its timing under the new RC and `signoff run signoff/utx_eco.toml`); the last line totals both parts, and a part that did not reach its end counts as failed |
| `make check` | floorplan and scan targets on the placed database |
| `make early` | early sign-off on the placed database and the netlist |
| `make scan-placed`, `make xprop` | scan shift and four-state reset simulations on the placed and synthesized netlists |
| `make eco` | the late kit update as an ECO on the frozen final database: banned cells replaced beside the old ones, repair under the new RC in both modes, the block routed again, then a post-route repair on its own extraction with the scaled rules (antenna diodes, clock buffers, slew, setup, hold in both modes) and a route of the nets that it changed (`KIT_ECO_FROM=7_5_kit_route` leaves it out), the ECO database `7_kit_eco` with its GDS and its SPEF from the scaled rules |
| `make eco-checks` | the ECO's acceptance checks (no banned cell, outline, pins, macros and grid unchanged, 90% of the frozen cells in place), each also run on a bad input that must fail |
| `make kit-update` | the late kit update derived from the installed kit (banned cells, met1 to met4 capacitance times 1.12) and its checks; `make kit-update-bad` shows them failing |
| `make pin-order-bad` | the pin order check on a database with two bus bits swapped, which must fail |
| `make clock-tree-bad` | our clock-tree check with register skew held to 1% of the period, which must fail |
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
