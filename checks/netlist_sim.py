#!/usr/bin/env python3
# Gate-level runs on the placed netlist
import argparse
import fcntl
import glob
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKS = os.path.join(ROOT, "checks")
TOP = "kingpost"
LIBERTY_GROUPS = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")
LIBERTY_FLAVORS = ("LVT", "RVT", "SLVT")
CLOCK_GATE_MODELS = os.path.join(CHECKS, "clock_gate_cells.v")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_GATE_FUNCTION = {
    "clock_gating_integrated_cell": "latch_posedge_precontrol",
    "state_function": "CLK & IQ",
    "statetable": "L L L : - : L , L L H : - : H , L H L : - : H , L H H : - : H , H - - : - : N",
}
SHIFT_SETUP = {"scan_mode": 1, "scan_en": 1, "frequency_mhz": 100}
MACRO_MODELS = ["tb/kp_mem_pkg.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeram7_128x64.sv"]
STATUS_FIELDS = ("DONE", "FAIL", "FAIL_MASK", "BUSY", "CYCLES")
BENCHES = {
    "shift": ("scan-shift", "checks/scan_shift_tb.sv", "scan_shift_tb"),
    "mbist": ("mbist-netlist", "checks/mbist_netlist_tb.sv", "mbist_netlist_tb"),
}

parser = argparse.ArgumentParser()
parser.add_argument("run", choices=sorted(BENCHES))
parser.add_argument("database")
parser.add_argument("out")
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--scan-json", help="scan chain definition that the shift run follows")
parser.add_argument("--tap-json", help="TAP instruction list that the MBIST run follows")
parser.add_argument("--models", help="folder of compiled benches, shared between runs of the same sources")
parser.add_argument("--plusarg", action="append", default=[], help="pass this plusarg to the bench")
parser.add_argument("--timeout", type=int, default=3600, help="seconds for the whole check")
args = parser.parse_args()
args.database = os.path.abspath(args.database)
args.out = os.path.abspath(args.out)
check, bench_file, bench_top = BENCHES[args.run]
started = time.time()


def say(message):
    print(f"{check}: {message}", flush=True)


def fail(message):
    print(f"FAIL {check}: {message}", flush=True)
    sys.exit(1)


def run(name, command, log, seconds, env=None):
    """Run one step with its own log, failing the check on an error or a time-out."""
    left = args.timeout - (time.time() - started)
    seconds = min(seconds, max(left, 1))
    say(f"{name} ({' '.join(command[:3])} ...)")
    begin = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                    env=dict(os.environ, **(env or {})), timeout=seconds)
        except subprocess.TimeoutExpired:
            fail(f"{name} timed out after {seconds:.0f} s, see {log}")
        except OSError as error:
            fail(f"{name} could not start ({error})")
    say(f"{name} took {time.time() - begin:.0f} s")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        for line in tail:
            print(f"  {line}", flush=True)
        fail(f"{name} failed with exit code {result.returncode}, see {log}")


def liberty_files(groups=LIBERTY_GROUPS, flavors=LIBERTY_FLAVORS):
    platform = os.environ.get("FLOW_HOME", "")
    files = []
    for group in groups:
        for flavor in flavors:
            found = sorted(glob.glob(f"{platform}/platforms/asap7/lib/NLDM/asap7sc7p5t_{group}_{flavor}_TT_nldm_*.lib*"))
            if not found:
                fail(f"no TT Liberty for {group} {flavor} under $FLOW_HOME/platforms/asap7")
            files.append(found[0])
    return files


def plain(name):
    return name.replace("\\", "").strip()


def netlist_instances(netlist):
    """Cell and pin list of every instance, by instance name without escapes."""
    instances = {}
    pattern = re.compile(r"^\s+(\w+)\s+(\\?\S+)\s+\((.*)$")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("input", "output", "wire", "inout", "assign"):
                instances[plain(match.group(2))] = (match.group(1), not match.group(3).strip().startswith(")"))
    return instances


def module_outputs(path):
    """Output pins of each module in a Verilog file."""
    outputs = {}
    module = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*module\s+\\?(\w+)", line)
            if match:
                module = match.group(1)
                outputs[module] = []
                continue
            match = re.match(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", line)
            if match and module:
                outputs[module].append(match.group(1))
    return outputs


def netlist_ports(netlist):
    """Ports of the top as (direction, base name, width or None)."""
    ports = {}
    pattern = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?\\?([A-Za-z_][\w]*)(?:\[(\d+)\])?\s*;")
    with open(netlist) as handle:
        for line in handle:
            if line.lstrip().startswith(("wire", "assign")):
                break
            match = pattern.match(line)
            if not match:
                continue
            direction, high, low, base, bit = match.groups()
            if high is not None:
                ports[base] = (direction, int(high) + 1, "vector")
            elif bit is not None:
                width = max(ports.get(base, (direction, 0, "bits"))[1], int(bit) + 1)
                ports[base] = (direction, width, "bits")
            else:
                ports[base] = (direction, None, "scalar")
    return ports


def write_wrapper(netlist, path):
    """A wrapper with the RTL's vector ports around the netlist's bit ports."""
    ports = netlist_ports(netlist)
    if not ports:
        fail(f"no ports found in {netlist}")
    lines = ["// Netlist with vector ports", f"module {TOP}_bus ("]
    declarations = []
    for base, (direction, width, _) in sorted(ports.items()):
        span = f"[{width - 1}:0] " if width else ""
        declarations.append(f"  {direction} wire {span}{base}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append(f"  {TOP} u_netlist (")
    connections = []
    for base, (direction, width, kind) in sorted(ports.items()):
        if kind == "bits":
            connections += [f"    .\\{base}[{bit}] ({base}[{bit}])" for bit in range(width)]
        else:
            connections.append(f"    .{base}({base})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return ports


def write_stubs(instances, models, path):
    """Empty modules for the physical cells, which have no pins and no function."""
    defined = set()
    for model in models:
        with open(model) as handle:
            defined.update(re.findall(r"^\s*module\s+\\?(\w+)", handle.read(), re.M))
    used = {}
    for cell, connected in instances.values():
        used[cell] = used.get(cell, False) or connected
    missing = sorted(cell for cell in used if cell not in defined)
    physical = [cell for cell in missing if not used[cell]]
    unknown = [cell for cell in missing if used[cell]]
    if unknown:
        fail(f"no model for {len(unknown)} cells: {', '.join(unknown[:8])}")
    with open(path, "w") as handle:
        handle.write("// Physical cells without pins\n")
        for cell in physical:
            handle.write(f"module {cell};\nendmodule\n")
    say(f"{len(used)} cell types in the netlist, {len(physical)} physical ones without pins")


def liberty_cell(text, cell):
    """Attributes of one cell group of a Liberty file, with its statetable rows."""
    start = re.search(rf"\bcell\s*\(\s*\"?{cell}\"?\s*\)", text)
    if not start:
        return None
    end = re.search(r"\n\s*cell\s*\(", text[start.end():])
    body = text[start.end():start.end() + end.start()] if end else text[start.end():]
    found = {}
    for name in ("clock_gating_integrated_cell", "state_function"):
        match = re.search(rf"\b{name}\s*:\s*\"?([^;\"]+)\"?\s*;", body)
        found[name] = match.group(1).strip() if match else None
    table = re.search(r"\btable\s*:\s*\"(.*?)\"\s*;", body, re.S)
    found["statetable"] = " ".join(table.group(1).replace("\\", " ").replace(",", " , ").split()) if table else None
    return found


def check_clock_gates(instances):
    """Every ICG cell of the netlist has a model, and the kit gives each modelled cell ICGx1's function."""
    modelled = sorted(cell for cell in module_outputs(CLOCK_GATE_MODELS) if CLOCK_GATE.match(cell))
    used = {}
    for name, (cell, _) in instances.items():
        if CLOCK_GATE.match(cell):
            used.setdefault(cell, []).append(name)
    others = sorted(cell for cell in used if cell not in modelled)
    if others:
        for cell in others:
            say(f"{cell} at {', '.join(sorted(used[cell])[:4])}")
        fail(f"the netlist holds the clock gate {', '.join(others)}, and only {', '.join(modelled)} are modelled")
    text = ""
    for path in liberty_files(("SEQ",), ("RVT",)):
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as handle:
            text += handle.read()
    for cell in modelled:
        attributes = liberty_cell(text, cell)
        if attributes is None:
            fail(f"the kit's SEQ RVT Liberty has no {cell}")
        for name, value in CLOCK_GATE_FUNCTION.items():
            if attributes[name] != value:
                fail(f"the kit gives {cell} the {name} '{attributes[name]}', which its model does not follow")
    say("clock gates " + ", ".join(f"{len(used[cell])} {cell}" for cell in sorted(used))
        + f"; {len(modelled)} sizes modelled, each with ICGx1's statetable in the kit")


def read_json(path, kind):
    if not path:
        fail(f"no {kind} was given")
    say(f"reading the {kind} {path}")
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"the {kind} {path} can't be read ({error})")


def scan_plusargs(path, instances, cell_outputs, ports, include, table):
    """Chains, ports, lengths, polarity and cell places of the scan view, for the shift bench."""
    view = read_json(path, "scan chain definition")
    problems = []

    def need(condition, message):
        if not condition:
            problems.append(message)
        return condition

    chains = view.get("chains") if isinstance(view, dict) else None
    if not need(isinstance(chains, list) and chains, "no chains list"):
        chains = []
    width_in = (ports.get("scan_in") or (None, 0))[1] or 0
    width_out = (ports.get("scan_out") or (None, 0))[1] or 0
    need(len(chains) == width_in == width_out,
         f"{len(chains)} chains for {width_in} scan_in and {width_out} scan_out ports")

    setup = (view.get("test_setup") or {}).get("shift") if isinstance(view, dict) else None
    need(setup == SHIFT_SETUP, f"the shift setup is {setup}, and the bench applies {SHIFT_SETUP}")

    plusargs = [f"+chains={len(chains)}"]
    probes = []
    used_in, used_out, listed = set(), set(), set()
    for position, chain in enumerate(chains):
        label = f"chain {position}"
        if not need(isinstance(chain, dict), f"{label} is not an object"):
            continue
        label = str(chain.get("name", label))
        scan_in = re.fullmatch(r"scan_in\[(\d+)\]", str(chain.get("scan_in")))
        scan_out = re.fullmatch(r"scan_out\[(\d+)\]", str(chain.get("scan_out")))
        need(scan_in and int(scan_in.group(1)) < width_in and scan_in.group(1) not in used_in,
             f"{label} has the scan-in port {chain.get('scan_in')}")
        need(scan_out and int(scan_out.group(1)) < width_out and scan_out.group(1) not in used_out,
             f"{label} has the scan-out port {chain.get('scan_out')}")
        used_in.add(scan_in.group(1) if scan_in else None)
        used_out.add(scan_out.group(1) if scan_out else None)
        length = chain.get("length")
        inverting = chain.get("inverting")
        cells = chain.get("cells")
        lockups = chain.get("lockup_latches")
        need(isinstance(length, int) and length > 0, f"{label} has the length {length}")
        need(isinstance(inverting, bool), f"{label} has the inversion {inverting}")
        if not need(isinstance(cells, list) and isinstance(lockups, list), f"{label} has no cell or lockup list"):
            continue

        # Place each listed cell by the flops ahead of it
        latch_names = {lockup.get("instance"): lockup for lockup in lockups if isinstance(lockup, dict)}
        need(len(latch_names) == len(lockups), f"{label} has a lockup latch without an instance")
        flops = 0
        runs = []
        for index, entry in enumerate(cells):
            if not need(isinstance(entry, dict) and {"instance", "cell", "clock"} <= set(entry),
                        f"{label} has the cell entry {entry}"):
                continue
            name = plain(entry["instance"])
            need(name not in listed, f"{name} is listed twice")
            listed.add(name)
            if not runs or runs[-1]["clock"] != entry["clock"]:
                runs.append({"clock": entry["clock"], "first": index, "count": 0})
            runs[-1]["count"] += 1
            latch = entry["instance"] in latch_names
            if latch:
                after = latch_names[entry["instance"]].get("after_flop")
                need(after == flops, f"{label} gives {name} after flop {after} and lists it after flop {flops}")
            else:
                flops += 1
            master = instances.get(name, (None,))[0]
            if not need(master == entry["cell"], f"{name} is {entry['cell']} in the view and {master} in the netlist"):
                continue
            outputs = cell_outputs.get(master, [])
            if need(len(outputs) == 1, f"{master} of {name} has the outputs {outputs}"):
                probes.append((name, outputs[0], position, flops, int(latch)))
        need(flops == length, f"{label} has the length {length} and lists {flops} flops")
        missing = [name for name in latch_names if plain(str(name)) not in listed]
        need(not missing, f"{label} gives the lockup latch {missing[:1]}, which its cell list does not hold")
        need(chain.get("clock_domains") == runs, f"{label} has the clock runs {chain.get('clock_domains')}"
             f" and its cell list {runs}")
        if scan_in and scan_out:
            plusargs += [f"+in{position}={scan_in.group(1)}", f"+out{position}={scan_out.group(1)}",
                         f"+length{position}={length}", f"+invert{position}={int(bool(inverting))}"]

    for problem in problems[:20]:
        say(problem)
    if problems:
        fail(f"{len(problems)} problems in the scan chain definition {path}")

    # Probe every listed cell, in name order so that the compiled bench depends only on the cells
    order = sorted(probes)
    with open(include, "w") as handle:
        handle.write("// Outputs of the cells in the scan chain definition, written by checks/netlist_sim.py\n")
        handle.write(f"localparam int PROBES = {len(order)};\n")
        handle.write("wire [PROBES-1:0] probe_value;\n")
        for index, (name, pin, _, _, _) in enumerate(order):
            reference = name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "
            handle.write(f"assign probe_value[{index}] = dut.u_netlist.{reference}.{pin};\n")
    with open(table, "w") as handle:
        for name, _, chain, place, latch in order:
            handle.write(f"{chain} {place} {latch} {name}\n")
    plusargs.append(f"+probes={table}")
    latches = sum(probe[4] for probe in order)
    say(f"{len(chains)} chains of {min(chain['length'] for chain in chains)} to"
        f" {max(chain['length'] for chain in chains)} flops, {len(order)} cells probed at their listed places,"
        f" {latches} of them lockup latches")
    return plusargs


def bit_range(text):
    match = re.fullmatch(r"(\d+)(?::(\d+))?", str(text))
    if not match:
        return None
    high = int(match.group(1))
    low = int(match.group(2)) if match.group(2) is not None else high
    return (low, high) if low <= high else None


def tap_plusargs(path):
    """Instruction codes, register fields and MBIST sequence of the TAP list, for the MBIST bench."""
    view = read_json(path, "TAP instruction list")
    problems = []

    def need(condition, message):
        if not condition:
            problems.append(message)
        return condition

    def stop():
        for problem in problems[:20]:
            say(problem)
        if problems:
            fail(f"{len(problems)} problems in the TAP instruction list {path}")

    if not isinstance(view, dict):
        fail(f"the TAP instruction list {path} is not an object")
    ir_length = view.get("ir_length")
    need(isinstance(ir_length, int) and 1 <= ir_length <= 32, f"the IR length is {ir_length}")
    binary = re.compile(rf"[01]{{{ir_length}}}") if isinstance(ir_length, int) else re.compile("$^")
    need(binary.fullmatch(str(view.get("ir_capture"))), f"the IR captures {view.get('ir_capture')}")
    idcode = re.fullmatch(r"0x([0-9A-Fa-f]{8})", str(view.get("idcode")))
    need(idcode, f"the IDCODE is {view.get('idcode')}")
    instructions = {}
    for entry in view.get("instructions") or []:
        if need(isinstance(entry, dict) and "name" in entry, f"the instruction entry {entry}"):
            instructions[entry["name"]] = entry
    for name in ("IDCODE", "MBIST_CTRL", "MBIST_STATUS"):
        entry = instructions.get(name)
        if need(entry is not None, f"no instruction {name}"):
            need(binary.fullmatch(str(entry.get("opcode"))), f"{name} has the opcode {entry.get('opcode')}")
            need(isinstance(entry.get("length"), int) and 1 <= entry["length"] <= 32,
                 f"{name} has the register length {entry.get('length')}")
    need(view.get("reset_instruction") == "IDCODE", f"the reset instruction is {view.get('reset_instruction')}")
    codes = [str(entry.get("opcode")) for entry in instructions.values() if binary.fullmatch(str(entry.get("opcode")))]
    need(len(codes) == len(set(codes)), f"the opcodes {codes} are not distinct")
    stop()
    need(instructions["IDCODE"].get("captures") == view["idcode"],
         f"IDCODE captures {instructions['IDCODE'].get('captures')} and the list gives {view['idcode']}")

    # Status fields
    status = instructions["MBIST_STATUS"]
    fields = {}
    for field in status.get("fields") or []:
        span = bit_range(field.get("bits")) if isinstance(field, dict) else None
        if need(span and span[1] < status["length"], f"the status field {field}"):
            fields[field.get("name")] = span
    for name in STATUS_FIELDS:
        need(name in fields, f"MBIST_STATUS has no field {name}")
    taken = [bit for low, high in fields.values() for bit in range(low, high + 1)]
    need(len(taken) == len(set(taken)), "the status fields overlap")
    stop()
    for name in ("DONE", "FAIL", "BUSY"):
        need(fields[name][0] == fields[name][1], f"{name} spans bits {fields[name]}")

    # Macros of the failing-macro mask
    macros = view.get("macros") or []
    mask_low, mask_high = fields["FAIL_MASK"]
    need(len(macros) == mask_high - mask_low + 1, f"{len(macros)} macros for a mask of bits {mask_low} to {mask_high}")
    plusargs = []
    names = set()
    for position, macro in enumerate(macros):
        if not need(isinstance(macro, dict) and isinstance(macro.get("bit"), int) and macro.get("instance"),
                    f"the macro entry {macro}"):
            continue
        need(macro["bit"] == mask_low + macro.get("index", -1), f"macro {macro.get('index')} is at mask bit {macro['bit']}")
        need(macro["instance"] not in names, f"{macro['instance']} is listed twice")
        names.add(macro["instance"])
        plusargs += [f"+macro_bit{position}={macro['bit']}", f"+macro_name{position}={macro['instance']}"]
    plusargs.append(f"+macros={len(macros)}")

    # Read every step of the three sequences
    def register(name):
        return instructions[name]["opcode"], instructions[name]["length"]

    steps = {}
    for sequence in ("start_mbist", "read_result", "release_srams"):
        read = []
        current = None
        for step in (view.get("sequences") or {}).get(sequence) or []:
            step = str(step)
            shift_ir = re.fullmatch(r"shift IR ([01]+) \((\w+)\), Update-IR", step)
            shift_dr = re.fullmatch(r"shift DR ([01]+), Update-DR", step)
            poll = re.fullmatch(r"Capture-DR and shift (\d+) bits until bit (\d+) \((\w+)\) reads ([01])", step)
            result = re.fullmatch(r"read ((?:\w+(?: \(bit \d+\))?)(?:(?:, | and )\w+(?: \(bit \d+\))?)*) from that word", step)
            if step == "Test-Logic-Reset, then Run-Test/Idle":
                read.append(("reset",))
            elif shift_ir:
                name = shift_ir.group(2)
                if need(name in instructions and binary.fullmatch(shift_ir.group(1)), f"{sequence}: '{step}'"):
                    need(shift_ir.group(1) == instructions[name].get("opcode"),
                         f"{sequence} shifts IR {shift_ir.group(1)} for {name}, whose opcode is"
                         f" {instructions[name].get('opcode')}")
                    current = name
                    read.append(("ir", name))
            elif shift_dr:
                if need(current is not None, f"{sequence}: '{step}' with no instruction loaded"):
                    read.append(("dr", int(shift_dr.group(1), 2)))
            elif poll:
                length, bit, name, value = int(poll.group(1)), int(poll.group(2)), poll.group(3), int(poll.group(4))
                need(current is not None and length == instructions[current]["length"],
                     f"{sequence} shifts {length} bits of {current}")
                need(fields.get(name) == (bit, bit), f"{sequence} polls bit {bit} as {name}")
                read.append(("poll", name, value))
            elif result:
                for name, bit in re.findall(r"(\w+)(?: \(bit (\d+)\))?", result.group(1)):
                    if name == "and":
                        continue
                    need(name in fields and (not bit or fields[name] == (int(bit), int(bit))),
                         f"{sequence} reads {name} {bit}")
                read.append(("read",))
            else:
                need(False, f"{sequence}: can't read the step '{step}'")
        steps[sequence] = read
    stop()
    forms = {
        "start_mbist": [("reset",), ("ir",), ("dr",)],
        "read_result": [("ir",), ("poll",), ("read",)],
        "release_srams": [("ir",), ("dr",)],
    }
    for sequence, form in forms.items():
        need([step[:1] for step in steps[sequence]] == form, f"{sequence} has the steps {steps[sequence]}")
    stop()
    start_register, start_value = steps["start_mbist"][1][1], steps["start_mbist"][2][1]
    poll_register, poll_field, poll_value = steps["read_result"][0][1], steps["read_result"][1][1], steps["read_result"][1][2]
    release_register, release_value = steps["release_srams"][0][1], steps["release_srams"][1][1]
    need(poll_field == "DONE", f"read_result polls {poll_field}")
    need(poll_register == "MBIST_STATUS", f"read_result reads {poll_register}")
    stop()

    opcode, length = register("IDCODE")
    plusargs += [f"+ir_length={ir_length}", f"+ir_capture={view['ir_capture']}",
                 f"+idcode_opcode={opcode}", f"+idcode_length={length}", f"+idcode={idcode.group(1)}"]
    opcode, length = register(start_register)
    plusargs += [f"+start_opcode={opcode}", f"+start_length={length}", f"+start_value={start_value}"]
    opcode, length = register(poll_register)
    plusargs += [f"+status_opcode={opcode}", f"+status_length={length}", f"+done_value={poll_value}"]
    opcode, length = register(release_register)
    plusargs += [f"+release_opcode={opcode}", f"+release_length={length}", f"+release_value={release_value}"]
    for name in STATUS_FIELDS:
        plusargs += [f"+{name.lower()}_low={fields[name][0]}", f"+{name.lower()}_high={fields[name][1]}"]
    say(f"IR {ir_length} bits capturing {view['ir_capture']}, IDCODE {view['idcode']} at {register('IDCODE')[0]},"
        f" RUN by {start_register} {register(start_register)[0]}, status by {poll_register} {register(poll_register)[0]},"
        f" {len(macros)} macros in the mask")
    return plusargs


def compiled_bench(sources, command, build):
    """Compile the bench unless the same sources were compiled before, and return its executable."""
    digest = hashlib.sha256(" ".join(command).replace(args.out, "OUT").encode())
    for path in sources:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    stamp = digest.hexdigest()
    folder = os.path.join(args.models, f"{args.run}-{stamp[:16]}") if args.models else build
    os.makedirs(folder, exist_ok=True)
    executable = os.path.join(folder, bench_top)
    with open(os.path.join(folder, "lock"), "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        stamp_file = os.path.join(folder, "sources.sha256")
        if os.path.isfile(executable) and os.path.isfile(stamp_file) and open(stamp_file).read().strip() == stamp:
            say(f"bench already compiled from the same sources in {folder}")
            return executable
        if os.path.exists(stamp_file):
            os.remove(stamp_file)
        run("compile with Verilator", command + ["--Mdir", folder, "-j", str(args.threads)],
            os.path.join(args.out, "verilator.log"), 2400)
        if not os.path.isfile(executable):
            fail(f"Verilator wrote no bench to {executable}")
        with open(stamp_file, "w") as handle:
            handle.write(stamp + "\n")
    return executable


# Write the netlist
os.makedirs(args.out, exist_ok=True)
say(f"reading {args.database}")
if not os.path.isfile(args.database):
    fail(f"{args.database} is missing")
netlist = os.path.join(args.out, "netlist.v")
if os.path.exists(netlist):
    os.remove(netlist)
run("write the netlist", ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "checks/write_netlist.tcl"],
    os.path.join(args.out, "netlist.log"), 900, {"NETLIST_DB": args.database, "NETLIST_OUT": netlist})
if not os.path.isfile(netlist):
    fail(f"openroad wrote no netlist to {netlist}")
instances = netlist_instances(netlist)
say(f"{len(instances)} instances in the netlist")

# Allow only the modelled clock gates
check_clock_gates(instances)

# Build the cell models from the kit's Liberty
cells = os.path.join(args.out, "cells.v")
reads = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty_files())
run("build cell models from Liberty", ["yosys", "-q", "-p", f"{reads} write_verilog -noattr {cells}"],
    os.path.join(args.out, "cells.log"), 600)
stubs = os.path.join(args.out, "physical_cells.v")
macro_models = [os.path.join(ROOT, path) for path in MACRO_MODELS]
write_stubs(instances, [cells, CLOCK_GATE_MODELS] + macro_models, stubs)
wrapper = os.path.join(args.out, "netlist_bus.v")
ports = write_wrapper(netlist, wrapper)
say(f"wrapped {len(ports)} ports")

# Read the hand-off view that the bench follows
plusargs = []
generated = []
if args.run == "shift":
    include = os.path.join(args.out, "scan_probes.svh")
    table = os.path.join(args.out, "scan_probes.txt")
    cell_outputs = module_outputs(cells)
    plusargs = scan_plusargs(args.scan_json, instances, cell_outputs, ports, include, table)
    generated = [include]
else:
    plusargs = tap_plusargs(args.tap_json)

# Compile with Verilator
sources = macro_models + [cells, CLOCK_GATE_MODELS, stubs, netlist, wrapper, os.path.join(ROOT, bench_file)]
command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
           "--top-module", bench_top, f"+incdir+{args.out}", "--output-split", "20000",
           "-CFLAGS", "-O1", "-o", bench_top] + sources
executable = compiled_bench(sources + generated, command, os.path.join(args.out, "obj"))

# Run the bench
log = os.path.join(args.out, f"{args.run}.log")
with open(os.path.join(args.out, f"{args.run}.cmd"), "w") as handle:
    handle.write(" ".join([executable] + plusargs + args.plusarg) + "\n")
run("simulate", [executable] + plusargs + args.plusarg, log, 900)
with open(log) as handle:
    lines = handle.read().splitlines()
verdicts = [line for line in lines if re.match(r"^(PASS|FAIL) ", line)]
for line in lines:
    if line.startswith(("chain ", "measured ", "probe ", "FIGURE", "status ", "tap: ", "macro ", "stuck-at ")):
        print(f"  {line}", flush=True)
elapsed = time.time() - started
if not verdicts:
    for line in lines[-10:]:
        print(f"  {line}", flush=True)
    fail(f"the bench gave no verdict ({elapsed:.0f} s)")
verdict = verdicts[-1].split(" ", 1)
if len(verdicts) != 1 or verdict[0] != "PASS":
    fail(f"{verdict[1]} ({elapsed:.0f} s)")
print(f"PASS {check}: {verdict[1]} ({elapsed:.0f} s)", flush=True)
