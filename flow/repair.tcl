# Electrical and setup repair on the placed netlist, before the clock tree
source [file join [file dirname [info script]] common.tcl]
load_stage 3_2_scan_chains
set_parasitics
read_constraints
check_constrained
dont_use_cells
set_dont_use [get_lib_cells */sky130_fd_sc_hd__dlxtn_*]

source [file join [file dirname [info script]] scan_timing.tcl]
free_scan_ports

# Synthesis gave one tie cell for each value, whose nets reached every SRAM's write mask and every
# reset synchronizer across the die (slews of up to 9.7 ns after the tree). Each load gets its own.
repair_tie_fanout -separation 1 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 1 sky130_fd_sc_hd__conb_1/HI

# A buffer at every port that switches; the clock ports get theirs ahead of the tree.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# Nets with thousands of data loads (the scan enable reaches every scan flop) get a tree of their own
# first; clock nets are left to the tree builder.
source [file join [file dirname [info script]] fanout_tree.tcl]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} { continue }
  set loads 0
  set clocked 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    incr loads
    if {[$iterm isClocked]} { set clocked 1 }
  }
  if {$loads > 1000 && !$clocked} { build_fanout_tree [$net getName] 20 sky130_fd_sc_hd__buf_4 }
}

estimate_parasitics -placement
# A fan-out limit makes repair_design build trees for the resets and wide enables. Without it the
# line reset's 2,600 loads got a chain of 60 buffers and missed recovery by 10 ns.
set_max_fanout 20 [current_design]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.0 -skip_pin_swap

estimate_parasitics -placement
report_stage_timing

save_stage 3_3_repair
