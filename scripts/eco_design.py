"""Write the design description of the patched copy: the same design, with its
RTL, bench and model taken from the copy."""

import json
import sys

source, copy, target = sys.argv[1:4]

with open(source) as handle:
    design = json.load(handle)


def moved(path):
    return f"{copy}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
