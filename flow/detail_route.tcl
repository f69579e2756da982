# Detailed route on met1 to met4, then antenna repair with diodes and an incremental route
source [file join [file dirname [info script]] common.tcl]
load_stage 5_1_global_route
set_routing_layers -signal met1-met4 -clock met3-met4

set drc_report [file join $build logs detail_route_drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
save_stage 5_2_detail_route_first

# Antenna repair after global route rerouted every changed net by maze routing (over 25 minutes a
# round here), so the diodes go in on the routed block, each round followed by the router.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 20
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  incr rounds
}
check_antennas
puts "antenna rounds: $rounds"

save_stage 5_2_detail_route
