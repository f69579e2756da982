# Detailed route on met1 to met4, then antenna rounds on the routed wires in the same session
#
# The global route allows congestion, and where a channel beside an SRAM is full it can guide a net
# over the macro's core, which closes met1 and met2 to wires from outside. On run R12 the global
# route guided 18 nets over the cores of the descriptor and staging SRAMs; the detailed router
# routed 17 of them round the macros and ended after 64 iterations with 4 shorts of one net,
# net27753, with u_descriptor_0's obstruction on met1. A router that stopped keeps its markers in a
# second detailed_route of the same session (flow/eco_route.tcl), so this session only starts the
# route sessions: when the first route leaves violations, its database is saved, and a second session
# takes the wires off the nets that the violations name, routes them globally again with every other
# wire in place (flow/eco_guides.tcl; it stops on a guide over a macro core), and routes them in detail.
if {![info exists ::env(DETAIL_ROUTE_PART)]} {
  set ::env(DETAIL_ROUTE_PART) route
  set failed [catch {exec openroad -exit -no_init -threads [ord::thread_count] [file normalize [info script]] >@ stdout 2>@ stderr} message options]
  if {$failed} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code end] != 3} { error "detail route: route session failed" }
    set ::env(DETAIL_ROUTE_PART) mend
    if {[catch {exec openroad -exit -no_init -threads [ord::thread_count] [file normalize [info script]] >@ stdout 2>@ stderr}]} {
      error "detail route: mend session failed"
    }
  }
  exit 0
}

source [file join [file dirname [info script]] common.tcl]
set part $::env(DETAIL_ROUTE_PART)
set mend_nets_file [file join $build logs detail_route_mend_nets.txt]

proc route_until_clean {tag} {
  set drc_report [file join $::build logs ${tag}_drc.rpt]
  detailed_route -output_drc $drc_report -drc_report_iter_step 4 -droute_end_iter 64 -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "detail route $tag: $violations violations"
  if {$violations != 0} { error "detail route $tag: $violations violations left ($drc_report)" }
}

# signal and clock nets that the markers of a router's report name
proc marker_nets {drc_report} {
  set block [ord::get_db_block]
  set channel [open $drc_report]
  set text [read $channel]
  close $channel
  set nets [dict create]
  set sources 0
  foreach {-> names} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} $text] {
    incr sources
    # names keep their escapes (net:u_unit.bus\[3\]), so they are split as text, not read as a list
    foreach name [regexp -all -inline {\S+} $names] {
      # a source carries its kind ahead of its name (net:NAME)
      regsub {^[a-z]+:} $name {} name
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets $name $net }
    }
  }
  if {!$sources} { error "detail route: no marker sources read from $drc_report" }
  return $nets
}

if {$part eq "route"} {
  load_stage 5_1_global_route
  set_routing_layers -signal met1-met4 -clock met3-met4
  set drc_report [file join $build logs detail_route_drc.rpt]
  detailed_route -output_drc $drc_report -drc_report_iter_step 4 -droute_end_iter 64 -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "detail route: $violations violations"
  if {$violations != 0} {
    set nets [marker_nets $drc_report]
    if {![dict size $nets]} { error "detail route: $violations violations and no signal net named in $drc_report" }
    set channel [open $mend_nets_file w]
    puts $channel [join [dict keys $nets] \n]
    close $channel
    puts "detail route: $violations violations on [dict size $nets] nets: [join [dict keys $nets] {, }]"
    save_stage 5_2_detail_route_violations
    exit 3
  }
} else {
  source [file join [file dirname [info script]] eco_common.tcl]
  source [file join [file dirname [info script]] eco_guides.tcl]
  load_stage 5_2_detail_route_violations
  # the global router takes the clock nets from the constraints
  eco_constraints func
  set_routing_layers -signal met1-met4 -clock met3-met4
  set channel [open $mend_nets_file]
  set names [split [string trim [read $channel]] \n]
  close $channel
  set nets [dict create]
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "detail route: net $name not found" }
    dict set nets $name $net
  }
  puts "detail route: [eco_destroy_wires $nets] nets lose their wires: [join $names {, }]"
  eco_route_unrouted detail_route_mend
  route_until_clean detail_route_mend
}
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
