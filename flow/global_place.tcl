# Global placement
source [file join [file dirname [info script]] common.tcl]
load_stage 2_6_scan_swap
set_parasitics
read_constraints
dont_use_cells

# At a density of 0.65 the cells packed into one block around the notch corner, and global routing
# overflowed there after the clock tree. After two rounds of global routing the overflow was 2,800
# at a density of 0.5, 2,300 with two sites of padding and 1,400 at 0.4 (runs/routing.rst).
# Timing-driven placement still pulls the long paths together.
#
# The 132 SerDes nets fan out to the notch edges above and right of the corner, and logic placed
# there left the detailed router 19,749 violations in the trial. Partial blockages keep a strip along
# each notch edge nearly free of cells during global placement: at a blockage density of 25% the
# bins there have no room at the target of 0.4, and at 50% left of the corner they have little.
# With the output registers on the edges (below), the logic otherwise crowded along the vertical
# edge over the lower staging SRAMs. Padding of two sites on every cell spreads the dense logic
# further. Three rounds of global routing left 2,227 overflows against 4,255 with the strip above the
# horizontal edge alone and 8,569 without blockages (runs/routing.rst).
set corner_x [expr {$notch_width}]
set corner_y [expr {$notch_height}]
set blockages [list \
  [create_blockage -region [list [expr {$corner_x + 5}] $corner_y [expr {$corner_x + 1025}] [expr {$corner_y + 403}]] -max_density 25] \
  [create_blockage -region [list [expr {$corner_x - 225}] $corner_y $corner_x [expr {$corner_y + 253}]] -max_density 50] \
  [create_blockage -region [list [expr {$corner_x - 400}] [expr {$core_margin_y}] [expr {$corner_x - 5}] $corner_y] -max_density 25]]

# The edge channel below the lower staging pair, between the macros' write ports and the die edge,
# is reached from the logic above only round the macros. With the ingress count of commit 26d1ad8
# the placer filled it with FEC logic from above the pair, whose nets then crossed the macros: the
# global route left 11,910 of its 12,301 overflows over u_staging_2 and u_staging_3, vertical,
# where the macros leave met2 no capacity. A partial blockage keeps that channel nearly free of
# cells during global placement, as the strips along the notch edges.
set lower_pair {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock] && [[$inst getBBox] yMin] < round($notch_height * 1000)} { lappend lower_pair [$inst getBBox] }
}
if {[llength $lower_pair] != 2} { error "placement: [llength $lower_pair] macros in the lower leg, expected 2" }
set channel_top [expr {min([[lindex $lower_pair 0] yMin], [[lindex $lower_pair 1] yMin]) / 1000.0 - $macro_halo}]
set channel_right [expr {max([[lindex $lower_pair 0] xMax], [[lindex $lower_pair 1] xMax]) / 1000.0 + $macro_halo}]
lappend blockages [create_blockage -region [list $core_margin_x $core_margin_y $channel_right $channel_top] -max_density 25]

# The SerDes output registers line the notch edges, each beside its pin, so that the strip is
# crossed by the nets into them and not by the 4.5 ns paths out. They hold still in global placement
# and are legalized with the rest.
set block [ord::get_db_block]
set edge_registers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(serdes_txd\[\d+\]|laser_en)$} [$bterm getName]]} { continue }
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [$driver findITerm CLK] eq "NULL"} { error "placement: [$bterm getName] is not driven by a register" }
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$driver getMaster] getWidth]
  if {abs($pin_y - round($corner_y * 1000)) < 2000} {
    set x [expr {$pin_x - $width / 2}]
    set y [expr {round(($corner_y + $core_margin_y) * 1000)}]
  } else {
    set x [expr {round(($corner_x - $core_margin_x) * 1000) - $width}]
    set row [expr {round($row_height * 1000)}]
    set y [expr {round($core_margin_y * 1000) + (($pin_y - round($core_margin_y * 1000)) / $row) * $row}]
  }
  $driver setLocation $x $y
  $driver setPlacementStatus FIRM
  lappend edge_registers $driver
}
if {[llength $edge_registers] != 133} { error "placement: [llength $edge_registers] SerDes output registers, expected 133" }

# An SRAM's dout1 drives at most 27.6 fF, about 150 um of wire, and the placer left some capture
# registers over 100 um away (129.3 fF at sign-off in the closing run). Each capture register starts
# in front of its pin, outside the halo, in one of three staggered rows, and holds still in global
# placement like the SerDes registers.
set capture_registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set macro [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![regexp {^dout1\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    set register ""
    set loads 0
    foreach load [$net getITerms] {
      if {$load eq $iterm} { continue }
      incr loads
      if {[$load isInputSignal] && [[$load getInst] findITerm CLK] ne "NULL"} { set register [$load getInst] }
    }
    # the descriptor words leave the upper read bits unread
    if {!$loads} { continue }
    if {$register eq "" || $loads > 1} { error "placement: [$inst getName]/dout1\[$bit\] does not drive one register alone" }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set width [[$register getMaster] getWidth]
    set row [expr {round($row_height * 1000)}]
    set gap [expr {round(($macro_halo + 1.0) * 1000) + ($bit % 3) * $row}]
    if {$pin_y - [$macro yMin] < [$macro yMax] - $pin_y} {
      set y [expr {[$macro yMin] - $gap - $row}]
    } else {
      set y [expr {[$macro yMax] + $gap}]
    }
    set y [expr {round($core_margin_y * 1000) + (($y - round($core_margin_y * 1000)) / $row) * $row}]
    $register setLocation [expr {$pin_x - $width / 2}] $y
    $register setPlacementStatus FIRM
    lappend capture_registers $register
  }
}
puts "placement: [llength $capture_registers] SRAM capture registers in front of their dout1 pins"

# The pins are placed, so the placer runs without -skip_io. With it, the placer quietly ran neither
# timing-driven nor routability-driven iterations (no GPL-0100 or GPL-0040 in its log), and global
# route left 2,713 overflows against 644 without it (runs/placement.rst).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -density 0.4 -pad_left 2 -pad_right 2 -timing_driven -routability_driven

# The blockages steer global placement only; legalization and repair may use the strip.
foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
foreach register [concat $edge_registers $capture_registers] { $register setPlacementStatus PLACED }

save_stage 3_1_global_place
