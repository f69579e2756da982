# Scan chains stitched by placement: grouped by clock domain, snaked through the rows, cut into balanced chains.
# A lockup latch follows each change of clock, and every chain ends on a reset flop that is no synchronizer stage.
source [file join [file dirname [info script]] common.tcl]
# SCAN_SETTINGS, if given, is read after the plan, to try the final check on another order.
set guard_sync_stages 1
# A test order may prefer synchronizer stages as chain ends (with the guard off), so that the final check has a fault to find.
set prefer_sync_ends 0
if {[info exists ::env(SCAN_SETTINGS)]} { source $::env(SCAN_SETTINGS) }
load_stage 3_1_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set lockup [$db findMaster $lockup_master]

proc is_scan_flop {inst} { regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName] }

proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}

# The clock port behind a clock pin, through buffers, inverters and clock gates, and whether it arrives inverted.
proc clock_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [list [[lindex $bterms 0] getName] $inverted] }
    set driver [driver_of $net]
    if {$driver eq ""} { error "clock net [$net getName] has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?inv} $master]} { set inverted [expr {!$inverted}] }
    if {[regexp {__(sdlclkp|dlclkp)} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by [$inst getName] ($master)"
    }
  }
  error "clock trace too deep from [$net getName]"
}

# A synchronizer's first stage takes its data from outside its own chain of stages.
proc is_first_stage {inst} {
  if {![string match *sync* [$inst getName]]} { return 0 }
  set driver [driver_of [[$inst findITerm D] getNet]]
  if {$driver eq ""} { return 1 }
  set source [$driver getInst]
  return [expr {![string match *sync* [$source getName]] || ![string match sky130_fd_sc_hd__*df* [[$source getMaster] getName]]}]
}

# stages of utx_sync and utx_reset_sync
proc is_sync_stage {inst} {
  regexp {_sync\.(first_stage|second_stage|data_out)} [$inst getName]
}

# A chain ends on a flop with an asynchronous clear or preset, so scan_out is known after reset.
# Port registers are passed over, since scan_out would share the port's net and load its timed path.
proc can_end {inst} {
  set master [$inst getMaster]
  if {[$master findMTerm RESET_B] eq "NULL" && [$master findMTerm SET_B] eq "NULL"} { return 0 }
  set net [[$inst findITerm Q] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]]} { return 0 }
  if {!$::guard_sync_stages} { return [expr {![is_first_stage $inst]}] }
  return [expr {![is_first_stage $inst] && ![is_sync_stage $inst]}]
}

# flops with their domain and place
set flops {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  lassign [clock_source [[$inst findITerm CLK] getNet]] clock inverted
  lassign [$inst getLocation] x y
  # falling-edge flops lead their clock's group, so the rising-edge flops after them need no latch
  set domain "$clock,[expr {!$inverted}]"
  set row [expr {int($y / [ord::microns_to_dbu [expr {10 * $row_height}]])}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $domain $row $along $inst]
}
set total [llength $flops]
if {$total < $scan_chains} { error "only $total scan flops" }
# Each sort keeps the order of the one before, so the last is the first key: domain, then the band
# of rows, then the place along it. (With band and place the other way round, consecutive flops
# stood a band apart anywhere up the die, and the chains took 9 m of wire.)
set flops [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $flops]]]

# chain ends
# The flop of the end's domain that can end a chain and lies nearest the last one, from this chain or
# the start of the next, moves into the last place, so the cut stays balanced and the rest keep their order.
set ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set limit [expr {$chain < $scan_chains - 1 ? ($chain + 2) * $total / $scan_chains - 2 : $last}]
  set domain [lindex $flops $last 0]
  lassign [[lindex $flops $last 3] getLocation] x0 y0
  set pick -1
  for {set i $first} {$i <= $limit} {incr i} {
    lassign [lindex $flops $i] candidate_domain row along inst
    if {$candidate_domain ne $domain || ![can_end $inst]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$prefer_sync_ends && [is_sync_stage $inst]} { set distance -1 }
    if {$pick < 0 || $distance < $nearest} {
      set pick $i
      set nearest $distance
    }
  }
  if {$pick < 0} { error "chain $chain has no flop in $domain to end on" }
  set entry [lindex $flops $pick]
  set flops [linsert [lreplace $flops $pick $pick] $last $entry]
  lappend ends [format "%s, %+d places, %.0f um" [[lindex $entry 3] getName] [expr {$pick - $last}] [ord::dbu_to_microns $nearest]]
}

# balanced cut
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  lappend chains [lrange $flops $first $last]
}

# first stages off the domain ends
# A first stage just before a lockup latch would feed the latch as well as its second stage, a fan-out
# the crossing rules forbid, so it trades places with the nearest flop before it in its own domain.
set swaps {}
if {$guard_sync_stages} {
  set chains [lmap chain $chains {
    for {set i 0} {$i < [llength $chain] - 1} {incr i} {
      set domain [lindex $chain $i 0]
      if {[lindex $chain [expr {$i + 1}] 0] eq $domain || ![is_first_stage [lindex $chain $i 3]]} continue
      set j [expr {$i - 1}]
      while {$j >= 0 && [lindex $chain $j 0] eq $domain && [is_first_stage [lindex $chain $j 3]]} { incr j -1 }
      if {$j < 0 || [lindex $chain $j 0] ne $domain} { error "no flop in $domain to take the place of [[lindex $chain $i 3] getName]" }
      set entry [lindex $chain $i]
      lset chain $i [lindex $chain $j]
      lset chain $j $entry
      lappend swaps "[[lindex $entry 3] getName] moved back [expr {$i - $j}] places"
    }
    set chain
  }]
}
foreach swap $swaps { puts "swap: $swap" }

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

set lockups 0
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $net
  }
  set previous ""
  foreach entry $chain {
    lassign $entry domain row along inst
    if {$previous ne "" && [lindex $previous 0] ne $domain} {
      # lockup latch, open while the launching clock is low
      set launch [lindex $previous 3]
      set latch [odb::dbInst_create $block $lockup "scan_lockup_${index}_$lockups"]
      $latch setLocation {*}[$launch getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${index}_${lockups}_q"]
      [$latch findITerm Q] connect $net
      incr lockups
    }
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
    set previous $entry
  }

  # the chain's last flop drives scan_out in place of the RTL's constant
  set constant [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  # The constant's net keeps the port's name; a netlist would then name two nets scan_out[i].
  if {$constant ne "NULL" && [$constant getName] eq [$scan_out getName]} {
    $constant rename "scan_constant_$index"
  }
  set domains [lsort -unique [lmap entry $chain {lindex $entry 0}]]
  puts [format "chain %d: %5d flops, %s, ends on %s" $index [llength $chain] $domains [lindex $ends $index]]
  incr index
}

# constants left without a load
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__conb_* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} { incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}] }
  }
  if {$loads == 0} { odb::dbInst_destroy $inst }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}
global_connect
puts "scan flops $total in $scan_chains chains, lockup latches $lockups"

# synchronizer stages at chain and domain ends
# Checked on the stitched nets, so a fault in the ordering above cannot hide here.
set faults 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set driver [driver_of [[$block findBTerm "scan_out\[$index\]"] getNet]]
  if {$driver eq ""} { error "scan_out\[$index\] has no driver" }
  set inst [$driver getInst]
  if {[is_sync_stage $inst] || [is_first_stage $inst]} {
    puts "FAIL chain $index ends on synchronizer stage [$inst getName]"
    incr faults
  }
}
set latches 0
foreach latch [$block getInsts] {
  if {![string match scan_lockup_* [$latch getName]]} continue
  incr latches
  set driver [driver_of [[$latch findITerm D] getNet]]
  if {$driver eq ""} { error "[$latch getName] has no driver on D" }
  set inst [$driver getInst]
  puts "lockup [$latch getName]: D from [$inst getName]"
  if {[is_first_stage $inst]} {
    puts "FAIL [$latch getName] takes D from first stage [$inst getName]"
    incr faults
  }
}
if {$latches != $lockups} { error "found $latches lockup latches, stitched $lockups" }
if {$faults} { error "$faults synchronizer stages at chain or domain ends" }
puts "synchronizer stages: none at $scan_chains chain ends or $latches domain ends"

save_stage 3_2_scan_chains
