# Register-skew trim on the routed block's own extraction, in the post-route stage
#
# The clock and global-route stages trim the trees on the global route's estimate of the clock
# wires. On run R4 the routed wires then drifted from that estimate by -0.42 to +0.05 ns over the
# registers of clk_line, and its register skew read 0.692 ns at ss on the final block against
# 0.640 ns (5% of the period). Here the arrivals are those of the routed extraction, and only the
# pins whose registers lead the latest one by more than eco_trim_tolerance take stages, so that
# few nets change and the latest register stays where it is.
source [file join [file dirname [info script]] clock_gates.tcl]

# Antenna diodes on the clock nets have no clock pin to time; counted as registers, each one on an
# upper net would get a chain of its own.
rename rise_arrival register_rise_arrival
proc rise_arrival {iterm clock} {
  if {[string match *__diode_* [[[$iterm getInst] getMaster] getName]]} { return "" }
  return [register_rise_arrival $iterm $clock]
}

# The clock stage's trim cells are clock_trim_N already, so this stage's are eco_clock_trim_N.
proc insert_trim [info args insert_trim] [string map {clock_trim_ eco_clock_trim_} [info body insert_trim]]

# A chain changes the net that it hangs on, and that net is routed again. On run R6's first trial
# the rerouted upper nets read up to 0.09 ns slower than before (clknet_1_0_0_clk_line, whose
# subtree holds the latest registers), and the latest register went from 5.269 to 5.364 ns. So no
# chain goes on a net whose latest register lies within eco_trim_guard of the clock's latest; the
# stages that it would take go one level down instead, onto the early node's own output net.
set eco_trim_guard 0.25
proc trim_below {net target added step} {
  set upper 0
  set net_latest ""
  foreach iterm [$net getITerms] {
    if {[dict exists $::trim_latest $iterm]} {
      set below [dict get $::trim_latest $iterm]
      if {$below ne "" && ($net_latest eq "" || $below > $net_latest)} { set net_latest $below }
    }
    if {![$iterm isInputSignal] || [clock_input_of [$iterm getInst]] ne $iterm} { continue }
    if {[output_net_of [$iterm getInst]] ne "NULL"} { set upper 1 }
  }
  # the target lies trim_tolerance below the clock's latest register
  set hot [expr {$net_latest ne "" && $net_latest > $target + $::trim_tolerance - $::eco_trim_guard}]
  foreach iterm [$net getITerms] {
    if {![dict exists $::trim_latest $iterm]} { continue }
    set node [expr {[clock_input_of [$iterm getInst]] eq $iterm}]
    if {!$node && (!$upper || [[$iterm getInst] isBlock])} { continue }
    set latest [dict get $::trim_latest $iterm]
    if {$latest eq ""} { continue }
    set stages [expr {int(floor(($target - $latest - $added) / $step))}]
    if {$hot} {
      if {$stages > 0} { incr ::eco_trim_pushed }
      set stages 0
    }
    if {$stages > 0} { insert_trim $iterm $stages }
    if {$node} {
      trim_below [output_net_of [$iterm getInst]] $target [expr {$added + max($stages, 0) * $step}] $step
    }
  }
}

# earliest and latest register arrival of each clock at the trim corner, in ns
proc eco_register_spread {clock} {
  set ::trim_latest {}
  set root [[[ord::get_db_block] findBTerm $clock] getNet]
  set latest [latest_below $root $clock]
  set earliest ""
  dict for {iterm below} $::trim_latest {
    if {$below eq "" || [clock_input_of [$iterm getInst]] eq $iterm} { continue }
    if {$earliest eq "" || $below < $earliest} { set earliest $below }
  }
  return [list $earliest $latest]
}

proc eco_report_register_spread {label} {
  sta::worst_slack_cmd max
  foreach clock {clk_line clk_client clk_ring} {
    lassign [eco_register_spread $clock] earliest latest
    puts [format "ECO clock trim %s: %s registers %.3f to %.3f ns, spread %.3f ns" $label $clock $earliest $latest [expr {$latest - $earliest}]]
  }
}

# Trims every clock and returns the nets that lost or gained a pin: the nets ahead of each new chain
# and the chains' own nets.
proc eco_trim_clock_trees {tolerance step} {
  eco_report_register_spread "before"
  set ::trim_tolerance $tolerance
  set ::trim_count 0
  set ::eco_trim_pushed 0
  balance_clock_trees $step
  puts "ECO clock trim: $::eco_trim_pushed chains moved one level down, off nets within $::eco_trim_guard ns of their clock's latest register"
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match eco_clock_trim_*_buffer [$inst getName]]} { continue }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { lappend nets [[$iterm getNet] getName] }
    }
  }
  # The new stages' nets have no extraction yet; they are a few microns long, and read as such.
  eco_report_register_spread "after (new nets unextracted)"
  return [lsort -unique $nets]
}
