# Placement timing repair

if {$::env(PLACE_REPAIR_TIMING)} {
  # Repair setup at the slow corner before legalization
  estimate_parasitics -placement
  repair_timing_helper -setup -skip_last_gasp
  report_worst_slack -max -digits 1
  report_tns -digits 1
} else {
  puts "Placement timing repair is off"
}
