# Hold slack by path class

# Run in a flow session (make hold-classes). HOLD_STAGE is cts, grt or final.
# At cts and grt the wires are estimated, on placement and on the global
# routes; at final the SPEF that sign-off extracted is read for each corner.
proc fail {message} {
  puts "FAIL hold_classes: $message"
  exit 1
}

set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : ""}]
set databases {cts 4_cts.odb grt 5_1_grt.odb final 6_final.odb}
set constraints 4_cts.sdc
# Take the ECO's databases for release 1.2
if {[info exists ::env(HOLD_VARIANT)] && $::env(HOLD_VARIANT) eq "eco"} {
  set databases {grt eco_grt.odb final 6_final.odb}
  set constraints 5_route.sdc
}
if {![dict exists $databases $stage]} {
  fail "HOLD_STAGE is '$stage', not one of [dict keys $databases]"
}
set database [dict get $databases $stage]
if {![file exists $::env(RESULTS_DIR)/$database]} {
  fail "$::env(RESULTS_DIR)/$database not found"
}
set spefs {}
if {$stage eq "final"} {
  foreach corner {slow fast} name {SS FF} {
    set spef $::env(HOLD_SPEF_DIR)/$name.spef
    if {![file exists $spef]} {
      fail "$spef not found"
    }
    lappend spefs $corner $spef
  }
}

# Load the stage and its wires
# A mode's own constraints are read alone, without the flow's SDC.
set mode [expr {[info exists ::env(HOLD_MODE)] ? $::env(HOLD_MODE) : "flow"}]
source $::env(SCRIPTS_DIR)/load.tcl
if {$mode eq "flow"} {
  load_design $database $constraints
} else {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$database
  source $::env(LAYER_PARASITICS_FILE)
}
if {$stage eq "cts"} {
  estimate_parasitics -placement
} elseif {$stage eq "grt"} {
  estimate_parasitics -global_routing
} else {
  foreach {corner spef} $spefs {
    read_spef -corner $corner $spef
  }
}

# Read the constraints with the budgets measured on these wires
# HOLD_MODE flow (the default) reads the flow's settings, with scan_en free so
# that shift paths are timed too; func and shift read a mode's own file as it
# stands, which is what sign-off times.
set ::clock_tree_built 1
if {$mode eq "flow"} {
  source $::env(NATROLITE_SDC)
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
} elseif {$mode in {func shift}} {
  read_sdc [file join [file dirname $::env(NATROLITE_SDC)] natrolite_sne_$mode.sdc]
} else {
  fail "HOLD_MODE is '$mode', not flow, func or shift"
}
set_propagated_clock [all_clocks]

# Group the endpoints
set data_ports {}
foreach port [get_ports -filter "direction == input"] {
  if {![regexp {^(core_clk|cfg_clk|scan_in|scan_en)} [get_full_name $port]]} {
    lappend data_ports $port
  }
}
set classes [list \
  ports [list -from $data_ports] \
  scan [list -from [get_ports scan_in*]] \
  core_to_cfg [list -from [get_clocks core_clk] -to [get_clocks cfg_clk]] \
  cfg_to_core [list -from [get_clocks cfg_clk] -to [get_clocks core_clk]] \
  core [list -from [all_registers -clock core_clk] -to [get_clocks core_clk]] \
  cfg [list -from [all_registers -clock cfg_clk] -to [get_clocks cfg_clk]]]

# Report the worst endpoint and the count under 0 and 15 ps of each class
if {$mode ne "flow"} {
  set classes {}
}
foreach corner {slow fast} {
  foreach {name arguments} $classes {
    set paths [find_timing_paths -path_delay min {*}$arguments -corner $corner \
      -group_path_count 30000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      fail "no hold path in class $name at $corner"
    }
    set worst ""
    set negative 0
    set short 0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set endpoint [get_full_name [get_property $path endpoint]]
      }
      if {$slack < 0} {
        incr negative
      }
      if {$slack < 15} {
        incr short
      }
    }
    puts [format "hold %-6s %-5s %-12s %6d endpoints, worst %7.1f ps at %s, %d under 0, %d under 15 ps" \
      $stage $corner $name [llength $paths] $worst $endpoint $negative $short]
  }
}
# Split every endpoint between the bank inputs and the rest
# fakeram_256x64 has a typical view only, with a flat hold constraint at every
# corner, so a figure at a bank input is an estimate.
foreach corner {slow fast} {
  set paths [find_timing_paths -path_delay min -corner $corner \
    -group_path_count 30000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "no hold path at $corner"
  }
  set worst [dict create banks {} other {}]
  foreach path $paths {
    set pin [get_property $path endpoint]
    set part other
    if {[get_property $pin is_port] == 0 && \
        [get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} {
      set part banks
    }
    set slack [get_property $path slack]
    if {[dict get $worst $part] eq "" || $slack < [lindex [dict get $worst $part] 0]} {
      dict set worst $part [list $slack [get_full_name $pin]]
    }
  }
  if {[dict get $worst other] eq ""} {
    fail "no hold path at $corner outside the bank inputs"
  }
  foreach part {banks other} {
    if {[dict get $worst $part] eq ""} {
      puts [format "hold %-6s %-5s %-5s endpoints %-6s none timed" $stage $corner $mode $part]
      continue
    }
    lassign [dict get $worst $part] slack endpoint
    puts [format "hold %-6s %-5s %-5s endpoints %-6s worst %7.1f ps at %s" $stage $corner $mode $part $slack $endpoint]
  }
}
puts "PASS hold_classes: $stage"
