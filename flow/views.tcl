# Hand-off views of one database, one session per corner: with several corners loaded, a view
# takes the slow corner's delays. The database, its extraction at this corner's rules and the output
# folder come from make. With VIEW_MODE set, the session writes that mode's SDC instead.
set corner $::env(VIEW_CORNER)
set output $::env(VIEW_OUT)
set libraries [dict create ss $::env(SLOW_LIB_FILES) tt $::env(TYPICAL_LIB_FILES) ff $::env(FAST_LIB_FILES)]
foreach lib [dict get $libraries $corner] { read_liberty $lib }
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
file mkdir $output

# constraints of each mode, as sign-off reads them
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]
set mode_files [dict create \
  func [list [file join $constraints utx_func.sdc] [file join $constraints utx_func_scan_inputs.sdc]] \
  shift [list [file join $constraints utx_shift.sdc]]]
set ::clock_tree_built 1

if {[info exists ::env(VIEW_MODE)]} {
  # SDC of one mode as the block was timed, driving cell and load included
  set mode $::env(VIEW_MODE)
  foreach sdc [dict get $mode_files $mode] { read_sdc $sdc }
  set sdc [file join $output utx_$mode.sdc]
  write_sdc -no_timestamp $sdc

  # write_sdc names this corner's cell library in its lib-cell queries (the scan flops' disabled
  # arcs), which then match nothing at another corner. The library is left open instead.
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set count [regsub -all {\{sky130_fd_sc_hd__[A-Za-z0-9_]+/} $text "\{*/" text]
  set channel [open $sdc w]
  puts -nonewline $channel $text
  close $channel
  puts "views: $count lib-cell queries in utx_$mode.sdc opened to every library"
} else {
  # The timing view leaves the SDC's set_driving_cell out, since the integrating design drives these
  # ports itself and a driver here would count twice.
  rename set_driving_cell utx_set_driving_cell
  proc set_driving_cell {args} {}
  foreach sdc [dict get $mode_files func] { read_sdc $sdc }
  rename set_driving_cell {}
  rename utx_set_driving_cell set_driving_cell
  set lib_file [file join $output utx_$corner.lib]
  write_timing_model -library_name utx_$corner $lib_file

  # The timing model lists the supply pins as signal inputs. They become power and ground pins on
  # voltage maps at the library's nominal voltage, as the kit's own cell libraries give them.
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} { error "views: no nom_voltage in $lib_file" }
  set supplies 0
  foreach {name type} {VDD primary_power VSS primary_ground} {
    set pattern [format {pin\("%s"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} $name]
    set replacement [format "pg_pin(\"%s\") {\n      pg_type : %s;\n      voltage_name : \"%s\";\n    }" $name $type $name]
    incr supplies [regsub $pattern $text $replacement text]
  }
  if {$supplies != 2} { error "views: $supplies of 2 supply pins found in $lib_file" }
  set maps [format "  voltage_map (VDD, %s);\n  voltage_map (VSS, 0.0);\n" $voltage]
  if {![regsub {(library \(utx_[a-z]+\) \{\n)} $text "\\1$maps" text]} { error "views: no library header in $lib_file" }
  set channel [open $lib_file w]
  puts -nonewline $channel $text
  close $channel

  if {$corner eq "tt"} {
    set lef [file join $output utx.lef]
    write_abstract_lef -bloat_occupied_layers $lef

    # The abstract's obstructions cover the bounding box. They are cut to the L, so that the SerDes
    # PHY in the notch does not overlap them.
    source [file join [file dirname [info script]] plan.tcl]
    set box [format "RECT  0 0 %g %g ;" $die_width $die_height]
    set channel [open $lef]
    set text [read $channel]
    close $channel
    if {[string first $box $text] < 0} { error "views: no bounding-box obstruction '$box' in $lef" }
    set l_shape [format "RECT  0 0 %g %g ;\n     RECT  %g %g %g %g ;" \
      $notch_width $die_height $notch_width $notch_height $die_width $die_height]
    set channel [open $lef w]
    puts -nonewline $channel [string map [list $box $l_shape] $text]
    close $channel
  }
}
