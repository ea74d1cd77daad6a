set here [file dirname [info script]]
source $here/grade.sdc
set ring_period 5000
set tck_period 40000
source $here/clocks.sdc

# scan off functional mode
set_case_analysis 0 [get_ports scan_mode]
# no shifting functional mode
set_case_analysis 0 [get_ports scan_en]
# memories on their functional ports: the BIST select register holds 0, which its inverting output QN shows as 1
set_case_analysis 1 [get_pins u_mbist.lock*/QN]

source $here/ports.sdc
source $here/crossings.sdc
source $here/resets.sdc
