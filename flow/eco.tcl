# ECO on the routed database
#
# Run twice. NATROLITE_ECO_STEP=time extracts the routed database, times it and
# writes 5_eco_step.txt: "keep" or "repair". Extraction drops the router's
# patches from the session's database, so that step writes no database, and
# the Makefile copies the routed one when it is kept. NATROLITE_ECO_STEP=repair
# loads the routed database again, reads the extracted SPEF, repairs hold,
# routes the changed nets, writes the database and only then extracts it again
# for the report.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set step $::env(NATROLITE_ECO_STEP)

# Read one SPEF for every corner
proc read_parasitics {spef} {
  if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

# Extract and time the routed design
proc extract_and_report {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_eco_$name.spef
  write_spef $spef
  read_parasitics $spef
  puts "ECO timing $name"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
define_process_corner -ext_model_index 0 X

if {$step eq "time"} {
  extract_and_report before
  set hold_slack [sta::worst_slack_cmd min]
  set decision repair
  # Keep the database unless hold fails
  # Setup misses on the routed database are the RTL's and the placement's to fix,
  # and a setup repair here would move many cells and reroute much of the block.
  if {$hold_slack >= 0} {
    puts "ECO: no hold violations, the routed database is kept"
    set decision keep
  }
  # Keep the database when repair is switched off
  # A run whose detailed routing was cut short has no clean wiring to patch.
  if {[info exists ::env(NATROLITE_ECO_REPAIR)] && !$::env(NATROLITE_ECO_REPAIR)} {
    puts [format "ECO: repair is off, the routed database is kept with hold at %.1f ps" [expr {$hold_slack * 1e12}]]
    set decision keep
  }
  set file [open $::env(RESULTS_DIR)/5_eco_step.txt w]
  puts $file $decision
  close $file
  exit
}
if {$step ne "repair"} {
  utl::error FLW 940 "NATROLITE_ECO_STEP is '$step', not time or repair."
}
read_parasitics $::env(RESULTS_DIR)/5_eco_before.spef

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
# The routing layers are those that the flow's global route settings gave
set eco_route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] && $::env(DETAILED_ROUTE_END_ITERATION) ne ""} {
  lappend eco_route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# The router can stop on a pin that it finds no access to (DRT-1231, seen in
# r09 on a flop beside the new buffers). The repair is then given up: the
# routed database is kept as it was, and sign-off judges its hold as it is.
if {[catch {detailed_route {*}$eco_route_args} message]} {
  puts "ECO FAIL: the repair could not be routed ($message); the routed database is kept without the repair"
  file copy -force $::env(RESULTS_DIR)/5_route_pre_eco.odb $::env(RESULTS_DIR)/5_route.odb
  exit
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
extract_and_report after
