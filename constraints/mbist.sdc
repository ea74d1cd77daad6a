set here [file dirname [info script]]
source $here/grade.sdc
set ring_period 5000
set tck_period 40000
source $here/clocks.sdc

# scan off while MBIST runs
set_case_analysis 0 [get_ports scan_mode]
# no shifting while MBIST runs
set_case_analysis 0 [get_ports scan_en]
# memories on the BIST multiplexers: the BIST select register holds 1, which its inverting output QN shows as 0
set_case_analysis 0 [get_pins u_mbist.lock*/QN]

source $here/ports.sdc
source $here/crossings.sdc
source $here/resets.sdc
