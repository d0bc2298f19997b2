#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

GRID_Y = 1.728
GRID_X = 0.432
MAX_CHANNEL = 10.0
MAX_FANOUT = 64
TRACE_CELLS = ("BUF", "INV", "HB", "CKINV")


def parse_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def parse_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INPUT"
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def transform(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def parse_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": []}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    unit = float(design["units"])
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / unit for value in die.groups())

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        component = {"master": match.group(2), "status": None}
        if place:
            component.update(status=place.group(1), x=int(place.group(2)) / unit,
                             y=int(place.group(3)) / unit, orient=place.group(4))
        design["components"][match.group(1)] = component

    for entry in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        pin = {"net": match.group(2), "use": "SIGNAL", "ports": []}
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        if use:
            pin["use"] = use.group(1)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        places = re.findall(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        for (layer, x0, y0, x1, y1), (px, py, orient) in zip(layers, places):
            cx, cy = transform(orient, (int(x0) + int(x1)) / 2, (int(y0) + int(y1)) / 2)
            pin["ports"].append((layer, (int(px) + cx) / unit, (int(py) + cy) / unit))
        design["pins"][match.group(1)] = pin

    for entry in section("NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        body = entry.split("+")[0]
        design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body[match.end():])

    for entry in section("BLOCKAGES").split(";"):
        if "PLACEMENT" in entry:
            for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                design["blockages"].append(tuple(int(value) / unit for value in rect))
    return design


class Checker:
    def __init__(self, design, masters, settings):
        self.design = design
        self.masters = masters
        self.settings = settings
        self.violations = []
        self.figures = []

    def fail(self, message):
        self.violations.append(message)

    def box(self, name):
        component = self.design["components"][name]
        width, height = self.masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def instances(self, predicate):
        return sorted(name for name, component in self.design["components"].items() if predicate(component["master"]))

    def is_macro(self, master):
        return self.masters.get(master, {}).get("class") == "BLOCK"

    def core(self):
        values = [float(value) for value in self.settings["CORE_AREA"].split()]
        return tuple(values)

    def master_known(self):
        missing = sorted({c["master"] for c in self.design["components"].values()} - set(self.masters))
        if missing:
            self.fail("no LEF for masters %s" % ", ".join(missing[:5]))
            return False
        unplaced = [name for name, c in self.design["components"].items() if c["status"] is None]
        if unplaced:
            self.fail("%d instances are unplaced, such as %s" % (len(unplaced), unplaced[0]))
            return False
        return True

    # utilization: cells, taps and macros over the core
    def utilization(self, band):
        x0, y0, x1, y1 = self.core()
        area = 0.0
        for component in self.design["components"].values():
            width, height = self.masters[component["master"]]["size"]
            area += width * height
        percent = 100.0 * area / ((x1 - x0) * (y1 - y0))
        self.figures.append("utilization_pct %.1f" % percent)
        if band and not band[0] <= percent <= band[1]:
            self.fail("utilization %.1f%% lies outside %g%% to %g%%" % (percent, band[0], band[1]))

    def keep_outs(self, regions, label):
        for name, component in self.design["components"].items():
            if self.is_macro(component["master"]):
                continue
            x0, y0, x1, y1 = self.box(name)
            for rx0, ry0, rx1, ry1 in regions:
                if x0 < rx1 - 1e-6 and rx0 < x1 - 1e-6 and y0 < ry1 - 1e-6 and ry0 < y1 - 1e-6:
                    self.fail("cell %s lies in %s (%g %g %g %g)" % (name, label, rx0, ry0, rx1, ry1))
                    return

    def pin_positions(self):
        positions = {}
        for name, pin in self.design["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if not pin["ports"]:
                self.fail("pin %s is not placed" % name)
                continue
            positions[name] = pin["ports"][0]
        return positions

    def routing_layers(self, expected):
        layer = self.settings.get("MAX_ROUTING_LAYER")
        if layer != expected:
            self.fail("MAX_ROUTING_LAYER is %s, not %s" % (layer, expected))
        top = int(expected[1:])
        for name, (pin_layer, _, _) in self.pin_positions().items():
            if int(pin_layer[1:]) > top:
                self.fail("pin %s on %s, above %s" % (name, pin_layer, expected))

    # scan chains, traced through buffers, inverters and hardened partitions
    def scan_chains(self, chains):
        pins_by_net = defaultdict(list)
        net_of = {}
        for net, connections in self.design["nets"].items():
            for owner, pin in connections:
                pins_by_net[net].append((owner, pin))
                net_of[(owner, pin)] = net
        components = self.design["components"]

        def direction(owner, pin):
            if owner == "PIN":
                return "PORT"
            return self.masters[components[owner]["master"]]["pins"].get(pin.replace("\\", ""), "INPUT")

        def sinks(net, pin_name):
            found = []
            stack = [net]
            seen = set()
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                for owner, pin in pins_by_net[current]:
                    if owner == "PIN":
                        found.append((owner, pin))
                        continue
                    master = components[owner]["master"]
                    if direction(owner, pin) != "INPUT":
                        continue
                    if master.startswith(TRACE_CELLS) and len(self.masters[master]["pins"]) <= 4:
                        for out_pin, out_direction in self.masters[master]["pins"].items():
                            if out_direction == "OUTPUT" and (owner, out_pin) in net_of:
                                stack.append(net_of[(owner, out_pin)])
                    elif pin == pin_name or re.sub(r"\\", "", pin).startswith("scan_in["):
                        found.append((owner, pin))
            return found

        scan_flops = self.instances(lambda master: master.startswith("SDF"))
        plain = self.instances(lambda master: re.match(r"DFF[HL]Q", master) is not None)
        if plain:
            self.fail("%d plain flops are left off the chains, such as %s" % (len(plain), plain[0]))
        seen = defaultdict(int)
        ends = []
        for index in range(chains):
            port = "scan_in[%d]" % index
            if port not in self.design["pins"]:
                self.fail("no port %s" % port)
                continue
            net = self.design["pins"][port]["net"]
            length = 0
            last = None
            for _ in range(len(components) + 1):
                targets = []
                for owner, pin in sinks(net, "SI"):
                    if owner == "PIN":
                        if pin == "scan_out[%d]" % index:
                            targets.append((owner, pin))
                    elif pin == "SI" or pin.replace("\\", "") == "scan_in[%d]" % index:
                        targets.append((owner, pin))
                if len(targets) != 1:
                    self.fail("chain %d forks or breaks after %d flops at net %s" % (index, length, net))
                    break
                owner, pin = targets[0]
                if owner == "PIN":
                    ends.append(last)
                    self.figures.append("chain_%d_flops %d" % (index, length))
                    break
                if pin == "SI":
                    seen[owner] += 1
                    length += 1
                    last = owner
                    net = net_of.get((owner, "QN"))
                else:
                    last = None
                    net = net_of.get((owner, pin.replace("scan_in", "scan_out")))
                if net is None:
                    self.fail("chain %d ends at %s with no output net" % (index, owner))
                    break
        for name in scan_flops:
            if seen[name] != 1:
                self.fail("scan flop %s is on %d chains" % (name, seen[name]))
                break
        missing = sum(1 for name in scan_flops if seen[name] != 1)
        if missing:
            self.fail("%d scan flops are not on exactly one chain" % missing)

        # a synchronizer's first stage takes data from a flop of another clock
        def driver(net):
            for owner, pin in pins_by_net.get(net, []):
                if owner == "PIN":
                    return ("PIN", pin)
                if direction(owner, pin) == "OUTPUT":
                    return (owner, pin)
            return None

        def clock_root(owner):
            net = net_of.get((owner, "CLK"))
            for _ in range(64):
                source = driver(net) if net else None
                if source is None:
                    return None
                if source[0] == "PIN":
                    return source[1]
                master = components[source[0]]["master"]
                if master.startswith("ICG"):
                    net = net_of.get((source[0], "CLK"))
                elif master.startswith(TRACE_CELLS):
                    net = net_of.get((source[0], "A"))
                else:
                    return None
            return None

        def source_flop(net):
            for _ in range(16):
                source = driver(net) if net else None
                if source is None or source[0] == "PIN":
                    return None
                master = components[source[0]]["master"]
                if "CLK" in self.masters[master]["pins"]:
                    return source[0]
                if not master.startswith(TRACE_CELLS):
                    return None
                net = net_of.get((source[0], "A"))
            return None

        for end in ends:
            if end is None:
                continue
            source = source_flop(net_of.get((end, "D")))
            if source and clock_root(source) != clock_root(end):
                self.fail("chain ends on %s, the first stage of a synchronizer" % end)

        # scan_en through a buffer tree
        enable = self.design["pins"].get("scan_en")
        if enable is None:
            self.fail("no scan_en port")
            return
        stack = [enable["net"]]
        reached = 0
        widest = 0
        while stack:
            net = stack.pop()
            loads = [(owner, pin) for owner, pin in pins_by_net[net] if owner != "PIN" and direction(owner, pin) == "INPUT"]
            widest = max(widest, len(loads))
            for owner, pin in loads:
                master = components[owner]["master"]
                if master.startswith(TRACE_CELLS) and len(self.masters[master]["pins"]) <= 4:
                    for out_pin, out_direction in self.masters[master]["pins"].items():
                        if out_direction == "OUTPUT" and (owner, out_pin) in net_of:
                            stack.append(net_of[(owner, out_pin)])
                elif pin == "SE":
                    reached += 1
        self.figures.append("scan_en_widest_fanout %d" % widest)
        if widest > MAX_FANOUT:
            self.fail("a scan_en net drives %d pins, more than %d: no buffer tree" % (widest, MAX_FANOUT))
        if reached < len(scan_flops):
            self.fail("scan_en reaches %d of %d scan flops" % (reached, len(scan_flops)))


def check_pipe(checker, band):
    design = checker.design
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    height = die_y1 - die_y0
    checker.utilization(band)

    # context macros stacked against the outer (west) edge at mid height, mirrored
    x0, y0, x1, y1 = checker.core()
    rams = checker.instances(lambda master: master == "fakeram_256x64")
    if len(rams) != 2:
        checker.fail("%d context macros, not two" % len(rams))
    boxes = []
    for name in rams:
        component = design["components"][name]
        if component["orient"] != "FN":
            checker.fail("context macro %s is %s, not mirrored (MY)" % (name, component["orient"]))
        box = checker.box(name)
        boxes.append(box)
        if abs(box[0] - x0) > 1e-3:
            checker.fail("context macro %s stands %.3f um off the outer edge" % (name, box[0] - x0))
    if len(boxes) == 2:
        low, high = sorted(boxes, key=lambda box: box[1])
        if low[3] > high[1] + 1e-6:
            checker.fail("context macros overlap")
        middle = (low[1] + high[3]) / 2
        if abs(middle - (y0 + y1) / 2) > 3.0:
            checker.fail("context macros centred %.2f um from mid height" % (middle - (y0 + y1) / 2))
    checker.keep_outs(design["blockages"], "a placement blockage")

    # pins on the east edge on M4 and M6, input stream south, output stream north
    positions = checker.pin_positions()
    groups = {"in": [], "out": [], "middle": []}
    for name, (layer, x, y) in positions.items():
        if abs(x - die_x1) > 0.5:
            checker.fail("pin %s is not on the east (spine-facing) edge" % name)
        if layer not in ("M4", "M6"):
            checker.fail("pin %s is on %s, not M4 or M6" % (name, layer))
        key = "in" if name.startswith("in_") else "out" if name.startswith("out_") else "middle"
        groups[key].append(y)
    if all(groups.values()):
        if not (max(groups["in"]) < min(groups["middle"]) and max(groups["middle"]) < min(groups["out"])):
            checker.fail("pin groups are not ordered input stream, middle, output stream from south to north")
    if "clk" in positions and abs(positions["clk"][2] - height / 2) > 5.0:
        checker.fail("clk is %.1f um from mid edge" % (positions["clk"][2] - height / 2))
    checker.routing_layers("M6")
    checker.scan_chains(int(checker.settings.get("SCAN_CHAINS", "4")))


def check_top(checker):
    design = checker.design
    settings = checker.settings
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    strip = float(settings["FLOORPLAN_EDGE_STRIP"])
    spine = float(settings["FLOORPLAN_SPINE"])
    margin = float(settings["FLOORPLAN_END_MARGIN"])
    channel = float(settings["FLOORPLAN_CHANNEL"])
    checker.utilization(None)

    pipes = checker.instances(lambda master: master == "pie_pipe")
    if len(pipes) != 8:
        checker.fail("%d partitions, not eight" % len(pipes))
        return
    columns = {"rx": [], "tx": []}
    for name in pipes:
        component = design["components"][name]
        box = checker.box(name)
        match = re.search(r"(rx|tx)(\d)$", name)
        if not match:
            checker.fail("partition %s has no direction in its name" % name)
            continue
        side = match.group(1)
        columns[side].append(box)
        expected = "N" if side == "rx" else "FN"
        if component["orient"] != expected:
            checker.fail("partition %s is %s, not %s" % (name, component["orient"], expected))
        if abs(box[1] / GRID_Y - round(box[1] / GRID_Y)) > 1e-4:
            checker.fail("partition %s lower edge %.3f is off the %.3f um grid" % (name, box[1], GRID_Y))
        if abs(box[0] / GRID_X - round(box[0] / GRID_X)) > 1e-4:
            checker.fail("partition %s left edge %.3f is off the %.3f um grid" % (name, box[0], GRID_X))
        if side == "rx" and box[0] > (die_x0 + die_x1) / 2 or side == "tx" and box[0] < (die_x0 + die_x1) / 2:
            checker.fail("partition %s is in the wrong column" % name)

    # channels: no wider than 10 um, no cells; passages are the channels and end margins
    passages = []
    for side, boxes in columns.items():
        boxes.sort(key=lambda box: box[1])
        if boxes:
            passages.append((die_y0, boxes[0][1]))
            passages.append((boxes[-1][3], die_y1))
        for low, high in zip(boxes, boxes[1:]):
            width = high[1] - low[3]
            if width > MAX_CHANNEL or width <= 0:
                checker.fail("channel of %.3f um between rows in the %s column" % (width, side))
            passages.append((low[3], high[1]))
            checker.keep_outs([(low[0], low[3], low[2], high[1])], "a channel")

    # key tables back to back in the spine within row 2, clear of every passage
    tables = checker.instances(lambda master: master == "fakeram_256x128")
    west_edge = die_x0 + strip + (columns["rx"][0][2] - columns["rx"][0][0] if columns["rx"] else 0)
    row_2 = sorted(columns["rx"], key=lambda box: box[1])[1] if len(columns["rx"]) > 1 else None
    for name in checker.instances(checker.is_macro):
        box = checker.box(name)
        for low, high in passages:
            if box[1] < high - 1e-6 and low < box[3] - 1e-6:
                checker.fail("macro %s overlaps the passage %.3f to %.3f" % (name, low, high))
    for name in tables:
        component = design["components"][name]
        box = checker.box(name)
        expected = "N" if "rx" in name else "FN"
        if component["orient"] != expected:
            checker.fail("key table %s is %s, not %s" % (name, component["orient"], expected))
        if not (west_edge <= box[0] and box[2] <= west_edge + spine):
            checker.fail("key table %s lies outside the spine" % name)
        if row_2 and not (row_2[1] <= box[1] and box[3] <= row_2[3]):
            checker.fail("key table %s lies outside the span of row 2" % name)
    # back to back: four sites and the rounding of the width to the site step between them, which
    # keep one's supply pins clear of the other
    if len(tables) == 2:
        first, second = (checker.box(name) for name in tables)
        gap = max(first[0], second[0]) - min(first[2], second[2])
        if gap < -1e-6 or gap >= 5 * 0.054:
            checker.fail("key tables do not stand back to back (%.3f um apart)" % gap)

    # pins: trn_ west, dma_ east, apb_, resets, scan and test south, clk west at mid height
    positions = checker.pin_positions()
    height = die_y1 - die_y0
    south = re.compile(r"^(apb_|pclk$|presetn$|rst_n$|scan_|test_mode$)")
    for name, (layer, x, y) in positions.items():
        if name.startswith("trn_") or name == "clk":
            if abs(x - die_x0) > 0.5:
                checker.fail("pin %s is not on the west edge" % name)
        elif name.startswith("dma_"):
            if abs(x - die_x1) > 0.5:
                checker.fail("pin %s is not on the east edge" % name)
        elif south.match(name):
            if abs(y - die_y0) > 0.5:
                checker.fail("pin %s is not on the south edge" % name)
        else:
            checker.fail("pin %s has no edge assigned" % name)
    if "clk" in positions and abs(positions["clk"][2] - height / 2) > 5.0:
        checker.fail("clk is %.1f um from mid height" % (positions["clk"][2] - height / 2))

    # each stream's pins gather at the mouth of its passage
    pitch = (height - 2 * margin + channel) / 4
    mouths = [margin / 2] + [margin + k * pitch - channel / 2 for k in (1, 2, 3)] + [height - margin / 2]
    for name, (layer, x, y) in positions.items():
        match = re.match(r"(trn|dma)_(rx|tx)(\d)_", name)
        if not match:
            continue
        row = int(match.group(3))
        incoming = (match.group(1), match.group(2)) in (("trn", "rx"), ("dma", "tx"))
        mouth = mouths[row] if incoming else mouths[row + 1]
        if abs(y - mouth) > 45.0:
            checker.fail("pin %s lies %.1f um from the mouth of its passage" % (name, y - mouth))
    checker.routing_layers("M7")
    checker.scan_chains(len([name for name in design["pins"] if name.startswith("scan_in[")]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["pie_pipe", "pie_top"])
    parser.add_argument("def_file")
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--utilization-band", nargs=2, type=float, default=[53.0, 59.0],
                        help="partition utilization in percent, around the target of 56")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += sorted(glob.glob(os.path.join(platform, "fakeram_256x*.lef"))) + args.lef
    for path in [args.def_file, args.config] + lefs:
        if not os.path.isfile(path):
            print("check_floorplan: cannot read %s" % path)
            return 1

    checker = Checker(parse_def(args.def_file), parse_lef(lefs), parse_config(args.config))
    if checker.master_known():
        if args.level == "pie_pipe":
            check_pipe(checker, args.utilization_band)
        else:
            check_top(checker)
    for figure in checker.figures:
        print("figure %s" % figure)
    for violation in checker.violations:
        print("violation: %s" % violation)
    print("check_floorplan %s: %s, %d violations" % (args.level, "pass" if not checker.violations else "FAIL",
                                                   len(checker.violations)))
    return 1 if checker.violations else 0


if __name__ == "__main__":
    sys.exit(main())
