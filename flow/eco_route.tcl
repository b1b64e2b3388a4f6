# ECO detailed route

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_grt.odb 5_route.sdc
set block [ord::get_db_block]

# Record each wire's shape count and length
proc wire_figures {block} {
  set figures [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set figures [$net getName] [list [$wire count] [$wire getLength]]
    }
  }
  return $figures
}
set before [wire_figures $block]

# Clear the clock nets' non-default rules for the route
# Read back from a routed database, the router judges the wires of the 22
# clock nets with their double-spacing rule also where they taper to the
# default rule at a pin. With no edit at all it found 74 spacing violations on
# M1 and M2 in release 1.1's routed database, ripped up clock nets to mend
# them, lost the pin of event_pulse[1] (DRT-1231) and, in an earlier trial,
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

# Route the changed nets in detail
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}

# Report the nets that the route changed
# The router writes every wire again, and the clock nets lose their taper
# marks, so wires are compared by shape count and length.
set rerouted 0
set clocks {}
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  set now [expr {$wire eq "NULL" ? {} : [list [$wire count] [$wire getLength]]}]
  set was [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
  if {$now eq $was} {
    continue
  }
  incr rerouted
  puts "ECO route: net $name [expr {$was eq {} ? "routed" : "rerouted"}] ([$net getSigType])"
  if {[$net getSigType] eq "CLOCK"} {
    lappend clocks $name
  }
}
puts "ECO route: $rerouted nets routed or rerouted, clock nets among them: [llength $clocks] ($clocks)"

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
