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

# Route the changed nets in detail
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
