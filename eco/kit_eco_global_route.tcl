# Global route of the repaired ECO database from scratch, repair on its parasitics, antenna repair
source [file join [file dirname [info script]] kit_eco_common.tcl]
source [file join [file dirname [info script]] .. flow eco_guides.tcl]
load_stage 7_3_kit_shift_hold
# The global router takes its clock nets from the constraints; without them it routes them as signals.
eco_constraints func
source [file join [file dirname [info script]] .. flow scan_timing.tcl]
free_scan_ports
kit_dont_use
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]
set frozen [frozen_placements]

# Layer RC by corner as the flow's global route sets it, on the kit update's layer RC
source [file join [file dirname [info script]] .. flow corner_rc.tcl]
kit_parasitics
set layers 0
foreach line [split [read_text [file join $kit_update setRC.tcl]] \n] {
  if {[regexp {^set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)} $line -> layer cap res]} {
    dict for {corner scale} $corner_rc_scale {
      lassign $scale cap_scale res_scale
      set_layer_rc -corner $corner -layer $layer -capacitance [expr {$cap * $cap_scale}] -resistance [expr {$res * $res_scale}]
    }
    incr layers
  } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via res]} {
    dict for {corner scale} $corner_rc_scale {
      set_layer_rc -corner $corner -via $via -resistance [expr {$res * [lindex $scale 1]}]
    }
  } elseif {[regexp {^set_wire_rc} $line]} {
    dict for {corner scale} $corner_rc_scale { eval $line -corner $corner }
  }
}
if {$layers != 6} { error "kit update: $layers layers in the kit update's setRC.tcl, expected 6" }

proc routed_nets {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] $net }
  }
  return $nets
}

# The block is routed again as the flow's post-route stage routes it. An incremental route of the
# 18,877 nets that the ECO touched stalled near 330 violations, while the flow's first detailed
# route from a full global route reached none. Every signal and clock wire goes, and the global
# route starts afresh with the global route stage's capacity adjustments.
puts "kit update: [eco_destroy_wires [routed_nets]] signal and clock nets lose their wires"
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -congestion_iterations 15 -allow_congestion \
  -congestion_report_file [file join $build logs kit_eco_congestion.rpt] -verbose

estimate_parasitics -global_routing
report_kit_timing "fresh global route"

# Repair on global-route parasitics as the flow's global route stage repairs, with every frozen cell
# that keeps its master locked at each legalization. No mux4 is left, so the FEC margin stands on
# the plan's uncertainty alone.
repair_design -slew_margin 25 -cap_margin 20
global_route -start_incremental -congestion_iterations 2 -allow_congestion
legalize_changed $frozen
global_route -end_incremental -congestion_iterations 2 -allow_congestion \
  -congestion_report_file [file join $build logs kit_eco_repair_design.rpt]
report_frozen_moves $frozen "after repair_design"

estimate_parasitics -global_routing
source [file join [file dirname [info script]] .. flow mux4_margin.tcl]
set_fec_margins
# No gate clones in either repair_timing here: a clone of the flow's own global route stage went
# 1,370 um from its driver on run R10's first attempt (flow/global_route.tcl). No buffer removal
# either; the stage has run to the end that way on the closing ECO's database (runs/kit_eco.rst,
# Run R11), and not otherwise since the closing ECO came in.
# The antenna repair names its diodes ANTENNA_<n> from the lowest free n up without checking the
# name, and stops on a null instance at a name in use, so no stage ahead of it removes a diode.
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05 -max_buffer_percent 10 -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -max_passes 4 -verbose
global_route -start_incremental -congestion_iterations 2 -allow_congestion
legalize_changed $frozen
global_route -end_incremental -congestion_iterations 2 -allow_congestion \
  -congestion_report_file [file join $build logs kit_eco_repair_timing.rpt]
report_frozen_moves $frozen "after repair_timing"

# Jumpers first, diodes on what is left, clock nets included. The antenna repair holds only the
# failing gates in place, and its legalizer moved 4,917 frozen cells beside its diodes, clock
# buffers and flops among them, so the frozen cells are locked while it runs. It sets the gates that
# it repaired to PLACED after its legalizer, and a second iteration in the same call moved 29 of
# them, so each round of diodes is a call of its own, with the lock set again.
set locked [lock_unchanged $frozen]
repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only -ratio_margin 30 -iterations 1 -allow_congestion
unlock $locked
foreach round {1 2} {
  set locked [lock_unchanged $frozen]
  repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -ratio_margin 30 -iterations 1 -allow_congestion
  unlock $locked
}
check_antennas -report_file [file join $build logs kit_eco_global_antennas.rpt]
check_legal
report_frozen_moves $frozen "after antenna repair"

# The diodes load their nets, so the repair runs once more after them.
estimate_parasitics -global_routing
repair_design -slew_margin 25 -cap_margin 20
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05 -max_buffer_percent 10 -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -max_passes 4 -verbose
global_route -start_incremental -congestion_iterations 2 -allow_congestion
legalize_changed $frozen
global_route -end_incremental -congestion_iterations 2 -allow_congestion \
  -congestion_report_file [file join $build logs kit_eco_repair_final.rpt]
report_frozen_moves $frozen "after the second repair"

estimate_parasitics -global_routing
clear_mux4_margins
report_kit_timing "functional mode, repaired at global route"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# hold in the scan shift mode
eco_switch_to_shift
estimate_parasitics -global_routing
report_kit_timing "shift mode before repair"
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 5 -verbose
global_route -start_incremental -congestion_iterations 2 -allow_congestion
legalize_changed $frozen
global_route -end_incremental -congestion_iterations 2 -allow_congestion \
  -congestion_report_file [file join $build logs kit_eco_shift_hold.rpt]
estimate_parasitics -global_routing
report_kit_timing "shift mode after repair"

check_antennas -report_file [file join $build logs kit_eco_global_antennas_final.rpt]
check_legal
report_frozen_moves $frozen "at the end of global route"
report_frozen_share $frozen
report_design_area

# A net without guides would be left open by the router.
set unguided {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  if {![llength [$net getGuides]]} { lappend unguided [$net getName] }
}
if {[llength $unguided]} {
  error "kit update: [llength $unguided] nets without guides, such as [lrange $unguided 0 4]"
}
# Guides over a macro core are listed, as the flow's global route stage lists them: the route
# after this stage is a whole-block route from this global route, as the flow's detailed route is,
# and it mends a net left with violations in a session of its own (eco/kit_eco_route.tcl). On
# run R18 this stage stopped on net18496's met1 guide over u_staging_0, where the flow's detailed
# route had routed the four nets guided over that core round it with 0 violations.
set crossing [macro_core_guides]
puts "kit update: global route: [llength $crossing] guides of [llength [lsort -unique [lmap entry $crossing {lindex $entry 0}]]] nets over a macro core"
foreach entry [lsort -unique $crossing] { puts "  [join $entry { }]" }
save_stage 7_4_kit_global_route
