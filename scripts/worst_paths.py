#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

CHECKS = (("setup", "SS", "setup.rpt"), ("hold", "FF", "hold.rpt"))
CAPTURE_TERMS = {
    "clock uncertainty": "uncertainty",
    "clock reconvergence pessimism": "reconvergence pessimism",
    "library setup time": "setup time",
    "library hold time": "hold time",
    "library recovery time": "recovery time",
    "library removal time": "removal time",
    "output external delay": "output delay",
    "time borrowed from endpoint": "time borrowed",
}
# the report rounds to 0.1 ps, report.json to 1 fs
SLACK_TOLERANCE_NS = 0.0001
# each delay is rounded to 0.1 ps, so a sum of some 30 rows may be off by 2 ps
STAGE_TOLERANCE_NS = 0.002
WIDTH = 78


class ReportError(Exception):
    pass


def number(token):
    try:
        return float(token)
    except ValueError:
        return None


def parse_row(line):
    tokens = line.split()
    values = []
    while tokens and number(tokens[0]) is not None:
        values.append(number(tokens.pop(0)))
    if not values:
        return None
    if tokens and tokens[0] in ("^", "v"):
        tokens.pop(0)
    delay = values[-2] if len(values) >= 2 else None
    return {"delay": delay, "time": values[-1], "text": " ".join(tokens)}


def pin_of(row):
    match = re.match(r"^(\S+) \((\S+)\)$", row["text"])
    if not match or match.group(2) in ("in", "out"):
        return None
    pin, cell = match.groups()
    instance, _, port = pin.rpartition("/")
    return {"pin": pin, "instance": instance, "port": port, "cell": cell}


def split_blocks(text, path):
    blocks = []
    current = None
    for line_number, line in enumerate(text.splitlines(), 1):
        if line.startswith("Startpoint:"):
            if current is not None:
                raise ReportError(f"{path}:{current[0]}: path has no slack line")
            current = (line_number, [])
        if current is not None:
            current[1].append(line)
            if re.search(r"slack \((MET|VIOLATED)\)\s*$", line):
                blocks.append(current)
                current = None
    if current is not None:
        raise ReportError(f"{path}:{current[0]}: path has no slack line")
    if not blocks:
        raise ReportError(f"{path}: no timing path found")
    return blocks


def parse_header(lines, key):
    for index, line in enumerate(lines):
        if line.startswith(key + ":"):
            text = line[len(key) + 1:].strip()
            follow = index + 1
            while follow < len(lines) and lines[follow].startswith(" ") and "(" in lines[follow]:
                text += " " + lines[follow].strip()
                follow += 1
            name, _, rest = text.partition(" ")
            clock = re.search(r"clock(?:ed by|) (\S+?)'?\)", rest)
            return name, rest.strip("() "), clock.group(1) if clock else ""
    raise ReportError(f"no {key} line")


def parse_path(lines):
    start, start_kind, start_clock = parse_header(lines, "Startpoint")
    end, end_kind, end_clock = parse_header(lines, "Endpoint")
    group = next((line.split(":", 1)[1].strip() for line in lines if line.startswith("Path Group:")), "")

    rows = [parse_row(line) for line in lines if not line.startswith("[")]
    rows = [row for row in rows if row is not None]
    texts = [row["text"] for row in rows]
    try:
        arrival_at = texts.index("data arrival time")
        required_at = texts.index("data required time", arrival_at)
        slack_row = next(row for row in rows if row["text"].startswith("slack ("))
    except (ValueError, StopIteration):
        raise ReportError("no arrival, required or slack line")
    launch, capture = rows[:arrival_at], rows[arrival_at + 1:required_at]
    path = {
        "start": start, "start_kind": start_kind, "end": end, "end_kind": end_kind,
        "group": group, "slack": slack_row["time"],
        "arrival": rows[arrival_at]["time"], "required": rows[required_at]["time"],
    }

    # launch clock up to the data start
    edge_time = 0.0
    launch_clock = start_clock
    for row in launch:
        match = re.match(r"^clock (\S+) \((rise|fall) edge\)$", row["text"])
        if match:
            launch_clock = match.group(1)
            edge_time = row["time"]
            break
    data_from = None
    reference_note = ""
    insertion = 0.0
    clock_cells = []
    stages = []
    for index, row in enumerate(launch):
        if row["text"] == "input external delay":
            insertion = launch[index - 1]["time"] - edge_time if index else 0.0
            reference = pin_of(launch[index - 1]) if index else None
            if reference:
                clock_cells = clock_cells[:-1]
                reference_note = f"reference {reference['pin']}"
            stages.append(("input delay", row["delay"], ""))
            data_from = index + 1
            break
        if row["text"].startswith("clock network delay"):
            insertion = row["delay"]
            continue
        pin = pin_of(row)
        if pin and pin["instance"] == start:
            following = launch[index + 1] if index + 1 < len(launch) else None
            out = pin_of(following) if following else None
            if not out or out["instance"] != start:
                raise ReportError(f"no output row after the clock pin of {start}")
            insertion = row["time"] - edge_time
            reference_note = f"to {pin['port']}"
            kind = "clock to output" if "_ASAP7" in out["cell"] else "macro clock to output"
            stages.append((kind, following["delay"], f"{out['cell']} {out['port']}"))
            data_from = index + 2
            break
        if pin:
            clock_cells.append(pin)
    if data_from is None:
        raise ReportError(f"no data start for {start}")
    path["launch_clock"] = launch_clock
    path["launch_insertion"] = insertion
    path["launch_via"] = [part for part in (describe_tree(clock_cells), reference_note) if part]

    # data cells grouped
    buffers = []
    holds = []
    logic = []
    ports = 0.0
    wire = 0.0
    data = launch[data_from:]
    if not data:
        raise ReportError("no data rows")
    for index, row in enumerate(data):
        if row["delay"] is None:
            raise ReportError(f"data row without a delay: {row['text']}")
        pin = pin_of(row)
        if index == len(data) - 1:
            wire = row["delay"]
            continue
        if pin is None:
            ports += row["delay"]
            continue
        cell = re.sub(r"_ASAP7_\w+$", "", pin["cell"])
        if re.match(r"^hold\d+$", pin["instance"]):
            holds.append(row["delay"])
        elif re.match(r"^(BUF|INV|HB|CKINV)", cell):
            buffers.append(row["delay"])
        else:
            logic.append((cell, row["delay"]))
    if ports:
        stages.append(("input port", ports, ""))
    if buffers:
        stages.append((count(len(buffers), "buffer or inverter", "buffers and inverters"), sum(buffers), ""))
    if holds:
        stages.append((count(len(holds), "hold buffer", "hold buffers"), sum(holds), ""))
    if logic:
        stages.append((count(len(logic), "logic cell", "logic cells"), sum(item[1] for item in logic), ""))
    stages.append(("wire into endpoint", wire, ""))
    path["data_stages"] = stages
    path["logic"] = logic
    total = edge_time + path["launch_insertion"] + sum(item[1] for item in stages)
    if abs(total - path["arrival"]) > STAGE_TOLERANCE_NS:
        raise ReportError(f"launch stages add up to {total:.4f} ns, not the arrival {path['arrival']} ns")

    # capture side
    capture_edge = None
    capture_clock = end_clock
    bound = None
    insertion = 0.0
    clock_cells = []
    terms = []
    for row in capture:
        match = re.match(r"^clock (\S+) \((rise|fall) edge\)$", row["text"])
        if match:
            capture_clock = match.group(1)
            capture_edge = row["time"]
            continue
        if row["text"] in ("max_delay", "min_delay"):
            bound = (row["text"], row["time"])
            capture_edge = row["time"]
            continue
        if row["text"] in CAPTURE_TERMS:
            terms.append((CAPTURE_TERMS[row["text"]], row["delay"]))
            continue
        if row["text"].startswith("clock network delay"):
            insertion = row["delay"]
            continue
        pin = pin_of(row)
        if pin and capture_edge is not None:
            insertion = row["time"] - capture_edge
            clock_cells.append(pin)
    if capture_edge is None and terms == []:
        raise ReportError("no capture edge")
    path["capture_clock"] = capture_clock
    path["capture_edge"] = capture_edge or 0.0
    path["bound"] = bound
    path["capture_insertion"] = insertion
    path["capture_via"] = describe_tree(clock_cells[:-1])
    path["terms"] = terms
    total = path["capture_edge"] + (0.0 if bound else insertion) + sum(item[1] for item in terms)
    if abs(total - path["required"]) > STAGE_TOLERANCE_NS:
        raise ReportError(f"capture terms add up to {total:.4f} ns, not the required {path['required']} ns")
    return path


def count(amount, one, many):
    return f"{amount} {one if amount == 1 else many}"


def describe_tree(cells):
    gates = [cell["instance"] for cell in cells if cell["cell"].startswith("ICG")]
    buffers = [cell for cell in cells if not cell["cell"].startswith("ICG")]
    text = count(len(buffers), "buffer", "buffers") if buffers else ""
    if gates:
        text += (", " if text else "") + "gate " + ", ".join(re.sub(r"\.u_icg$", "", g) for g in gates)
    return text


def read_report(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: missing")
    with open(path) as handle:
        text = handle.read()
    if not text.strip():
        raise ReportError(f"{path}: empty")
    paths = []
    for line_number, lines in split_blocks(text, path):
        try:
            paths.append(parse_path(lines))
        except ReportError as error:
            raise ReportError(f"{path}:{line_number}: {error}")
    return paths


def ps(value_ns):
    return f"{value_ns * 1000:+.1f}"


def wrap(prefix, items, indent):
    lines = []
    line = prefix
    for item in items:
        if len(line) + len(item) + 2 > WIDTH and line.strip():
            lines.append(line.rstrip(", "))
            line = " " * indent
        line += item + ", "
    lines.append(line.rstrip(", "))
    return lines


def describe_path(path):
    out = [
        f"  startpoint {path['start']} ({path['launch_clock'] or path['start_kind']})",
        f"  endpoint   {path['end']} ({path['capture_clock'] or path['end_kind']})",
        f"  group {path['group']}, slack {ps(path['slack'])} ps",
        f"    {'stage':<30}{'ps':>8}  note",
    ]

    def stage(name, value, *notes):
        line = f"    {name:<30}{value * 1000:>8.1f}"
        separator = "  "
        for note in filter(None, notes):
            if len(line) + len(note) + 2 > WIDTH:
                out.append(line)
                line = " " * 8 + note
            else:
                line += separator + note
            separator = ", "
        out.append(line)

    stage("launch clock insertion", path["launch_insertion"], *path["launch_via"])
    for name, value, note in path["data_stages"]:
        stage(name, value, note)
        if name.endswith(("logic cell", "logic cells")):
            slowest = sorted(path["logic"], key=lambda item: -item[1])
            shown = [f"{cell} {delay * 1000:.0f}" for cell, delay in slowest[:8]]
            rest = slowest[8:]
            if rest:
                shown.append(f"{len(rest)} more {sum(item[1] for item in rest) * 1000:.0f}")
            out.extend(wrap(" " * 8, shown, 8))
    stage("data arrival", path["arrival"])
    if path["bound"]:
        stage(path["bound"][0].replace("_", " "), path["bound"][1])
    else:
        stage("capture clock insertion", path["capture_insertion"], path["capture_via"])
    for name, value in path["terms"]:
        out.append(f"    {name:<30}{value * 1000:>+8.1f}")
    stage("data required", path["required"])
    stage("slack", path["slack"])
    return out


def same_path(a, b):
    keys = ("start", "end", "slack", "arrival", "required")
    return all(a[key] == b[key] for key in keys)


def summarize(folder):
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        raise ReportError(f"{report_path}: missing")
    try:
        with open(report_path) as handle:
            figures = json.load(handle)["figures"]
    except (ValueError, KeyError) as error:
        raise ReportError(f"{report_path}: no figures ({error})")

    out = [f"worst paths of {os.path.abspath(folder)}"]
    for check, corner, file_name in CHECKS:
        pattern = re.compile(rf"^{check}_slack_(\w+)_{corner}_ns$")
        modes = {}
        for key, value in figures.items():
            match = pattern.match(key)
            if match:
                modes[match.group(1)] = value["value"] if isinstance(value, dict) else value
        if not modes:
            raise ReportError(f"{report_path}: no {check}_slack_<mode>_{corner}_ns figures")
        worst = min(modes.values())
        setters = [mode for mode in modes if abs(modes[mode] - worst) < 1e-9]

        out.append("")
        out.append(f"{check} at {corner}: worst {ps(worst)} ps, set by {', '.join(setters)}")
        out.append(f"  {'mode':<9}{'figure ps':>10}  worst path in {file_name}")
        worst_paths = {}
        for mode in modes:
            report = os.path.join(folder, "timing", mode, corner, file_name)
            path = min(read_report(report), key=lambda item: item["slack"])
            if abs(path["slack"] - modes[mode]) > SLACK_TOLERANCE_NS:
                raise ReportError(
                    f"{report}: worst path has {path['slack']} ns, report.json has {modes[mode]} ns")
            worst_paths[mode] = path
            out.append(f"  {mode:<9}{modes[mode] * 1000:>10.1f}  {path['start']} to {path['end']}")

        shown = []
        for mode in setters:
            path = worst_paths[mode]
            twin = next((other for other in shown if same_path(worst_paths[other[0]], path)), None)
            if twin:
                twin.append(mode)
            else:
                shown.append([mode])
        for group in shown:
            out.append("")
            modes_text = ", ".join(group)
            out.append(f"worst {check} path at {corner}, "
                       + (f"the same in {modes_text}" if len(group) > 1 else f"mode {modes_text}"))
            out.extend(describe_path(worst_paths[group[0]]))
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Worst setup (SS) and hold (FF) paths of a sign-off folder.")
    parser.add_argument("folder", help="sign-off folder with report.json and timing/")
    parser.add_argument("-o", "--output", help="write here instead of standard output")
    args = parser.parse_args()
    try:
        text = summarize(args.folder)
    except (ReportError, OSError) as error:
        print(f"worst_paths: FAIL {error}", file=sys.stderr)
        return 1
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
