#!/usr/bin/env python3

import argparse
import collections
import glob
import json
import os
import re
import shlex
import subprocess
import sys

import netlist
from scan_flush import module_names, write_extra_models

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
WORKLOADS = ["full_load", "partial_load", "idle"]
PARTITIONS = ["u_rx0", "u_rx1", "u_rx2", "u_rx3", "u_tx0", "u_tx1", "u_tx2", "u_tx3"]
SCOPE = "TOP/pie_top_tb/dut"
STANDARD_CELL_GROUPS = ["Sequential", "Combinational", "Clock"]
LIMITS = {"idle": 15.0, "partial_load": 35.0}
MIN_ANNOTATED = 95.0
BENCH_FILES = ["tb/pie_ref_model.sv", "tb/pie_tb_pkg.sv", "tb/pie_top_tb.sv"]
SRAM_MODELS = ["tb/models/pie_sram_stats_pkg.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeram_256x128.sv"]


class PowerError(Exception):
    pass


# cells: standard cells. macros: the whole macro group. srams: internal and leakage power of the
# macro group, which only the SRAMs carry. macro_nets: switching of the nets that macro pins drive.
Figure = collections.namedtuple("Figure", "cells macros annotated srams macro_nets total")


def check_partition_view(path):
    # At the top the partitions fall in the macro group too, so their view must carry no power
    # of its own, or the group's internal and leakage power would no longer be the SRAMs' alone.
    with open(path) as handle:
        text = handle.read()
    found = re.findall(r"\b(internal_power|leakage_power|cell_leakage_power)\b", text)
    if found:
        raise PowerError("%s carries %s, so the SRAMs of the top cannot be told from the partitions"
                         % (path, ", ".join(sorted(set(found)))))


def typical_liberty():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
            found = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_%s_%s_TT_nldm_*.lib*" % (group, vt))))
            if not found:
                raise PowerError("no typical Liberty for %s %s in %s" % (group, vt, folder))
            files.append(found[0])
    return files + [os.path.join(folder, "fakeram_256x64.lib"), os.path.join(folder, "fakeram_256x128.lib")]


def kit_lefs(level, partition_lef):
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    files = [os.path.join(folder, "asap7_tech_1x_201209.lef")]
    files += sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_28_*_1x_220121a.lef")))
    files += [os.path.join(folder, "fakeram_256x64.lef"), os.path.join(folder, "fakeram_256x128.lef")]
    return files + ([partition_lef] if level == "pie_top" else [])


def run(command, log, timeout, cwd=None, env=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=cwd, env=env)
        except subprocess.TimeoutExpired:
            raise PowerError("%s ran past %d s, see %s" % (command[0], timeout, log))
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-12:]
        raise PowerError("%s exited %d, see %s:\n%s" % (command[0], result.returncode, log, "\n".join(tail)))


def build_bench(args, work):
    # the testbench on the netlists of both levels, with cell models and the recording harness
    masters = set()
    for path in (args.pipe_netlist, args.top_netlist):
        for module in netlist.parse(path).values():
            masters |= {master for master, _, _ in module.instances}
    known = module_names(args.models) | {"pie_pipe", "fakeram_256x64", "fakeram_256x128"}
    extra = os.path.join(work, "extra_cells.v")
    missing = write_extra_models(extra, masters, known)
    if missing:
        raise PowerError("no model for %s" % ", ".join(missing[:8]))
    files = [os.path.join(PROJECT, path) for path in SRAM_MODELS]
    files += [os.path.abspath(args.models), extra, os.path.abspath(args.pipe_netlist), os.path.abspath(args.top_netlist)]
    files += [os.path.join(PROJECT, path) for path in BENCH_FILES]
    listing = os.path.join(work, "files.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(files) + "\n")

    binary = os.path.join(work, "bench")
    harness = os.path.join(PROJECT, "scripts", "power_trace.cpp")
    inputs = files + [harness]
    if os.path.isfile(binary) and all(os.path.getmtime(path) < os.path.getmtime(binary) for path in inputs):
        print("bench: %s is newer than its inputs" % binary)
        return binary
    command = shlex.split(args.verilator) + [
        "--cc", "--exe", "--build", "--timing", "-Wno-fatal", "-j", str(args.threads),
        "--trace-saif", "--trace-underscore", "--timescale", "1ns/1ps", "--top-module", "pie_top_tb",
        "--Mdir", os.path.join(work, "obj"), "-o", binary, "-f", listing, harness]
    print("bench: building %s" % binary)
    run(command, os.path.join(work, "build.log"), args.timeout)
    return binary


def bench_window(text, workload):
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if not lines or lines[-1].strip() != "BENCH PASS" or "BENCH FAIL" in text:
        raise PowerError("%s: the bench did not pass on the netlists" % workload)
    start = re.search(r"^FIGURE steady_start_ns ([0-9.]+)", text, re.M)
    end = re.search(r"^FIGURE steady_end_ns ([0-9.]+)", text, re.M)
    if not start or not end:
        raise PowerError("%s: the bench printed no steady window" % workload)
    return int(round(float(start.group(1)) * 1000)), int(round(float(end.group(1)) * 1000))


def record(binary, workload, work, timeout):
    # a first run finds the steady window, a second one records the activity inside it
    plain = os.path.join(work, workload + ".log")
    run([binary, "+test=" + workload, "+period_ns=1"], plain, timeout)
    with open(plain) as handle:
        begin, end = bench_window(handle.read(), workload)
    saif = os.path.join(work, workload + ".saif")
    traced = os.path.join(work, workload + "_traced.log")
    run([binary, "+test=" + workload, "+period_ns=1", "+saif_file=" + saif,
         "+saif_begin_ps=%d" % begin, "+saif_end_ps=%d" % end], traced, timeout)
    with open(traced) as handle:
        if bench_window(handle.read(), workload) != (begin, end):
            raise PowerError("%s: the recorded run took another window" % workload)

    window = os.path.join(work, workload + "_window.saif")
    window_saif(saif, begin, end, window, workload)
    return window, begin / 1000.0, end / 1000.0


def window_saif(saif, begin, end, window, label):
    # the recorder counts from time zero with every signal low: start the counts at the window
    with open(saif) as handle:
        text = handle.read()
    if "(DURATION %d)" % end not in text:
        raise PowerError("%s: %s does not end at %d ps" % (label, saif, end))
    text = text.replace("(DURATION %d)" % end, "(DURATION %d)" % (end - begin), 1)
    text = re.sub(r"\(T0 (\d+)\)", lambda match: "(T0 %d)" % (int(match.group(1)) - begin), text)
    if re.search(r"\(T0 -", text):
        raise PowerError("%s: a signal was low for less than the time before the window" % label)
    with open(window, "w") as handle:
        handle.write(text)


def analyse(args, work, level, saif, scopes, liberty):
    out = os.path.join(work, "%s_%s" % (level, os.path.basename(saif).replace("_window.saif", "")))
    os.makedirs(out, exist_ok=True)
    database, spef, sdc = {
        "pie_pipe": (args.pipe_db, args.pipe_spef, os.path.join(PROJECT, "constraints", "pie_pipe_func.sdc")),
        "pie_top": (args.top_db, args.top_spef, os.path.join(PROJECT, "constraints", "pie_top_func.sdc")),
    }[level]
    env = dict(os.environ)
    env.update(POWER_LIBERTY=" ".join(liberty + ([args.partition_lib] if level == "pie_top" else [])),
               POWER_DB=os.path.abspath(database), POWER_SDC=sdc, POWER_SPEF=os.path.abspath(spef) if spef else "",
               POWER_RC=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "setRC.tcl"),
               POWER_LEF=" ".join(kit_lefs(level, args.partition_lef)), POWER_SAIF=saif, POWER_OUT=out, POWER_SCOPES=" ".join("%s %s" % pair for pair in scopes))
    command = shlex.split(args.session) + [os.path.join(PROJECT, "scripts", "power_report.tcl")]
    run(command, out + ".log", args.timeout, env=env)
    figures = {}
    for label, _ in scopes:
        try:
            with open(os.path.join(out, label + ".json")) as handle:
                report = json.load(handle)
            with open(os.path.join(out, label + ".annotation")) as handle:
                annotation = handle.read()
        except (OSError, ValueError) as error:
            raise PowerError("%s %s: no power report (%s)" % (level, label, error))
        missing = [group for group in STANDARD_CELL_GROUPS + ["Macro", "Total"] if group not in report]
        if missing:
            raise PowerError("%s %s: the report lacks %s" % (level, label, ", ".join(missing)))
        try:
            cells = sum(float(report[group]["total"]) for group in STANDARD_CELL_GROUPS)
            macro = {part: float(report["Macro"][part]) for part in ("internal", "switching", "leakage", "total")}
            total = float(report["Total"]["total"])
        except (KeyError, TypeError, ValueError) as error:
            raise PowerError("%s %s: unreadable power report (%s)" % (level, label, error))
        figures[label] = Figure(cells * 1e3, macro["total"] * 1e3, annotated_percent(annotation, level, label),
                                (macro["internal"] + macro["leakage"]) * 1e3, macro["switching"] * 1e3, total * 1e3)
    return figures


def annotated_percent(text, level, label):
    # one line for each source of activity, and one of the pins with none
    counts = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 2 and words[1].isdigit():
            counts[words[0]] = int(words[1])
    if "unannotated" not in counts:
        raise PowerError("%s %s: no count of unannotated pins in the activity report" % (level, label))
    total = sum(counts.values())
    return 100.0 * (total - counts["unannotated"]) / total if total else 0.0


def judge(table):
    problems = []
    for workload in WORKLOADS:
        if workload not in table:
            problems.append("no figure for %s" % workload)
    if problems:
        return problems
    full = table["full_load"]
    if full <= 0:
        return ["full load gives %.3f mW" % full]
    for workload, limit in LIMITS.items():
        share = 100.0 * table[workload] / full
        print("figure %s_share_pct %.2f" % (workload, share))
        if share > limit:
            problems.append("%s standard-cell power is %.2f%% of full load, above %g%%" % (workload, share, limit))
    return problems


def main():
    parser = argparse.ArgumentParser(description="standard-cell power of the three workloads, from netlist activity")
    parser.add_argument("--pipe-netlist")
    parser.add_argument("--pipe-db", help="database or DEF of pie_pipe")
    parser.add_argument("--pipe-spef")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-db", help="database or DEF of pie_top")
    parser.add_argument("--top-spef")
    parser.add_argument("--partition-lib", help="typical timing view of pie_pipe, for the top")
    parser.add_argument("--partition-lef", help="abstract of pie_pipe, for the top's DEF")
    parser.add_argument("--models", help="cell models without delays")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--session", help="power analysis command that runs a Tcl script")
    parser.add_argument("--work", default="build/checks/power")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--table", help="judge the chip figures of this table alone")
    args = parser.parse_args()

    if args.table:
        table = {}
        try:
            with open(args.table) as handle:
                for line in handle:
                    words = line.split()
                    if len(words) >= 2 and words[0] in WORKLOADS:
                        table[words[0]] = float(words[-1])
        except (OSError, ValueError) as error:
            print("power: %s" % error)
            print("power: FAIL")
            return 1
        problems = judge(table)
        for problem in problems:
            print("violation: %s" % problem)
        print("power: %s" % ("FAIL" if problems else "pass"))
        return 1 if problems else 0

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    rows = {}
    problems = []
    try:
        needed = [args.pipe_netlist, args.pipe_db, args.top_netlist, args.top_db, args.partition_lib, args.models]
        needed += [path for path in (args.pipe_spef, args.top_spef) if path]
        if args.top_db and args.top_db.endswith(".def"):
            needed.append(args.partition_lef)
        for path in needed:
            if not path or not os.path.isfile(path):
                raise PowerError("cannot read %s" % (path or "an input: give every netlist, database and view"))
        if not args.session:
            raise PowerError("no power analysis command")
        check_partition_view(args.partition_lib)
        liberty = typical_liberty()
        binary = build_bench(args, work)
        for workload in WORKLOADS:
            saif, begin_ns, end_ns = record(binary, workload, work, args.timeout)
            pipes = analyse(args, work, "pie_pipe", saif, [(name, "%s/%s" % (SCOPE, name)) for name in PARTITIONS], liberty)
            top = analyse(args, work, "pie_top", saif, [("top", SCOPE)], liberty)
            rows[workload] = (begin_ns, end_ns, pipes, top["top"])
    except (PowerError, netlist.NetlistError, OSError) as error:
        print("power: %s" % error)
        print("power: FAIL")
        return 1

    table_path = os.path.join(work, "power.tsv")
    table = {}
    with open(table_path, "w") as handle:
        header = "workload\twindow_ns\t" + "\t".join(PARTITIONS) + "\ttop\tmacros_excluded\tchip_cells_mw"
        handle.write(header + "\n")
        print("%-13s %9s %s %8s %9s %10s" % ("workload", "window", " ".join("%7s" % name for name in PARTITIONS),
                                             "top", "macros", "chip mW"))
        for workload in WORKLOADS:
            begin_ns, end_ns, pipes, top = rows[workload]
            chip = sum(pipes[name].cells for name in PARTITIONS) + top.cells
            macros = sum(pipes[name].macros for name in PARTITIONS) + top.macros
            table[workload] = chip
            handle.write("%s\t%.0f\t%s\t%.4f\t%.4f\t%.4f\n" % (
                workload, end_ns - begin_ns, "\t".join("%.4f" % pipes[name].cells for name in PARTITIONS), top.cells,
                macros, chip))
            print("%-13s %7.0fns %s %8.3f %9.3f %10.3f" % (workload, end_ns - begin_ns,
                  " ".join("%7.3f" % pipes[name].cells for name in PARTITIONS), top.cells, macros, chip))
            for label, figure in list(pipes.items()) + [("top", top)]:
                if figure.annotated < MIN_ANNOTATED:
                    problems.append("%s %s: %.1f%% of pins have activity from the run, below %g%%" % (
                        workload, label, figure.annotated, MIN_ANNOTATED))
        lowest = min(figure.annotated for _, _, pipes, top in rows.values() for figure in list(pipes.values()) + [top])
    print()
    print_levels(rows, os.path.join(work, "power_levels.tsv"))
    print()
    print("figure annotated_pins_min_pct %.1f" % lowest)
    for workload in WORKLOADS:
        print("figure %s_cells_mw %.3f" % (workload, table[workload]))
    problems += judge(table)
    for problem in problems:
        print("violation: %s" % problem)
    print("power: %s" % ("FAIL" if problems else "pass"))
    return 1 if problems else 0


def level_rows(rows):
    # (level, workload, scope, figure), the busiest partition copy standing for pie_pipe
    found = []
    for workload in WORKLOADS:
        _, _, pipes, top = rows[workload]
        busiest = max(PARTITIONS, key=lambda name: pipes[name].cells)
        figures = [pipes[name] for name in PARTITIONS] + [top]
        chip = Figure(*[sum(getattr(figure, field) for figure in figures) for field in Figure._fields])
        chip = chip._replace(annotated=min(figure.annotated for figure in figures))
        found += [("pie_pipe", workload, "%s, busiest copy" % busiest, pipes[busiest]),
                  ("pie_top", workload, "own cells", top),
                  ("chip", workload, "8 x pie_pipe + pie_top", chip)]
    return found


def print_levels(rows, path):
    # SRAM figures come from the fakeram views, which exist at the typical corner only
    print("power by level in mW, typical corner (* estimate: the SRAM views are typical-only)")
    print("%-9s %-13s %10s %9s %11s %10s  %s" % ("level", "workload", "std cells", "SRAMs", "macro nets", "total",
                                                 "activity"))
    with open(path, "w") as handle:
        handle.write("level\tworkload\tscope\tstd_cells_mw\tsram_mw_estimate\tmacro_nets_mw\ttotal_mw_estimate"
                     "\tbench_run\twindow_begin_ns\twindow_end_ns\n")
        for level, workload, scope, figure in level_rows(rows):
            begin_ns, end_ns = rows[workload][:2]
            run = "pie_top_tb +test=%s" % workload
            print("%-9s %-13s %10.3f %8.3f* %11.3f %9.3f*  %s, %s, %.0f to %.0f ns" % (
                level, workload, figure.cells, figure.srams, figure.macro_nets, figure.total, run, scope,
                begin_ns, end_ns))
            handle.write("%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f\t%s\t%.0f\t%.0f\n" % (
                level, workload, scope, figure.cells, figure.srams, figure.macro_nets, figure.total, run,
                begin_ns, end_ns))
    print("SRAMs: internal and leakage power of the fakeram macros (context SRAMs in pie_pipe, key table in pie_top)")
    print("macro nets: switching of the nets driven by macro pins (SRAM read data, and at the top the partition outputs)")


if __name__ == "__main__":
    sys.exit(main())
