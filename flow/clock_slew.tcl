# Clock pins over 0.22 ns at ss on a global route's estimate, which is about 150 ps at tt for a
# wire-bound slew (runs/route_repair.rst), get a clock buffer in front of each far group, and the
# leaf nets still over it a larger driver. The global route's estimate ranked the routed block's
# eleven slowest clock pins first, where the tree builder's placement estimate could not. The
# global route stage then routes the block afresh: repair after an incremental route round these
# edits stopped with EST-0104 (inconsistent parasitics state), and a second global route in the
# same session left a thousand nets without routes.
source [file join [file dirname [info script]] eco_common.tcl]
load_stage 4_3_shift_hold
source [file join [file dirname [info script]] corner_rc.tcl]
set_corner_parasitics
set ::clock_tree_built 1
read_constraints
check_constrained
dont_use_cells
set_dont_use [get_lib_cells */sky130_fd_sc_hd__dlxtn_*]
set_propagated_clock [all_clocks]

# the global route stage's settings
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -congestion_iterations 15 -allow_congestion -congestion_report_file [file join $build logs clock_slew_congestion.rpt]
estimate_parasitics -global_routing

source [file join [file dirname [info script]] clock_split.tcl]
report_clock_pin_slews "at global route" 30
global_route -start_incremental -congestion_iterations 2 -allow_congestion
split_slow_clock_nets 0.22 150
set leaf_clock_nets [dict filter [eco_clock_nets] script {name net} {
  set clock_pins 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_clock_tree_master [[[$iterm getInst] getMaster] getName]]} { incr clock_pins }
  }
  expr {$clock_pins > 0}
}]
eco_clock_slew_upsize $leaf_clock_nets 0.22 3
detailed_placement
global_route -end_incremental -congestion_iterations 2 -allow_congestion -congestion_report_file [file join $build logs clock_slew_split.rpt]
estimate_parasitics -global_routing
report_clock_pin_slews "after the clock buffers" 30

# The new buffers' nets have wires only now: on R1's placement a clkbuf_8 of the split drove 15
# ring registers at 0.253 ns.
global_route -start_incremental -congestion_iterations 2 -allow_congestion
eco_clock_slew_upsize [dict filter [eco_clock_nets] script {name net} { string match clock_split_* $name }] 0.22 3
detailed_placement
global_route -end_incremental -congestion_iterations 2 -allow_congestion -congestion_report_file [file join $build logs clock_slew_sizing.rpt]
estimate_parasitics -global_routing
report_clock_pin_slews "after sizing the new buffers" 30

# Long wires to far tree cells move off the leaf nets that are still slow at the largest driver.
global_route -start_incremental -congestion_iterations 2 -allow_congestion
isolate_far_tree_loads 0.22 150
detailed_placement
global_route -end_incremental -congestion_iterations 2 -allow_congestion -congestion_report_file [file join $build logs clock_slew_isolate.rpt]
estimate_parasitics -global_routing
report_clock_pin_slews "after isolating far tree cells" 30

# Latency trim once more, on the global route's estimate. The clock stage's splits and sizing came
# after the tree stage's trim, and run R2's routed block read a register skew of 0.735 ns on clk_line
# and 0.727 ns on clk_client at ss (5% of the periods is 0.640 and 0.600 ns): its earliest leaves,
# clknet_leaf_4xx_clk_line_regs, arrived at about 4.23 ns and the gated leaves at about 4.97 ns
# (runs/run_r2.rst). The trim's own names go on from the tree stage's.
source [file join [file dirname [info script]] clock_gates.tcl]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clock_trim_([0-9]+)_buffer$} [$inst getName] -> index] && $index > $::trim_count} { set ::trim_count $index }
}
report_clock_skew
global_route -start_incremental -congestion_iterations 2 -allow_congestion
balance_clock_trees 0.22
detailed_placement
global_route -end_incremental -congestion_iterations 2 -allow_congestion -congestion_report_file [file join $build logs clock_slew_trim.rpt]
estimate_parasitics -global_routing
global_route -start_incremental -congestion_iterations 2 -allow_congestion
balance_clock_trees 0.22
detailed_placement
global_route -end_incremental -congestion_iterations 2 -allow_congestion -congestion_report_file [file join $build logs clock_slew_trim2.rpt]
estimate_parasitics -global_routing
report_clock_skew
report_clock_pin_slews "after the latency trim" 30
check_placement -verbose

save_stage 4_4_clock_slew
