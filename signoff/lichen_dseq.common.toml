# modes, macros, ports, crossings and power of the block, shared by the speed
# grades and by the base and the metal-only ECO on it

# the run whose activity gives power: the sustained workload, or with
# -D power_run=test=mbist -D power_from=mbist_from_ns -D power_to=mbist_to_ns -D power_mode=mbist
# the all-macro MBIST run; the heavier of the two sets the load
[vars]
power_run = "test=workload"
power_from = "workload_from_ns"
power_to = "workload_to_ns"
power_mode = "func"

[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
mode = "$power_mode"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
# the platform view without its power tables, so that power counts the specification's macro load once
lib = { slow = "build/views/fakeregfile_128x64.lib", typical = "build/views/fakeregfile_128x64.lib", fast = "build/views/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]
# the platform view without its power tables, so that power counts the specification's macro load once
lib = { slow = "build/views/fakeregfile_64x64.lib", typical = "build/views/fakeregfile_64x64.lib", fast = "build/views/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
# the platform view without its power tables, so that power counts the specification's macro load once
lib = { slow = "build/views/fakeram_256x64.lib", typical = "build/views/fakeram_256x64.lib", fast = "build/views/fakeram_256x64.lib" }

# modes, the first is the main one; func, mbist and tap run core_clk at the
# speed grade's period, which each configuration sets as core_period_ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }

[[mode]]
name = "tap"
sdc = ["constraints/tap.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# scan chains are swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are added by the layout flow"

# port drivers and loads, and the scan ports, which the specification leaves to the block
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# lockup latches between clock domains and gate branches on the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitching places where a chain crosses a clock domain or a clock-gate branch"

# resets: each pin through its own two-flop synchronizer in mission modes
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n", "trst_n"]
modes = ["func", "mbist", "tap"]
reason = "each reset pin is asynchronous and reaches its domain through its own two-flop reset synchronizer"

# in scan mode the reset synchronizers are scan flip-flops on the chains
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["capture"]
reason = "in capture the reset pins are test data of the first synchronizer stage, which the tester changes only from 1 ns to 4 ns after a rising edge of the 10 ns test cycle; the later stages and the reset tree take their values from the chains"

# level and handshake bits through two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req", "u_session_params.ack", "u_session_params.alive", "u_tap.start", "u_mbist.lock", "u_mbist.done_flag"]
reason = "ring request and core acknowledge of the four-phase handshake, core out of reset, MBIST start, lock and done, each a single flop into a two-flop synchronizer"

# In MBIST the core refuses every ring access, so the session registers
# never take the ring's words there. The address reaches no core register in
# mbist mode in the netlist of release 1.2 (the lock's case value stops it),
# so only the data crosses there.
[[crossing]]
scheme = "static"
from = ["u_ring_node.access_data"]
modes = ["mbist"]
reason = "with MBIST locked the core answers every ring access with an error and writes no register"

# The last flop of scan chain 0 is a ring flop, and scan_out only carries
# chain data in shift. This entry comes before the ring's held words, since
# the first entry that matches takes a crossing and the flop can be one of
# them (access_write on the portrait derivative).
[[crossing]]
scheme = "other"
from = ["u_ring_node.*"]
to = ["scan_out*"]
reason = "scan_out is read by the tester in shift mode only; in other modes it carries no data"

# words held stable across the handshake
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_addr", "u_ring_node.access_write", "u_ring_node.access_data"]
reason = "the ring side holds address, write flag and data stable while its request is high, and the core samples them only after its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_session_params.answer_data", "u_session_params.answer_error"]
reason = "the core holds the answer stable while its acknowledge is high, and the ring side samples it only after its acknowledge synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_*.fail", "u_mbist.count"]
reason = "fail bits and the cycle count are frozen before done rises, and the TAP samples them only after its done synchronizer"

