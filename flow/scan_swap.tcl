# Scan flops in place of plain ones; the laser_en register stays plain so the laser stays off in scan shift
source [file join [file dirname [info script]] common.tcl]
load_stage 2_5_taps

set block [ord::get_db_block]
set db [ord::get_db]

set laser_net [[$block findBTerm laser_en] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  # plain flops (df*) and enable flops (edf*) alike; their twins are sdf* and sedf*
  if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} $master -> plain]} continue
  set scan_master [$db findMaster "sky130_fd_sc_hd__s$plain"]
  if {$scan_master eq "NULL"} { error "no scan twin for $master" }

  set connections {}
  set drives_laser 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lappend connections [[$iterm getMTerm] getName] $net
    if {$net eq $laser_net && [$iterm isOutputSignal]} { set drives_laser 1 }
  }
  if {$drives_laser} {
    lappend kept [$inst getName]
    continue
  }

  # A new instance of the same name takes the old one's place and nets, and its scan enable.
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections { [$scan_inst findITerm $pin] connect $net }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
global_connect

puts "scan flops $swapped, plain flops kept: $kept"
if {[llength $kept] != 1} { error "expected exactly one plain flop (laser_en), kept [llength $kept]" }

save_stage 2_6_scan_swap
