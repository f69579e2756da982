# A buffer tree for a net with thousands of loads, built by splitting the loads in halves along the
# wider side until each group has at most max_fanout. repair_design on such a net spends its time
# reducing one huge Steiner tree again and again; after this it sees only small nets.
proc split_by_location {loads max_fanout} {
  if {[llength $loads] <= $max_fanout} { return [list $loads] }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $max_fanout] \
                 [split_by_location [lrange $sorted $half end] $max_fanout]]
}

proc build_fanout_tree {net_name max_fanout buffer_cell} {
  set level 0
  while 1 {
    set net [get_nets $net_name]
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      lappend loads [list $pin [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    if {[llength $loads] <= $max_fanout} { break }
    incr level
    set groups [split_by_location $loads $max_fanout]
    set index 0
    foreach group $groups {
      set pins [lmap load $group {lindex $load 0}]
      set x [expr {([tcl::mathfunc::min {*}[lmap load $group {lindex $load 1}]] + [tcl::mathfunc::max {*}[lmap load $group {lindex $load 1}]]) / 2.0}]
      set y [expr {([tcl::mathfunc::min {*}[lmap load $group {lindex $load 2}]] + [tcl::mathfunc::max {*}[lmap load $group {lindex $load 2}]]) / 2.0}]
      insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $pins -location [list $x $y] \
        -buffer_name ${net_name}_tree_${level}_$index -net_name ${net_name}_tree_${level}_$index
      incr index
    }
    puts "fan-out tree of $net_name: level $level, [llength $loads] loads in $index groups"
  }
}
