# Timing ECO on the routed block: repairs on its extracted parasitics, up to an incremental global route
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] eco_guides.tcl]
source [file join [file dirname [info script]] eco_antenna_buffers.tcl]
set input 5_2_detail_route
load_stage $input
set_parasitics
eco_constraints func
# Sign-off's functional mode also reads the scan data pins' constraints. Without them the repair
# chased the scan_in to SCD paths, and a split buffer on the scan_in[0] net left 7.1 ns of slew on the
# diodes behind it after the route.
set func_scan_sdc [file normalize [file join [file dirname [info script]] .. constraints utx_func_scan_inputs.sdc]]
read_constraints $func_scan_sdc
set scan_flops {*/sky130_fd_sc_hd__sdfxtp_* */sky130_fd_sc_hd__sdfrtp_* */sky130_fd_sc_hd__sdfstp_* */sky130_fd_sc_hd__sedfxtp_*}
dont_use_cells
set_dont_use [get_lib_cells */sky130_fd_sc_hd__dlxtn_*]
set_routing_layers -signal met1-met4 -clock met3-met4
eco_read_spefs $input

eco_report_timing "before"
eco_report_electrical "before"

set guided [llength [lmap net [[ord::get_db_block] getNets] { if {![llength [$net getGuides]]} continue; set net }]]
puts "ECO: $guided nets with global-route guides"

set snapshot [eco_snapshot]
set clock_nets [eco_clock_nets]

# Every global_route call resets the router to 50 rounds with no congestion allowed, so the
# incremental calls say otherwise: with a few overflows left they spent their time ripping up.
global_route -start_incremental -congestion_iterations 2 -allow_congestion

# Register skew on the routed wires (flow/clock_trim_routed.tcl): stages ahead of the pins whose
# registers lead the latest one by more than 0.35 ns at ss. A clkbuf_1 stage read 0.20 to 0.22 ns
# on run R4's routed block. In trials on that block, a tolerance of 0.40 ns left leaves at 4.671 ns
# untrimmed, 0.002 ns short of a stage, with 5.269 ns the latest: a skew of 0.60 ns before the
# reroute, too close to 0.640 ns.
source [file join [file dirname [info script]] clock_trim_routed.tcl]
set trim_clock_nets [eco_trim_clock_trees 0.35 0.20]

# Antenna diodes on signal and clock nets. Jumpers can't lift a clock wire above met4, so the
# clock nets take diodes too, and only those nets lose their clock wires here. A signal pin whose
# net has diodes enough takes a buffer instead (flow/eco_antenna_buffers.tcl).
set antennas [eco_antennas before]
set pins [dict get $antennas signal]
set buffered [eco_antenna_buffer_pins $pins]
eco_add_antenna_buffers $buffered repair
set pins [dict remove $pins {*}[dict keys $buffered]]
dict for {net_name clock_pins} [dict get $antennas clock] {
  foreach pin_name $clock_pins { dict set pins $pin_name $net_name }
}
eco_add_diodes $pins repair
set diode_clock_nets [dict keys [dict get $antennas clock]]

# Clock pins over 0.30 ns at ss on the routed wires, which is 130 to 140 ps at tt against sign-off's
# 150 ps, get a buffer in front of each far group (flow/clock_split.tcl); the nets left over it get
# their driver sized up.
source [file join [file dirname [info script]] clock_split.tcl]
# The clock stage's buffers are named clock_split_N and clock_isolate_N already, so this stage's
# carry the prefix eco_.
foreach command {split_slow_clock_nets isolate_far_tree_loads} {
  proc $command [info args $command] [string map {clock_split_ eco_clock_split_ clock_isolate_ eco_clock_isolate_} [info body $command]]
}
report_clock_pin_slews "before" 20
set split_clock_nets [split_slow_clock_nets 0.30 150]
# Sizing a driver reroutes its input and output nets, so only nets with clock pins over the limit
# take part: in the trial of commit 55e51d1, 0.25 ns over every pin of every clock net sized trim
# buffers whose loads sign-off does not check, and the route stalled on the nets that they rerouted.
set leaf_clock_nets [dict filter $clock_nets script {name net} {
  set clock_pins 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_clock_tree_master [[[$iterm getInst] getMaster] getName]]} { incr clock_pins }
  }
  expr {$clock_pins > 0}
}]
set ::eco_clock_sized [eco_clock_slew_upsize $leaf_clock_nets 0.30 3]
# a sized driver's input net changes too
set sized_clock_nets {}
foreach inst_name [dict keys $::eco_clock_sized] {
  foreach iterm [[[ord::get_db_block] findInst $inst_name] getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend sized_clock_nets [[$iterm getNet] getName] }
  }
}
set sized_clock_nets [lsort -unique $sized_clock_nets]
# Far tree cells move off leaf nets whose driver can't be sized further. The limit is 0.22 ns here:
# on run R2's routed block, pins at 0.257 ns at ss read 159.8 ps at tt, since a wire's slew grows
# less than a cell's from tt to ss, and the split above found nothing to do on them.
set split_clock_nets [concat $split_clock_nets [isolate_far_tree_loads 0.22 150]]

# slew and capacitance, then setup in the functional mode
repair_design -slew_margin 10 -cap_margin 10
source [file join [file dirname [info script]] mux4_margin.tcl]
set_mux4_margins slow
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -max_passes 4 -verbose
clear_mux4_margins
eco_restore_clock_cells $snapshot $clock_nets

# hold in the functional mode, then in scan shift
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5 -skip_buffer_removal -verbose
eco_report_timing "func repaired"
# the shift mode times every SCD pin
unset_disable_timing -from CLK -to SCD [get_lib_cells $scan_flops]
eco_switch_to_shift
eco_report_timing "shift before hold repair"
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5 -skip_buffer_removal -verbose
eco_restore_clock_cells $snapshot $clock_nets
eco_report_timing "shift repaired"
eco_report_electrical "repaired"

# repair_design leaves a few long nets over the slew limit at the slow corner (one buf_12 drove a
# gate 1.19 mm away at 1.63 ns). Each such net gets a buffer in front of its failing loads,
# 250 um from them towards the driver.
set split_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set split_reach [ord::microns_to_dbu 250.0]
set report [open [file join $build logs eco_repaired_slow_max_slew.rpt]]
set loads [dict create]
while {[gets $report line] >= 0} {
  if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name term_name]} { continue }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]] }
  if {$inst eq "NULL"} { error "ECO: slew pin $inst_name/$term_name not found" }
  set iterm [$inst findITerm $term_name]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} { continue }
  set net [$iterm getNet]
  if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} { continue }
  dict lappend loads [$net getName] $iterm
}
close $report
set split 0
dict for {net_name iterms} $loads {
  set net [[ord::get_db_block] findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  if {$driver eq ""} { continue }
  lassign [$driver getAvgXY] found driver_x driver_y
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set load_x [expr {$sum_x / [llength $iterms]}]
  set load_y [expr {$sum_y / [llength $iterms]}]
  set length [expr {abs($driver_x - $load_x) + abs($driver_y - $load_y)}]
  if {$length <= $split_reach} { continue }
  set share [expr {double($split_reach) / $length}]
  set buffer [odb::dbInst_create [ord::get_db_block] $split_master eco_slew_split_$split]
  set new_net [odb::dbNet_create [ord::get_db_block] eco_slew_split_$split]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $new_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $new_net
  }
  $buffer setLocation [expr {round($load_x + ($driver_x - $load_x) * $share)}] [expr {round($load_y + ($driver_y - $load_y) * $share)}]
  $buffer setPlacementStatus PLACED
  incr split
}
puts "ECO: $split long nets split by a buffer before their far loads"

eco_legalize $snapshot
eco_report_changes $snapshot
report_clock_pin_slews "repaired" 20

# Only the nets whose pins changed or moved lose their wires.
set reroute [eco_changed_nets $snapshot]
set touched [lmap name [dict keys $reroute] { if {![dict exists $clock_nets $name] || $name in $diode_clock_nets || $name in $sized_clock_nets || $name in $split_clock_nets || $name in $trim_clock_nets} continue; set name }]
if {[llength $touched]} { error "ECO: clock nets changed: [join [lrange $touched 0 9] {, }]" }
puts "ECO: [eco_destroy_wires $reroute] of [dict size $reroute] changed nets lose their wires"

global_route -end_incremental -congestion_iterations 2 -allow_congestion -congestion_report_file [file join $build logs eco_congestion.rpt]
# and again without -start_incremental, which clears the overflow (flow/eco_guides.tcl)
eco_route_unrouted eco
report_design_area
save_stage 5_3_eco_repair
