# taps, fill and decaps have no function and no Liberty, so they stay out of the netlist
read_db $::env(NETLIST_DB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
