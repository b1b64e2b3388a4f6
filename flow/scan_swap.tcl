# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
  utl::error FLW 910 "Port scan_en is missing or unconnected."
}
set scan_enable [$scan_port getNet]

# Replace every DFFHQN with the SDFH of the same drive and Vt
# The placer's scan_replace crashes on this kit, so the swap is done in the database.
# SE goes to scan_en at once, and SI is left open until the chains are stitched.
set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
    if {[[$inst getMaster] isSequential]} {
      dict incr others $master
    }
    continue
  }
  set scan_master [$db findMaster "SDFH${drive}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "No scan flop for $master."
  }
  set name [$inst getName]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $term] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Stop on any other flop, since it would sit outside the chains
dict for {master count} $others {
  if {![string match SDF* $master] && ![string match ICG* $master] && ![string match fakeram* $master]} {
    utl::error FLW 912 "$count instances of $master have no scan equivalent."
  }
}
