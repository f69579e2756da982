# Usage: tclsh scripts/count_cells.tcl NETLIST.v

set target 36000
lassign $argv netlist
if {$netlist eq "" || ![file readable $netlist]} {
  puts stderr "count_cells: no readable netlist '$netlist'"
  exit 1
}
set channel [open $netlist]
set text [read $channel]
close $channel

set total 0
set buffers 0
set ties 0
set macros 0
set physical 0
foreach {match master} [regexp -all -inline -line {^\s*(sky130_\w+)\s+\S+\s*\(} $text] {
  # fill, decap and tap cells carry no logic; a final netlist lists them
  if {[regexp {^sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd|diode)} $master]} {
    incr physical
    continue
  }
  if {[string match sky130_sram_* $master]} {
    incr macros
  } elseif {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal)} $master]} {
    incr buffers
  } elseif {[string match sky130_fd_sc_hd__conb_* $master]} {
    incr ties
  }
  if {![string match sky130_sram_* $master]} { incr total }
}

if {$total == 0} {
  puts stderr "count_cells: no standard cell in $netlist"
  exit 1
}
set logic [expr {$total - $buffers - $ties}]
puts [format "standard cells     %7d" $total]
puts [format "buffers            %7d" $buffers]
puts [format "ties               %7d" $ties]
puts [format "without those      %7d  (%.0f%% of the %d target)" $logic [expr {100.0 * $logic / $target}] $target]
puts [format "macros             %7d" $macros]
puts [format "fill, decap, tap   %7d  (not counted above)" $physical]
