# At-speed pulse pairs at SS

proc fail {message} {
  puts "FAIL at_speed_report: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Read the arguments
set design [setting AT_SPEED_DB build/natrolite_sne/results/asap7/natrolite_sne/base/6_final.odb]
set spef [setting AT_SPEED_SPEF build/signoff/natrolite_sne/parasitics/SS.spef]
set sdc [setting AT_SPEED_SDC constraints/natrolite_sne_func.sdc]
foreach file [list $design $spef $sdc] {
  if {![file exists $file]} {
    fail "$file not found"
  }
}

# Read the SS libraries
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
puts "at_speed_report: reading the SS libraries"
suppress_message STA 1212
foreach tag {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_SS_nldm_*.lib*]
    if {$found eq ""} {
      fail "no $group $tag SS library in $platform"
    }
    read_liberty [lindex [lsort $found] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Read the design and the extracted parasitics
puts "at_speed_report: reading $design"
read_db $design
puts "at_speed_report: reading $spef"
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Read the functional constraints on the built tree
puts "at_speed_report: reading $sdc"
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# Sort the capture pins by kind and clock
# Only the D pins of the scan flops count, because SI is not selected while
# scan_en is low.
foreach clock {core_clk cfg_clk} {
  set flops($clock) {}
  set gates($clock) {}
}
set macros {}
set bank_gates {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[string match fakeram* $master]} {
    lappend macros $inst
    continue
  }
  if {[string match SDF* $master]} {
    set kind flops
  } elseif {[string match ICG* $master]} {
    set kind gates
  } else {
    continue
  }

  # Put a gate that clocks only SRAM macros with the macros, because no scan
  # flop observes its enable.
  if {$kind eq "gates"} {
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $inst]/GCLK]] -filter "direction == input"]
    set masters [lsort -unique [lmap pin $loads {get_property [get_cells -of_objects $pin] ref_name}]]
    if {[llength $masters] == 1 && [string match fakeram* [lindex $masters 0]]} {
      lappend bank_gates $inst
      continue
    }
  }
  set clocks [get_property [get_pins [get_full_name $inst]/CLK] clocks]
  if {[llength $clocks] != 1} {
    fail "[get_full_name $inst] is reached by [llength $clocks] clocks"
  }
  lappend ${kind}([get_name [lindex $clocks 0]]) $inst
}
foreach clock {core_clk cfg_clk} {
  if {[llength $flops($clock)] == 0} {
    fail "no scan flop on $clock"
  }
  set data($clock) [get_pins -of_objects $flops($clock) -filter "name == D"]
  set enables($clock) [get_pins -of_objects $gates($clock) -filter "name == ENA"]
  puts "at_speed_report: $clock, scan flops [llength $flops($clock)], clock gates of scan flops [llength $gates($clock)]"
}
if {[llength $macros] == 0} {
  fail "no SRAM macro in $design"
}
puts "at_speed_report: SRAM macros [llength $macros], clock gates of SRAM macros [llength $bank_gates]"
set bank_enables [get_pins -of_objects $bank_gates -filter "name == ENA"]

# Collect the data ports outside the clocks and scan
set inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {![regexp {^(core_clk|cfg_clk|scan_en|scan_in)} [get_full_name $port]]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [get_ports -filter "direction == output"] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend outputs $port
  }
}

# Name the classes
# Scan flops launch and capture the first four. The banks, their clock gates
# and the ports are outside the chains.
set classes [list \
  core_clk "core_clk to core_clk" [list -from $flops(core_clk) -to [concat $data(core_clk) $enables(core_clk)]] \
  cfg_clk "cfg_clk to cfg_clk" [list -from $flops(cfg_clk) -to [concat $data(cfg_clk) $enables(cfg_clk)]] \
  core_to_cfg "core_clk to cfg_clk" [list -from $flops(core_clk) -to $data(cfg_clk)] \
  cfg_to_core "cfg_clk to core_clk" [list -from $flops(cfg_clk) -to [concat $data(core_clk) $enables(core_clk)]] \
  into_banks "scan flops to banks" [list -from [concat $flops(core_clk) $flops(cfg_clk)] -to [concat $macros $bank_enables]] \
  out_of_banks "banks to scan flops" [list -from $macros -to [concat $data(core_clk) $data(cfg_clk)]] \
  from_inputs "data inputs to scan flops" [list -from $inputs] \
  to_outputs "scan flops to data outputs" [list -to $outputs]]

# Time each class at its tightest edge pair
puts ""
puts [format "%-12s %-28s %9s %10s %10s  %s" class paths endpoints "spacing ps" "slack ps" "worst endpoint"]
foreach {name label arguments} $classes {
  set ends [find_timing_paths -path_delay max {*}$arguments \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  if {[llength $ends] == 0} {
    fail "no setup path in class $name"
  }
  set worst [lindex $ends 0]

  # Read the launch and capture edges from the path report
  sta::redirect_string_begin
  sta::report_path_end $worst
  set text [sta::redirect_string_end]
  set edges [regexp -all -inline -line {^\s*\S+\s+(\S+)\s+clock \S+ \((?:rise|fall) edge\)} $text]
  if {[llength $edges] != 4} {
    fail "no launch and capture edge in the path report of class $name"
  }
  set spacing [expr {[lindex $edges 3] - [lindex $edges 1]}]

  puts [format "%-12s %-28s %9d %10.1f %10.1f  %s" $name $label [llength $ends] \
    $spacing [expr {[$worst slack] * 1e12}] [get_full_name [$worst pin]]]
}
puts ""
puts "PASS at_speed_report"
exit 0
