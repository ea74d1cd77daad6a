set here [file dirname [info script]]
source $here/grade.sdc
set ring_period 5000
set tck_period 40000
source $here/clocks.sdc

# scan off during TAP access
set_case_analysis 0 [get_ports scan_mode]
# no shifting during TAP access
set_case_analysis 0 [get_ports scan_en]

# the BIST select stays free, as the TAP is used while the core runs and while MBIST runs

source $here/ports.sdc
source $here/crossings.sdc
source $here/resets.sdc
