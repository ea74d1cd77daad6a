import argparse
import heapq
import json
import os
import random
import re
import sys
import time

from netlist import X, Design, Netlist, NetlistError, function_of, read_liberty

CLOCKS = ("core_clk", "ring_clk", "tck")
SCAN_PORTS = ("scan_mode", "scan_en", "scan_in")

# held through each load and its capture, in the order that the testbench reads them
DATA_INPUTS = ("cmd_valid", "cmd_data", "hdr_valid", "hdr_data", "desc_ready", "cpl_ready", "ring_in_valid",
               "ring_in_data", "tms", "tdi", "core_rst_n", "ring_rst_n", "trst_n")


class CheckError(Exception):
    pass


def load_design(path, liberty_files):
    netlist = Netlist(path)
    masters = {instance.master for instance in netlist.instances.values()}
    cells = read_liberty(liberty_files, masters)
    # fill, decap and tap cells have no pins in the netlist and no Liberty here
    for name, instance in list(netlist.instances.items()):
        if instance.master not in cells and not any(instance.pins.values()):
            del netlist.instances[name]
    missing = sorted({instance.master for instance in netlist.instances.values()} - set(cells))
    if missing:
        raise CheckError(f"{path}: no Liberty cell for {', '.join(missing[:8])}")
    return Design(netlist, cells)


def port_values(design, values):
    sources = {}
    for name, value in values.items():
        bits = design.netlist.port_bits(name)
        for index, bit in enumerate(reversed(bits)):
            net_id = design.net_id(bit)
            if net_id is not None:
                sources[net_id] = value if value == X else (value >> index) & 1
    return sources


def storage_edge(design, name):
    # clock port, edge ("rise", "fall" for flip-flops, "low", "high" for latches) and clock gates
    cell, _ = design.storage[name]
    storage = cell.storage
    control = function_of(storage["clocked_on"] if storage["kind"] == "ff" else storage["enable"])
    if len(control.names) != 1:
        raise CheckError(f"{name}: clock expression {control.text} of {cell.name} is not one pin")
    port, inversions, gates = design.clock_root(name, control.names[0])
    inverted = (inversions + control(0)) % 2
    if storage["kind"] == "ff":
        return port, ("fall" if inverted else "rise"), gates, inversions
    return port, ("low" if inverted else "high"), gates, inversions


def storage_view(cell):
    # the state variable and the output functions, which must agree between a flip-flop and its scan twin
    return [cell.storage["var1"]] + sorted(f"{pin}={cell.functions.get(pin)}" for pin in cell.outputs())


# chain tracing on the final netlist, in shift mode

class ChainTracer:
    # The bit under trace takes both values in turn and only its fan-out cone is
    # evaluated again, so reconvergent scan multiplexers are followed exactly.

    def __init__(self, design):
        self.design = design
        self.values = design.evaluate(port_values(design, {"scan_mode": 1, "scan_en": 1}))
        self.readers = {}
        for step, (function, inputs, output_id) in enumerate(design.plan):
            for net_id in set(inputs):
                self.readers.setdefault(net_id, []).append(step)
        self.output_ports = {}
        for name in design.netlist.port_order:
            if design.netlist.ports[name][0] == "output":
                for bit in design.netlist.port_bits(name):
                    self.output_ports.setdefault(design.net_id(bit), []).append(bit)

    def cone(self, starts):
        changed = dict(starts)
        pending = []
        queued = set()
        for net_id in changed:
            for step in self.readers.get(net_id, ()):
                if step not in queued:
                    queued.add(step)
                    heapq.heappush(pending, step)
        while pending:
            step = heapq.heappop(pending)
            function, inputs, output_id = self.design.plan[step]
            arguments = [changed.get(net_id, self.values[net_id]) for net_id in inputs]
            value = function(*arguments)
            if value == changed.get(output_id, self.values[output_id]):
                continue
            changed[output_id] = value
            for reader in self.readers.get(output_id, ()):
                if reader not in queued:
                    queued.add(reader)
                    heapq.heappush(pending, reader)
        return changed

    def next_elements(self, low_starts, high_starts):
        low = self.cone(low_starts)
        high = self.cone(high_starts)
        found = []
        touched = set(low) | set(high)
        for net_id in touched:
            first = low.get(net_id, self.values[net_id])
            second = high.get(net_id, self.values[net_id])
            if X in (first, second) or first == second:
                continue
            for bit in self.output_ports.get(net_id, ()):
                found.append(("port", bit, first))
        sinks = {instance for net_id in touched for instance, _ in self.design.sinks.get(net_id, ())
                 if self.design.kinds[instance] == "storage"}
        for instance in sorted(sinks):
            cell, connected = self.design.storage[instance]
            storage = cell.storage
            data = storage.get("next_state") if storage["kind"] == "ff" else storage.get("data_in")
            if data is None:
                raise CheckError(f"{instance}: {cell.name} has no next state or data input")
            function = function_of(data)
            results = []
            for changed in (low, high):
                arguments = {name: changed.get(connected[name], self.values[connected[name]])
                             for name in function.names if name in connected}
                results.append(function.of(arguments))
            if X not in results and results[0] != results[1]:
                found.append(("storage", instance, results[0]))
        return found

    def storage_outputs(self, name):
        cell, connected = self.design.storage[name]
        starts = ([], [])
        for pin in cell.outputs():
            if pin not in connected:
                continue
            for state, target in ((0, starts[0]), (1, starts[1])):
                variables = {cell.storage["var1"]: state}
                if cell.storage.get("var2"):
                    variables[cell.storage["var2"]] = 1 - state
                value = self.design.function(cell, pin).of(variables)
                if value == X:
                    raise CheckError(f"{name}: output {pin} of {cell.name} is not a function of its state")
                target.append((connected[pin], value))
        return starts

    def trace(self, chain):
        design = self.design
        start = design.net_id(f"scan_in[{chain}]")
        if start is None:
            raise CheckError(f"no port scan_in[{chain}]")
        starts = ([(start, 0)], [(start, 1)])
        polarity = 0
        elements = []
        visited = set()
        while True:
            found = [item for item in self.next_elements(*starts)
                     if item[0] == "storage" or item[1].startswith("scan_out[")]
            where = f"chain {chain} after {len(elements)} elements"
            if not found:
                raise CheckError(f"{where}: broken, no scan input is sensitized")
            if len(found) > 1:
                names = ", ".join(item[1] for item in found[:4])
                raise CheckError(f"{where}: branches to {names}")
            kind, name, inversion = found[0]
            polarity ^= inversion
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise CheckError(f"{where}: ends at {name}")
                return elements, polarity
            if name in visited:
                raise CheckError(f"{where}: loops back to {name}")
            visited.add(name)
            cell, _ = design.storage[name]
            port, edge, gates, _ = storage_edge(design, name)
            if port not in CLOCKS:
                raise CheckError(f"{name}: clocked from {port}, which is not a test clock")
            if cell.storage["kind"] == "latch" and edge != "low":
                raise CheckError(f"{name}: a lockup latch open while its clock is high is not modelled")
            elements.append({"name": name, "master": cell.name, "kind": cell.storage["kind"], "edge": edge,
                             "clock": port, "polarity": polarity, "outputs": storage_view(cell)})
            starts = self.storage_outputs(name)


def shift_indices(chain, elements):
    # a flip-flop on a rising edge takes the bit one cycle after the one before
    # it; a falling-edge flip-flop at the head takes it in the cycle it is driven
    count = 0
    used = set()
    for element in elements:
        if element["kind"] != "ff":
            continue
        if element["edge"] == "rise":
            count += 1
        if count in used:
            raise CheckError(f"chain {chain}: {element['name']} shares its shift cycle with the flip-flop before it")
        used.add(count)
        element["index"] = count
    return count


# the chain description written for hand-off

DESCRIPTION_ROW = re.compile(r"^\s+(\d+|-)\s+(flop|segment|latch)\s+(\S+)\s+(rise|fall|low|high)\s+(\S+)\s+(\S+)$")
DESCRIPTION_CHAIN = re.compile(r"^chain (\d+) length (\d+) shift (\d+) parity (true|inverted) lockups (\d+) "
                               r"in (\S+) out (\S+)$")
DESCRIPTION_OTHER = re.compile(r"^(design|layout|chains|mode|ports|timing) |^  (domains|lockup) |^$")


def read_description(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = DESCRIPTION_CHAIN.match(line)
            if match:
                current = {"length": int(match.group(2)), "shift": int(match.group(3)),
                           "parity": int(match.group(4) == "inverted"), "lockups": int(match.group(5)), "rows": []}
                chains[int(match.group(1))] = current
                continue
            match = DESCRIPTION_ROW.match(line)
            if match and current is not None:
                current["rows"].append((match.group(6), match.group(4)))
                continue
            if DESCRIPTION_OTHER.match(line):
                continue
            raise CheckError(f"{path}:{number}: line not understood: {line[:80]}")
    return chains


def compare_description(chains, description, path):
    faults = []
    if sorted(description) != list(range(len(chains))):
        faults.append(f"{path} describes chains {sorted(description)}, {len(chains)} traced")
    for number, chain in enumerate(chains):
        described = description.get(number)
        if described is None:
            continue
        flops = [element for element in chain["elements"] if element["kind"] == "ff"]
        traced = {"length": len(flops), "shift": chain["shift"], "parity": chain["parity"],
                  "lockups": len(chain["elements"]) - len(flops)}
        for key, value in traced.items():
            if described[key] != value:
                faults.append(f"chain {number}: {key} {value} traced, {described[key]} described")
        rows = [(element["name"], element["edge"]) for element in chain["elements"]]
        if rows != described["rows"]:
            first = next((index for index, (left, right) in enumerate(zip(rows, described["rows"]))
                          if left != right), min(len(rows), len(described["rows"])))
            faults.append(f"chain {number}: order differs from the description at element {first + 1}")
    return faults


# stimulus
# At a capture, the flip-flop of shift index j holds the bit that scan_in
# drove j + 1 periods before, and its captured bit is strobed at scan_out
# shift - j periods after the capture period.

def plan_periods(longest, captures):
    load = longest + 1
    capture_periods = [load + pattern * (load + 1) for pattern in range(captures)]
    return capture_periods, capture_periods[-1] + load + 1


def load(arguments):
    started = time.time()
    design = load_design(arguments.netlist, arguments.liberty)
    inputs = [name for name in design.netlist.port_order if design.netlist.ports[name][0] == "input"]
    expected_inputs = set(CLOCKS) | set(SCAN_PORTS) | set(DATA_INPUTS)
    if set(inputs) != expected_inputs:
        raise CheckError(f"{arguments.netlist}: inputs differ from the testbench's: "
                         f"{sorted(set(inputs) ^ expected_inputs)}")
    chain_count = design.netlist.ports["scan_in"][1][0] + 1

    tracer = ChainTracer(design)
    chains = []
    for number in range(chain_count):
        elements, parity = tracer.trace(number)
        shift = shift_indices(number, elements)
        chains.append({"elements": elements, "parity": parity, "shift": shift})
    faults = compare_description(chains, read_description(arguments.chains), arguments.chains)
    if faults:
        raise CheckError("the traced chains differ from the description: " + "; ".join(faults[:6]))

    on_chains = {element["name"] for chain in chains for element in chain["elements"]}
    off_chains = sorted(name for name, (cell, _) in design.storage.items()
                        if cell.storage["kind"] == "ff" and name not in on_chains)

    rng = random.Random(arguments.seed)
    longest = max(chain["shift"] for chain in chains)
    capture_periods, total = plan_periods(longest, len(CLOCKS))
    patterns = []
    for clock in CLOCKS:
        state = {element["name"]: rng.getrandbits(1) for chain in chains for element in chain["elements"]
                 if element["kind"] == "ff"}
        values = {}
        for name in DATA_INPUTS:
            width = len(design.netlist.port_bits(name))
            values[name] = rng.getrandbits(width)
        patterns.append({"clock": clock, "state": state, "inputs": values})

    drive = [[rng.getrandbits(1) for _ in range(chain_count)] for _ in range(total)]
    for pattern, capture in enumerate(capture_periods):
        state = patterns[pattern]["state"]
        for number, chain in enumerate(chains):
            for element in chain["elements"]:
                if element["kind"] == "ff":
                    period = capture - 1 - element["index"]
                    drive[period][number] = state[element["name"]] ^ element["polarity"]
        patterns[pattern]["scan_in"] = sum(bit << number for number, bit in enumerate(drive[capture - 1]))

    os.makedirs(arguments.dir, exist_ok=True)
    with open(os.path.join(arguments.dir, "stimulus.txt"), "w") as handle:
        starts = {0: 0}
        for pattern, capture in enumerate(capture_periods[:-1]):
            starts[capture + 1] = pattern + 1
        for period in range(total):
            if period in starts:
                values = patterns[starts[period]]["inputs"]
                handle.write("inputs " + " ".join(f"{values[name]:x}" for name in DATA_INPUTS) + "\n")
            if period in capture_periods:
                pattern = capture_periods.index(period)
                handle.write(f"capture {CLOCKS.index(patterns[pattern]['clock'])} {pattern}\n")
            else:
                word = sum(bit << number for number, bit in enumerate(drive[period]))
                handle.write(f"shift {word:x}\n")
        handle.write("end\n")

    macros = [(name, cell.outputs()) for name, (cell, _) in sorted(design.macros.items())]
    write_macro_tasks(os.path.join(arguments.dir, "capture_macros.svh"), macros)

    with open(os.path.join(arguments.dir, "chains.json"), "w") as handle:
        json.dump({"netlist": arguments.netlist, "seed": arguments.seed, "chains": chains, "patterns": patterns,
                   "capture_periods": capture_periods, "periods": total}, handle)
    flops = sum(1 for chain in chains for element in chain["elements"] if element["kind"] == "ff")
    latches = sum(len(chain["elements"]) for chain in chains) - flops
    print(f"capture load: {chain_count} chains traced, {flops} flip-flops, {latches} lockup latches, "
          f"shift {min(chain['shift'] for chain in chains)} to {longest}, {len(off_chains)} flip-flops off "
          f"the chains, {total} periods, {time.time() - started:.0f} s")


def escaped(name):
    return "\\" + name + " "


def write_macro_tasks(path, macros):
    lines = ["task automatic fill_macros();"]
    for name, _ in macros:
        memory = f"dut.{escaped(name)}.mem"
        lines.append(f"  for (int row = 0; row < $size({memory}); row++)")
        lines.append(f"    {memory}[row] = {{$urandom, $urandom}};")
    lines.append("endtask")
    lines.append("")
    lines.append("task automatic record_macros(int file, int pattern, string phase);")
    for name, pins in macros:
        for pin in pins:
            lines.append(f'  $fdisplay(file, "macro %0d %s {name} {pin} %b", pattern, phase, dut.{escaped(name)}.{pin});')
    lines.append("endtask")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# the response of the simulation

def read_response(path, setup):
    strobes = {}
    macros = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "strobe" and len(words) == 3:
                strobes[int(words[1])] = words[2]
            elif words[0] == "macro" and len(words) == 6:
                macros[(int(words[1]), words[2], words[3], words[4])] = words[5]
            elif words[0] == "end" and len(words) == 2:
                ended = int(words[1]) == setup["periods"]
            else:
                raise CheckError(f"{path}:{number}: line not understood: {line.strip()[:80]}")
    if not ended:
        raise CheckError(f"{path}: the simulation did not run to its last period")
    missing = [period for period in range(setup["periods"]) if period not in strobes]
    if missing:
        raise CheckError(f"{path}: no strobe in period {missing[0]} and {len(missing) - 1} more")
    return strobes, macros


def bit_value(character):
    return {"0": 0, "1": 1}.get(character, X)


def unloaded_states(setup, strobes, pattern):
    capture = setup["capture_periods"][pattern]
    states = {}
    for number, chain in enumerate(setup["chains"]):
        for element in chain["elements"]:
            if element["kind"] != "ff":
                continue
            word = strobes[capture + chain["shift"] - element["index"]]
            observed = bit_value(word[len(word) - 1 - number])
            states[element["name"]] = observed if observed == X else observed ^ chain["parity"] ^ element["polarity"]
    return states


# expected next state, from the reference netlist

class Reference:
    def __init__(self, design):
        self.design = design
        self.flops = {}
        for name, (cell, connected) in design.storage.items():
            storage = cell.storage
            if storage["kind"] != "ff":
                raise CheckError(f"{design.netlist.path}: latch {name} in the reference is not modelled")
            port, edge, gates, inversions = storage_edge(design, name)
            for gate, below in gates:
                if (inversions - below) % 2:
                    raise CheckError(f"{name}: clock gate {gate} on an inverted clock is not modelled")
            self.flops[name] = {
                "cell": cell, "connected": connected, "clock": port, "edge": edge, "gates": [gate for gate, _ in gates],
                "next": function_of(storage["next_state"]),
                "clear": function_of(storage["clear"]) if storage.get("clear") else None,
                "preset": function_of(storage["preset"]) if storage.get("preset") else None,
                "both": {"L": 0, "H": 1}.get(storage.get("clear_preset_var1"), X),
            }
        self.macro_outputs = {}
        for name, (cell, connected) in design.macros.items():
            for pin in cell.outputs():
                for bit_pin, net_id in connected.items():
                    if bit_pin == pin or bit_pin.startswith(pin + "["):
                        self.macro_outputs[net_id] = (name, pin, bit_pin)
        self.undriven = set()
        driven = set(self.design.drivers) | {design.net_ids["1'b0"], design.net_ids["1'b1"]}
        for name in design.netlist.port_order:
            if design.netlist.ports[name][0] == "input":
                driven.update(design.net_id(bit) for bit in design.netlist.port_bits(name))
        for net_id in design.sinks:
            if net_id not in driven:
                self.undriven.add(net_id)

    def sources(self, pattern, state, macros, phase, clock_level):
        values = dict(pattern["inputs"])
        values.update({"scan_mode": 1, "scan_en": 0, "scan_in": pattern["scan_in"]})
        for clock in CLOCKS:
            values[clock] = clock_level if clock == pattern["clock"] else 0
        sources = port_values(self.design, values)
        for name, value in state.items():
            sources.update(self.design.storage_outputs(name, value))
        for net_id, (name, pin, bit_pin) in self.macro_outputs.items():
            word = macros.get((pattern["index"], phase, name, pin))
            if word is None:
                raise CheckError(f"no {phase} record of macro {name} pin {pin} for capture {pattern['index']}")
            first, last = self.design.cells[self.design.netlist.instances[name].master].buses.get(pin, (0, 0))
            bit = int(bit_pin[len(pin) + 1:-1]) if "[" in bit_pin else 0
            offset = abs(bit - first)
            if len(word) != abs(first - last) + 1:
                raise CheckError(f"macro {name} pin {pin}: {len(word)} bits recorded")
            sources[net_id] = bit_value(word[offset])
        return sources

    def pin_values(self, flop, values):
        return {pin: values[net_id] for pin, net_id in flop["connected"].items()}

    def forced(self, flop, values):
        pins = self.pin_values(flop, values)
        clear = flop["clear"].of(pins) if flop["clear"] else 0
        preset = flop["preset"].of(pins) if flop["preset"] else 0
        if clear == 0 and preset == 0:
            return None
        if X in (clear, preset):
            return X
        if clear and preset:
            return flop["both"]
        return 0 if clear else 1

    def enabled(self, flop, values):
        result = 1
        for gate in flop["gates"]:
            cell, connected = self.design.gates[gate]
            enable = values[connected[cell.gate_pins["enable"]]]
            test = values[connected[cell.gate_pins["test"]]]
            gate_open = 1 if 1 in (enable, test) else (0 if enable == 0 and test == 0 else X)
            result = 0 if 0 in (result, gate_open) else (1 if result == gate_open == 1 else X)
        return result

    def capture(self, pattern, loaded, macros):
        clock = pattern["clock"]
        before = self.design.evaluate(self.sources(pattern, loaded, macros, "pre", 0))
        risen = dict(loaded)
        reasons = {}
        for name, flop in self.flops.items():
            if flop["clock"] == clock and flop["edge"] == "rise":
                risen[name] = self.clocked(name, flop, loaded[name], before, reasons)
        after = self.design.evaluate(self.sources(pattern, risen, macros, "post", 1))
        result = dict(risen)
        for name, flop in self.flops.items():
            if flop["clock"] == clock and flop["edge"] == "fall":
                result[name] = self.clocked(name, flop, loaded[name], after, reasons)
        for name, flop in self.flops.items():
            early = self.forced(flop, before)
            late = self.forced(flop, after)
            if early is None and late is None:
                continue
            if early == late and early != X:
                result[name] = early
            else:
                result[name] = X
                reasons[name] = "asynchronous set or reset"
        return result, reasons, (before, after)

    def clocked(self, name, flop, current, values, reasons):
        enable = self.enabled(flop, values)
        if enable == 0:
            return current
        following = flop["next"].of(self.pin_values(flop, values))
        if enable == X:
            following = following if following == current else X
            if following == X:
                reasons[name] = "clock gate enable"
        return following

    def unknown_sources(self, net_id, values):
        # the unknown macro outputs, undriven nets and other sources behind an unknown net
        found = set()
        stack = [net_id]
        seen = set()
        while stack and len(seen) < 20000:
            net_id = stack.pop()
            if net_id in seen or values[net_id] != X:
                continue
            seen.add(net_id)
            if net_id in self.macro_outputs:
                found.add("macro " + self.macro_outputs[net_id][0])
                continue
            if net_id in self.undriven:
                found.add("undriven net")
                continue
            driver = self.design.drivers.get(net_id)
            if driver is None:
                found.add("input " + self.design.net_names[net_id])
                continue
            kind = self.design.kinds[driver[0]]
            if kind == "combinational":
                instance = self.design.netlist.instances[driver[0]]
                cell = self.design.cells[instance.master]
                for pin in self.design.function(cell, driver[1]).names:
                    stack.append(self.design.net_id(instance.pins[pin][0]))
            else:
                found.add(f"{kind} {driver[0]}")
        return found


def compare(arguments):
    started = time.time()
    with open(os.path.join(arguments.dir, "chains.json")) as handle:
        setup = json.load(handle)
    strobes, macros = read_response(arguments.response, setup)
    reference = Reference(load_design(arguments.reference, arguments.liberty))

    chain_flops = {element["name"]: (number, element) for number, chain in enumerate(setup["chains"])
                   for element in chain["elements"] if element["kind"] == "ff"}
    missing = sorted(set(chain_flops) - set(reference.flops))
    extra = sorted(set(reference.flops) - set(chain_flops))
    if missing or extra:
        raise CheckError(f"{arguments.reference}: {len(missing)} chain flip-flops have no reference flip-flop "
                         f"({', '.join(missing[:3])}), {len(extra)} reference flip-flops are on no chain "
                         f"({', '.join(extra[:3])})")
    for name, (number, element) in chain_flops.items():
        flop = reference.flops[name]
        final_cell = element["master"]
        if flop["clock"] != element["clock"] or flop["edge"] != element["edge"]:
            raise CheckError(f"{name}: {flop['edge']} of {flop['clock']} in the reference, "
                             f"{element['edge']} of {element['clock']} in the final netlist")
        if storage_view(flop["cell"]) != element["outputs"]:
            raise CheckError(f"{name}: state and outputs of {flop['cell'].name} and {final_cell} differ")

    totals = []
    failed = False
    for index, pattern in enumerate(setup["patterns"]):
        pattern["index"] = index
        loaded = {name: pattern["state"][name] for name in reference.flops}
        expected, reasons, (before, after) = reference.capture(pattern, loaded, macros)
        observed = unloaded_states(setup, strobes, index)
        compared = masked = mismatches = pulsed = changed = 0
        shown = 0
        sources = {}
        for name, (number, element) in chain_flops.items():
            value = expected[name]
            if value == X:
                masked += 1
                flop = reference.flops[name]
                values = after if flop["edge"] == "fall" else before
                if name in reasons:
                    behind = {reasons[name]}
                else:
                    behind = set()
                    for pin in flop["next"].names:
                        behind |= reference.unknown_sources(flop["connected"][pin], values)
                for source in behind:
                    sources[source] = sources.get(source, 0) + 1
                continue
            compared += 1
            if reference.flops[name]["clock"] == pattern["clock"]:
                pulsed += 1
            if value != loaded[name]:
                changed += 1
            if observed[name] != value:
                mismatches += 1
                if shown < arguments.show:
                    shown += 1
                    role = "pulsed" if reference.flops[name]["clock"] == pattern["clock"] else "held"
                    got = "x" if observed[name] == X else observed[name]
                    print(f"capture {index} ({pattern['clock']}): {name} on chain {number} at shift index "
                          f"{element['index']} ({role}) unloaded {got}, {value} expected")
        breakdown = ", ".join(f"{count} behind {source}" for source, count in sorted(sources.items()))
        print(f"capture {index} ({pattern['clock']}): {compared} compared ({pulsed} on the pulsed clock, "
              f"{changed} changed by the pulse), {masked} masked{': ' + breakdown if breakdown else ''}, "
              f"{mismatches} mismatches")
        totals.append((pattern["clock"], compared, masked, mismatches))
        failed = failed or mismatches > 0 or compared == 0 or pulsed == 0

    summary = "; ".join(f"{clock} {compared} compared, {masked} masked, {mismatches} mismatches"
                        for clock, compared, masked, mismatches in totals)
    print(f"capture summary: {len(setup['chains'])} chains, {len(chain_flops)} flip-flops; {summary} "
          f"({time.time() - started:.0f} s)")
    if failed:
        print("capture FAIL")
        return 1
    print("capture PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    load_command = commands.add_parser("load")
    load_command.add_argument("--netlist", required=True)
    load_command.add_argument("--chains", required=True)
    load_command.add_argument("--seed", type=int, default=1)
    load_command.add_argument("--dir", required=True)
    load_command.add_argument("--liberty", nargs="+", required=True)
    compare_command = commands.add_parser("compare")
    compare_command.add_argument("--reference", required=True)
    compare_command.add_argument("--response", required=True)
    compare_command.add_argument("--dir", required=True)
    compare_command.add_argument("--show", type=int, default=10)
    compare_command.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()
    for path in arguments.liberty + [getattr(arguments, name) for name in ("netlist", "chains", "reference", "response")
                                     if getattr(arguments, name, None)]:
        if not os.path.isfile(path):
            print(f"capture FAIL: no file {path}")
            return 1
    try:
        if arguments.command == "load":
            load(arguments)
            return 0
        return compare(arguments)
    except (CheckError, NetlistError, OSError, ValueError, KeyError) as error:
        print(f"capture FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
