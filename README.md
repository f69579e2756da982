# utx: 10G-EPON ONU upstream burst transmitter

`utx` is the upstream MAC, PCS and FEC of our 10G-EPON ONU SoC. It takes Ethernet frames from the
SoC's packet DMA on a 128-bit AXI4-Stream, keeps them in an 8 KB staging buffer in four SRAMs, and
when the OLT grants a window it sends them as one upstream burst: EPON preamble and FCS, 64B/66B
coding, scrambling, stream RS(255,223) and the burst delimiters, two 66-bit blocks per 78.125 MHz
line cycle on a 132-bit bus to the SerDes. It is one flat sky130hd block with six SRAM macros in
an L-shaped outline around the SerDes PHY.

![Routed layout](runs/utx_routed.png)

The design is **not signed off**. The RTL is frozen at 0ddade7 and the outline at 3,350 um wide
(46.3% of the L core after placement). The frozen design has been placed, clock-treed, routed with
no router violation left, and taken to a final database, GDS and hand-off views, and the whole
sign-off has been run on it in both modes at every corner (`runs/signoff.rst`, recorded in
`runs/signoff.csv`). It fails slack, antenna, electrical, clocks, grid, LVS and rtl, each listed in
`signoff/pending` with its figure. The ECO stage that is meant to repair timing and antennas on the
routed block stops in its detailed route (DRT-1231), so the final database is the detailed
route's. The grid fault that the run found is mended in the grid stage (commit 9e4815e), but the
block has not been routed again with that grid. The design is flat: timing across a hierarchy and
views of inner blocks do not arise, and its timing is signed off flat.

## Targets and results

Slack is at ss_100C_1v60 with the setup uncertainty and 5% derates. Figures marked *estimate*
rest on placement or global-route parasitics, or on the SRAMs' typical-only timing view. The run
names are those of `runs/runs.rst`; the main run is the frozen RTL on the 3,350 um outline.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Line clock setup (`clk_line`, 12.8 ns) | no negative slack at sign-off | -3.350 ns at sign-off on the routed trial (194 endpoints; the FEC parity loop in the congested corner); -1.184 ns at global route | `runs/signoff.rst`, `runs/routing.rst` | 04620ac |
| Client clock setup (`clk_client`, 12.0 ns) | as above | setup at ss in func mode is reported as one figure over all clocks (-3.350 ns, above); -0.069 ns at global route (*estimate*) | `runs/signoff.rst` | 04620ac |
| Ring clock setup (`clk_ring`, 40 ns) | as above | +5.816 ns at global route (*estimate*) | main run | 04620ac |
| SerDes bus and `laser_en`, 4.5 ns output delay at the pin | no negative slack | -1.111 ns at sign-off on the routed trial (28 of 153 outputs) | `runs/signoff.rst` | 04620ac |
| Hold, 50 ps at ff_n40C_1v95 | no negative slack | func: -0.134 ns (ff), -0.264 ns (ss); shift: -0.918 ns at synchronizer first stages, which the flow does not repair in the shift mode | `runs/signoff.rst` | 04620ac |
| Scan shift at 20 MHz | no negative slack | setup +17.34 ns; hold -0.918 ns and removal -1.004 ns (above) | `runs/signoff.rst` | 04620ac |
| Standard cells | about 36,000 | 45,878 synthesized at `LLID_COUNT` 2 (43,540 without buffers and ties), 21% over | `make count`, main run | 0ddade7 |
| Utilization of the L core | 46% | 45.8% after detailed placement, 47.6% on the routed trial (cells, taps and macros over 5,202,293 um2) | `make check`; `runs/signoff.rst` | 04620ac |
| Die (bounding box) | 1.6:1 with a quarter notch | 3,349.72 x 2,094.40 um, `die_area_um2` 7,015,653.568 (the L: 5,261,740 um2); sign-off's `utilisation_pct` 35.59 is over the core's bounding box | `runs/signoff.rst` | 04620ac |
| Burst throughput, 27 + 4 blocks per 15.5 cycles | no bubble in a burst | `burst_bubbles` 0 over 7,233 burst cycles | function sign-off, `test=workload` | 0ddade7 |
| First sync-pattern block after `laser_en` | at most 4 cycles | 0 cycles | function sign-off | 0ddade7 |
| Grant fit | within 78 cycles | 36 cycles worst over eleven runs (14 in the workload) | function sign-off | 0ddade7 |
| Coverage | 90% of lines and branches | 98.98% of lines, 98.17% of branches, no exclusion | function sign-off (`make ci`) | 0ddade7 |
| Mutants | sign-off's bars (85% all, 70% control) | 26 of 30 caught (86.7%), control 19 of 20 | function sign-off | 0ddade7 |
| Full scan | 8 chains | 8 chains of 1,880 to 1,881 flops (15,041, every flop but `laser_en`), 2 lockup latches; mean hop 17.2 um | `make check`, main run | 04620ac |
| Scan shift simulation, `laser_en` low (R10) | every chain shifts, `laser_en` low | 8 of 8 chains and 3 of 3 `laser_en` checks pass on the routed trial's final netlist | `scripts/scan_shift.sh`, `runs/signoff.rst` | 04620ac |
| No unknown output after reset | every output known | 8 of 8 outputs known after reset (synthesized netlist) | `make xprop` | 0ddade7 |
| Signal layers | met1 to met4 | met1 to met4 (routed trial); routing check fails on 8,545 shorts | `runs/signoff.rst` | 04620ac |
| mux4 paths, 8% margin for the kit update (R11) | 8% slack through two mux4 levels, 10% free sites | two levels: worst +0.317 ns, 9 of 191 endpoints below 8%; free sites at least 18.6% | `scripts/report_mux4.tcl`, `runs/signoff.rst` | 04620ac |
| Clock skew over every register | our own report, 5% of the period | 1.811 ns on `clk_line`, 1.046 ns on `clk_client`, 0.627 ns on `clk_ring` (slow corner) | `scripts/report_clock_tree.tcl`, `runs/signoff.rst` | 04620ac |
| Static IR drop | 3% per rail | not run; feed points at the 35 strap ends on the block's outline (R12) | | |
| DRC, LVS, antennas | clean | antennas: 830 nets (not repaired in this pass); DRC and LVS not run | `runs/signoff.rst` | 04620ac |
| Late kit update (ECO) | the acceptance checks | not started | | |

## Open

- Detailed routing does not converge: a six-round trial ends at 19,749 violations, nearly all in
  600 x 400 um above the notch corner, where the FEC, the PCS and the SerDes paths meet. The next
  run lowers the placement density there or moves those units along the upper leg.
- The whole sign-off run (DRC, LVS, power, IR, the logic checks on the final netlist, both modes at
  every corner) waits for a clean route; `runs/signoff.csv` is not recorded yet. The first look
  in `runs/signoff.rst` fails routing, antenna, slack, clocks (port skew 1.317 ns on `clk_line`,
  clock-pin slew 451 ps at tt) and electrical.
- The hand-off views (`make views`: a Liberty view per corner, the LEF abstract) have not been
  built on the routed trial; the GDS was.
- Hold in the shift mode (-0.918 ns at synchronizer first stages, removal -1.004 ns) is not
  repaired: the flow repairs with the functional constraints only.
- Antennas are counted and not repaired in this pass: `repair_antennas` reroutes each changed net
  by maze routing, and its first round on this block had not ended after 25 minutes (1,688 nets
  found at global route, 781 left after its diodes). The routed design's antennas are for an ECO.
- Setup misses by 3.350 ns and the SerDes outputs by 1.111 ns on the routed trial; an ECO stage on
  the routed database is not written yet.
- Register clock skew over all registers reads 1.811 ns on `clk_line` at the slow corner on the
  routed trial (`scripts/report_clock_tree.tcl`, which holds it to 5% of the period and fails);
  the stock tree builder balances the clock-gated branches coarsely. Our own checks ran by hand on
  the routed trial (`runs/signoff.rst`); `make signoff` as a whole has not been run.
- Four mutants survive (plan FIFO entry 42 write enable, `write_binary` and `publish_pending`
  without reset, `fit_state[1]`); reading the RTL, no input reaches them, but no proof has
  shown it.
- The sync pattern and the two delimiters are the block's constants and have not been compared
  with IEEE 802.3 clause 76 (specification, Burst framer).
- The `drops` run's 400-cycle stall limit fails at seeds 14 and 15; the default seed passes.

## Tools

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS is a sign-off),
OpenROAD-flow-scripts with OpenROAD, Yosys (with its built-in slang frontend) and KLayout,
Verilator, Icarus Verilog, and Python 3 with NumPy. The sky130A kit is read from `$PDK_ROOT`.

## Use

The test command is `make ci`. It runs the checks in `scripts/ci_checks.txt` and ends with a line
`N passed, N failed`: the reference model's self-test; `signoff run signoff/utx.toml --only
lock,design,bench,goals,mutants,coverage`; the flow through detailed placement; our floorplan and
scan check and its failing case; `signoff run --early` on the placed database and the netlist; the
scan shift simulation on the placed netlist and its broken-chain case; the four-state reset
simulation and its unknown-input case. CI stops at placement; `make signoff` goes to the end.

| Target | What it does |
|---|---|
| `make synth` | synthesis in OpenROAD-flow-scripts, to `build/flow/1_synth.v` |
| `make count` | our own standard-cell count against 36,000 |
| `make floorplan` | outline, pins, macros, power grid, taps, scan flop swap |
| `make place` | global placement (the SerDes output registers beside their pins, the notch strips kept free), scan stitching, repair, detailed placement |
| `make cts` | clock trees, the SRAM clock pins on the register tree, repair after the tree, hold repair in the shift mode |
| `make route` | global route (clocks on met3 and met4), detailed route |
| `make eco` | timing and antenna ECO on the routed block, functional then shift mode; its detailed route stops on DRT-1231 for now, so the final database does not use it |
| `make views` | final database (met1 rails cut back from the SRAMs, filler), GDS, netlist, SPEF, SDC, LEF abstract, a Liberty view per corner |
| `make signoff` | everything above, then `signoff run signoff/utx.toml` and our own checks (`scripts/signoff_all.sh`) |
| `make check` | floorplan and scan targets on the placed database |
| `make early` | early sign-off on the placed database and the netlist |
| `make scan-placed`, `make xprop` | scan shift and four-state reset simulations on the placed and synthesized netlists |

`build/` holds everything that is built. Each stage saves its database there and starts from the
previous one; a stage is redone when the content of its sources changes (`build/flow/stamps`).
`make` honours `BUILD=build/flow-NAME` for a second build beside the main one, and sign-off judges it
with `-D build=build/flow-NAME`. The flow's runs in `runs/` name their thread counts, since a
placement or a route repeats exactly only at the same count.

Hand-off files, in `build/flow/` after `make views`: `6_final.gds`, `6_final.v` (netlist),
`6_final.spef` (nominal OpenRCX extraction), `6_final.sdc`, `views/utx.lef` (abstract),
`views/utx_ss.lib`, `utx_tt.lib`, `utx_ff.lib` (each written in a session of its own, from the
functional SDC without its driving cell) and `views/utx.sdc`.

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
