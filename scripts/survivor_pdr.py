#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

CELL_MODEL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "survivors", "clock_gate_cell.sv")


class SetupError(Exception):
    pass


def run(command, log, timeout=None, cwd=None):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd).returncode


# DESIGN
# Each copy is flattened with its clock gates turned into load enables. The unknowns left are the
# lane FIFO's read past its last entry and the crossbar's slice select, which only a power-up state
# reaches. Both copies read them as 0, one of the values that don't-care allows.
def read_design(name, sources, top, out_dir):
    script = os.path.join(out_dir, f"{name}.ys")
    with open(script, "w") as ys:
        ys.write(f"read_slang --ignore-assertions {' '.join(sources)} {CELL_MODEL} --top {top}\n")
        ys.write(f"hierarchy -top {top}\n")
        ys.write("proc\n")
        # the cell model's latch input is unknown while the clock is high, when the latch is closed
        ys.write("opt_expr -mux_undef a:src=*clock_gate_cell.sv* t:$mux %i\n")
        ys.write("memory -nomap\nmemory_map\n")
        ys.write("simplemap t:$dlatch t:$and\nopt_clean\n")
        ys.write("formalff -declockgate\nopt_clean\n")
        ys.write(f"write_rtlil {out_dir}/{name}_unknowns.il\n")
        ys.write("setundef -zero\nopt -keepdc\nopt_clean\n")
        ys.write(f"rename {top} {name}\n")
        ys.write(f"write_rtlil {out_dir}/{name}.il\n")
        ys.write("tee -o " + f"{out_dir}/{name}.stat" + " stat\n")
    if run(["yosys", "-q", "-s", script], os.path.join(out_dir, f"{name}.log")):
        raise SetupError(f"Yosys did not read the {name} design (see {out_dir}/{name}.log)")
    text = open(os.path.join(out_dir, f"{name}.il")).read()
    if re.search(r"cell \$(_DLATCH|dlatch)", text):
        raise SetupError(f"a latch is left in the {name} design")
    clocks = set(re.findall(r"connect \\CLK (\S+)", text))
    ports = []
    for width, direction, port in re.findall(r"^  wire (?:width (\d+) )?(input|output) \d+ \\(\S+)$", text, re.M):
        ports.append((port, direction, int(width or 1)))
    unknowns = {}
    before = open(os.path.join(out_dir, f"{name}_unknowns.il")).read()
    for attributes, body in re.findall(r"((?:^  attribute [^\n]*\n)*)^  cell \S+ \S+\n(.*?)^  end\n", before, re.M | re.S):
        if re.search(r"connect \\\S+ [^\n]*\b\d+'[01]*x", body):
            source = re.search(r'src "([^":|]*)', attributes)
            source = os.path.basename(source.group(1)) if source else "unknown source"
            unknowns[source] = unknowns.get(source, 0) + 1
    return ports, clocks, unknowns


# DATA
# A data input that steers nothing reaches its output through logic that treats each bit of a slice
# alike, so a difference at any bit of a slice also shows at its bit 0 for some word. Only bit 0 is
# compared, which leaves the other data registers out of the proof. The steering is checked here.
def check_data(out_dir, output, data_input):
    for name in ("gold", "gate"):
        log = os.path.join(out_dir, f"{name}_data.log")
        command = ["yosys", "-p", f"read_rtlil {out_dir}/{name}.il; "
                   f"select -assert-none w:{data_input} %co* o:* %i o:{output} %d"]
        if run(command, log):
            raise SetupError(f"{data_input} reaches another output than {output} in the {name} design (see {log})")


# LEMMAS
# A lemma file holds one Verilog condition a line over registers of both copies, written as
# {gold:PATH} and {gate:PATH}. Each lemma is asserted from the end of the reset on, next to the
# outputs' equality, and proved with it, so a lemma is never assumed.
def read_lemmas(path):
    lemmas = []
    for line in open(path):
        line = line.split("//")[0].strip()
        if line:
            lemmas.append(line)
    paths = sorted({p for lemma in lemmas for _c, p in re.findall(r"\{(gold|gate):([^}]+)\}", lemma)})
    return lemmas, paths


def expose(out_dir, name, paths):
    # each path becomes an output port probe_N of the design
    path = os.path.join(out_dir, f"{name}.il")
    text = open(path).read()
    ports = [int(n) for n in re.findall(r"^  wire (?:width \d+ )?(?:input|output) (\d+) ", text, re.M)]
    widths = {}
    for index, probe in enumerate(paths):
        pattern = re.compile(r"^  wire (width (\d+) )?\\" + re.escape(probe) + r"$", re.M)
        match = pattern.search(text)
        if not match:
            raise SetupError(f"no register {probe} in the {name} design")
        width = int(match.group(2) or 1)
        widths[probe] = width
        port = max(ports, default=0) + 1 + index
        text = text.replace(match.group(0), match.group(0) + f"\n  wire width {width} output {port} \\probe_{index}", 1)
        end = text.index("\nend\n", match.end())
        text = text[:end] + f"\n  connect \\probe_{index} \\{probe}" + text[end:]
    with open(path, "w") as out:
        out.write(text)
    return widths


# MITER
def write_harness(path, ports, clock, resets, cycles, held, data, lemmas=(), probes=None):
    inputs = [p for p in ports if p[1] == "input" and p[0] not in held]
    outputs = [p for p in ports if p[1] == "output"]
    count_width = max(1, cycles.bit_length())
    lines = ["module harness ("]
    lines.append(",\n".join([f"  input wire [{w - 1}:0] {p}" for p, _d, w in inputs]
                            + [f"  output wire differs_{p}" for p, _d, _w in outputs]))
    lines.append(");")
    lines.append(f"  reg [{count_width - 1}:0] reset_count = 0;")
    lines.append(f"  wire reset_hold = reset_count != {cycles};")
    lines.append(f"  always @(posedge {clock}) if (reset_hold) reset_count <= reset_count + 1;")
    for copy in ("gold", "gate"):
        for p, _d, w in outputs:
            lines.append(f"  wire [{w - 1}:0] {copy}_{p};")
    probes = probes or {}
    for copy in ("gold", "gate"):
        for index, probe in enumerate(probes):
            lines.append(f"  wire [{probes[probe] - 1}:0] {copy}_probe_{index};")
    for copy in ("gold", "gate"):
        pins = [f".probe_{index}({copy}_probe_{index})" for index in range(len(probes))]
        for p, d, w in ports:
            if d == "output":
                pins.append(f".{p}({copy}_{p})")
            elif p in resets:
                pins.append(f".{p}(reset_hold ? {w}'d{resets[p]} : {p})")
            elif p in held:
                pins.append(f".{p}({w}'d{held[p]})")
            else:
                pins.append(f".{p}({p})")
        lines.append(f"  {copy} u_{copy} ({', '.join(pins)});")
    for p, _d, w in outputs:
        if p in data:
            step = data[p][1]
            bits = ", ".join(f"{{copy}}_{p}[{bit}]" for bit in range(w - step, -1, -step))
            lines.append(f"  assign differs_{p} = {{{bits.format(copy='gold')}}} != {{{bits.format(copy='gate')}}};")
        else:
            lines.append(f"  assign differs_{p} = gold_{p} != gate_{p};")
    lines.append("  always @* assert (!(" + " || ".join(f"differs_{p}" for p, _d, _w in outputs) + "));")
    names = list(probes)
    for lemma in lemmas:
        condition = re.sub(r"\{(gold|gate):([^}]+)\}", lambda m: f"{m.group(1)}_probe_{names.index(m.group(2))}", lemma)
        lines.append(f"  always @* if (!reset_hold) assert ({condition});")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


# COMMON START
# Both copies start from one power-up state. Each register of the mutant that has a register of
# the same name in the unchanged copy reads that register's value in the first step, so the
# registers that the reset does not reach start equal, and the mutant's own register is free then.
def share_start(text, equal_except=None, data_step=0):
    module = re.search(r"^module \\harness$.*?^end$", text, re.M | re.S)
    if not module:
        raise SetupError("no harness module in the flat miter")
    body = module.group(0)
    cells = list(re.finditer(r"^  cell \$(dff|ff) (\S+)\n(.*?)^  end\n", body, re.M | re.S))
    inits = set(re.findall(r"attribute \\init \S+\n\s*wire (?:width \d+ )?(\S+)", body))
    gold = {}
    for cell in cells:
        q = re.search(r"^    connect \\Q (.*)$", cell.group(3), re.M).group(1)
        if q.startswith("\\u_gold."):
            gold[q] = cell
    wires, added, edits = [], [], []
    paired = unpaired = lemmas = 0
    for cell in cells:
        q = re.search(r"^    connect \\Q (.*)$", cell.group(3), re.M).group(1)
        names = re.findall(r"(\\\S+|\$\S+)", q)
        if not q.startswith("\\u_gate."):
            continue
        partner = q.replace("\\u_gate.", "\\u_gold.")
        if any(not n.startswith("\\u_gate.") for n in names) or partner not in gold or any(n in inits for n in names):
            unpaired += 1
            continue
        width = int(re.search(r"parameter \\WIDTH (\d+)", cell.group(3)).group(1))
        paired += 1
        free = f"\\start_free_{paired}"
        wires.append(f"  wire width {width} {free}\n")
        edits.append((cell.group(0), cell.group(0).replace(f"    connect \\Q {q}\n", f"    connect \\Q {free}\n")))
        added.append(
            f"  cell $mux \\start_mux_{paired}\n    parameter \\WIDTH {width}\n    connect \\A {free}\n"
            f"    connect \\B {partner}\n    connect \\S \\start_step\n    connect \\Y {q}\n  end\n")
        if equal_except is not None and not re.search(equal_except, q[len("\\u_gate."):]):
            # lemma: this register is equal in both copies from the end of the reset on. A data
            # register is compared at the bits that the outputs' comparison reads.
            compared, left, right = width, partner, q
            if data_step and width % data_step == 0 and " " not in q:
                bits = range(width - data_step, -1, -data_step)
                compared = len(bits)
                left = "{ " + " ".join(f"{partner} [{b}]" for b in bits) + " }"
                right = "{ " + " ".join(f"{q} [{b}]" for b in bits) + " }"
            wires.append(f"  wire \\lemma_equal_{paired}\n")
            added.append(
                f"  cell $eq \\lemma_eq_{paired}\n    parameter \\A_SIGNED 0\n    parameter \\B_SIGNED 0\n"
                f"    parameter \\A_WIDTH {compared}\n    parameter \\B_WIDTH {compared}\n    parameter \\Y_WIDTH 1\n"
                f"    connect \\A {left}\n    connect \\B {right}\n    connect \\Y \\lemma_equal_{paired}\n  end\n"
                f"  cell $assert \\lemma_assert_{paired}\n    connect \\A \\lemma_equal_{paired}\n"
                f"    connect \\EN \\lemma_enable\n  end\n")
            lemmas += 1
    others = re.findall(r"^  cell \$(\w*(?:dff|dlatch|ff)\w*) ", body, re.M)
    if any(kind not in ("dff", "ff") for kind in others):
        raise SetupError("registers with enables are left in the flat miter")
    for old, new in edits:
        body = body.replace(old, new, 1)
    head, rest = body.split("\n", 1)
    body = head + "\n  wire \\start_step\n  wire \\lemma_enable\n" + "".join(wires) + rest
    body = body[: body.rfind("end")] + "  cell $initstate \\start_cell\n    connect \\Y \\start_step\n  end\n" + \
        "  cell $not \\lemma_after_reset\n    parameter \\A_SIGNED 0\n    parameter \\A_WIDTH 1\n    parameter \\Y_WIDTH 1\n" + \
        "    connect \\A \\reset_hold\n    connect \\Y \\lemma_enable\n  end\n" + "".join(added) + "end"
    return text[: module.start()] + body + text[module.end():], paired, unpaired, lemmas


# TRACE
# The counterexample is replayed on the AIGER miter itself, and the registers are named from its map.
def read_aiger(path):
    data = open(path, "rb").read()
    header_end = data.index(b"\n")
    _kind, _m, inputs, latches, outputs, ands, bad = (data[:header_end].split() + [b"0"])[:7]
    inputs, latches, outputs, ands, bad = int(inputs), int(latches), int(outputs), int(ands), int(bad)
    position = header_end + 1
    lines = []
    for _ in range(latches + outputs + bad):
        end = data.index(b"\n", position)
        lines.append([int(v) for v in data[position:end].split()])
        position = end + 1
    gates = []
    for index in range(ands):
        deltas = []
        for _ in range(2):
            value, shift = 0, 0
            while True:
                byte = data[position]
                position += 1
                value |= (byte & 0x7F) << shift
                shift += 7
                if not byte & 0x80:
                    break
            deltas.append(value)
        lhs = 2 * (inputs + latches + index + 1)
        first = lhs - deltas[0]
        gates.append((lhs, first, first - deltas[1]))
    next_state = [line[0] for line in lines[:latches]]
    observed = [line[0] for line in lines[latches:]]
    return inputs, latches, next_state, observed, gates


def reduced_to_false(path):
    if not os.path.isfile(path):
        return False
    inputs, latches, _next_state, observed, gates = read_aiger(path)
    return latches == 0 and observed == [0]


def replay(out_dir, cex_path):
    inputs, latches, next_state, observed, gates = read_aiger(os.path.join(out_dir, "miter.aig"))
    frames = [line.strip() for line in open(cex_path) if line.strip() and line[0] in "01"][1:]
    names = {"input": {}, "latch": {}, "init": {}, "output": {}}
    for line in open(os.path.join(out_dir, "miter.aim")):
        parts = line.split()
        if parts[0] in names:
            names[parts[0]][int(parts[1])] = (parts[3], int(parts[2]))
    state = [0] * latches
    rows = []
    for frame, values in enumerate(frames):
        value = [0] * (2 * (inputs + latches + len(gates) + 1))

        def literal(lit):
            return value[lit & ~1] ^ (lit & 1)

        for index in range(inputs):
            value[2 * (index + 1)] = int(values[index])
        for index in range(latches):
            value[2 * (inputs + index + 1)] = state[index]
        for lhs, first, second in gates:
            value[lhs] = literal(first) & literal(second)
        registers = {}
        for index, (name, bit) in names["latch"].items():
            registers.setdefault(name, {})[bit] = state[index]
        if frame == 0:
            for index, (name, bit) in names["init"].items():
                registers.setdefault(name, {})[bit] = int(values[index])
        ports = {}
        for index, (name, bit) in names["input"].items():
            ports.setdefault(name, {})[bit] = int(values[index])
        differs = [names["output"][i][0] for i, lit in enumerate(observed) if i in names["output"] and literal(lit)]
        rows.append((registers, ports, differs))
        state = [literal(lit) for lit in next_state]

    def word(bits):
        return "".join(str(bits.get(b, "-")) for b in range(max(bits) , -1, -1))

    with open(os.path.join(out_dir, "trace.txt"), "w") as out:
        for cycle, (registers, ports, differs) in enumerate(rows):
            out.write(f"cycle {cycle}: differs {' '.join(differs) or 'nothing'}\n")
            for name in sorted(ports):
                if not name.startswith("in_data"):
                    out.write(f"  input {name} = {word(ports[name])}\n")
            for name in sorted(registers):
                if name.startswith("u_gold."):
                    partner = "u_gate." + name[len("u_gold."):]
                    mark = "  <> " + word(registers[partner]) if partner in registers and registers[partner] != registers[name] else ""
                    out.write(f"  {name[len('u_gold.'):]} = {word(registers[name])}{mark}\n")
    first = next((cycle, differs) for cycle, (_r, _p, differs) in enumerate(rows) if differs) if any(r[2] for r in rows) else None
    return first


# PROOF
def abc_commands(mode, depth, wall, induction=0):
    # The outputs are the assertion and the differs_ flags that make it up, so their OR is the assertion.
    # Signal correspondence merges the registers that are equal in both copies before the search.
    prepare = "read_aiger miter.aig; strash; orpos; scleanup; print_stats; scorr; print_stats; write_aiger reduced.aig"
    if mode == "bmc":
        return f"{prepare}; bmc3 -F {depth} -v; write_cex -a cex.aiw"
    if mode == "induction":
        # the base case from the reset, then the step over as many cycles from any state
        # without the merges, which left the step undecided on survivor 31
        return (f"read_aiger miter.aig; strash; orpos; scleanup; print_stats; bmc3 -F {induction + 1} -v; "
                f"write_cex -a cex.aiw; ind -F {induction + 1} -u -v -T {wall}")
    return f"{prepare}; pdr -v -T {wall}; write_cex -a cex.aiw"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("top")
    parser.add_argument("out_dir")
    parser.add_argument("--sources", required=True)
    parser.add_argument("--file", required=True, help="the one source that the edit changes")
    parser.add_argument("--edit", required=True, help="sed script that makes the mutant")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--reset", required=True, help="reset ports as port=level")
    parser.add_argument("--cycles", type=int, required=True)
    parser.add_argument("--hold", default="", help="inputs held for the whole run as port=value")
    parser.add_argument("--data", default="",
                        help="OUTPUT:INPUT:STEP, a data output compared at one bit of each STEP-bit slice")
    parser.add_argument("--lemmas", default="", help="file of lemmas proved with the outputs' equality")
    parser.add_argument("--equal-except", default="",
                        help="assert every register equal in both copies but those whose name matches this regex")
    parser.add_argument("--induction", type=int, default=0, help="prove by induction over this many cycles, not PDR")
    parser.add_argument("--depth", type=int, default=0, help="bounded run to this many cycles instead of a proof")
    parser.add_argument("--wall", type=int, default=2400)
    args = parser.parse_args()

    name = args.name
    started = time.time()
    out_dir = os.path.abspath(args.out_dir)
    outcome = "could not run"
    try:
        if shutil.which("yosys") is None or shutil.which("yosys-abc") is None:
            raise SetupError("yosys or yosys-abc is missing")
        sources = args.sources.split()
        for path in sources + [args.edit, CELL_MODEL]:
            if not os.path.isfile(path):
                raise SetupError(f"missing input {path}")
        if args.file not in sources:
            raise SetupError(f"{args.file} is not among the sources")
        if os.path.isdir(out_dir):
            shutil.rmtree(out_dir)
        os.makedirs(os.path.join(out_dir, "rtl"))

        # MUTANT
        mutant = os.path.join(out_dir, "rtl", os.path.basename(args.file))
        with open(mutant, "w") as out:
            if subprocess.run(["sed", "-f", args.edit, args.file], stdout=out).returncode:
                raise SetupError(f"the edit {args.edit} did not run")
        change = subprocess.run(["diff", args.file, mutant], capture_output=True, text=True).stdout
        if not change:
            raise SetupError(f"{args.edit} leaves {args.file} unchanged")
        print(f"pdr {name}: {args.file} changed by {os.path.basename(args.edit)}:")
        for line in change.splitlines():
            print(f"  {line}")
        gold_sources = [os.path.abspath(p) for p in sources]
        gate_sources = [mutant if p == args.file else os.path.abspath(p) for p in sources]

        resets = dict(pair.split("=") for pair in args.reset.split())
        held = dict(pair.split("=") for pair in args.hold.split())
        gold_ports, gold_clocks, gold_free = read_design("gold", gold_sources, args.top, out_dir)
        gate_ports, gate_clocks, gate_free = read_design("gate", gate_sources, args.top, out_dir)
        if gold_ports != gate_ports:
            raise SetupError("the two designs have different ports")
        for clocks in (gold_clocks, gate_clocks):
            if clocks != {f"\\{args.clock}"}:
                raise SetupError(f"registers on other clocks than {args.clock}: {' '.join(sorted(clocks))}")
        port_names = {p for p, _d, _w in gold_ports}
        for port in list(resets) + list(held):
            if port not in port_names:
                raise SetupError(f"no port {port} on {args.top}")
        for label, unknowns in (("unchanged design", gold_free), ("mutant", gate_free)):
            listed = ", ".join(f"{count} in {source}" for source, count in sorted(unknowns.items()))
            print(f"pdr {name}: cells with unknown inputs read as 0 in the {label}: {listed or 'none'}")

        data = {}
        for item in args.data.split():
            output, data_input, step = item.split(":")
            data[output] = (data_input, int(step))
            check_data(out_dir, output, data_input)
            print(f"pdr {name}: {data_input} reaches no output but {output}, "
                  f"which is compared at bit 0 of each {step}-bit slice")
        lemmas, probes = read_lemmas(args.lemmas) if args.lemmas else ([], [])
        widths = {}
        if probes:
            widths = expose(out_dir, "gold", probes)
            if expose(out_dir, "gate", probes) != widths:
                raise SetupError("the lemmas' registers differ in width between the two designs")
            print(f"pdr {name}: {len(lemmas)} lemmas from {args.lemmas} over {len(probes)} registers")
        write_harness(os.path.join(out_dir, "harness.v"), gold_ports, args.clock, resets, args.cycles, held, data,
                      lemmas, widths)
        flat = os.path.join(out_dir, "flat.il")
        with open(os.path.join(out_dir, "miter.ys"), "w") as ys:
            ys.write(f"read_rtlil {out_dir}/gold.il\nread_rtlil {out_dir}/gate.il\n")
            ys.write(f"read_verilog -formal {out_dir}/harness.v\n")
            ys.write("hierarchy -top harness\nproc\nflatten\ndffunmap\nopt_clean\n")
            ys.write(f"write_rtlil {flat}\n")
        if run(["yosys", "-q", "-s", os.path.join(out_dir, "miter.ys")], os.path.join(out_dir, "miter.log")):
            raise SetupError(f"the miter was not built (see {out_dir}/miter.log)")
        text, paired, unpaired, equal_lemmas = share_start(open(flat).read(), args.equal_except or None,
                                                                max([step for _i, step in data.values()], default=0))
        if args.equal_except:
            print(f"pdr {name}: {equal_lemmas} lemmas that a register is equal in both copies, "
                  f"all registers but those matching {args.equal_except}")
        with open(os.path.join(out_dir, "start.il"), "w") as out:
            out.write(text)
        print(f"pdr {name}: {paired} registers of the mutant start as in the unchanged design, {unpaired} start free")

        with open(os.path.join(out_dir, "aiger.ys"), "w") as ys:
            ys.write(f"read_rtlil {out_dir}/start.il\nhierarchy -top harness\n")
            ys.write("async2sync\nformalff -clk2ff -ff2anyinit\nsetundef -undriven -anyseq\nopt -fast -keepdc\n")
            ys.write("formalff -anyinit2ff\ntechmap\nopt -fast -keepdc\naigmap\nopt_clean\ntee -o miter.stat stat\n")
            ys.write(f"write_aiger -I -B -zinit -map {out_dir}/miter.aim {out_dir}/miter.aig\n")
        if run(["yosys", "-q", "-s", os.path.join(out_dir, "aiger.ys")], os.path.join(out_dir, "aiger.log"), cwd=out_dir):
            raise SetupError(f"the AIGER miter was not written (see {out_dir}/aiger.log)")

        # RUN
        mode = "bmc" if args.depth else "induction" if args.induction else "pdr"
        proof_started = time.time()
        try:
            run(["yosys-abc", "-c", abc_commands(mode, args.depth, args.wall, args.induction)], os.path.join(out_dir, "abc.log"),
                timeout=args.wall + 120, cwd=out_dir)
        except subprocess.TimeoutExpired:
            pass
        proof_seconds = time.time() - proof_started
        log = open(os.path.join(out_dir, "abc.log")).read()
        if "cmd error" in log:
            raise SetupError(f"ABC refused a command (see {out_dir}/abc.log)")
        if re.search(r"Property proved", log):
            outcome = "proved"
        elif mode == "induction" and "Networks are equivalent" in log and not re.search(r"was asserted in frame", log):
            outcome = f"proved by {args.induction}-step induction"
        elif reduced_to_false(os.path.join(out_dir, "reduced.aig")):
            # the inductive merges alone leave the assertion constant
            outcome = "proved by signal correspondence"
        elif re.search(r"was asserted in frame (\d+)", log):
            outcome = "not equal"
            first = replay(out_dir, os.path.join(out_dir, "cex.aiw")) if os.path.isfile(os.path.join(out_dir, "cex.aiw")) else None
            frame = re.search(r"was asserted in frame (\d+)", log).group(1)
            if first:
                outcome += f" at cycle {first[0]} ({' '.join(name[len('differs_'):] for name in first[1])})"
                print(f"pdr {name}: trace in {out_dir}/trace.txt")
            elif args.lemmas or args.equal_except:
                outcome = f"a lemma fails at cycle {frame} with equal outputs"
                print(f"pdr {name}: trace in {out_dir}/trace.txt")
            else:
                outcome += f" at cycle {frame}, the trace did not replay"
        elif mode == "bmc" and re.search(r"No output asserted in \d+ frames", log):
            outcome = f"equal for {args.depth} cycles"
        else:
            outcome = "no answer"
        print(f"PDR {name}: {outcome}, {mode} {proof_seconds:.0f} s, all steps {time.time() - started:.0f} s, {args.top}")
    except SetupError as error:
        print(f"pdr {name}: {error}")
        print(f"PDR {name}: could not run, {args.top}")
    passed = outcome.startswith("proved")
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
