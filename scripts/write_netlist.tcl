# Netlist of a database for simulation

read_db $::env(NETLIST_DB)

# Leave out the physical-only cells, which have no model
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
puts "write_netlist: wrote $::env(NETLIST_FILE) without [llength $physical] physical-only masters"
