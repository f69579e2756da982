Sign-off: a first look at the routed trial
==========================================

The frozen design (RTL 0ddade7, outline 3,350 um) after the six-round detailed-route trial of
``runs/routing.rst``, which left 19,749 router violations. Final stage, GDS and this run from the
flow of commit 04620ac with that one change (``-droute_end_iter 6``). The run::

    signoff run signoff/utx.toml -j 8 --only size,structure,placement,macros,grid,routing,antenna,
        corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions --out build/signoff/utx.layout
    SIGNOFF FAIL utx (not signed off): 10 passed; failed: routing, antenna, slack, clocks, electrical

Not run here: lock, design, bench, coverage, mutants and goals (passed on the frozen RTL in the
function run: 98.98% of lines, 98.17% of branches, 26 of 30 mutants, 19 of 20 in control logic),
gatesim, equiv, rtl, crossings, frozen, power, ir, drc, lvs, rebuilt, levels, faults, record. The
whole run in both modes, with ``runs/signoff.csv`` recorded, waits for a clean route.

=====  ===========  =======================================================================
PASS   size         2 of 2
PASS   structure    7 of 7
PASS   placement    4 of 4; taps at most 13.8 um from any cell (15 allowed)
PASS   macros       11 of 11
PASS   grid         7 of 7
FAIL   routing      4 of 17: 8,545 shorts, 6,016 met1 and 2,390 met2 shorts among the markers,
                    all around (1,800 to 2,400, 1,000 to 1,400) um above the notch corner
FAIL   antenna      830 nets, worst ratio 1,010 against 400 (not repaired in this pass)
PASS   corners      12 of 12
PASS   parasitics   3 of 3
FAIL   slack        37 of 48 (below)
FAIL   clocks       18 of 22: port skew of clk_line 1.317 ns at ss (0.5 allowed), 4 of 234
                    port registers; clock-pin slew 451 ps at tt (150 allowed), 942 of 15,044 pins
FAIL   electrical   7 of 19: 508 slew and 220 capacitance misses at ss, worst 4.96 ns and 468 fF
                    on nets detoured through the congested corner
PASS   sdc          24 of 24
PASS   constrained  19 of 19
PASS   exceptions   3 of 3
=====  ===========  =======================================================================

Slack misses, worst path and count:

- setup, func, ss: -3.350 ns, ``u_fec.parity_state[195]`` to ``u_fec.parity_state[36]`` (the
  parity loop, through an xnor3 driving 0.267 pF at 4 ns slew); 194 of 32,073 endpoints;
- output setup, func, ss: -1.111 ns at ``serdes_txd[13]``; 28 of 153 endpoints;
- hold, func: -0.264 ns (ss), -0.232 ns (tt), -0.134 ns (ff) into the scan data input of
  ``u_fec.parity_state[184]``; 36, 75 and 59 endpoints;
- hold, shift: -0.918 ns (ss) from ``u_line_to_client_fifo.read_gray[1]`` to its synchronizer's
  first stage, 57 to 100 endpoints by corner. In shift mode the three clocks share one waveform,
  so the crossings are timed for hold; the flow repairs hold with the functional constraints,
  where they are false paths for hold;
- removal, shift: -1.004 ns (ss) from ``rst_client_n`` to a reset synchronizer's second stage,
  5 to 7 endpoints.

Setup in the shift mode (+17.34 ns at ss) and setup at tt and ff in the functional mode pass.

Figures: die 3,349.72 x 2,094.40 um, ``die_area_um2`` 7,015,653.568; ``core_area_um2``
6,956,206.6 and ``utilisation_pct`` 35.59, both over the core's bounding box, notch included
(our own check counts the L: 45.8% after placement); ``cell_area_um2`` 896,879 (no fill, decap
or tap); ``macro_area_um2`` 1,519,579; ``clock_latency_ns`` 4.53; ``wire_length_um`` 5,678,508.

The next runs: the corner's placement density, hold repair in the shift mode as well, antenna
repair that does not reroute the whole block, and an ECO stage for what is left.

Our own checks on the routed trial
----------------------------------

Run by hand with the scripts of ``make signoff`` on the same database, netlist and SPEF (the
final stage's nominal OpenRCX extraction):

- ``scripts/check_floorplan.tcl``: 0 failed; utilization 47.6% of the L core (45.8% after
  placement; the tree, repair and hold buffers add the rest), 8 chains of 1,880 to 1,881 flops,
  every flop but ``laser_en``'s in a chain, mean scan hop 17.2 um, signals on met1 to met4.
- ``scripts/report_clock_tree.tcl``: 30 passed, 3 failed. Register skew at the slow corner
  1.811 ns on ``clk_line`` (insertion 3.641 to 5.453 ns), 1.046 ns on ``clk_client``, 0.627 ns on
  ``clk_ring``; at the fast corner 0.941, 0.391 and 0.262 ns. The limit is 5% of the period, so
  ``clk_line`` fails at both corners and ``clk_client`` at the slow one. Each staging SRAM's
  ``clk1`` lies between -0.017 and +0.106 ns of its capture registers' mean (300 ps allowed).
- ``scripts/report_mux4.tcl`` (design review R11): 5 passed, 2 failed. Through two mux4 levels,
  191 endpoints, worst slack +0.317 ns, 9 below the 8% kept for the kit update (1.024 ns); through
  one level, worst -0.130 ns. The 39 bins where mux4 cells cluster keep at least 18.6% free sites.
- ``scripts/count_cells.tcl``: 59,694 standard cells in the final netlist (44,715 without buffers
  and ties; 45,878 and 43,540 synthesized), against the estimate of 36,000.
- ``scripts/scan_shift.sh`` on the final netlist: 12 passed, 0 failed. Each of the 8 chains
  (1,880 to 1,881 flops, 2 lockup latches) returns its pattern after exactly its length, before and
  after one capture cycle, and ``laser_en`` is low at every sample of shift and capture (design
  review R10). Icarus, 538 s.
