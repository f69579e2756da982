# Detailed route on met1 to met4, then antenna rounds on the routed wires in the same session
source [file join [file dirname [info script]] common.tcl]
load_stage 5_1_global_route
set_routing_layers -signal met1-met4 -clock met3-met4

proc route_until_clean {tag} {
  set drc_report [file join $::build logs ${tag}_drc.rpt]
  detailed_route -output_drc $drc_report -drc_report_iter_step 4 -droute_end_iter 64 -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "detail route $tag: $violations violations"
  if {$violations != 0} { error "detail route $tag: $violations violations left ($drc_report)" }
}

route_until_clean detail_route
save_stage 5_2_detail_route_first

# The global route's diodes and jumpers are placed on its own wires; the detailed router's wires
# differ, and sign-off's antenna check of the release run of commit 3de2cf8 found 409 nets over a
# rule on the routed block (met3 side area on 256 of 466 pins, up to 13.7 times the limit). The
# stock flow repairs them here, in the router's own session, where the router keeps its state and
# reroutes only the nets that the repair touched. (An earlier trial from a new session began again
# at 61,427 violations on 1,942 nets and was stopped; runs/routing.rst.) Five rounds at most, as
# in the stock flow, since three left 5 nets on run R1 (runs/route_repair.rst). What is left is
# counted and reported, and sign-off's antenna check judges it.
set rounds 5
for {set round 1} {$round <= $rounds} {incr round} {
  set report [file join $build logs detail_route_antennas_$round.rpt]
  set nets [check_antennas -report_file $report]
  puts "detail route antenna round $round: $nets nets over a rule"
  if {$nets == 0} { break }
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10 -iterations 1
  check_placement -verbose
  route_until_clean detail_route_antenna_$round
}
set nets [check_antennas -report_file [file join $build logs detail_route_antennas_final.rpt]]
puts "detail route: $nets nets over an antenna rule after the rounds"
report_design_area

save_stage 5_2_detail_route
