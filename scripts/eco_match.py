"""Nets of a new synthesized netlist with the function of named nets of an
earlier one, to re-target the metal-only change script to a new base.

A net's function is taken over the sources of its cone: flip-flop, clock gate
and macro outputs by instance and pin, and input ports. Register and port
names stay the same between two syntheses of one RTL where the cells'
generated names do not. Each named net is printed with every net of the new
netlist, under the same instance prefix, that has the same sources and the
same function or its complement.

usage: eco_match.py --old OLD.v --new NEW.v --lib LIB ... NET_DRIVER ...
NET_DRIVER names the cell that drives the net and its pin, e.g. u_tap._191_/Y.
"""

import argparse
import itertools
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "tests", "capture"))
from netlist import Design, Netlist, NetlistError, read_liberty  # noqa: E402

MAX_SOURCES = 18


class Cones:
    def __init__(self, design):
        self.design = design
        self.entry_of = {}
        for index, entry in enumerate(design.combinational):
            self.entry_of[entry[4]] = index
        self.sources = {}

    def source_name(self, net_id):
        design = self.design
        if net_id in design.input_ports:
            return design.input_ports[net_id]
        driver = design.drivers.get(net_id)
        if driver is not None:
            return f"{driver[0]}/{driver[1]}"
        return design.net_names[net_id]

    def support(self, net_id):
        known = self.sources.get(net_id)
        if known is not None:
            return known
        stack = [(net_id, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.sources:
                continue
            index = self.entry_of.get(current)
            if index is None:
                name = self.source_name(current)
                self.sources[current] = frozenset() if name.startswith("1'b") else frozenset([name])
                continue
            inputs = self.design.combinational[index][3]
            if expanded:
                merged = frozenset()
                for net in inputs:
                    merged |= self.sources[net]
                self.sources[current] = merged
            else:
                stack.append((current, True))
                stack.extend((net, False) for net in inputs if net not in self.sources)
        return self.sources[net_id]

    def table(self, net_id, order):
        # every combinational entry of the cone, in the design's order
        entries = set()
        stack = [net_id]
        while stack:
            current = stack.pop()
            index = self.entry_of.get(current)
            if index is None or index in entries:
                continue
            entries.add(index)
            stack.extend(self.design.combinational[index][3])
        plan = [self.design.combinational[index] for index in sorted(entries)]
        leaves = {}
        for entry in plan:
            for net in entry[3]:
                if net not in self.entry_of:
                    leaves[net] = self.source_name(net)
        bits = []
        for values in itertools.product((0, 1), repeat=len(order)):
            assigned = dict(zip(order, values))
            nets = {}
            for net, name in leaves.items():
                nets[net] = int(name[-1]) if name.startswith("1'b") else assigned[name]
            for _, _, function, inputs, output in plan:
                nets[output] = function.two_valued(*[nets[net] for net in inputs])
            bits.append(nets[net_id] if net_id in nets else assigned[self.source_name(net_id)])
        return tuple(bits)


def load(path, libs):
    netlist = Netlist(path)
    cells = read_liberty(libs, {instance.master for instance in netlist.instances.values()})
    return Design(netlist, cells)


def output_net(design, driver):
    instance, pin = driver.rsplit("/", 1)
    for net_id, (name, bit_pin) in design.drivers.items():
        if name == instance and bit_pin == pin:
            return net_id
    raise NetlistError(f"no net driven by {driver}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("drivers", nargs="+")
    args = parser.parse_args()

    old = load(args.old, args.lib)
    new = load(args.new, args.lib)
    old_cones = Cones(old)
    new_cones = Cones(new)
    failed = False
    for driver in args.drivers:
        net_id = output_net(old, driver)
        support = old_cones.support(net_id)
        if len(support) > MAX_SOURCES:
            print(f"match: FAIL {driver} has {len(support)} sources, above {MAX_SOURCES}")
            failed = True
            continue
        order = sorted(support)
        wanted = old_cones.table(net_id, order)
        inverse = tuple(1 - bit for bit in wanted)
        prefix = driver.split(".")[0] + "."
        found = []
        for instance, pin, _, _, output in new.combinational:
            if not instance.startswith(prefix) or new_cones.support(output) != support:
                continue
            table = new_cones.table(output, order)
            if table == wanted:
                found.append(f"{instance}/{pin} ({new.netlist.instances[instance].master})")
            elif table == inverse:
                found.append(f"{instance}/{pin} ({new.netlist.instances[instance].master}, complement)")
        master = old.netlist.instances[driver.rsplit("/", 1)[0]].master
        print(f"match: {driver} ({master}) over {len(order)} sources: {', '.join(found) if found else 'none'}")
        if not found:
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
