#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

import netlist
from xcheck import netlist_files

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SRAM_MASTERS = {"fakeram_256x64": 64, "fakeram_256x128": 128}
SRAM_COUNT = {"pie_pipe": 2, "pie_top": 18}
BENCH = {"pie_pipe": "pie_pipe_bist_tb", "pie_top": "pie_top_bist_tb"}
IDENTIFIER = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


PIPES = ["u_rx0", "u_rx1", "u_rx2", "u_rx3", "u_tx0", "u_tx1", "u_tx2", "u_tx3"]
CONTEXT_SRAMS = ["u_context.u_ram_lo", "u_context.u_ram_hi"]
KEY_SRAMS = ["u_key_table.u_copy_rx", "u_key_table.u_copy_tx"]


class BistError(Exception):
    pass


def failing_srams(level, text):
    # names of the SRAMs behind each distinct fail word that the bench printed
    if level == "pie_pipe":
        names = CONTEXT_SRAMS
        words = {int(bits, 2) for bits in re.findall(r"bist_fail ([01]{2})\b", text)}
    else:
        names = ["%s/%s" % (pipe, sram) for pipe in PIPES for sram in CONTEXT_SRAMS] + KEY_SRAMS
        words = {int(word, 16) for word in re.findall(r"BIST_FAIL ([0-9a-fA-F]{8})\b", text)}
    return {word: [name for bit, name in enumerate(names) if word >> bit & 1] for word in sorted(words) if word}


def reference(name):
    return name if IDENTIFIER.match(name) else "\\%s " % name


def srams(level, modules, blocks):
    # (printed name, hierarchical path, width) of every SRAM below the level
    found = []
    for master, name, _ in modules[level].instances:
        if master in SRAM_MASTERS:
            found.append((name, [name], SRAM_MASTERS[master]))
        elif master in blocks:
            for inner, path, width in srams(master, blocks, {}):
                found.append(("%s/%s" % (name, inner), [name] + path, width))
    return found


def write_srams(path, found, scope):
    lines = ["localparam int SRAM_COUNT = %d;" % len(found),
             "string sram_name [SRAM_COUNT] = '{%s};" % ", ".join('"%s"' % name for name, _, _ in found),
             "int nonzero [SRAM_COUNT];",
             "",
             "function automatic void count_words();",
             "    for (int s = 0; s < SRAM_COUNT; s++)",
             "        nonzero[s] = 0;",
             "    for (int a = 0; a < 256; a++) begin"]
    for index, (_, parts, width) in enumerate(found):
        target = ".".join([scope] + [reference(part) for part in parts])
        lines.append("        if (%s.mem[a] !== %d'b0)" % (target, width))
        lines.append("            nonzero[%d]++;" % index)
    lines += ["    end", "endfunction", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run(command, log, timeout):
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode, time.time() - started


def main():
    parser = argparse.ArgumentParser(description="march BIST of every SRAM on a netlist")
    parser.add_argument("level", choices=sorted(BENCH))
    parser.add_argument("netlist")
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST",
                        help="netlist of a hardened block that the level instantiates")
    parser.add_argument("--models", required=True, help="cell models without delays")
    parser.add_argument("--build", required=True,
                        help="command that builds {work}/bench from the file list {files} with top {top}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    try:
        for path in [args.netlist, args.models] + args.block:
            if not os.path.isfile(path):
                raise OSError("cannot read %s" % path)
        modules = netlist.parse(args.netlist)
        if args.level not in modules:
            raise BistError("%s holds no module %s" % (args.netlist, args.level))
        blocks = {}
        for path in args.block:
            blocks.update(netlist.parse(path))
        found = srams(args.level, modules, blocks)
        if len(found) != SRAM_COUNT[args.level]:
            raise BistError("%s holds %d SRAMs, %d expected: %s" % (
                args.level, len(found), SRAM_COUNT[args.level], ", ".join(name for name, _, _ in found)))
        files = netlist_files(args.netlist, args.block, args.models, work)
    except (BistError, OSError, netlist.NetlistError, ValueError, IndexError) as error:
        print("bist_sim: %s" % error)
        print("bist_sim %s: FAIL" % args.level)
        return 1

    bench = BENCH[args.level]
    write_srams(os.path.join(work, "bist_srams.svh"), found, "bench.dut" if args.level == "pie_top" else "dut")
    if args.level == "pie_top":
        files += [os.path.join(PROJECT, "tb", name) for name in ("pie_ref_model.sv", "pie_tb_pkg.sv", "pie_top_tb.sv")]
        plusargs = ["+test=bist"]
    else:
        plusargs = []
    files.append(os.path.join(PROJECT, "tests", "bist", bench + ".sv"))
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("+incdir+%s\n" % work + "\n".join(files) + "\n")
    for name, _, width in found:
        print("sram %s: %d bits" % (name, width))

    # build, then run from random start values, which the zero check needs
    command = args.build.format(files=file_list, top=bench, work=work)
    print("building: %s" % command)
    binary = os.path.join(work, "bench")
    if os.path.exists(binary):
        os.remove(binary)
    try:
        status, build_seconds = run(shlex.split(command), os.path.join(work, "build.log"), args.timeout)
        if status != 0 or not os.path.isfile(binary):
            with open(os.path.join(work, "build.log")) as handle:
                print("".join(handle.readlines()[-20:]))
            print("bist_sim: the build failed (exit %d)" % status)
            print("bist_sim %s: FAIL" % args.level)
            return 1
        print("build: %.0f s" % build_seconds)
        log = os.path.join(work, "bist.log")
        command = [binary] + plusargs + ["+verilator+rand+reset+2", "+verilator+seed+%d" % args.seed]
        print("running: %s" % " ".join(command))
        status, run_seconds = run(command, log, args.timeout)
    except subprocess.TimeoutExpired:
        print("bist_sim: a step ran past %d s" % args.timeout)
        print("bist_sim %s: FAIL" % args.level)
        return 1

    with open(log) as handle:
        text = handle.read()
    for line in re.findall(r"^(?:BIST |BENCH |ERROR |test bist:|SRAM ).*$", text, re.M):
        print(line)
    for word, names in failing_srams(args.level, text).items():
        print("bist_sim: fail word %x: %s" % (word, ", ".join(names)))
    verdict = re.findall(r"^BIST CHECK (PASS|FAIL)", text, re.M)
    passed = status == 0 and verdict == ["PASS"] and "BIST FAIL" not in text
    if args.level == "pie_top":
        passed = passed and "BENCH FAIL" not in text and re.search(r"^BENCH PASS$", text, re.M) is not None
        cycles = re.search(r"^test bist: (\d+) cycles", text, re.M)
    else:
        cycles = re.search(r"^BIST CHECK PASS: .* runs of (\d+) cycles", text, re.M)
    if not verdict:
        print("bist_sim: the simulation gave no verdict (exit %d), see %s" % (status, log))
        print("\n".join(text.splitlines()[-15:]))
    print("run: %.0f s" % run_seconds)
    print("figure bist_cycles %d" % (int(cycles.group(1)) if cycles and passed else 0))
    print("bist_sim %s: %s" % (args.level, "pass" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
