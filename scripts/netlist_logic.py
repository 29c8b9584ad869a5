"""Flat gate-level netlists, their cells' Liberty functions and a bit-parallel simulation of them, shared by the
functional patch and its netlist writer."""

import hashlib
import random
import re
from pathlib import Path

CONSTANTS = {"1'b0": "<0>", "1'b1": "<1>"}


# names as the layout database holds them

def database_name(identifier):
    """A Verilog identifier as the database names it: an escaped name loses its backslash and keeps its
    brackets escaped, so that a bit of a vector and a name with brackets stay apart."""
    if identifier.startswith("\\"):
        return identifier[1:].replace("[", "\\[").replace("]", "\\]")
    return identifier


def verilog_name(name, vectors=()):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    bit = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]", name)
    if bit and bit.group(1) in vectors:
        return name
    return "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "


def register_key(name):
    """A register's name without the suffix that synthesis gives its inferred kind ($_DFFE_PP_ and the like)."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# Liberty

class LibraryCell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.buses = {}
        self.state = None
        self.next_state = None
        self.clocked_on = None
        self.asynchronous = []
        self.clock_gate = False

    @property
    def kind(self):
        if self.clock_gate:
            return "clock_gate"
        if self.state:
            return "register"
        if self.outputs and all(function is not None for function in self.outputs.values()):
            return "logic"
        if self.inputs or self.outputs:
            return "macro"
        return "physical"


def read_liberty(paths, wanted=None):
    """Cells with their pins, output functions and flip-flop groups; timing and power are skipped."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        group = None
        depth = 0
        cell_depth = pin_depth = group_depth = -1
        # one statement or brace a line, whatever the file's layout
        content = Path(path).read_text().replace("{", "{\n").replace("}", "\n}\n").replace(";", ";\n")
        for line in content.split("\n"):
            text = line.strip()
            opened = text.count("{")
            closed = text.count("}")
            found = opened and re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
            if found:
                name = found.group(1)
                if name in cells or (wanted is not None and name not in wanted):
                    cell = None
                else:
                    cell = LibraryCell(name)
                    cells[name] = cell
                    cell_depth = depth
            elif cell is not None and depth == cell_depth + 1 and opened and re.match(r"(pin|bus)\s*\(", text):
                pin = re.match(r'(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', text).group(1)
                pin_depth = depth
                cell.buses.setdefault(pin, text.startswith("bus"))
                direction = None
            elif cell is not None and depth == cell_depth + 1 and opened and re.match(r"ff\s*\(", text):
                names = re.match(r"ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", text)
                cell.state = (names.group(1), names.group(2))
                group = "ff"
                group_depth = depth
            elif cell is not None and depth == cell_depth + 1 and "clock_gating_integrated_cell" in text:
                cell.clock_gate = True
            elif cell is not None and pin is not None and depth == pin_depth + 1:
                attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
                if attribute:
                    key, value = attribute.groups()
                    if key == "direction":
                        if value == "input":
                            cell.inputs.append(pin)
                        elif value == "output":
                            cell.outputs.setdefault(pin, None)
                    elif key == "function" and pin in cell.outputs:
                        cell.outputs[pin] = value.strip()
                    elif key == "function":
                        cell.outputs[pin] = value.strip()
            elif cell is not None and group == "ff" and depth == group_depth + 1:
                attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
                if attribute:
                    key, value = attribute.groups()
                    if key == "next_state":
                        cell.next_state = value.strip()
                    elif key == "clocked_on":
                        cell.clocked_on = value.strip()
                    elif key in ("clear", "preset"):
                        cell.asynchronous.extend(re.findall(r"[A-Za-z_]\w*", value))
            depth += opened - closed
            if pin is not None and depth <= pin_depth:
                pin = None
            if group is not None and depth <= group_depth:
                group = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


# Liberty boolean functions as Python expressions over bit vectors

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function: {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f"function not read: {text}")
    return tree


def python_expression(tree, names):
    kind = tree[0]
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "pin":
        return names[tree[1]]
    if kind == "not":
        return f"(~{python_expression(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_expression(tree[1], names)} {operator} {python_expression(tree[2], names)})"


def verilog_expression(tree, names):
    kind = tree[0]
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "pin":
        return names[tree[1]]
    if kind == "not":
        return f"(~{verilog_expression(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(tree[1], names)} {operator} {verilog_expression(tree[2], names)})"


def pins_of(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(pins_of(child) for child in tree[1:]))


_functions = {}
_function_pins = {}


def function_pins(text):
    if text not in _function_pins:
        _function_pins[text] = pins_of(parse_function(text))
    return _function_pins[text]


def compiled(text, pins):
    """A function of the pins' values and the mask, cached by its text and pin order."""
    key = (text, tuple(pins))
    if key not in _functions:
        tree = parse_function(text)
        names = {pin: f"p{index}" for index, pin in enumerate(pins)}
        unknown = pins_of(tree) - set(names)
        if unknown:
            raise ValueError(f"function {text} names {sorted(unknown)} beyond its pins")
        arguments = ", ".join(names[pin] for pin in pins)
        _functions[key] = eval(f"lambda {arguments}{', ' if arguments else ''}M: {python_expression(tree, names)} & M")
    return _functions[key]


class Register:
    """A flip-flop's state in the sense of the data pin: a cell whose state variable holds !D is negative."""

    def __init__(self, cell):
        self.cell = cell
        self.pins = [pin for pin in cell.inputs if pin != cell.clocked_on]
        self.next_state = compiled(cell.next_state, self.pins)
        if "D" not in self.pins:
            raise ValueError(f"{cell.name}: no D pin")
        low = self.next_state(*[0 for pin in self.pins], 1)
        high = self.next_state(*[1 if pin == "D" else 0 for pin in self.pins], 1)
        if low == high:
            raise ValueError(f"{cell.name}: next state does not follow D with the other inputs low")
        self.negative = low
        self.output = {pin: compiled(function, list(cell.state)) for pin, function in cell.outputs.items()}


# netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.port_order = []
        self.vectors = {}
        self.cells = {}
        self.masters = {}
        self.assigns = []

    def nets(self):
        found = set(self.ports)
        for pins in self.cells.values():
            found.update(net for net in pins.values() if net is not None)
        return found


def read_verilog(path, library):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expect(token):
        found = take()
        if found != token:
            raise ValueError(f"{path}: expected {token!r}, found {found!r} near token {position}")

    def bits(name):
        base = database_name(name)
        if base in netlist.vectors:
            high, low = netlist.vectors[base]
            step = -1 if high >= low else 1
            return [f"{base}[{index}]" for index in range(high, low + step, step)]
        return [base]

    def expression():
        token = take()
        if token == "{":
            found = []
            while True:
                found.extend(expression())
                token = take()
                if token == "}":
                    return found
                if token != ",":
                    raise ValueError(f"{path}: bad concatenation near token {position}")
        if token in CONSTANTS:
            return [CONSTANTS[token]]
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return ["<1>" if number >> index & 1 else "<0>" for index in reversed(range(int(width)))]
        if tokens[position] == "[":
            take()
            high = int(take())
            if tokens[position] == ":":
                take()
                low = int(take())
                expect("]")
                step = -1 if high >= low else 1
                base = database_name(token)
                return [f"{base}[{index}]" for index in range(high, low + step, step)]
            expect("]")
            return [f"{database_name(token)}[{high}]"]
        return bits(token)

    def declaration(kind):
        vector = None
        if tokens[position] == "[":
            take()
            high = int(take())
            expect(":")
            low = int(take())
            expect("]")
            vector = (high, low)
        while True:
            name = database_name(take())
            if vector:
                netlist.vectors[name] = vector
            if kind in ("input", "output", "inout"):
                for bit in bits(name):
                    netlist.ports[bit] = kind
            token = take()
            if token == ";":
                return
            if token != ",":
                raise ValueError(f"{path}: bad declaration of {name}")

    expect("module")
    netlist.name = take()
    expect("(")
    while True:
        token = take()
        if token == ")":
            break
        if token != ",":
            netlist.port_order.append(database_name(token))
    expect(";")
    while True:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            declaration(token)
        elif token == "assign":
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            netlist.assigns.extend(zip(left, right))
        else:
            master = token
            if tokens[position] == "#":
                raise ValueError(f"{path}: parameters on {master} are not read")
            name = database_name(take())
            expect("(")
            pins = {}
            while tokens[position] != ")":
                expect(".")
                pin = take()
                expect("(")
                nets = expression() if tokens[position] != ")" else []
                expect(")")
                bus = master in library and library[master].buses.get(pin)
                if len(nets) == 1 and not bus:
                    pins[pin] = nets[0]
                elif nets:
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - index}]"] = net
                if tokens[position] == ",":
                    take()
            expect(")")
            expect(";")
            netlist.cells[name] = pins
            netlist.masters[name] = master
    return netlist


# simulation

class Model:
    """A netlist cut at its registers, macros and ports: sources take given values, logic is evaluated in
    topological order, and the compare points are the registers' next states (in the sense of D), the clock
    gates' and macros' inputs, the registers' asynchronous pins and the outputs."""

    def __init__(self, netlist, library, clocks=(), constants=None, ignored_outputs=()):
        self.netlist = netlist
        self.library = library
        self.constants = dict(constants or {})
        self.index = {}
        self.names = []
        self.registers = {}
        self.clock_gates = {}
        self.macros = {}
        self.gates = []
        self.driver = {}
        self.loads = {}
        for net in ("<0>", "<1>"):
            self.net(net)
        for port, direction in netlist.ports.items():
            self.net(port)
        self.sources = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.sources[("port", port)] = self.index[port]
        logic = []
        for name, pins in netlist.cells.items():
            master = netlist.masters[name]
            cell = library.get(master)
            if cell is None:
                if any(net is not None for net in pins.values()):
                    raise ValueError(f"{name}: no Liberty view of {master}")
                continue
            kind = cell.kind
            for pin, net in pins.items():
                if net is None:
                    continue
                self.net(net)
                if pin.split("[")[0] in cell.outputs:
                    if self.index[net] in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[self.index[net]] = (name, pin)
                else:
                    self.loads.setdefault(self.index[net], []).append((name, pin))
            if kind == "register":
                self.registers[name] = Register(cell)
                key = ("register", register_key(name))
                if key in self.sources:
                    key = ("register", name)
                self.sources[key] = name
            elif kind == "macro":
                self.macros[name] = cell
                for pin, net in pins.items():
                    if net is not None and pin.split("[")[0] in cell.outputs:
                        self.sources[("macro", name, pin)] = self.index[net]
            elif kind == "clock_gate":
                self.clock_gates[name] = cell
                logic.append(name)
            elif kind == "logic":
                logic.append(name)
        for left, right in netlist.assigns:
            self.net(left)
            self.net(right)
        self.size = len(self.names)
        self.clock_nets = self._clock_nets(clocks)
        self._order(logic)
        self.points = self._points(ignored_outputs)

    def net(self, name):
        if name not in self.index:
            self.index[name] = len(self.names)
            self.names.append(name)
        return self.index[name]

    def pin_net(self, instance, pin):
        net = self.netlist.cells[instance].get(pin)
        return None if net is None else self.index[net]

    def _clock_nets(self, clocks):
        found = set()
        frontier = [self.index[clock] for clock in clocks if clock in self.index]
        while frontier:
            net = frontier.pop()
            if net in found:
                continue
            found.add(net)
            for instance, pin in self.loads.get(net, []):
                master = self.netlist.masters[instance]
                cell = self.library[master]
                if cell.kind == "clock_gate" and pin == "CLK" or cell.kind == "logic" and len(cell.inputs) == 1:
                    for output, net_name in self.netlist.cells[instance].items():
                        if output in cell.outputs and net_name is not None:
                            frontier.append(self.index[net_name])
        return found

    def _order(self, logic):
        gates = []
        for name in logic:
            master = self.netlist.masters[name]
            cell = self.library[master]
            pins = self.netlist.cells[name]
            for output, function in cell.outputs.items():
                if pins.get(output) is None:
                    continue
                if cell.kind == "clock_gate":
                    function = "CLK"
                    inputs = ["CLK"]
                else:
                    used = function_pins(function)
                    inputs = [pin for pin in cell.inputs if pin in used]
                arguments = []
                for pin in inputs:
                    net = pins.get(pin)
                    if net is None:
                        raise ValueError(f"{name}/{pin} is not connected")
                    arguments.append(self.index[net])
                gates.append((self.index[pins[output]], compiled(function, inputs), arguments, name, inputs))
        for left, right in self.netlist.assigns:
            gates.append((self.index[left], compiled("A", ["A"]), [self.index[right]], None, ["A"]))
        produced = {gate[0]: position for position, gate in enumerate(gates)}
        waiting = [0] * len(gates)
        users = {}
        for position, (output, function, arguments, name, inputs) in enumerate(gates):
            for net in arguments:
                if net in produced:
                    waiting[position] += 1
                    users.setdefault(net, []).append(position)
        ready = [position for position, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            position = ready.pop()
            order.append(gates[position])
            for user in users.get(gates[position][0], []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(gates):
            stuck = [gates[position][3] for position, count in enumerate(waiting) if count][:5]
            raise ValueError(f"combinational loop through {stuck}")
        self.gates = order
        self.level = {}
        for output, function, arguments, name, inputs in order:
            self.level[output] = 1 + max((self.level.get(net, 0) for net in arguments), default=0)

    def _points(self, ignored_outputs):
        points = {}
        for name, register in self.registers.items():
            pins = self.netlist.cells[name]
            key = ("register", register_key(name))
            if key in points:
                key = ("register", name)
            points[key] = ("next", name)
            for pin in register.cell.asynchronous:
                if pins.get(pin) is not None:
                    points[("pin", name, pin)] = ("net", self.index[pins[pin]])
        for name in self.clock_gates:
            pins = self.netlist.cells[name]
            for pin in self.library[self.netlist.masters[name]].inputs:
                if pin != "CLK" and pins.get(pin) is not None:
                    points[("pin", name, pin)] = ("net", self.index[pins[pin]])
        for name, cell in self.macros.items():
            for pin, net in self.netlist.cells[name].items():
                if net is not None and pin.split("[")[0] in cell.inputs and self.index[net] not in self.clock_nets:
                    points[("macro", name, pin)] = ("net", self.index[net])
        for port, direction in self.netlist.ports.items():
            if direction == "output" and not any(re.fullmatch(pattern, port) for pattern in ignored_outputs):
                points[("port", port)] = ("net", self.index[port])
        return points

    def simulate(self, stimulus, width, overrides=None):
        """Values of every net for the given source values (a dict by source key), W patterns at once."""
        mask = (1 << width) - 1
        values = [0] * self.size
        values[self.index["<1>"]] = mask
        for key, target in self.sources.items():
            value = stimulus(key)
            if key[0] == "port" and key[1] in self.constants:
                value = mask if self.constants[key[1]] else 0
            if key[0] == "register":
                self._load_register(values, target, value, mask)
            else:
                values[target] = value
        self.evaluate(values, mask, overrides)
        return values

    def _load_register(self, values, name, state, mask):
        register = self.registers[name]
        variable = state ^ (mask if register.negative else 0)
        pins = self.netlist.cells[name]
        for pin, function in register.output.items():
            if pins.get(pin) is not None:
                values[self.index[pins[pin]]] = function(variable, ~variable & mask, mask)

    def evaluate(self, values, mask, overrides=None, gates=None):
        for output, function, arguments, name, inputs in (self.gates if gates is None else gates):
            if overrides and output in overrides:
                values[output] = overrides[output]
                continue
            values[output] = function(*[values[net] for net in arguments], mask)

    def point_value(self, point, values, mask):
        kind, target = self.points[point]
        if kind == "net":
            return values[target]
        register = self.registers[target]
        pins = self.netlist.cells[target]
        arguments = [values[self.index[pins[pin]]] if pins.get(pin) is not None else 0 for pin in register.pins]
        state = register.next_state(*arguments, mask)
        return state ^ (mask if register.negative else 0)

    def cone(self, nets):
        """The logic gates upstream of the nets, in topological order, and the sources they start from."""
        if not hasattr(self, "_gate_of"):
            self._gate_of = {gate[0]: number for number, gate in enumerate(self.gates)}
            self._source_of = {}
            for key, target in self.sources.items():
                if key[0] == "register":
                    pins = self.netlist.cells[target]
                    for pin in self.registers[target].output:
                        if pins.get(pin) is not None:
                            self._source_of[self.index[pins[pin]]] = key
                else:
                    self._source_of[target] = key
        chosen = set()
        sources = set()
        seen = set()
        frontier = list(nets)
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self._source_of:
                sources.add(self._source_of[net])
            number = self._gate_of.get(net)
            if number is not None:
                chosen.add(number)
                frontier.extend(self.gates[number][2])
        return [self.gates[number] for number in sorted(chosen)], sources


class Stimulus:
    """Random source values by name, so that two netlists see the same values on their common sources. The
    patterns come in 16 blocks: two uniform, four biased towards 0 or 1, two with the bits of buses (names with
    an index) mostly 0 and single signals uniform, so that a decoded address or a state is often 0 while its
    strobes toggle, and eight that take every bit of a given index (the last index in its name) from one word
    with a little noise, so that wide compares of registers against registers match as often as they miss."""

    BLOCKS = 16

    def __init__(self, seed, width):
        if width % (64 * self.BLOCKS):
            raise ValueError(f"the pattern count {width} is not a multiple of {64 * self.BLOCKS}")
        self.seed = seed
        self.width = width
        self.block = width // self.BLOCKS
        generator = random.Random(f"{seed}/index")
        self.indexed = []
        for copy in range(self.BLOCKS - 8):
            words = [generator.getrandbits(64) for _ in range(self.block)]
            self.indexed.append([sum((word >> index & 1) << pattern for pattern, word in enumerate(words))
                                 for index in range(64)])
        self.cache = {}

    def __call__(self, key):
        if key in self.cache:
            return self.cache[key]
        generator = random.Random(hashlib.sha256(f"{self.seed}/{key!r}".encode()).digest())
        word = lambda: generator.getrandbits(self.block)
        index = 0
        name = key[-1] if isinstance(key[-1], str) else ""
        found = re.findall(r"\[(\d+)\]|\\\[(\d+)\\\]", register_key(name))
        if found:
            index = int(found[-1][0] or found[-1][1]) % 64
        parts = [word(), word(), word() & word(), word() | word(),
                 word() & word() & word() & word(), word() | word() | word() | word()]
        for sparse in range(2):
            parts.append(word() & word() & word() & word() if found else word())
        for copy, vectors in enumerate(self.indexed):
            noise = 0
            if copy % 3 == 1:
                noise = word() & word() & word() & word() & word() & word()
            elif copy % 3 == 2:
                noise = word() & word() & word() & word()
            parts.append(vectors[index] ^ noise)
        value = 0
        for position, part in enumerate(parts):
            value |= part << (position * self.block)
        self.cache[key] = value
        return value


class Patterns:
    """A Stimulus with chosen patterns after its own: patterns of other seeds (a seed and the positions), such as
    those on which a check failed, and counterexamples (values by source key, the rest taken from a seed)."""

    def __init__(self, seed, width, extras=()):
        self.base = Stimulus(seed, width)
        self.extras = []
        for other, chosen in extras:
            if isinstance(chosen, dict):
                self.extras.append((Stimulus(other, width), [0], chosen))
            else:
                self.extras.append((Stimulus(other, width), chosen, None))
        self.width = width + sum(len(positions) for stimulus, positions, fixed in self.extras)
        self.cache = {}

    def __call__(self, key):
        if key not in self.cache:
            value = self.base(key)
            shift = self.base.width
            for stimulus, positions, fixed in self.extras:
                if fixed is not None and key in fixed:
                    value |= fixed[key] << shift
                    shift += 1
                    continue
                other = stimulus(key)
                for position in positions:
                    value |= (other >> position & 1) << shift
                    shift += 1
            self.cache[key] = value
        return self.cache[key]


def popcount(value):
    return bin(value).count("1")
