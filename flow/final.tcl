# Filler, the final database, and the netlist, DEF, SPEF and SDC that go with it
source [file join [file dirname [info script]] common.tcl]
load_stage $::env(FINAL_FROM)
set_parasitics

# The grid stage drew the met1 rails along every row before the taps stage cut the rows at the
# macros, so the rails ran across the SRAMs and touched their own met1 (LVS found 489,720 such
# contacts). They are cut back to 2 um from each macro, the SRAM grid's halo, where no cell stands.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu 2.0]
set regions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lappend regions [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set trimmed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set rails {}
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "met1"} { lappend rails $wire }
    }
    foreach wire $rails {
      set pieces [list [list [$wire xMin] [$wire xMax]]]
      foreach region $regions {
        lassign $region x1 y1 x2 y2
        if {[$wire yMax] <= $y1 || [$wire yMin] >= $y2} { continue }
        set kept {}
        foreach piece $pieces {
          lassign $piece low high
          if {$high <= $x1 || $low >= $x2} { lappend kept $piece; continue }
          if {$low < $x1} { lappend kept [list $low $x1] }
          if {$high > $x2} { lappend kept [list $x2 $high] }
        }
        set pieces $kept
      }
      if {$pieces eq [list [list [$wire xMin] [$wire xMax]]]} { continue }
      set layer [$wire getTechLayer]
      set bottom [$wire yMin]
      set top [$wire yMax]
      set shape [$wire getWireShapeType]
      odb::dbSBox_destroy $wire
      foreach piece $pieces {
        odb::dbSBox_create $swire $layer [lindex $piece 0] $bottom [lindex $piece 1] $top $shape
      }
      incr trimmed
    }
  }
}
puts "met1 rails cut back from the macros: $trimmed"

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# Database and DEF first: extraction drops the router's patches from the block.
save_stage 6_final
write_def [file join $build 6_final.def]
write_verilog [file join $build 6_final.v]

# Nominal extraction with the kit's OpenRCX rules; sign-off extracts its own corners.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file join $build 6_final.spef]

set ::clock_tree_built 1
read_constraints
check_constrained
read_spef [file join $build 6_final.spef]
report_stage_timing
foreach corner {slow fast} {
  puts "worst hold path at $corner:"
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
write_sdc -no_timestamp [file join $build 6_final.sdc]
