# the tester drives all three clocks at 10 ns in one phase, so paths between them are timed as synchronous,
# but for hold into functional D pins, which shift does not store (test_crossings.sdc)
set core_period 10000
set ring_period 10000
set tck_period 10000
set here [file dirname [info script]]
source $here/clocks.sdc

# test mode, which holds the TAP's reset off
set_case_analysis 1 [get_ports scan_mode]
# scan enable at 1: the chains shift
set_case_analysis 1 [get_ports scan_en]

source $here/ports.sdc
source $here/resets.sdc
source $here/test_crossings.sdc
