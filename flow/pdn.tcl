# Power grid

source [file join [file dirname [info script]] layout.tcl]

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2 and join them to the M9 straps by via stacks
# The wider cut pitch keeps the stacked cuts apart as the kit's spacing rules require.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $::strap_width -spacing $::strap_spacing -pitch $::strap_pitch \
  -offset $::strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114}

# Add the M8 straps in a grid of their own
# In the same grid as the rails, the generator looks for an M2 to M8 connection
# that parallel layers cannot make, and stops with PDN-0179.
define_pdn_grid -name spread -voltage_domains CORE
add_pdn_stripe -grid spread -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid spread -layer M9 -width $::strap_width -spacing $::strap_spacing -pitch $::strap_pitch \
  -offset $::strap_offset
add_pdn_connect -grid spread -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the banks' M4 supply pins to the M9 straps
define_pdn_grid -name banks -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid banks -layers {M4 M9} -cut_pitch {0.114 0.114}
