# Layer parasitics

# Load kit layer values
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock nets on M5
# The kit default of 51 ohm/um for clock wires is well above M5, which carries the tree trunks.
set_wire_rc -clock -layer M5

# Give the strap layers a resistance
# The kit leaves M8 and M9 without resistance, which stops the grid analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
