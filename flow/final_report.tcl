# Final report settings

# Give the strap layers a resistance
# The kit leaves M8 and M9 without resistance, which stops the grid analysis
# of the final report (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
