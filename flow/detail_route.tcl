# Detailed route on met1 to met4; antennas are counted here and repaired in the ECO
source [file join [file dirname [info script]] common.tcl]
load_stage 5_1_global_route
set_routing_layers -signal met1-met4 -clock met3-met4

detailed_route -output_drc [file join $build logs detail_route_drc.rpt] -droute_end_iter 64 -verbose 1

# repair_antennas on the routed block put 1,942 nets back through the global router, and the
# detailed router then began again at 61,427 violations; the ECO puts a diode at each failing pin
# and routes only those nets again (flow/eco.tcl).
check_antennas

save_stage 5_2_detail_route
