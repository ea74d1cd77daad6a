foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)

# Parasitics come before the constraints, because the port budgets count
# from the mean clock arrival that the constraints find when they are read.
source $::env(REPORT_RC)
switch $::env(REPORT_STAGE) {
  floorplan - placed - cts {
    estimate_parasitics -placement
  }
  grt {
    estimate_parasitics -global_routing
  }
  default {
    extract_parasitics -ext_model_file $::env(REPORT_RCX)
    set spef [file join [file dirname $::env(REPORT_DB)] report_$::env(REPORT_CORNER).spef]
    write_spef $spef
    read_spef $spef
  }
}
