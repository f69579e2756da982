# Antenna ECO on the routed block after the post-route stage: a buffer beside each signal pin that
# still breaks an antenna rule, and a diode beside each clock pin, then a route of what changed
#
# The post-route stage's diode rounds stop after three. On run R8 they left one pin,
# u_staging_2.u_macro/addr0[3], at a met4 side-area ratio of 4,624 against 4,373 after a diode in
# each of two rounds. A pin that the rounds leave has had its diodes, so it takes a buffer
# (flow/eco_antenna_buffers.tcl). With no violator and no pin left the stage saves the block unchanged.
#
# It first reads the routed block's extraction at both corners, with the rules that sign-off uses,
# and repairs slew and capacitance. The post-route stage repairs on the detailed route's extraction
# and sees the nets that it changes only by estimate. On run R9 sign-off then found one of its
# load buffers, a clkbuf_1 driving 250 um to two gates, at 82.6 fF against 81.5 fF and 1.52 ns of
# slew against 1.5 ns at ss.
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] eco_guides.tcl]
source [file join [file dirname [info script]] eco_antenna_buffers.tcl]
set input 5_4_post_route
load_stage $input
set_parasitics
eco_constraints func
read_constraints [file normalize [file join [file dirname [info script]] .. constraints utx_func_scan_inputs.sdc]]
dont_use_cells
set_dont_use [get_lib_cells */sky130_fd_sc_hd__dlxtn_*]
set_routing_layers -signal met1-met4 -clock met3-met4
eco_read_spefs $input

# slew and capacitance violators on the extraction, at both corners
proc electrical_violators {label} {
  eco_report_electrical $label
  set count 0
  foreach corner {slow fast} {
    foreach check {max_slew max_capacitance} {
      set report [open [file join $::build logs eco_${label}_${corner}_${check}.rpt]]
      incr count [regexp -all -line {\(VIOLATED\)\s*$} [read $report]]
      close $report
    }
  }
  return $count
}
set violators [electrical_violators antenna_eco_before]

set antennas [eco_antennas antenna_eco]
set signal [dict get $antennas signal]
set clock [dict create]
dict for {net_name clock_pins} [dict get $antennas clock] {
  foreach pin_name $clock_pins { dict set clock $pin_name $net_name }
}
if {$violators || [dict size $signal] || [dict size $clock]} {
  set snapshot [eco_snapshot]
  global_route -start_incremental -congestion_iterations 2 -allow_congestion
  if {$violators} {
    repair_design -slew_margin 10 -cap_margin 10
    electrical_violators antenna_eco_repaired
  }
  eco_add_antenna_buffers $signal antenna_eco
  eco_add_diodes $clock antenna_eco
  eco_legalize $snapshot
  eco_report_changes $snapshot
  puts "antenna ECO: [eco_destroy_wires [eco_changed_nets $snapshot]] nets lose their wires"
  global_route -end_incremental -congestion_iterations 2 -allow_congestion
  eco_route_unrouted antenna_eco
  set drc_report [file join $build logs antenna_eco_drc.rpt]
  detailed_route -output_drc $drc_report -drc_report_iter_step 4 -droute_end_iter 24 -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "antenna ECO: $violations routing violations"
  if {$violations != 0} { error "antenna ECO: $violations routing violations left ($drc_report)" }
  set antennas [eco_antennas antenna_eco_final]
}
report_design_area
save_stage 5_5_antenna_eco
