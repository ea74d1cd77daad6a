import re
import sys

if len(sys.argv) not in (3, 4):
    sys.exit("usage: unreset_copy.py NETLIST COPY [PORT]")
source_path, copy_path = sys.argv[1:3]
port = sys.argv[3] if len(sys.argv) == 4 else "desc_valid"

with open(source_path) as source:
    text = source.read()

# instances and the nets on their pins
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
instances = {}
driver = {}
for match in instance_pattern.finditer(text):
    master, name, body = match.groups()
    if master in ("module", "input", "output", "wire", "inout"):
        continue
    pins = dict(pin_pattern.findall(body))
    instances[name] = (master, pins, match)
    for pin in ("Y", "Q", "QN"):
        if pin in pins:
            driver[pins[pin]] = name

# back from the port through buffers and inverters to its flip-flop
net = port
path = []
while True:
    name = driver.get(net)
    if name is None:
        sys.exit(f"unreset_copy: no cell drives {net} on the way back from {port}")
    master, pins, _ = instances[name]
    path.append(name)
    if "CLK" in pins and "D" in pins:
        break
    if not re.match(r"(BUF|INV|HB)", master) or "A" not in pins:
        sys.exit(f"unreset_copy: {port} reaches {master} {name} before a flip-flop")
    net = pins["A"]
flop = name
flop_master, flop_pins, flop_match = instances[flop]

# The flip-flop's D is fed from its own output, so it keeps its power-up
# value. The library's flip-flops have QN only, so an inverter restores Q.
inverter = re.search(r"^\s*(INVx1_\w+)\s", text, re.M)
if inverter is None:
    sys.exit("unreset_copy: the netlist has no INVx1 cell to copy")
hold_net = "unreset_hold_d"
if "Q" in flop_pins:
    declared = ""
    added = ""
    new_d = flop_pins["Q"]
else:
    declared = f" wire {hold_net};\n"
    added = f" {inverter.group(1)} unreset_hold (.A({flop_pins['QN']} ),\n    .Y({hold_net}));\n"
    new_d = hold_net

old_instance = flop_match.group(0)
new_instance, count = re.subn(r"\.D\(\s*.*?\s*\)", f".D({new_d} )", old_instance, count=1, flags=re.S)
if count != 1:
    sys.exit(f"unreset_copy: no D pin on {flop}")
text = text[:flop_match.start()] + new_instance + text[flop_match.end():]
end = text.rfind("endmodule")
text = text[:end] + added + text[end:]
first_wire = re.search(r"^[ \t]*wire\b", text, re.M).start()
text = text[:first_wire] + declared + text[first_wire:]

with open(copy_path, "w") as copy:
    copy.write(text)
print(f"unreset_copy: {port} comes from {flop_master} {flop} through {len(path) - 1} cells; "
      f"its D was {flop_pins['D']} and now holds its own output")
