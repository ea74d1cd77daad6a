# The incremental routes after timing repair can leave an edge over capacity
# that a full route clears, so all nets are routed once more before the
# detailed router takes the guides.
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
