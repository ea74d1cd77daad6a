# The core period of the speed grade, in ps, for the func, mbist and tap modes
# and the flow: 1111 for the 900 MHz grade, 1000 for the 1.0 GHz grade. Each
# sign-off configuration passes its own as CORE_PERIOD_PS, and the Makefile
# passes the layout's (1.0 GHz) to synthesis and the flow. Without it the
# constraints stop rather than take a grade.
if {![info exists ::env(CORE_PERIOD_PS)]} {
  error "CORE_PERIOD_PS, the core period of the speed grade in ps, is not set"
}
set core_period $::env(CORE_PERIOD_PS)
if {![string is double -strict $core_period] || $core_period < 900 || $core_period > 1200} {
  error "CORE_PERIOD_PS = $core_period ps is no core period of a speed grade"
}
