"""Power and cell area of a layout by group and by unit, from a sign-off power
run. The run's power/instances.tsv gives each instance's internal, switching
and leakage power at its activity; the layout's netlist gives the clock
network, traced from the clock ports through buffers, inverters and clock
gates to the clock pins; the typical Liberty gives each cell's area, as
sign-off's cell area counts it (every cell but fill, decap, tap and macros).
The clock-gating table gives, for each clock gate, its flip-flops and the
activity of its gated clock, and the share of flip-flops behind a gate.

Cell power is the run's power less the macro loads of the grade's locked
limits (power_mw of report.json less each macro instance's macro_mw); the
instances' own sum, which holds only the macros' pin switching, is printed
beside it.

usage: power_breakdown.py SIGNOFF_FOLDER NETLIST LIMITS_TOML
"""

import json

import csv
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

folder, netlist_path = sys.argv[1], sys.argv[2]
limits_path = sys.argv[3]
CLOCKS = ("core_clk", "ring_clk", "tck")


def fail(message):
    sys.exit(f"power breakdown: FAIL {message}")


# instance power
rows = []
try:
    with open(f"{folder}/power/instances.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                values = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w")]
            except (KeyError, TypeError, ValueError):
                fail(f"unparsed row {row}")
            rows.append((row["instance"], row["cell"], values))
except OSError as error:
    fail(error)
if not rows:
    fail("no instance in power/instances.tsv")

# activity of the clock pins
activity = {}
pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
try:
    with open(f"{folder}/activity/activity.tcl") as handle:
        for line in handle:
            match = pattern.match(line.rstrip("\n"))
            if match and match.group(1).endswith((".CLK", ".GCLK")):
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
except OSError as error:
    fail(error)

# areas from the typical Liberty
area = {}
for path in glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                   "platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_*.lib*")):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for match in re.finditer(r'cell \(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)', handle.read()):
            area[match.group(1)] = float(match.group(2))
if not area:
    fail("no typical Liberty found under FLOW_HOME")

# netlist connectivity
try:
    with open(netlist_path) as handle:
        netlist = handle.read()
except OSError as error:
    fail(error)
outputs = {}
loads = defaultdict(list)
inputs = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", netlist, re.M | re.S):
    master, inst, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
    if master in ("module", "input", "output", "wire", "inout"):
        continue
    for pin, value in re.findall(r"\.(\w+)\(([^()]*)\)", body):
        for net in value.strip().strip("{}").split(","):
            net = net.strip().lstrip("\\").strip()
            if not net:
                continue
            if pin in ("Y", "Q", "QN", "GCLK"):
                outputs.setdefault(inst, []).append(net)
            else:
                loads[net].append((inst, pin))
                inputs.setdefault(inst, {})[pin] = net
masters = {name: cell for name, cell, _ in rows}

# clock network: buffers and inverters from the clock ports to clock pins
clock_cells = set()
gates = {}
front = [(clock, clock) for clock in CLOCKS]
seen = set()
while front:
    net, clock = front.pop()
    if net in seen:
        continue
    seen.add(net)
    for inst, pin in loads.get(net, []):
        master = masters.get(inst, "")
        if master.startswith("ICG") and pin == "CLK":
            gates[inst] = clock
            front += [(out, clock) for out in outputs.get(inst, [])]
        elif re.match(r"(BUF|INV|CKINV|HB)", master) and pin == "A":
            clock_cells.add(inst)
            front += [(out, clock) for out in outputs.get(inst, [])]
if not clock_cells:
    fail(f"no clock buffer traced from {', '.join(CLOCKS)} in {netlist_path}")

# flip-flops behind each gate
gate_of = {}
for gate in gates:
    stack = list(outputs.get(gate, []))
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        for inst, pin in loads.get(net, []):
            if inst in clock_cells:
                stack += outputs.get(inst, [])
            elif pin == "CLK" and re.match(r"(SDF|DFF)", masters.get(inst, "")):
                gate_of[inst] = gate


def group_of(name, cell):
    if re.match(r"(FILLER|DECAP|TAPCELL)", cell):
        return None
    if cell.startswith("fake"):
        return "macros"
    if name in clock_cells:
        return "clock network"
    if cell.startswith("ICG"):
        return "clock gates"
    if name.startswith("scan_lockup_") and re.match(r"(DLL|DHL)", cell):
        return "lockup latches"
    if re.match(r"(SDF|DFF|DLL|DHL)", cell):
        return "registers"
    if re.match(r"hold\d+$", name):
        return "hold buffers"
    if re.match(r"(rebuffer|split|input|output|wire|max_cap|max_length|load_slew|port_buffer|remap)\d+$", name):
        return "repair and port buffers"
    if name.startswith("spare_"):
        return "spare cells"
    return "combinational logic"


def unit_of(name):
    head = re.match(r"(u_[^./]+)[./]", name)
    return head.group(1) if head else "(top)"


groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
units = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
for name, cell, values in rows:
    group = group_of(name, cell)
    if group is None:
        continue
    if cell not in area and group != "macros":
        fail(f"no area for {cell}")
    cell_area = area.get(cell, 0.0) if group != "macros" else 0.0
    unit = unit_of(name)
    if group in ("clock network", "lockup latches", "hold buffers", "repair and port buffers", "spare cells"):
        unit = f"({group})"
    for table, key in ((groups, group), (units, unit)):
        entry = table[key]
        entry[0] += 1
        for index in range(3):
            entry[index + 1] += values[index]
        entry[4] += cell_area


def print_table(title, table, order=None):
    print(f"{title:26s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s} {'area_um2':>9s}")
    keys = order or sorted(table, key=lambda key: -(table[key][1] + table[key][2] + table[key][3]))
    totals = [0, 0.0, 0.0, 0.0, 0.0]
    for key in keys:
        entry = table.get(key, [0, 0.0, 0.0, 0.0, 0.0])
        totals = [a + b for a, b in zip(totals, entry)]
        print(f"{key:26s} {entry[0]:7d} {entry[1]:9.3f} {entry[2]:9.3f} {entry[3]:8.4f} "
              f"{entry[1] + entry[2] + entry[3]:8.3f} {entry[4]:9.1f}")
    print(f"{'total':26s} {totals[0]:7d} {totals[1]:9.3f} {totals[2]:9.3f} {totals[3]:8.4f} "
          f"{totals[1] + totals[2] + totals[3]:8.3f} {totals[4]:9.1f}")
    return totals


print(f"power breakdown: {folder}, mW at the run's activity; area in um2 from the typical Liberty")
order = ["clock network", "registers", "lockup latches", "clock gates", "combinational logic", "hold buffers",
         "repair and port buffers", "spare cells", "macros"]
totals = print_table("group", groups, order)
loads = {}
try:
    with open(limits_path) as handle:
        for line in handle:
            match = re.match(r"\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)", line)
            if match:
                loads[match.group(1)] = float(match.group(2))
except OSError as error:
    fail(error)
macro_cells = [cell for _, cell, _ in rows if cell.startswith("fake")]
if not loads or any(cell not in loads for cell in macro_cells):
    fail(f"{limits_path} lacks the macro_mw of {sorted(set(macro_cells) - set(loads))}")
macro_loads = sum(loads[cell] for cell in macro_cells)
try:
    with open(f"{folder}/report.json") as handle:
        run_power = float(json.load(handle)["figures"]["power_mw"])
except (OSError, KeyError, TypeError, ValueError) as error:
    fail(f"no power_mw in {folder}/report.json: {error}")
print(f"cell power: {run_power - macro_loads:.2f} mW ({run_power:.2f} mW less {macro_loads:.2f} mW of "
      f"macro loads; the instances sum to {totals[1] + totals[2] + totals[3]:.2f} mW)")
print()
print_table("unit", units)

# clock gating
flops = [name for name, cell, _ in rows if re.match(r"(SDF|DFF)", cell)]
behind = sum(1 for name in flops if name in gate_of)
print()
print(f"clock gating: {behind} of {len(flops)} flip-flops ({100.0 * behind / len(flops):.1f}%) behind "
      f"{len(gates)} clock gates")
per_gate = defaultdict(list)
for flop, gate in gate_of.items():
    per_gate[gate].append(flop)
missing = [gate for gate in gates if f"{gate}.GCLK" not in activity or f"{gate}.CLK" not in activity]
if missing:
    fail(f"{len(missing)} clock gates without activity, such as {missing[0]}")
print(f"{'clock gate':64s} {'flops':>6s} {'enabled':>8s}")
for gate in sorted(gates, key=lambda name: (-len(per_gate[name]), name)):
    enabled = activity[f"{gate}.GCLK"] / activity[f"{gate}.CLK"] if activity[f"{gate}.CLK"] else 0.0
    print(f"{gate:64s} {len(per_gate[gate]):6d} {100.0 * enabled:7.1f}%")
free = defaultdict(int)
for name in flops:
    if name not in gate_of:
        free[unit_of(name)] += 1
print("flip-flops without a gate by unit: " + ", ".join(f"{unit} {count}" for unit, count in
                                                      sorted(free.items(), key=lambda item: -item[1])))
