# Floorplan geometry

# Read the outline from the flow settings
lassign $::env(DIE_AREA) ::die_x0 ::die_y0 ::die_x1 ::die_y1
lassign $::env(CORE_AREA) ::core_x0 ::core_y0 ::core_x1 ::core_y1
lassign $::env(NOTCH_AREA) ::notch_x0 ::notch_y0 ::notch_x1 ::notch_y1

# Bank rows
# A channel holds the pins of two facing banks, their hold buffers and the wires
# that leave toward the crossbar.
set ::bank_width 16.72
set ::bank_height 42.0
set ::bank_channel 10.8
set ::bank_row_width [expr {4 * $::bank_width + 2 * $::bank_channel}]
set ::notch_gap 10.8
set ::hold_keepout 1.62

# Place the lower row flush with the right core edge
set ::lower_row_x0 [expr {$::core_x1 - $::bank_row_width}]
set ::lower_row_y0 $::core_y0

# Place the upper row flush with the top core edge, clear of the notch
set ::upper_row_x0 [expr {$::notch_x0 - $::notch_gap - $::bank_row_width}]
set ::upper_row_y0 [expr {$::core_y1 - $::bank_height}]

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
