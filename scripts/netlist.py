import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def constant_bits(token):
    width, value = token.split("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    bits = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits is None:
        text = bin(int(digits))[2:]
    else:
        text = "".join(c * bits if c in "xXzZ?" else bin(int(c, 16))[2:].zfill(bits) for c in digits)
    count = int(width) if width else 32
    text = text.rjust(count, "0")[-count:]
    return ["1'b%s" % c.lower() for c in text]


def parse(path):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    modules = {}
    position = 0
    module = None

    def expect(value):
        nonlocal position
        if stream[position] != value:
            raise NetlistError("%s: expected %s, found %s" % (path, value, stream[position]))
        position += 1

    def select():
        nonlocal position
        if position < len(stream) and stream[position] == "[":
            msb = int(stream[position + 1])
            if stream[position + 2] == ":":
                lsb = int(stream[position + 3])
                position += 5
            else:
                lsb = msb
                position += 3
            return msb, lsb
        return None

    def expression():
        nonlocal position
        token = stream[position]
        if token == "{":
            position += 1
            bits = []
            while True:
                bits += expression()
                token = stream[position]
                position += 1
                if token == "}":
                    return bits
                if token != ",":
                    raise NetlistError("%s: bad concatenation at %s" % (path, token))
        if token == ")":
            return []
        position += 1
        if "'" in token:
            return constant_bits(token)
        if token.isdigit():
            return constant_bits("32'd" + token)
        part = select()
        if part is None:
            return module.bits(token)
        msb, lsb = part
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (token, index) for index in range(msb, lsb + step, step)]

    while position < len(stream):
        token = stream[position]
        if token == "module":
            module = Module(stream[position + 1])
            modules[module.name] = module
            position += 2
            while stream[position] != ";":
                if stream[position] not in ("(", ")", ","):
                    module.order.append(stream[position])
                position += 1
            position += 1
        elif token == "endmodule":
            module = None
            position += 1
        elif module is None:
            position += 1
        elif token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            position += 1
            part = select()
            while True:
                name = stream[position]
                position += 1
                if part:
                    module.widths[name] = part
                if token in ("input", "output", "inout"):
                    module.ports[name] = token
                if stream[position] == ",":
                    position += 1
                    continue
                expect(";")
                break
        elif token == "assign":
            position += 1
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            if len(left) != len(right):
                raise NetlistError("%s: assign of %d bits from %d" % (path, len(left), len(right)))
            module.assigns += list(zip(left, right))
        else:
            master = token
            name = stream[position + 1]
            position += 2
            expect("(")
            pins = {}
            while stream[position] != ")":
                if stream[position] == ",":
                    position += 1
                    continue
                expect(".")
                pin = stream[position]
                position += 1
                expect("(")
                pins[pin] = expression()
                expect(")")
            expect(")")
            expect(";")
            module.instances.append((master, name, pins))
    return modules


def is_constant(net):
    return net.startswith("1'b")


class Graph:
    def __init__(self, module, directions):
        self.module = module
        self.master = {}
        self.net_of = {}
        self.loads = {}
        self.driver = {}
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        for port, kind in module.ports.items():
            for bit in module.bits(port):
                net = self.find(bit)
                if kind == "input":
                    self.driver[net] = ("PORT", bit)
                else:
                    self.loads.setdefault(net, []).append(("PORT", bit))
        for master, name, pins in module.instances:
            self.master[name] = master
            pin_directions = directions.get(master)
            if pin_directions is None:
                raise NetlistError("no pin directions for %s (%s)" % (master, name))
            for pin, nets in pins.items():
                names = [pin] if len(nets) == 1 and pin in pin_directions else bus_pins(pin, len(nets), pin_directions)
                for pin_name, net in zip(names, nets):
                    net = self.find(net)
                    self.net_of[(name, pin_name)] = net
                    if is_constant(net):
                        continue
                    if pin_directions.get(pin_name, "INPUT") == "OUTPUT":
                        self.driver[net] = (name, pin_name)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_name))

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left == right:
            return
        if is_constant(left):
            left, right = right, left
        self.parent[left] = right

    def port_net(self, bit):
        return self.find(bit)


def bus_pins(pin, count, pin_directions):
    names = ["%s[%d]" % (pin, index) for index in range(count - 1, -1, -1)]
    for name in names:
        if name not in pin_directions:
            raise NetlistError("pin %s has no bit %s" % (pin, name))
    return names


def lef_directions(paths):
    masters = {}
    master = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = {}
                elif master and words[0] == "PIN":
                    pin = words[1]
                    masters[master][pin] = "INPUT"
                elif master and pin and words[0] == "DIRECTION":
                    masters[master][pin] = words[1]
                elif master and pin and words[0] == "END" and words[1:] == [pin]:
                    pin = None
                elif master and words[0] == "END" and words[1:] == [master]:
                    master = None
    return masters


def module_directions(module):
    directions = {}
    for port, kind in module.ports.items():
        for bit in module.bits(port):
            directions[bit] = kind.upper()
    return directions


def parse_def(path):
    with open(path) as handle:
        text = handle.read().replace("\\", "")
    name = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if not name:
        raise NetlistError("%s has no DESIGN line" % path)
    module = Module(name.group(1))

    def section(title):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (title, title), text, re.S | re.M)
        if not match:
            raise NetlistError("%s has no %s section" % (path, title))
        return match.group(1).split(";")

    pins_of = {}
    for entry in section("COMPONENTS"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if match:
            pins_of[match.group(1)] = {}
            module.instances.append((match.group(2), match.group(1), pins_of[match.group(1)]))
    for entry in section("PINS"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match or re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        module.ports[match.group(1)] = (direction.group(1) if direction else "INPUT").lower()
        module.assigns.append((match.group(1), match.group(2)))
    for entry in section("NETS"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0][match.end():]):
            if owner != "PIN":
                if owner not in pins_of:
                    raise NetlistError("%s: net %s names no component %s" % (path, match.group(1), owner))
                pins_of[owner][pin] = [match.group(1)]
    return {module.name: module}


def read(path):
    return parse_def(path) if path.endswith(".def") else parse(path)
