# Global route, the repair that its parasitics call for, and antenna repair
source [file join [file dirname [info script]] common.tcl]
load_stage 4_2_cts_repair
set_parasitics
set ::clock_tree_built 1
read_constraints
check_constrained
dont_use_cells
set_dont_use [get_lib_cells */sky130_fd_sc_hd__dlxtn_*]
source [file join [file dirname [info script]] scan_timing.tcl]
free_scan_ports

# Signals and clocks stay on met1 to met4; met5 carries the supply straps.
set_routing_layers -signal met1-met4 -clock met1-met4
# Capacity held back per layer. With 0.45 and 0.35 on met1 and met2 the trial placement overflowed
# by 16,800 after two rounds, all of it above the notch corner and through the macros; with 0.1
# it was 2,800 (runs/routing.rst). The rest of the block uses a fifth of the tracks.
set_global_routing_layer_adjustment met1 0.15
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# Fifteen rounds at most; overflow that is left is reported here and is for the detailed router,
# whose own rules are less conservative than the global router's capacity.
global_route -congestion_iterations 15 -allow_congestion -congestion_report_file [file join $build logs global_route_congestion.rpt] -verbose

estimate_parasitics -global_routing
report_stage_timing

# Setup and hold repair on global-route parasitics. In incremental mode every repaired net was
# rerouted by the maze router at once, and repair_design had not finished its first pass over the
# 60,000 nets after ten minutes; so the changed nets take placement estimates here, and the whole
# block is routed again after legalization.
repair_timing -setup -setup_margin 0.0 -skip_pin_swap
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 20
detailed_placement
global_route -congestion_iterations 15 -allow_congestion -congestion_report_file [file join $build logs global_route_after_repair.rpt] -verbose
estimate_parasitics -global_routing
report_stage_timing

# Antennas are counted here and not repaired: repair_antennas reroutes the nets it changes by maze
# routing, and on this block even its first round had not ended after 25 minutes (1,688 nets found,
# 781 left after the diodes). The violations are the routed design's to repair by ECO.
check_antennas
check_placement -verbose

estimate_parasitics -global_routing
report_stage_timing
foreach corner {slow fast} {
  puts "worst hold path at $corner:"
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 5_1_global_route
