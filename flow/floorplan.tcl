# Notch and scan flops

source [file join [file dirname [info script]] layout.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set notch [list [to_dbu $::notch_x0] [to_dbu $::notch_y0] [to_dbu $::notch_x1] [to_dbu $::notch_y1]]
lassign $notch notch_left notch_bottom notch_right notch_top

# Shorten the rows that run into the notch or the gap below it
set row_top [expr {$notch_bottom - [to_dbu $::notch_row_gap]}]
set cut_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_top || [$box xMax] <= $notch_left} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($notch_left - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
  }
  incr cut_rows
}
puts "Shortened $cut_rows rows at the notch"

# Block placement in the notch
set blockage [odb::dbBlockage_create $block {*}$notch]

# Block routing on every layer in the notch
set obstructed {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  odb::dbObstruction_create $block $layer {*}$notch
  lappend obstructed [$layer getName]
}
puts "Notch obstructed on [join $obstructed { }]"

source [file join [file dirname [info script]] scan_swap.tcl]
