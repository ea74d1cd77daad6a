# In the portrait outline the two macros of a pair stand 30 um apart in their
# column, and a net that they share, such as a read enable, can be left by the
# hold repair on global routes with a delay cell driving it; the repair after
# detailed routing then finds its slew over the limit and, once started, pads
# every endpoint that meets hold narrowly (R19, 453 buffers). Where the outline
# asks for it (flow/outline_settings.tcl, grt_repair_design), slew,
# capacitance and fanout are repaired on the global routes after the hold
# repair, and the detailed placer legalizes what that adds.
source [file join [file dirname [info script]] outline_settings.tcl]
if { $::outline(grt_repair_design) } {
  estimate_parasitics -global_routing
  repair_design
  detailed_placement
}

# The incremental routes after timing repair can leave an edge over capacity
# that a full route clears, so all nets are routed once more before the
# detailed router takes the guides.
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
