# Clock arrival at the sinks of given clock nets, on sign-off's extraction

# Run in a flow session (make clock-arrival). CLOCK_NETS names the nets,
# CLOCK_DB the database in RESULTS_DIR, CLOCK_SPEF_DIR the folder of the SS
# and FF SPEF that sign-off extracted from it, and CLOCK_ARRIVAL_OUT the table
# to write: net, sink, corner and the arrival of the clock's rising edge at
# the sink's clock pin in ps. With both corners loaded, the late arrival is
# the SS one and the early arrival the FF one, so the table gives the late
# arrival at SS and the early arrival at FF.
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

# The clock's arrival at a pin, late (SS) or early (FF)
proc arrival {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    return ""
  }
  return [format %.2f $value]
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
    set sta_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
    foreach corner {SS FF} property {arrival_max_rise arrival_min_rise} {
      set value [arrival $sta_pin $property]
      if {$value eq ""} {
        fail "no clock arrival at $pin at $corner"
      }
      puts $out [join [list $name $pin $corner $value] "\t"]
      incr rows
    }
  }
}
close $out
if {$rows == 0} {
  fail "no sink on $::env(CLOCK_NETS)"
}
puts "PASS clock_arrival: $rows rows in $::env(CLOCK_ARRIVAL_OUT)"
