# Clock arrival at the sinks of given clock nets, on sign-off's extraction

# Run in a flow session (make clock-arrival). CLOCK_NETS names the nets,
# CLOCK_DB the database in RESULTS_DIR, CLOCK_SPEF_DIR the folder of the SS
# and FF SPEF that sign-off extracted from it, and CLOCK_ARRIVAL_OUT the table
# to write: net, sink, corner, late and early arrival of the clock at the
# sink's clock pin in ps, from the path that the sink launches.
proc fail {message} {
  puts "FAIL clock_arrival: $message"
  exit 1
}
foreach name {CLOCK_NETS CLOCK_DB CLOCK_SPEF_DIR CLOCK_ARRIVAL_OUT NATROLITE_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach corner {slow fast} name {SS FF} {
  set spef $::env(CLOCK_SPEF_DIR)/$name.spef
  if {![file exists $spef]} {
    fail "$spef not found"
  }
  dict set spefs $corner $spef
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_DB) 5_route.sdc
dict for {corner spef} $spefs {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(NATROLITE_SDC)
set_propagated_clock [all_clocks]

# The launch clock's network delay from a path report
proc latency {pin corner delay} {
  set text [with_output_to_variable report_checks -from $pin -path_delay $delay -corner $corner \
    -format full -digits 2]
  if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+clock network delay \(propagated\)} $text -> value]} {
    return ""
  }
  return $value
}

set block [ord::get_db_block]
set out [open $::env(CLOCK_ARRIVAL_OUT) w]
set rows 0
foreach name $::env(CLOCK_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name in $::env(CLOCK_DB)"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    foreach corner {slow fast} {
      set late [latency [get_pins $pin] $corner max]
      set early [latency [get_pins $pin] $corner min]
      if {$late eq "" || $early eq ""} {
        fail "no path from $pin at $corner"
      }
      puts $out [join [list $name $pin $corner $late $early] "\t"]
      incr rows
    }
  }
}
close $out
if {$rows == 0} {
  fail "no sink on $::env(CLOCK_NETS)"
}
puts "PASS clock_arrival: $rows rows in $::env(CLOCK_ARRIVAL_OUT)"
