# Power grid

source [file join [file dirname [info script]] layout.tcl]

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2 and join them to the M9 straps by via stacks
# Each stack is two cuts wide in the middle of its strap. A stack as wide as the
# strap makes pads wider than the 0.64 um that M5 and M7 allow across their
# direction, and closes the strap column to vertical signal tracks on M3, M5 and
# M7. The wider cut pitch keeps the stacked cuts apart as the kit's spacing rules
# require.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $::strap_width -spacing $::strap_spacing -pitch $::strap_pitch \
  -offset $::strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns $::stack_cuts

# No M8 straps
# Every rail has a stack in each strap column of its net, and each stack lands on
# M8. A horizontal M8 strap of one net would cross the other net's stacks on
# every rail under it, and the kit wants 1 um between a long M8 edge and any
# other M8 shape. So M8 carries only the stacks' landing pads.

# Join the banks' M4 supply pins to the M9 straps
define_pdn_grid -name banks -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid banks -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns $::stack_cuts
