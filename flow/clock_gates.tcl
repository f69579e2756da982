# Leaf buffers below the clock gates, and the latency trim after the tree

# The registers behind one gate are scattered across the die (a PCS buffer pair's 132 bits sit with
# the logic that reads each bit), and the tree builder clusters the sinks of a net only from 200 sinks
# up. Below that it splits a gated net by sink count alone, so one leaf buffer drove up to 15 registers
# spread over 950 x 480 um. Each gate's registers are split here by place into groups of bounded
# extent, each group gets a leaf buffer, and the tree builder builds the gated tree down to them.
set gate_leaf_span 150.0
set gate_leaf_size 16
set gate_leaf_masters {4 sky130_fd_sc_hd__clkbuf_4 16 sky130_fd_sc_hd__clkbuf_8}

# halves a group at its median along the longer side until every part is small enough
proc split_by_place {pins span size} {
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $size && $width + $height <= $span} { return [list $pins] }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 $half-1] $span $size] \
                 [split_by_place [lrange $sorted $half end] $span $size]]
}

# Returns the leaf nets, which the tree builder must leave alone.
proc build_gate_leaves {} {
  set block [ord::get_db_block]
  set span [expr {round($::gate_leaf_span * [$block getDbUnitsPerMicron])}]
  set leaf_nets {}
  set moved {}
  foreach gate [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$gate getMaster] getName]]} { continue }
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} { error "CTS: [$gate getName]/GCLK is unconnected" }

    set pins {}
    foreach iterm [$gated_net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      lassign [$iterm getAvgXY] found x y
      lappend pins [list $iterm $x $y]
    }
    if {![llength $pins]} { error "CTS: [$gate getName] clocks nothing" }

    set sum_x 0
    set sum_y 0
    foreach group [split_by_place $pins $span $::gate_leaf_size] {
      set x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / [llength $group]}]
      set name gated_clock_leaf_[llength $leaf_nets]
      foreach {most master} $::gate_leaf_masters {
        if {[llength $group] <= $most} { break }
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
      set leaf_net [odb::dbNet_create $block $name]
      $leaf_net setSigType CLOCK
      [$buffer findITerm A] connect $gated_net
      [$buffer findITerm X] connect $leaf_net
      foreach pin $group {
        set iterm [lindex $pin 0]
        $iterm disconnect
        $iterm connect $leaf_net
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend leaf_nets $leaf_net
      incr sum_x [expr {$x * [llength $group]}]
      incr sum_y [expr {$y * [llength $group]}]
    }

    # gate at the centroid of its registers
    lassign [$gate getLocation] old_x old_y
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]
    $gate setLocation $x $y
    lappend moved [expr {hypot($x - $old_x, $y - $old_y) / [$block getDbUnitsPerMicron]}]
  }
  puts [format "clock gates: %d gates, %d leaf buffers, gates moved %.1f um on average, %.1f um at most" \
    [llength $moved] [llength $leaf_nets] [expr {[tcl::mathop::+ {*}$moved] / [llength $moved]}] \
    [tcl::mathfunc::max {*}$moved]]
  return $leaf_nets
}

# The tree builder misjudged the gated branches, and its H-trees over the L-shaped core came out
# lopsided. At the slow corner the west of clk_line's register tree arrived 0.6 ns after the east, and
# registers at clk_client's top right up to 1.3 ns before its latest leaves. Each branch that arrives
# early is delayed by a chain of small clock buffers at its input, placed as high in the tree as its
# latest register allows, so that every register comes close to the latest arrival of its clock.
set trim_master sky130_fd_sc_hd__clkbuf_1
set trim_corner slow

proc is_tree_cell {master} { regexp {__clk(buf|inv|dlybuf)} $master }
proc is_clock_gate {master} { string match sky130_fd_sc_hd__sdlclkp_* $master }
proc clock_input_of {inst} {
  set master [[$inst getMaster] getName]
  if {[is_clock_gate $master]} { return [$inst findITerm CLK] }
  if {[is_tree_cell $master]} { return [$inst findITerm A] }
  return NULL
}

proc output_net_of {inst} {
  set output [expr {[is_clock_gate [[$inst getMaster] getName]] ? [$inst findITerm GCLK] : [$inst getFirstOutput]}]
  return [$output getNet]
}

# The tree builder's own latency balancing delays whole register trees to match its estimate of the
# gated branches (three clkbuf_16, 0.6 ns at the slow corner, ahead of clk_line_regs), and the PCS
# registers still arrived 0.7 ns early. Its delay buffers come out, and the trim below balances the
# trees from timing.
proc remove_delay_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]] || ![is_tree_cell [[$inst getMaster] getName]]} { continue }
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    if {$output_net ne "NULL"} {
      foreach iterm [$output_net getITerms] {
        $iterm disconnect
        $iterm connect $input_net
      }
      odb::dbNet_destroy $output_net
    }
    incr removed
  }
  puts "clock trim: $removed delay buffers of the tree builder removed"
}

# arrival of the rising edge at a pin, midway between early and late, in ns
proc rise_arrival {iterm clock} {
  set vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0]
  set early {}
  set late {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name]} { continue }
      if {$corner ne $::trim_corner || $name ne $clock} { continue }
      lappend [expr {$side eq "min" ? "early" : "late"}] [$path arrival]
    }
    $paths finish
  }
  if {![llength $early] || ![llength $late]} { return "" }
  return [expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2.0 * 1e9}]
}

# latest register arrival below each clock input pin on a net, in ::trim_latest
proc latest_below {net clock} {
  set latest ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[clock_input_of $inst] eq $iterm} {
      # the tree builder's dummy loads drive nothing
      set output [output_net_of $inst]
      if {$output eq "NULL"} { continue }
      set below [latest_below $output $clock]
    } else {
      set below [rise_arrival $iterm $clock]
    }
    dict set ::trim_latest $iterm $below
    if {$below ne "" && ($latest eq "" || $below > $latest)} { set latest $below }
  }
  return $latest
}

# a chain of trim stages ahead of a clock input pin, placed at its cell
proc insert_trim {input stages} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::trim_master]
  set net [$input getNet]
  $input disconnect
  lassign [[$input getInst] getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name clock_trim_[incr ::trim_count]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  $input connect $net
}

# Top down, a pin takes as many stages as the latest register below it can afford. A register
# that hangs on an upper net of the tree, beside its buffers, gets its own chain. The tree builder's
# dummy loads drive nothing and do not make a leaf net an upper one: counted as tree cells, they gave
# every register on their leaf a chain of its own (6,793 stages on the routed block of run R3).
proc trim_below {net target added step} {
  set upper 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [clock_input_of [$iterm getInst]] ne $iterm} { continue }
    if {[output_net_of [$iterm getInst]] ne "NULL"} { set upper 1 }
  }
  foreach iterm [$net getITerms] {
    if {![dict exists $::trim_latest $iterm]} { continue }
    set node [expr {[clock_input_of [$iterm getInst]] eq $iterm}]
    # an SRAM clock pin moves only with its leaf, since a trim stage cannot drive it
    if {!$node && (!$upper || [[$iterm getInst] isBlock])} { continue }
    set latest [dict get $::trim_latest $iterm]
    if {$latest eq ""} { continue }
    set stages [expr {int(floor(($target - $latest - $added) / $step))}]
    if {$stages > 0} { insert_trim $iterm $stages }
    if {$node} {
      trim_below [output_net_of [$iterm getInst]] $target [expr {$added + max($stages, 0) * $step}] $step
    }
  }
}

# One pass over each clock from its port, with step the delay of one trim stage in ns. The target
# stays trim_tolerance below the latest register, which keeps the added insertion delay small, and a
# second pass keeps the first pass's target.
set trim_tolerance 0.15

proc balance_clock_trees {step} {
  set block [ord::get_db_block]
  set before $::trim_count
  # arrivals are searched only on demand
  sta::worst_slack_cmd max
  foreach clock {clk_line clk_client clk_ring} {
    set ::trim_latest {}
    set root [[$block findBTerm $clock] getNet]
    set latest [latest_below $root $clock]
    if {![info exists ::trim_target($clock)]} { set ::trim_target($clock) [expr {$latest - $::trim_tolerance}] }
    set earliest ""
    dict for {iterm below} $::trim_latest {
      if {$below eq "" || [clock_input_of [$iterm getInst]] eq $iterm} { continue }
      if {$earliest eq "" || $below < $earliest} { set earliest $below }
    }
    puts [format "clock trim: %s registers %.3f to %.3f ns, target %.3f ns" $clock $earliest $latest $::trim_target($clock)]
    trim_below $root $::trim_target($clock) 0.0 $step
  }
  puts [format "clock trim: %d stages of %s added, %.3f ns each" [expr {$::trim_count - $before}] $::trim_master $step]
}
set trim_count 0
