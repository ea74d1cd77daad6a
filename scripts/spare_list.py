"""The spare groups of a layout for hand-off: each group's place and its
unused cells, with the cells that an ECO report lists as used left out.

usage: spare_list.py FINAL.def [ECO_REPORT]
"""

import re
import sys
from collections import defaultdict

from def_statements import read_statements

components, _ = read_statements(sys.argv[1])
used = set()
if len(sys.argv) > 2:
    with open(sys.argv[2]) as handle:
        used = set(re.findall(r"\bused (spare_\S+)", handle.read()))

groups = defaultdict(list)
corners = {}
for name, text in components.items():
    match = re.match(r"(spare_(?:extra_)?\d+(?:_\d+)?)_(\w+?_(?:\d+|lo|hi))$", name)
    if not match:
        continue
    group, cell = match.groups()
    place = re.search(r"\+ FIXED \( (-?\d+) (-?\d+) \)", text)
    x, y = int(place.group(1)), int(place.group(2))
    corners[group] = min(corners.get(group, (x, y)), (x, y), key=lambda point: (point[1], point[0]))
    if name not in used:
        groups[group].append(cell)

print("# spare groups: lower left corner in um, and the cells still unused")
for group in sorted(groups, key=lambda name: (corners[name][1], corners[name][0])):
    x, y = corners[group]
    print(f"{group:16} {x / 1000:9.3f} {y / 1000:9.3f}  {' '.join(sorted(groups[group]))}")
