# Detailed route of the ECO database from its new global route, then antenna rounds in the same
# session. KIT_ECO_ROUTE_FROM and KIT_ECO_ROUTE_TO name the input and output stages: the route after
# the global route stage (7_4_kit_global_route to 7_5_kit_route, the default) and the incremental
# route after the post-route repair (7_6_kit_post_repair to 7_7_kit_post_route).
foreach {variable default} {KIT_ECO_ROUTE_FROM 7_4_kit_global_route KIT_ECO_ROUTE_TO 7_5_kit_route} {
  if {![info exists ::env($variable)]} { set ::env($variable) $default }
}
set output $::env(KIT_ECO_ROUTE_TO)

# The router keeps the markers of a detailed route that stopped, and a second detailed_route in
# the same session starts from them and never clears them (run R1's post-route stage: the 165
# markers of a route that stopped on DRT-1231 stayed through 64 iterations and two more routes).
# So this session only starts the route sessions, and a route that stops starts again in a new one.
if {![info exists ::env(KIT_ECO_ROUTE_INPUT)]} {
  set sessions 3
  set ::env(KIT_ECO_ROUTE_INPUT) $::env(KIT_ECO_ROUTE_FROM)
  for {set session 1} {1} {incr session} {
    set failed [catch {exec openroad -exit -no_init -threads [ord::thread_count] [file normalize [info script]] >@ stdout 2>@ stderr} message options]
    if {!$failed} { break }
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code end] ni {3 4}} { error "kit update: route session $session failed" }
    if {$session == $sessions} { error "kit update: no clean route in $sessions route sessions" }
    set ::env(KIT_ECO_ROUTE_INPUT) ${output}_[expr {[lindex $code end] == 3 ? "restart" : "mend"}]
  }
  exit 0
}
source [file join [file dirname [info script]] kit_eco_common.tcl]
load_stage $::env(KIT_ECO_ROUTE_INPUT)
kit_parasitics
kit_dont_use
set_routing_layers -signal met1-met4 -clock met3-met4
set frozen [frozen_placements]
# A session after a main route that left violations routes the nets that they named globally again,
# with every other wire in place, and stops on a guide of theirs over a macro core.
if {[string match *_mend $::env(KIT_ECO_ROUTE_INPUT)]} {
  source [file join [file dirname [info script]] .. flow eco_guides.tcl]
  eco_constraints func
  eco_route_unrouted kit_eco_${output}_mend
}

# The router names a block pin PIN/NAME.
proc pin_net {name} {
  if {[string match PIN/* $name]} {
    set bterm [[ord::get_db_block] findBTerm [string range $name 4 end]]
    if {$bterm eq "NULL"} { error "kit update: pin $name not found" }
    return [$bterm getNet]
  }
  return [[find_pin $name] getNet]
}

# Detailed route. Returns the pins of a stop on DRT-1231, or nothing once the route is clean; any
# violation left fails the stage.
proc route {tag iterations} {
  set drc_report [file join $::build logs kit_eco_${tag}_drc.rpt]
  set log [file join $::build logs kit_eco_${tag}_router.log]
  utl::teeFileBegin $log
  set failed [catch {
    detailed_route -output_drc $drc_report -drc_report_iter_step 4 -droute_end_iter $iterations -verbose 1
  } message]
  utl::teeFileEnd
  if {$failed} {
    set pins [lsort -unique [lmap {match pin} \
      [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read_text $log]] { set pin }]]
    if {![llength $pins]} { error "kit update: detailed route $tag stopped: $message" }
    puts "kit update: route $tag stopped with DRT-1231 on [join $pins {, }]"
    return $pins
  }
  set violations [drt::detailed_route_num_drvs]
  puts "kit update: route $tag left $violations violations"
  if {$violations != 0 || ([file exists $drc_report] && [file size $drc_report] > 0)} {
    error "kit update: route $tag left $violations violations ($drc_report)"
  }
  return {}
}

# A route can stop on a pin without access point (DRT-1231) on a net that no edit touched, where
# the pin crosses a routing window's edge and its access points lie in the next window. The nets
# that it names lose their wires, and the route starts again in a new session. A main route that
# fails otherwise is saved for its markers, and the stage fails.
# signal and clock nets that the markers of a router's report name (as flow/detail_route.tcl)
proc marker_nets {drc_report} {
  set block [ord::get_db_block]
  set text [read_text $drc_report]
  set nets [dict create]
  set sources 0
  foreach {-> names} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} $text] {
    incr sources
    # names keep their escapes (net:u_unit.bus\[3\]), so they are split as text, not read as a list
    foreach name [regexp -all -inline {\S+} $names] {
      regsub {^[a-z]+:} $name {} name
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets $name $net }
    }
  }
  if {!$sources} { error "kit update: no marker sources read from $drc_report" }
  return $nets
}
# A main route that leaves violations hands the nets that they name, once, to a mend session: they
# lose their wires here and are routed globally again there (run R12's flow route ended on shorts
# of one net that its global route had guided over u_descriptor_0).
if {[catch {route ${output}_main 64} pins]} {
  save_stage ${output}_failed
  puts $pins
  set drc_report [file join $build logs kit_eco_${output}_main_drc.rpt]
  if {![string match *_mend $::env(KIT_ECO_ROUTE_INPUT)] && [drt::detailed_route_num_drvs] > 0 && [file exists $drc_report]} {
    set nets [marker_nets $drc_report]
    if {[dict size $nets]} {
      puts "kit update: [eco_destroy_wires $nets] nets named by the violations lose their wires: [join [dict keys $nets] {, }]"
      save_stage ${output}_mend
      exit 4
    }
  }
  exit 1
}
if {[llength $pins]} {
  set nets [dict create]
  foreach pin $pins {
    set net [pin_net $pin]
    dict set nets [$net getName] $net
  }
  puts "kit update: [eco_destroy_wires $nets] nets at those pins lose their wires, and the route starts again in a new session"
  save_stage ${output}_restart
  exit 3
}
save_stage $output
report_frozen_moves $frozen "after the main route"

# The global route's diodes and jumpers are placed on its own wires, and the detailed router's wires
# differ (280 nets over a rule after the earlier trial's main route). The antenna repair runs on the
# routed wires in the router's own session, as the flow's detailed route stage does, so that the
# router reroutes only the nets that the repair touched. Its legalizer holds only the failing gates
# in place, so the frozen cells are locked while it runs. A round gets 24 iterations, since the
# earlier trial's first diode round stalled between 20 and 64 violations from its 4th iteration to
# its 34th. A round that stops or can't route clean leaves the database of the round before, whose
# antenna misses sign-off then reports.
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
  set nets [check_antennas -report_file [file join $build logs kit_eco_${output}_antennas_$round.rpt]]
  puts "kit update: antenna round $round, $nets nets over a rule"
  if {$nets == 0} { break }
  set failed [catch {
    set locked [lock_unchanged $frozen]
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10 -iterations 1
    unlock $locked
    check_legal
    report_frozen_moves $frozen "after antenna repair $round"
    if {[llength [route ${output}_antenna_$round 24]]} { error "DRT-1231" }
  } message]
  if {$failed} {
    puts "kit update: antenna round $round stopped ($message); the database saved before it stands"
    exit 0
  }
  save_stage $output
}
set nets [check_antennas -report_file [file join $build logs kit_eco_${output}_antennas_final.rpt]]
puts "kit update: $nets nets over an antenna rule after the rounds"
report_frozen_moves $frozen "at the end of the route"
report_frozen_share $frozen
report_design_area
