"""Hold buffers of a final layout: how many, of which cells, whom they serve
and where they sit. A hold buffer is an instance that the repair named
holdNNNN. Each is followed through any further buffers and inverters to the pins it
finally drives, which give the unit and the kind of pin (data, scan input,
macro pin, clock-gate enable); its place gives the region of the floorplan:
a channel or corridor (soft placement blockage of the DEF) or open rows, and
the third of the die from west to east.

usage: hold_buffer_map.py FINAL.def FINAL.v
"""

import re
import sys
from collections import Counter

from def_statements import read_statements

def_path, netlist_path = sys.argv[1], sys.argv[2]

with open(def_path) as handle:
    text = handle.read()
die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
if not die:
    sys.exit(f"hold buffers: FAIL no DIEAREA in {def_path}")
die_width = int(die.group(3)) - int(die.group(1))
soft = [tuple(int(value) for value in box) for box in
        re.findall(r"PLACEMENT \+ SOFT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)]
components, _ = read_statements(def_path)
places = {}
masters = {}
for name, statement in components.items():
    if not re.match(r"hold\d+$", name):
        continue
    place = re.search(r"\( (-?\d+) (-?\d+) \)", statement)
    if not place:
        sys.exit(f"hold buffers: FAIL {name} is not placed")
    places[name] = (int(place.group(1)), int(place.group(2)))
    masters[name] = statement.split()[2]
if not places:
    sys.exit(f"hold buffers: FAIL no hold buffer in {def_path}")

# the netlist: driver and loads of every net
with open(netlist_path) as handle:
    netlist = handle.read()
loads = {}
outputs = {}
kinds = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", netlist, re.M | re.S):
    master, inst, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
    if master in ("module", "input", "output", "wire", "inout"):
        continue
    kinds[inst] = master
    for pin, value in re.findall(r"\.(\w+)\(([^()]*)\)", body):
        # a macro's bus pin takes a concatenation of nets
        for net in value.strip().strip("{}").split(","):
            net = net.strip().lstrip("\\").strip()
            if not net:
                continue
            if pin in ("Y", "Q", "QN"):
                outputs[inst] = net
            else:
                loads.setdefault(net, []).append((inst, pin))
# output ports end a path too
for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", netlist, re.M):
    high, low, port = match.groups()
    names = [port] if high is None else [f"{port}[{bit}]" for bit in range(int(low), int(high) + 1)]
    for net in names:
        loads.setdefault(net, []).append(("(port)", port))
        kinds["(port)"] = "port"
missing = [name for name in places if name not in outputs]
if missing:
    sys.exit(f"hold buffers: FAIL {len(missing)} hold buffers of the DEF are not in {netlist_path}, such as {missing[0]}")


def sinks(inst, seen):
    found = []
    for load, pin in loads.get(outputs[inst], []):
        if (re.match(r"hold\d+$", load) or kinds.get(load, "").startswith(("BUF", "HB", "INV"))) and load not in seen:
            seen.add(load)
            found += sinks(load, seen)
        else:
            found.append((load, pin))
    return found


def unit(inst):
    head = re.match(r"(u_[^./]+)[./]", inst)
    if head:
        return head.group(1)
    if inst.startswith("scan_lockup"):
        return "lockup latches"
    return "(top)"


served = Counter()
regions = Counter()
for name, (x, y) in places.items():
    ends = sinks(name, {name})
    if not ends:
        sys.exit(f"hold buffers: FAIL {name} drives no pin in {netlist_path}")
    load, pin = ends[0]
    master = kinds.get(load, "")
    if master.startswith("fake"):
        kind = "macro pins"
    elif master == "port":
        kind = "output ports"
    elif pin == "SI":
        kind = "scan inputs"
    elif pin == "D" or master.startswith(("DFF", "SDF", "DLL", "ICG")):
        kind = "register inputs"
    else:
        kind = "gate inputs"
    served[unit(load), kind] += 1
    inside = any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in soft)
    third = ("west", "middle", "east")[min(2, 3 * x // die_width)]
    regions[("channels and corridors" if inside else "open rows", third)] += 1

print(f"hold buffers: {len(places)} in {def_path}; " +
      ", ".join(f"{master} {count}" for master, count in sorted(Counter(masters.values()).items())))
kinds_order = ("register inputs", "scan inputs", "macro pins", "output ports", "gate inputs")
totals = Counter()
for (unit_name, kind), count in served.items():
    totals[unit_name] += count
for unit_name, total in totals.most_common():
    parts = ", ".join(f"{kind} {served[unit_name, kind]}" for kind in kinds_order if served[unit_name, kind])
    print(f"hold buffers: serve {unit_name} {total} ({parts})")
for kind in kinds_order:
    print(f"hold buffers: serve {kind} {sum(count for (_, k), count in served.items() if k == kind)}")
for (area, third), count in sorted(regions.items()):
    print(f"hold buffers: sit in {area}, {third} third: {count}")
