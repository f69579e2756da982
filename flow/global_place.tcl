# Global placement
source [file join [file dirname [info script]] common.tcl]
load_stage 2_6_scan_swap
set_parasitics
read_constraints
dont_use_cells

# At a density of 0.65 the cells packed into one block around the notch corner, and global routing
# overflowed there after the clock tree (runs/routing.rst). At 0.5 with routability-driven
# placement the same block is looser; timing-driven placement still pulls the long paths together.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -skip_io -density 0.5 -pad_left 1 -pad_right 1 -timing_driven -routability_driven

save_stage 3_1_global_place
