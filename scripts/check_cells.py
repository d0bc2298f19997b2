#!/usr/bin/env python3

import argparse
import os
import re
import sys

import netlist
from scan_flush import platform_lefs

SLVT_LIMIT = 32.0
GATED_LIMIT = 90.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(SDF|DFF)")
THROUGH = re.compile(r"^(BUF|HB\d|INV|CKINV)")
PARTITION = "pie_pipe"
PARTITIONS = 8


def clock_source(graph, net):
    # the clock gate or port behind a clock pin, through buffers and inverters
    for _ in range(64):
        driver = graph.driver.get(net)
        if driver is None:
            return "open"
        owner, pin = driver
        if owner == "PORT":
            return "port " + pin
        master = graph.master[owner]
        if master.startswith("ICG"):
            return "gate"
        if not THROUGH.match(master):
            return "cell " + master
        net = graph.net_of.get((owner, "A"))
        if net is None:
            return "open"
    return "loop"


def count(path, directions):
    modules = netlist.read(path)
    if len(modules) != 1:
        raise netlist.NetlistError("%s holds %d modules, not one" % (path, len(modules)))
    module = next(iter(modules.values()))
    graph = netlist.Graph(module, directions)
    figures = {"name": module.name, "cells": 0, "slvt": 0, "flops": 0, "gated": 0, "partitions": {}, "open": []}
    for master, name, _ in module.instances:
        if master == PARTITION:
            figures["partitions"][name] = clock_source(graph, graph.net_of.get((name, "clk")))
            continue
        if PHYSICAL.match(master) or master.startswith("fakeram"):
            continue
        if not master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_SRAM")):
            raise netlist.NetlistError("%s: cell %s of unknown threshold voltage (%s)" % (path, name, master))
        figures["cells"] += 1
        if master.endswith("_SL"):
            figures["slvt"] += 1
        if FLOP.match(master):
            figures["flops"] += 1
            source = clock_source(graph, graph.net_of.get((name, "CLK")))
            if source == "gate":
                figures["gated"] += 1
            elif not source.startswith("port"):
                figures["open"].append("%s (%s)" % (name, source))
    return figures


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description="SLVT share of cells and share of flops behind a clock gate")
    parser.add_argument("--partition", help="netlist or placed DEF of pie_pipe")
    parser.add_argument("--top", help="netlist or placed DEF of pie_top, with the partitions as blocks")
    args = parser.parse_args()
    if not args.partition:
        print("check_cells: the partition's netlist is needed")
        return 1

    failures = []
    try:
        for path in [args.partition] + ([args.top] if args.top else []):
            if not os.path.isfile(path):
                raise OSError("cannot read %s" % path)
        directions = netlist.lef_directions(platform_lefs())
        directions[PARTITION] = {}
        pipe = count(args.partition, directions)
        if args.top:
            partition_module = next(iter(netlist.read(args.partition).values()))
            directions[PARTITION] = netlist.module_directions(partition_module)
            top = count(args.top, directions)
    except (netlist.NetlistError, OSError, ValueError, IndexError) as error:
        print("check_cells: %s" % error)
        print("check_cells: FAIL")
        return 1

    levels = [pipe] + ([top] if args.top else [])
    for level in levels:
        if level["cells"] == 0 or level["flops"] == 0:
            failures.append("%s has no cells or no flops" % level["name"])
        for item in level["open"][:3]:
            failures.append("%s: flop clock from neither a gate nor a port: %s" % (level["name"], item))
        print("%s: %d cells, %d SLVT (%.1f%%), %d flops, %d behind a clock gate (%.1f%%)" % (
            level["name"], level["cells"], level["slvt"], percent(level["slvt"], level["cells"]),
            level["flops"], level["gated"], percent(level["gated"], level["flops"])))

    if args.top:
        partitions = top["partitions"]
        if len(partitions) != PARTITIONS:
            failures.append("the top holds %d partitions, not %d" % (len(partitions), PARTITIONS))
        gated_partitions = [name for name, source in partitions.items() if source == "gate"]
        for name, source in sorted(partitions.items()):
            print("%s clk from %s" % (name, source))
        cells = PARTITIONS * pipe["cells"] + top["cells"]
        slvt = PARTITIONS * pipe["slvt"] + top["slvt"]
        flops = PARTITIONS * pipe["flops"] + top["flops"]
        gated = (len(gated_partitions) * pipe["flops"] + (PARTITIONS - len(gated_partitions)) * pipe["gated"]
                 + top["gated"])
        scope = "chip (%d x %s + %s)" % (PARTITIONS, pipe["name"], top["name"])
    else:
        cells, slvt, flops, gated = pipe["cells"], pipe["slvt"], pipe["flops"], pipe["gated"]
        scope = pipe["name"]

    slvt_pct = percent(slvt, cells)
    gated_pct = percent(gated, flops)
    print("figure slvt_pct %.2f" % slvt_pct)
    print("figure gated_flops_pct %.2f" % gated_pct)
    if slvt_pct > SLVT_LIMIT:
        failures.append("%s: SLVT is %.2f%% of %d cells, above %g%%" % (scope, slvt_pct, cells, SLVT_LIMIT))
    if gated_pct < GATED_LIMIT:
        failures.append("%s: %.2f%% of %d flops are behind a clock gate, below %g%%" % (
            scope, gated_pct, flops, GATED_LIMIT))
    for failure in failures:
        print("violation: %s" % failure)
    print("check_cells %s: %s" % (scope, "FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
