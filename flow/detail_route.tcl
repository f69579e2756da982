# Detailed route on met1 to met4, with antenna repair until the checker is clean
source [file join [file dirname [info script]] common.tcl]
load_stage 5_1_global_route
set_routing_layers -signal met1-met4 -clock met1-met4

detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
  -output_drc [file join $build logs detail_route_drc.rpt] -droute_end_iter 64 -verbose 1

# A diode added here changes the placement under routed wires: one more round.
for {set round 1} {$round <= 1} {incr round} {
  set violations [check_antennas]
  if {$violations == 0} { break }
  puts "antenna round $round: $violations nets"
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin 10
  detailed_placement
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc [file join $build logs detail_route_drc_$round.rpt] -droute_end_iter 64 -verbose 1
}
check_antennas

save_stage 5_2_detail_route
