# Antenna repair of the ECO stages: a diode beside a failing pin, or a buffer where diodes no
# longer help

# A diode raises the side-area ratio that a gate may carry only up to a bound: the kit's ratio
# grows with diffusion area by a table that flattens out. On run R7 the detailed route stage's
# antenna rounds left four SRAM data inputs (din0 of u_staging_0 and u_staging_2) each with 45 to 50
# diodes on its net and still over the met4 side-area rule (18,598 against 14,285 on din0[14],
# whose gate area is 0.06 um2 and whose net runs 698 um on met4 round the macro), and three more
# rounds of diodes in the post-route stage left them so. A buffer beside such a pin ends the long
# wire on the buffer's input instead, whose gate area (buf_6, 0.495 um2) is eight times the SRAM
# pin's, and the pin's own net is a few microns long. A signal pin whose net carries four diodes or
# more gets a buffer; every other failing pin, and every clock pin, gets a diode.
set eco_antenna_buffer_diodes 4

proc eco_net_diodes {net} {
  set diodes 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} { incr diodes }
  }
  return $diodes
}

# pins: a dict of failing pin names and their nets' names (signal pins only)
# Returns the pins that take a buffer, and leaves the rest to eco_add_diodes.
proc eco_antenna_buffer_pins {pins} {
  set buffered [dict create]
  dict for {pin_name net_name} $pins {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} { error "ECO: antenna net $net_name not found" }
    if {[eco_net_diodes $net] >= $::eco_antenna_buffer_diodes} { dict set buffered $pin_name $net_name }
  }
  return $buffered
}

proc eco_add_antenna_buffers {pins tag} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_6]
  set count 0
  dict for {pin_name net_name} $pins {
    set split [string last / $pin_name]
    set sink [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$sink eq "NULL"} { error "ECO: antenna pin $pin_name not found" }
    set iterm [$sink findITerm [string range $pin_name [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} { error "ECO: antenna pin $pin_name not found" }
    set net [$iterm getNet]
    set name eco_antenna_buffer_${tag}_$count
    set buffer [odb::dbInst_create $block $master $name]
    set new_net [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $net
    $iterm disconnect
    $iterm connect $new_net
    [$buffer findITerm X] connect $new_net
    # as the diodes are placed: on a macro's pin, or in the sink's row, for the legalizer to finish
    if {[[$sink getMaster] getType] eq "BLOCK"} {
      $buffer setLocation [[$iterm getBBox] xMin] [[$iterm getBBox] yMin]
    } else {
      $buffer setOrient [$sink getOrient]
      $buffer setLocation [[$iterm getBBox] xMin] [lindex [$sink getLocation] 1]
    }
    $buffer setPlacementStatus PLACED
    puts "ECO antennas $tag: $name before $pin_name ([eco_net_diodes $net] diodes on $net_name)"
    incr count
  }
  return $count
}
