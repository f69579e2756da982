# Hold repair in the scan shift mode
source [file join [file dirname [info script]] common.tcl]
load_stage 4_2_cts_repair
set_parasitics
set ::clock_tree_built 1
set shift_sdc [file normalize [file join [file dirname [info script]] .. constraints utx_shift.sdc]]
read_constraints $shift_sdc
check_constrained
dont_use_cells
set_dont_use [get_lib_cells */sky130_fd_sc_hd__dlxtn_*]
set_propagated_clock [all_clocks]

# In shift mode the three clocks share one waveform, so the crossings and the resets that test mode
# passes around their synchronizers are timed for hold and removal. The functional constraints make
# both false for hold, so the repair after the tree does not see them.
estimate_parasitics -placement
foreach corner {slow fast} {
  puts "worst shift hold path at $corner before repair:"
  report_checks -path_delay min -scenes $corner -format end -group_path_count 3
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach corner {slow fast} {
  puts "worst shift hold path at $corner after repair:"
  report_checks -path_delay min -scenes $corner -format end -group_path_count 3
}
report_design_area

save_stage 4_3_shift_hold
