#!/usr/bin/env python3

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

import netlist
from scan_flush import module_names, write_extra_models

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BENCH = "pie_top_xcheck_tb"


def rtl_files(folder):
    models = os.path.join(PROJECT, "tb", "models")
    files = [os.path.join(models, "pie_sram_stats_pkg.sv")]
    files += sorted(path for path in glob.glob(os.path.join(models, "*.sv")) if not path.endswith("_pkg.sv"))
    sources = sorted(glob.glob(os.path.join(os.path.abspath(folder), "*.sv")))
    if not sources:
        raise OSError("no RTL in %s" % folder)
    return files + sources


def netlist_files(top, blocks, models, work):
    masters = set()
    for path in [top] + blocks:
        for module in netlist.parse(path).values():
            masters |= {master for master, _, _ in module.instances}
    known = module_names(models) | {"pie_pipe", "fakeram_256x64", "fakeram_256x128"}
    extra = os.path.join(work, "extra_cells.v")
    missing = write_extra_models(extra, masters, known)
    if missing:
        raise netlist.NetlistError("no model for %s" % ", ".join(missing[:8]))
    sram_models = os.path.join(PROJECT, "tb", "models")
    return ([os.path.join(sram_models, name) for name in
             ("pie_sram_stats_pkg.sv", "fakeram_256x64.sv", "fakeram_256x128.sv")]
            + [os.path.abspath(models), extra] + [os.path.abspath(path) for path in blocks] + [os.path.abspath(top)])


def main():
    parser = argparse.ArgumentParser(description="four-state check that no control output of pie_top is unknown after reset")
    parser.add_argument("--netlist", help="netlist of pie_top; the RTL when left out")
    parser.add_argument("--rtl", default=os.path.join(PROJECT, "rtl"), help="folder of the RTL")
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST")
    parser.add_argument("--models", help="cell models without delays, for a netlist")
    parser.add_argument("--simulate", required=True, help="simulator command with {files}, {top}, {args} and {work}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    try:
        if args.netlist:
            for path in [args.netlist, args.models or ""] + args.block:
                if not os.path.isfile(path):
                    raise OSError("cannot read %s" % (path or "the cell models"))
            files = netlist_files(args.netlist, args.block, args.models, work)
        else:
            files = rtl_files(args.rtl)
    except (OSError, netlist.NetlistError) as error:
        print("xcheck: %s" % error)
        print("xcheck: FAIL")
        return 1
    files.append(os.path.join(PROJECT, "tests", "xcheck", BENCH + ".sv"))
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    command = args.simulate.format(files=file_list, top=BENCH, args="", work=work)
    command += " --seed %d" % args.seed
    log = os.path.join(work, "xcheck.log")
    print("simulating: %s" % command)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print("xcheck: the simulation ran past %d s" % args.timeout)
        print("xcheck: FAIL")
        return 1
    with open(log) as handle:
        text = handle.read()
    verdict = re.findall(r"^XCHECK (PASS|FAIL).*$", text, re.M)
    lines = re.findall(r"^(?:XCHECK|output beats).*$", text, re.M)
    for line in lines:
        print(line)
    checked = re.search(r"known in (\d+) cycles", text)
    passed = result.returncode == 0 and verdict == ["PASS"]
    if not verdict:
        print("xcheck: the simulation gave no verdict (exit %d), see %s" % (result.returncode, log))
        print("\n".join(text.splitlines()[-15:]))
    print("figure xcheck_cycles %d" % (int(checked.group(1)) if checked and passed else 0))
    print("xcheck %s: %s" % ("netlist" if args.netlist else "rtl", "pass" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
