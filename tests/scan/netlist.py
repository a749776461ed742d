import re
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=#])
""", re.VERBOSE | re.DOTALL)

SKIPPED = {"wire", "input", "output", "inout", "reg", "supply0", "supply1", "tri"}


class Connection:
    def __init__(self, instance, pin, bits, start, end):
        self.instance = instance
        self.pin = pin
        self.bits = bits
        self.start = start
        self.end = end


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self, text, directions, top=None):
        self.text = text
        self.directions = directions
        self.instances = {}
        self.ranges = {}
        self.ports = {}
        self.assigns = []
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.unknown_cells = set()
        self._parse(top)
        self._connect()

    # lexer
    def _tokens(self):
        position = 0
        text = self.text
        while position < len(text):
            match = TOKEN.match(text, position)
            if match is None:
                raise ValueError(f"netlist: cannot read '{text[position:position + 40]}'")
            position = match.end()
            kind = match.lastgroup
            if kind != "space":
                yield kind, match.group(), match.start(), match.end()

    def _parse(self, top):
        tokens = list(self._tokens())
        index = 0
        found = False
        while index < len(tokens):
            if tokens[index][1] == "module":
                name = tokens[index + 1][1]
                end = next(position for position in range(index, len(tokens)) if tokens[position][1] == "endmodule")
                if top is None or name == top:
                    self.module = name
                    self._parse_module(tokens[index:end])
                    found = True
                    if top is not None:
                        break
                index = end + 1
            else:
                index += 1
        if not found:
            raise ValueError(f"netlist: module {top} not found")

    def _parse_module(self, tokens):
        index = [token[1] for token in tokens].index(";") + 1
        while index < len(tokens):
            end = index
            while tokens[end][1] != ";":
                end += 1
            statement = tokens[index:end]
            index = end + 1
            if not statement:
                continue
            head = statement[0][1]
            if head in SKIPPED:
                self._declaration(statement)
            elif head == "assign":
                equals = [token[1] for token in statement].index("=")
                left = self._bits(statement[1:equals])
                right = self._bits(statement[equals + 1:])
                if len(left) != len(right):
                    raise ValueError(f"netlist: assign width mismatch near {statement[1][1]}")
                for target, source in zip(left, right):
                    self.assigns.append((target, source))
            else:
                self._instance(statement)

    def _declaration(self, statement):
        kind = statement[0][1]
        low = high = None
        position = 1
        if statement[position][1] == "[":
            high = int(statement[position + 1][1])
            low = int(statement[position + 3][1])
            position += 5
        for token in statement[position:]:
            if token[1] == ",":
                continue
            name = token[1]
            if high is not None:
                self.ranges[name] = (high, low)
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind

    def _bits(self, tokens):
        # one expression to a list of net bits, most significant first
        if not tokens:
            return []
        if tokens[0][1] == "{":
            bits = []
            depth = 0
            part = []
            for token in tokens[1:-1]:
                if token[1] == "{":
                    depth += 1
                elif token[1] == "}":
                    depth -= 1
                if token[1] == "," and depth == 0:
                    bits += self._bits(part)
                    part = []
                else:
                    part.append(token)
            return bits + self._bits(part)
        if tokens[0][0] == "number":
            value = tokens[0][1]
            if "'" not in value:
                return [f"const:{value}"]
            width, digits = value.split("'")
            base = digits[0].lower() if digits[0].lower() in "bodh" else digits[1].lower()
            digits = digits.lstrip("sS")[1:].replace("_", "")
            if base == "b":
                binary = digits
            else:
                binary = format(int(digits, {"o": 8, "d": 10, "h": 16}[base]), "b")
            width = int(width) if width else len(binary)
            binary = binary.rjust(width, "0")[-width:]
            return [f"const:{bit}" for bit in binary]
        name = tokens[0][1]
        if len(tokens) >= 4 and tokens[1][1] == "[":
            if tokens[3][1] == ":":
                high, low = int(tokens[2][1]), int(tokens[4][1])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [f"{name}[{tokens[2][1]}]"]
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def _instance(self, statement):
        cell = statement[0][1]
        position = 1
        if statement[position][1] == "#":
            depth = 0
            while True:
                if statement[position][1] == "(":
                    depth += 1
                elif statement[position][1] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            position += 1
        name = statement[position][1].lstrip("\\")
        instance = Instance(cell, name)
        if name in self.instances:
            raise ValueError(f"netlist: instance {name} declared twice")
        self.instances[name] = instance
        position += 2
        while position < len(statement) - 1:
            if statement[position][1] != ".":
                position += 1
                continue
            pin = statement[position + 1][1]
            depth = 0
            start = position + 2
            end = start
            while True:
                value = statement[end][1]
                if value in "({":
                    depth += 1
                elif value in ")}":
                    depth -= 1
                    if depth == 0 and value == ")":
                        break
                end += 1
            expression = statement[start + 1:end]
            text_start = statement[start][3]
            text_end = statement[end][2]
            instance.pins[pin] = Connection(instance, pin, self._bits(expression), text_start, text_end)
            position = end + 1

    def _connect(self):
        for name, kind in self.ports.items():
            bits = self._bits([("name", name, 0, 0)])
            for bit in bits:
                if kind == "input":
                    self.drivers[bit].append(("port", name))
                else:
                    self.loads[bit].append(("port", name))
        for instance in self.instances.values():
            pins = self.directions.get(instance.cell)
            if pins is None:
                self.unknown_cells.add(instance.cell)
                continue
            for pin, connection in instance.pins.items():
                direction = pins.get(pin)
                for bit in connection.bits:
                    if bit.startswith("const:"):
                        continue
                    if direction == "output":
                        self.drivers[bit].append((instance, pin))
                    else:
                        self.loads[bit].append((instance, pin))
        for target, source in self.assigns:
            self.drivers[target].append(("assign", source))
            if not source.startswith("const:"):
                self.loads[source].append(("assign", target))

    def net(self, instance, pin):
        connection = instance.pins.get(pin)
        if connection is None or len(connection.bits) != 1:
            return None
        bit = connection.bits[0]
        return None if bit.startswith("const:") else bit


def read_directions(paths):
    directions = {}
    declaration = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.MULTILINE)
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.DOTALL)
        for block in re.split(r"\bendmodule\b", text):
            match = re.search(r"\bmodule\s+(\w+)", block)
            if match is None:
                continue
            pins = {}
            for kind, names in declaration.findall(block):
                names = re.sub(r"\[[^\]]*\]", "", names)
                names = re.sub(r"\b(wire|reg)\b", "", names)
                for name in names.split(","):
                    if name.strip():
                        pins[name.strip()] = kind
            directions[match.group(1)] = pins
    return directions


def display(bit):
    return bit.lstrip("\\")
