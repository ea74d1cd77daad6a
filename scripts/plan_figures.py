"""The release's figures of the design plan (section Power and area) against
their targets, from the sign-off runs of both grades, their MBIST power runs
and the hold-buffer report. These are the plan's figures, not sign-off
limits; a missing report or figure fails.

usage: plan_figures.py SIGNOFF_ROOT HOLD_BUFFER_REPORT [PENDING [portrait]]
SIGNOFF_ROOT holds lichen_dseq_1ghz, lichen_dseq and their _mbist_power runs
and the power breakdowns that make power_breakdown writes beside them.

With portrait, the figures are the portrait derivative's of review item PD-2
(design plan, section Portrait derivative): cell power at the 1.0 GHz
workload, hold buffers and cell area within 3% of the landscape layout's,
read from the landscape runs and hold-buffer report of the same build by the
same scripts, and hold at FF of at least +13.7 ps at both grades.
HOLD_BUFFER_REPORT is then the derivative's; the landscape's is
HANDOFF/hold_buffers.txt beside SIGNOFF_ROOT (build/handoff).

Each figure has a key. A missed figure whose key heads a row of the open list
PENDING (signoff/pending) is printed as open and does not fail; any other
miss fails, and so does a listed key whose figure is met, since its row must
then go. The last line is PASS, OPEN (every miss listed) or FAIL.
"""

import json
import re
import sys

root, hold_report = sys.argv[1], sys.argv[2]
pending_path = sys.argv[3] if len(sys.argv) > 3 else None
portrait = len(sys.argv) > 4 and sys.argv[4] == "portrait"
if len(sys.argv) > 4 and not portrait:
    sys.exit(f"plan figures: FAIL unknown layout {sys.argv[4]}")

# release 1.2 (run R13): cell power at the 900 MHz workload and of the MBIST
# runs, and hold at FF, which release 1.3 must not exceed or undercut
TARGETS = [
    ("cell_power_1ghz", "cell power, 1.0 GHz workload (mW)", "power", "lichen_dseq_1ghz", "<=", 13.5),
    ("cell_power_900mhz", "cell power, 900 MHz workload (mW)", "power", "lichen_dseq", "<=", 13.59),
    ("mbist_power_1ghz", "cell power, MBIST run at 1.0 GHz (mW)", "power", "lichen_dseq_1ghz_mbist_power", "<=", 7.84),
    ("mbist_power_900mhz", "cell power, MBIST run at 900 MHz (mW)", "power", "lichen_dseq_mbist_power", "<=", 7.06),
    ("hold_buffers", "hold buffers", "hold_buffers", None, "<=", 2100),
    ("cell_area", "cell area (um2)", "area", "lichen_dseq_1ghz", "<=", 8725.0),
    ("hold_ff_1ghz", "hold at FF, 1.0 GHz (ps)", "hold", "lichen_dseq_1ghz", ">=", 13.7),
    ("hold_ff_900mhz", "hold at FF, 900 MHz (ps)", "hold", "lichen_dseq", ">=", 13.7),
]


def open_keys():
    """Keys of the open list's rows: the first word of each line that has one."""
    if pending_path is None:
        return set()
    try:
        with open(pending_path) as handle:
            return {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    except OSError as error:
        fail(error)


def fail(message):
    sys.exit(f"plan figures: FAIL {message}")


def report(run):
    try:
        with open(f"{root}/{run}/report.json") as handle:
            return json.load(handle)["figures"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"{root}/{run}/report.json: {error}")


def cell_power(run):
    path = f"{root}/{run}_power.txt" if not run.endswith("_mbist_power") else f"{root}/{run}.txt"
    try:
        with open(path) as handle:
            match = re.search(r"^cell power: ([0-9.]+) mW", handle.read(), re.M)
    except OSError as error:
        fail(error)
    if not match:
        fail(f"no cell power line in {path}")
    return float(match.group(1))


def hold_buffers(path=None):
    path = path or hold_report
    try:
        with open(path) as handle:
            match = re.search(r"^hold buffers: (\d+) in ", handle.read(), re.M)
    except OSError as error:
        fail(error)
    if not match:
        fail(f"no count in {path}")
    return int(match.group(1))


def figure(kind, run, hold_path=None):
    if kind == "power":
        return cell_power(run)
    if kind == "hold_buffers":
        return hold_buffers(hold_path)
    if kind == "area":
        return float(report(run)["cell_area_um2"])
    return float(report(run)["hold_slack_ns"]) * 1000.0


# the portrait derivative (review item PD-2): its figure, the landscape
# layout's from the same build, and the bound, 3% above the landscape figure,
# or the plan's +13.7 ps for hold
LANDSCAPE_HOLD_REPORT = f"{root}/../handoff/hold_buffers.txt"
PORTRAIT = [
    ("portrait_cell_power", "portrait cell power, 1.0 GHz workload (mW)", "power", "lichen_dseq_portrait_1ghz",
     "lichen_dseq_1ghz", 1.03),
    ("portrait_hold_buffers", "portrait hold buffers", "hold_buffers", None, None, 1.03),
    ("portrait_cell_area", "portrait cell area (um2)", "area", "lichen_dseq_portrait_1ghz", "lichen_dseq_1ghz", 1.03),
    ("portrait_hold_ff_1ghz", "portrait hold at FF, 1.0 GHz (ps)", "hold", "lichen_dseq_portrait_1ghz",
     "lichen_dseq_1ghz", None),
    ("portrait_hold_ff_900mhz", "portrait hold at FF, 900 MHz (ps)", "hold", "lichen_dseq_portrait", "lichen_dseq", None),
]
if portrait:
    TARGETS = []
    for key, name, kind, run, landscape_run, share in PORTRAIT:
        landscape = figure(kind, landscape_run, LANDSCAPE_HOLD_REPORT)
        print(f"plan figures: {name}: landscape layout {landscape:,.2f}")
        if share is None:
            TARGETS.append((key, name, kind, run, ">=", 13.7))
        elif kind == "hold_buffers":
            TARGETS.append((key, name, kind, run, "<=", int(landscape * share)))
        else:
            TARGETS.append((key, name, kind, run, "<=", round(landscape * share, 2)))

listed = open_keys()
missed = 0
still_open = 0
for key, name, kind, run, relation, target in TARGETS:
    value = figure(kind, run)
    met = value <= target if relation == "<=" else value >= target
    if met and key in listed:
        missed += 1
        print(f"plan figures: FAIL {name}: {value:,.2f} {relation} {target:,} is met, but {key} is on the open list")
    elif met:
        print(f"plan figures: met  {name}: {value:,.2f} {relation} {target:,}")
    elif key in listed:
        still_open += 1
        print(f"plan figures: OPEN {name}: {value:,.2f} against {relation} {target:,}, missed and listed as {key}")
    else:
        missed += 1
        print(f"plan figures: MISS {name}: {value:,.2f} against {relation} {target:,}")
if missed:
    sys.exit(f"plan figures: FAIL {missed} of {len(TARGETS)} missed or wrongly listed, {still_open} open")
if still_open:
    print(f"plan figures: OPEN {len(TARGETS) - still_open} of {len(TARGETS)} met, {still_open} missed and listed as open")
else:
    print(f"plan figures: PASS {len(TARGETS)} of {len(TARGETS)}")
