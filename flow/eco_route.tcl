# Detailed route of the timing ECO, and diodes for what it leaves over an antenna rule

# The router keeps the markers of a detailed route that stopped, and a second detailed_route in
# the same session starts from them and never clears them. On run R1 the 165 markers that the
# first route left when it stopped on DRT-1231 came back unchanged through 64 iterations and two
# more routes. So this session only starts the route sessions, and a route that stops starts
# again in a new one.
if {![info exists ::env(ECO_ROUTE_INPUT)]} {
  set sessions 3
  set ::env(ECO_ROUTE_INPUT) 5_3_eco_repair
  for {set session 1} {1} {incr session} {
    set failed [catch {exec openroad -exit -no_init -threads [ord::thread_count] [file normalize [info script]] >@ stdout 2>@ stderr} message options]
    if {!$failed} { break }
    set status [lindex [dict get $options -errorcode] end]
    if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS" || $status != 3} { error "ECO route: session $session failed" }
    if {$session == $sessions} { error "ECO route: DRT-1231 in each of $sessions sessions" }
    set ::env(ECO_ROUTE_INPUT) eco_route_restart
  }
  exit 0
}

source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] eco_guides.tcl]
source [file join [file dirname [info script]] eco_antenna_buffers.tcl]
set input $::env(ECO_ROUTE_INPUT)
load_stage $input
# The global router takes its clock nets from the constraints, and without them it routed the
# 6,850 clock nets as signals, on met1 and met2 too.
eco_constraints func
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]

set unrouted 0
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
  if {[llength [$net getGuides]]} { incr guided }
}
puts "ECO route: $unrouted nets without wires, $guided nets with guides"

# Pins that the router found without access point (DRT-1231), from its own messages
proc eco_access_pins {log} {
  set pins {}
  set file [open $log]
  foreach {-> name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]] { lappend pins $name }
  close $file
  return [lsort -unique $pins]
}

proc eco_pin_net {name} {
  set block [ord::get_db_block]
  # The router names a block pin PIN/NAME.
  if {[string match PIN/* $name]} {
    set bterm [$block findBTerm [string range $name 4 end]]
    if {$bterm eq "NULL"} { error "ECO route: pin $name not found" }
    return [$bterm getNet]
  }
  set split [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} { error "ECO route: instance of $name not found" }
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "ECO route: pin $name not found" }
  return [$iterm getNet]
}

# signal and clock nets
proc eco_signal_nets {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] $net }
  }
  return $nets
}

# Detailed route. Returns the pins of a stop on DRT-1231, or nothing once the route is clean.
proc eco_detailed_route {tag iterations} {
  set log [file join $::build logs eco_${tag}_router.log]
  set drc_report [file join $::build logs eco_${tag}_drc.rpt]
  utl::teeFileBegin $log
  set failed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 4 -droute_end_iter $iterations -verbose 1} message]
  utl::teeFileEnd
  if {$failed} {
    set pins [eco_access_pins $log]
    if {![llength $pins]} { error "ECO route: detailed_route stopped: $message" }
    puts "ECO route $tag: DRT-1231 on [join $pins {, }]"
    return $pins
  }
  set violations [drt::detailed_route_num_drvs]
  puts "ECO route $tag: $violations violations"
  if {$violations != 0 || [file size $drc_report] > 0} { error "ECO route: $violations violations left ($drc_report)" }
  return {}
}

# With ECO_ROUTE_ALL=1 the block is routed again as the flow routes it: every signal and clock wire
# goes, the global route runs afresh with the global route stage's layer settings and its antenna
# repair, and the detailed router starts from those guides. On the closing run the incremental route
# of 924 nets stalled at 2,239 shorts around the FEC. On the new build the whole detailed route from
# the kept guides, whose changed nets came from incremental global routes that allow congestion,
# stalled at 49 to 55 violations from its 5th iteration to its 20th, where the flow's own detailed
# route from a full global route reached 0 in five.
set whole [expr {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)}]
if {$whole} {
  puts "ECO route: [eco_destroy_wires [eco_signal_nets]] signal and clock nets lose their wires"
  # the global route stage's capacity adjustments (flow/global_route.tcl)
  set_global_routing_layer_adjustment met1 0.35
  set_global_routing_layer_adjustment met2 0.3
  set_global_routing_layer_adjustment met3 0.05
  set_global_routing_layer_adjustment met4 0.1
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  global_route -congestion_iterations 15 -allow_congestion -congestion_report_file [file join $build logs eco_route_congestion.rpt] -verbose
  repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only -ratio_margin 30 -iterations 1 -allow_congestion
  repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -ratio_margin 30 -iterations 2 -allow_congestion
  check_antennas -report_file [file join $build logs eco_route_global_antennas.rpt]
  eco_check_macro_guides
  eco_check_placement
}
# A detailed route of a routed block from a new session can stop on a pin without access point
# (DRT-1231), on nets that no edit touched. The pin crosses the edge of a routing window by a few
# nanometres while every access point of it lies in the next window (on R1 the RESET_B pin of
# u_queue_manager.counters[54] reached 55 nm past x = 3091.2 um, a window edge, and its access
# points lay left of it). The nets that it names lose their wires and are routed from their guides.
set pins [eco_detailed_route route 64]
if {[llength $pins]} {
  if {$whole} { error "ECO route: DRT-1231 with every signal wire destroyed" }
  set nets [dict create]
  foreach pin $pins {
    set net [eco_pin_net $pin]
    dict set nets [$net getName] $net
  }
  puts "ECO route: [eco_destroy_wires $nets] nets lose their wires, and the route starts again in a new session"
  save_stage eco_route_restart
  exit 3
}
# The routed block before the antenna rounds, written again at the end
save_stage 5_4_post_route

# Diode rounds for the nets that the new wires take over an antenna rule
set rounds 3
for {set round 1} {1} {incr round} {
  set antennas [eco_antennas route_$round]
  # clock nets take diodes too: jumpers can't lift their met4 wires; a signal pin whose net has
  # diodes enough takes a buffer (flow/eco_antenna_buffers.tcl)
  set pins [dict get $antennas signal]
  set buffered [eco_antenna_buffer_pins $pins]
  set pins [dict remove $pins {*}[dict keys $buffered]]
  dict for {net_name clock_pins} [dict get $antennas clock] {
    foreach pin_name $clock_pins { dict set pins $pin_name $net_name }
  }
  if {![dict size $pins] && ![dict size $buffered]} { break }
  if {$round > $rounds} {
    puts "ECO route: [expr {[dict size $pins] + [dict size $buffered]}] pins still break an antenna rule after $rounds rounds of diodes"
    break
  }
  set snapshot [eco_snapshot]
  global_route -start_incremental -congestion_iterations 2 -allow_congestion
  eco_add_antenna_buffers $buffered route_$round
  eco_add_diodes $pins route_$round
  eco_legalize $snapshot
  puts "ECO route: [eco_destroy_wires [eco_changed_nets $snapshot]] nets lose their wires"
  # Without a file name the router wrote its congestion report under a garbage name in the checkout.
  global_route -end_incremental -congestion_iterations 2 -allow_congestion -congestion_report_file [file join $build logs eco_antenna_${round}_congestion.rpt]
  # A round that can't route clean, or whose guides cross a macro core after the global route
  # without -start_incremental (flow/eco_guides.tcl), leaves the database of the round before,
  # whose antenna misses sign-off then reports.
  # A diode round routes a few hundred nets, and one that has not converged in 24 iterations is let go.
  if {[catch {eco_route_unrouted eco_antenna_$round} message] || [catch {eco_detailed_route antenna_$round 24} message] || [llength $message]} {
    puts "ECO route: antenna round $round stopped ($message); the database saved before it stands"
    exit 0
  }
  save_stage 5_4_post_route
}

set antennas [eco_antennas final]
report_design_area
