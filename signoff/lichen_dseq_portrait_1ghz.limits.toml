# limits of the Lichen-DSEQ portrait derivative at the 1.0 GHz speed grade: the
# specification's targets in a portrait 2:3 outline of the same area,
# with core_clk at 1.0 GHz in the functional, MBIST and TAP modes
kind = "block"
kit = "asap7"

# ceiling at twice the estimate of 50,000 cells
cells = 100000

# 3% of the supply at 1.25 times the load; static drop is linear in load
[limits]
ir_drop_pct = 2.4

# signals on M1 to M7, power alone on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro loads at 1.0 GHz: the specification's 3 mW and 2 mW at 900 MHz,
# scaled by 1000/900 and rounded up
[power]
macro_mw.fakeregfile_128x64 = 3.34
macro_mw.fakeregfile_64x64 = 2.23
macro_mw.fakeram_256x64 = 3.34

# functional clocks: core_clk at 1.0 GHz, ring_clk and tck as in the specification
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist", "tap"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist", "tap"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "tck"
modes = ["func", "mbist", "tap"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.035]

# scan shift and capture at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# port budgets in ns stay as at 900 MHz: the neighbours' wires do not get shorter
# host queue, far away
[[timing.port]]
name = "cmd_*"
modes = ["func", "mbist", "tap"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# PDU parser
[[timing.port]]
name = "hdr_*"
modes = ["func", "mbist", "tap"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# transmit engine
[[timing.port]]
name = "desc_*"
modes = ["func", "mbist", "tap"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# host completions
[[timing.port]]
name = "cpl_*"
modes = ["func", "mbist", "tap"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]

# register ring, 40% of its own period
[[timing.port]]
name = "ring_in_*"
modes = ["func", "mbist", "tap"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "mbist", "tap"]
output_pct = [0.0, 40.0]

# TAP, 40% of its own period
[[timing.port]]
name = ["tms", "tdi"]
modes = ["func", "mbist", "tap"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "tdo"
modes = ["func", "mbist", "tap"]
output_pct = [0.0, 40.0]

# eleven macros: 4 of 128x64, 6 of 64x64, 1 of 256x64
[[goal]]
figure = "macro_area_um2"
min = 3230.0

# portrait 2:3 outline
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 0.66
max = 0.67

# one event per pipeline per cycle
[[goal]]
figure = "bench_event_rate_pct"
min = 99.0

# one descriptor per cycle
[[goal]]
figure = "bench_desc_rate_pct"
min = 99.0

# descriptor or SNACK within 10 cycles of its header
[[goal]]
figure = "bench_hdr_latency_cycles"
max = 10.0

# the parent's die area: 54% starting utilization of the synthesized netlist
# with scan flip-flops, die about 122.85 x 184.30 um
[[goal]]
figure = "die_area_um2"
min = 22400.0
max = 22700.0
