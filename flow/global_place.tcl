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
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -skip_io -density 0.4 -pad_left 1 -pad_right 1 -timing_driven -routability_driven

save_stage 3_1_global_place
