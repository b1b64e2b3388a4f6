# ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract and time the routed design
proc extract_and_report {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_eco_$name.spef
  write_spef $spef
  read_spef $spef
  puts "ECO timing $name"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
define_process_corner -ext_model_index 0 X
extract_and_report before
# Keep the database unless hold fails
# Setup misses on the routed database are the RTL's and the placement's to fix,
# and a setup repair here would move many cells and reroute much of the block.
set hold_slack [sta::worst_slack_cmd min]
if {$hold_slack >= 0} {
  puts "ECO: no hold violations, the routed database is kept"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# Keep the database when repair is switched off
# A run whose detailed routing was cut short has no clean wiring to patch.
if {[info exists ::env(NATROLITE_ECO_REPAIR)] && !$::env(NATROLITE_ECO_REPAIR)} {
  puts [format "ECO: repair is off, the routed database is kept with hold at %.1f ps" [expr {$hold_slack * 1e12}]]
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# Record the placement before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair hold at both corners
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

# Strip the wires of every net on a new, moved or resized cell
set touched {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set stripped 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
}
puts "ECO: [dict size $touched] nets touched, $stripped wires removed"

# Route the changed nets and fill again
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_and_report after
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
