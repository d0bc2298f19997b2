#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

import netlist
from xcheck import netlist_files, rtl_files

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BENCH = "pie_top_gates_tb"
PIPES = ["u_rx0", "u_rx1", "u_rx2", "u_rx3", "u_tx0", "u_tx1", "u_tx2", "u_tx3"]
UNITS = ["ingress", "tracker", "strip", "guard", "check", "insert", "egress", "context"]
WINDOWS = ["reset", "after_reset", "traffic", "after_traffic"]
IDLE_WINDOWS = ["after_reset", "after_traffic"]
MINIMUM_IDLE_CYCLES = 200
IDENTIFIER = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class GateError(Exception):
    pass


def reference(name):
    return name if IDENTIFIER.match(name) else "\\%s " % name


def rtl_gates(folder):
    # unit gate instances of the partition and the partition instances of the top, from the sources
    def read(name):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            raise GateError("cannot read %s" % path)
        with open(path) as handle:
            return re.sub(r"//[^\n]*", "", handle.read())

    pipes = re.findall(r"^\s*pie_pipe\s+(\w+)\s*\(", read("pie_top.sv"), re.M)
    gates = set(re.findall(r"^\s*pie_clock_gate\s+(u_gate_\w+)\s*\(", read("pie_pipe.sv"), re.M))
    cell = re.search(r"^\s*(ICG\w+)\s+u_icg\s*\(", read("pie_clock_gate.sv"), re.M)
    if cell is None:
        raise GateError("pie_clock_gate holds no u_icg cell")
    return pipes, {unit: ["u_gate_%s" % unit, "u_icg"] for unit in UNITS if "u_gate_%s" % unit in gates}


def netlist_gates(top, blocks):
    modules = netlist.parse(top)
    if "pie_top" not in modules:
        raise GateError("%s holds no module pie_top" % top)
    pipes = [name for master, name, _ in modules["pie_top"].instances if master == "pie_pipe"]
    partition = {}
    for path in blocks:
        partition.update(netlist.parse(path))
    if "pie_pipe" not in partition:
        raise GateError("no block netlist holds the module pie_pipe")
    cells = {name: (master, pins) for master, name, pins in partition["pie_pipe"].instances}
    found = {}
    for unit in UNITS:
        name = "u_gate_%s.u_icg" % unit
        if name in cells:
            master, pins = cells[name]
            if not master.startswith("ICG") or "GCLK" not in pins:
                raise GateError("%s is a %s without a GCLK pin" % (name, master))
            found[unit] = [name]
    return pipes, found


def write_gates(path, pipes, gates):
    names = ["%s.u_gate_%s" % (pipe, unit) for pipe in pipes for unit in UNITS]
    lines = ["localparam int GATE_COUNT = %d;" % len(names),
             "localparam int PIPE_COUNT = %d;" % len(pipes),
             "string gate_name [GATE_COUNT] = '{%s};" % ", ".join('"%s"' % name for name in names),
             "string pipe_name [PIPE_COUNT] = '{%s};" % ", ".join('"%s"' % pipe for pipe in pipes),
             "wire [GATE_COUNT-1:0] gate_clock;",
             "wire [PIPE_COUNT-1:0] pipe_clock;"]
    index = 0
    for pipe in pipes:
        for unit in UNITS:
            target = ".".join(["dut", pipe] + [reference(part) for part in gates[unit]])
            lines.append("assign gate_clock[%d] = %s.GCLK;" % (index, target))
            index += 1
    for number, pipe in enumerate(pipes):
        lines.append("assign pipe_clock[%d] = dut.%s.clk;" % (number, pipe))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def results(text):
    gates = {}
    for name, window, edges, unknown in re.findall(
            r"^GATES gate (\S+) window (\S+) edges (\d+) unknown (\d+)$", text, re.M):
        gates[(name, window)] = (int(edges), int(unknown))
    pipes = {}
    for name, window, edges, unknown in re.findall(
            r"^GATES pipe (\S+) window (\S+) clock (\d+) edges (\d+) unknown$", text, re.M):
        pipes[(name, window)] = (int(edges), int(unknown))
    windows = {window: int(cycles) for window, cycles in
               re.findall(r"^GATES window (\S+) done: (\d+) cycles$", text, re.M)}
    return gates, pipes, windows


def main():
    parser = argparse.ArgumentParser(description="edges at every unit clock gate of pie_top in idle cycles")
    parser.add_argument("--rtl", default=os.path.join(PROJECT, "rtl"), help="folder of the RTL")
    parser.add_argument("--netlist", help="netlist of pie_top; the RTL when left out")
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST",
                        help="netlist of pie_pipe")
    parser.add_argument("--models", help="cell models without delays, for a netlist")
    parser.add_argument("--simulate", required=True, help="simulator command with {files}, {top}, {args} and {work}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    label = "netlist" if args.netlist else "rtl"
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    try:
        if args.netlist:
            for path in [args.netlist, args.models or ""] + args.block:
                if not os.path.isfile(path):
                    raise OSError("cannot read %s" % (path or "the cell models"))
            if not args.block:
                raise GateError("no netlist of pie_pipe given (--block)")
            pipes, gates = netlist_gates(args.netlist, args.block)
            files = netlist_files(args.netlist, args.block, args.models, work)
            print("netlists: %s with %s" % (args.netlist, ", ".join(args.block)))
        else:
            pipes, gates = rtl_gates(args.rtl)
            files = rtl_files(args.rtl)
            print("rtl: %s" % os.path.abspath(args.rtl))
        if pipes != PIPES:
            raise GateError("pie_top holds the partitions %s, not %s" % (" ".join(pipes) or "none", " ".join(PIPES)))
        missing = [unit for unit in UNITS if unit not in gates]
        if missing:
            raise GateError("cannot find the output of the gate %s in pie_pipe" %
                            ", ".join("u_gate_%s.u_icg" % unit for unit in missing))
    except (GateError, OSError, netlist.NetlistError, ValueError, IndexError) as error:
        print("unit_gates: %s" % error)
        print("unit_gates %s: FAIL" % label)
        return 1

    write_gates(os.path.join(work, "gates.svh"), pipes, gates)
    files.append(os.path.join(PROJECT, "tests", "gates", BENCH + ".sv"))
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("+incdir+%s\n" % work + "\n".join(files) + "\n")

    command = args.simulate.format(files=file_list, top=BENCH, args="", work=work) + " --seed %d" % args.seed
    log = os.path.join(work, "gates.log")
    print("simulating: %s" % command)
    started = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print("unit_gates: the simulation ran past %d s" % args.timeout)
        print("unit_gates %s: FAIL" % label)
        return 1
    seconds = time.time() - started
    with open(log) as handle:
        text = handle.read()

    for line in re.findall(r"^GATES (?:reset|before|traffic|window \S+:|FAIL).*$", text, re.M):
        print(line)
    found, clocks, windows = results(text)
    problems = []
    running = {}
    for window in WINDOWS:
        if window not in windows:
            problems.append("the simulation did not reach the end of the window %s" % window)
    reached = [window for window in WINDOWS if window in windows]
    for window in IDLE_WINDOWS:
        if window in windows and windows[window] < MINIMUM_IDLE_CYCLES:
            problems.append("the idle window %s has %d cycles, fewer than %d" % (
                window, windows[window], MINIMUM_IDLE_CYCLES))
    print("%-22s %s" % ("edges in window", " ".join("%13s" % window for window in reached)))
    print("%-22s %s" % ("cycles", " ".join("%13d" % windows[window] for window in reached)))

    # partition clocks run in every window, unit gates run in reset and stay shut when idle
    def figures(name, table, kind):
        shown = []
        for window in reached:
            edges, unknown = table.get((name, window), (None, None))
            if edges is None:
                problems.append("no figure for the %s %s in window %s" % (kind, name, window))
                shown.append("none")
                continue
            shown.append("%d" % edges)
            cycles = windows[window]
            if unknown:
                problems.append("%s: output unknown in %d cycles of %s" % (name, unknown, window))
            if kind == "partition clock" and edges != cycles:
                problems.append("%s clock: %d edges in the %d cycles of %s, so its root gate was not open" % (
                    name, edges, cycles, window))
            if kind == "gate" and window == "reset" and edges != cycles:
                problems.append("%s: %d edges in %d cycles of reset, so its output is not seen running" % (
                    name, edges, cycles))
            if kind == "gate" and window in IDLE_WINDOWS and edges:
                pipe, gate = name.split(".")
                running.setdefault(gate[len("u_gate_"):], set()).add(pipe)
        print("%-22s %s" % (name if kind == "gate" else name + ".clk", " ".join("%13s" % value for value in shown)))

    for pipe in PIPES:
        figures(pipe, clocks, "partition clock")
    for pipe in PIPES:
        for unit in UNITS:
            figures("%s.u_gate_%s" % (pipe, unit), found, "gate")

    verdict = re.findall(r"^GATES (PASS|CHECK FAIL)", text, re.M)
    if result.returncode != 0:
        problems.append("the simulation exited %d, see %s" % (result.returncode, log))
    if not verdict:
        problems.append("the bench gave no verdict, see %s" % log)
        print("\n".join(text.splitlines()[-15:]))
    if running:
        problems.append("unit gates running in idle cycles: %s" % ", ".join(
            "u_gate_%s in %d pipes" % (unit, len(running[unit])) for unit in UNITS if unit in running))
    elif verdict != ["PASS"] and not problems:
        problems.append("the bench failed, see %s" % log)
    total = sum(edges for (name, window), (edges, _) in found.items() if window in IDLE_WINDOWS)
    if len(reached) == len(WINDOWS):
        print("figure idle_gate_edges %d" % total)
    for problem in problems:
        print("unit_gates: %s" % problem)
    print("run: %.0f s" % seconds)
    passed = not problems and verdict == ["PASS"]
    print("unit_gates %s: %s" % (label, "pass" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
