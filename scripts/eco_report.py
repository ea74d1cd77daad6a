"""Cells used and nets changed by a metal-only ECO, from the DEFs before and
after it and the stage's log. Fails when a component differs, or when a
changed net has wiring above the ECO's top layer before or after.

usage: eco_report.py BASE.def ECO.def ECO.log TOP_LAYER REPORT
"""

import re
import sys

from def_statements import read_statements

base_path, eco_path, log_path, top_layer, report_path = sys.argv[1:6]
top = int(top_layer.lstrip("M"))


def wiring_layers(text):
    """Metal layers of the wires and the upper layer of each via."""
    layers = set()
    for segment in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        words = segment.split()
        layer = int(words[0].lstrip("M"))
        points = re.findall(r"\( ([^)]*) \)", segment)
        via = re.search(r"\)\s+(VIA\d+\S*)", segment)
        if len(points) > 1:
            layers.add(layer)
        if via:
            layers.add(layer + 1)
    return layers


def pins(text):
    return sorted(" ".join(pair) for pair in re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0]))


base_components, base_nets = read_statements(base_path)
eco_components, eco_nets = read_statements(eco_path)
with open(log_path) as handle:
    actions = [line.split("] ", 1)[1].strip() for line in handle if "FLW-0958" in line]

faults = []
changed_components = sorted(name for name in set(base_components) | set(eco_components)
                            if base_components.get(name) != eco_components.get(name))
for name in changed_components:
    faults.append(f"component {name} differs")

lines = ["ECO actions:"] + [f"  {action}" for action in actions]
lines.append("")
lines.append(f"{'net':40} {'pins before':>11} {'pins after':>10}  layers before -> after")
changed_nets = sorted(name for name in set(base_nets) | set(eco_nets) if base_nets.get(name) != eco_nets.get(name))
for name in changed_nets:
    before = base_nets.get(name, "")
    after = eco_nets.get(name, "")
    layers_before = wiring_layers(before)
    layers_after = wiring_layers(after)
    lines.append(f"{name:40} {len(pins(before)):>11} {len(pins(after)):>10}  "
                 f"{','.join(f'M{n}' for n in sorted(layers_before)) or '-'} -> "
                 f"{','.join(f'M{n}' for n in sorted(layers_after)) or '-'}")
    if max(layers_before | layers_after | {0}) > top:
        faults.append(f"net {name} has wiring above {top_layer}")

lines.append("")
lines.append(f"{len(actions)} actions, {len(changed_nets)} nets changed, {len(changed_components)} components changed")
for fault in faults:
    lines.append(f"eco fault: {fault}")
lines.append(f"eco report {'FAIL' if faults or not actions else 'PASS'}")
with open(report_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if faults or not actions else 0)
