"""Map of global-route congestion: the global router's report of congested
tiles (congestion_final.rpt), counted in 10 um windows over the die, north
row first, so that a record can show where routing is tight.

usage: congestion_map.py DEF CONGESTION_REPORT
"""

import re
import sys

WINDOW_UM = 10.0


def main():
    def_path, report_path = sys.argv[1:3]
    try:
        with open(def_path) as handle:
            header = handle.read(20000)
        report = open(report_path).read().splitlines()
    except OSError as error:
        sys.exit(f"congestion map: FAIL {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", header, re.M)
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", header, re.M)
    if not units or not die:
        sys.exit(f"congestion map: FAIL no UNITS or DIEAREA in {def_path}")
    scale = float(units.group(1))
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale
    columns = int(width // WINDOW_UM) + 1
    rows = int(height // WINDOW_UM) + 1
    counts = [[0] * columns for _ in range(rows)]
    tiles = 0
    for line in report:
        if "bbox" not in line:
            continue
        match = re.match(r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if not match:
            sys.exit(f"congestion map: FAIL line not understood: {line.strip()}")
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        column = min(int(((x0 + x1) / 2) // WINDOW_UM), columns - 1)
        row = min(int(((y0 + y1) / 2) // WINDOW_UM), rows - 1)
        counts[row][column] += 1
        tiles += 1
    print(f"congestion map: {tiles} congested tiles in {report_path}, "
          f"counted in {WINDOW_UM:.0f} um windows, north row first ('.' none)")
    for row in reversed(range(rows)):
        cells = "".join(f"{count:3d}" if count else "  ." for count in counts[row])
        print(f"congestion map: y {row * WINDOW_UM:5.0f} {cells}")


if __name__ == "__main__":
    main()
