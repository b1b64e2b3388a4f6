# Scan chain stitching

set block [ord::get_db_block]
set chain_count 8

# Follow a clock pin back through buffers and clock gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Sort scan flops by clock domain
set domains [dict create core_clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    utl::error FLW 930 "Scan flop [$inst getName] is clocked from '$port', not from core_clk or cfg_clk."
  }
  set location [$inst getLocation]
  dict lappend domains $port [list [lindex $location 0] [lindex $location 1] $inst]
}
set core_flops [llength [dict get $domains core_clk]]
set cfg_flops [llength [dict get $domains cfg_clk]]
set total [expr {$core_flops + $cfg_flops}]
if {$total == 0} {
  utl::error FLW 931 "No scan flops found."
}

# Share the chains between the domains by flop count
set cfg_chains [expr {$cfg_flops == 0 ? 0 : max(1, round(double($chain_count) * $cfg_flops / $total))}]
set core_chains [expr {$chain_count - $cfg_chains}]
puts "Scan flops: $core_flops on core_clk in $core_chains chains, $cfg_flops on cfg_clk in $cfg_chains chains"

# Order flops in bands, snaking across each band
# Each chain takes one horizontal band of the domain's flops, and the flops in
# a band are visited in strips of about 5 um, alternating direction.
proc order_flops {flops chains} {
  set strip [expr {round(5.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set by_height [lsort -integer -index 1 $flops]
  set per_chain [expr {int(ceil(double([llength $by_height]) / $chains))}]
  set ordered {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $by_height [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set keyed {}
    foreach flop $band {
      lassign $flop x y inst
      set row [expr {$y / $strip}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $inst]
    }
    # Sort by position along the strip, then by strip, relying on the stable sort
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    lappend ordered [lmap item $keyed {lindex $item 2}]
  }
  return $ordered
}

# Find the net behind an output port, past any port buffer
proc port_source {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        return [list [$inst findITerm A] [[$inst findITerm A] getNet]]
      }
      return [list $bterm $net]
    }
  }
  return [list $bterm $net]
}

# Add a port buffer beside a port, from net input to net output
# The chains are stitched after the flow's port buffers were added, so each
# scan port gets its own, of the same cell.
set ::port_buffer_master BUFx2_ASAP7_75t_L
proc add_port_buffer {name bterm input output} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::port_buffer_master]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$box yMin] + [$box yMax]) / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Stitch one chain from scan_in to scan_out
proc stitch_chain {index flops} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $port_net
  }
  set previous [odb::dbNet_create $block "scan_in_${index}_buffered"]
  add_port_buffer "scan_in_buffer_$index" $scan_in $port_net $previous
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # Drive scan_out from the last flop in place of its tie cell, through a port
  # buffer unless the flow's buffer is there already
  lassign [port_source $scan_out] sink tied
  foreach iterm [$tied getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tie [$iterm getInst]
      $sink disconnect
      if {$sink eq $scan_out} {
        set port_net [odb::dbNet_create $block "scan_out_$index"]
        $scan_out connect $port_net
        add_port_buffer "scan_out_buffer_$index" $scan_out $previous $port_net
      } else {
        $sink connect $previous
      }
      if {[llength [$tied getITerms]] + [llength [$tied getBTerms]] <= 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
      }
      return
    }
  }
  utl::error FLW 932 "scan_out\[$index\] is not tied off in the netlist."
}

# Stitch core_clk chains first, then cfg_clk chains
set chain 0
foreach {domain chains} [list core_clk $core_chains cfg_clk $cfg_chains] {
  if {$chains == 0} {
    continue
  }
  foreach flops [order_flops [dict get $domains $domain] $chains] {
    stitch_chain $chain $flops
    puts "Chain $chain on $domain: [llength $flops] flops, scan_in\[$chain\] to scan_out\[$chain\]"
    incr chain
  }
}

# Tie the port buffers to the supplies
global_connect
