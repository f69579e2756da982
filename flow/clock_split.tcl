# Sign-off of the release run (commit 3de2cf8) read eight clock pins over 150 ps at tt, all on two
# kinds of net that the tree builder left: the clkbuf_16 leaf clknet_4_15__leaf_clk_ring_regs, whose
# sinks sit in two groups 470 um apart (0.481 ns at ss at the far group), and the first-level nets of
# clk_client, which reach the clock gates of the ingress at the left edge and of the ring node
# 1.9 mm away (0.45 to 0.49 ns at ss). The tree builder clusters the 133 ring registers by the
# buffers' load limit and not by distance, and builds no level below a net whose sinks are gates.
#
# The tree builder's own estimate can't choose them: on the placement estimate of the same tree, 531
# nets would have been split at 0.28 ns, most of them nets that the routed block has well inside the
# limit. The split therefore runs on the routed block's extraction, in the post-route stage.
#
# On each clock net, the register, gate and macro clock pins over the slew limit (ns, worst at any
# loaded corner) are grouped from the one farthest from the driver, and each group takes the other
# clock pins within a box of the given span (um) around its seed. A group more than a span from the
# driver gets a clock buffer at its centre; tree buffers and diodes stay where they are.
# Buffers, inverters and antenna diodes on a clock net are not clock pins.
proc is_clock_tree_master {name} { regexp {__((clk)?(buf|inv|dlygate|dlymetal)|diode)} $name }
proc split_slow_clock_nets {limit span} {
  set block [ord::get_db_block]
  set span_dbu [ord::microns_to_dbu $span]
  set changed {}
  set count 0
  set candidates [lmap net [$block getNets] { if {[$net getSigType] ne "CLOCK"} continue; set net }]
  foreach net $candidates {
    set driver ""
    set movable {}
    set failing {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      if {![$iterm isInputSignal] || [is_clock_tree_master [[[$iterm getInst] getMaster] getName]]} { continue }
      lassign [$iterm getAvgXY] found x y
      set entry [list $iterm $x $y]
      lappend movable $entry
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "" && $pin ne "NULL" && [get_property $pin slew_max] > $limit} { lappend failing [concat $entry [get_property $pin slew_max]] }
    }
    if {$driver eq "" || ![llength $failing]} { continue }
    lassign [$driver getAvgXY] found driver_x driver_y

    # each group is seeded by the failing pin farthest from the driver and takes the clock pins in its box
    set failing [lsort -command [list apply {{x0 y0 a b} {
      expr {(abs([lindex $b 1] - $x0) + abs([lindex $b 2] - $y0)) - (abs([lindex $a 1] - $x0) + abs([lindex $a 2] - $y0))}
    }} $driver_x $driver_y] $failing]
    set taken [dict create]
    foreach seed $failing {
      lassign $seed seed_iterm seed_x seed_y worst
      if {[dict exists $taken $seed_iterm]} { continue }
      set group {}
      foreach entry $movable {
        lassign $entry iterm x y
        if {[dict exists $taken $iterm]} { continue }
        if {abs($x - $seed_x) <= $span_dbu && abs($y - $seed_y) <= $span_dbu} { lappend group $entry; dict set taken $iterm 1 }
      }
      set sum_x 0
      set sum_y 0
      foreach entry $group { incr sum_x [lindex $entry 1]; incr sum_y [lindex $entry 2] }
      set cx [expr {$sum_x / [llength $group]}]
      set cy [expr {$sum_y / [llength $group]}]
      set distance [ord::dbu_to_microns [expr {abs($cx - $driver_x) + abs($cy - $driver_y)}]]
      if {$distance <= $span} {
        puts [format "clock split: %s %.3f ns at %s, %d pins %.0f um from the driver, left as they are" \
          [$net getName] $worst [[$seed_iterm getInst] getName] [llength $group] $distance]
        continue
      }
      set size [llength $group]
      set master_name [expr {$size <= 8 ? "sky130_fd_sc_hd__clkbuf_4" : ($size <= 24 ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__clkbuf_16")}]
      set name clock_split_$count
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${name}_buffer]
      set new_net [odb::dbNet_create $block $name]
      $new_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $new_net
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $new_net
      }
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      puts [format "clock split: %s %.3f ns at %s, %d pins %.0f um from the driver behind %s (%s)" \
        [$net getName] $worst [[$seed_iterm getInst] getName] $size $distance ${name}_buffer $master_name]
      lappend changed $name
      if {[$net getName] ni $changed} { lappend changed [$net getName] }
      incr count
    }
  }
  puts "clock split: $count buffers for clock pins over $limit ns"
  return $changed
}

# Worst slews on register, gate and macro clock pins, for the log
proc report_clock_pin_slews {label {count 10}} {
  set entries {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [is_clock_tree_master [[[$iterm getInst] getMaster] getName]]} { continue }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "" || $pin eq "NULL"} { continue }
      lappend entries [list [get_property $pin slew_max] [get_full_name $pin] [$net getName]]
    }
  }
  set entries [lsort -real -decreasing -index 0 $entries]
  puts "clock-pin slew $label: [llength $entries] pins, worst [format %.3f [lindex $entries 0 0]] ns"
  foreach entry [lrange $entries 0 [expr {$count - 1}]] {
    puts [format "  %.3f ns %s (%s)" {*}$entry]
  }
}

# A split leaves the long wire to the far group's buffer on the net that it came from, and run R2
# showed what that does: the clkbuf_16 leaf clknet_leaf_326_clk_line_regs drove 140 fF, 290 um of it
# to clock_split_0_buffer, and its registers 104 um from the driver read 159.8 ps at tt
# (runs/run_r2.rst). On each clock net whose clock pins are still over the limit (ns, worst at any
# loaded corner) with its driver at its family's largest size, the tree cells farther than the span
# (um) from the driver move to a net of their own, driven by a clock buffer beside the driver. The
# long wires then hang on that buffer, which drives nothing but them.
proc isolate_far_tree_loads {limit span} {
  set block [ord::get_db_block]
  set span_dbu [ord::microns_to_dbu $span]
  set changed {}
  set count 0
  set candidates [lmap net [$block getNets] { if {[$net getSigType] ne "CLOCK"} continue; set net }]
  foreach net $candidates {
    set driver ""
    set worst 0.0
    set far {}
    set far_cap 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq ""} { continue }
    set driver_master [[[$driver getInst] getMaster] getName]
    # only drivers that sizing can't help: the largest clock buffer, or a clock gate
    if {![regexp {__clkbuf_16$|__sdlclkp_4$} $driver_master]} { continue }
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set master [[[$iterm getInst] getMaster] getName]
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {[regexp {__diode} $master]} { continue }
      if {[is_clock_tree_master $master]} {
        if {$distance > $span_dbu} { lappend far $iterm }
        continue
      }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "" && $pin ne "NULL" && [get_property $pin slew_max] > $worst} { set worst [get_property $pin slew_max] }
    }
    if {$worst <= $limit || ![llength $far]} { continue }
    set name clock_isolate_$count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] ${name}_buffer]
    set new_net [odb::dbNet_create $block $name]
    $new_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $new_net
    }
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "clock isolate: %s %.3f ns, %d tree cells over %.0f um from %s behind %s" \
      [$net getName] $worst [llength $far] $span [[$driver getInst] getName] ${name}_buffer]
    lappend changed $name [$net getName]
    incr count
  }
  puts "clock isolate: $count buffers beside drivers with clock pins over $limit ns"
  return $changed
}
