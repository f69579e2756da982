Sign-off of the routed block
============================

The frozen design (RTL 0ddade7, outline 3,350 um) routed by the flow of commit 0600859: the
placement of ``runs/routing.rst`` (2 threads), the tree, its repair and the shift-mode hold stage,
global route and a detailed route with no violation left (12 threads), and the final stage with
the met1 rails cut back from the SRAMs. The detailed route is the first database that the stage
saved at commit 11ce18e, whose antenna rounds after it were stopped (``runs/routing.rst``); the
stage now ends there. The ECO stage was not used (below). The whole run, with
``runs/signoff.csv`` recorded::

    SIGNOFF_RECORD=1 make signoff NUM_CORES=8 SIGNOFF_CORES=8
    signoff run signoff/utx.toml -D build=/work/main/build/flow -j 8 --out build/signoff/utx --record
    SIGNOFF FAIL utx (not signed off): 21 passed; failed: rtl, grid, antenna, ir, lvs, slack, clocks,
        electrical; not applicable: frozen, rebuilt, levels, faults, record

=====  ===========  =======================================================================
PASS   lock         2 of 2
PASS   design       14 of 14
PASS   bench        16 of 16; bench_burst_cycles 7,233, bubbles 0, grant fit 14 cycles
PASS   coverage     98.982% of lines (1,555 of 1,571), 98.173% of branches (591 of 602)
PASS   mutants      26 of 30 (86.7%), 19 of 20 in control logic (``runs/mutants.rst``)
PASS   gatesim      22 of 22, synthesized and final netlists from three random starts and ones
PASS   size         45,878 synthesized cells
PASS   equiv        6 of 6
FAIL   rtl          4 of 6: 1,558 of 15,258 registers and 50 of 350 macro inputs not matched
PASS   structure    7 of 7
PASS   crossings    8 of 8
PASS   placement    4 of 4; taps at most 13.8 um from any cell
PASS   macros       11 of 11
FAIL   grid         6 of 7: 1,155 VDD pins and shapes cut off
PASS   routing      0 of 60,499 signal nets open, 0 shorts, 0 rule violations
FAIL   antenna      1,381 nets
PASS   power        154.7 mW on the workload at tt (72.2 mW of it the SRAMs' stated figure)
ERROR  ir           VSS 1.30% (23.4 mV); VDD not in one piece
PASS   drc          236 KLayout rules, no marker (SRAMs not checked inside, density not checked)
FAIL   lvs          10 of 11: VDD in 69 pieces; no fault at the SRAMs' edges
PASS   corners      12 of 12
PASS   parasitics   3 of 3
FAIL   slack        41 of 48 (below)
FAIL   clocks       18 of 22 (below)
FAIL   electrical   7 of 19: 587 slew and 193 capacitance misses at ss, worst 6.751 ns and
                    620.5 fF, on FEC nets detoured round the congestion at the left edge
PASS   sdc          24 of 24
PASS   constrained  19 of 19
PASS   exceptions   3 of 3
PASS   goals        4 of 4
=====  ===========  =======================================================================

Figures: ``die_area_um2`` 7,015,653.568 (3,349.72 x 2,094.40 um), ``cell_area_um2`` 927,257,
``wire_length_um`` 7,133,900, ``setup_slack_ns`` -3.662, ``hold_slack_ns`` -0.746, 72,410 timed
endpoints. The run took about 65 minutes at 8 jobs, most of it the DRC deck (3,897 s).

Slack misses, worst path and count:

- setup, func, ss: -3.662 ns from ``u_fec.parity_state[172]`` to ``u_fec.parity_state[149]``,
  the parity loop, whose nets detour round the congestion where the FEC now stands; 918 of
  32,073 endpoints. Setup passes at tt (+2.167 ns) and ff, and at the outputs (the SerDes bus
  included) at every corner;
- hold, func and shift alike: -0.746 ns (ss), -0.526 ns (tt), -0.328 ns (ff) from
  ``u_pcs.pair[0].odd_block[3]`` into the scan input of ``u_pcs.pair[19].odd_block[31]``; 45,
  108 and 135 endpoints. The shift-mode hold stage left hold met on placement parasitics, and the
  ECO that repairs it on the routed block did not finish (below);
- recovery, removal, pulse width and shift setup (+17.21 ns at ss) pass.

Clock misses: port skew 0.522 ns on ``clk_line`` (1 of 234 port registers) and 0.696 ns
on ``clk_client`` (14 of 152) at ss against 0.5 ns, both within it at tt and ff; clock-pin slew
1,218.6 ps at tt, 4,464 of 15,044 pins over 150 ps, the worst behind the PCS pair clock gates.

First whole run: rails across the SRAMs
---------------------------------------

The first whole run judged a second build of the same flow (``build/flow-pre``, final database
from the detailed route, no ECO), before the final stage cut the rails back::

    SIGNOFF_OUT=build/signoff/utx.pre UTX_BUILD=build/flow-pre SIGNOFF_CORES=6 scripts/signoff_all.sh

It found two faults that no earlier stage had shown. The grid stage draws the met1 rails along
every row, and the taps stage cuts the rows at the macros only afterwards, so 310 rails ran across
the six SRAMs and touched their own met1::

    fail macro/sky130_sram_2kbyte_1rw1r_32x512_8: 385264 faults at the macro's edge: a wire touches
         its inner met1 at (1132.12, 1947.52), ...
    fail macro/sky130_sram_1kbyte_1rw1r_32x256_8: 104456 faults at the macro's edge: ...

The kit's DRC deck (49 minutes) found the same rails as 60,470 met1 spacing (m1.2) and 82 met1
area (m1.7) markers. ``flow/final.tcl`` now cuts every rail back to 2 um from each macro, the SRAM
grid's halo, where the taps stage left no row. The crossings check failed too, since the
configuration listed only the resets: 1,014 crossings had no entry. ``signoff/utx.toml`` now
lists the Gray pointers, ready flags and handshake toggles as synchronizers and the handshake
holding registers and FIFO words as qualified data, and the check passes on this build (8 of 8).

The rail cut left open what the rails had joined: the VDD rails in the 40 um side channels beside
the two left SRAMs reach no VDD strap there (the VSS strap at x = 25.5 um is the only one), so
LVS reads VDD in 69 pieces and the grid check 1,155 supply pins cut off, 39 logic cells among
them. Commit 9e4815e mends both at the source: the grid stage cuts the rows at the macros before
it draws the rails, and pairs the met4 straps 4 um apart so that both supplies cross each side
channel. The grid stage then reports every shape of both nets connected and none of the 77
unconnected via warnings (PDN-0110) of the old grid. The block has not been routed again with it
in this record.

The ECO stage
-------------

``flow/eco.tcl`` repairs slew, capacitance, setup and hold on the extracted routed block, puts a
diode beside each gate pin that breaks an antenna rule, and routes the changed nets again. Its
functional round on this block put in 1,670 diodes, repaired 1,700 hold endpoints with 1,604
buffers and changed 4,844 instances in all, so 7,845 nets were to be routed again. The detailed
router began again at 58,029 violations and stopped ten minutes in::

    [ERROR DRT-1231] Pin u_queue_manager.counters\[22\]$_DFFE_PN0P_/RESET_B does not have access point

So the final database comes from the detailed route, and the ECO is a target of its own.

Our own checks
--------------

``make signoff`` ran them after the sign-off run, on the same final database, netlist and SPEF
(``scripts/signoff_all.sh``): 5 passed, 4 failed, the sign-off run among the failures.

==========  ======  =================================================================================
check       result  figures
==========  ======  =================================================================================
ir_sources  PASS    36 met5 strap ends on the outline, as in ``signoff/utx.toml``
scan_shift  PASS    12 of 12: each of the 8 chains returns its pattern after exactly its length, and
                    ``laser_en`` is low through shift and capture (design review R10); 680 s
xprop       FAIL    7 of 8: every control and data output known after reset; ``scan_out`` unknown
                    (942 bits over 157 samples), since the chains end on flops without reset
floorplan   PASS    48.2% of the L core routed (46.3% placed), 8 chains, mean scan hop 22.9 um,
                    signals on met1 to met4
clock_tree  FAIL    30 of 33: register skew 1.229 ns on ``clk_line`` at ss (0.640 allowed, 5% of the
                    period), 0.736 ns at ff, 1.072 ns on ``clk_client`` at ss; each staging SRAM's
                    ``clk1`` within +0.128 ns of its capture registers' mean (0.300 allowed)
cells       PASS    45,878 synthesized; 61,183 in the final netlist, 44,712 without buffers and ties
                    (the count reports against 36,000 and does not fail)
mux4        FAIL    5 of 7: one level -1.340 ns (625 of 1,967 endpoints below 5%), two levels
                    -1.428 ns (44 of 191 below 8%); the mux4 bins keep at least 49.2% free sites
==========  ======  =================================================================================

The mux4 and skew figures rest on the final stage's nominal OpenRCX extraction.
