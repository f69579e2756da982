# Detailed route on met1 to met4; antennas are counted here
source [file join [file dirname [info script]] common.tcl]
load_stage 5_1_global_route
set_routing_layers -signal met1-met4 -clock met1-met4

detailed_route -output_drc [file join $build logs detail_route_drc.rpt] -droute_end_iter 64 -verbose 1

# Antennas counted, not repaired (flow/global_route.tcl says why)
check_antennas

save_stage 5_2_detail_route
