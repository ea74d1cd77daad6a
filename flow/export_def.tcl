read_db $::env(DEF_SOURCE)
write_def $::env(DEF_TARGET)
write_verilog $::env(VERILOG_TARGET)
