# Rotation engine stage use at SS

set period 889
set floor [expr {0.75 * $period}]
set failures 0

proc fail {message} {
  puts "FAIL report_stage_use: $message"
  exit 1
}

# Read the arguments
foreach name {STAGE_USE_DESIGN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "set $name to a netlist (.v) or a database (.odb)"
  }
}
set design $::env(STAGE_USE_DESIGN)
set sdc [expr {[info exists ::env(STAGE_USE_SDC)] ? $::env(STAGE_USE_SDC) : "constraints/natrolite_sne_func.sdc"}]
set spef [expr {[info exists ::env(STAGE_USE_SPEF)] ? $::env(STAGE_USE_SPEF) : ""}]
foreach file [concat $design $sdc $spef] {
  if {![file exists $file]} {
    fail "$file not found"
  }
}

# Read the SS views
# Silence the timing groups on output ports, which OpenSTA reports for every
# ASAP7 SIMPLE library.
set platform $::env(FLOW_HOME)/platforms/asap7
puts "report_stage_use: reading the SS libraries"
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
} elseif {[info commands suppress_msg] ne ""} {
  suppress_msg 1212
}
foreach flavor {L R SL} tag {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_SS_nldm_*.lib*]
    if {$found eq ""} {
      fail "no $group $tag SS library in $platform"
    }
    read_liberty [lindex [lsort $found] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Read the design
puts "report_stage_use: reading $design"
if {[string match *.odb $design]} {
  if {[info commands read_db] eq ""} {
    fail "an .odb needs openroad"
  }
  read_db $design
} else {
  read_verilog $design
  link_design natrolite_sne
}
read_sdc $sdc
if {$spef ne ""} {
  puts "report_stage_use: reading $spef"
  read_spef $spef
} elseif {[string match *.odb $design]} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "report_stage_use: parasitics estimated from placement"
} else {
  puts "report_stage_use: no parasitics, gate delays only"
}

# Find the engine by its registers
set registers [all_registers -cells]
set engine ""
foreach cell [get_cells -hierarchical * -filter "ref_name =~ *sne_rotation_engine*"] {
  set engine [get_full_name $cell]
}
if {$engine eq ""} {
  foreach cell $registers {
    set name [string map {\\ {}} [get_full_name $cell]]
    if {[regexp {^(.*[./])vector_x\[} $name -> prefix]} {
      set engine [string trimright $prefix ./]
      break
    }
  }
}
if {$engine eq ""} {
  fail "no instance of sne_rotation_engine found"
}
puts "report_stage_use: engine instance $engine"

# Register signal, first stage, bits per stage (0: the whole signal)
# Synthesis names some registers after the output or the wire that they
# drive: the ring return as done_diagonal and done_vectors, the last slot
# sequence number as done_seq and the pair code register as code_next.
set layout {
  stage_valid {0 1}  stage_pass {0 4}  stage_seq {0 4}  stage_degenerate {0 1}
  vector_x {0 25}  vector_y {0 25}  direction {0 12}
  rotator_u {0 96}  rotator_w {0 96}
  half_sum {0 22}  idle_diagonal {0 22}  idle_column {0 72}
  new_pp {7 22}  new_qq {7 22}
  ring_matrix {10 0}  ring_vectors {10 0}
  done_diagonal {10 0}  done_vectors {10 0}  done_seq {10 0}  code_next {9 0}
}

# Sort the engine registers by stage
set unknown {}
set engine_pattern [string map {. \\. [ \\[ ] \\]} $engine]
foreach cell $registers {
  set name [string map {\\ {}} [get_full_name $cell]]
  if {![regexp "^${engine_pattern}\[./\](.*)$" $name -> local]} {
    continue
  }
  set stage ""
  if {[regexp {^g_(?:vector_stage|turn)\[(\d+)\]} $local -> index]} {
    set stage $index
  } elseif {[regexp {^u_sign_0[./]} $local]} {
    set stage 0
  } elseif {[regexp {^u_pair_code[./]} $local]} {
    set stage 9
  } elseif {[regexp {^u_returning[./]} $local]} {
    set stage 10
  } elseif {[regexp {^([a-z_]+)(?:\[(\d+)\])?} $local -> signal bit] && [dict exists $layout $signal]} {
    lassign [dict get $layout $signal] first width
    if {$width == 0} {
      set stage $first
    } elseif {$bit ne ""} {
      set stage [expr {$first + $bit / $width}]
    }
  }
  if {$stage eq ""} {
    lappend unknown $local
    continue
  }
  dict lappend stages $stage $cell
}
if {[llength $unknown]} {
  fail "[llength $unknown] engine registers of no known stage, such as [lindex $unknown 0]"
}
if {![info exists stages] || [dict size $stages] != 11} {
  fail "found registers for [expr {[info exists stages] ? [dict size $stages] : 0}] of 11 stages"
}

# Report the worst setup path of each stage
puts [format "%-5s %9s %9s %9s %7s  %-7s %s" stage registers "slack ps" "used ps" used verdict "endpoint <- startpoint"]
for {set stage 0} {$stage <= 10} {incr stage} {
  set cells [dict get $stages $stage]
  set paths [find_timing_paths -to $cells -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "FAIL  stage $stage has no constrained path"
    incr failures
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set used [expr {$period - $slack}]
  set verdict ok
  if {$used < $floor || $slack < 0} {
    set verdict FAIL
    incr failures
  }
  puts [format "%-5d %9d %9.1f %9.1f %6.1f%%  %-7s %s <- %s" $stage [llength $cells] $slack $used [expr {100.0 * $used / $period}] $verdict \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}

if {$failures} {
  puts "FAIL report_stage_use: $failures of 11 stages outside [format %.0f $floor] to $period ps"
  exit 1
}
puts "PASS report_stage_use: every stage uses [format %.0f $floor] to $period ps"
exit 0
