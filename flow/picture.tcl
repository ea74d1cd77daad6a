foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the supply mesh and its pins cover everything else, so they are left out of the picture
set block [ord::get_db_block]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# cells drawn below about 800 pixels across are left out, so the picture is scaled down afterwards
save_image -width 800 $::env(PICTURE_FILE)
