# Power grid: met1 rails, met4 straps over the cells, the SoC's met5 straps, SRAM rings joined to met5
source [file join [file dirname [info script]] common.tcl]
load_stage 2_3_macros

set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The SoC's met5 straps repeat from the block's lower-left corner: VDD centred every 180 um from it and VSS 90 um
# below each, so the first strap in the block is VSS at 90 um. pdngen counts offsets to a strap's centre from the core.
set strap_offset [expr {$soc_strap_ground_offset - $core_margin_y}]
set strap_spacing [expr {$soc_strap_ground_offset - $soc_strap_width}]

# Rows go from under the macros first, so that the rails stop at their halos. Cut only later by the
# taps stage, the rails ran across the SRAMs and touched their own met1 (runs/signoff.rst).
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
# VDD and VSS straps in pairs 4 um apart, so that both cross the 40 um side channels beside the SRAMs
add_pdn_stripe -grid core -layer met4 -width $cell_strap_width -pitch $cell_strap_pitch -spacing 4.0 -offset [expr {$cell_strap_pitch / 2.0}]
add_pdn_stripe -grid core -layer met5 -width $soc_strap_width -pitch $soc_strap_pitch -spacing $strap_spacing \
  -offset $strap_offset -starts_with GROUND -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM rings on met4, joined to the met5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $staging_master $descriptor_master] -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# pdngen adds a met5 strap in the channel between a macro row and the core edge to reach the met4 stubs there.
# met5 belongs to the SoC's straps alone, so those go with their vias, and the stubs stay joined through the rails.
proc on_soc_pitch {center} {
  set phase [expr {fmod($center, $::soc_strap_ground_offset)}]
  return [expr {$phase < 0.01 || $phase > $::soc_strap_ground_offset - 0.01}]
}
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set off_pitch {}
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
      if {![on_soc_pitch [ord::dbu_to_microns [expr {([$wire yMin] + [$wire yMax]) / 2}]]]} { lappend off_pitch [list [$wire yMin] [$wire yMax]] }
    }
    foreach wire [$swire getWires] {
      set box_y [list [$wire yMin] [$wire yMax]]
      foreach span $off_pitch {
        if {[lindex $box_y 0] >= [lindex $span 0] && [lindex $box_y 1] <= [lindex $span 1]} {
          if {[$wire isVia]} {
            set via [$wire getTechVia]
            if {$via eq "NULL"} { set via [$wire getBlockVia] }
            set layer [[$via getTopLayer] getName]
          } else {
            set layer [[$wire getTechLayer] getName]
          }
          if {$layer eq "met5"} {
            odb::dbSBox_destroy $wire
            incr removed
            break
          }
        }
      }
    }
  }
}
# The SoC joins the block on its met5 straps, so each one is a block pin.
set met5 [[ord::get_db_tech] findLayer met5]
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $supply $net] }
  $bterm setSigType [$supply getSigType]
  $bterm setIoType INOUT
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  foreach swire [$supply getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $met5} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $met5 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      $bpin setPlacementStatus FIRM
    }
  }
}
puts "removed $removed met5 shapes off the SoC pitch"

# Every supply pin is on its net, and both nets hold together.
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { lappend loose [$iterm getName] }
  }
}
if {[llength $loose]} { error "[llength $loose] unconnected supply pins, such as [lrange $loose 0 4]" }
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -error_file [file join $build logs grid_$net.rpt]]} { error "$net grid is not connected" }
}

# met5 strap positions from the die's corner
foreach net {VDD VSS} {
  set starts {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "met5"} { lappend starts [ord::dbu_to_microns [$wire yMin]] }
    }
  }
  puts "$net met5 straps from y = [lrange [lsort -unique -real $starts] 0 5]"
}

save_stage 2_4_grid
