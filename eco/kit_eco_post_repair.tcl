# Repair of the routed ECO database on its own extraction with the kit update's rules, up to an
# incremental global route; kit_eco_route.tcl then routes the nets that it changed.
# The ECO's route runs from a global route on estimates, and run R2's ECO database failed sign-off
# on what only its routed wires show: setup -0.063 ns at ss, shift-mode hold -0.034 ns at ff, 7 slew
# pins, 4 clock pins and 3 antenna nets (runs/kit_eco.rst). The frozen flow's post-route stage
# (flow/eco.tcl) repairs the same items on the frozen block; this stage does so with the ban in
# force, the frozen cells locked at each legalization, and names of its own.
source [file join [file dirname [info script]] kit_eco_common.tcl]
source [file join [file dirname [info script]] .. flow eco_guides.tcl]
set input 7_5_kit_route
load_stage $input
kit_parasitics
eco_constraints func
# Sign-off's functional mode also reads the scan data pins' constraints (flow/eco.tcl).
read_constraints [file normalize [file join [file dirname [info script]] .. constraints utx_func_scan_inputs.sdc]]
set scan_flops {*/sky130_fd_sc_hd__sdfxtp_* */sky130_fd_sc_hd__sdfrtp_* */sky130_fd_sc_hd__sdfstp_* */sky130_fd_sc_hd__sedfxtp_*}
kit_dont_use
set_routing_layers -signal met1-met4 -clock met3-met4
read_kit_spefs $input
set frozen [frozen_placements]

eco_report_timing "kit before"
eco_report_electrical "kit before"

set snapshot [eco_snapshot]
set clock_nets [eco_clock_nets]
global_route -start_incremental -congestion_iterations 2 -allow_congestion

# SRAM inputs near the slew limit get the largest buffer as their driver, judged on the routed
# extraction before any edit, at 80% of their 0.75 ns limit. The route after this stage adds diodes
# and reroutes what changed, and an SRAM input that sat just under the repair's margin on this
# stage's estimate has ended 6% over the limit at sign-off once its net had a diode.
set macro_slew_limit 0.60
set macro_drivers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [dict exists $clock_nets [$net getName]]} { continue }
    set slew [eco_net_worst_slew $net]
    if {$slew <= $macro_slew_limit} { continue }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} { continue }
      set master [[[$driver getInst] getMaster] getName]
      if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$} $master] && $master ne "sky130_fd_sc_hd__buf_16"} {
        dict set macro_drivers [[$driver getInst] getName] [format "%s %.3f ns, %s" [$iterm getName] $slew $master]
      }
    }
  }
}
dict for {name reason} $macro_drivers {
  puts "kit update: SRAM input $reason at $name, sized to buf_16"
  replace_cell [sta::find_instance $name] sky130_fd_sc_hd__buf_16
}
puts "kit update: [dict size $macro_drivers] drivers of SRAM inputs over $macro_slew_limit ns sized up"
# An address or mask input whose driver is a buf_16 already gets a buffer of its own beside the
# macro, which takes the pin and the antenna diodes within 50 um of it off the long net. On run
# R18's ECO u_staging_0's addr0[3] read 0.77 ns at ss against 0.75 ns after this stage: a buf_16
# 640 um away drove it through 17 diodes, 6 of them from the ECO's own antenna rounds.
set split_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set split_reach [ord::microns_to_dbu 50.0]
set split_gap [ord::microns_to_dbu 12.0]
set split_count 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![$inst isBlock]} { continue }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [dict exists $clock_nets [$net getName]]} { continue }
    if {![regexp {^(addr0|addr1|wmask0)\[} [[$iterm getMTerm] getName]]} { continue }
    set slew [eco_net_worst_slew $net]
    if {$slew <= $macro_slew_limit} { continue }
    set driver ""
    set macro_pins 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
      if {[[$other getInst] isBlock]} { incr macro_pins }
    }
    if {$driver eq "" || $macro_pins != 1 || [[[$driver getInst] getMaster] getName] ne "sky130_fd_sc_hd__buf_16"} { continue }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set moved [list $iterm]
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {![string match sky130_fd_sc_hd__diode_* [[$other_inst getMaster] getName]]} { continue }
      lassign [$other_inst getLocation] x y
      if {abs($x - $pin_x) + abs($y - $pin_y) <= $split_reach} { lappend moved $other }
    }
    # beside the macro edge that the pin lies on, outside the halo
    set width [$split_master getWidth]
    set height [$split_master getHeight]
    if {abs($pin_x - [$macro_box xMin]) < 2000} {
      set x [expr {[$macro_box xMin] - $split_gap - $width}]; set y $pin_y
    } elseif {abs($pin_x - [$macro_box xMax]) < 2000} {
      set x [expr {[$macro_box xMax] + $split_gap}]; set y $pin_y
    } elseif {abs($pin_y - [$macro_box yMin]) < 2000} {
      set x $pin_x; set y [expr {[$macro_box yMin] - $split_gap - $height}]
    } else {
      set x $pin_x; set y [expr {[$macro_box yMax] + $split_gap}]
    }
    incr split_count
    set buffer [odb::dbInst_create $block $split_master kit_sram_input_buffer_$split_count]
    set new_net [odb::dbNet_create $block kit_sram_input_net_$split_count]
    foreach other $moved {
      $other disconnect
      $other connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "kit update: %s/%s %.3f ns, driven by buf_16 %s: kit_sram_input_buffer_%d beside it takes the pin and %d diodes" \
      [$inst getName] [[$iterm getMTerm] getName] $slew [[$driver getInst] getName] $split_count [expr {[llength $moved] - 1}]]
  }
}
puts "kit update: $split_count SRAM address and mask inputs take a buffer beside the macro"

# Diodes for what the route's antenna rounds left, clock nets included (jumpers can't lift a clock
# wire above met4).
set antennas [eco_antennas kit_before]
set pins [dict get $antennas signal]
dict for {net_name clock_pins} [dict get $antennas clock] {
  foreach pin_name $clock_pins { dict set pins $pin_name $net_name }
}
eco_add_diodes $pins kit_repair
set diode_clock_nets [dict keys [dict get $antennas clock]]

# Clock pins over 0.30 ns at ss: a buffer before each far group; then the driver one size up on nets
# over 0.23 ns, since on run R4's ECO pins at 0.253 ns at ss read 150.09 ps at tt against sign-off's
# 150 ps; far tree cells off leaf nets over 0.22 ns. The frozen database carries the clock
# stage's and the post-route stage's names already, so this stage's buffers carry kit_.
source [file join [file dirname [info script]] .. flow clock_split.tcl]
foreach command {split_slow_clock_nets isolate_far_tree_loads} {
  proc $command [info args $command] [string map {clock_split_ kit_clock_split_ clock_isolate_ kit_clock_isolate_} [info body $command]]
}
report_clock_pin_slews "kit before" 20
set split_clock_nets [split_slow_clock_nets 0.30 150]
set leaf_clock_nets [dict filter $clock_nets script {name net} {
  set clock_pins 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_clock_tree_master [[[$iterm getInst] getMaster] getName]]} { incr clock_pins }
  }
  expr {$clock_pins > 0}
}]
# eco_restore_clock_cells keeps the sizes listed in ::eco_clock_sized
set ::eco_clock_sized [eco_clock_slew_upsize $leaf_clock_nets 0.23 3]
set sized_clock_nets {}
foreach inst_name [dict keys $::eco_clock_sized] {
  foreach iterm [[[ord::get_db_block] findInst $inst_name] getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend sized_clock_nets [[$iterm getNet] getName] }
  }
}
set sized_clock_nets [lsort -unique $sized_clock_nets]
set split_clock_nets [concat $split_clock_nets [isolate_far_tree_loads 0.22 150]]

# slew and capacitance, setup in the functional mode, then hold in both modes. No mux4 is left, so
# no mux4 margin applies.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -max_passes 4 -verbose
eco_restore_clock_cells $snapshot $clock_nets
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5 -skip_buffer_removal -verbose
eco_report_timing "kit func repaired"
unset_disable_timing -from CLK -to SCD [get_lib_cells $scan_flops]
eco_switch_to_shift
eco_report_timing "kit shift before hold repair"
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5 -skip_buffer_removal -verbose
eco_restore_clock_cells $snapshot $clock_nets
eco_report_timing "kit shift repaired"
eco_report_electrical "kit repaired"

# Every cell that this stage did not add or resize stays locked while the new and resized cells are
# legalized. Locking only the cells that keep their frozen master and place, as the stages before
# the route do, left the swap's replacements free, and the legalizer moved one on
# clknet_0_u_fec.state_clock, a clock net that the stage may not reroute (run R4's ECO).
eco_legalize $snapshot
eco_report_changes $snapshot
report_clock_pin_slews "kit repaired" 20
report_frozen_moves $frozen "after the post-route repair"

set reroute [eco_changed_nets $snapshot]
set touched [lmap name [dict keys $reroute] { if {![dict exists $clock_nets $name] || $name in $diode_clock_nets || $name in $sized_clock_nets || $name in $split_clock_nets} continue; set name }]
if {[llength $touched]} { error "kit update: clock nets changed: [join [lrange $touched 0 9] {, }]" }
puts "kit update: [eco_destroy_wires $reroute] of [dict size $reroute] changed nets lose their wires"

global_route -end_incremental -congestion_iterations 2 -allow_congestion -congestion_report_file [file join $build logs kit_eco_post_repair_congestion.rpt]
# and again without -start_incremental, which clears the overflow (flow/eco_guides.tcl)
eco_route_unrouted kit_eco_post_repair
report_frozen_share $frozen
report_design_area
save_stage 7_6_kit_post_repair
