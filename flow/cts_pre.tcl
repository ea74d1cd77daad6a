# The tree builder would put the SRAM clock pins on a tree of their own,
# balanced apart from the registers, so they wait off the clock until the
# register tree stands and are then hung on its leaves.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    if { [llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getName] == "core_clk" } {
      lappend ::macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}
utl::info FLW 930 "[llength $::macro_clock_pins] SRAM clock pins taken off core_clk for the tree"

# clock wires estimated on M5, where the trunks run
set_wire_rc -clock -layer M5
