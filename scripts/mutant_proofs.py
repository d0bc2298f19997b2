#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

LIBRARY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
LIBERTY = [LIBRARY / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib", LIBRARY / "fakeram_256x64.lib",
           LIBRARY / "fakeram_256x128.lib"]
MACROS = ["fakeram_256x64", "fakeram_256x128"]
CLOCK_GATE = "ICGx1_ASAP7_75t_R"


def edit_copy(rtl, folder, edits):
    folder.mkdir(parents=True)
    for source in sorted(rtl.glob("*.sv")):
        shutil.copy(source, folder / source.name)
    for edit in edits:
        path = folder / edit["file"]
        text = path.read_text()
        found = text.count(edit["find"])
        if found != 1:
            raise SystemExit(f"{edit['file']}: the edit's text is found {found} times, not once: {edit['find']!r}")
        path.write_text(text.replace(edit["find"], edit["replace"]))


# One partition instance of the top gets a module of its own, so that it stays whole while
# the other partitions are cut out.
def open_instance(folder, instance):
    partition = (folder / "pie_pipe.sv").read_text()
    (folder / "pie_pipe_open.sv").write_text(re.sub(r"^module pie_pipe\b", "module pie_pipe_open", partition, 1, re.M))
    top = folder / "pie_top.sv"
    text = top.read_text()
    if text.count(f"    pie_pipe {instance} (") != 1:
        raise SystemExit(f"no partition {instance} in {top}")
    top.write_text(text.replace(f"    pie_pipe {instance} (", f"    pie_pipe_open {instance} ("))


# The reset port of the proof's top becomes a request, and the reset rule holds every reset
# that it makes for at least four cycles.
def add_reset_rule(folder, top, reset, assumption=None):
    for path in folder.glob("*.sv"):
        text = path.read_text()
        header = re.search(rf"^module {top}\b.*?^\);\n", text, re.S | re.M)
        if header:
            break
    else:
        raise SystemExit(f"no module {top} in {folder}")
    ports, count = re.subn(rf"(input\s+logic\s+){reset}\b", rf"\g<1>{reset}_request", header.group(0))
    if count != 1:
        raise SystemExit(f"{top}: reset input {reset} found {count} times")
    rule = (f"\n    logic {reset};\n\n"
            f"    mutant_proof_reset u_reset_rule (\n"
            f"        .clk       (clk),\n"
            f"        .request_n ({reset}_request),\n"
            f"        .rst_n     ({reset})\n"
            f"    );\n")
    if assumption:
        rule += (f"\n    mutant_proof_assumption u_assumption_rule (\n"
                 f"        .clk   (clk),\n"
                 f"        .holds ({assumption})\n"
                 f"    );\n")
    path.write_text(text[:header.start()] + ports + rule + text[header.end():])


# A clock gate whose gated clock reaches only registers and macros becomes their enable,
# as the latch of the gate samples its enables in the cycle before the edge. The pins of a
# macro count only while it is enabled, since the macro does nothing in other cycles.
def gates_to_enables(path, clocks):
    text = path.read_text()
    gate_cell = re.compile(rf"  {CLOCK_GATE} (\S+)\s*\((.*?)\);\n", re.S)
    register = re.compile(r"  \\\$dff  #\(\n    \.CLK_POLARITY\(1'h1\),\n    \.WIDTH\(([^)]*)\)\n  \) (\S+) \((.*?)\);\n", re.S)
    macro = re.compile(r"  (fakeram_256x(64|128)) (\S+)\s*\((.*?)\);\n", re.S)

    def connections(body):
        return dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))

    alias = dict(re.findall(r"^  assign (\\\S+ |\w+) = (\\\S+ |\w+);$", text, re.M))

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    pins = [root(net) for net in re.findall(r"\.\w+\((\\\S+ |\w+)\)", text)]
    clocked = {}
    for match in register.finditer(text):
        clocked.setdefault(root(connections(match.group(3))["CLK"]), []).append("register")
    for match in macro.finditer(text):
        clocked.setdefault(root(connections(match.group(4))["clk"]), []).append("macro")

    gates = {}
    for match in gate_cell.finditer(text):
        pin = connections(match.group(2))
        gates[root(pin["GCLK"])] = (match.group(1), pin)
    for pin in [pin for _, pin in gates.values()]:
        clocked.setdefault(root(pin["CLK"]), []).append("gate")

    # gates in a chain, such as a unit gate behind a root gate, take the enables of those before
    dissolved = {}
    for gated, (name, pin) in gates.items():
        if clocked.get(gated) and pins.count(gated) - 1 == len(clocked[gated]):
            dissolved[gated] = "\\" + name.strip("\\") + ".enable "

    def chain(net):
        clock, enables = net, []
        while root(clock) in dissolved:
            enables.append(dissolved[root(clock)])
            clock = gates[root(clock)][1]["CLK"]
        return clock, enables

    def gate_text(match):
        pin = connections(match.group(2))
        gated = root(pin["GCLK"])
        clock, enables = chain(pin["CLK"])
        before = "".join(f" & {wire}" for wire in enables)
        if gated in dissolved:
            wire = dissolved[gated]
            return f"  wire {wire};\n  assign {wire} = ({pin['ENA']} | {pin['SE']}){before};\n"
        if not enables:
            return match.group(0)
        return (f"  {CLOCK_GATE} {match.group(1)}  (\n    .CLK({clock}),\n    .ENA({pin['ENA']}{before}),\n"
                f"    .SE({pin['SE']}{before}),\n    .GCLK({pin['GCLK']})\n  );\n")

    def register_text(match):
        pin = connections(match.group(3))
        if root(pin["CLK"]) not in dissolved:
            return match.group(0)
        clock, enables = chain(pin["CLK"])
        wire = enables[0]
        return (f"  \\$dffe  #(\n    .CLK_POLARITY(1'h1),\n    .EN_POLARITY(1'h1),\n    .WIDTH({match.group(1)})\n"
                f"  ) {match.group(2)} (\n    .CLK({clock}),\n    .D({pin['D']}),\n    .EN({wire}),\n"
                f"    .Q({pin['Q']})\n  );\n")

    def macro_text(match):
        kind, width, name = match.group(1), match.group(2), match.group(3)
        pin = connections(match.group(4))
        clock, enables = chain(pin["clk"])
        gate_enable = enables[0] if enables else "1'b1"
        active = f"({pin['ce_in']} & {gate_enable})"
        write = f"({active} & {pin['we_in']})"
        return (f"  {kind} {name}  (\n    .clk({clock}),\n    .rd_out({pin['rd_out']}),\n    .we_in({write}),\n"
                f"    .ce_in({active}),\n    .addr_in({active} ? {pin['addr_in']} : 8'h00),\n"
                f"    .wd_in({write} ? {pin['wd_in']} : {{{width}{{1'b0}}}})\n  );\n")

    text = gate_cell.sub(gate_text, text)
    text = register.sub(register_text, text)
    text = macro.sub(macro_text, text)
    used = {root(net) for cell in re.finditer(r"^  (?:\\\$\w+|fakeram_\w+) .*?\);\n", text, re.M | re.S)
            for net in re.findall(r"\.(?:CLK|clk|RD_CLK|WR_CLK)\(([^)]*)\)", cell.group(0))}
    if not used <= set(clocks):
        raise SystemExit(f"{path}: registers or macros on clocks other than {clocks}: {sorted(used - set(clocks))[:5]}")
    path.write_text(text)
    return len(dissolved)


# Registers with an asynchronous clear get a named register behind the clear, so that both
# copies can share its start value.
def clears_to_logic(path):
    text = path.read_text()
    register = re.compile(r"  \\\$adff  #\(\n    \.ARST_POLARITY\(1'h0\),\n    \.ARST_VALUE\(([^)]*)\),\n"
                          r"    \.CLK_POLARITY\(1'h1\),\n    \.WIDTH\(32'd(\d+)\)\n  \) (\S+) \(\n"
                          r"    \.ARST\(([^)]*)\),\n    \.CLK\(([^)]*)\),\n    \.D\(([^)]*)\),\n    \.Q\((\\\S+ )\)\n  \);\n")
    for match in list(register.finditer(text)):
        value, width, cell, clear, clock, data, output = match.groups()
        held = output[:-1] + "_held "
        text = text.replace(match.group(0),
                            f"  wire [{int(width) - 1}:0] {held};\n"
                            f"  \\$dff  #(\n    .CLK_POLARITY(1'h1),\n    .WIDTH(32'd{width})\n  ) {cell} (\n"
                            f"    .CLK({clock}),\n    .D({clear} ? {data} : {value}),\n    .Q({held})\n  );\n"
                            f"  assign {output} = {clear} ? {held} : {value};\n")
    if "\\$adff" in text:
        raise SystemExit(f"{path}: a register with an asynchronous clear is left")
    path.write_text(text)


def yosys_miter(folder, top, boxes, rule, constants):
    held = [f"delete -port gold/w:{name} gate/w:{name}; cd gold; connect -nounset -set {name} 1'b{value}; cd ..; "
            f"cd gate; connect -nounset -set {name} 1'b{value}; cd .." for name, value in constants.items()]
    boxed = " ".join(f"{side}/t:{cell}" for side in ("gold", "gate") for cell in MACROS + [CLOCK_GATE] + boxes)
    script = "; ".join([
        "read_liberty -lib " + " ".join(str(file) for file in LIBERTY),
        f"read_verilog -icells {folder}/gold.v.boxes",
        f"read_verilog -sv -overwrite {rule}",
        f"read_verilog -icells {folder}/gold.v", f"rename {top} gold",
        f"read_verilog -icells {folder}/gate.v", f"rename {top} gate",
        "hierarchy -check", "proc", "rename -hide w:_*", *held,
        f"expose -evert {boxed}", "check -assert gold gate",
        "miter -equiv -flatten -make_outcmp -ignore_gold_x gold gate miter", "hierarchy -top miter", "flatten",
        "memory_collect", "memory_map", "async2sync", "dffunmap", "techmap", "setundef -zero", "aigmap",
        "opt_clean", "stat",
        f"write_aiger -zinit -ascii -symbols -map {folder}/miter.map {folder}/miter.aag",
    ])
    run = subprocess.run(["yosys", "-q", "-l", f"{folder}/miter.log", "-p", script],
                         capture_output=True, text=True)
    if run.returncode != 0:
        raise SystemExit(f"{folder}: the miter failed: {run.stderr.strip()[-500:]}")


# Both copies power up in one free state: each register of the mutated copy takes the
# start value of the original's register of its name.
def couple_starts(folder, start_mode, assumed):
    lines = (folder / "miter.aag").read_text().split("\n")
    maximum, inputs, latches, outputs, ands = map(int, lines[0].split()[1:6])
    literal = [int(line) for line in lines[1:1 + inputs]]
    start = {}
    named = set()
    compared = None
    broken = None
    output_names = {}
    for line in (folder / "miter.map").read_text().splitlines():
        field = line.split()
        if field[0] == "output":
            output_names[int(field[1])] = field[3]
        if field[0] == "input":
            named.add(int(field[1]))
        if field[0] == "latch" and field[3] == "gold.u_reset_rule.compared":
            compared = 2 * (inputs + 1 + int(field[1]))
        if field[0] == "latch" and field[3] == "gold.u_assumption_rule.broken":
            broken = 2 * (inputs + 1 + int(field[1]))
        if field[0] == "init" and field[3][:5] in ("gold.", "gate."):
            start[(field[3][:4], field[3][5:], int(field[2]))] = int(field[1])
    replaced = {}
    for (side, name, bit), index in start.items():
        if side == "gate" and ("gold", name, bit) in start:
            replaced[literal[index]] = literal[start[("gold", name, bit)]]
    gold = {index for (side, name, bit), index in start.items() if side == "gold"}
    unpaired = inputs - len(named) - len(gold) - len(replaced)
    if start_mode == "zero":
        replaced = {literal[index]: 0 for index in range(inputs) if index not in named}
    elif unpaired:
        raise SystemExit(f"{folder}: {unpaired} start values or inputs are not shared by both copies")

    def mapped(value):
        value = int(value)
        return replaced.get(value & ~1, value & ~1) | (value & 1)

    position = 1 + inputs
    latch_lines = [lines[position + k].split() for k in range(latches)]
    position += latches
    output_lines = [mapped(lines[position + k]) for k in range(outputs)]
    position += outputs
    and_lines = [list(map(int, lines[position + k].split())) for k in range(ands)]
    symbols = [line for line in lines[position + ands:] if line[:1] in ("i", "l")]

    # outputs count once the reset rule's compared flag is set; the comparison of each output
    # pair is kept apart to name the outputs of a counterexample
    trigger = [index for index, name in output_names.items() if name == "trigger"]
    if compared is None or len(trigger) != 1:
        raise SystemExit(f"{folder}: the miter has no single trigger or no reset rule")
    pairs = [(output_names[index], output_lines[index]) for index in sorted(output_names) if index != trigger[0]]
    and_lines.append([2 * (maximum + 1), compared, output_lines[trigger[0]]])
    maximum += 1
    ands += 1
    if assumed:
        if broken is None:
            raise SystemExit(f"{folder}: the miter has no assumption flag")
        and_lines.append([2 * (maximum + 1), broken ^ 1, 2 * maximum])
        maximum += 1
        ands += 1
    output_lines = [2 * maximum]
    outputs = 1

    data = bytearray(f"aig {maximum} {inputs} {latches} {outputs} {ands}\n".encode())
    for field in latch_lines:
        data += (" ".join([str(mapped(field[1]))] + field[2:]) + "\n").encode()
    for value in output_lines:
        data += f"{value}\n".encode()
    for index, (left, first, second) in enumerate(and_lines):
        if left != 2 * (inputs + latches + 1 + index):
            raise SystemExit(f"{folder}: AND {index} is out of order")
        first, second = sorted((mapped(first), mapped(second)), reverse=True)
        for delta in (left - first, first - second):
            while delta >= 0x80:
                data.append((delta & 0x7F) | 0x80)
                delta >>= 7
            data.append(delta)
    data += ("\n".join(symbols) + "\n").encode()
    (folder / "miter.aig").write_bytes(bytes(data))
    model = {"inputs": inputs, "latches": [(mapped(field[1]), int(field[2]) if len(field) > 2 else 0)
                                           for field in latch_lines],
             "ands": [(left, mapped(first), mapped(second)) for left, first, second in and_lines],
             "property": output_lines[0], "pairs": pairs}
    return len(replaced), model


# The proof's counterexample, simulated on the miter, gives the output pairs that differ.
# Registers start from zero there, since start values are inputs.
def differing_outputs(folder, model):
    path = folder / "cex.txt"
    if not path.exists():
        return ["(the proof wrote no counterexample)"]
    rows = [line.strip() for line in path.read_text().splitlines()]
    frames = [row for row in rows if len(row) == model["inputs"] and set(row) <= {"0", "1"}]
    value = {0: 0}

    def get(literal):
        return value[literal & ~1] ^ (literal & 1)

    state = [start for _, start in model["latches"]]
    found = []
    for step, bits in enumerate(frames):
        for index, bit in enumerate(bits):
            value[2 * (index + 1)] = int(bit)
        for index, bit in enumerate(state):
            value[2 * (model["inputs"] + 1 + index)] = bit
        for left, first, second in model["ands"]:
            value[left] = get(first) & get(second)
        if get(model["property"]):
            found = [f"frame {step}: {name}" for name, literal in model["pairs"] if get(literal) == 0]
            break
        state = [get(following) for following, _ in model["latches"]]
    return found or ["(the counterexample did not replay)"]


def prove(folder, seconds, reduction, engine):
    # pdr after register correspondence, or the sequential equivalence engine that adds
    # retiming, induction and interpolation
    if engine == "dprove":
        search = "dprove -v"
    else:
        search = f"&get; &scorr -F 6; &put; {reduction}print_stats; pdr -T {seconds}"
    command = f"read_aiger {folder}/miter.aig; print_stats; {search}; write_cex -a {folder}/cex.txt"
    try:
        run = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True, timeout=seconds + 300,
                             cwd=folder)
        log = run.stdout + run.stderr
    except subprocess.TimeoutExpired as expired:
        log = (expired.stdout or b"").decode() + "\ntimed out\n"
    (folder / "proof.log").write_text(log)
    if re.search(r"^(Property proved\.|Networks are equivalent\.)", log, re.M):
        return "proved equivalent", log
    if re.search(r"was asserted in frame \d+", log):
        return "outputs differ", log
    return "undecided", log


def run_mutant(mutant, proof, arguments, work, rule):
    folder = work / f"mutant{mutant['number']}"
    for side, edits in (("gold", []), ("gate", mutant.get("edit", []))):
        copy = folder / side
        edit_copy(Path(arguments.rtl), copy, edits)
        if "open" in proof:
            open_instance(copy, proof["open"])
        add_reset_rule(copy, proof["top"], proof["reset"], proof.get("assume"))
        sources = sorted(str(path) for path in copy.glob("*.sv")) + [str(rule)]
        (folder / f"{side}.f").write_text("\n".join(sources) + "\n")

    run = subprocess.run(arguments.reference.split() + [str(folder), proof["top"], " ".join(proof["boxes"])],
                         capture_output=True, text=True)
    if run.returncode != 0:
        raise SystemExit(f"mutant {mutant['number']}: the flat copies failed: {run.stdout}{run.stderr}")
    if (folder / "gold.v").read_text() == (folder / "gate.v").read_text():
        raise SystemExit(f"mutant {mutant['number']}: the edit changed nothing")
    enables = [gates_to_enables(folder / f"{side}.v", proof["clocks"]) for side in ("gold", "gate")]
    for side in ("gold", "gate"):
        clears_to_logic(folder / f"{side}.v")
    yosys_miter(folder, proof["top"], proof["boxes"], rule, proof["constants"])
    start = proof.get("start", arguments.start)
    coupled, model = couple_starts(folder, start, "assume" in proof)
    reduction = "".join(f"{command}; " for command in proof.get("reduce", []))
    verdict, log = prove(folder, proof.get("seconds", arguments.seconds), reduction, proof.get("engine", "pdr"))
    differing = differing_outputs(folder, model) if verdict == "outputs differ" else []
    if verdict == "proved equivalent" and "assume" in proof:
        verdict = "proved equivalent on the stated condition only"

    held = ", ".join(f"{name} = {value}" for name, value in proof["constants"].items()) or "none"
    power_up = "one free state in both copies" if start == "free" else "all registers zero"
    lines = [f"mutant {mutant['number']} at {proof['top']}: {verdict}",
             f"    {mutant['change']}",
             f"    cut out: {', '.join(proof['boxes']) or 'nothing'}; held: {held}; power-up: {power_up}",
             f"    clock gates taken as enables {enables[0]} and {enables[1]}, start values set {coupled}"]
    if "assume" in proof:
        lines.append(f"    assumed of the inputs in every cycle: {proof['assume']}")
    for line in log.splitlines():
        if re.search(r"i/o =|Property proved|was asserted|Reached|timed out|Time =|^Networks are|^K-step", line):
            lines.append(f"    {line.strip()}")
    lines += [f"    differs at {line}" for line in differing[:12]]
    return verdict, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default="tests/cases/mutant_proofs.toml")
    parser.add_argument("--rule", default="tests/cases/mutant_proof_reset.sv")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--set", default="survivors", help="survivors, or caught for the bad case")
    parser.add_argument("--only", type=int, nargs="*", help="mutant numbers")
    parser.add_argument("--work", required=True)
    parser.add_argument("--reference", required=True, help="command that writes the flat copies of a folder")
    parser.add_argument("--seconds", type=int, default=900, help="time limit of each proof, unless its case sets one")
    parser.add_argument("--start", choices=["free", "zero"], default="free",
                        help="power-up state unless a case sets one: one free state in both copies, or all zero")
    parser.add_argument("--jobs", type=int, default=1, help="proofs run side by side")
    arguments = parser.parse_args()

    cases = tomllib.loads(Path(arguments.cases).read_text())
    mutants = [m for m in cases["mutant"] if m["set"] == arguments.set]
    if arguments.only:
        mutants = [m for m in mutants if m["number"] in arguments.only]
    if not mutants:
        raise SystemExit(f"no mutant of set {arguments.set}")

    work = Path(arguments.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    rule = Path(arguments.rule).resolve()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda mutant: run_mutant(mutant, cases["proof"][mutant["proof"]], arguments, work, rule),
                                mutants))
    missed = 0
    for verdict, lines in results:
        print("\n".join(lines))
        if verdict != "proved equivalent":
            missed += 1

    print("assumed: the reset asserted in the first four cycles and every later reset held for at least four, "
          "outputs compared from the ninth cycle, the fifth edge after the first reset can end")
    conditional = sum(verdict.endswith("condition only") for verdict, _ in results)
    if missed:
        print(f"{missed} of {len(mutants)} mutants not proved equivalent, {conditional} of them proved on a condition only")
        return 1
    print(f"all {len(mutants)} mutants proved equivalent")
    return 0


if __name__ == "__main__":
    sys.exit(main())
