# Wires are estimated slower before routing than they extract, so hold that
# was mended on estimates can fail on the routes, the long nets from the scan
# inputs most. The constraints are read again on extracted parasitics, so that
# port budgets count from the routed mean clock arrival as in sign-off, and
# timing is repaired once more with the flow's hold margin of 10 ps; the
# router's ECO rounds route what changed.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)
repair_routed_timing -extract_args "-ext_model_file $::env(RCX_RULES)" -hold_margin 10
