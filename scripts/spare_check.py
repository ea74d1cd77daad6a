"""Spare cells of a layout against those of its placed database.

Every spare of the placed DEF must be in the final DEF with the same master,
place and orientation, still fixed, with each input on its group's tie net
and its output open, unless the ECO report lists it as used. The inputs of
each master are read from the cell LEF. Prints one line for each fault and a
summary, and exits 1 on any fault.

usage: spare_check.py CELLS.lef PLACED.def FINAL.def [ECO_REPORT]
"""

import re
import sys
from collections import Counter

from def_statements import read_statements

OUTPUTS = {"Y", "QN", "H", "L"}


def read_def(path):
    components = {}
    pins = {}
    statements, nets = read_statements(path)
    for name, text in statements.items():
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match and name.startswith("spare_"):
            components[name] = (match.group(2), match.group(3), int(match.group(4)), int(match.group(5)), match.group(6))
    for net, text in nets.items():
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0]):
            if inst.startswith("spare_"):
                pins[(inst, pin)] = net
    return components, pins


def used_spares(path):
    used = set()
    with open(path) as handle:
        for line in handle:
            match = re.search(r"\bused (spare_\S+)", line)
            if match:
                used.add(match.group(1))
    return used


def lef_inputs(path):
    inputs = {}
    macro = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                inputs[macro] = set()
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "INPUT"] and pin not in ("VDD", "VSS"):
                inputs[macro].add(pin)
    return inputs


inputs = lef_inputs(sys.argv[1])
placed_components, _ = read_def(sys.argv[2])
final_components, final_pins = read_def(sys.argv[3])
used = used_spares(sys.argv[4]) if len(sys.argv) > 4 else set()

faults = []
if not placed_components:
    faults.append(f"no spare cell in {sys.argv[2]}")
for name, (master, status, x, y, orient) in sorted(placed_components.items()):
    if name not in final_components:
        faults.append(f"{name} ({master}) is missing from the final layout")
        continue
    final_master, final_status, final_x, final_y, final_orient = final_components[name]
    if final_master != master:
        faults.append(f"{name} was resized from {master} to {final_master}")
    if (final_x, final_y, final_orient) != (x, y, orient):
        faults.append(f"{name} moved from {x} {y} {orient} to {final_x} {final_y} {final_orient}")
    if final_status != "FIXED":
        faults.append(f"{name} is {final_status}, not FIXED")
    if name in used:
        continue
    for pin in sorted(inputs.get(master, {"?"})):
        if (name, pin) not in final_pins:
            faults.append(f"{name}/{pin} is not connected")
    group = re.match(r"(spare_.*)_[a-z0-9]+_\d+$|(spare_.*)_tie_(lo|hi)$", name)
    tie = f"{group.group(1) or group.group(2)}_tie"
    for (inst, pin), net in final_pins.items():
        if inst != name:
            continue
        if pin in OUTPUTS and not (master.startswith("TIELO") and net == tie):
            faults.append(f"{name}/{pin} drives {net} but is not listed as used")
        if pin not in OUTPUTS and net != tie:
            faults.append(f"{name}/{pin} is on {net}, not on its tie {tie}")
for name in used:
    if name not in placed_components:
        faults.append(f"{name} is listed as used but is no spare of the placed layout")

for fault in faults:
    print(f"spare fault: {fault}")
masters = Counter(master for master, *_ in placed_components.values())
print(f"spare: {len(placed_components)} cells in the placed layout, {len(final_components)} in the final one, "
      f"{len(used)} used; " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
print(f"spare {'FAIL' if faults else 'PASS'}: {len(faults)} faults")
sys.exit(1 if faults else 0)
