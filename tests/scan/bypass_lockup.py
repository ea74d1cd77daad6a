"""A damaged copy of a layout for the chain trace's own test: one lockup latch
between two clock-gate branches of one clock is bypassed.

usage: bypass_lockup.py CHAINS DEF_IN DEF_OUT

CHAINS is the chain description that make scan_chains wrote for DEF_IN. The
first lockup latch in it whose two clock groups share a clock root and differ
in the branch is taken; the scan inputs that its Q drives are moved onto the
net at its D, so that the chain steps from one branch to the other with no
latch between, and the latch is taken off both nets. Only the connectivity
of the NETS section changes; the wires are left as they were, which the trace
does not read. Prints the latch and the pins moved, and exits 1 if no such
latch or net is found.
"""

import re
import sys


def fail(message):
    print(f"bypass: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: bypass_lockup.py CHAINS DEF_IN DEF_OUT")
    chains, def_in, def_out = sys.argv[1:]

    latch = None
    for line in open(chains):
        match = re.fullmatch(r"\s*lockup (\S+) (\S+) from (\S+) to (\S+)\s*", line)
        if not match:
            continue
        name, _master, source, target = match.groups()
        if "/" in source and "/" in target and source.split("/")[0] == target.split("/")[0] \
                and source != target:
            latch = (name, source, target)
            break
        if "/" in source and "/" not in target and source.split("/")[0] == target \
                or "/" in target and "/" not in source and target.split("/")[0] == source:
            latch = (name, source, target)
            break
    if latch is None:
        fail(f"{chains} lists no lockup latch between branches of one clock")
    name, source, target = latch

    text = open(def_in).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{def_in} has no NETS section")
    head, nets, tail = text[:start], text[start:end], text[end:]

    # one net statement runs from '- name' to the ';' that ends it
    statements = re.split(r"(?m)^(?=\s*- )", nets)
    escaped = re.sub(r"([\[\]])", r"\\\1", name)
    d_index = q_index = None
    for index, statement in enumerate(statements):
        for candidate in {name, escaped}:
            if f"( {candidate} D )" in statement:
                d_index = index
            if f"( {candidate} Q )" in statement:
                q_index = index
    if d_index is None or q_index is None:
        fail(f"no D or Q net of {name} in {def_in}")

    q_statement = statements[q_index]
    connections = q_statement.split("+")[0]
    moved = [pin for pin in re.findall(r"\( (\S+) (\S+) \)", connections)
             if pin[0] not in {name, escaped} and pin[0] != "PIN"]
    if not moved:
        fail(f"the Q net of {name} drives no other pin")
    for inst, pin in moved:
        q_statement = q_statement.replace(f" ( {inst} {pin} )", "", 1)
    statements[q_index] = q_statement
    d_statement = statements[d_index]
    for candidate in {name, escaped}:
        d_statement = d_statement.replace(f" ( {candidate} D )", "", 1)
    statements[d_index] = d_statement
    insert = "".join(f" ( {inst} {pin} )" for inst, pin in moved)
    statements[d_index] = re.sub(r"^(\s*- \S+)", lambda match: match.group(1) + insert,
                                 statements[d_index], count=1)

    with open(def_out, "w") as stream:
        stream.write(head + "".join(statements) + tail)
    print(f"bypass: lockup {name} from {source} to {target} bypassed; "
          f"{', '.join(f'{inst}/{pin}' for inst, pin in moved)} moved onto its D net, the latch taken off")


if __name__ == "__main__":
    main()
