# Flat netlist reader

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]|\S")

# output pins of the kit's cells and of the SRAMs
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}       # name -> (direction, msb, lsb) or (direction, None, None)
        self.widths = {}      # vector name -> (msb, lsb)
        self.cells = {}       # instance -> cell
        self.pins = {}        # instance -> {pin: [net bits, pin bit 0 first]}
        self.parent = {}
        self.constants = set()
        self.module = None
        self._read()
        self._connect()

    # read every statement of the one module
    def _read(self):
        with open(self.path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        tokens = TOKEN.findall(text)
        statement = []
        self.statements = []
        for token in tokens:
            if token == ";":
                self.statements.append(statement)
                statement = []
            elif token == "endmodule":
                if statement:
                    raise NetlistError(f"unterminated statement before endmodule: {' '.join(statement[:8])}")
            else:
                statement.append(token)
        if statement:
            raise NetlistError(f"text after the last statement: {' '.join(statement[:8])}")
        if not self.statements or self.statements[0][0] != "module":
            raise NetlistError("no module header")
        header = self.statements[0]
        self.module = header[1]
        if len([s for s in self.statements if s and s[0] == "module"]) != 1:
            raise NetlistError("more than one module")
        self.instances = []
        self.assigns = []
        for statement in self.statements[1:]:
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire"):
                self._declare(statement)
            elif keyword == "assign":
                self.assigns.append(statement)
            else:
                self.instances.append(statement)

    def _declare(self, statement):
        keyword = statement[0]
        rest = statement[1:]
        msb = lsb = None
        if rest and rest[0] == "[":
            if len(rest) < 5 or rest[2] != ":" or rest[4] != "]":
                raise NetlistError(f"unparsed declaration: {' '.join(statement[:10])}")
            msb, lsb = int(rest[1]), int(rest[3])
            rest = rest[5:]
        names = [self._name(token) for token in rest if token != ","]
        for name in names:
            if msb is not None:
                self.widths[name] = (msb, lsb)
            if keyword != "wire":
                self.ports[name] = (keyword, msb, lsb)

    @staticmethod
    def _name(token):
        return token[1:] if token.startswith("\\") else token

    def _bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    # expression -> net bits, most significant first
    def _expression(self, tokens):
        if not tokens:
            return []
        if tokens[0] == "{":
            if tokens[-1] != "}":
                raise NetlistError(f"unparsed concatenation: {' '.join(tokens[:10])}")
            bits = []
            part = []
            depth = 0
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    bits += self._expression(part)
                    part = []
                    continue
                if token in ("{", "["):
                    depth += 1
                elif token in ("}", "]"):
                    depth -= 1
                part.append(token)
            return bits + self._expression(part)
        if re.fullmatch(r"\d+'[bB][01xXzZ_]+", tokens[0]) and len(tokens) == 1:
            size, value = tokens[0].split("'")
            value = value[1:].replace("_", "").rjust(int(size), "0")
            self.constants.update(f"1'b{bit}" for bit in value)
            return [f"1'b{bit}" for bit in value]
        name = self._name(tokens[0])
        if len(tokens) == 1:
            return self._bits(name)
        if tokens[1] == "[" and tokens[-1] == "]":
            inner = tokens[2:-1]
            if len(inner) == 1:
                return [f"{name}[{int(inner[0])}]"]
            if len(inner) == 3 and inner[1] == ":":
                msb, lsb = int(inner[0]), int(inner[2])
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        raise NetlistError(f"unparsed expression: {' '.join(tokens[:10])}")

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def _union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            # Keep a port or constant name as the representative.
            if left in self.port_bits or left.startswith("1'b"):
                self.parent[right] = left
            else:
                self.parent[left] = right

    def _connect(self):
        self.port_bits = {}
        for name, (direction, msb, lsb) in self.ports.items():
            for bit in self._bits(name):
                self.port_bits[bit] = direction

        # Merge the two sides of every assign.
        for statement in self.assigns:
            if "=" not in statement:
                raise NetlistError(f"unparsed assign: {' '.join(statement[:10])}")
            equal = statement.index("=")
            left = self._expression(statement[1:equal])
            right = self._expression(statement[equal + 1:])
            if len(left) != len(right):
                raise NetlistError(f"assign of unequal widths: {' '.join(statement[:10])}")
            for target, source in zip(left, right):
                self._union(target, source)

        # instances: CELL [#(...)] NAME ( .PIN(expr), ... )
        for statement in self.instances:
            if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
                raise NetlistError(f"unparsed statement: {' '.join(statement[:10])}")
            cell, instance = statement[0], self._name(statement[1])
            if instance in self.cells:
                raise NetlistError(f"instance {instance} appears twice")
            self.cells[instance] = cell
            pins = {}
            body = statement[3:-1]
            index = 0
            while index < len(body):
                if body[index] == ",":
                    index += 1
                    continue
                if body[index] != "." or body[index + 2] != "(":
                    raise NetlistError(f"unparsed connection of {instance}: {' '.join(body[index:index + 6])}")
                pin = body[index + 1]
                depth = 0
                end = index + 2
                while True:
                    if body[end] == "(":
                        depth += 1
                    elif body[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                bits = self._expression(body[index + 3:end])
                pins[pin] = list(reversed(bits))
                index = end + 1
            self.pins[instance] = pins

        # loads and drivers of each net
        self.loads = {}
        self.drivers = {}
        for instance, pins in self.pins.items():
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    net = self.find(bit)
                    name = pin if len(bits) == 1 else f"{pin}[{position}]"
                    if pin in OUTPUT_PINS:
                        self.drivers.setdefault(net, []).append((instance, name))
                    else:
                        self.loads.setdefault(net, []).append((instance, name))

    def net(self, instance, pin):
        bits = self.pins[instance].get(pin)
        if not bits:
            return None
        return self.find(bits[0])

    def port_nets(self, direction):
        return {bit: self.find(bit) for bit, kind in self.port_bits.items() if kind == direction}
