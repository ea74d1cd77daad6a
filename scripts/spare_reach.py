"""Reach of the spare groups: the farthest point of the standard-cell rows
from the nearest group centre, and from the farthest cell of the nearest whole
group, over all rows and over the rows outside placement blockages (macros,
channels and corridors). Points every 0.5 um along the middle of every row.
Exits 1 when the whole-group figure over all rows exceeds LIMIT_UM.

usage: spare_reach.py CELLS.lef FINAL.def LIMIT_UM
"""

import math
import re
import sys

from def_statements import read_statements

lef, path, limit = sys.argv[1], sys.argv[2], float(sys.argv[3])
widths = {}
with open(lef) as handle:
    macro = None
    for line in handle:
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            widths[macro] = round(float(words[1]) * 1000)
with open(path) as handle:
    text = handle.read()
rows = [tuple(int(value) for value in row) for row in
        re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
height = sorted({row[1] for row in rows})[1] - sorted({row[1] for row in rows})[0]
blockages = [tuple(int(value) for value in box) for box in
             re.findall(r"PLACEMENT(?: \+ SOFT)? RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)]

components, _ = read_statements(path)
boxes = {}
for name, statement in components.items():
    match = re.match(r"(spare_(?:extra_)?\d+(?:_\d+)?)_", name)
    place = re.search(r"\( (-?\d+) (-?\d+) \)", statement)
    if not match or not place:
        continue
    x, y = int(place.group(1)), int(place.group(2))
    right = x + widths[statement.split()[2]]
    low_x, low_y, high_x, high_y = boxes.get(match.group(1), (x, y, right, y))
    boxes[match.group(1)] = (min(low_x, x), min(low_y, y), max(high_x, right), max(high_y, y + height))
if not boxes:
    print(f"spare reach: FAIL no spare group in {path}")
    sys.exit(1)

centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in boxes.values()]

worst = {}
for origin_x, origin_y, count, step in rows:
    y = origin_y + height / 2
    for x in range(origin_x, origin_x + count * step + 1, 500):
        blocked = any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in blockages)
        centre = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
        whole = min(max(math.hypot(x - bx, y - by) for bx in (box[0], box[2]) for by in (box[1], box[3]))
                    for box in boxes.values())
        for area in ("all rows", "outside blockages") if not blocked else ("all rows",):
            for kind, value in (("centre", centre), ("whole group", whole)):
                if value > worst.get((area, kind), (0, None))[0]:
                    worst[(area, kind)] = (value, (x, y))

for (area, kind), (value, (x, y)) in sorted(worst.items()):
    print(f"spare reach: {area}, {kind}: {value / 1000:.1f} um at ({x / 1000:.1f}, {y / 1000:.1f})")
reach = worst[("all rows", "whole group")][0] / 1000
verdict = "PASS" if reach <= limit else "FAIL"
print(f"spare reach: {verdict} a whole group within {reach:.1f} um of every row point, limit {limit:.1f} um")
sys.exit(0 if verdict == "PASS" else 1)
