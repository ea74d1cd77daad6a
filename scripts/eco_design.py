"""Write the design description of the patched copy: the same design, with its
RTL, bench and model taken from the copy. With a core period in ns, core_clk
runs at that period instead, as the speed grade's configuration needs, so that
its bench, gate simulation and power run at the grade's clock.

usage: eco_design.py DESIGN.json COPY TARGET.json [CORE_PERIOD_NS]"""

import json
import sys

source, copy, target = sys.argv[1:4]
period = float(sys.argv[4]) if len(sys.argv) > 4 else None

with open(source) as handle:
    design = json.load(handle)


def moved(path):
    return f"{copy}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
if period is not None:
    cores = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(cores) != 1:
        sys.exit(f"eco_design: {source} has no single core_clk")
    cores[0]["period_ns"] = period
    cores[0]["target_ns"] = period

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
