#!/usr/bin/env python3

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

import netlist

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
THROUGH = re.compile(r"^(BUF|HB\d|INV|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BENCH = {"pie_pipe": ("pie_pipe_scan_tb", 4), "pie_top": ("pie_top_scan_tb", 5)}


class ChainError(Exception):
    pass


def platform_lefs():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    paths = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_28_*_1x_220121a.lef")))
    paths += [os.path.join(folder, name) for name in ("fakeram_256x64.lef", "fakeram_256x128.lef")]
    for path in paths:
        if not os.path.isfile(path):
            raise ChainError("cannot read %s" % path)
    return paths


def chain_sinks(graph, net, blocks):
    # loads that continue a chain, reached through buffers and inverters, with their inversion
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, parity = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for owner, pin in graph.loads.get(current, []):
            if owner == "PORT":
                if pin.startswith("scan_out["):
                    found.append((owner, pin, parity))
                continue
            master = graph.master[owner]
            if THROUGH.match(master) and (owner, "Y") in graph.net_of:
                inverting = 1 if master.startswith(("INV", "CKINV")) else 0
                stack.append((graph.net_of[(owner, "Y")], parity ^ inverting))
            elif master.startswith("SDF") and pin == "SI":
                found.append((owner, pin, parity))
            elif master in blocks and pin.startswith("scan_in["):
                found.append((owner, pin, parity))
    return found


def trace(graph, index, blocks):
    net = graph.find("scan_in[%d]" % index)
    length = 0
    parity = 0
    passes = []
    for _ in range(len(graph.master) + 2):
        sinks = chain_sinks(graph, net, blocks)
        if len(sinks) != 1:
            raise ChainError("chain %d %s after %d flops at net %s: %s" % (
                index, "forks" if sinks else "breaks", length, net,
                ", ".join("%s/%s" % sink[:2] for sink in sinks[:4])))
        owner, pin, inversion = sinks[0]
        parity ^= inversion
        if owner == "PORT":
            if pin != "scan_out[%d]" % index:
                raise ChainError("chain %d ends at %s" % (index, pin))
            return length, parity, passes
        if pin == "SI":
            length += 1
            parity ^= 1
            net = graph.net_of.get((owner, "QN"))
        else:
            inner = int(re.search(r"\[(\d+)\]", pin).group(1))
            inner_length, inner_parity = blocks[graph.master[owner]][inner]
            length += inner_length
            parity ^= inner_parity
            passes.append("%s.%d" % (owner, inner))
            net = graph.net_of.get((owner, "scan_out[%d]" % inner))
        if net is None:
            raise ChainError("chain %d stops at %s, whose output is open" % (index, owner))
    raise ChainError("chain %d loops" % index)


def chains_of(module, directions, blocks):
    graph = netlist.Graph(module, directions)
    count = len(module.bits("scan_in")) if "scan_in" in module.ports else 0
    if count == 0 or len(module.bits("scan_out")) != count:
        raise ChainError("%s has %d scan inputs and no matching scan outputs" % (module.name, count))
    return [trace(graph, index, blocks) for index in range(count)]


def write_extra_models(path, masters, known):
    # clock gates and cells without function, written only when they change
    missing = []
    text = ""
    for master in sorted(masters):
        if master in known:
            continue
        if master.startswith("ICG"):
            text += ("module %s (output logic GCLK, input logic ENA, input logic SE, input logic CLK);\n"
                     "    logic open_latch;\n"
                     "    always_latch begin\n"
                     "        if (!CLK)\n"
                     "            open_latch = ENA | SE;\n"
                     "    end\n"
                     "    assign GCLK = CLK & open_latch;\n"
                     "endmodule\n\n" % master)
        elif PHYSICAL.match(master):
            text += "module %s;\nendmodule\n\n" % master
        else:
            missing.append(master)
    if not os.path.isfile(path) or open(path).read() != text:
        with open(path, "w") as handle:
            handle.write(text)
    return missing


def module_names(path):
    with open(path) as handle:
        return set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a netlist")
    parser.add_argument("level", choices=sorted(BENCH))
    parser.add_argument("netlist")
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST",
                        help="netlist of a hardened block that the level instantiates")
    parser.add_argument("--models", required=True, help="cell models without delays")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files}, {top}, {args} and {work}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    for path in [args.netlist, args.models] + args.block:
        if not os.path.isfile(path):
            print("scan_flush: cannot read %s" % path)
            return 1
    try:
        directions = netlist.lef_directions(platform_lefs())
        blocks = {}
        block_files = []
        for path in args.block:
            for name, module in netlist.parse(path).items():
                chains = chains_of(module, directions, {})
                blocks[name] = {index: (length, parity) for index, (length, parity, _) in enumerate(chains)}
                directions[name] = netlist.module_directions(module)
                block_files.append(path)
                for index, (length, parity, _) in enumerate(chains):
                    print("block %s chain %d: %d flops, inverting %d" % (name, index, length, parity))
        modules = netlist.parse(args.netlist)
        if args.level not in modules:
            raise ChainError("%s holds no module %s" % (args.netlist, args.level))
        top = modules[args.level]
        chains = chains_of(top, directions, blocks)
    except (ChainError, netlist.NetlistError, OSError, ValueError, IndexError) as error:
        print("scan_flush: %s" % error)
        print("scan_flush %s: FAIL" % args.level)
        return 1

    bench, count = BENCH[args.level]
    if len(chains) != count:
        print("scan_flush: %s has %d chains, the bench drives %d" % (args.level, len(chains), count))
        return 1
    for index, (length, parity, passes) in enumerate(chains):
        print("chain %d: %d flops, inverting %d%s" % (index, length, parity,
                                                     ", through " + " ".join(passes) if passes else ""))

    # simulation files
    os.makedirs(args.work, exist_ok=True)
    masters = {master for master, _, _ in top.instances}
    for path in args.block:
        for module in netlist.parse(path).values():
            masters |= {master for master, _, _ in module.instances}
    known = module_names(args.models) | set(blocks)
    models = os.path.join(PROJECT, "tb", "models")
    known |= {"fakeram_256x64", "fakeram_256x128"}
    extra = os.path.join(os.path.abspath(args.work), "extra_cells.v")
    missing = write_extra_models(extra, masters, known)
    if missing:
        print("scan_flush: no model for %s" % ", ".join(missing[:8]))
        print("scan_flush %s: FAIL" % args.level)
        return 1
    files = [os.path.join(models, "pie_sram_stats_pkg.sv"), os.path.join(models, "fakeram_256x64.sv"),
             os.path.join(models, "fakeram_256x128.sv"), os.path.abspath(args.models), extra]
    files += [os.path.abspath(path) for path in block_files] + [os.path.abspath(args.netlist)]
    files += [os.path.join(PROJECT, "tests", "scan", "scan_flush_chains.sv"),
              os.path.join(PROJECT, "tests", "scan", bench + ".sv")]
    file_list = os.path.join(os.path.abspath(args.work), "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")
    plusargs = []
    for index, (length, parity, _) in enumerate(chains):
        plusargs += ["+chain%d_length=%d" % (index, length), "+chain%d_invert=%d" % (index, parity)]
    command = args.simulate.format(files=file_list, top=bench, args=" ".join(plusargs),
                                   work=os.path.abspath(args.work))
    log = os.path.join(args.work, "flush.log")
    print("simulating: %s" % command)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print("scan_flush: the simulation ran past %d s" % args.timeout)
        print("scan_flush %s: FAIL" % args.level)
        return 1
    with open(log) as handle:
        text = handle.read()
    reported = re.findall(r"^chain (\d+): (\d+) flops, .* (\d+) wrong.*$", text, re.M)
    verdict = re.search(r"^SCAN FLUSH (PASS|FAIL)", text, re.M)
    for line in re.findall(r"^chain \d+: .*$", text, re.M):
        print("flush %s" % line)
    passed = (result.returncode == 0 and verdict is not None and verdict.group(1) == "PASS"
              and len(reported) == count and all(int(wrong) == 0 for _, _, wrong in reported))
    if not verdict or len(reported) != count:
        print("scan_flush: the simulation gave no verdict (exit %d), see %s" % (result.returncode, log))
        print("\n".join(text.splitlines()[-15:]))
    figure = sum(length for length, _, _ in chains)
    print("figure scan_flops_shifted %d" % figure)
    print("scan_flush %s: %s" % (args.level, "pass" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
