# ECO detailed route

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_grt.odb 5_route.sdc
set block [ord::get_db_block]

# Clear the clock nets' non-default rules for the route
# Read back from a routed database, the router judges the wires of the 22
# clock nets with their double-spacing rule also where they taper to the
# default rule at a pin. With no edit at all it found 74 spacing violations on
# M1 and M2 in release 1.1's routed database, ripped up nets to mend them,
# lost the pin of event_pulse[1] (DRT-1231) and, in an earlier trial,
# could not reach the cfg_clk port again (DRT-0206). Without the rules it reads
# the same wires clean and leaves them as they are. The rules are set again
# before the database is written.
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend rules $net $rule
    $net setNonDefaultRule NULL
  }
}
puts "ECO route: [expr {[llength $rules] / 2}] non-default rules cleared for the route"

# Hold the routed clock and port nets as special wires
# In r16's first route the router ripped up a cfg_clk leaf next to the new
# cells (clknet_4_6__leaf_cfg_clk, 18 shapes) to mend a violation, although
# no clock net may move except the leaf that gains the new flops. In the
# second, with the clock nets held, it ripped up the port net axi_araddr[2]
# and could not reach its pin again (checkConnectivity, then a crash), as
# with cfg_clk in r11. The router never reroutes a special net and routes
# around its shapes, so each routed clock or port net gets a special copy of
# its wire for the route, while its own wire is set aside and attached again
# afterwards, unchanged. Its pins are disconnected for the route too: with
# them connected to a special net, the router routed clean and then crashed
# writing its access points (dbITerm::setAccessPoint, third route of r16). Its global route
# guides go, because the router stops on a guide of a special net (DRT-0218).
proc clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc hold_wire {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  set count 0
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          odb::dbSBox_create $swire [$shape getVia] [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
        }
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr count
    }
  }
  set iterms [$net getITerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  $wire detach
  $net setSpecial
  $net clearGuides
  return [list $net $wire $count $iterms]
}

set held {}
set held_shapes 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ([clock_net $net] || [llength [$net getBTerms]] > 0)} {
    set entry [hold_wire $net]
    lappend held $entry
    incr held_shapes [lindex $entry 2]
  }
}
puts "ECO route: [llength $held] routed clock and port nets held as special wires ($held_shapes shapes)"

# Route the changed nets in detail
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}

# Give the held clock nets their own wires back
foreach entry $held {
  lassign $entry net wire count iterms
  foreach iterm $iterms {
    $iterm connect $net
  }
  $net destroySWires
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 950 "ECO route: the router wrote a wire on the held clock net [$net getName]"
  }
  $wire attach $net
}

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
