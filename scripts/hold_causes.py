"""Hold buffers by cause. Joins the lists of scripts/hold_causes.tcl: the
endpoint that each hold buffer serves (its worst hold path under the flow's
constraints at the fast corner), and for every sign-off mode and corner the
endpoints whose hold slack falls below the repair margin once all hold
buffers are taken out. A buffer's cause is that of its endpoint:

- the modes and corners that need it, and whether the endpoint misses hold
  without buffers (slack below 0) or only the repair margin;
- the path class, from the worst of those modes: a crossing timed
  edge-aligned (launch and capture clocks differ), an input port, a macro
  pin, a scan input, or a register-to-register data path.

usage: hold_causes.py FOLDER MARGIN_PS
FOLDER holds buffers.tsv and MODE_CORNER.tsv for the modes func, mbist, tap,
shift, capture and the flow's own constraints (flow).
"""

import csv
import sys
from collections import Counter, defaultdict

folder, margin = sys.argv[1], float(sys.argv[2])
MODES = ("func", "mbist", "tap", "shift", "capture")
CORNERS = ("fast", "slow")


def read(path):
    try:
        with open(path) as handle:
            return list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"hold causes: FAIL {error}")


buffers = read(f"{folder}/buffers.tsv")
if not buffers:
    sys.exit("hold causes: FAIL no hold buffer in buffers.tsv")
needs = defaultdict(dict)  # endpoint -> (mode, corner) -> row
for mode in MODES + ("flow",):
    for corner in CORNERS:
        for row in read(f"{folder}/{mode}_{corner}.tsv"):
            try:
                float(row["slack_ps"])
            except (KeyError, TypeError, ValueError):
                sys.exit(f"hold causes: FAIL unparsed row in {mode}_{corner}.tsv: {row}")
            needs[row["endpoint"]][mode, corner] = row


def path_class(row):
    if row["launch_clock"] != row["capture_clock"]:
        return f"crossing {row['launch_clock']} to {row['capture_clock']}, timed edge-aligned"
    if row["start_kind"] == "port":
        return f"input port on {row['launch_clock']}, minimum delay 0 at the mean arrival"
    if row["end_kind"] == "macro":
        return "macro pins"
    if row["end_kind"] == "scan":
        return "scan path"
    if row["start_kind"] == "macro":
        return "macro outputs"
    return f"register to register ({row['end_kind']})"


table = Counter()
by_modes = Counter()
worst_need = defaultdict(float)
for buffer in buffers:
    endpoint = buffer["endpoint"]
    found = {key: row for key, row in needs.get(endpoint, {}).items() if key[0] != "flow"}
    if not found:
        flow = needs.get(endpoint, {})
        reason = "flow's constraints only" if flow else "no mode below the margin"
        table[reason, "-", "-"] += 1
        by_modes["-"] += 1
        continue
    key, row = min(found.items(), key=lambda item: float(item[1]["slack_ps"]))
    slack = float(row["slack_ps"])
    depth = "misses hold" if slack < 0 else "within the margin only"
    table[path_class(row), depth, f"{key[0]} {key[1]}"] += 1
    modes = sorted({mode for mode, corner in found})
    corners = sorted({corner for mode, corner in found})
    by_modes[" ".join(modes) + " / " + " ".join(corners)] += 1

print(f"hold causes: {len(buffers)} hold buffers, margin {margin:g} ps, "
      f"{len(needs)} endpoints below it in some mode")
print(f"{'count':>6}  {'class':58s} {'without buffers':24s} worst mode")
for (cause, depth, worst), count in sorted(table.items(), key=lambda item: -item[1]):
    print(f"{count:6d}  {cause:58s} {depth:24s} {worst}")
print("modes and corners that need them:")
for modes, count in sorted(by_modes.items(), key=lambda item: -item[1]):
    print(f"{count:6d}  {modes}")
for mode in MODES:
    for corner in CORNERS:
        rows = [row for rows in needs.values() for key, row in rows.items() if key == (mode, corner)]
        below = sum(float(row["slack_ps"]) < 0 for row in rows)
        print(f"endpoints {mode} {corner}: {len(rows)} below {margin:g} ps, {below} below 0")
