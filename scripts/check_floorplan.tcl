# Usage: CHECK_DB=PLACED.odb [CHECK_SETTINGS=SETTINGS.tcl] openroad -exit scripts/check_floorplan.tcl
# CHECK_SETTINGS, if given, is read after the plan, to try the check against other settings.

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow plan.tcl]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : ""}]
if {$database eq "" || ![file readable $database]} {
  puts stderr "check_floorplan: no readable database '$database'"
  exit 1
}
if {$settings ne ""} { source $settings }
read_db $database
set block [ord::get_db_block]
set failures 0
proc result {ok what} {
  puts [format "%-4s %s" [expr {$ok ? "PASS" : "FAIL"}] $what]
  if {!$ok} { incr ::failures }
}
proc um {dbu} { ord::dbu_to_microns $dbu }

# utilization of the L core: placed cells and taps, no fill or decap, with the macros
set core_area 0.0
set points [llength $core_polygon]
for {set i 0} {$i < $points} {incr i 2} {
  set j [expr {($i + 2) % $points}]
  set core_area [expr {$core_area + [lindex $core_polygon $i] * [lindex $core_polygon $j+1] - [lindex $core_polygon $j] * [lindex $core_polygon $i+1]}]
}
set core_area [expr {abs($core_area) / 2.0}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { lappend macros $inst }
  if {[regexp {__(fill|decap)} [$master getName]]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
result [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "utilization %.1f%% of the L core (%.0f um2), target %.0f%% +- %.0f" $utilization $core_area $utilization_target $utilization_tolerance]

# macros: count, row side and orientation (write ports towards the die edge), spacing, halos
set expected 0
dict for {master count} $macro_count { incr expected $count }
result [expr {[llength $macros] == $expected}] "[llength $macros] macros, plan $expected"
set middle [expr {$die_height / 2.0}]
foreach inst $macros {
  set box [$inst getBBox]
  set side [expr {[um [$box yMin]] > $middle ? "top" : "bottom"}]
  set allowed [expr {$side eq "top" ? {MX R180} : {R0 MY}}]
  result [expr {[$inst getOrient] in $allowed && [$inst getPlacementStatus] in {FIRM LOCKED}}] \
    "[$inst getName] along the $side edge is [$inst getOrient], [$inst getPlacementStatus] (write ports to the edge: $allowed)"
  set edge_gap [expr {$side eq "top" ? $die_height - $core_margin_y - [um [$box yMax]] : [um [$box yMin]] - $core_margin_y}]
  result [expr {$edge_gap < 0.01 || $edge_gap >= 14.0}] [format "  %.1f um from the core edge (flush or 14 um at least)" $edge_gap]
  foreach other $macros {
    if {$other eq $inst} continue
    set o [$other getBBox]
    set dx [expr {max([um [$o xMin]] - [um [$box xMax]], [um [$box xMin]] - [um [$o xMax]])}]
    set dy [expr {max([um [$o yMin]] - [um [$box yMax]], [um [$box yMin]] - [um [$o yMax]])}]
    if {max($dx, $dy) < $macro_spacing} { result 0 "  [$inst getName] is [format %.1f [expr {max($dx, $dy)}]] um from [$other getName]" }
  }
  set halo [ord::microns_to_dbu $macro_halo]
  set covered 0
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if {![$blockage isSoft] && [$b xMin] <= [$box xMin] - $halo && [$b yMin] <= [$box yMin] - $halo && [$b xMax] >= [$box xMax] + $halo && [$b yMax] >= [$box yMax] + $halo} { set covered 1 }
  }
  set intruders 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    set c [$cell getBBox]
    if {[$c xMax] > [$box xMin] - $halo && [$c xMin] < [$box xMax] + $halo && [$c yMax] > [$box yMin] - $halo && [$c yMin] < [$box yMax] + $halo} { incr intruders }
  }
  result [expr {$covered && $intruders == 0}] "  halo of $macro_halo um kept out, $intruders cells inside"
}

# pin sides
proc ports_of {pattern} {
  if {[regexp {^(.*)\[(\d+):(\d+)\]$} $pattern -> bus high low]} {
    set found {}
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} { lappend found "$bus\[$bit\]" }
    return $found
  }
  return [lmap term [$::block getBTerms] {expr {[string match $pattern [$term getName]] ? [$term getName] : [continue]}}]
}
proc pin_edge {term} {
  set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  if {$x < 2.0} { return left }
  if {$y > $::die_height - 2.0} { return top }
  if {abs($y - $::notch_height) < 2.0 && $x > $::notch_width} { return [expr {$x < $::notch_width + 15.0 ? "notch_corner_horizontal" : "notch_horizontal"}] }
  if {abs($x - $::notch_width) < 2.0 && $y < $::notch_height} { return notch_vertical }
  return elsewhere
}
set misplaced {}
set checked 0
dict for {side patterns} $pin_sides {
  foreach pattern $patterns {
    foreach name [ports_of $pattern] {
      set edge [pin_edge [$block findBTerm $name]]
      if {$side eq "notch_corner"} { set ok [expr {$edge eq "notch_corner_horizontal"}] } else { set ok [expr {[string map {notch_corner_horizontal notch_horizontal} $edge] eq $side}] }
      if {!$ok} { lappend misplaced "$name ($edge, plan $side)" }
      incr checked
    }
  }
}
result [expr {![llength $misplaced] && $checked == [llength [$block getBTerms]] - 2}] "pins on their planned edges: $checked signal ports, misplaced [llength $misplaced] [lrange $misplaced 0 4]"

# scan chains from scan_in to scan_out
# Repair puts buffers on chain nets and ports, so the walk goes through them.
proc is_buffer {inst} { regexp {__(clk)?(buf|dlybuf|dlygate|dlymetal)} [[$inst getMaster] getName] }
proc chain_step {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {($pin eq "SCD" && [regexp {__se?df} $master]) || ($pin eq "D" && [string match *__dlxtn* $master])} {
      lappend found $inst
    } elseif {[$iterm isInputSignal] && [is_buffer $inst]} {
      lappend found {*}[chain_step [[$inst findITerm X] getNet]]
    }
  }
  return $found
}
proc drives_port {net name} {
  foreach term [$net getBTerms] { if {[$term getName] eq $name} { return 1 } }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst] && [drives_port [[$inst findITerm X] getNet] $name]} { return 1 }
  }
  return 0
}
proc source_of {net} {
  set driver [$net getFirstDriverInst]
  while {$driver ne "NULL" && [is_buffer $driver]} { set driver [[[$driver findITerm A] getNet] getFirstDriverInst] }
  return $driver
}
set lengths {}
set in_chains 0
# Stitched in placement order, a chain's hops are a few rows long; the mean hop is held to this.
if {![info exists scan_hop_mean_limit]} { set scan_hop_mean_limit 50.0 }
set hop_total 0.0
set hops 0
set hop_longest 0.0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set reaches 0
  set last ""
  while {$net ne "NULL"} {
    set next [chain_step $net]
    if {[llength $next] != 1} break
    set inst [lindex $next 0]
    if {[regexp {__se?df} [[$inst getMaster] getName]]} {
      incr length
      if {$last ne ""} {
        lassign [$last getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        set hop [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
        set hop_total [expr {$hop_total + $hop}]
        incr hops
        if {$hop > $hop_longest} { set hop_longest $hop }
      }
      set last $inst
    }
    set net [[$inst findITerm Q] getNet]
    if {$net ne "NULL" && [drives_port $net "scan_out\[$chain\]"]} {
      set reaches 1
      break
    }
  }
  set first_stage 0
  if {$last ne "" && [string match *sync* [$last getName]]} {
    set source [source_of [[$last findITerm D] getNet]]
    set first_stage [expr {$source eq "NULL" || ![string match *sync* [$source getName]]}]
  }
  result [expr {$reaches && $length > 0 && !$first_stage}] "chain $chain: scan_in to scan_out through $length flops, last [expr {$first_stage ? {a synchronizer's first stage} : {not a first stage}}]"
  lappend lengths $length
  incr in_chains $length
}
result [expr {$hops > 0 && $hop_total / $hops <= $scan_hop_mean_limit}] \
  [format "scan hops between flops: mean %.1f um (at most %.0f), longest %.0f um, %.2f m in all" \
    [expr {$hops ? $hop_total / $hops : 0}] $scan_hop_mean_limit $hop_longest [expr {$hop_total / 1e6}]]
set flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  # scan flops sdf* and sedf*; plain flops df* and edf*, whose enable flops have a scan twin too
  if {[regexp {__se?df} $master]} { incr flops }
  if {[regexp {__e?df} $master]} { lappend plain [$inst getName] }
}
result [expr {[llength $lengths] == $scan_chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 2}] "$scan_chains chains balanced: $lengths"
result [expr {$in_chains == $flops}] "every scan flop in a chain: $in_chains of $flops"
set laser_driver [[source_of [[$block findBTerm laser_en] getNet]] getName]
result [expr {$plain eq [list $laser_driver]}] "plain flops left out of the chains: $plain (laser_en driver $laser_driver)"

# routing layers: the flow's signal layers, and no signal pin above them
result [expr {$signal_layers eq {met1 met2 met3 met4}}] "signal layers in the flow: $signal_layers"
set high_pins {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] { if {[[$box getTechLayer] getName] ni $signal_layers} { lappend high_pins [$term getName] } }
  }
}
result [expr {![llength $high_pins]}] "signal pins on signal layers only, others: [lrange $high_pins 0 4]"

puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]
