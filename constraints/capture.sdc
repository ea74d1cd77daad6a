# the tester drives all three clocks at 10 ns in one phase and pulses one of them at a time in capture,
# so paths between them are timed as synchronous but for hold into functional D pins (test_crossings.sdc)
set core_period 10000
set ring_period 10000
set tck_period 10000
set here [file dirname [info script]]
source $here/clocks.sdc

# test mode, which holds the TAP's reset off
set_case_analysis 1 [get_ports scan_mode]
# scan enable at 0: the flip-flops capture their functional inputs
set_case_analysis 0 [get_ports scan_en]

source $here/ports.sdc
source $here/resets.sdc
source $here/test_crossings.sdc
