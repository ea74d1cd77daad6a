import gzip
import itertools
import re

X = 2


class NetlistError(Exception):
    pass


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


# liberty

LIBERTY_TOKEN = re.compile(
    r'\b(?P<group>cell|pin|pg_pin|bus|ff|latch|statetable|type)\s*\(\s*(?P<args>[^)]*)\)\s*\{'
    r'|\b(?P<key>direction|function|next_state|clocked_on|clear|preset|clear_preset_var1|clear_preset_var2'
    r'|enable|data_in|bus_type|bit_from|bit_to|clock_gating_integrated_cell'
    r'|clock_gate_clock_pin|clock_gate_enable_pin|clock_gate_test_pin|clock_gate_out_pin)'
    r'\s*:\s*(?P<value>"[^"]*"|[^;\n]*);')


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.buses = {}
        self.storage = None
        self.gate_style = None
        self.gate_pins = {}
        self.statetable = False

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        types = {}
        cell_starts = [(match.start(), match.group(1)) for match in
                       re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
        header_end = cell_starts[0][0] if cell_starts else len(text)
        current_type = None
        for match in LIBERTY_TOKEN.finditer(text, 0, header_end):
            if match.group("group") == "type":
                current_type = types.setdefault(match.group("args").strip().strip('"'), {})
            elif match.group("key") in ("bit_from", "bit_to") and current_type is not None:
                current_type[match.group("key")] = int(match.group("value").strip())
        bounds = [start for start, _ in cell_starts] + [len(text)]
        for index, (start, name) in enumerate(cell_starts):
            if name not in wanted or name in cells:
                continue
            cells[name] = parse_cell(name, text, start, bounds[index + 1], types)
    return cells


def parse_cell(name, text, start, end, types):
    cell = Cell(name)
    pin = None
    bus = None
    storage = None
    for match in LIBERTY_TOKEN.finditer(text, start, end):
        group = match.group("group")
        if group is not None:
            args = [arg.strip().strip('"') for arg in match.group("args").split(",")]
            storage = None
            if group == "pin":
                pin = args[0]
                if bus is not None and pin.startswith(bus + "["):
                    continue
                bus = None
                cell.directions.setdefault(pin, None)
            elif group == "bus":
                bus = pin = args[0]
                cell.directions.setdefault(pin, None)
            elif group in ("ff", "latch"):
                storage = {"kind": group, "var1": args[0], "var2": args[1] if len(args) > 1 else None}
                cell.storage = storage
                pin = None
            elif group == "statetable":
                cell.statetable = True
                pin = None
            else:
                pin = None
            continue
        key = match.group("key")
        value = match.group("value").strip().strip('"').strip()
        if key == "clock_gating_integrated_cell":
            cell.gate_style = value
        elif storage is not None and key in ("next_state", "clocked_on", "clear", "preset", "clear_preset_var1",
                                             "clear_preset_var2", "enable", "data_in"):
            storage[key] = value
        elif pin is None:
            continue
        elif key == "direction":
            if bus is not None and pin != bus:
                continue
            cell.directions[pin] = value
        elif key == "function":
            cell.functions[pin] = value
        elif key == "bus_type":
            bus_type = types.get(value)
            if bus_type is None or "bit_from" not in bus_type:
                raise NetlistError(f"{name}: bus {pin} has an unknown type {value}")
            cell.buses[pin] = (bus_type["bit_from"], bus_type["bit_to"])
        elif key.startswith("clock_gate_") and value == "true":
            cell.gate_pins[key[len("clock_gate_"):-len("_pin")]] = pin
    return cell


# liberty expressions, compiled to two-valued python over 0 and 1

EXPRESSION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][\w\[\]]*)|(?P<const>[01])|(?P<op>[!'()*&+|^]))")


def expression_tokens(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if match is None:
            raise NetlistError(f"cannot read the expression {text!r}")
        position = match.end()
        if match.group("name"):
            tokens.append(("name", match.group("name")))
        elif match.group("const"):
            tokens.append(("const", match.group("const")))
        elif match.group("op"):
            tokens.append(("op", match.group("op")))
        elif position < len(text):
            raise NetlistError(f"cannot read the expression {text!r}")
    return tokens


class ExpressionParser:
    def __init__(self, text):
        self.text = text
        self.tokens = expression_tokens(text)
        self.position = 0
        self.names = []

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.parse_or()
        if self.position != len(self.tokens):
            raise NetlistError(f"cannot read the expression {self.text!r}")
        return result

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in (("op", "+"), ("op", "|")):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        factors = [self.parse_xor()]
        while True:
            kind, value = self.peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                self.take()
            elif not (kind in ("name", "const") or (kind, value) in (("op", "!"), ("op", "("))):
                break
            factors.append(self.parse_xor())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def parse_xor(self):
        operands = [self.parse_unary()]
        while self.peek() == ("op", "^"):
            self.take()
            operands.append(self.parse_unary())
        return operands[0] if len(operands) == 1 else "(" + " ^ ".join(operands) + ")"

    def parse_unary(self):
        if self.peek() == ("op", "!"):
            self.take()
            return "(1 ^ " + self.parse_unary() + ")"
        kind, value = self.take()
        if kind == "name":
            if value not in self.names:
                self.names.append(value)
            result = "v_" + re.sub(r"\W", "_", value)
        elif kind == "const":
            result = value
        elif (kind, value) == ("op", "("):
            result = self.parse_or()
            if self.take() != ("op", ")"):
                raise NetlistError(f"unbalanced parentheses in {self.text!r}")
        else:
            raise NetlistError(f"cannot read the expression {self.text!r}")
        while self.peek() == ("op", "'"):
            self.take()
            result = "(1 ^ " + result + ")"
        return result


class Function:
    def __init__(self, text):
        parser = ExpressionParser(text)
        body = parser.parse()
        self.text = text
        self.names = parser.names
        arguments = ", ".join("v_" + re.sub(r"\W", "_", name) for name in self.names)
        self.two_valued = eval(f"lambda {arguments}: {body}")

    def __call__(self, *values):
        if X not in values:
            return self.two_valued(*values)
        return ternary(self.two_valued, values)

    def of(self, values):
        return self(*[values.get(name, X) for name in self.names])


FUNCTIONS = {}


def function_of(text):
    function = FUNCTIONS.get(text)
    if function is None:
        function = FUNCTIONS[text] = Function(text)
    return function


def ternary(function, values):
    unknown = [index for index, value in enumerate(values) if value == X]
    known = list(values)
    result = None
    for choice in itertools.product((0, 1), repeat=len(unknown)):
        for index, bit in zip(unknown, choice):
            known[index] = bit
        value = function(*known)
        if result is None:
            result = value
        elif value != result:
            return X
    return result


# verilog netlists written by synthesis and the layout flow

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]|\S")


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.port_order = []
        self.instances = {}
        self.aliases = []
        self.parse(read_text(path))

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = VERILOG_TOKEN.findall(text)
        self.tokens = tokens
        self.position = 0
        modules = 0
        while self.position < len(tokens):
            if self.take() != "module":
                raise NetlistError(f"{self.path}: text outside a module near token {self.position}")
            modules += 1
            if modules > 1:
                raise NetlistError(f"{self.path}: more than one module; a flat netlist is expected")
            self.take()
            self.expect("(")
            while self.peek() != ")":
                self.take()
            self.expect(")")
            self.expect(";")
            self.body()
        del self.tokens

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        if self.position >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, token):
        found = self.take()
        if found != token:
            raise NetlistError(f"{self.path}: '{token}' expected, '{found}' found near token {self.position}")

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def range(self):
        if self.peek() != "[":
            return None
        self.take()
        msb = int(self.take())
        self.expect(":")
        lsb = int(self.take())
        self.expect("]")
        return msb, lsb

    def body(self):
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                width = self.range()
                while True:
                    name = self.name(self.take())
                    if token != "wire":
                        self.ports[name] = (token, width)
                        self.port_order.append(name)
                    if self.peek() != ",":
                        break
                    self.take()
                self.expect(";")
            elif token == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of unequal widths near token {self.position}")
                self.aliases.extend(zip(left, right))
            else:
                master = token
                if self.peek() == "#":
                    raise NetlistError(f"{self.path}: parameters on instance of {master} are not read")
                name = self.name(self.take())
                self.expect("(")
                pins = {}
                while self.peek() != ")":
                    self.expect(".")
                    pin = self.take()
                    self.expect("(")
                    pins[pin] = self.expression() if self.peek() != ")" else []
                    self.expect(")")
                    if self.peek() == ",":
                        self.take()
                self.expect(")")
                self.expect(";")
                if name in self.instances:
                    raise NetlistError(f"{self.path}: instance {name} appears twice")
                self.instances[name] = Instance(name, master, pins)

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"{self.path}: ',' expected in a concatenation near token {self.position}")
        if "'" in token:
            width, digits = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
            value = int(digits[1:].replace("_", ""), base)
            return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(int(width)))]
        name = self.name(token)
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                last = int(self.take())
                self.expect("]")
                step = -1 if first >= last else 1
                return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
            self.expect("]")
            return [f"{name}[{first}]"]
        port = self.ports.get(name)
        if port is not None and port[1] is not None:
            msb, lsb = port[1]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def pin_bits(cell, pin, nets):
    # (pin name as the liberty function names it, net) for each bit
    if pin in cell.buses:
        first, last = cell.buses[pin]
        step = -1 if first >= last else 1
        indices = list(range(first, last + step, step))
        if len(indices) != len(nets):
            raise NetlistError(f"{cell.name}: bus {pin} has {len(indices)} bits, {len(nets)} connected")
        return [(f"{pin}[{index}]", net) for index, net in zip(indices, nets)]
    if len(nets) > 1:
        raise NetlistError(f"{cell.name}: pin {pin} takes one bit, {len(nets)} connected")
    return [(pin, net) for net in nets]


# a netlist bound to its cells, with nets numbered and the logic in evaluation order

PHYSICAL_ONLY = "physical"


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.net_ids = {}
        self.net_names = []
        self.drivers = {}
        self.sinks = {}
        self.combinational = []
        self.storage = {}
        self.gates = {}
        self.macros = {}
        self.kinds = {}
        parent = {}

        def find(net):
            root = net
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(net, net) != root:
                parent[net], net = root, parent[net]
            return root

        for left, right in netlist.aliases:
            parent[find(left)] = find(right)
        self.find = find

        self.input_ports = {}
        for name in netlist.port_order:
            for bit in netlist.port_bits(name):
                net_id = self.net(bit)
                if netlist.ports[name][0] == "input":
                    self.input_ports[net_id] = bit
        for constant in ("1'b0", "1'b1"):
            self.net(constant)

        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            if cell is None:
                raise NetlistError(f"{netlist.path}: no Liberty cell {instance.master} for {instance.name}")
            connected = {}
            for pin, nets in instance.pins.items():
                if pin not in cell.directions:
                    raise NetlistError(f"{netlist.path}: {instance.master} has no pin {pin} ({instance.name})")
                for bit_pin, net in pin_bits(cell, pin, nets):
                    connected[bit_pin] = self.net(net)
            kind = self.classify(cell)
            self.kinds[instance.name] = kind
            if kind == PHYSICAL_ONLY and connected:
                raise NetlistError(f"{netlist.path}: {instance.name} ({cell.name}) has pins but no function")
            for bit_pin, net_id in connected.items():
                base = bit_pin.split("[")[0]
                direction = cell.directions.get(base)
                if direction == "output":
                    if net_id in self.drivers:
                        other = self.drivers[net_id]
                        raise NetlistError(f"{netlist.path}: net {self.net_names[net_id]} has two drivers, "
                                           f"{other[0]} and {instance.name}")
                    self.drivers[net_id] = (instance.name, bit_pin)
                elif direction == "input":
                    self.sinks.setdefault(net_id, []).append((instance.name, bit_pin))
                else:
                    raise NetlistError(f"{netlist.path}: pin {bit_pin} of {cell.name} has direction {direction}")
            if kind == "combinational":
                for output in cell.outputs():
                    if output not in connected:
                        continue
                    function = self.function(cell, output)
                    inputs = []
                    for name in function.names:
                        if name not in connected:
                            raise NetlistError(f"{netlist.path}: input {name} of {instance.name} is unconnected")
                        inputs.append(connected[name])
                    self.combinational.append((instance.name, output, function, tuple(inputs), connected[output]))
            elif kind == "storage":
                self.storage[instance.name] = (cell, connected)
            elif kind == "gate":
                self.gates[instance.name] = (cell, connected)
            elif kind == "macro":
                self.macros[instance.name] = (cell, connected)
        self.order_logic()

    def net(self, name):
        name = self.find(name)
        net_id = self.net_ids.get(name)
        if net_id is None:
            net_id = len(self.net_names)
            self.net_ids[name] = net_id
            self.net_names.append(name)
        return net_id

    def net_id(self, name):
        return self.net_ids.get(self.find(name))

    @staticmethod
    def function(cell, pin):
        return function_of(cell.functions[pin])

    @staticmethod
    def classify(cell):
        if cell.gate_style is not None:
            if cell.gate_style != "latch_posedge_precontrol":
                raise NetlistError(f"{cell.name}: clock gate style {cell.gate_style} is not modelled")
            for role in ("clock", "enable", "test", "out"):
                if role not in cell.gate_pins:
                    raise NetlistError(f"{cell.name}: clock gate without a {role} pin")
            return "gate"
        if cell.storage is not None:
            return "storage"
        if cell.statetable:
            raise NetlistError(f"{cell.name}: a state table outside a clock gate is not modelled")
        outputs = cell.outputs()
        if not outputs and not cell.inputs():
            return PHYSICAL_ONLY
        if outputs and all(pin in cell.functions for pin in outputs):
            return "combinational"
        return "macro"

    def order_logic(self):
        produced = {}
        for index, entry in enumerate(self.combinational):
            produced[entry[4]] = index
        waiting = [0] * len(self.combinational)
        users = {}
        for index, entry in enumerate(self.combinational):
            for net_id in set(entry[3]):
                if net_id in produced:
                    waiting[index] += 1
                    users.setdefault(net_id, []).append(index)
        ready = [index for index, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for user in users.get(self.combinational[index][4], ()):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(self.combinational):
            stuck = [self.combinational[index][0] for index, count in enumerate(waiting) if count][:5]
            raise NetlistError(f"{self.netlist.path}: combinational loop through {', '.join(stuck)}")
        self.combinational = [self.combinational[index] for index in order]
        self.plan = [(entry[2], entry[3], entry[4]) for entry in self.combinational]

    def evaluate(self, sources):
        # sources: net id -> value; every other net starts unknown
        values = [X] * len(self.net_names)
        values[self.net_ids["1'b0"]] = 0
        values[self.net_ids["1'b1"]] = 1
        for net_id, value in sources.items():
            values[net_id] = value
        for function, inputs, output in self.plan:
            arguments = [values[net_id] for net_id in inputs]
            if X in arguments:
                values[output] = ternary(function.two_valued, arguments)
            else:
                values[output] = function.two_valued(*arguments)
        return values

    def storage_outputs(self, name, state):
        # net id -> value of each output of a flip-flop or latch whose first variable is state
        cell, connected = self.storage[name]
        variables = {cell.storage["var1"]: state}
        if cell.storage.get("var2"):
            variables[cell.storage["var2"]] = X if state == X else 1 - state
        result = {}
        for pin in cell.outputs():
            if pin in connected:
                result[connected[pin]] = self.function(cell, pin).of(variables)
        return result

    def driver_cell(self, net_id):
        driver = self.drivers.get(net_id)
        if driver is None:
            return None, None, None
        instance = self.netlist.instances[driver[0]]
        return instance, self.cells[instance.master], driver[1]

    def clock_root(self, name, clock_pin):
        # the clock port behind a clock pin, the inversions on the way, and the clock gates passed
        cell, connected = self.storage[name] if name in self.storage else self.gates[name]
        net_id = connected.get(clock_pin)
        if net_id is None:
            raise NetlistError(f"{name}: clock pin {clock_pin} is unconnected")
        inversions = 0
        gates = []
        for _ in range(1000):
            if net_id in self.input_ports:
                return self.input_ports[net_id], inversions, gates
            instance, driver, pin = self.driver_cell(net_id)
            if instance is None:
                raise NetlistError(f"{name}: clock net {self.net_names[net_id]} has no driver")
            kind = self.kinds[instance.name]
            if kind == "gate":
                gates.append((instance.name, inversions))
                net_id = self.gates[instance.name][1][driver.gate_pins["clock"]]
                continue
            if kind == "combinational" and len(driver.inputs()) == 1:
                function = self.function(driver, pin)
                if function.names and function(0) != function(1):
                    inversions += function(0)
                    net_id = self.pin_net(instance, function.names[0])
                    continue
            raise NetlistError(f"{name}: clock passes through {instance.name} ({driver.name}), which is not "
                               f"a buffer, inverter or clock gate")
        raise NetlistError(f"{name}: clock path does not end")

    def pin_net(self, instance, pin):
        nets = instance.pins.get(pin)
        if not nets:
            raise NetlistError(f"{instance.name}: pin {pin} is unconnected")
        return self.net_id(nets[0])
