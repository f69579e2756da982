# Global route, the repair that its parasitics call for, and antenna repair
# eco_common.tcl brings common.tcl and the switch to the shift constraints
source [file join [file dirname [info script]] eco_common.tcl]
load_stage 4_4_clock_slew
source [file join [file dirname [info script]] corner_rc.tcl]
set_corner_parasitics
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
# router gets the capacity that the detailed router can use (runs/routing.rst). What overflow is
# left falls on met3 (541 of 644), and the router's violations never did, so met3 gives up 5%.
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.1

# Guides over an SRAM's core are listed at the end of the stage. On run R12 the global route guided
# 18 nets over the cores of the descriptor and staging RAMs (73 guides on met1 to met4), and the
# detailed router, held to net27753's met1 and met2 guides 140 um into u_descriptor_0, ended with
# 4 shorts against the macro's obstruction after 64 iterations. The cores are taken 25 um inside
# the outline, as the ECO stages take them (flow/eco_guides.tcl).
source [file join [file dirname [info script]] eco_guides.tcl]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# Fifteen rounds at most; what overflow is left is reported here.
global_route -congestion_iterations 15 -allow_congestion -congestion_report_file [file join $build logs global_route_congestion.rpt] -verbose

estimate_parasitics -global_routing
report_stage_timing
foreach corner {slow fast} {
  puts "worst hold paths at $corner:"
  report_checks -path_delay min -scenes $corner -format end -group_path_count 3
}

# Repair on global-route parasitics: slew and capacitance, then setup and hold in the functional
# mode, each followed by legalization and a global route of the nets that it changed. Every
# global_route call resets the router to 50 rounds with no congestion allowed, and with a few
# overflows left the incremental routes then spent their time ripping up (runs/placement.rst).
# Slew and capacitance with a margin of 25% and 20%: at 10% the routed block of the release run
# (commit 3de2cf8) had 41 pins over sign-off's slew limit at ss (worst 10% over) and 7 over their
# capacitance limit, since the routed wires are longer than the global route's estimate.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_design -slew_margin 25 -cap_margin 20
global_route -start_incremental -congestion_iterations 2 -allow_congestion
detailed_placement
global_route -end_incremental -congestion_iterations 2 -allow_congestion -congestion_report_file [file join $build logs global_route_repair_design.rpt]

estimate_parasitics -global_routing
source [file join [file dirname [info script]] mux4_margin.tcl]
set_mux4_margins slow
set_fec_margins
# No gate cloning, as in the post-route stage. On run R10 a clone move put clone27894 1,370 um from
# its driver, an xnor2_4 that then drove 0.51 pF with 5.4 ns of slew, and took clk_client from
# -0.893 ns to -5.312 ns in the second repair below; the post-route repair left -2.842 ns.
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05 -max_buffer_percent 10 -skip_pin_swap -skip_gate_cloning -max_passes 4 -verbose
global_route -start_incremental -congestion_iterations 2 -allow_congestion
detailed_placement
global_route -end_incremental -congestion_iterations 2 -allow_congestion -congestion_report_file [file join $build logs global_route_repair_timing.rpt]

# Diodes and layer jumpers where the global route breaks an antenna rule, so that the detailed router sees them
# Jumpers lift wires to a higher layer on every net first, and diodes follow on the rest. Clock nets
# keep their diodes: with the diodes taken off them, 408 clock nets broke the rule (of 533 in all),
# and jumpers can't lift a clock wire above met4. At a ratio margin of 10 the routed block of the
# closing run still broke the rule on 453 nets, so the margin is 30.
repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only -ratio_margin 30 -iterations 1 -allow_congestion
repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -ratio_margin 30 -iterations 2 -allow_congestion
check_antennas -report_file [file join $build logs global_route_antennas.rpt]

# The diodes load their nets: on the flow's build they took the line clock from +0.056 ns to
# -0.972 ns and left 298 slew misses, so the repair runs once more after them.
estimate_parasitics -global_routing
repair_design -slew_margin 25 -cap_margin 20
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05 -max_buffer_percent 10 -skip_pin_swap -skip_gate_cloning -max_passes 4 -verbose
global_route -start_incremental -congestion_iterations 2 -allow_congestion
detailed_placement
global_route -end_incremental -congestion_iterations 2 -allow_congestion -congestion_report_file [file join $build logs global_route_final.rpt]

estimate_parasitics -global_routing
clear_mux4_margins
report_stage_timing
foreach corner {slow fast} {
  puts "worst hold paths at $corner after repair:"
  report_checks -path_delay min -scenes $corner -format end -group_path_count 3
}
check_placement -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Hold in the scan shift mode on the global route's parasitics. The shift-mode hold repair after the
# tree works on placement estimates, and sign-off of the release run (commit 3de2cf8) read -0.012 ns
# at ff on two scan hops into u_pcs.elastic_head1[43]. The margin covers the change from the global
# route's wires to the routed ones.
eco_switch_to_shift
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts "worst shift hold paths at $corner before repair:"
  report_checks -path_delay min -scenes $corner -format end -group_path_count 3
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 5 -verbose
global_route -start_incremental -congestion_iterations 2 -allow_congestion
detailed_placement
global_route -end_incremental -congestion_iterations 2 -allow_congestion -congestion_report_file [file join $build logs global_route_shift_hold.rpt]
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts "worst shift hold paths at $corner after repair:"
  report_checks -path_delay min -scenes $corner -format end -group_path_count 3
}
check_placement -verbose
report_design_area
set crossing [macro_core_guides]
puts "global route: [llength $crossing] guides of [llength [lsort -unique [lmap entry $crossing {lindex $entry 0}]]] nets over a macro core"
foreach entry [lsort -unique $crossing] { puts "  [join $entry { }]" }

save_stage 5_1_global_route
