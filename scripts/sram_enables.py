#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys

WORKLOADS = ["full_load", "partial_load", "idle"]
SRAMS = ["%s.u_context.%s" % (pipe, ram) for pipe in ["u_rx0", "u_rx1", "u_rx2", "u_rx3", "u_tx0", "u_tx1", "u_tx2", "u_tx3"]
         for ram in ["u_ram_lo", "u_ram_hi"]] + ["u_key_table.u_copy_rx", "u_key_table.u_copy_tx"]
LINE = re.compile(r"^SRAM (\S+) enable cycles (\d+) access cycles (\d+)\s*$", re.M)


def read_run(text, workload):
    problems = []
    figures = {}
    for name, enables, accesses in LINE.findall(text):
        if name in figures:
            problems.append("%s: %s is reported twice" % (workload, name))
        figures[name] = (int(enables), int(accesses))
    for name in SRAMS:
        if name not in figures:
            problems.append("%s: no line for %s" % (workload, name))
    for name in sorted(set(figures) - set(SRAMS)):
        problems.append("%s: unknown SRAM %s" % (workload, name))
    if not re.search(r"^test %s: \d+ cycles" % re.escape(workload), text, re.M):
        problems.append("%s: the log is not of this run" % workload)
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if not lines or lines[-1].strip() != "BENCH PASS" or "BENCH FAIL" in text:
        problems.append("%s: the run did not end in BENCH PASS" % workload)
    return figures, problems


def main():
    parser = argparse.ArgumentParser(description="SRAM enable cycles against access cycles in the power workloads")
    parser.add_argument("--bench", help="built testbench, run once for each workload")
    parser.add_argument("--args", default="+period_ns=1", help="plusargs added to each run")
    parser.add_argument("--log", action="append", default=[], metavar="WORKLOAD=FILE",
                        help="a log of a run instead of a new run")
    parser.add_argument("--workloads", nargs="+", default=WORKLOADS)
    parser.add_argument("--work", default="build/checks/sram")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    logs = dict(entry.split("=", 1) for entry in args.log)
    problems = []
    table = {}
    for workload in args.workloads:
        if workload in logs:
            path = logs[workload]
            if not os.path.isfile(path):
                problems.append("%s: cannot read %s" % (workload, path))
                continue
        elif args.bench:
            os.makedirs(args.work, exist_ok=True)
            path = os.path.join(args.work, workload + ".log")
            command = [args.bench, "+test=" + workload] + shlex.split(args.args)
            try:
                with open(path, "w") as handle:
                    result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
            except (OSError, subprocess.TimeoutExpired) as error:
                problems.append("%s: the run failed: %s" % (workload, error))
                continue
            if result.returncode != 0:
                problems.append("%s: the run exited %d" % (workload, result.returncode))
        else:
            problems.append("%s: neither a bench nor a log" % workload)
            continue
        with open(path) as handle:
            figures, found = read_run(handle.read(), workload)
        table[workload] = figures
        problems += found

    width = max(len(name) for name in SRAMS)
    print("%-*s  %s" % (width, "SRAM", "  ".join("%21s" % workload for workload in args.workloads)))
    differ = 0
    for name in SRAMS:
        cells = []
        for workload in args.workloads:
            figure = table.get(workload, {}).get(name)
            if figure is None:
                cells.append("%21s" % "missing")
                continue
            mark = "" if figure[0] == figure[1] else " !"
            cells.append("%21s" % ("%d / %d%s" % (figure[0], figure[1], mark)))
            if figure[0] != figure[1]:
                differ += 1
                problems.append("%s: %s enabled %d cycles for %d accesses" % (workload, name, figure[0], figure[1]))
        print("%-*s  %s" % (width, name, "  ".join(cells)))
    print("figure sram_enable_mismatches %d" % differ)
    for problem in problems:
        print("violation: %s" % problem)
    print("sram_enables: %s" % ("FAIL" if problems else "pass"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
