"""Copy of a floorplan DEF with one pin moved onto another edge.

The floorplan check's own test: the copy must fail the check on that pin.
The pin moves to the track nearest the middle of the named edge, with the
layer and shape that the pin script gives that edge (M4 on west and east, M5
on north and south), so that the edge alone is wrong.

usage: python3 tests/floorplan/move_pin.py DEF_IN DEF_OUT PIN EDGE
"""

import re
import sys

# pin half-length and half-width, and the track pitch and offset, in DEF units of 1 nm
HALF_LENGTH = 42
HALF_WIDTH = 12
PITCH = 48
OFFSET = 12


def track(value):
    return OFFSET + PITCH * round((value - OFFSET) / PITCH)


def main():
    source, target, pin, edge = sys.argv[1:5]
    text = open(source).read()
    if not re.search(r"^UNITS DISTANCE MICRONS 1000 ;", text, re.M):
        sys.exit("move pin: " + source + " is not in units of 1 nm")
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
    if not die:
        sys.exit("move pin: no DIEAREA in " + source)
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    side = f"M4 ( {-HALF_LENGTH} {-HALF_WIDTH} ) ( {HALF_LENGTH} {HALF_WIDTH} )"
    end = f"M5 ( {-HALF_WIDTH} {-HALF_LENGTH} ) ( {HALF_WIDTH} {HALF_LENGTH} )"
    x, y, layer = {
        "west": (x0 + HALF_LENGTH, track((y0 + y1) // 2), side),
        "east": (x1 - HALF_LENGTH, track((y0 + y1) // 2), side),
        "south": (track((x0 + x1) // 2), y0 + HALF_LENGTH, end),
        "north": (track((x0 + x1) // 2), y1 - HALF_LENGTH, end),
    }[edge]
    pattern = re.compile(r"(^\s*- " + re.escape(pin) + r" \+ NET [^;]*?\+ LAYER )(\S+ \( \S+ \S+ \) \( \S+ \S+ \))"
                         r"(\s*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \w+ ;)", re.M)
    moved, count = pattern.subn(lambda m: f"{m.group(1)}{layer}{m.group(3)}{x} {y}{m.group(6)}", text, count=1)
    if count != 1:
        sys.exit(f"move pin: pin {pin} not found in {source}")
    open(target, "w").write(moved)
    print(f"move pin: {pin} moved to ({x / 1000:.3f}, {y / 1000:.3f}) um on the {edge} edge in {target}")


if __name__ == "__main__":
    main()
