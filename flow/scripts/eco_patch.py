#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one.

Every register, clock gate, macro and output port of the new netlist is compared with the
routed one by the structure of the logic that feeds it, with buffers and inverter pairs
looked through and the inputs of symmetric gates taken in any order. Where the two differ,
the new logic is copied into the routed netlist, reusing every routed net whose logic is
already there, and the routed gates that then drive nothing are removed. Each new cell is
placed on the free sites (filler, decap or empty) nearest to the cells it connects to.
The result is a Tcl file of database edits and a summary in JSON.
"""
import argparse
import fnmatch
import gzip
import hashlib
import itertools
import json
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

CHUNK = 256
BIASES = [(1, False), (1, False)] + [(depth, high) for depth in range(2, 7) for high in (False, True)] * 3
WIDTH = CHUNK * len(BIASES)
MASK = (1 << WIDTH) - 1

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],.;:=]|\S")
DRIVE = re.compile(r"^(.*?)(x\d+p?\d*f?|xp\d+)_ASAP7_75t_(R|L|SL)$")


def base_of(master):
    match = DRIVE.match(master)
    return match.group(1) if match else master


def is_buffer(base):
    return base.startswith("BUF") or re.match(r"^HB\d$", base) is not None


def is_boundary(base):
    return base.startswith(("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram", "TAPCELL", "FILLER", "DECAP"))


def read_lef_pins(paths):
    directions = {}
    sizes = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "SIZE" and master:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions, sizes


class Netlist:
    def __init__(self, path):
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}
        with open(path) as source:
            text = re.sub(r"//[^\n]*", "", source.read())
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    @staticmethod
    def clean(name):
        return name[1:] if name.startswith("\\") else name

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def expression(self):
        token = self.next()
        if token == "{":
            result = []
            while True:
                result += self.expression()
                token = self.next()
                if token == "}":
                    return result
        if "'" in token:
            width, value = token.split("'")
            digits = bin(int(value[1:], 16 if value[0] in "hH" else 2))[2:].zfill(int(width))
            return [f"1'b{digit}" for digit in digits]
        name = self.clean(token)
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            if self.peek() == ":":
                self.next()
                low = int(self.next())
                self.next()
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.next()
            return [f"{name}[{high}]"]
        return self.bits(name)

    def declaration(self, kind):
        bounds = None
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            self.next()
            low = int(self.next())
            self.next()
            bounds = (high, low)
        while True:
            name = self.clean(self.next())
            if bounds:
                self.ranges[name] = bounds
            if kind == "input":
                self.inputs += self.bits(name)
            elif kind == "output":
                self.outputs += self.bits(name)
            if self.next() == ";":
                return

    def parse(self):
        while self.next() != "module":
            pass
        self.name = self.next()
        while self.next() != ";":
            pass
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "wire", "inout"):
                self.declaration(token)
            elif token == "assign":
                left = self.expression()
                self.next()
                right = self.expression()
                self.next()
                for target, source in zip(left, right):
                    self.aliases[target] = source
            else:
                master = token
                name = self.clean(self.next())
                self.next()
                pins = {}
                while True:
                    token = self.next()
                    if token == ")":
                        break
                    if token == ",":
                        continue
                    pin = self.next()
                    self.next()
                    if self.peek() == ")":
                        self.next()
                        continue
                    nets = self.expression()
                    self.next()
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for index, net in enumerate(nets):
                            pins[f"{pin}[{len(nets) - 1 - index}]"] = net
                self.next()
                self.instances[name] = (master, pins)

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


def read_functions(paths):
    """Output functions of the combinational cells, by master name without its threshold suffix."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", line)
                if match:
                    cell = re.sub(r"_(R|L|SL)$", "", match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = expression
    return functions


def random_word(digest, counter, bits):
    word = 0
    for index in range(0, bits, 256):
        word = (word << 256) | int.from_bytes(hashlib.sha256(digest + (counter + index).to_bytes(6, "big")).digest(), "big")
    return word >> (-bits % 256) if bits % 256 else word


def leaf_value(key):
    """Random bits in chunks of different bias, shared by every leaf of a chunk, so that wide
    AND and OR terms also toggle. The bias applies to a register's true output."""
    digest = hashlib.sha256(repr(key).encode()).digest()
    value = 0
    for chunk, (depth, high) in enumerate(BIASES):
        word = random_word(digest, chunk * 4096, CHUNK)
        for step in range(depth - 1):
            other = random_word(digest, chunk * 4096 + (step + 1) * 256, CHUNK)
            word = word | other if high else word & other
        value = (value << CHUNK) | word
    return value ^ MASK if key[-1] == "QN" else value


class Logic:
    """Values of every net under random register and port values shared between netlists."""

    def __init__(self, netlist, directions, functions):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in netlist.instances.items():
            for pin, net in pins.items():
                net = netlist.resolve(net)
                if directions.get(master, {}).get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in netlist.inputs:
            self.driver[port] = ("port", port)
        self.memo = {}

    def value(self, net):
        net = self.netlist.resolve(net)
        if net in self.memo:
            return self.memo[net]
        if net.startswith("1'b"):
            result = MASK if net.endswith("1") else 0
        elif net not in self.driver:
            result = leaf_value(("undriven", net))
        else:
            name, pin = self.driver[net]
            if name == "port":
                result = leaf_value(("port", pin))
            else:
                master, pins = self.netlist.instances[name]
                base = base_of(master)
                if base.startswith("TIEHI"):
                    result = MASK
                elif base.startswith("TIELO"):
                    result = 0
                elif is_boundary(base):
                    result = leaf_value((name, pin))
                else:
                    function = self.functions[re.sub(r"_(R|L|SL)$", "", master)][pin]
                    scope = {p: self.value(n) for p, n in pins.items()
                             if self.directions.get(master, {}).get(p) == "INPUT"}
                    result = eval(function, {"__builtins__": {}}, scope) & MASK
        self.memo[net] = result
        return result

    def forced(self, overrides):
        """The same netlist with some nets held at given values."""
        other = Logic.__new__(Logic)
        other.__dict__.update(self.__dict__)
        other.memo = {self.netlist.resolve(net): value for net, value in overrides.items()}
        return other

    def cone(self, net):
        """Nets of the logic that drives a net, up to registers and ports."""
        nets = []
        queue = [self.netlist.resolve(net)]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            nets.append(net)
            name, pin = self.driver.get(net, ("", ""))
            if name in ("", "port"):
                continue
            master, pins = self.netlist.instances[name]
            if is_boundary(base_of(master)):
                continue
            queue += [self.netlist.resolve(n) for p, n in pins.items()
                      if self.directions.get(master, {}).get(p) == "INPUT"]
        return nets

    def clock_sinks(self, net):
        sinks = set()
        queue = [self.netlist.resolve(net)]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                master, pins = self.netlist.instances[name]
                base = base_of(master)
                if is_buffer(base) or base.startswith("INV"):
                    queue += [self.netlist.resolve(n) for p, n in pins.items()
                              if self.directions.get(master, {}).get(p) == "OUTPUT"]
                else:
                    sinks.add((name, pin))
        return frozenset(sinks)


def informative(value):
    ones = bin(value).count("1")
    return 64 <= ones <= WIDTH - 64


def endpoints(netlist, logic, gates, ignored):
    """(instance, pin) of every register, gate and macro input, and every output port."""
    result = {}
    for name, (master, pins) in netlist.instances.items():
        base = base_of(master)
        if not (base.startswith(("DFF", "SDF", "ICG", "DHL", "DLL")) or master.startswith("fakeram")):
            continue
        for pin, net in pins.items():
            direction = logic.directions.get(master, {}).get(pin)
            if direction == "INPUT" and pin not in ("CLK", "clk", "SI", "SE"):
                result[(gates.get(name, name), pin)] = (name, net)
    for port in netlist.outputs:
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in ignored):
            result[("port", port)] = ("port", port)
    return result


def gate_names(netlist, logic):
    """Clock gates named by the registers they clock, so that renumbered gates still pair."""
    names = {}
    for name, (master, pins) in netlist.instances.items():
        if base_of(master) == "ICG" and "GCLK" in pins:
            names[name] = tuple(sorted(s for s, _ in logic.clock_sinks(pins["GCLK"])))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist of the resynthesized RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--late-inputs", nargs="*", default=[], help="input ports to join the logic last")
    parser.add_argument("--or-cell", default="OR2x2_ASAP7_75t_R")
    parser.add_argument("--and-cell", default="AND2x2_ASAP7_75t_R")
    parser.add_argument("--and-or-cell", default="AO21x1_ASAP7_75t_R")
    parser.add_argument("--ignore-ports", nargs="*", default=[], help="outputs that layout rewires, such as scan")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    directions, sizes = read_lef_pins(arguments.lef)
    functions = read_functions(arguments.liberty)
    routed = Netlist(arguments.routed)
    new = Netlist(arguments.new)
    routed_logic = Logic(routed, directions, functions)
    new_logic = Logic(new, directions, functions)

    def inputs_of_routed(name):
        master, pins = routed.instances[name]
        return {p: n for p, n in pins.items() if directions.get(master, {}).get(p) == "INPUT"}

    # routed nets by value, a gate's own output ahead of a buffer's, and an input port's
    # buffer ahead of the port
    available = {0: ("1'b0", True), MASK: ("1'b1", True)}
    for net in list(routed_logic.driver):
        value = routed_logic.value(net)
        if not informative(value):
            continue
        name, pin = routed_logic.driver[net]
        own = name != "port" and not is_buffer(base_of(routed.instances[name][0]))
        if name != "port" and is_buffer(base_of(routed.instances[name][0])):
            source = routed_logic.driver.get(routed.resolve(next(iter(inputs_of_routed(name).values()))), ("", ""))
            own = source[0] == "port"
        if value not in available or (own and not available[value][1]):
            available[value] = (net, own)

    # clock gates pair by the registers they clock
    routed_gates = gate_names(routed, routed_logic)
    new_gates = gate_names(new, new_logic)
    unpaired = sorted(set(new_gates.values()) - set(routed_gates.values()))
    if unpaired:
        sys.exit(f"error: {len(unpaired)} clock gates of the new netlist clock no routed gate's registers")
    new_endpoints = endpoints(new, new_logic, new_gates, arguments.ignore_ports)
    routed_endpoints = endpoints(routed, routed_logic, routed_gates, arguments.ignore_ports)
    missing = sorted(str(key) for key in new_endpoints if key not in routed_endpoints)
    if missing:
        sys.exit(f"error: endpoints of the new netlist absent from the routed one: {missing[:10]}")

    changed = []
    for key, (_, net) in sorted(new_endpoints.items(), key=lambda item: str(item[0])):
        if new_logic.value(net) != routed_logic.value(routed_endpoints[key][1]):
            changed.append(key)

    # copy the new logic of each changed endpoint, reusing routed nets
    created = {}
    new_nets = {}
    connections = []

    def build(net):
        net = new.resolve(net)
        value = new_logic.value(net)
        if value in available:
            return available[value][0]
        if net in new_nets:
            return new_nets[net]
        inverse = value ^ MASK
        if inverse in available:
            instance = f"{arguments.prefix}{len(created)}"
            output = f"{arguments.prefix}net_{len(created)}"
            created[instance] = (arguments.inverter, "inverse of " + available[inverse][0])
            connections.append((instance, "A", available[inverse][0]))
            connections.append((instance, "Y", output))
            new_nets[net] = output
            available[value] = (output, True)
            return output
        name, pin = new_logic.driver[net]
        if name == "port":
            sys.exit(f"error: input port {pin} has no routed net")
        master, pins = new.instances[name]
        if is_boundary(base_of(master)):
            sys.exit(f"error: register output {name}/{pin} has no routed net")
        inputs = {p: build(n) for p, n in pins.items() if p != pin}
        instance = f"{arguments.prefix}{len(created)}"
        output = f"{arguments.prefix}net_{len(created)}"
        created[instance] = (master, name)
        new_nets[net] = output
        available[value] = (output, True)
        for input_pin, input_net in inputs.items():
            connections.append((instance, input_pin, input_net))
        connections.append((instance, pin, output))
        return output

    def new_instance(master, inputs, origin, output_pin="Y"):
        instance = f"{arguments.prefix}{len(created)}"
        output = f"{arguments.prefix}net_{len(created)}"
        created[instance] = (master, origin)
        for input_pin, input_net in inputs.items():
            connections.append((instance, input_pin, input_net))
        connections.append((instance, output_pin, output))
        new_nets[("new", instance)] = output
        return output

    # exact constant propagation through the new netlist, gate by gate
    def truth(master, pin, values):
        function = functions[re.sub(r"_(R|L|SL)$", "", master)][pin]
        return eval(function, {"__builtins__": {}}, values) & 1

    def inputs_of(master, pins, output):
        return {p: n for p, n in pins.items() if p != output and directions.get(master, {}).get(p) == "INPUT"}

    def constant(net, held, memo):
        """0 or 1 where the held nets make a net constant, else None."""
        net = new.resolve(net)
        if net in held:
            return held[net]
        if net.startswith("1'b"):
            return int(net[-1])
        if net in memo:
            return memo[net]
        result = None
        name, pin = new_logic.driver.get(net, ("port", net))
        if name != "port":
            master, pins = new.instances[name]
            if not is_boundary(base_of(master)):
                inputs = inputs_of(master, pins, pin)
                states = {p: constant(n, held, memo) for p, n in inputs.items()}
                live = [p for p, state in states.items() if state is None]
                outputs = set()
                for combination in itertools.product((0, 1), repeat=len(live)):
                    values = {p: state for p, state in states.items() if state is not None}
                    values.update(zip(live, combination))
                    outputs.add(truth(master, pin, values))
                if len(outputs) == 1:
                    result = outputs.pop()
        memo[net] = result
        return result

    library = []
    for master in sorted(sizes, key=lambda m: ("x1_" not in m, sizes[m][0])):
        if not master.endswith("_R") or re.sub(r"_(R|L|SL)$", "", master) not in functions:
            continue
        outputs = [p for p, d in directions.get(master, {}).items() if d == "OUTPUT"]
        pins = sorted(p for p, d in directions.get(master, {}).items() if d == "INPUT")
        if len(outputs) != 1 or not pins or len(pins) > 5:
            continue
        table = tuple(truth(master, outputs[0], dict(zip(pins, combination)))
                      for combination in itertools.product((0, 1), repeat=len(pins)))
        library.append((master, pins, outputs[0], table))

    def matching_cell(table, count):
        for master, pins, output, cell_table in library:
            if len(pins) != count:
                continue
            for order in itertools.permutations(range(count)):
                mapped = tuple(cell_table[sum(bit << (count - 1 - order[i]) for i, bit in enumerate(
                    (index >> (count - 1 - position)) & 1 for position in range(count)))]
                    for index in range(2 ** count))
                if mapped == table:
                    return master, [pins[order.index(position)] for position in range(count)], output
        return None

    def build_held(net, held, memo):
        """The new logic of a net with some nets held constant, each gate reduced to a cell."""
        net = new.resolve(net)
        state = constant(net, held, {})
        if state is not None:
            return f"1'b{state}"
        if not any(h in new_logic.cone(net) for h in held):
            return build(net)
        if net in memo:
            return memo[net]
        name, pin = new_logic.driver[net]
        master, pins = new.instances[name]
        inputs = inputs_of(master, pins, pin)
        states = {p: constant(n, held, {}) for p, n in inputs.items()}
        live = [p for p, state in states.items() if state is None]
        table = []
        for combination in itertools.product((0, 1), repeat=len(live)):
            values = {p: state for p, state in states.items() if state is not None}
            values.update(zip(live, combination))
            table.append(truth(master, pin, values))
        table = tuple(table)
        built = [build_held(inputs[p], held, memo) for p in live]
        if len(live) == 1 and table == (0, 1):
            result = built[0]
        elif len(live) == 1 and table == (1, 0):
            result = new_instance(arguments.inverter, {"A": built[0]}, "inverse")
        else:
            match = matching_cell(table, len(live))
            if match is None:
                sys.exit(f"error: no cell gives {name} ({master}) with its constant inputs")
            cell, cell_pins, output = match
            result = new_instance(cell, dict(zip(cell_pins, built)), name, output)
        memo[net] = result
        return result

    def decompose(net):
        """A late port input joins the logic at its last gate: the logic is split on the
        first routed net after the port, with the rest built with that net held."""
        late = [port for port in new.inputs
                if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.late_inputs)]
        cone = new_logic.cone(net)
        for port in late:
            if port not in cone:
                continue
            def next_to_port(candidate):
                name, pin = new_logic.driver.get(candidate, ("port", ""))
                return name != "port" and port in [new.resolve(n) for n in new.instances[name][1].values()]

            for candidate in sorted(cone, key=lambda n: not next_to_port(n)):
                name, pin = new_logic.driver.get(candidate, ("port", ""))
                if name == "port" or port not in new_logic.cone(candidate):
                    continue
                for flip in (0, MASK):
                    routed_net = available.get(new_logic.value(candidate) ^ flip, (None,))[0]
                    if routed_net not in routed_logic.driver:
                        continue
                    for held, join in ((0, arguments.or_cell), (1, arguments.and_cell)):
                        candidate_held = held ^ (1 if flip else 0)
                        if constant(net, {candidate: 1 - candidate_held}, {}) != 1 - held:
                            continue
                        rest = build_held(net, {candidate: candidate_held}, {})
                        # A two-input AND after the port is folded into the joining gate, so
                        # that the routed AND, which has many loads, takes no new one.
                        master, pins = new.instances[name]
                        inputs = inputs_of(master, pins, pin)
                        sources = [available.get(new_logic.value(n), (None,))[0] for n in inputs.values()]
                        if (base_of(master) == "AND2" and not flip and held == 0
                                and all(source in routed_logic.driver for source in sources)):
                            print(f"late input {port}: {arguments.and_or_cell} of {sources} and the rest of the logic")
                            return new_instance(arguments.and_or_cell, {"A1": sources[0], "A2": sources[1], "B": rest},
                                                "late input")
                        print(f"late input {port}: {join} of {routed_net} ({name}) and the rest of the logic")
                        return new_instance(join, {"A": routed_net, "B": rest}, "late input")
        return None

    reconnect = []
    for key in changed:
        target = decompose(new_endpoints[key][1]) if arguments.late_inputs else None
        if target is None:
            target = build(new_endpoints[key][1])
        name, old = routed_endpoints[key]
        reconnect.append((name, key[1], routed.resolve(old), target))

    # a new cell drives a new wire of some length, so it takes the next drive where there is one
    for instance, (master, origin) in list(created.items()):
        stronger = master.replace("x1_", "x2_")
        if stronger != master and stronger in sizes:
            created[instance] = (stronger, origin)

    for name, pin, _, target in reconnect:
        print(f"changed endpoint {name}/{pin}, now from {target}")
    for instance, (master, origin) in created.items():
        print(f"new cell {instance} {master} as {origin}: " + " ".join(
            f"{pin}={net}" for owner, pin, net in connections if owner == instance))

    # routed gates that drive nothing once the endpoints are reconnected
    loads = {net: list(users) for net, users in routed_logic.loads.items()}
    for name, pin, old, _ in reconnect:
        if name != "port":
            loads[old] = [user for user in loads.get(old, []) if user != (name, pin)]
    removed = []
    queue = [old for _, _, old, _ in reconnect]
    outputs = set(routed.resolve(port) for port in routed.outputs)
    while queue:
        net = queue.pop()
        if loads.get(net) or net in outputs or net not in routed_logic.driver:
            continue
        name, pin = routed_logic.driver[net]
        if name == "port" or name in removed:
            continue
        master, pins = routed.instances[name]
        if is_boundary(base_of(master)):
            continue
        if any(loads.get(routed.resolve(n)) for p, n in pins.items() if p != pin
               and directions.get(master, {}).get(p) == "OUTPUT"):
            continue
        removed.append(name)
        for input_pin, input_net in pins.items():
            if directions.get(master, {}).get(input_pin) == "INPUT":
                input_net = routed.resolve(input_net)
                loads[input_net] = [user for user in loads.get(input_net, []) if user[0] != name]
                queue.append(input_net)

    # free sites: fillers, decaps, empty sites and the removed gates
    placement, rows, units = read_def(arguments.def_file)
    site = 0.054
    occupied = defaultdict(list)
    fillers = defaultdict(list)
    for name, (master, x, y, orient) in placement.items():
        width = sizes.get(master, (0, 0))[0]
        height = sizes.get(master, (0, 0))[1]
        if master.startswith(("FILLER", "DECAP")):
            fillers[round(y / units, 3)].append((x / units, x / units + width, name))
            continue
        if name in removed:
            continue
        for row_index in range(int(round(height / 0.27)) or 1):
            occupied[round(y / units + row_index * 0.27, 3)].append((x / units, x / units + width))

    def position_of(instance):
        if instance in placement:
            master, x, y, _ = placement[instance]
            width, height = sizes.get(master, (0, 0))
            return (x / units + width / 2, y / units + height / 2)
        return None

    port_positions = read_def_pins(arguments.def_file, units)

    # a new cell's target is the middle of the drivers of its inputs and the loads of its
    # output, found again as the new cells' own targets settle
    targets = {}
    for _ in range(4):
        for instance in created:
            points = []
            sinks = []
            for owner, pin, net in connections:
                if owner != instance:
                    continue
                output_side = directions.get(created[instance][0], {}).get(pin) == "OUTPUT"
                if output_side:
                    users = [(user, None) for user, _, other in connections if other == net and user != instance]
                    users += [(name, None) for name, _, _, target in reconnect if target == net]
                else:
                    users = [routed_logic.driver.get(net, ("", ""))]
                    users += [(user, None) for user, user_pin, other in connections if other == net and user != instance
                              and directions.get(created[user][0], {}).get(user_pin) == "OUTPUT"]
                for user, _ in users:
                    point = targets.get(user) or position_of(user) or port_positions.get(net)
                    if point:
                        (sinks if output_side else points).append(point)
            if points and sinks:
                # the loads weigh as much as all the drivers together
                points = [((sum(p[0] for p in points) / len(points) + sum(p[0] for p in sinks) / len(sinks)) / 2,
                           (sum(p[1] for p in points) / len(points) + sum(p[1] for p in sinks) / len(sinks)) / 2)]
            points += [] if points else sinks
            if points:
                targets[instance] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    placed = {}
    removed_fillers = []
    for instance in created:
        if instance not in targets:
            sys.exit(f"error: no placed neighbour for {instance}")
        target_x, target_y = targets[instance]
        width = sizes[created[instance][0]][0]
        best = None
        for row_y, (row_x, sites, orient) in sorted(rows.items(), key=lambda r: abs(r[0] + 0.135 - target_y))[:40]:
            edges = [(row_x, row_x)] + sorted(occupied[row_y]) + [(row_x + sites * site, row_x + sites * site)]
            reach = row_x
            for (a, b), (c, d) in zip(edges, edges[1:]):
                reach = max(reach, b)
                gap_left, gap_right = reach, c
                if gap_right - gap_left < width - 1e-6:
                    continue
                ideal = min(max(target_x - width / 2, gap_left), gap_right - width)
                left = row_x + round((ideal - row_x) / site) * site
                if left < gap_left - 1e-6:
                    left += site
                if left + width > gap_right + 1e-6:
                    continue
                cost = abs(left + width / 2 - target_x) + abs(row_y + 0.135 - target_y)
                if best is None or cost < best[0]:
                    best = (cost, row_y, left, left + width, orient)
        if best is None:
            sys.exit(f"error: no free sites for {instance}")
        _, row_y, left, right, orient = best
        occupied[row_y].append((left, right))
        for a, b, name in fillers[row_y]:
            if a < right - 1e-6 and b > left + 1e-6 and name not in removed_fillers:
                removed_fillers.append(name)
        placed[instance] = (round(left * units), round(row_y * units), orient)

    with open(arguments.tcl, "w") as tcl:
        tcl.write("set block [ord::get_db_block]\nset db [ord::get_db]\n")
        for name in removed_fillers:
            tcl.write(f"odb::dbInst_destroy [$block findInst {{{name}}}]\n")
        for name in removed:
            tcl.write(f"eco_remove_instance {{{name}}}\n")
        for instance, (master, origin) in created.items():
            x, y, orient = placed[instance]
            tcl.write(f"eco_add_instance {instance} {master} {x} {y} {orient}\n")
        for net in sorted(set(new_nets.values())):
            tcl.write(f"odb::dbNet_create $block {net}\n")
        for instance, pin, net in connections:
            tcl.write(f"eco_connect {instance} {pin} {{{net}}}\n")
        for name, pin, old, target in reconnect:
            tcl.write(f"eco_reconnect {{{name}}} {pin} {{{old}}} {{{target}}}\n")

    summary = {
        "changed_endpoints": [f"{n}/{p}" for n, p, _, _ in reconnect],
        "cells_added": {i: {"master": m, "as": o, "at": placed[i]} for i, (m, o) in created.items()},
        "cells_removed": {n: routed.instances[n][0] for n in removed},
        "fillers_removed": removed_fillers,
        "nets_added": sorted(set(new_nets.values())),
        "nets_touched": sorted({net for _, _, net in connections} | {old for _, _, old, _ in reconnect}),
    }
    with open(arguments.summary, "w") as output:
        json.dump(summary, output, indent=1)
    print(f"eco patch: {len(changed)} endpoints changed, {len(created)} cells added, "
          f"{len(removed)} removed, {len(removed_fillers)} fillers taken")


def read_def(path):
    placement = {}
    rows = {}
    units = 1000
    in_components = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "ROW":
                y = round(int(words[4]) / units, 3)
                rows[y] = (int(words[3]) / units, int(words[7]), words[5])
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                in_components = False
            elif in_components and words[0] == "-":
                name = words[1].replace("\\", "")
                master = words[2]
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    placement[name] = (master, int(match.group(2)), int(match.group(3)), match.group(4))
    return placement, rows, units


def read_def_pins(path, units):
    positions = {}
    in_pins = False
    name = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "PINS":
                in_pins = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "PINS":
                return positions
            elif in_pins:
                if words[0] == "-":
                    match = re.search(r"\+ NET (\S+)", line)
                    name = Netlist.clean(match.group(1)) if match else Netlist.clean(words[1])
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and name:
                    positions[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return positions


if __name__ == "__main__":
    main()
