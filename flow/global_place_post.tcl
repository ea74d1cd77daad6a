# Detailed placement takes a partial blockage for a hard one, over the taps
# of the channel rows, so the channels are soft blockages from here on.
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    $blockage setMaxDensity 0
    $blockage setSoft
  }
}

source [file join [file dirname [info script]] scan_stitch.tcl]
