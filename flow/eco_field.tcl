# MIN_KEPT field ECO

source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(NATROLITE_ECO_FIELD_STEP)
set steps {patch {eco_start.odb eco_patch.odb} place {eco_patch.odb eco_place.odb} route {eco_place.odb eco_grt.odb}}
if {![dict exists $steps $step]} {
  utl::error FLW 950 "NATROLITE_ECO_FIELD_STEP is '$step', not patch, place or route."
}
lassign [dict get $steps $step] input_db output_db
load_design $input_db eco_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set ledger_file $::env(RESULTS_DIR)/eco_field_ledger.txt
set global_routes 0
set report [open $::env(REPORTS_DIR)/eco_field_$step.txt w]

proc say {message} {
  puts "ECO field: $message"
  puts $::report $message
  flush $::report
}

# Keep a ledger of the changes across the sessions
# Each line names its step, and a step drops the lines of its own and later
# steps from an earlier run.
proc ledger_add {args} {
  set file [open $::ledger_file a]
  puts $file [list $::step {*}$args]
  close $file
}

proc ledger {kind} {
  set found {}
  if {![file exists $::ledger_file]} {
    return $found
  }
  set file [open $::ledger_file]
  foreach line [split [read $file] "\n"] {
    if {[lindex $line 1] eq $kind} {
      lappend found [lrange $line 2 end]
    }
  }
  close $file
  return $found
}

proc ledger_restart {} {
  set order [lsearch -exact {patch place route} $::step]
  set kept {}
  if {[file exists $::ledger_file]} {
    set file [open $::ledger_file]
    foreach line [split [string trim [read $file]] "\n"] {
      set index [lsearch -exact {patch place route} [lindex $line 0]]
      if {$index >= 0 && $index < $order} {
        lappend kept $line
      }
    }
    close $file
  }
  set file [open $::ledger_file w]
  foreach line $kept {
    puts $file $line
  }
  close $file
}

# Instance names keep the escaped brackets of the netlist reader
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# STA objects of database instances, one name at a time, since a list of
# names with escaped brackets does not match
proc sta_cells {insts} {
  set cells {}
  foreach inst $insts {
    lappend cells [get_cells [$inst getName]]
  }
  return $cells
}

proc is_filler {inst} {
  return [expr {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0}]
}

# Read the constraints with the budgets measured on the present wires
# The port budgets count from the mean clock arrival, so the wires are
# estimated first. The SDC is sourced at the top level, where the hold repair
# finds its port lists.
proc read_constraints {} {
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(NATROLITE_SDC)]
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  set_propagated_clock [all_clocks]
}

# Report setup and hold by path class at both corners
proc report_classes {title} {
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
  foreach check {setup hold} delay {max min} {
    foreach corner {slow fast} {
      foreach {name arguments} $classes {
        set paths [find_timing_paths -path_delay $delay {*}$arguments -corner $corner \
          -group_path_count 30000 -endpoint_path_count 1 -sort_by_slack]
        set worst ""
        set negative 0
        foreach path $paths {
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set endpoint [get_full_name [get_property $path endpoint]]
          }
          if {$slack < 0} {
            incr negative
          }
        }
        if {$worst eq ""} {
          say [format "%-14s %-5s %-5s %-12s no path" $title $check $corner $name]
        } else {
          say [format "%-14s %-5s %-5s %-12s %7.1f ps, %5d endpoints, %d under 0, worst at %s" \
            $title $check $corner $name $worst [llength $paths] $negative $endpoint]
        }
      }
    }
  }
}

# Record a change of connection
proc note_net {net change} {
  dict lappend ::net_changes [$net getName] $change
}

proc attach {inst pin net} {
  [$inst findITerm $pin] connect $net
  note_net $net "+[$inst getName]/$pin"
}

proc detach {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    note_net $net "-[$inst getName]/$pin"
    $iterm disconnect
  }
  return $net
}

proc nearer {target first second} {
  return [expr {abs($first - $target) - abs($second - $target)}]
}

# Legal room for new cells
# Each new cell gets the nearest stretch of its own row that holds only
# fillers, with one free site on each side, and only the fillers on that
# stretch go. A hold buffer next to a flop left its D pin without an access
# point in run r09 (DRT-1231), hence the free sites.
proc make_room {insts} {
  set block [ord::get_db_block]
  set new {}
  foreach inst $insts {
    dict set new $inst 1
  }

  # Index the rows, their blocking cells and their fillers
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set origin [lindex [lsort -integer [dict keys $rows]] 0]
  set blocked {}
  set fillers {}
  foreach inst [$block getInsts] {
    if {[dict exists $new $inst] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set first [expr {$origin + (([$box yMin] - $origin) / $height) * $height}]
    for {set y $first} {$y < [$box yMax]} {incr y $height} {
      if {![dict exists $rows $y]} {
        continue
      }
      if {[is_filler $inst]} {
        dict lappend fillers $y [list [$box xMin] [$box xMax] $inst]
      } else {
        dict lappend blocked $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    dict for {y row} $rows {
      if {$y + $height > [$box yMin] && $y < [$box yMax]} {
        dict lappend blocked $y [list [$box xMin] [$box xMax]]
      }
    }
  }

  set removed {}
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] target_x target_y
    set best ""
    foreach y [lsort -integer -command [list nearer $target_y] [dict keys $rows]] {
      if {$best ne "" && abs($y - $target_y) >= [lindex $best 0]} {
        break
      }
      set spans [lsort -integer -index 0 [expr {[dict exists $blocked $y] ? [dict get $blocked $y] : {}}]]
      foreach segment [dict get $rows $y] {
        lassign $segment row_min row_max site orient
        set pad $site
        set start $row_min
        foreach span [concat $spans [list [list $row_max $row_max]]] {
          lassign $span span_min span_max
          set span_min [expr {min($span_min, $row_max)}]
          set low [expr {$start + $pad}]
          set high [expr {$span_min - $width - $pad}]
          if {$high >= $low} {
            set x [expr {min($high, max($low, $target_x))}]
            set x [expr {$row_min + (($x - $row_min) / $site) * $site}]
            if {$x < $low} {
              incr x $site
            }
            if {$x <= $high} {
              set cost [expr {abs($x - $target_x) + abs($y - $target_y)}]
              if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $x $y $orient $pad]
              }
            }
          }
          set start [expr {max($start, $span_max)}]
          if {$start >= $row_max} {
            break
          }
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 951 "No room for [$inst getName] near ($target_x, $target_y)."
    }
    lassign $best cost x y orient pad
    dict lappend blocked $y [list [expr {$x - $pad}] [expr {$x + $width + $pad}]]
    if {[dict exists $fillers $y]} {
      set kept {}
      foreach filler [dict get $fillers $y] {
        lassign $filler filler_min filler_max filler_inst
        if {$filler_max > $x - $pad && $filler_min < $x + $width + $pad} {
          lappend removed [list [$filler_inst getName] [[$filler_inst getMaster] getName]]
          odb::dbInst_destroy $filler_inst
        } else {
          lappend kept $filler
        }
      }
      dict set fillers $y $kept
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $removed
}

# Legalize the given cells with every other cell locked
proc legalize {insts} {
  set block [ord::get_db_block]
  set moving {}
  foreach inst $insts {
    dict set moving $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -instances [sta_cells $insts] -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Follow a scan chain from scan_in to scan_out
# Each link is the net at the SI of a flop on the chain, the place of the
# chain's previous flop and that SI. The chain passes buffers and inverters,
# such as hold buffers on a QN net.
proc next_on_chain {net index} {
  set frontier [list $net]
  set found {}
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq "scan_out\[$index\]"} {
        lappend found [list port $bterm $current]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} {
        lappend found [list flop $iterm $current]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend frontier $output
        }
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 952 "Scan chain $index reaches [llength $found] scan inputs or ports from net [$net getName]."
  }
  return [lindex $found 0]
}

proc trace_chain {index} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  set source [center $port]
  set links {}
  set flops {}
  for {set count 0} {$count < 100000} {incr count} {
    lassign [next_on_chain $net $index] kind sink feed
    if {$kind eq "port"} {
      return [list $flops $links]
    }
    set inst [$sink getInst]
    lappend links [list $feed $source $sink [center $inst]]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    set source [center $inst]
  }
  utl::error FLW 953 "Scan chain $index does not end."
}

# Start an incremental global route on the saved guides
# The router loads the guides only when every net has some, and an end of the
# incremental route without them would replace every net's guides.
proc start_global_route {} {
  global_route -start_incremental
  estimate_parasitics -global_routing
}

# End the incremental global route and report its overflow
# The router cannot move the routes it keeps, so a few crossings can stay
# over capacity around the new cells. They are reported and left to the
# detailed route.
proc end_global_route {} {
  incr ::global_routes
  set log $::env(LOG_DIR)/eco_field_${::step}_grt$::global_routes.log
  tee -file $log {global_route -end_incremental -allow_congestion -verbose}
  set file [open $log]
  set text [read $file]
  close $file
  set nets 0
  regexp {rerouting (\d+) nets} $text -> nets
  if {![regexp {\nTotal\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> overflow]} {
    utl::error FLW 967 "No congestion report in $log."
  }
  say "incremental global route: $nets nets routed again, overflow $overflow"
}

proc check_guides {} {
  set unguided {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided] > 0} {
    utl::error FLW 965 "[llength $unguided] nets have no global route, such as [lrange $unguided 0 4]."
  }
}

# Strip the wires of the given nets
# Clock nets are never stripped, except the leaf that took the new flops.
proc strip_wires {names} {
  set stripped {}
  foreach name [lsort -unique $names] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[clock_net $net] && [$net getName] ne $::leaf_name} {
      utl::error FLW 963 "Clock net $name would lose its wires."
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend stripped $name
      ledger_add stripped $name
    }
  }
  return $stripped
}

proc cell_nets {insts} {
  set names {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend names [$net getName]
      }
    }
  }
  return $names
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# Patch the netlist
ledger_restart

if {$step eq "patch"} {
  set net_changes {}
  start_global_route
  read_constraints
  report_classes "release 1.1"

  # Find the cfg_clk leaf nets and what they clock
  # A leaf whose registers end a path from core_clk is left alone: new sinks
  # delay its clock, and hold from core_clk to cfg_clk had only +10.6 ps at FF
  # in release 1.1.
  set crossing {}
  foreach path [find_timing_paths -path_delay min -from [get_clocks core_clk] -to [get_clocks cfg_clk] \
      -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    dict set crossing [string range $pin 0 [expr {[string last / $pin] - 1}]] 1
  }

  # Read the cone plan
  set file [open $::env(NATROLITE_ECO_PLAN)]
  set plan [split [string trim [read $file]] "\n"]
  close $file
  set gates [lsearch -all -inline -index 0 $plan gate]
  set flops [lsearch -all -inline -index 0 $plan flop]
  set nexts [lsearch -all -inline -index 0 $plan next]
  say "plan: [llength $gates] gates, [llength $flops] new flops, [llength $nexts] registers with a new next state"

  # Find the ports' nets behind their input buffers
  proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 954 "Port $name is missing or unconnected."
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
      set inst [[lindex $loads 0] getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        return [[$inst findITerm Y] getNet]
      }
    }
    return $net
  }

  # Create the new flops and their output nets
  set created {}
  set new_flops {}
  foreach entry $flops {
    lassign $entry kind name master
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> drive flavor]} {
      utl::error FLW 955 "Flop $name is a $master, which has no scan twin."
    }
    set scan_master [$db findMaster "SDFH${drive}_ASAP7_75t_${flavor}"]
    set inst [odb::dbInst_create $block $scan_master [db_name $name]]
    set net [odb::dbNet_create $block "eco_q[llength $new_flops]"]
    attach $inst QN $net
    lappend new_flops $inst
    lappend created $inst
  }

  # Resolve a plan reference to a net of the database
  set cone_nets {}
  proc plan_net {reference} {
    global block cone_nets created
    lassign $reference kind name pin
    switch $kind {
      net {
        if {![dict exists $cone_nets $name]} {
          dict set cone_nets $name [odb::dbNet_create $block $name]
        }
        return [dict get $cone_nets $name]
      }
      cell {
        set inst [$block findInst [db_name $name]]
        if {$inst eq "NULL"} {
          utl::error FLW 956 "Register $name of the plan is not in the database."
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "eco_[llength $created]_out"]
          attach $inst $pin $net
        }
        return $net
      }
      shared {
        # A gate of the release that computes a cone net already
        set function [lindex $reference 3]
        set inst [$block findInst [db_name $name]]
        if {$inst eq "NULL"} {
          utl::error FLW 968 "Gate $name of the plan is not in the database."
        }
        set master [[$inst getMaster] getName]
        if {[regsub {(x\d+|xp\d+|x\d+p\d+)?_ASAP7_75t_[A-Z]+$} $master {}] ne $function} {
          utl::error FLW 969 "Gate $name is a $master in the database, not a $function as the plan says."
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
          utl::error FLW 970 "Gate $name of the plan drives nothing in the database."
        }
        return $net
      }
      port {
        return [port_net $name]
      }
      const {
        lassign [expr {$name ? $::env(TIEHI_CELL_AND_PORT) : $::env(TIELO_CELL_AND_PORT)}] master port
        set inst [$block findInst "eco_tie_$name"]
        if {$inst eq "NULL"} {
          set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco_tie_$name"]
          attach $inst $port [odb::dbNet_create $block "eco_tie_${name}_net"]
          lappend created $inst
        }
        return [[$inst findITerm $port] getNet]
      }
    }
    utl::error FLW 957 "Unknown plan reference $reference."
  }

  # Copy the cones
  foreach entry $gates {
    lassign $entry kind name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
      utl::error FLW 958 "Cannot create $name of $master."
    }
    foreach pin $pins {
      lassign $pin pin_name reference
      attach $inst $pin_name [plan_net $reference]
    }
    lappend created $inst
  }
  foreach entry $flops inst $new_flops {
    attach $inst D [plan_net [lindex $entry 3]]
  }

  # Move the changed registers to their new cones
  set old_nets {}
  foreach entry $nexts {
    lassign $entry kind name reference
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
      utl::error FLW 959 "Register $name is not in the database."
    }
    lappend old_nets [detach $inst D]
    attach $inst D [plan_net $reference]
  }

  # Remove the logic that no longer drives anything
  set removed {}
  set destroyed {}
  set queue $old_nets
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[lsearch -exact $destroyed [$net getName]] >= 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      continue
    }
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || [llength [$driver getITerms]] == 0} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] ni {POWER GROUND}} {
        lappend queue $input
        note_net $input "-[$driver getName]/[[$iterm getMTerm] getName]"
      }
    }
    lappend removed [list [$driver getName] [$master getName]]
    lappend destroyed [$net getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }

  # Place the new cells near what they connect to
  # Each cell starts at the mean of its placed neighbours and then moves to
  # the mean of all its neighbours, new cells included, a few times over.
  set neighbours {}
  foreach inst $created {
    dict set neighbours $inst {}
  }
  foreach inst $created {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        dict lappend neighbours $inst [expr {[dict exists $neighbours $peer] ? [list cell $peer] : [list place {*}[center $peer]]}]
      }
      foreach bterm [$net getBTerms] {
        dict lappend neighbours $inst [list place {*}[center $bterm]]
      }
    }
  }
  proc spread {neighbours positions rounds} {
    for {set round 0} {$round <= $rounds} {incr round} {
      set next {}
      dict for {inst list} $neighbours {
        set x 0
        set y 0
        set count 0
        foreach neighbour $list {
          if {[lindex $neighbour 0] eq "place"} {
            lassign $neighbour kind px py
          } elseif {$round > 0} {
            lassign [dict get $positions [lindex $neighbour 1]] px py
          } else {
            continue
          }
          set x [expr {$x + $px}]
          set y [expr {$y + $py}]
          incr count
        }
        if {$count > 0} {
          dict set next $inst [list [expr {$x / $count}] [expr {$y / $count}]]
        } else {
          dict set next $inst [dict get $positions $inst]
        }
      }
      set positions $next
    }
    return $positions
  }
  set core [$block getCoreArea]
  set positions {}
  foreach inst $created {
    dict set positions $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
  set positions [spread $neighbours $positions 20]

  set cfg_registers [all_registers -clock cfg_clk]
  set cfg_names {}
  foreach register $cfg_registers {
    dict set cfg_names [get_full_name $register] 1
  }
  set candidates {}
  say "cfg_clk leaf nets (sinks, crossing endpoints, registers):"
  foreach net [$block getNets] {
    if {![clock_net $net]} {
      continue
    }
    set sinks {}
    set driver ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [dict exists $cfg_names [plain_name $inst]]} {
        lappend sinks $inst
      }
    }
    if {[llength $sinks] == 0 || $driver eq ""} {
      continue
    }
    set ends 0
    set groups {}
    set x 0
    set y 0
    foreach sink $sinks {
      if {[dict exists $crossing [plain_name $sink]]} {
        incr ends
      }
      dict set groups [regsub {\[[0-9]+\]} [regsub {\$.*} [plain_name $sink] ""] ""] 1
      lassign [center $sink] sx sy
      set x [expr {$x + $sx}]
      set y [expr {$y + $sy}]
    }
    set place [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
    say [format "  %-26s %2d sinks, %2d crossing, at (%.1f, %.1f) um: %s" [$net getName] [llength $sinks] $ends \
      [expr {[lindex $place 0] / 1000.0}] [expr {[lindex $place 1] / 1000.0}] [join [dict keys $groups] " "]]
    if {$ends == 0} {
      lappend candidates [list $net $place]
    }
  }
  if {[llength $candidates] == 0} {
    utl::error FLW 960 "Every cfg_clk leaf clocks an endpoint of a core_clk path."
  }

  # Take the free leaf nearest the new flops
  set x 0
  set y 0
  foreach inst $new_flops {
    lassign [dict get $positions $inst] fx fy
    set x [expr {$x + $fx}]
    set y [expr {$y + $fy}]
  }
  set wanted [list [expr {$x / [llength $new_flops]}] [expr {$y / [llength $new_flops]}]]
  set leaf ""
  foreach candidate $candidates {
    lassign $candidate net place
    if {$leaf eq "" || [distance $place $wanted] < [distance $leaf_place $wanted]} {
      set leaf $net
      set leaf_place $place
    }
  }
  say [format "leaf %s, %.1f um from the new flops' place (%.1f, %.1f) um" [$leaf getName] \
    [expr {[distance $leaf_place $wanted] / 1000.0}] [expr {[lindex $wanted 0] / 1000.0}] [expr {[lindex $wanted 1] / 1000.0}]]
  # Pull each new flop three quarters of the way to the leaf's flops, since
  # every micron of new leaf wire delays the clock of the leaf's own flops.
  foreach inst $new_flops {
    attach $inst CLK $leaf
    set others [llength [dict get $neighbours $inst]]
    for {set count 0} {$count < 3 * $others} {incr count} {
      dict lappend neighbours $inst [list place {*}$leaf_place]
    }
  }
  set positions [spread $neighbours $positions 20]

  # Check the neighbours' flop masters
  set masters {}
  foreach iterm [$leaf getITerms] {
    if {![$iterm isOutputSignal] && [lsearch -exact $new_flops [$iterm getInst]] < 0} {
      dict incr masters [[[$iterm getInst] getMaster] getName]
    }
  }
  say "flops on the leaf: $masters; new flops: [lsort -unique [lmap inst $new_flops {[$inst getMaster] getName}]]"

  # Set the cells at their places, to be legalized in the next step
  foreach inst $created {
    lassign [dict get $positions $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  # Stitch the new flops into the chain of the leaf's flops
  set chain ""
  foreach iterm [$leaf getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [lsearch -exact $new_flops [$iterm getInst]] < 0} {
      set leaf_flop [$iterm getInst]
    }
  }
  set chains 0
  while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
  }
  for {set index [expr {$chains - 1}]} {$index >= 0} {incr index -1} {
    lassign [trace_chain $index] chain_flops links
    if {[lsearch -exact $chain_flops $leaf_flop] >= 0} {
      set chain $index
      break
    }
  }
  if {$chain eq ""} {
    utl::error FLW 961 "No scan chain holds the flops of [$leaf getName]."
  }
  set best ""
  foreach link $links {
    lassign $link net source sink sink_place
    if {[lsearch -exact $new_flops [$sink getInst]] >= 0} {
      continue
    }
    set order [lsort -real -index 0 [lmap inst $new_flops {list [distance $source [center $inst]] $inst}]]
    set order [lmap item $order {lindex $item 1}]
    set length [distance $source [center [lindex $order 0]]]
    foreach first [lrange $order 0 end-1] second [lrange $order 1 end] {
      set length [expr {$length + [distance [center $first] [center $second]]}]
    }
    set cost [expr {$length + [distance [center [lindex $order end]] $sink_place] - [distance $source $sink_place]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $link $order]
    }
  }
  lassign $best cost link order
  lassign $link net source sink sink_place
  set sink_inst [$sink getInst]
  set enable [[$sink_inst findITerm SE] getNet]
  set previous $net
  detach $sink_inst SI
  foreach inst $order {
    attach $inst SI $previous
    attach $inst SE $enable
    set previous [[$inst findITerm QN] getNet]
  }
  attach $sink_inst SI $previous
  say [format "chain %d: %d flops, %d with the new flops, which go in on net %s (%.1f um more chain wire), SE from %s" \
    $chain [llength $chain_flops] [expr {[llength $chain_flops] + [llength $new_flops]}] [$net getName] \
    [expr {$cost / 1000.0}] [$enable getName]]

  # Stop on a clock net other than the leaf
  foreach name [dict keys $net_changes] {
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ne $leaf && [clock_net $net]} {
      utl::error FLW 966 "The patch changed the clock net $name."
    }
  }

  # Log the changes
  foreach inst $created {
    say "added [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
    ledger_add added [$inst getName] [[$inst getMaster] getName]
  }
  foreach item $removed {
    say "removed [join $item " "]"
    ledger_add removed {*}$item
  }
  foreach name $destroyed {
    say "net $name removed with its driver"
  }
  dict for {name changes} $net_changes {
    if {[lsearch -exact $destroyed $name] < 0} {
      say "net $name: [join $changes " "]"
      ledger_add net $name
    }
  }
  ledger_add leaf [$leaf getName]
  foreach inst $new_flops {
    ledger_add flop [$inst getName]
  }
  say "[llength $created] cells added, [llength $removed] removed, [llength [dict keys $net_changes]] nets changed"

  # Strip the changed nets and route them and the new nets again
  # Their old wires would count against the room of the new routes.
  set leaf_name [$leaf getName]
  strip_wires [dict keys $net_changes]
  end_global_route
  check_guides
  orfs_write_db $::env(RESULTS_DIR)/$output_db
  exit
}

# Place the new cells
if {$step eq "place"} {
  set insts {}
  foreach entry [ledger added] {
    set inst [$block findInst [lindex $entry 0]]
    if {$inst ne "NULL"} {
      lappend insts $inst
    }
  }
  set targets {}
  foreach inst $insts {
    dict set targets $inst [$inst getLocation]
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  start_global_route
  set removed [make_room $insts]
  legalize $insts

  # Check that only the new cells moved
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && ![dict exists $targets $inst] && [dict get $before $name] ne [$inst getLocation]} {
      say "moved [$inst getName]"
      incr moved
    }
  }
  if {$moved > 0} {
    utl::error FLW 962 "$moved cells outside the ECO moved."
  }
  set shift 0
  foreach inst $insts {
    lassign [dict get $targets $inst] x y
    lassign [$inst getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    set shift [expr {max($shift, $distance)}]
    say [format "placed %s at (%.2f, %.2f) um, %.2f um from its target" [$inst getName] \
      [expr {$px / 1000.0}] [expr {$py / 1000.0}] [expr {$distance / 1000.0}]]
  }
  foreach item $removed {
    say "filler removed: [join $item " "]"
    ledger_add filler {*}$item
  }
  say [format "%d new cells placed, at most %.1f um from their targets, %d fillers removed" \
    [llength $insts] [expr {$shift / 1000.0}] [llength $removed]]

  # Route the nets of the moved cells again
  end_global_route
  check_guides
  orfs_write_db $::env(RESULTS_DIR)/$output_db
  exit
}

# Route the changed nets globally, repair timing and route them again
set leaf_name [lindex [ledger leaf] 0 0]
set leaf [$block findNet $leaf_name]
set new_cells {}
foreach entry [ledger added] {
  set inst [$block findInst [lindex $entry 0]]
  if {$inst ne "NULL"} {
    lappend new_cells $inst
  }
}

# Keep the connections of every clock net to compare at the end
proc clock_connections {} {
  set connections {}
  foreach net [[ord::get_db_block] getNets] {
    if {[clock_net $net]} {
      dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
      }]]
    }
  }
  return $connections
}
set clocks_before [clock_connections]

# Time the patched design on its global routes
set patched [concat [lmap entry [ledger net] {lindex $entry 0}] [cell_nets $new_cells]]
start_global_route
read_constraints
report_classes "after patch"
end_global_route

# Record the cells before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Confine the repair to the ECO
# Only the patched nets, the new cells' nets and the data inputs of the flops
# on the leaf may take buffers, and only new cells may be sized: every other
# net keeps the routes of release 1.1, which was signed off. Cells are kept
# from sizing during setup repair only, because hold repair cannot buffer a
# load on a cell that is kept.
set scope {}
foreach name $patched {
  dict set scope $name 1
}
foreach iterm [$leaf getITerms] {
  set inst [$iterm getInst]
  foreach pin {D SI} {
    set input [$inst findITerm $pin]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      dict set scope [[$input getNet] getName] 1
    }
  }
}
set new {}
foreach inst $new_cells {
  dict set new $inst 1
}
set untouchable {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend untouchable $net
  } elseif {[clock_net $net] || ![dict exists $scope [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set kept_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend untouchable $inst
  } elseif {![dict exists $new $inst]} {
    $inst setDoNotTouch 1
    lappend kept_cells $inst
  }
}
say "repair scope: [dict size $scope] nets, [llength $new_cells] cells"
set_dont_use $::env(DONT_USE_CELLS)

# Repair slew, capacitance and fanout on the ECO's nets
# Only the nets in the scope can take buffers and only new cells can be
# sized, as for the timing repairs below. Each cell that this repair adds is
# listed here, and again with all the repairs' cells further down.
set design_before {}
foreach inst [$block getInsts] {
  dict set design_before [$inst getName] 1
}
repair_design -verbose
set design_added 0
foreach inst [$block getInsts] {
  if {![dict exists $design_before [$inst getName]]} {
    say "design repair added [$inst getName] [[$inst getMaster] getName]"
    incr design_added
  }
}
say "design repair: $design_added cells added"

# Repair setup on the new paths
# The new paths start or end at a new cell. MIN_KEPT reaches the count
# compare in core_clk from cfg_clk, which gives it one core_clk period.
set new_pins [get_pins -of_objects [sta_cells $new_cells] -filter "direction == output"]
set margin $::env(SETUP_SLACK_MARGIN)
set worst ""
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay max -through $new_pins -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
}
say [format "setup of the new paths: %.1f ps, margin %s ps" $worst $margin]
if {$worst < $margin} {
  repair_timing -setup -setup_margin $margin -skip_last_gasp -skip_gate_cloning -skip_pin_swap \
    -max_iterations $::env(NATROLITE_ECO_SETUP_MOVES) -verbose
}

foreach inst $kept_cells {
  $inst setDoNotTouch 0
}

# Repair hold with the release's margins
# Port inputs, scan inputs and paths between the clocks take
# NATROLITE_GRT_HOLD_EXTRA on top of the margin, as at the release's own
# global route, because they lost 9 to 19 ps from global route to the
# extracted layout in run r11.
set extra $::env(NATROLITE_GRT_HOLD_EXTRA)
set_input_delay {*}$core_outside -min -$extra [concat $stream_inputs $core_control_inputs]
set_input_delay {*}$cfg_outside -min -$extra $axi_inputs
set_clock_uncertainty -hold [expr {33 + $extra}] -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold [expr {33 + $extra}] -from [get_clocks cfg_clk] -to [get_clocks core_clk]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $margin -verbose

# Release the scope
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach object $untouchable {
  $object setDoNotTouch 1
}

# List the new and resized cells
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    lappend added $inst
    say "added $name $master"
    ledger_add added $name $master
  } elseif {[dict get $before $name] ne $master} {
    lappend resized $inst
    say "resized $name [dict get $before $name] to $master"
    ledger_add resized $name [dict get $before $name] $master
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    say "removed $name [dict get $before $name]"
    ledger_add removed $name [dict get $before $name]
  }
}
say "repair: [llength $added] cells added, [llength $resized] resized"

# Legalize the repair's cells and route their nets
global_route -start_incremental
if {[llength $added] > 0} {
  foreach item [make_room $added] {
    say "filler removed: [join $item " "]"
    ledger_add filler {*}$item
  }
  legalize $added
}
set repaired [cell_nets [concat $added $resized]]
strip_wires $repaired
end_global_route

# Check that the clock network kept its connections
set changed_clocks {}
dict for {name connections} [clock_connections] {
  if {![dict exists $clocks_before $name] || [dict get $clocks_before $name] ne $connections} {
    lappend changed_clocks $name
  }
}
if {[llength $changed_clocks] > 0} {
  utl::error FLW 964 "The repair changed the clock nets $changed_clocks."
}

# Time the result with the specification's constraints
estimate_parasitics -global_routing
read_constraints
report_classes "after repair"
check_placement -verbose

# List the nets for the detailed route
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
set stripped [lsort -unique [lmap entry [ledger stripped] {lindex $entry 0}]]
foreach name $stripped {
  say "wires destroyed: $name"
}
say "[llength $stripped] nets lost their wires, [llength $unrouted] nets have no wires and go to the detailed route"
check_guides
orfs_write_db $::env(RESULTS_DIR)/$output_db
