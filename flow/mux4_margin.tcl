# Setup margin for repair on paths through mux4 cells
# The kit update splits each mux4 into three mux2 cells, one level more, and adds 12% of wire
# capacitance, so the plan keeps 5% of the capture period on paths through one mux4 level and 8% through
# two. Repair reaches that margin when the capture registers of those paths carry the margin as extra
# setup uncertainty on their clock pins. This is a repair target of the flow only: sign-off's
# constraints keep the plan's uncertainty.
set mux4_margin_pct [dict create 1 5.0 2 8.0]

proc set_mux4_margins {corner} {
  set block [ord::get_db_block]
  set outputs {}
  foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__mux4_* [[$inst getMaster] getName]]} {
      lappend outputs [sta::find_pin "[$inst getName]/X"]
    }
  }
  if {![llength $outputs]} { error "mux4 margin: no mux4 cell" }
  # capture clock pin -> {levels clock}
  set targets [dict create]
  foreach {levels throughs} [list 1 [list -through $outputs] 2 [list -through $outputs -through $outputs]] {
    set paths [find_timing_paths -path_delay max -corner $corner {*}$throughs -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
      set clock [get_property $path endpoint_clock]
      if {$clock in {"" NULL}} { continue }
      set end [get_property $path endpoint]
      set clock_pin ""
      foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $end]] {
        if {[get_property $pin is_register_clock]} { set clock_pin $pin }
      }
      if {$clock_pin eq ""} { continue }
      dict set targets [get_full_name $clock_pin] [list $levels [get_name $clock] [get_property $clock period]]
    }
  }
  set counts [dict create 1 0 2 0]
  set ::mux4_margin_pins [dict keys $targets]
  set ::mux4_margin_values [dict create]
  dict for {pin target} $targets {
    lassign $target levels clock period
    set base [dict get $::mux4_base_uncertainty $clock]
    set value [expr {$base + [dict get $::mux4_margin_pct $levels] / 100.0 * $period}]
    set_clock_uncertainty -setup $value [get_pins $pin]
    dict set ::mux4_margin_values $pin $value
    dict incr counts $levels
  }
  puts "mux4 margin: [dict get $counts 1] capture registers at 5% and [dict get $counts 2] at 8% of the period"
}

# Setup margin for repair on the FEC's registers. After the repair at global route the parity loop
# read +0.073 ns at ss on the estimate, and sign-off of the routed block read -0.613 ns on it
# (release run, commit 3de2cf8): its XOR levels drive nets of 85 to 460 fF across a block of
# 1,100 x 520 um, whose routed length and coupling the estimate does not see. Repair at global
# route therefore aims 0.7 ns further on every FEC capture register, on top of any mux4 margin.
# A repair target of the flow only, like the mux4 margin.
set fec_margin 0.7
proc set_fec_margins {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match u_fec.* [$inst getName]]} { continue }
    foreach iterm [$inst getITerms] {
      if {![$iterm isClocked]} { continue }
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins $pin_name]
      if {[dict exists $::mux4_margin_values $pin_name]} {
        set base [dict get $::mux4_margin_values $pin_name]
      } else {
        set base [dict get $::mux4_base_uncertainty clk_line]
      }
      set_clock_uncertainty -setup [expr {$base + $::fec_margin}] $pin
      lappend ::mux4_margin_pins $pin_name
      incr count
    }
  }
  if {!$count} { error "FEC margin: no FEC register" }
  puts "FEC margin: $count capture registers $::fec_margin ns further"
}

# back to the plan's uncertainty, for reports
proc clear_mux4_margins {} {
  foreach pin [lsort -unique $::mux4_margin_pins] { unset_clock_uncertainty -setup [get_pins $pin] }
  set ::mux4_margin_pins {}
  set ::mux4_margin_values [dict create]
}
set mux4_margin_pins {}
set mux4_margin_values [dict create]

# the plan's setup uncertainty, 3% of each period
set mux4_base_uncertainty [dict create clk_line 0.384 clk_client 0.36 clk_ring 1.2]
