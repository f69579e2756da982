# Global route, the repair that its parasitics call for, and antenna repair
source [file join [file dirname [info script]] common.tcl]
load_stage 4_3_shift_hold
set_parasitics
set ::clock_tree_built 1
read_constraints
check_constrained
dont_use_cells
set_dont_use [get_lib_cells */sky130_fd_sc_hd__dlxtn_*]
source [file join [file dirname [info script]] scan_timing.tcl]
free_scan_ports

# Signals and clocks stay on met1 to met4; met5 carries the supply straps. The clock trees keep to
# met3 and met4, as the placement estimate assumes; met1 and met2 have over five times the resistance.
set_routing_layers -signal met1-met4 -clock met3-met4
# Capacity held back per layer. With 0.15 on met1 and met2 the global route of the trial left 352
# overflows and the detailed router 19,749 violations where the overflow had been, so the global
# router gets the capacity that the detailed router can use (runs/routing.rst).
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.1

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# Fifteen rounds at most; what overflow is left is reported here.
global_route -congestion_iterations 15 -allow_congestion -congestion_report_file [file join $build logs global_route_congestion.rpt] -verbose

estimate_parasitics -global_routing
report_stage_timing
foreach corner {slow fast} {
  puts "worst hold paths at $corner:"
  report_checks -path_delay min -scenes $corner -format end -group_path_count 3
}

# Timing is only reported here. Repair on global-route parasitics reroutes each changed net in the
# congested grid: repair_timing -setup had not finished its first round over 777 endpoints after
# 20 minutes, nor hold repair over 1,682 in an earlier run. The repair after the tree, on placement
# parasitics, and the ECO on the extracted routed block (flow/eco.tcl) do it instead.

# Antennas are counted here and repaired on the routed block (flow/detail_route.tcl).
check_antennas
check_placement -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 5_1_global_route
