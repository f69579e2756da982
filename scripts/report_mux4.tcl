# Usage: REPORT_DB=DB.odb [REPORT_SPEF=SLOW.spef] [REPORT_SETTINGS=LIMITS.tcl] openroad -exit -no_init scripts/report_mux4.tcl
# Needs the environment of our own stages (UTX_BUILD, PLATFORM_DIR, SLOW_LIB_FILES, FAST_LIB_FILES).

# limits
# The kit update splits every mux4 into three mux2 cells, one more level and half again the area.
# Paths through two mux4 levels keep 8% of the capture period, the rest the plan's 5%,
# and bins where mux4 cells cluster keep 10% of their sites free for the larger cells.
set corner slow
set mux4_pattern {sky130_fd_sc_hd__mux4_*}
set split_master sky130_fd_sc_hd__mux2_1
set two_level_margin_pct 8.0
set one_level_margin_pct 5.0
set worst_listed 10
# A bin counts as a cluster when its mux4 cells cover about a tenth of it.
set bin_um 40.0
set cluster_mux4 8
set cluster_free_pct 10.0

set root [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : ""}]
set spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : ""}]
set settings [expr {[info exists ::env(REPORT_SETTINGS)] ? $::env(REPORT_SETTINGS) : ""}]
if {$database eq "" || ![file readable $database]} {
  puts stderr "report_mux4: no readable database '$database'"
  exit 1
}
if {$spef ne "" && ![file readable $spef]} {
  puts stderr "report_mux4: no readable SPEF '$spef'"
  exit 1
}
if {$settings ne ""} { source $settings }

set passed 0
set failed 0
proc result {ok what} {
  puts [format "%-4s %s" [expr {$ok ? "PASS" : "FAIL"}] $what]
  incr ::[expr {$ok ? "passed" : "failed"}]
}
proc finish {} {
  puts "report_mux4: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}
proc um {dbu} { ord::dbu_to_microns $dbu }

# design, constraints and parasitics
source [file join $root flow common.tcl]
read_db $database
set block [ord::get_db_block]
set_parasitics

# Clocks are propagated once every clock port drives only the root of a tree.
set tree_built 1
foreach clock {clk_line clk_client clk_ring} {
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {![regexp {__clk(buf|inv)} [[[$iterm getInst] getMaster] getName]]} { set tree_built 0 }
  }
}
set ::clock_tree_built $tree_built
read_constraints
if {$tree_built} { set_propagated_clock [all_clocks] }

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  read_spef -corner $corner $spef
  set source $spef
} elseif {$routed} {
  if {[catch {estimate_parasitics -global_routing} message]} {
    result 0 "parasitics: routed database without SPEF, and no global routes to estimate from ($message)"
    finish
  }
  set source "global routes"
} else {
  estimate_parasitics -placement
  set source placement
}
puts "parasitics from $source, clocks [expr {$tree_built ? {propagated} : {ideal (no tree yet)}}], setup at the $corner corner"

# mux4 cells and their outputs
set mux4_cells {}
foreach inst [$block getInsts] {
  if {[string match $mux4_pattern [[$inst getMaster] getName]]} { lappend mux4_cells $inst }
}
result [expr {[llength $mux4_cells] > 0}] "[llength $mux4_cells] cells match $mux4_pattern"
if {![llength $mux4_cells]} { finish }
set mux4_outputs {}
set is_mux4_output {}
foreach inst $mux4_cells {
  set pin [sta::find_pin "[$inst getName]/X"]
  if {$pin eq "NULL"} continue
  lappend mux4_outputs $pin
  dict set is_mux4_output [get_full_name $pin] 1
}
result [expr {[llength $mux4_outputs] == [llength $mux4_cells]}] "[llength $mux4_outputs] mux4 outputs found in the timing graph"

# worst setup path to each endpoint through one mux4 level, and through two
proc mux4_levels {path} {
  set levels 0
  foreach point [get_property $path points] {
    if {[dict exists $::is_mux4_output [get_full_name [get_property $point pin]]]} { incr levels }
  }
  return $levels
}

# {slack margin levels period start end clock search} for each path; unclocked paths can't be judged
# A search frees the paths of the one before, so each set is read before the next search.
set rows {}
set unjudged {}
foreach {search throughs} [list one [list -through $mux4_outputs] two [list -through $mux4_outputs -through $mux4_outputs]] {
  set paths [find_timing_paths -path_delay max -corner $corner {*}$throughs -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set clock [get_property $path endpoint_clock]
    set end [get_full_name [get_property $path endpoint]]
    if {$clock in {"" NULL}} {
      lappend unjudged $end
      continue
    }
    set period [get_property $clock period]
    set levels [mux4_levels $path]
    set pct [expr {$levels >= 2 ? $two_level_margin_pct : $one_level_margin_pct}]
    lappend rows [list [get_property $path slack] [expr {$pct / 100.0 * $period}] $levels $period \
      [get_full_name [get_property $path startpoint]] $end [get_name $clock] $search]
  }
}
result [expr {![llength $unjudged]}] "every path through a mux4 has a capture clock, without: [llength $unjudged] [lrange $unjudged 0 4]"

set stray 0
foreach row $rows {
  if {[lindex $row 2] < ([lindex $row 7] eq "two" ? 2 : 1)} { incr stray }
}
result [expr {$stray == 0}] "every path found passes the mux4 levels searched for ($stray do not)"

# one line per level count: endpoints, worst slack, margin misses
foreach {label group test} {
  "one mux4 level" one {$levels == 1}
  "two or more mux4 levels" two {$levels >= 2}
} {
  set selected {}
  foreach row [lsearch -all -inline -index 7 -exact $rows $group] {
    set levels [lindex $row 2]
    if $test { lappend selected $row }
  }
  set pct [expr {$group eq "two" ? $two_level_margin_pct : $one_level_margin_pct}]
  if {![llength $selected]} {
    result [expr {$group eq "two"}] "paths through $label: none"
    continue
  }
  set selected [lsort -real -index 0 $selected]
  set misses [llength [lmap row $selected {expr {[lindex $row 0] < [lindex $row 1] ? 1 : [continue]}}]]
  set below_eight [llength [lmap row $selected {expr {[lindex $row 0] < $two_level_margin_pct / 100.0 * [lindex $row 3] ? 1 : [continue]}}]]
  lassign [lindex $selected 0] worst
  set line [format "paths through %s: %d endpoints, worst slack %.3f ns, %d below %.0f%% of the capture period" $label [llength $selected] $worst $misses $pct]
  if {$pct != $two_level_margin_pct} { append line [format " (%d below %.0f%%)" $below_eight $two_level_margin_pct] }
  result [expr {$misses == 0}] $line
  puts [format "  %8s %8s %6s  %-10s %s" slack margin levels clock "startpoint -> endpoint"]
  foreach row [lrange $selected 0 [expr {$worst_listed - 1}]] {
    lassign $row slack margin levels period start end clock
    puts [format "  %8.3f %8.3f %6d  %-10s %s -> %s" $slack $margin $levels $clock $start $end]
  }
}

# free sites in grid bins where mux4 cells cluster
# Available area is the rows less hard blockages (macro halos, the notch); fill and decap cells count as free.
set bin [ord::microns_to_dbu $bin_um]
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
proc bin_of {x y} { list [expr {($x - $::x0) / $::bin}] [expr {($y - $::y0) / $::bin}] }

# Add the part of box x1..x2, y1..y2 that falls in each bin to the dictionary named by table.
proc spread_box {table x1 y1 x2 y2} {
  upvar $table area
  for {set bx [expr {($x1 - $::x0) / $::bin}]} {$::x0 + $bx * $::bin < $x2} {incr bx} {
    set left [expr {max($x1, $::x0 + $bx * $::bin)}]
    set right [expr {min($x2, $::x0 + ($bx + 1) * $::bin)}]
    for {set by [expr {($y1 - $::y0) / $::bin}]} {$::y0 + $by * $::bin < $y2} {incr by} {
      set bottom [expr {max($y1, $::y0 + $by * $::bin)}]
      set top [expr {min($y2, $::y0 + ($by + 1) * $::bin)}]
      if {$right > $left && $top > $bottom} { dict incr area "$bx $by" [expr {wide($right - $left) * ($top - $bottom)}] }
    }
  }
}

set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend hard [$blockage getBBox] }
}
set available {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set intervals {}
  foreach blocked $hard {
    if {[$blocked yMax] > [$box yMin] && [$blocked yMin] < [$box yMax]} { lappend intervals [list [$blocked xMin] [$blocked xMax]] }
  }
  set x [$box xMin]
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval left right
    if {$left > $x} { spread_box available $x [$box yMin] [expr {min($left, [$box xMax])}] [$box yMax] }
    set x [expr {max($x, $right)}]
  }
  if {$x < [$box xMax]} { spread_box available $x [$box yMin] [$box xMax] [$box yMax] }
}

set used {}
set mux4_count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {__(fill|decap)} [$master getName]]} continue
  set box [$inst getBBox]
  spread_box used [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
# the split's added area, binned with the mux4 cells
set split [[ord::get_db] findMaster $split_master]
set split_area [expr {3 * [um [$split getWidth]] * [um [$split getHeight]]}]
set growth {}
foreach inst $mux4_cells {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set key [bin_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict incr mux4_count $key
  set extra [expr {$split_area - [um [$master getWidth]] * [um [$master getHeight]]}]
  dict set growth $key [expr {([dict exists $growth $key] ? [dict get $growth $key] : 0.0) + $extra}]
}

set clusters {}
dict for {key count} $mux4_count {
  if {$count < $cluster_mux4 || ![dict exists $available $key]} continue
  set room [expr {[dict get $available $key] / 1e6}]
  set taken [expr {[dict exists $used $key] ? [dict get $used $key] / 1e6 : 0.0}]
  lappend clusters [list [expr {100.0 * (1.0 - $taken / $room)}] $key $count $room $taken [dict get $growth $key]]
}
puts ""
puts "mux4 cells per $bin_um um bin: [dict size $mux4_count] bins hold any, [llength $clusters] hold $cluster_mux4 or more"
if {![llength $clusters]} {
  result 0 "no bin holds $cluster_mux4 or more mux4 cells"
  finish
}
set clusters [lsort -real -index 0 $clusters]
set short [llength [lmap cluster $clusters {expr {[lindex $cluster 0] < $cluster_free_pct ? 1 : [continue]}}]]
set tight [llength [lmap cluster $clusters {expr {[lindex $cluster 5] > [lindex $cluster 3] - [lindex $cluster 4] ? 1 : [continue]}}]]
puts [format "  %-20s %5s %9s %9s %6s %11s" "bin (x, y um)" mux4 "rows um2" "cells um2" free "split um2"]
foreach cluster [lrange $clusters 0 [expr {$worst_listed - 1}]] {
  lassign $cluster free key count room taken extra
  lassign $key bx by
  set where [format "%.0f, %.0f" [um [expr {$x0 + $bx * $bin}]] [um [expr {$y0 + $by * $bin}]]]
  puts [format "  %-20s %5d %9.0f %9.0f %5.1f%% %11.0f" $where $count $room $taken $free $extra]
}
lassign [lindex $clusters 0] least
result [expr {$short == 0}] [format "mux4 cluster bins with at least %.0f%% free sites: %d of %d (least %.1f%%); the split outgrows the free area in %d" \
  $cluster_free_pct [expr {[llength $clusters] - $short}] [llength $clusters] $least $tight]

finish
