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
# there left the detailed router 19,749 violations in the trial. Partial blockages keep that strip
# nearly free of cells during global placement: at a blockage density of 25% the bins there have no
# room at the target of 0.4, and at 50% left of the corner they have little. Three rounds of global
# routing then left 944 overflows against 8,569 without them (runs/routing.rst).
set corner_x [expr {$notch_width}]
set corner_y [expr {$notch_height}]
set blockages [list \
  [create_blockage -region [list [expr {$corner_x + 5}] $corner_y [expr {$corner_x + 1025}] [expr {$corner_y + 403}]] -max_density 25] \
  [create_blockage -region [list [expr {$corner_x - 225}] $corner_y $corner_x [expr {$corner_y + 253}]] -max_density 50]]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -skip_io -density 0.4 -pad_left 1 -pad_right 1 -timing_driven -routability_driven

# The blockages steer global placement only; legalization and repair may use the strip.
foreach blockage $blockages { odb::dbBlockage_destroy $blockage }

save_stage 3_1_global_place
