# Hand-off views of one corner

# Read the corner's libraries and the final database
# The session holds one corner only, because with both loaded the fast model
# takes the slow clock-to-output times.
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  utl::error FLW 911 "write_views.tcl takes exactly one corner, not '$view_corner'."
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the parasitics, then the func constraints without set_driving_cell
# The timing model would count the clock port's driving cell into every arc,
# which the chip already times on its own side of the port. The input delays
# refer to the register nearest the mean clock arrival, so the tree counts as
# built and the parasitics come first.
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set views_dir $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)

# Measure each clock's mean register arrival
source /opt/signoff/sdc.tcl
set arrivals {}
foreach clock {core_clk cfg_clk} {
  lappend arrivals [format {"%s": %.1f} $clock [mean_clock_arrival $clock]]
}

# List the ports whose worst path passes an SRAM bank
# fakeram_256x64 has a typical view only, so these figures are estimates.
set sram_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {core_clk cfg_clk}} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay max -group_path_count 1 -unconstrained]
  } else {
    set paths [find_timing_paths -to $port -path_delay max -group_path_count 1 -unconstrained]
  }
  foreach path $paths {
    foreach point [get_property $path points] {
      if {[string match *u_sram.u_macro/* [get_full_name [get_property $point pin]]]} {
        lappend sram_ports "\"$name\""
        break
      }
    }
  }
}

# Write the corner's clock arrivals and estimate ports
set record [open $views_dir/${design}_$view_corner.json w]
puts $record "{\"corner\": \"$view_corner\", \"mean_arrival_ps\": {[join $arrivals {, }]},"
puts $record " \"sram_ports\": \[[join [lsort -unique $sram_ports] {, }]\]}"
close $record
puts "write_views: $view_corner mean arrivals [join $arrivals {, }], [llength [lsort -unique $sram_ports]] ports behind an SRAM"

# Write the timing model from the port edge
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view_corner $views_dir/${design}_$view_corner.lib

# Write the abstract once
# Every occupied layer is obstructed over the bounding box here, so the
# Makefile clips the obstructions to the L afterwards.
if {[info exists ::env(VIEWS_LEF)] && $::env(VIEWS_LEF)} {
  write_abstract_lef -bloat_occupied_layers $views_dir/${design}_box.lef
}
