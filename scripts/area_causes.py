#!/usr/bin/env python3
"""Added cells of the routed top, counted by origin, place and cause."""

import argparse
import collections
import csv
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist
from scan_flush import platform_lefs

ORIGINS = [
    ("hold, placement to routing", r"^hold\d"),
    ("hold, sign-off reading", r"^hold_signoff_"),
    ("hold, routed check", r"^hold_routed_"),
    ("setup repair", r"^rebuffer\d"),
    ("design repair, slew", r"^load_slew\d"),
    ("design repair, wire length", r"^max_length\d"),
    ("design repair, capacitance", r"^max_cap\d"),
    ("design repair, fan-out", r"^(fanout|split)\d"),
    ("routed slew repair", r"^slew_eco_"),
    ("rebuilt logic", r"^remap\d"),
    ("input port buffers", r"^input\d"),
    ("output port buffers", r"^output\d"),
    ("clock tree", r"^(clkbuf_|clkload|clkskew_)"),
    ("taps and end caps", r"^(TAP_|PHY_EDGE)"),
    ("fill and decap", r"^(FILLER|DECAP)"),
]
ORIGIN_PATTERNS = [(name, re.compile(pattern)) for name, pattern in ORIGINS]
ADDED = [name for name, _ in ORIGINS[:13]]
REPAIR = ["design repair, slew", "design repair, wire length", "design repair, capacitance",
          "design repair, fan-out", "setup repair", "routed slew repair"]
STAGES = [("global place", "pie_top/place/3_3_place_gp.def"),
          ("placed", "pie_top/place/3_place.def"),
          ("clock tree", "pie_top/place/4_cts.def"),
          ("global route", "pie_top/place/5_1_grt.def"),
          ("routed", "pie_top/place/5_route.def"),
          ("final", "eco/pie_top/final/pie_top.def")]
PARTITION = re.compile(r"^u_(rx|tx)\d$")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


class InputError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise InputError("%s is missing" % path)
    return path


def origin(name, master):
    if master.startswith("pie_pipe") or master.startswith("fakeram"):
        return "macro"
    for label, pattern in ORIGIN_PATTERNS:
        if pattern.match(name):
            return label
    return "synthesized logic"


def logic_kind(master):
    if master.startswith(("DFF", "SDF")):
        return "flip-flops"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith("INV"):
        return "inverters"
    if master.startswith(("BUF", "HB")):
        return "buffers"
    if master.startswith(("TIE",)):
        return "tie cells"
    return "other gates"


def read_def(path, with_nets=True):
    cells = {}
    ports = {}
    nets = {}
    section = None
    item = None
    with open(need(path)) as stream:
        for line in stream:
            head = line.lstrip()
            if line.startswith("COMPONENTS"):
                section = "cells"
                continue
            if line.startswith("PINS"):
                section = "pins"
                continue
            if line.startswith("NETS"):
                if not with_nets:
                    break
                section = "nets"
                continue
            if line.startswith("END "):
                if section == "cells" and not with_nets:
                    break
                section = None
                continue
            if section == "cells" and head.startswith("- "):
                words = head.split()
                name = words[1].replace("\\", "")
                x = y = 0
                if "(" in words:
                    at = words.index("(")
                    x, y = int(words[at + 1]), int(words[at + 2])
                cells[name] = (words[2], x, y)
            elif section == "pins":
                words = head.split()
                if head.startswith("- "):
                    item = words[1].replace("\\", "")
                    ports[item] = ["INPUT", 0, 0]
                if "DIRECTION" in words:
                    ports[item][0] = words[words.index("DIRECTION") + 1]
                if "PLACED" in words or "FIXED" in words:
                    at = words.index("(")
                    ports[item][1:] = [int(words[at + 1]), int(words[at + 2])]
            elif section == "nets":
                if head.startswith("- "):
                    item = {"pins": [], "wire": collections.Counter(), "box": None}
                    name = head.split()[1].replace("\\", "")
                    nets[name] = item
                    routing = False
                    head = head[len(name) + 2:]
                words = head.split()
                if not words:
                    continue
                if words[0] in ("+", "NEW") and len(words) > 2 and words[1] in ("ROUTED", "FIXED", "COVER"):
                    words = words[1:]
                if words[0] in ("ROUTED", "FIXED", "COVER", "NEW"):
                    routing = True
                    layer = words[1]
                    points = POINT.findall(head)
                    last = None
                    for x, y in points:
                        if last is not None:
                            x = last[0] if x == "*" else int(x)
                            y = last[1] if y == "*" else int(y)
                            item["wire"][layer] += abs(x - last[0]) + abs(y - last[1])
                        else:
                            x, y = int(x), int(y)
                        last = (x, y)
                        box = item["box"] or [x, y, x, y]
                        item["box"] = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
                    continue
                if not routing:
                    for inst, pin in POINT.findall(head):
                        item["pins"].append((inst.replace("\\", ""), pin))
    if not cells:
        raise InputError("%s has no COMPONENTS section" % path)
    return cells, ports, nets


class Layout:
    def __init__(self, path, directions):
        self.cells, self.ports, self.nets = read_def(path)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pin_net = {}
        for name, net in self.nets.items():
            for inst, pin in net["pins"]:
                if inst == "PIN":
                    if self.ports.get(pin, ["INPUT"])[0] == "INPUT":
                        self.driver[name] = ("PORT", pin)
                    else:
                        self.loads[name].append(("PORT", pin))
                    continue
                self.pin_net[(inst, pin)] = name
                master = self.cells[inst][0]
                kind = directions.get(master, {}).get(pin, "INPUT")
                if kind == "OUTPUT":
                    self.driver[name] = (inst, pin)
                else:
                    self.loads[name].append((inst, pin))

    def master(self, inst):
        return self.cells[inst][0] if inst != "PORT" else "PORT"

    def origin(self, inst):
        return origin(inst, self.master(inst)) if inst != "PORT" else "port"

    def input_net(self, inst):
        for pin in ("A", "D"):
            if (inst, pin) in self.pin_net:
                return self.pin_net[(inst, pin)]
        return None

    def output_net(self, inst):
        return self.pin_net.get((inst, "Y"))

    def location(self, inst, pin):
        if inst == "PORT":
            return self.ports[pin][1:]
        return self.cells[inst][1:]


def is_buffer(layout, inst):
    if inst == "PORT":
        return False
    master = layout.master(inst)
    return master.startswith(("BUF", "HB")) and layout.origin(inst) != "clock tree"


def is_flop(layout, inst):
    return inst != "PORT" and layout.master(inst).startswith(("DFF", "SDF"))


def place(inst, pin=None):
    """Block of the design that an instance or port belongs to."""
    if inst == "PORT":
        if pin.startswith(("apb_", "pclk", "presetn")):
            return "apb port"
        if pin.startswith("scan_"):
            return "scan port"
        return "stream port"
    if PARTITION.match(inst):
        return "partition"
    found = re.match(r"g_pipe\[\d\]\.(u_in_slice|u_out_slice|u_root_gate)", inst)
    if found:
        return found.group(1)[2:]
    found = re.match(r"(u_\w+?)(_reset)?\.", inst)
    if found:
        return found.group(1)[2:] + (" reset" if found.group(2) else "")
    return "top"


# origin counts

def stage_counts(build):
    table = collections.OrderedDict()
    names = {}
    for stage, relative in STAGES:
        cells, _, _ = read_def(os.path.join(build, relative), with_nets=False)
        counts = collections.Counter()
        for name, (master, _, _) in cells.items():
            label = origin(name, master)
            counts[label] += 1
            if label == "synthesized logic":
                counts["  " + logic_kind(master)] += 1
        table[stage] = counts
        names[stage] = {name for name, (master, _, _) in cells.items() if origin(name, master) in ADDED}
    return table, names


def print_table(title, header, rows, widths=None):
    print()
    print(title)
    widths = widths or [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    line = "  ".join("=" * width for width in widths)
    print(line)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(line)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(line)


def report_origins(table, names):
    stages = list(table)
    labels = [label for label, _ in ORIGINS[:-2]] + ["synthesized logic", "  flip-flops", "  inverters",
                                                       "  clock gates", "  buffers", "  tie cells", "  other gates"]
    rows = []
    for label in labels:
        rows.append([label] + ["{:,}".format(table[stage][label]) for stage in stages])
    placed = [sum(table[stage][label] for label in ADDED + ["synthesized logic"]) for stage in stages]
    rows.append(["placed cells"] + ["{:,}".format(value) for value in placed])
    rows.append(["taps and end caps"] + ["{:,}".format(table[stage]["taps and end caps"]) for stage in stages])
    print_table("Cells by origin and stage (instance-name prefix; fill and macros left out)",
                ["origin"] + stages, rows)

    rows = []
    for before, after in zip(stages, stages[1:]):
        added = names[after] - names[before]
        removed = names[before] - names[after]
        for label in ADDED:
            new = sum(1 for name in added if origin(name, "") == label)
            gone = sum(1 for name in removed if origin(name, "") == label)
            if new or gone:
                rows.append([after, label, "{:,}".format(new), "{:,}".format(gone)])
    print_table("Added cells that each stage inserted and removed (by name, stage DEF to stage DEF)",
                ["stage", "origin", "inserted", "removed"], rows)


# hold cells

def hold_chains(layout):
    """Each hold cell with the endpoint pins that it feeds and the start of its chain."""
    result = {}
    for inst, (master, _, _) in layout.cells.items():
        if not layout.origin(inst).startswith("hold"):
            continue
        ends = []
        stack = [layout.output_net(inst)]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in layout.loads.get(net, []):
                if load != "PORT" and layout.origin(load).startswith("hold"):
                    stack.append(layout.output_net(load))
                else:
                    ends.append((load, pin))
        head = inst
        while True:
            driver = layout.driver.get(layout.input_net(head))
            if driver is None or driver[0] == "PORT" or not layout.origin(driver[0]).startswith("hold"):
                break
            head = driver[0]
        result[inst] = (ends, head, driver)
    return result


def fan_in(layout, net, limit=400):
    """Start points (flip-flops, ports, partition and macro pins) of a net's cone."""
    starts = set()
    stack = [net]
    seen = set()
    while stack and len(seen) < limit:
        net = stack.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        driver = layout.driver.get(net)
        if driver is None:
            continue
        inst, pin = driver
        if inst == "PORT":
            starts.add(("PORT", pin))
        elif is_flop(layout, inst) or PARTITION.match(inst) or layout.master(inst).startswith("fakeram"):
            starts.add((inst, pin))
        else:
            for (other, other_pin), other_net in layout.pin_net_by_inst.get(inst, {}).items():
                if other_net != net:
                    stack.append(other_net)
    return starts


def fan_out(layout, inst, limit=200):
    """End points (flip-flop, partition and macro pins, output ports) behind a gate."""
    ends = set()
    stack = [inst]
    seen = set()
    while stack and len(seen) < limit:
        inst = stack.pop()
        if inst in seen:
            continue
        seen.add(inst)
        for pin in ("Y", "CON", "SN"):
            net = layout.pin_net.get((inst, pin))
            for load, load_pin in layout.loads.get(net, []):
                if load == "PORT" or is_flop(layout, load) or PARTITION.match(load) \
                        or layout.master(load).startswith(("fakeram", "ICG")):
                    ends.add((load, load_pin))
                else:
                    stack.append(load)
    return ends


def hold_group(layout, end, starts):
    inst, pin = end
    start_places = {place(start, start_pin) for start, start_pin in starts}
    if inst != "PORT" and not is_flop(layout, inst) and not PARTITION.match(inst) \
            and not layout.master(inst).startswith(("fakeram", "ICG")):
        behind = fan_out(layout, inst)
    else:
        behind = {end}
    end_places = {place(item, item_pin) for item, item_pin in behind}
    if all(item_pin == "SI" for _, item_pin in behind) or "scan port" in start_places and pin != "D":
        return "scan shift (SI pins)"
    if any("apb" in item for item in end_places | start_places):
        return "APB"
    if "in_slice" in end_places and "stream port" in start_places:
        return "input slices (port to register)"
    if "partition" in end_places:
        return "to partitions (register to pin)"
    if "partition" in start_places:
        return "from partitions (pin to register)"
    if any(layout.master(item).startswith("fakeram") for item, _ in behind if item != "PORT"):
        return "key table inputs"
    if any(item == "PORT" for item, _ in behind):
        return "output ports"
    return "the rest"


def hold_table(layout, chains):
    groups = collections.defaultdict(lambda: {"cells": 0, "ends": set(), "types": collections.Counter()})
    end_group = {}
    cell_group = {}
    cone = {}
    for inst, (ends, head, driver) in chains.items():
        net = layout.input_net(head)
        if net not in cone:
            cone[net] = fan_in(layout, net)
        label = None
        for end in ends:
            group = hold_group(layout, end, cone[net])
            end_group[end] = group
            label = label or group
        label = label or "the rest"
        cell_group[inst] = label
        record = groups[label]
        record["cells"] += 1
        record["types"][layout.master(inst).split("_")[0]] += 1
        record["ends"].update(ends)
    return groups, end_group, cell_group, cone


def report_hold(layout, chains, timing):
    groups, end_group, cell_group, cone = hold_table(layout, chains)
    order = ["input slices (port to register)", "to partitions (register to pin)", "from partitions (pin to register)",
             "key table inputs", "APB", "scan shift (SI pins)", "output ports", "the rest"]
    types = ["HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67"]
    for record in groups.values():
        record["types"]["other"] = sum(count for kind, count in record["types"].items() if kind not in types)
    types.append("other")
    rows = []
    for label in order:
        if label not in groups:
            continue
        record = groups[label]
        rows.append([label, "{:,}".format(record["cells"]), "{:,}".format(len(record["ends"]))]
                    + ["{:,}".format(record["types"][kind]) for kind in types])
    total = [sum(groups[label]["cells"] for label in groups), sum(len(groups[label]["ends"]) for label in groups)]
    rows.append(["all", "{:,}".format(total[0]), "{:,}".format(total[1])]
                + ["{:,}".format(sum(groups[label]["types"][kind] for label in groups)) for kind in types])
    print_table("Hold cells by endpoint group (final netlist; endpoint = first pin after the chain)",
                ["group", "cells", "endpoints"] + types, rows)

    # An input bit feeds spare_data and, through the entry multiplexer, out_data, so a
    # chain after the split serves one register and one ahead of it serves both.
    branches = collections.defaultdict(collections.Counter)
    position = collections.Counter()
    for inst, label in cell_group.items():
        if label != "input slices (port to register)":
            continue
        ends, head, _ = chains[inst]
        ports = sorted(pin for item, pin in cone[layout.input_net(head)] if item == "PORT")
        if len(set(ends)) > 1:
            where = "ahead of the split, shared"
        elif ".spare_data[" in ends[0][0]:
            where = "spare_data branch"
        else:
            where = "out_data branch (before or after the multiplexer)"
        position[where] += 1
        for port in ports:
            branches[port][where] += 1
    rows = [[where, "{:,}".format(count)] for where, count in position.most_common()]
    both = [port for port, record in branches.items()
            if record["spare_data branch"] and record["out_data branch (before or after the multiplexer)"]]
    rows.append(["input bits with hold cells", "{:,}".format(len(branches))])
    rows.append(["  with cells on both branches", "{:,}".format(len(both))])
    rows.append(["  cells on both branches of those bits",
                 "{:,}".format(sum(branches[port]["spare_data branch"]
                                   + branches[port]["out_data branch (before or after the multiplexer)"]
                                   for port in both))])
    print_table("Input slice hold cells by place on the input bit's net", ["place", "cells"], rows)

    if timing:
        report_hold_timing(timing, end_group)
    return end_group


def report_hold_timing(path, end_group):
    rows = list(csv.DictReader(open(need(path)), delimiter="\t"))
    by_group = collections.defaultdict(list)
    cells = collections.defaultdict(list)
    for row in rows:
        inst, _, pin = row["pin"].rpartition("/")
        end = (inst, pin) if inst else ("PORT", row["pin"])
        label = end_group.get(end, "the rest")
        by_group[label].append(row)
        for item in row["hold_cells"].split():
            name, master, delay = item.split(":")
            cells[master.split("_")[0]].append(float(delay))
    figures = [("reference or launch clock, early", "launch_early"),
               ("  same without the 5% derate", "launch_nominal"),
               ("endpoint clock, late", "capture_late"),
               ("  same without the 5% derate", "capture_nominal"),
               ("uncertainty", "uncertainty"),
               ("hold time", "hold_time"),
               ("clock reconvergence credit", "crpr"),
               ("data delay needed", "needed"),
               ("  of it from the two derates", "ocv"),
               ("hold cell delay on the path", "hold_delay"),
               ("slack", "slack")]
    order = [label for label in ["input slices (port to register)", "to partitions (register to pin)",
                                 "from partitions (pin to register)", "key table inputs", "APB", "scan shift (SI pins)",
                                 "output ports", "the rest"] if label in by_group]
    table = []
    for text, key in figures:
        line = [text]
        for label in order:
            values = []
            for row in by_group[label]:
                if key == "launch_nominal":
                    values.append(float(row["launch_early"]) / 0.95)
                elif key == "capture_nominal":
                    values.append(float(row["capture_late"]) / 1.05)
                elif key == "ocv":
                    values.append(float(row["launch_early"]) * (1 / 0.95 - 1) + float(row["capture_late"]) * (1 - 1 / 1.05))
                else:
                    values.append(float(row[key]))
            line.append("%.1f" % statistics.mean(values))
        table.append(line)
    table.append(["endpoints timed"] + [str(len(by_group[label])) for label in order])
    print_table("Hold at the fast corner as sign-off times it, mean over the endpoints of each group (ps)",
                ["figure"] + order, table)
    rows = [[master, "{:,}".format(len(values)), "%.1f" % min(values), "%.1f" % statistics.mean(values),
             "%.1f" % max(values)] for master, values in sorted(cells.items())]
    print_table("Hold cell delay at the fast corner on the timed paths (ps)",
                ["cell", "on paths", "least", "mean", "most"], rows)


# repair buffers

def tree(layout, net):
    """Loads behind a net through buffers, with the nets of the buffer tree."""
    sinks = []
    nets = [net]
    for load, pin in layout.loads.get(net, []):
        if is_buffer(layout, load):
            inner_sinks, inner_nets = tree(layout, layout.output_net(load))
            sinks += inner_sinks
            nets += inner_nets
        else:
            sinks.append((load, pin))
    return sinks, nets


def root_of(layout, net):
    while True:
        driver = layout.driver.get(net)
        if driver is None:
            return None, net
        inst, pin = driver
        if inst == "PORT":
            return driver, net
        if is_buffer(layout, inst):
            net = layout.input_net(inst)
            continue
        return driver, net


def net_class(layout, driver, sinks, net):
    inst, pin = driver if driver else ("PORT", "?")
    if inst != "PORT" and layout.master(inst).startswith("INV"):
        behind = layout.driver.get(layout.input_net(inst))
        if behind and is_flop(layout, behind[0]):
            inst, pin = behind
    start = place(inst, pin)
    ends = collections.Counter(place(load, load_pin) for load, load_pin in sinks)
    if inst == "PORT" and pin in ("scan_en", "test_mode"):
        return "scan enable and test mode"
    if len(sinks) >= 32:
        starts = {place(item, item_pin) for item, item_pin in fan_in(layout, net, 60)}
        if starts & {"in_slice", "out_slice", "stream port"}:
            return "slice load enables"
        return "other fan-out over 32"
    if start == "key_table" or (inst != "PORT" and layout.master(inst).startswith("fakeram")):
        return "key table read data"
    if start in ("fanout_rx", "fanout_tx"):
        return "descriptor fan-out"
    if start == "stream port":
        return "port to slice"
    if start == "in_slice" and ends["partition"]:
        return "slice to partition pin"
    if start == "partition":
        return "partition pin to slice"
    if start == "out_slice" and ends["stream port"]:
        return "slice to port"
    if start in ("in_slice", "out_slice") or ends["in_slice"] + ends["out_slice"]:
        return "slice logic"
    return "the rest"


def report_repair(layout, inserted_by):
    per_root = {}
    counts = collections.defaultdict(collections.Counter)
    for inst in layout.cells:
        label = layout.origin(inst)
        if label not in REPAIR:
            continue
        driver, net = root_of(layout, layout.input_net(inst))
        if net not in per_root:
            sinks, nets = tree(layout, net)
            per_root[net] = (driver, sinks, nets, net_class(layout, driver, sinks, net))
        klass = per_root[net][3]
        step = inserted_by.get(inst, "?")
        counts[klass][label] += 1
        counts[klass]["step " + step] += 1
    order = ["port to slice", "slice to partition pin", "partition pin to slice", "slice to port",
             "slice load enables", "scan enable and test mode", "other fan-out over 32",
             "descriptor fan-out", "key table read data", "slice logic", "the rest"]
    columns = REPAIR
    steps = [stage for stage, _ in STAGES if any(counts[klass]["step " + stage] for klass in counts)]
    rows = []
    for klass in order:
        if klass not in counts:
            continue
        record = counts[klass]
        roots = [item for item in per_root.values() if item[3] == klass]
        rows.append([klass, "{:,}".format(len(roots))] + ["{:,}".format(record[label]) for label in columns]
                    + ["{:,}".format(sum(record[label] for label in columns))])
    rows.append(["all", "{:,}".format(len(per_root))]
                + ["{:,}".format(sum(counts[k][label] for k in counts)) for label in columns]
                + ["{:,}".format(sum(counts[k][label] for k in counts for label in columns))])
    print_table("Repair buffers of the final layout by net class and origin (nets = nets before buffering)",
                ["net class", "nets"] + [label.replace("design repair, ", "design ") for label in columns] + ["all"], rows)

    rows = []
    for klass in order:
        if klass not in counts:
            continue
        rows.append([klass] + ["{:,}".format(counts[klass]["step " + step]) for step in steps])
    print_table("Repair buffers by net class and the stage whose DEF first holds them",
                ["net class"] + steps, rows)

    layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
    rows = []
    for klass in order:
        roots = [item for item in per_root.values() if item[3] == klass]
        if not roots:
            continue
        spans = []
        routed = []
        wire = collections.Counter()
        fanout = []
        for driver, sinks, nets, _ in roots:
            length = collections.Counter()
            boxes = []
            for net in nets:
                length.update(layout.nets[net]["wire"])
                if layout.nets[net]["box"]:
                    boxes.append(layout.nets[net]["box"])
            if boxes:
                spans.append((max(box[2] for box in boxes) - min(box[0] for box in boxes)
                              + max(box[3] for box in boxes) - min(box[1] for box in boxes)) / 1000)
            routed.append(sum(length.values()) / 1000)
            wire.update(length)
            fanout.append(len(sinks))
        total = sum(wire.values()) or 1
        rows.append([klass, "%.0f" % statistics.mean(fanout), "%.1f" % statistics.mean(spans),
                     "%.1f" % statistics.mean(routed)] + ["%.0f" % (100.0 * wire[layer] / total) for layer in layers])
    print_table("Nets with repair buffers, mean over the nets of a class: sinks, half perimeter of the routed wires' "
                "box (um), routed length of the buffered net (um), and share of it on each layer (%)",
                ["net class", "sinks", "extent", "routed"] + layers, rows)
    return per_root


# inverters behind flip-flops

class Netlist:
    def __init__(self, master, pin_net, driver, loads):
        self.master = master
        self.pin_net = pin_net
        self.driver = driver
        self.loads = loads

    def buffer(self, inst):
        return inst != "PORT" and self.master[inst].startswith(("BUF", "HB")) and not inst.startswith("clk")

    def sinks(self, net):
        found = []
        for load, pin in self.loads.get(net, []):
            if self.buffer(load):
                found += self.sinks(self.pin_net[(load, "Y")])
            else:
                found.append((load, pin))
        return found

    def source(self, net):
        driver = self.driver.get(net)
        while driver and self.buffer(driver[0]):
            net = self.pin_net[(driver[0], "A")]
            driver = self.driver.get(net)
        return driver, net


def flop_outputs(view):
    counts = collections.Counter()
    inverters = set()
    for inst, master in view.master.items():
        if not master.startswith(("DFF", "SDF")):
            continue
        counts["flip-flops"] += 1
        net = view.pin_net.get((inst, "QN"), view.pin_net.get((inst, "Q")))
        loads = [load for load in view.sinks(net) if load[1] != "SI"] if net else []
        behind = [load for load, _ in loads if load != "PORT" and view.master[load].startswith("INV")]
        if not behind:
            counts["QN used without an inverter"] += 1
            continue
        counts["QN through an inverter"] += 1
        inverters.update(behind)
        if len(behind) < len(loads):
            counts["  QN also to other gates"] += 1
        kinds = set()
        for inverter in behind:
            for load, pin in view.sinks(view.pin_net[(inverter, "Y")]):
                if load == "PORT":
                    kinds.add("port")
                elif PARTITION.match(load):
                    kinds.add("partition pin")
                elif view.master[load].startswith(("DFF", "SDF")):
                    if pin == "D":
                        kinds.add("flip-flop")
                else:
                    kinds.add("logic")
        for kind in ("port", "partition pin", "flip-flop"):
            if kind in kinds:
                counts["  inverter drives a %s%s" % (kind, ", and logic" if "logic" in kinds else "")] += 1
                break
        else:
            counts["  inverter drives logic only"] += 1
            continue
        driver, d_net = view.source(view.pin_net.get((inst, "D")))
        if driver and driver[0] != "PORT" and not PARTITION.match(driver[0]) \
                and not view.master[driver[0]].startswith(("DFF", "SDF", "INV")) and len(view.sinks(d_net)) == 1:
            counts["    D from a gate of its own, which can take the inversion"] += 1
    counts["inverters behind flip-flops"] = len(inverters)
    return counts


def report_inverters(graph, layout):
    synth = flop_outputs(Netlist(graph.master, graph.net_of, graph.driver, graph.loads))
    final = flop_outputs(Netlist({inst: value[0] for inst, value in layout.cells.items()}, layout.pin_net,
                                 layout.driver, layout.loads))
    keys = ["flip-flops", "QN used without an inverter", "QN through an inverter", "  QN also to other gates"]
    for kind in ("port", "partition pin", "flip-flop"):
        keys += ["  inverter drives a %s" % kind, "  inverter drives a %s, and logic" % kind]
    keys += ["    D from a gate of its own, which can take the inversion", "  inverter drives logic only",
             "inverters behind flip-flops"]
    rows = [[key, "{:,}".format(synth[key]), "{:,}".format(final[key])] for key in keys]
    print_table("Flip-flops of the top by what their output drives (through buffers; scan inputs left out)",
                ["flip-flops", "synthesized", "final"], rows)


def report_setup(path):
    rows = list(csv.DictReader(open(need(path)), delimiter="\t"))
    worst = {}
    for row in rows:
        end = row["endpoint"]
        if end not in worst or float(row["slack_ps"]) < float(worst[end]["slack_ps"]):
            worst[end] = row
    groups = collections.defaultdict(list)
    every = collections.Counter()
    for row in rows:
        every[re.sub(r"\[\d+\]", "[*]", row["startpoint"])] += 1
    for row in worst.values():
        groups[re.sub(r"\[\d+\]", "[*]", row["startpoint"])].append(float(row["slack_ps"]))
    table = [[start, "{:,}".format(len(values)), "{:,}".format(every[start]), "%.0f" % min(values),
              "%.0f" % statistics.median(values)]
             for start, values in sorted(groups.items(), key=lambda item: -len(item[1]))]
    print_table("Setup ahead of the tree (input of setup repair after placement): failing endpoints by the "
                "start of their worst path", ["start point", "endpoints", "failing paths", "worst", "median"], table)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="build folder of a release")
    parser.add_argument("--endpoints", help="write the hold endpoints, one pin a line, for the timing script")
    parser.add_argument("--hold-timing", help="table written by scripts/hold_budget.tcl")
    parser.add_argument("--ideal-setup", help="table written by scripts/ideal_setup.tcl")
    args = parser.parse_args()
    try:
        return run(args)
    except (InputError, netlist.NetlistError, OSError) as error:
        print("area_causes: %s" % error, file=sys.stderr)
        return 1


def run(args):
    build = args.build
    for _, relative in STAGES:
        need(os.path.join(build, relative))
    synth_path = need(os.path.join(build, "pie_top", "synth", "pie_top.v"))
    views = os.path.join(build, "eco", "pie_pipe", "views", "pie_pipe.lef")
    if not os.path.isfile(views):
        views = need(os.path.join(build, "pie_pipe", "views", "pie_pipe.lef"))
    directions = netlist.lef_directions(platform_lefs() + [views])

    table, names = stage_counts(build)
    report_origins(table, names)

    inserted_by = {}
    stages = list(names)
    for stage in stages:
        for name in names[stage]:
            inserted_by.setdefault(name, stage)

    layout = Layout(os.path.join(build, STAGES[-1][1]), directions)
    layout.pin_net_by_inst = collections.defaultdict(dict)
    for key, net in layout.pin_net.items():
        layout.pin_net_by_inst[key[0]][key] = net

    chains = hold_chains(layout)
    end_group = report_hold(layout, chains, args.hold_timing)
    if args.endpoints:
        with open(args.endpoints, "w") as stream:
            for (inst, pin), group in sorted(end_group.items()):
                stream.write("%s\t%s\n" % (pin if inst == "PORT" else inst + "/" + pin, group))

    report_repair(layout, inserted_by)

    modules = netlist.parse(synth_path)
    graph = netlist.Graph(modules["pie_top"], directions)
    report_inverters(graph, layout)

    if args.ideal_setup:
        report_setup(args.ideal_setup)
    return 0


if __name__ == "__main__":
    sys.exit(main())
