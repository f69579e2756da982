# Closing ECO on the routed block after the antenna ECO: the last setup misses closed by sizing and
# clock skew, and the slew of diodes that have a buffer of their own, on the block's own extraction
# at both corners with the rules that sign-off uses; then a route of what changed and an antenna check.
#
# On run R10 sign-off's extraction of the final block read two groups of setup misses at ss:
#   * u_axis_ingress.skid_read to beat_byte_count[2..4], -0.611 ns. The byte-count logic sits at the
#     left edge and the count registers at the top right, 2.7 mm of wire. The post-route stage had
#     split that net with two buffers and read +0.790 ns with its new nets estimated.
#   * u_grant_scheduler.divide4_quotient[0] to report_values, -0.126 ns, 27 endpoints: the REPORT
#     threshold compare, a ripple of twelve maj3_4 cells, 8.3 ns.
# repair_timing on this extraction could not close them: with the routed block's guides loaded its
# rebuffering stopped on RSZ-0074, and with new guides it found no buffered tree (RSZ-0075), and it
# estimates every net that it touches from a wire-load model, since the extraction is no estimate.
# So this stage sizes and skews by itself, timing each change on the extraction:
#   * Sizing. Each cell on the worst path to a missing endpoint tries the larger drives of its own
#     function, and keeps the one that gains most at that endpoint, if the design's worst setup
#     slack at ss does not drop and the hold slack through the cell at ff stays above the margin.
#     The ingress paths end in buf_6 cells that the post-route stage put on the long net, driving
#     160 to 264 fF each, 0.6 to 1.0 ns a stage.
#   * Clock skew. A launch register whose endpoint still misses gets its leaf buffer's trim stage
#     (a clkbuf_1 that the clock stage put ahead of the leaf for the register spread) bypassed:
#     the leaf buffer takes the trim's input net, and every register of the leaf clocks one stage
#     earlier. The trim stage stays placed on its input net, driving its own net with no load.
#     The REPORT compare's launch registers, divide4_quotient and report_thresholds, share
#     one leaf behind one trim stage, and have setup slack to spare on the paths into them (3.486 ns
#     for divide4_quotient[0]) and hold slack on the paths out (0.487 ns at ff). A capture register
#     that still misses takes clkbuf_1 stages ahead of its clock pin. Each change keeps the clock's
#     register arrivals within our 5% skew limit, and each register's hold slack at ff and setup
#     slack on its other side. Moving the three launch registers' own clock pins onto the trim's
#     output instead loaded that clkbuf_1 to 0.342 ns of slew at them and gained 0.19 ns, not 0.30.
#
# The post-route stage's slew repair had also given groups of antenna diodes a buffer of their own
# (repair_design counts diodes as loads): wire28997, a clkbuf_2, drove eleven diodes 1.27 mm away,
# and sign-off read 1.826 ns of slew at them and 213.1 fF on the buffer. Such a buffer whose slew or
# capacitance at ss is not at least 30% below the limit takes the smallest larger drive of its own
# function that brings both there. The margin is wide because the route below redraws the whole
# net: on R10's antenna ECO database the new route of wire28997's net carried 286 fF of wire, the
# old one 202 fF.
#
# The stage destroys no instance and no net. repair_antennas names each new diode ANTENNA_<n> from
# a counter that starts at the lowest free number and then counts up without looking, and
# dbInst::create returns null on a name in use. Diodes taken out of the middle of that sequence
# therefore crash the next diode round that needs more names than the gap holds, such as the
# kit-update ECO's global route (SIGSEGV in setDiodeLoc at dbInst::getBBox).
#
# CLOSING_INPUT names the stage that this one mends, CLOSING_OUTPUT the stage that it writes.
# CLOSING_KIT=1 runs it on the kit-update ECO's routed database: the kit update's RC and extraction
# rules, its banned cells kept out of the sizing, and its own names.
set closing_kit [expr {[info exists ::env(CLOSING_KIT)] && $::env(CLOSING_KIT)}]
if {$closing_kit} {
  # it reads the flow's eco_common.tcl itself
  source [file join [file dirname [info script]] .. eco kit_eco_common.tcl]
} else {
  source [file join [file dirname [info script]] eco_common.tcl]
}
source [file join [file dirname [info script]] eco_guides.tcl]
source [file join [file dirname [info script]] eco_antenna_buffers.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]
set input $::env(CLOSING_INPUT)
set output $::env(CLOSING_OUTPUT)
set tag [string map {. _} $output]
load_stage $input
if {$closing_kit} { kit_parasitics } else { set_parasitics }
eco_constraints func
read_constraints [file normalize [file join [file dirname [info script]] .. constraints utx_func_scan_inputs.sdc]]
set_routing_layers -signal met1-met4 -clock met3-met4
if {$closing_kit} { read_kit_spefs $input } else { eco_read_spefs $input }
set block [ord::get_db_block]

eco_report_timing "${tag} before"
eco_report_electrical "${tag}_before"
set snapshot [eco_snapshot]
set clock_nets [eco_clock_nets]

if {$closing_kit} {
  kit_dont_use
} else {
  dont_use_cells
  set_dont_use [get_lib_cells */sky130_fd_sc_hd__dlxtn_*]
}
proc larger_masters {master} {
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> base drive]} { return {} }
  set found {}
  foreach cell [get_lib_cells -quiet */${base}_*] {
    set name [get_name $cell]
    if {![regexp {_([0-9]+)$} $name -> other] || $other <= $drive || [get_property $cell dont_use]} { continue }
    lappend found [list $other $name]
  }
  return [lmap item [lsort -unique -integer -index 0 $found] { lindex $item 1 }]
}

# worst slew and capacitance check on a net at ss: {check pin value limit} of each kind
proc net_limits {net} {
  set found {}
  foreach check {max_slew max_capacitance} {
    set text [sta::redirect_string_begin; report_check_types -$check -scenes slow -net [get_nets [$net getName]] -max_count 1 -digits 3; sta::redirect_string_end]
    foreach line [split $text \n] {
      if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+} $line -> pin limit value]} { lappend found [list $check $pin $value $limit] }
    }
  }
  if {[llength $found] != 2} { error "closing ECO: no slew or capacitance check found on [$net getName]" }
  return $found
}
proc within_limits {checks margin} {
  foreach check $checks {
    lassign $check kind pin value limit
    if {$value > (1.0 - $margin) * $limit} { return 0 }
  }
  return 1
}
proc limits_text {checks} {
  join [lmap check $checks { lassign $check kind pin value limit; format "%s %s %s (limit %s)" $kind $pin $value $limit }] ", "
}

# Diode buffers near the slew or capacitance limit. They are sized first, so that the setup moves
# time their new input pins.
set closing_electrical_margin 0.30
set diode_sized [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} { continue }
  set driver ""
  set loads 0
  set diodes 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match sky130_fd_sc_hd__diode_* [[[$iterm getInst] getMaster] getName]]} {
      incr diodes
    } else {
      incr loads
    }
  }
  if {$driver eq "" || $loads || !$diodes} { continue }
  set buffer [$driver getInst]
  set original [[$buffer getMaster] getName]
  if {![regexp {__(clk)?buf_} $original] || [dict exists $clock_nets [$net getName]]} { continue }
  set checks [net_limits $net]
  if {[within_limits $checks $closing_electrical_margin]} {
    puts "closing ECO: [$buffer getName] ($original) drives $diodes diodes and nothing else, within the limits: [limits_text $checks]"
    continue
  }
  set best ""
  foreach master [larger_masters $original] {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    set checks [net_limits $net]
    if {[within_limits $checks $closing_electrical_margin]} { set best $master; break }
  }
  if {$best eq ""} {
    $buffer swapMaster [[ord::get_db] findMaster $original]
    puts "closing ECO: [$buffer getName] ($original) drives $diodes diodes and nothing else, and no larger drive keeps them within the limits"
    continue
  }
  dict set diode_sized [$buffer getName] [list $original $best]
  puts "closing ECO: [$buffer getName] drives $diodes diodes and nothing else: $original -> $best, [limits_text $checks]"
}
puts "closing ECO: [dict size $diode_sized] diode buffers sized up"

# setup margin at ss that the moves aim for; hold margin at ff that they keep
set closing_setup_margin 0.10
set closing_hold_margin 0.10
# register skew limit of each clock, 5% of the period, less a guard for the routes that change
set closing_skew_pct 5.0
set closing_skew_guard 0.05
# highest slew at ss of a net that a register's clock pin may move onto
set closing_clock_slew 0.25
# a clkbuf_1 stage ahead of one clock pin, at ss and at ff, from run R10's trim stages (0.16 to
# 0.34 ns at ss); the low figure counts for setup, the high one for skew and hold
set closing_stage_low 0.16
set closing_stage_high 0.34
set closing_stage_high_fast 0.16
set closing_stage_limit 2

proc ns {seconds} { expr {$seconds * 1e9} }

# rising clock arrival at a pin, {slow {early late} fast {early late}} in ns
proc clock_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner name mark]} continue
      if {$name ne $clock || $mark ne "^"} continue
      dict set found $corner $side [ns [$path arrival]]
    }
    $paths finish
  }
  foreach corner {slow fast} {
    if {![dict exists $found $corner min] || ![dict exists $found $corner max]} { error "closing ECO: no $clock arrival at [get_full_name $pin] ($corner)" }
  }
  return $found
}
proc mid_arrival {arrival corner} { expr {([dict get $arrival $corner min] + [dict get $arrival $corner max]) / 2.0} }

# earliest and latest register arrival of a clock at each corner, as our clock-tree report takes it
proc register_window {clock} {
  set window [dict create]
  foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
    # flops only: our report keeps the SRAM clock pins apart
    if {[get_property $pin lib_pin_name] ne "CLK"} { continue }
    set arrival [clock_arrival $pin $clock]
    foreach corner {slow fast} {
      set time [mid_arrival $arrival $corner]
      if {![dict exists $window $corner]} { dict set window $corner [list $time $time]; continue }
      lassign [dict get $window $corner] low high
      dict set window $corner [list [expr {min($low, $time)}] [expr {max($high, $time)}]]
    }
  }
  return $window
}

proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return 1e3 }
  return [get_property [lindex $paths 0] slack]
}

proc clock_pin_of {inst} {
  set pin [get_pins -quiet [get_full_name $inst]/CLK]
  if {$pin eq ""} { error "closing ECO: [get_full_name $inst] has no CLK pin" }
  return $pin
}
# a pin's worst slew over both corners, that of ss, in ns (the property comes in seconds or in ns by version)
proc slew_ns {pin} {
  set slew [get_property $pin slew_max]
  expr {$slew < 1e-3 ? $slew * 1e9 : $slew}
}

# The misses, worst first, with their launch and capture registers and clock
set misses {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 -slack_max $closing_setup_margin] {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set capture [get_property [get_property $path endpoint_clock] name]
  if {[$end is_top_level_port] || [$start is_top_level_port]} { continue }
  lappend misses [list [get_full_name [get_cells -of_objects $start]] [get_full_name [get_cells -of_objects $end]] $capture [get_property $path slack] [get_full_name $end]]
}
puts "closing ECO: [llength $misses] register-to-register endpoints below $closing_setup_margin ns of setup slack at ss"

set windows [dict create]
foreach clock {clk_line clk_client clk_ring} {
  dict set windows $clock [register_window $clock]
  set period [get_property [get_clocks $clock] period]
  dict set limits $clock [expr {$closing_skew_pct / 100.0 * $period - $closing_skew_guard}]
  lassign [dict get $windows $clock slow] low high
  puts [format "closing ECO: %s registers %.3f to %.3f ns at ss, skew limit with guard %.3f ns" $clock $low $high [dict get $limits $clock]]
}

# Sizing, worst endpoint first. Swapping a master keeps the extraction of the cell's nets.
set design_worst [worst_slack -path_delay max -scenes slow]
set sized [dict create]
set tried [dict create]
foreach miss $misses {
  lassign $miss start_name end_name clock slack endpoint_name
  set path [lindex [find_timing_paths -path_delay max -scenes slow -to [get_pins $endpoint_name] -group_path_count 1] 0]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} { continue }
    lappend cells [get_full_name [get_cells -of_objects $pin]]
  }
  foreach cell_name $cells {
    if {$cell_name in [list $start_name $end_name] || [dict exists $tried $cell_name]} { continue }
    dict set tried $cell_name 1
    set inst [sta::sta_to_db_inst [get_cells $cell_name]]
    set original [[$inst getMaster] getName]
    if {[dict exists $clock_nets [[[$inst getFirstOutput] getNet] getName]]} { continue }
    set best $original
    set best_slack [worst_slack -path_delay max -scenes slow -to [get_pins $endpoint_name]]
    foreach master [larger_masters $original] {
      $inst swapMaster [[ord::get_db] findMaster $master]
      set slack [worst_slack -path_delay max -scenes slow -to [get_pins $endpoint_name]]
      set hold [worst_slack -path_delay min -scenes fast -through [get_cells $cell_name]]
      set worst [worst_slack -path_delay max -scenes slow]
      if {$slack > $best_slack + 0.005 && $hold >= $closing_hold_margin && $worst >= min($design_worst, $slack) - 1e-4} {
        set best $master
        set best_slack $slack
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    if {$best ne $original} {
      dict set sized $cell_name [list $original $best]
      set design_worst [worst_slack -path_delay max -scenes slow]
      puts [format "closing ECO: %s %s -> %s, %s at %.3f ns" $cell_name $original $best $endpoint_name $best_slack]
    }
  }
}
puts "closing ECO: [dict size $sized] cells sized up; worst setup slack at ss now [format %.3f [worst_slack -path_delay max -scenes slow]] ns"

# what the sizing leaves
set misses {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 -slack_max $closing_setup_margin] {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set capture [get_property [get_property $path endpoint_clock] name]
  if {[$end is_top_level_port] || [$start is_top_level_port]} { continue }
  lappend misses [list [get_full_name [get_cells -of_objects $start]] [get_full_name [get_cells -of_objects $end]] $capture [get_property $path slack] [get_full_name $end]]
}
puts "closing ECO: [llength $misses] register-to-register endpoints below $closing_setup_margin ns of setup slack at ss after the sizing"
# Each launch register of a missing endpoint counts, not only the worst: on R10 the REPORT threshold
# registers feed the same compare as divide4_quotient[0], and after its move they were the worst.
set paths {}
foreach miss $misses {
  set endpoint_name [lindex $miss 4]
  foreach path [find_timing_paths -path_delay max -scenes slow -to [get_pins $endpoint_name] -group_path_count 50 -endpoint_path_count 50 -unique_paths_to_endpoint -slack_max $closing_setup_margin] {
    set start [get_property $path startpoint]
    if {[$start is_top_level_port]} { continue }
    lappend paths [list [get_full_name [get_cells -of_objects $start]] [lindex $miss 1] [lindex $miss 2] [get_property $path slack] $endpoint_name]
  }
}
set misses [lsort -real -index 3 $paths]
puts "closing ECO: [llength $misses] launch and capture pairs below $closing_setup_margin ns"

# bypassed trim stages: trim -> leaf buffer; launch gains: register -> ns at ss; capture stages: register -> count
proc net_driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
  return ""
}
set bypasses [dict create]
set launch_gain [dict create]
set capture_stages [dict create]
foreach miss $misses {
  lassign $miss start_name end_name clock slack
  set need [expr {$closing_setup_margin - $slack}]
  set start [get_cells $start_name]
  set start_db [sta::sta_to_db_inst $start]
  # a launch register moves once; a capture register that has its stages already counts them
  set gain 0.0
  if {[dict exists $launch_gain $start_name]} {
    set gain [dict get $launch_gain $start_name]
  } else {
    set gain 0.0
    # the trim stage ahead of the register's leaf buffer: a clkbuf_1 whose only load is that buffer
    set leaf_driver [net_driver [[$start_db findITerm CLK] getNet]]
    set trim ""
    if {$leaf_driver ne "" && [clock_input_of $leaf_driver] ne "NULL" && ![is_clock_gate [[$leaf_driver getMaster] getName]]} {
      set trim_net [[clock_input_of $leaf_driver] getNet]
      set candidate [net_driver $trim_net]
      if {$candidate ne "" && [[$candidate getMaster] getName] eq $::trim_master && [llength [$trim_net getITerms]] == 2} { set trim $candidate }
    }
    if {$trim eq ""} {
      puts "closing ECO:   $start_name: no trim stage ahead of its leaf"
    } else {
      set leaf_arrival [clock_arrival [get_pins [$leaf_driver getName]/A] $clock]
      set trim_arrival [clock_arrival [get_pins [$trim getName]/A] $clock]
      set gain_slow [expr {[mid_arrival $leaf_arrival slow] - [mid_arrival $trim_arrival slow]}]
      set gain_fast [expr {[mid_arrival $leaf_arrival fast] - [mid_arrival $trim_arrival fast]}]
      lassign [dict get $windows $clock slow] low high
      lassign [dict get $windows $clock fast] low_fast high_fast
      set limit [dict get $limits $clock]
      # every register on the leaf moves with it
      set fits 1
      set sinks {}
      foreach iterm [[[$start_db findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} { continue }
        set sink_cell [get_cells [[$iterm getInst] getName]]
        set sink_name [get_full_name $sink_cell]
        lappend sinks $sink_name
        set arrival [clock_arrival [clock_pin_of $sink_cell] $clock]
        set in_setup [worst_slack -path_delay max -scenes slow -to $sink_cell]
        set out_hold [worst_slack -path_delay min -scenes fast -from $sink_cell]
        if {[mid_arrival $arrival slow] - $gain_slow < $high - $limit || [mid_arrival $arrival fast] - $gain_fast < $high_fast - $limit ||
            $in_setup - $gain_slow < $closing_setup_margin || $out_hold - $gain_fast < $closing_hold_margin} {
          puts [format "closing ECO:   %s: %s on the same leaf stops the bypass (arrival %.3f ns, setup in %.3f ns, hold out at ff %.3f ns)" $start_name $sink_name [mid_arrival $arrival slow] $in_setup $out_hold]
          set fits 0
          break
        }
      }
      if {$fits} {
        dict set bypasses [$trim getName] [$leaf_driver getName]
        set gain $gain_slow
        foreach sink_name $sinks { dict set launch_gain $sink_name $gain_slow }
        puts [format "closing ECO: launch %s: trim stage %s ahead of leaf %s bypassed, %d registers %.3f ns earlier at ss, %.3f ns at ff" $start_name [$trim getName] [$leaf_driver getName] [llength $sinks] $gain_slow $gain_fast]
      }
    }
    dict set launch_gain $start_name $gain
  }
  if {$gain >= $need} { continue }
  # what the launch move leaves: stages ahead of the capture register
  if {[dict exists $capture_stages $end_name]} { continue }
  set end [get_cells $end_name]
  set pin [clock_pin_of $end]
  set arrival [clock_arrival $pin $clock]
  set stages [expr {int(ceil(($need - $gain) / $closing_stage_low))}]
  set out_setup [worst_slack -path_delay max -scenes slow -from $end]
  set in_hold [worst_slack -path_delay min -scenes fast -to $end]
  lassign [dict get $windows $clock slow] low high
  lassign [dict get $windows $clock fast] low_fast high_fast
  set limit [dict get $limits $clock]
  while {$stages > 0} {
    set late [expr {[mid_arrival $arrival slow] + $stages * $closing_stage_high}]
    set late_fast [expr {[mid_arrival $arrival fast] + $stages * $closing_stage_high_fast}]
    if {$stages <= $closing_stage_limit && $late - $low <= $limit && $late_fast - $low_fast <= $limit &&
        $out_setup - $stages * $closing_stage_high >= $closing_setup_margin &&
        $in_hold - $stages * $closing_stage_high_fast >= $closing_hold_margin} { break }
    incr stages -1
  }
  if {$stages > 0} {
    dict set capture_stages $end_name $stages
    puts [format "closing ECO: capture %s takes %d clkbuf_1 stages ahead of its clock pin (%.3f ns short after the launch move)" $end_name $stages [expr {$need - $gain}]]
  } else {
    puts [format "closing ECO: %s to %s stays %.3f ns short of the margin: no move fits the limits" $start_name $end_name [expr {$need - $gain}]]
  }
}

# CLOSING_PLAN_ONLY=1 stops here, with the plan printed and nothing written.
if {[info exists ::env(CLOSING_PLAN_ONLY)] && $::env(CLOSING_PLAN_ONLY)} { exit 0 }

# The changes go in under an incremental global route, which records them, as in the antenna ECO:
# without it the global route of the nets without wires left wire28894/X outside its net's guides
# (DRT-0222). The sizes are taken back first and made again inside it.
set resized [dict merge $diode_sized $sized]
dict for {name sizes} $resized {
  [sta::sta_to_db_inst [get_cells $name]] swapMaster [[ord::get_db] findMaster [lindex $sizes 0]]
}
global_route -start_incremental -congestion_iterations 2 -allow_congestion
dict for {name sizes} $resized {
  [sta::sta_to_db_inst [get_cells $name]] swapMaster [[ord::get_db] findMaster [lindex $sizes 1]]
}

# the moves
set closing_count 0
dict for {trim_name leaf_name} $bypasses {
  set trim [$block findInst $trim_name]
  set leaf [$block findInst $leaf_name]
  set up_net [[$trim findITerm A] getNet]
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect $up_net
}
set trim_master_db [[ord::get_db] findMaster $::trim_master]
dict for {name stages} $capture_stages {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  $iterm disconnect
  lassign [$inst getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set stage_name [expr {$closing_kit ? "kit_closing_skew" : "closing_skew"}]_[incr closing_count]
    set buffer [odb::dbInst_create $block $trim_master_db ${stage_name}_buffer]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block $stage_name]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  $iterm connect $net
}
puts "closing ECO: [dict size $bypasses] trim stages bypassed, [dict size $capture_stages] capture registers delayed by $closing_count stages"

eco_legalize $snapshot
eco_report_changes $snapshot
set reroute [eco_changed_nets $snapshot]
puts "closing ECO: [eco_destroy_wires $reroute] of [dict size $reroute] changed nets lose their wires: [join [lsort [dict keys $reroute]] {, }]"
global_route -end_incremental -congestion_iterations 2 -allow_congestion -congestion_report_file [file join $build logs ${tag}_congestion.rpt]
# The guides are the incremental route's. The global route of the nets without wires that the antenna
# ECO runs after it, to clear its overflow, stopped here on an index out of range in its extra
# iterations, so the detailed router takes these guides, once none crosses a macro core. When the
# stage changed nothing (run R18's frozen block met every margin), nothing is routed.
set drc_report [file join $build logs ${tag}_drc.rpt]
if {[dict size $reroute]} {
  puts "closing ECO: [eco_check_macro_guides] nets to route, none guided over a macro core"
  detailed_route -output_drc $drc_report -drc_report_iter_step 4 -droute_end_iter 24 -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "closing ECO: $violations routing violations"
  if {$violations != 0} { error "closing ECO: $violations routing violations left ($drc_report)" }
} else {
  puts "closing ECO: no net changed, nothing to route"
}

# New wires over an antenna rule: a diode beside each such pin, and one more route
set antennas [eco_antennas ${tag}_routed]
set pins [dict get $antennas signal]
dict for {net_name clock_pins} [dict get $antennas clock] {
  foreach pin_name $clock_pins { dict set pins $pin_name $net_name }
}
if {[dict size $pins]} {
  set snapshot [eco_snapshot]
  global_route -start_incremental -congestion_iterations 2 -allow_congestion
  eco_add_diodes $pins $tag
  eco_legalize $snapshot
  puts "closing ECO: [eco_destroy_wires [eco_changed_nets $snapshot]] nets lose their wires"
  global_route -end_incremental -congestion_iterations 2 -allow_congestion -congestion_report_file [file join $build logs ${tag}_antenna_congestion.rpt]
  puts "closing ECO: [eco_check_macro_guides] nets to route, none guided over a macro core"
  detailed_route -output_drc $drc_report -drc_report_iter_step 4 -droute_end_iter 24 -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "closing ECO: $violations routing violations after the diodes"
  if {$violations != 0} { error "closing ECO: $violations routing violations left ($drc_report)" }
  set antennas [eco_antennas ${tag}_final]
}
report_design_area
save_stage $output
