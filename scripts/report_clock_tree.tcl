# Clock tree insertion delay and skew

# Skew of the registers of one clock, and the distance of its mean from the
# other clock's mean and from the bank clock pins, at every corner, in ps
set skew_limit 89.0
set mean_limit 44.0
set bank_limit 89.0

proc fail {message} {
  puts "FAIL report_clock_tree: $message"
  exit 1
}

# Read the arguments
if {![info exists ::env(CLOCK_TREE_DB)] || $::env(CLOCK_TREE_DB) eq ""} {
  fail "set CLOCK_TREE_DB to a database (.odb) with a clock tree"
}
set design $::env(CLOCK_TREE_DB)
set sdc [expr {[info exists ::env(CLOCK_TREE_SDC)] ? $::env(CLOCK_TREE_SDC) : "constraints/natrolite_sne_func.sdc"}]
foreach file [list $design $sdc] {
  if {![file exists $file]} {
    fail "$file not found"
  }
}

# Read both corners
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
suppress_message STA 1111
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
  foreach tag {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_${process}_nldm_*.lib*]
      if {$found eq ""} {
        fail "no $group $tag $process library in $platform"
      }
      read_liberty -corner $corner [lindex [lsort $found] 0]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}

# Read the design and its parasitics
puts "report_clock_tree: reading $design"
read_db $design
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set spef_found 0
foreach corner {slow fast} {
  set name CLOCK_TREE_SPEF_[string toupper $corner]
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    puts "report_clock_tree: reading $::env($name) for $corner"
    read_spef -corner $corner $::env($name)
    incr spef_found
  }
}
if {$spef_found == 0} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "report_clock_tree: parasitics estimated from placement"
}

# Collect the register latencies
# The mean of the early and the late arrival is taken for each register, as
# for the port budgets.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {[dict size $latencies] == 0} {
  fail "no propagated clock reaches a register, so no tree was found"
}
set failures 0
set means {}
puts [format "%-10s %-6s %7s %9s %9s %9s %9s" clock corner sinks min max mean skew]
foreach clock {core_clk cfg_clk} {
  if {![dict exists $latencies $clock]} {
    fail "no register latency for $clock"
  }
  foreach corner {slow fast} {
    set values {}
    dict for {pin corners} [dict get $latencies $clock] {
      if {[dict exists $corners $corner]} {
        lappend values [expr {[dict get $corners $corner] * 1e12}]
      }
    }
    if {[llength $values] == 0} {
      fail "no latency of $clock at $corner"
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {$high - $low}]
    dict set means $clock $corner $mean
    puts [format "%-10s %-6s %7d %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $values] $low $high $mean $skew]
    if {$high - $low == 0.0} {
      puts "FAIL report_clock_tree: $clock at $corner has no spread, so the clock is ideal"
      incr failures
    }
    if {$skew > $skew_limit} {
      puts "FAIL report_clock_tree: $clock skew $skew ps at $corner is over $skew_limit ps"
      incr failures
    }
  }
}

# Compare the two clocks
foreach corner {slow fast} {
  set offset [expr {[dict get $means cfg_clk $corner] - [dict get $means core_clk $corner]}]
  puts [format "cfg_clk mean minus core_clk mean at %s: %.1f ps" $corner $offset]
  if {abs($offset) > $mean_limit} {
    puts "FAIL report_clock_tree: the clock means differ by $offset ps at $corner, over $mean_limit ps"
    incr failures
  }
}

# Compare the bank clock pins with the registers
set banks [get_cells -hierarchical * -filter "ref_name == fakeram_256x64"]
if {[llength $banks] != 8} {
  fail "[llength $banks] banks found instead of 8"
}
foreach bank $banks {
  set pin [lindex [get_pins [get_full_name $bank]/clk] 0]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals core_clk]} {
    puts "FAIL report_clock_tree: [get_full_name $bank] is not reached by core_clk"
    incr failures
    continue
  }
  set line [format "%-40s" [get_full_name $bank]]
  foreach corner {slow fast} {
    set arrival [expr {[dict get $arrivals core_clk $corner] * 1e12}]
    set offset [expr {$arrival - [dict get $means core_clk $corner]}]
    append line [format "  %s %7.1f ps (%+.1f)" $corner $arrival $offset]
    if {abs($offset) > $bank_limit} {
      puts "FAIL report_clock_tree: [get_full_name $bank] clock is $offset ps from the register mean at $corner"
      incr failures
    }
  }
  puts $line
}

if {$failures > 0} {
  puts "FAIL report_clock_tree: $failures failures"
  exit 1
}
puts "PASS report_clock_tree"
exit 0
