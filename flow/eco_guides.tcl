# Global route of the nets that an ECO stage leaves without wires, and the check of their guides

# An incremental global route started in a new session on a routed block routes the changed nets
# by patterns and never rips one up to clear an overflow. On run R7 the post-route stage's route
# took clknet_4_6_0_clk_client_regs straight over the core of u_staging_1 on met4, where the
# router has no capacity (61 gcells of overflow with only that net routed), and the detailed
# router, held to that guide, crossed the macro on met2 and stalled on the short for 64
# iterations. A global route without -start_incremental, in the same session, routes only the nets
# without wires and clears its overflow in extra iterations: on R7's post-route repair it routed
# the 496 changed nets in 18 s at 8 threads with no overflow and no guide over a macro.
# It uses the global route stage's capacity adjustments (flow/global_route.tcl).
proc eco_route_unrouted {tag} {
  set_global_routing_layer_adjustment met1 0.35
  set_global_routing_layer_adjustment met2 0.3
  set_global_routing_layer_adjustment met3 0.05
  set_global_routing_layer_adjustment met4 0.1
  global_route -congestion_iterations 15 -allow_congestion -verbose \
    -congestion_report_file [file join $::build logs ${tag}_unrouted_congestion.rpt]
  return [eco_check_macro_guides]
}

# The SRAMs close met1 to met4 over their cores to wires from outside: met3 and met4 are partly
# open inside, but their edges are closed except at the pins. The check is for a guide that crosses
# a core, such as run R7's met4 guide over u_staging_1 with 61 gcells of overflow, on which the
# detailed router stalled. A guide that only cuts a corner of an outline is routed round it: in
# run R9 the flow's global route guided clknet_4_1_0_clk_client_regs 16 um into u_staging_0 on
# met3 and met4, and the kit-update ECO's global route on R9's first final database guided two nets
# 16 and 22.9 um into it on met1 and met2, and both detailed routes ended with 0 violations. The
# cores are therefore taken 25 um inside each outline, about three gcells of 6.9 um.
set eco_macro_inset 25.0
proc eco_macro_cores {} {
  set cores {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} { continue }
    set box [$inst getBBox]
    set inset [ord::microns_to_dbu $::eco_macro_inset]
    lappend cores [$inst getName] [list [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
  }
  if {![llength $cores]} { error "ECO: no macro found" }
  return $cores
}

# Guides over a macro core, as "net layer macro" entries, over every net that has guides.
proc macro_core_guides {} {
  set cores [eco_macro_cores]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      foreach {name core} $cores {
        lassign $core x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          lappend found [list [$net getName] [[$guide getLayer] getName] $name]
        }
      }
    }
  }
  return $found
}

# Nets with guides and no wires, that is those that the next detailed route takes, must have no
# guide over a macro core. Returns the number of nets checked; stops on the first offender.
proc eco_check_macro_guides {} {
  set cores [eco_macro_cores]
  set checked 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    set guides [$net getGuides]
    if {![llength $guides]} { continue }
    incr checked
    foreach guide $guides {
      set box [$guide getBox]
      foreach {name core} $cores {
        lassign $core x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          error "ECO: [$net getName] has a [[$guide getLayer] getName] guide over the core of $name"
        }
      }
    }
  }
  if {!$checked} { error "ECO: no net to route has guides" }
  puts "ECO: $checked nets to route, none guided over a macro core"
  return $checked
}
