# Floorplan plan: outline, macro slots, pin sides and scan targets

# outline
# The bounding box is 1.6:1 and the notch at the lower right is half its width and half its height.
# Only box_width changes when the outline is resized from the measured cell area.
set box_width 3350.0
set box_aspect 1.6
set site_width 0.46
set row_height 2.72
set core_margin_x [expr {12 * $site_width}]
set core_margin_y [expr {2 * $row_height}]

set notch_width [expr {round($box_width / 2.0 / $site_width) * $site_width}]
set die_width [expr {2.0 * $notch_width}]
set notch_height [expr {round($die_width / $box_aspect / 2.0 / $row_height) * $row_height}]
set die_height [expr {2.0 * $notch_height}]

# L polygons, counter-clockwise from the lower-left corner
set die_polygon [list 0 0 $notch_width 0 $notch_width $notch_height $die_width $notch_height $die_width $die_height 0 $die_height]
set core_polygon [list \
  $core_margin_x $core_margin_y \
  [expr {$notch_width - $core_margin_x}] $core_margin_y \
  [expr {$notch_width - $core_margin_x}] [expr {$notch_height + $core_margin_y}] \
  [expr {$die_width - $core_margin_x}] [expr {$notch_height + $core_margin_y}] \
  [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}] \
  $core_margin_x [expr {$die_height - $core_margin_y}]]

# macros, found by master; the instance name only tells the copies apart
set staging_master sky130_sram_2kbyte_1rw1r_32x512_8
set descriptor_master sky130_sram_1kbyte_1rw1r_32x256_8
set staging_name {staging\D*(\d+)}
set descriptor_name {descriptor\D*(\d+)}
set macro_count [dict create $staging_master 4 $descriptor_master 2]

# Write ports face the die edges across the edge channel, and macros stand this far apart.
# The side channel leaves the staging pairs room for the write controls at the left edge.
set edge_channel 50.0
set macro_spacing 60.0
set side_channel 40.0
set macro_halo 10.0

# The staging pairs sit in the left half, one along the top edge and one along the bottom of the lower-left leg.
# The descriptor RAMs sit along the top edge right of the middle.
# A row holds {master index} pairs from left to right, and its side says which die edge its write ports face.
set macro_rows [list \
  [dict create side top x [expr {$core_margin_x + $side_channel}] macros [list [list $staging_master 0] [list $staging_master 1]]] \
  [dict create side bottom x [expr {$core_margin_x + $side_channel}] macros [list [list $staging_master 2] [list $staging_master 3]]] \
  [dict create side top x [expr {$notch_width + $macro_spacing}] macros [list [list $descriptor_master 0] [list $descriptor_master 1]]]]

# A macro whose top edge stood 0.8 um above a multiple of 6.9 um routed cleanly.
set macro_top_grid 6.9
set macro_top_offset 0.8

# pins: ports by die edge; the notch edges run from the inner corner outwards
set pin_sides [dict create \
  left {s_axis_tdata[127:64] clk_client rst_client_n s_axis_tdata[63:0] s_axis_tkeep* s_axis_tlast s_axis_tuser* s_axis_tvalid s_axis_tready} \
  top {ring_* clk_ring rst_ring_n scan_* test_mode rst_line_n dsr_*} \
  notch_corner {clk_line} \
  notch_horizontal {serdes_txd[65:0]} \
  notch_vertical {serdes_txd[131:66] laser_en}]
set pin_layers [dict create left met3 top met2 notch_horizontal met2 notch_vertical met3 notch_corner met2]

# power grid: the SoC's met5 straps, our met4 straps over the cells, met1 rails
set soc_strap_width 3.2
set soc_strap_pitch 180.0
set soc_strap_ground_offset 90.0
set cell_strap_width 1.6
set cell_strap_pitch 40.0

# routing and scan
set signal_layers {met1 met2 met3 met4}
set scan_chains 8
set lockup_master sky130_fd_sc_hd__dlxtn_1
set utilization_target 46.0
set utilization_tolerance 3.0
