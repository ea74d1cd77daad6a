#!/usr/bin/env python3
"""Copy a macro's Liberty without its power tables.

Power and IR runs add the specification's load for each macro, so the
platform's internal and leakage power of the macro must not count as well.
Usage: macro_liberty.py SOURCE.lib TARGET.lib
"""

import re
import sys


def strip_groups(text, name):
    """Remove every group 'name(...) { ... }', braces matched."""
    out = []
    position = 0
    pattern = re.compile(r"\b" + name + r"\s*\([^)]*\)\s*\{")
    while True:
        match = pattern.search(text, position)
        if not match:
            out.append(text[position:])
            return "".join(out)
        start = text.rfind("\n", 0, match.start()) + 1
        out.append(text[position:start])
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise SystemExit(f"unbalanced braces in group {name}")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        end = text.find("\n", index)
        position = len(text) if end < 0 else end + 1


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    stripped = strip_groups(text, "internal_power")
    stripped = re.sub(r"(?m)^\s*(cell_)?leakage_power\s*:\s*[^;]*;\n", "", stripped)
    stripped = strip_groups(stripped, "leakage_power")
    if "internal_power" in stripped or re.search(r"(?m)^\s*cell_leakage_power\s*:\s*[1-9]", stripped):
        raise SystemExit(f"{source}: power tables remain")
    if stripped.count("{") != stripped.count("}") or stripped == text:
        raise SystemExit(f"{source}: nothing removed, or braces unbalanced")
    open(target, "w").write(stripped)


main()
