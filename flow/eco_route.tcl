# ECO detailed route
# NATROLITE_ECO_ROUTE_STEP selects one of three routes, each in a session of
# its own that writes its own database:
#   held    from eco_grt.odb: the routed clock and port nets are held as
#           special wires, so that the router routes around them
#           (5_route_held.odb, the fourth route of run r16);
#   repair  from 5_route_held.odb: the held nets are regular again and the
#           router mends only what it now sees as a violation, such as the
#           corner and end-of-line spacing beside the held wires that it did
#           not apply to special wires (5_route_repair.odb);
#   free    from eco_grt.odb: every net is regular, and the router may move
#           any wire where it needs room (5_route_free.odb, the first route of
#           run r16).
# Of these, the repair route is taken if it meets every routing rule and
# moves no clock trunk or clock port net (flow/eco_rerouted.py), else the free
# route (Makefile, eco-final).

source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(NATROLITE_ECO_ROUTE_STEP)
set steps {held {eco_grt.odb 5_route_held.odb} repair {5_route_held.odb 5_route_repair.odb}
  free {eco_grt.odb 5_route_free.odb}}
if {![dict exists $steps $step]} {
  utl::error FLW 980 "NATROLITE_ECO_ROUTE_STEP is '$step', not held, repair or free."
}
lassign [dict get $steps $step] input_db output_db
load_design $input_db 5_route.sdc
set block [ord::get_db_block]

proc say {message} {
  puts "ECO route ($::step): $message"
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

# Shapes of a wire as a sorted list, independent of encoding and rule marks
proc wire_shapes {wire} {
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  set found {}
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        set name [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
        lappend found [list via $name [$point getX] [$point getY]]
      } else {
        lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [lsort -unique $found]
}

# Clear the clock nets' non-default rules for the route
# Read back from a routed database, the router judges the wires of the 22
# clock nets with their double-spacing rule also where they taper to the
# default rule at a pin. With no edit at all it found 74 spacing violations on
# M1 and M2 in release 1.1's routed database, ripped up nets to mend them,
# lost the pin of event_pulse[1] (DRT-1231) and, in an earlier trial,
# could not reach the cfg_clk port again (DRT-0206). Without the rules it reads
# the same wires clean and leaves them as they are (run r14). The router then
# writes these nets' wires again with the default rule, every segment marked
# as a taper, although no shape moved (run r16, first route). So each such
# net keeps its own wire aside, and the router gets a copy; a net whose shapes
# come back unchanged gets its own wire again. The rules are set again before
# the database is written.
set rules {}
proc clear_rules {} {
  global block rules
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      set own ""
      set wire [$net getWire]
      if {$wire ne "NULL" && $::step ne "held"} {
        set own $wire
        $own detach
        set copy [odb::dbWire_create $net]
        $copy append $own
      }
      lappend rules [list $net $rule $own]
      $net setNonDefaultRule NULL
    }
  }
  say "[llength $rules] non-default rules cleared for the route"
}

proc restore_rules {} {
  global rules
  set kept 0
  foreach entry $rules {
    lassign $entry net rule own
    if {$own ne ""} {
      set wire [$net getWire]
      if {$wire ne "NULL" && [wire_shapes $wire] eq [wire_shapes $own]} {
        odb::dbWire_destroy $wire
        $own attach $net
        incr kept
      } else {
        say "[$net getName] was rerouted; its wire stays as the router wrote it"
        odb::dbWire_destroy $own
      }
    }
    $net setNonDefaultRule $rule
  }
  say "rules set again; $kept nets with rules have their own wires back"
}

# Route in detail, and mend a lost pin access
# The router can stop with DRT-1231 when it rips up a net next to a pin whose
# access it then cannot find again, on a net that the ECO did not touch (run
# r09, and the first repair trial on r16's fourth route). The net on that pin
# loses its wires and the route runs again, up to five times.
proc route {report} {
  global block
  for {set attempt 1} {$attempt <= 6} {incr attempt} {
    if {![catch {detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/eco_maze.log \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]} {
      say "routed in attempt $attempt"
      return
    }
    if {$attempt == 6 || [string first DRT-1231 $message] < 0} {
      utl::error FLW 981 "The detailed route stopped: $message"
    }
    set log [open $::env(NATROLITE_ECO_ROUTE_LOG)]
    set text [read $log]
    close $log
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {[llength $pins] != 2 * $attempt} {
      utl::error FLW 984 "The detailed route stopped on DRT-1231, but the log holds [expr {[llength $pins] / 2}] such errors in $attempt attempts."
    }
    set pin [lindex $pins end]
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
      utl::error FLW 982 "The detailed route stopped on the pin $pin, whose net has no wire to strip."
    }
    set net [$iterm getNet]
    if {[clock_net $net] || [llength [$net getBTerms]] > 0} {
      utl::error FLW 983 "The detailed route stopped on the pin $pin of the clock or port net [$net getName]."
    }
    say "attempt $attempt stopped on the access of $pin: [$net getName] loses its wires"
    odb::dbWire_destroy [$net getWire]
  }
}

# Hold the routed clock and port nets as special wires
# In r16's first route the router ripped up a cfg_clk leaf next to the new
# cells (clknet_4_6__leaf_cfg_clk, 18 shapes) to mend a violation. In the
# second, with the clock nets held, it ripped up the port net axi_araddr[2]
# and could not reach its pin again (checkConnectivity, then a crash), as
# with cfg_clk in r11. The router never reroutes a special net and routes
# around its shapes, so each routed clock or port net gets a special copy of
# its wire for the route, while its own wire is set aside and attached again
# afterwards, unchanged. Its pins are disconnected for the route too: with
# them connected to a special net, the router routed clean and then crashed
# writing its access points (dbITerm::setAccessPoint, third route of r16). Its
# global route guides are set aside, because the router stops on a guide of a
# special net (DRT-0218), and come back with the wire.
proc hold_wire {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  set count 0
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          odb::dbSBox_create $swire [$shape getVia] [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
        }
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr count
    }
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
  }
  set iterms [$net getITerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  $wire detach
  $net setSpecial
  $net clearGuides
  return [list $net $wire $count $iterms $guides]
}

if {$step eq "held"} {
  clear_rules
  set held {}
  set held_shapes 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && ([clock_net $net] || [llength [$net getBTerms]] > 0)} {
      set entry [hold_wire $net]
      lappend held $entry
      incr held_shapes [lindex $entry 2]
    }
  }
  say "[llength $held] routed clock and port nets held as special wires ($held_shapes shapes)"

  route $::env(REPORTS_DIR)/5_eco_route_held_drc.rpt

  # Give the held nets their own wires, pins and guides back
  foreach entry $held {
    lassign $entry net wire count iterms guides
    foreach iterm $iterms {
      $iterm connect $net
    }
    $net destroySWires
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      utl::error FLW 950 "ECO route: the router wrote a wire on the held net [$net getName]"
    }
    $wire attach $net
    foreach guide $guides {
      odb::dbGuide_create $net {*}$guide
    }
  }
  restore_rules
} else {
  clear_rules
  route $::env(REPORTS_DIR)/5_eco_route_${step}_drc.rpt
  restore_rules
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}
orfs_write_db $::env(RESULTS_DIR)/$output_db
