#!/usr/bin/env python3
"""Hold the chain figures of the test description to a traced chain file.

Usage: test_doc_check.py TEST.rst SCAN_CHAINS.txt
"""

import re
import sys

WORDS = {"none": 0, "zero": 0, "one": 1, "two": 2, "three": 3, "four": 4, "five": 5,
         "six": 6, "seven": 7, "eight": 8, "nine": 9, "ten": 10,
         "eleven": 11, "twelve": 12}
NUMBER = r"\d{1,3}(?:,\d{3})+|\d+"


class Unreadable(Exception):
    pass


def number(text):
    text = text.strip()
    if text in WORDS:
        return WORDS[text]
    if not re.fullmatch(NUMBER, text):
        raise Unreadable(f"not a number: '{text}'")
    return int(text.replace(",", ""))


def numbers(text):
    return [int(value.replace(",", "")) for value in re.findall(NUMBER, text)]


def flat(text):
    return " ".join(text.split())


# chain file

def read_chains(path):
    chains = {}
    modes = {}
    declared = None
    current = None
    for line_number, line in enumerate(open(path), 1):
        where = f"{path}:{line_number}"
        fields = line.split()
        if not fields:
            continue
        if line.startswith("chain "):
            match = re.fullmatch(r"chain (\d+) length (\d+) shift (\d+) parity (true|inverted) "
                                 r"lockups (\d+) in (\S+) out (\S+)", line.strip())
            if not match:
                raise Unreadable(f"{where}: chain line not understood")
            index, length, shift, parity, lockups = match.groups()[:5]
            if int(index) in chains:
                raise Unreadable(f"{where}: chain {index} appears twice")
            current = {"length": int(length), "shift": int(shift), "parity": parity,
                       "lockups": int(lockups), "lockup_list": [], "elements": []}
            chains[int(index)] = current
        elif line.startswith("chains "):
            declared = number(fields[1])
        elif line.startswith("mode "):
            match = re.match(r"mode (\w+) scan_mode ([01]) scan_en ([01]) clocks (.*) period_ns (\d+) "
                             r"(one_phase|one_at_a_time)$", line)
            if not match:
                raise Unreadable(f"{where}: mode line not understood")
            modes[match.group(1)] = {"scan_mode": match.group(2), "scan_en": match.group(3),
                                     "period_ns": int(match.group(5)), "pulses": match.group(6)}
        elif fields[0] in ("design", "layout", "ports", "timing"):
            continue
        elif current is None:
            raise Unreadable(f"{where}: line before the first chain not understood")
        elif fields[0] == "domains":
            continue
        elif fields[0] == "lockup":
            match = re.fullmatch(r"lockup (\S+) (\S+) from (\S+) to (\S+)", line.strip())
            if not match:
                raise Unreadable(f"{where}: lockup line not understood")
            current["lockup_list"].append(match.groups())
        else:
            match = re.fullmatch(r"(\d+|-) (flop|segment|latch) (\S+) (rise|fall|low|high) (\S+) (\S+)",
                                 " ".join(fields))
            if not match:
                raise Unreadable(f"{where}: element line not understood")
            current["elements"].append(match.groups()[1:])
    if declared is None or not chains:
        raise Unreadable(f"{path}: no 'chains' line or no chain records")
    if sorted(chains) != list(range(declared)):
        raise Unreadable(f"{path}: declares {declared} chains but holds chains {sorted(chains)}")
    if not {"shift", "capture"} <= set(modes):
        raise Unreadable(f"{path}: no shift or capture mode line")
    return chains, modes


def check_records(chains, faults):
    for index, chain in sorted(chains.items()):
        flops = [element for element in chain["elements"] if element[0] != "latch"]
        latches = [element for element in chain["elements"] if element[0] == "latch"]
        if len(flops) != chain["length"]:
            faults.append(f"chain file: chain {index} gives length {chain['length']} "
                          f"but lists {len(flops)} flip-flops")
        if not len(latches) == len(chain["lockup_list"]) == chain["lockups"]:
            faults.append(f"chain file: chain {index} gives {chain['lockups']} lockups but lists "
                          f"{len(chain['lockup_list'])} lockup lines and {len(latches)} latches")


def clock_runs(chain):
    runs = []
    for kind, master, phase, domain, name in chain["elements"]:
        if kind == "latch":
            continue
        clock = domain.split("/")[0]
        if runs and runs[-1][0] == clock:
            runs[-1][1] += 1
        else:
            runs.append([clock, 1])
    return runs


# reStructuredText

def list_tables(text):
    """Every list-table as (title, section, rows), each row a list of cell texts."""
    lines = text.splitlines()
    tables = []
    section = ""
    index = 0
    while index < len(lines):
        line = lines[index]
        if index + 1 < len(lines) and line.strip() and re.fullmatch(r"-{3,}|={3,}", lines[index + 1].strip()):
            section = line.strip()
        match = re.match(r"\.\. list-table::\s*(.*)", line)
        if not match:
            index += 1
            continue
        title = match.group(1).strip()
        header_rows = 0
        rows = []
        index += 1
        while index < len(lines) and (not lines[index].strip() or lines[index].startswith(" ")):
            body = lines[index]
            option = re.match(r"\s+:header-rows:\s*(\d+)", body)
            if option:
                header_rows = int(option.group(1))
            elif re.match(r"\s+\* - ", body) or re.fullmatch(r"\s+\* -", body):
                rows.append([body.split("* -", 1)[1].strip()])
            elif re.match(r"\s+- ", body) or re.fullmatch(r"\s+-", body):
                if not rows:
                    raise Unreadable(f"list-table '{title}': cell before the first row")
                rows[-1].append(body.split("-", 1)[1].strip())
            elif body.strip() and rows and not body.strip().startswith(":"):
                rows[-1][-1] = (rows[-1][-1] + " " + body.strip()).strip()
            index += 1
        tables.append((title, section, rows[:header_rows], rows[header_rows:]))
    return tables


def find_table(tables, title=None, section=None):
    for table in tables:
        if (title is None or table[0] == title) and (section is None or table[1] == section):
            return table
    raise Unreadable(f"no list-table {'titled ' + repr(title) if title else 'in section ' + repr(section)}")


def chain_span(cell):
    match = re.fullmatch(r"(\d+)(?: to (\d+))?", cell)
    if not match:
        raise Unreadable(f"chain cell '{cell}' not understood")
    first = int(match.group(1))
    last = int(match.group(2) or first)
    if last < first:
        raise Unreadable(f"chain cell '{cell}' runs backwards")
    return list(range(first, last + 1))


def per_chain(cell, count, what):
    values = numbers(cell)
    if len(values) == 1 and re.fullmatch(rf"({NUMBER})( each)?", cell):
        return values * count
    if len(values) == count and re.fullmatch(rf"({NUMBER})(, ({NUMBER}))*", cell):
        return values
    raise Unreadable(f"{what} cell '{cell}' does not give {count} values")


def clock_cell(cell):
    entries = []
    for part in re.split(r",\s*(?=``)", cell):
        match = re.fullmatch(rf"``(\w+)``(?:\s*\(({NUMBER})\b[^)]*\))?", part.strip())
        if not match:
            raise Unreadable(f"clock entry '{part}' not understood")
        entries.append((match.group(1), None if match.group(2) is None else number(match.group(2)),
                        "TAP segment first" in part))
    return entries


def sentence(text, pattern, what):
    match = re.search(pattern, text)
    if not match:
        raise Unreadable(f"test description: no sentence on {what}")
    return match


# comparisons

def check_chain_table(tables, chains, faults, title="Scan chains of the final layout"):
    title, section, header, rows = find_table(tables, title=title)
    if not header or len(header[0]) != 6:
        raise Unreadable("chain table: header row of six columns expected")
    covered = []
    for row in rows:
        if len(row) != 6:
            raise Unreadable(f"chain table: row {row} has {len(row)} cells, not 6")
        span = chain_span(row[0])
        lengths = per_chain(row[1], len(span), "length")
        shifts = per_chain(row[2], len(span), "shift count")
        lockups = per_chain(row[4], len(span), "lockup")
        if row[3] not in ("true", "inverted"):
            raise Unreadable(f"chain table: scan_out cell '{row[3]}' is neither true nor inverted")
        clocks = clock_cell(row[5])
        for position, index in enumerate(span):
            covered.append(index)
            if index not in chains:
                faults.append(f"chain table: chain {index} is not in the chain file")
                continue
            chain = chains[index]
            for name, documented, traced in (("length", lengths[position], chain["length"]),
                                             ("shift count", shifts[position], chain["shift"]),
                                             ("scan_out", row[3], chain["parity"]),
                                             ("lockup latches", lockups[position], chain["lockups"])):
                if documented != traced:
                    faults.append(f"chain {index}: {name} {documented} in the table, {traced} traced")
            runs = clock_runs(chain)
            if [clock for clock, _, _ in clocks] != [clock for clock, _ in runs]:
                faults.append(f"chain {index}: clocks {' > '.join(clock for clock, _, _ in clocks)} in the table, "
                              f"{' > '.join(f'{clock} ({count})' for clock, count in runs)} traced")
                continue
            for (clock, documented, segment_first), (_, traced) in zip(clocks, runs):
                if documented is None and len(runs) > 1:
                    faults.append(f"chain {index}: no flip-flop count for {clock}, {traced} traced")
                elif documented is not None and documented != traced:
                    faults.append(f"chain {index}: {documented} {clock} flip-flops in the table, {traced} traced")
            if any(segment_first for _, _, segment_first in clocks) and chain["elements"][0][0] != "segment":
                faults.append(f"chain {index}: the table puts the TAP segment first, the trace starts with "
                              f"{chain['elements'][0][4]}")
    duplicates = sorted({index for index in covered if covered.count(index) > 1})
    if duplicates:
        faults.append(f"chain table: chains {duplicates} appear in more than one row")
    missing = sorted(set(chains) - set(covered))
    if missing:
        faults.append(f"chain table: traced chains {missing} have no row")


def check_modes(tables, modes, faults):
    _, _, _, rows = find_table(tables, section="Modes")
    seen = set()
    for row in rows:
        mode = row[0].strip("`")
        if mode not in modes:
            continue
        seen.add(mode)
        traced = modes[mode]
        if len(row) < 4:
            raise Unreadable(f"mode table: row {row} too short")
        if row[1] != traced["scan_mode"] or row[2] != traced["scan_en"]:
            faults.append(f"mode {mode}: scan_mode {row[1]}, scan_en {row[2]} in the table, "
                          f"{traced['scan_mode']} and {traced['scan_en']} in the chain file")
        periods = numbers(row[3])
        phrase, told = {"one_phase": ("one phase", "all at {} ns in one phase"),
                        "one_at_a_time": ("one of the three", "one at a time, a {} ns pulse")}[traced["pulses"]]
        if periods != [traced["period_ns"]] or phrase not in row[3]:
            faults.append(f"mode {mode}: clocks '{row[3]}' in the table, "
                          f"{told.format(traced['period_ns'])} in the chain file")
    for mode in sorted(set(modes) - seen):
        faults.append(f"mode table: no row for {mode}")

    _, _, _, rows = find_table(tables, section="Ports")
    pins = {row[0].strip("`"): row for row in rows}
    for pin in ("scan_mode", "scan_en"):
        if pin not in pins or len(pins[pin]) != 4:
            raise Unreadable(f"port table: no four-cell row for {pin}")
        for column, mode in ((2, "shift"), (3, "capture")):
            if pins[pin][column] != modes[mode][pin]:
                faults.append(f"port table: {pin} {pins[pin][column]} in {mode}, "
                              f"{modes[mode][pin]} in the chain file")


def chain_figures(chains):
    """Lengths, shift counts, scan flip-flops, TAP segment flip-flops and lockups of the traced chains."""
    elements = [element for chain in chains.values() for element in chain["elements"]]
    return ([chain["length"] for chain in chains.values()], [chain["shift"] for chain in chains.values()],
            sum(1 for element in elements if element[0] == "flop"),
            sum(1 for element in elements if element[0] == "segment"),
            [(index,) + lockup for index, chain in chains.items() for lockup in chain["lockup_list"]])


def comparer(faults):
    def compare(what, documented, traced):
        if documented != traced:
            faults.append(f"{what}: {documented} in the text, {traced} traced")
    return compare


def check_prose(text, tables, chains, faults):
    text = flat(text)
    lengths, shifts, flops, segment, lockups = chain_figures(chains)
    compare = comparer(faults)

    match = sentence(text, rf"full load or unload takes ({NUMBER}) cycles, ([\d.]+) us at 100 MHz", "the full load")
    compare("full load cycles", number(match.group(1)), max(shifts))
    compare("full load time (us)", match.group(2), f"{max(shifts) * 10 / 1000:.2f}")

    match = sentence(text, rf"chains hold ({NUMBER}) flip-flops: ({NUMBER}) scan flip-flops and the ({NUMBER}) of the TAP",
                     "the flip-flop count")
    compare("flip-flops on the chains", number(match.group(1)), flops + segment)
    compare("scan flip-flops", number(match.group(2)), flops)
    compare("TAP segment flip-flops", number(match.group(3)), segment)

    match = sentence(text, r"lengths (?:differ by (\w+) flip-flops?|are equal)", "the length spread")
    compare("length spread", number(match.group(1) or "0"), max(lengths) - min(lengths))

    match = sentence(text, rf"Of the ({NUMBER}|[a-z]+) lockup latches, ({NUMBER}|[a-z]+) sit where a chain passes from one "
                           r"clock-gate branch to another on the same clock, (.*?)\. ", "the lockup latches")
    same = [lockup for lockup in lockups if lockup[3].split("/")[0] == lockup[4].split("/")[0]]
    compare("lockup latches", number(match.group(1)), len(lockups))
    compare("lockup latches on one clock", number(match.group(2)), len(same))
    documented = []
    for count, between, to_clock, index in re.findall(r"(\w+) between (.*?) and ``(\w+)`` on chain (\d+)",
                                                      match.group(3)):
        from_clock = re.findall(r"``(\w+)``", between)
        if not from_clock:
            raise Unreadable(f"lockup sentence: no clock in 'between {between}'")
        documented += [(int(index), from_clock[-1], to_clock)] * number(count)
    traced = [(lockup[0], lockup[3].split("/")[0], lockup[4].split("/")[0]) for lockup in lockups
              if lockup not in same]
    compare("lockup latches between clocks", sorted(documented), sorted(traced))

    mentioned = set(re.findall(r"``(DLLx\d+)``", text))
    masters = {re.sub(r"_ASAP7.*", "", lockup[2]) for lockup in lockups}
    compare("lockup latch cells named", sorted(mentioned), sorted(masters))

    for index, shift, length in re.findall(rf"chain (\d+) shifts in ({NUMBER}) cycles for its ({NUMBER}) flip-flops", text):
        chain = chains.get(int(index))
        if chain is None:
            faults.append(f"text: chain {index} is not in the chain file")
            continue
        compare(f"chain {index} shift count", number(shift), chain["shift"])
        compare(f"chain {index} length", number(length), chain["length"])


def check_results(text, tables, chains, faults):
    text = flat(text)
    lengths, _, flops, segment, lockups = chain_figures(chains)
    compare = comparer(faults)

    match = sentence(text, rf"\(RTL commit \w+, ({NUMBER}) flip-flops, ({NUMBER}) lockup latches\)", "the run's figures")
    compare("flip-flops of the run", number(match.group(1)), flops + segment)
    compare("lockup latches of the run", number(match.group(2)), len(lockups))

    match = sentence(text, r"pattern (\d+) bits longer than the longest chain", "the shift simulation pattern")
    pattern_bits = max(lengths) + int(match.group(1))

    _, _, _, rows = find_table(tables, section="Results")
    results = {row[0]: row[1] for row in rows if len(row) == 2}
    for key in ("chains traced", "lengths", "shift count", "``scan_out`` polarity", "shift simulation"):
        if key not in results:
            raise Unreadable(f"results table: no row '{key}'")
    match = re.match(rf"({NUMBER}) of ({NUMBER})", results["chains traced"])
    if not match:
        raise Unreadable(f"results table: chains traced '{results['chains traced']}' not understood")
    compare("chains traced", (number(match.group(1)), number(match.group(2))), (len(chains), len(chains)))
    match = re.fullmatch(rf"({NUMBER}) to ({NUMBER})", results["lengths"])
    if not match:
        raise Unreadable(f"results table: lengths '{results['lengths']}' not understood")
    compare("length range", (number(match.group(1)), number(match.group(2))), (min(lengths), max(lengths)))
    exceptions = {int(index): number(shift) for shift, index in
                  re.findall(rf"({NUMBER}) on chain (\d+)", results["shift count"])}
    if not results["shift count"].startswith("as the length"):
        raise Unreadable(f"results table: shift count '{results['shift count']}' not understood")
    traced_exceptions = {index: chain["shift"] for index, chain in chains.items() if chain["shift"] != chain["length"]}
    compare("shift counts other than the length", exceptions, traced_exceptions)
    polarity = results["``scan_out`` polarity"]
    match = re.fullmatch(r"(true|inverted) on chains? ([\d, and]+), (true|inverted) on the others", polarity)
    every = re.fullmatch(r"(true|inverted) on every chain", polarity)
    if every:
        documented = {index: every.group(1) for index in chains}
    elif match and match.group(1) != match.group(3):
        named = set(numbers(match.group(2)))
        documented = {index: match.group(1) if index in named else match.group(3) for index in chains}
    else:
        raise Unreadable(f"results table: polarity '{polarity}' not understood")
    compare("scan_out polarity", documented, {index: chain["parity"] for index, chain in chains.items()})
    match = re.search(rf"({NUMBER}) bits on each chain", results["shift simulation"])
    if not match:
        raise Unreadable(f"results table: shift simulation '{results['shift simulation']}' not understood")
    compare("shift simulation bits", number(match.group(1)), pattern_bits)


def check_segment(text, tables, chains, faults):
    _, _, _, rows = find_table(tables, section="TAP segment")
    heads = [index for index, chain in chains.items() if chain["elements"] and chain["elements"][0][0] == "segment"]
    if len(heads) != 1:
        faults.append(f"TAP segment: chains {heads} start with a segment, one expected")
        return
    chain = chains[heads[0]]
    match = sentence(flat(text), r"segment at the head of chain (\d+)", "the chain that the TAP segment heads")
    if int(match.group(1)) != heads[0]:
        faults.append(f"TAP segment: at the head of chain {match.group(1)} in the text, of chain {heads[0]} traced")
    traced = []
    for kind, master, phase, domain, name in chain["elements"]:
        if kind != "segment":
            break
        traced.append((re.sub(r"^u_tap\.|\$.*$", "", name), phase))
    documented = []
    for row in rows:
        if len(row) != 3:
            raise Unreadable(f"TAP segment table: row {row} has {len(row)} cells, not 3")
        positions = numbers(row[0])
        if " to " in row[0]:
            positions = list(range(positions[0], positions[-1] + 1))
        names = re.findall(r"``([^`]+)``", row[1])
        if " to " in row[1]:
            low, high = (re.fullmatch(r"(\w+)\[(\d+)\]", name) for name in names)
            if not low or not high or low.group(1) != high.group(1):
                raise Unreadable(f"TAP segment table: '{row[1]}' not understood")
            names = [f"{low.group(1)}[{bit}]" for bit in range(int(low.group(2)), int(high.group(2)) + 1)]
        if len(names) != len(positions):
            raise Unreadable(f"TAP segment table: {len(positions)} positions for {len(names)} flip-flops in {row}")
        phase = {"rising": "rise", "falling": "fall"}.get(row[2])
        if phase is None:
            raise Unreadable(f"TAP segment table: edge '{row[2]}' not understood")
        documented += [(position, name, phase) for position, name in zip(positions, names)]
    if [position for position, _, _ in documented] != list(range(1, len(documented) + 1)):
        raise Unreadable("TAP segment table: positions do not run from 1 without gaps")
    if [(name, phase) for _, name, phase in documented] != traced:
        faults.append("TAP segment: table gives " + ", ".join(f"{name} ({phase})" for _, name, phase in documented)
                      + "; traced " + ", ".join(f"{name} ({phase})" for name, phase in traced))


def section_text(text, heading):
    """The text of a section, from its heading to the next heading of the same level."""
    lines = text.splitlines()
    for index in range(len(lines) - 1):
        if lines[index].strip() == heading and re.fullmatch(r"(-{3,}|={3,})", lines[index + 1].strip()):
            mark = lines[index + 1].strip()[0]
            end = len(lines)
            for later in range(index + 2, len(lines) - 1):
                if lines[later].strip() and re.fullmatch(re.escape(mark) + "{3,}", lines[later + 1].strip()):
                    end = later
                    break
            return "\n".join(lines[index:end])
    raise Unreadable(f"no section '{heading}'")


def main():
    if len(sys.argv) not in (3, 4):
        print("usage: test_doc_check.py TEST.rst SCAN_CHAINS.txt [SECTION]", file=sys.stderr)
        return 1
    document, chain_file = sys.argv[1:3]
    section = sys.argv[3] if len(sys.argv) == 4 else None
    faults = []
    try:
        chains, modes = read_chains(chain_file)
        text = open(document).read()
        if section is None:
            # the main text, without the sections of derived layouts, which
            # are checked against their own chain files
            for derived in ("Portrait derivative",):
                try:
                    text = text.replace(section_text(text, derived), "")
                except Unreadable:
                    pass
            tables = list_tables(text)
            check_records(chains, faults)
            check_chain_table(tables, chains, faults)
            check_modes(tables, modes, faults)
            check_segment(text, tables, chains, faults)
            check_prose(text, tables, chains, faults)
            check_results(text, tables, chains, faults)
        else:
            # a derived layout's section: its chain table and the sentences on
            # its chains, with the modes, ports and TAP segment of the main text
            text = section_text(text, section)
            tables = list_tables(text)
            check_records(chains, faults)
            check_chain_table(tables, chains, faults, title=f"Scan chains of the {section.lower()}")
            check_prose(text, tables, chains, faults)
    except (OSError, Unreadable) as error:
        print(f"test doc: FAIL {error}")
        return 1
    for fault in faults:
        print(f"test doc: FAIL {fault}")
    if faults:
        print(f"test doc: {len(faults)} difference{'s' if len(faults) > 1 else ''} between {document} and {chain_file}")
        return 1
    lengths = [chain["length"] for chain in chains.values()]
    print(f"test doc: PASS {len(chains)} chains, lengths {min(lengths)} to {max(lengths)}, "
          f"{sum(chain['lockups'] for chain in chains.values())} lockup latches, as traced in {chain_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
