# Bank placement

source [file join [file dirname [info script]] layout.tcl]

set block [ord::get_db_block]

# Find the eight banks and their index slot[2:0]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  if {![regexp {g_bank\\?\[([0-7])\\?\]} [$inst getName] -> index]} {
    utl::error FLW 920 "Cannot read the bank index of [$inst getName]."
  }
  dict set banks $index $inst
}
if {[dict size $banks] != 8} {
  utl::error FLW 921 "Found [dict size $banks] banks instead of eight."
}

# Place one row of four banks as two mirrored pairs
# Each pair faces its pin edges across a channel: the left bank is mirrored (MY)
# so that its pins are on its right edge.
proc place_bank_row {banks first x0 y0} {
  set x $x0
  foreach pair {0 1} {
    set left [dict get $banks [expr {$first + 2 * $pair}]]
    set right [dict get $banks [expr {$first + 2 * $pair + 1}]]
    place_macro -macro_name [$left getName] -location [list $x $y0] -orientation MY
    set x [expr {$x + $::bank_width + $::bank_channel}]
    place_macro -macro_name [$right getName] -location [list $x $y0] -orientation R0
    set x [expr {$x + $::bank_width}]
  }
}

# Place banks 0 to 3 under the notch and banks 4 to 7 on the upper left leg
place_bank_row $banks 0 $::lower_row_x0 $::lower_row_y0
place_bank_row $banks 4 $::upper_row_x0 $::upper_row_y0

dict for {index inst} $banks {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [$block getDbUnitsPerMicron]
  puts [format "Bank %d %s at (%.3f %.3f) %s" $index [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}

# Keep a strip beside each pin edge free of logic for the hold buffers
# The blockage is soft, so it holds off global placement only and the hold
# repair after the clock tree can still fill the strip.
dict for {index inst} $banks {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [$box xMax]
    set x1 [expr {$x0 + [to_dbu $::hold_keepout]}]
  } else {
    set x1 [$box xMin]
    set x0 [expr {$x1 - [to_dbu $::hold_keepout]}]
  }
  set keepout [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $keepout setSoft
}
puts "Kept [format %.2f $::hold_keepout] um beside each bank's pins for hold buffers"
