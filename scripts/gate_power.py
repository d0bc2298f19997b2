#!/usr/bin/env python3
"""Standard-cell power of enabled idle pipes with their root gates held open.

The unit gate bench (tests/gates) holds every root gate open through CTRL's gate override
and leaves the pipes idle for 500 cycles after one packet each. This script records the
activity of that idle window on the netlists of two releases and reports the power of each
partition copy and of the top from it, with the same analysis as the workload power check.
It measures; it judges nothing but that every step ran and that the activity covers the
netlists.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys
from types import SimpleNamespace

import netlist
import power
from unit_gates import BENCH, PIPES, netlist_gates, write_gates
from xcheck import netlist_files

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
WINDOW = "after_traffic"
SCOPE = "TOP/%s/dut" % BENCH
ITEMS = ["pipe_netlist", "pipe_db", "pipe_spef", "top_netlist", "top_db", "top_spef", "partition_lib", "partition_lef"]


def build(release, work, verilator, threads, timeout):
    pipes, gates = netlist_gates(release["top_netlist"], [release["pipe_netlist"]])
    if pipes != PIPES:
        raise power.PowerError("pie_top holds the partitions %s, not %s" % (" ".join(pipes), " ".join(PIPES)))
    write_gates(os.path.join(work, "gates.svh"), pipes, gates)
    files = netlist_files(release["top_netlist"], [release["pipe_netlist"]], release["models"], work)
    files.append(os.path.join(PROJECT, "tests", "gates", BENCH + ".sv"))
    listing = os.path.join(work, "files.f")
    with open(listing, "w") as handle:
        handle.write("+incdir+%s\n" % work + "\n".join(files) + "\n")

    # the workload power check's recording harness, for this bench's top module
    with open(os.path.join(PROJECT, "scripts", "power_trace.cpp")) as handle:
        harness_text = handle.read()
    if "pie_top_tb" not in harness_text:
        raise power.PowerError("scripts/power_trace.cpp names no pie_top_tb")
    harness = os.path.join(work, "gates_trace.cpp")
    with open(harness, "w") as handle:
        handle.write(harness_text.replace("pie_top_tb", BENCH))

    binary = os.path.join(work, "bench")
    command = shlex.split(verilator) + [
        "--cc", "--exe", "--build", "--timing", "-Wno-fatal", "-j", str(threads),
        "--trace-saif", "--trace-underscore", "--timescale", "1ns/1ps", "--top-module", BENCH,
        "--Mdir", os.path.join(work, "obj"), "-o", binary, "-f", listing, harness]
    power.run(command, os.path.join(work, "build.log"), timeout)
    return binary


def window_of(log, label):
    with open(log) as handle:
        text = handle.read()
    if not re.search(r"^GATES (PASS|CHECK FAIL)", text, re.M):
        raise power.PowerError("%s: the unit gate bench gave no verdict, see %s" % (label, log))
    found = re.search(r"^GATES window %s from (\d+) to (\d+) ps$" % WINDOW, text, re.M)
    if not found:
        raise power.PowerError("%s: the bench printed no bounds of the window %s, see %s" % (label, WINDOW, log))
    edges = {name: int(count) for name, count in
             re.findall(r"^GATES gate (\S+) window %s edges (\d+) unknown \d+$" % WINDOW, text, re.M)}
    if len(edges) != 8 * len(PIPES):
        raise power.PowerError("%s: %d unit gate figures in the window %s, not %d" % (
            label, len(edges), WINDOW, 8 * len(PIPES)))
    return int(found.group(1)), int(found.group(2)), edges


def measure(label, release, args, liberty):
    work = os.path.join(os.path.abspath(args.work), label)
    os.makedirs(work, exist_ok=True)
    binary = build(release, work, args.verilator, args.threads, args.timeout)
    plain = os.path.join(work, "gates.log")
    power.run([binary], plain, args.timeout)
    begin, end, edges = window_of(plain, label)
    saif = os.path.join(work, "gates.saif")
    traced = os.path.join(work, "gates_traced.log")
    power.run([binary, "+saif_file=" + saif, "+saif_begin_ps=%d" % begin, "+saif_end_ps=%d" % end], traced,
              args.timeout)
    if window_of(traced, label)[:2] != (begin, end):
        raise power.PowerError("%s: the recorded run took another window" % label)
    window = os.path.join(work, WINDOW + "_window.saif")
    power.window_saif(saif, begin, end, window, label)

    options = SimpleNamespace(pipe_db=release["pipe_db"], pipe_spef=release["pipe_spef"],
                              top_db=release["top_db"], top_spef=release["top_spef"],
                              partition_lib=release["partition_lib"], partition_lef=release["partition_lef"],
                              session=args.session, timeout=args.timeout)
    pipes = power.analyse(options, work, "pie_pipe", window,
                          [(name, "%s/%s" % (SCOPE, name)) for name in PIPES], liberty)
    top = power.analyse(options, work, "pie_top", window, [("top", SCOPE)], liberty)["top"]
    return (end - begin) / 1000.0, edges, pipes, top


def main():
    parser = argparse.ArgumentParser(description="power of enabled idle pipes with open root gates, two releases")
    for label in ("base", "eco"):
        for item in ITEMS:
            parser.add_argument("--%s-%s" % (label, item.replace("_", "-")), required=True)
    parser.add_argument("--models", required=True, help="cell models without delays")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--session", required=True, help="power analysis command that runs a Tcl script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    results = {}
    problems = []
    try:
        liberty = power.typical_liberty()
        for label in ("base", "eco"):
            release = {item: os.path.abspath(getattr(args, "%s_%s" % (label, item))) for item in ITEMS}
            release["models"] = os.path.abspath(args.models)
            for path in release.values():
                if not os.path.isfile(path):
                    raise power.PowerError("cannot read %s" % path)
            power.check_partition_view(release["partition_lib"])
            results[label] = measure(label, release, args, liberty)
    except (power.PowerError, netlist.NetlistError, OSError) as error:
        print("gate_power: %s" % error)
        print("gate_power: FAIL")
        return 1

    print("standard-cell power in mW at the typical corner, idle window %s with the root gates held open" % WINDOW)
    print("%-9s %8s %11s %s %8s %9s" % ("release", "window", "gate edges", " ".join("%7s" % name for name in PIPES),
                                        "top", "chip"))
    chips = {}
    for label in ("base", "eco"):
        length, edges, pipes, top = results[label]
        chip = sum(pipes[name].cells for name in PIPES) + top.cells
        chips[label] = chip
        print("%-9s %6.0fns %11d %s %8.3f %9.3f" % (label, length, sum(edges.values()),
              " ".join("%7.3f" % pipes[name].cells for name in PIPES), top.cells, chip))
        for name, figure in list(pipes.items()) + [("top", top)]:
            if figure.annotated < power.MIN_ANNOTATED:
                problems.append("%s %s: %.1f%% of pins have activity from the run, below %g%%" % (
                    label, name, figure.annotated, power.MIN_ANNOTATED))
    saved = chips["base"] - chips["eco"]
    pipe_saved = [results["base"][2][name].cells - results["eco"][2][name].cells for name in PIPES]
    print("figure gate_idle_chip_base_mw %.3f" % chips["base"])
    print("figure gate_idle_chip_eco_mw %.3f" % chips["eco"])
    print("figure gate_idle_saved_mw %.3f" % saved)
    print("figure gate_idle_saved_per_pipe_mw %.3f to %.3f" % (min(pipe_saved), max(pipe_saved)))
    for problem in problems:
        print("gate_power: %s" % problem)
    print("gate_power: %s" % ("FAIL" if problems else "done"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
