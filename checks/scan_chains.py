# Scan chain trace
import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_list  # noqa: E402

CHAINS = 16
LOCKUP = re.compile(r"^DLLx\d")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SYNC_FIRST_STAGE = "first_stage"
OUT_GATE = re.compile(r"^AND2")
TIE = re.compile(r"^TIE(LO|HI)")
SPARE_PREFIX = "spare_"
SPARE_CLOCK = "clk_core"


def plain(name):
    return name.replace("\\", "")


def fail(message):
    print(f"FAIL scan-chains: {message}", flush=True)
    sys.exit(1)


def output_net(inst):
    for term in inst.getITerms():
        if term.isOutputSignal() and term.getNet() is not None:
            return term.getNet()
    return None


def clock_of(inst):
    """Port and inversion count behind a clock pin, through buffers, inverters and clock gates."""
    term = inst.findITerm("CLK")
    net = term.getNet() if term else None
    inversions = 0
    for _ in range(64):
        if net is None:
            return None, 0
        ports = [port for port in net.getBTerms() if port.getIoType() == "INPUT"]
        if ports:
            return plain(ports[0].getName()), inversions
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None, 0
        master = driver.getInst().getMaster().getName()
        if CLOCK_GATE.match(master):
            net = driver.getInst().findITerm("CLK").getNet()
        elif BUFFER.match(master) or INVERTER.match(master):
            inversions += bool(INVERTER.match(master))
            net = driver.getInst().findITerm("A").getNet()
        else:
            return None, 0
    return None, 0


def next_stage(net):
    """Chain elements that a net reaches through buffers and inverters, each with its inversions."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for port in current.getBTerms():
            if port.getIoType() == "OUTPUT" and plain(port.getName()).startswith("scan_out"):
                found.append(("port", port, inversions))
        for term in current.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            master = inst.getMaster().getName()
            pin = term.getMTerm().getName()
            if pin == "SI":
                found.append(("flop", inst, inversions))
            elif LOCKUP.match(master) and pin == "D":
                found.append(("latch", inst, inversions))
            elif BUFFER.match(master) or INVERTER.match(master):
                pending.append((output_net(inst), inversions + bool(INVERTER.match(master))))
            elif OUT_GATE.match(master) and gated_by_scan_mode(inst, term):
                pending.append((output_net(inst), inversions))
    return found


def gated_by_scan_mode(inst, term):
    """True for an AND gate whose other input is the scan_mode port, which passes the chain in test."""
    others = [other for other in inst.getITerms() if other.isInputSignal() and other.getId() != term.getId()]
    if len(others) != 1 or others[0].getNet() is None:
        return False
    net = others[0].getNet()
    for _ in range(32):
        if any(plain(port.getName()) == "scan_mode" for port in net.getBTerms()):
            return True
        driver = next((other for other in net.getITerms() if other.isOutputSignal()), None)
        if driver is None or not re.match(r"^(BUF|HB)", driver.getInst().getMaster().getName()):
            return False
        net = driver.getInst().findITerm("A").getNet()
        if net is None:
            return False
    return False


# Parse the arguments
parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--definition", help="write the chain definition to this file")
parser.add_argument("--spares-used", help="spare cells that a metal ECO uses (default $SPARES_USED)")
args = parser.parse_args()

# Read the list of spares in use
# flow/handoff_scan.py imports this check with fixed arguments, so the list
# also comes from the environment.
used = {}
used_path = spare_list.path_from(args.spares_used)
if used_path:
    print(f"scan-chains: reading the spares in use from {used_path}", flush=True)
    try:
        used = spare_list.read(used_path)
    except spare_list.ListError as error:
        fail(str(error))
    print(f"scan-chains: {len(used)} spares in use, "
          f"{sum(entry['role'] == 'flop' for entry in used.values())} of them flops", flush=True)

# Read the database
print(f"scan-chains: reading {args.database}", flush=True)
if not os.path.isfile(args.database):
    fail(f"{args.database} is missing")
db = odb.dbDatabase.create()
try:
    odb.read_db(db, args.database)
except Exception as error:
    fail(f"{args.database} can't be read ({error})")
chip = db.getChip()
block = chip.getBlock() if chip else None
if block is None:
    fail(f"{args.database} holds no block")
ports = {plain(port.getName()): port for port in block.getBTerms()}
scan_flops = [inst for inst in block.getInsts() if inst.findITerm("SI") is not None]
registers = [inst for inst in block.getInsts()
             if inst.findITerm("CLK") is not None and not CLOCK_GATE.match(inst.getMaster().getName())]
spare_flops = [inst for inst in registers if plain(inst.getName()).startswith(SPARE_PREFIX)]
print(f"scan-chains: {len(scan_flops)} scan flops in {block.getName()}, {len(spare_flops)} registers named {SPARE_PREFIX}*",
      flush=True)
list_problems = spare_list.verify(block, used)

# Trace every chain from scan_in to scan_out
chains = []
problems = [f"spare list: {problem}" for problem in list_problems]
reached = set()
for index in range(CHAINS):
    port = ports.get(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        problems.append(f"scan_in[{index}] is missing or open")
        chains.append(None)
        continue
    elements = []
    inversions = 0
    end = None
    net = port.getNet()
    while True:
        found = next_stage(net)
        if len(found) != 1:
            where = f"after {elements[-1][1].getName()}" if elements else f"at scan_in[{index}]"
            problems.append(f"chain {index} {'stops' if not found else 'forks'} {where}")
            break
        kind, item, added = found[0]
        inversions += added
        if kind == "port":
            end = plain(item.getName())
            break
        if item.getId() in reached:
            problems.append(f"chain {index} runs into {item.getName()} a second time")
            break
        reached.add(item.getId())
        clock, clock_inversions = clock_of(item)
        elements.append((kind, item, clock, clock_inversions))
        if kind == "flop":
            inversions += 1
            net = item.findITerm("QN").getNet()
        else:
            net = item.findITerm("Q").getNet()
    if end is not None and end != f"scan_out[{index}]":
        problems.append(f"chain {index} ends at {end}")
    chains.append({"elements": elements, "inverting": inversions % 2, "end": end})
    flops = sum(1 for element in elements if element[0] == "flop")
    latches = len(elements) - flops
    print(f"scan-chains: chain {index} length {flops} lockup latches {latches}"
          f" {'inverting' if inversions % 2 else 'non-inverting'} ends at {end or 'nothing'}", flush=True)

# Check the lockup latches at each change of clock tree
latches = []
for index, chain in enumerate(chains):
    if chain is None:
        continue
    elements = chain["elements"]
    for position, (kind, inst, clock, clock_inversions) in enumerate(elements):
        if clock is None:
            problems.append(f"{inst.getName()} has no clock traced to a port")
        if kind == "latch":
            launch = elements[position - 1] if position > 0 else None
            capture = elements[position + 1] if position + 1 < len(elements) else None
            latches.append((index, sum(1 for element in elements[:position] if element[0] == "flop"), inst, clock))
            if launch is None or launch[2] != clock:
                problems.append(f"lockup {inst.getName()} is not on the clock of the flop before it")
            if capture is None or capture[2] == clock:
                problems.append(f"lockup {inst.getName()} sits where the chain keeps its clock")
        elif kind == "flop" and position > 0:
            previous = elements[position - 1]
            if previous[0] == "flop" and previous[2] != clock:
                problems.append(f"chain {index} passes from {previous[2]} to {clock} at {inst.getName()} with no lockup latch")
        if kind == "flop" and clock_inversions % 2:
            problems.append(f"{inst.getName()} is clocked on the falling edge")
for index, flops_before, inst, clock in latches:
    print(f"scan-chains: lockup {inst.getName()} chain {index} after flop {flops_before} clock {clock}", flush=True)

# End no chain on a synchronizer's first stage
for index, chain in enumerate(chains):
    flops = [element for element in (chain["elements"] if chain else []) if element[0] == "flop"]
    if flops and SYNC_FIRST_STAGE in flops[-1][1].getName():
        problems.append(f"chain {index} ends on the synchronizer stage {flops[-1][1].getName()}")

# Find scan flops on no chain
left_out = [inst.getName() for inst in scan_flops if inst.getId() not in reached]
if left_out:
    problems.append(f"{len(left_out)} scan flops on no chain, first {left_out[0]}")

# Keep the spare flops off the chains
# A spare flop is left out by its name and must also look spare: a non-scan
# master, D on a tie cell, every output open and a clk_core clock. A spare
# flop on the list of spares in use is a functional register that a metal
# ECO made, so its D may be on logic and its QN may drive loads.
spares_left_out = 0
functional = []
for inst in spare_flops:
    name = inst.getName()
    master = inst.getMaster().getName()
    listed = name in used
    faults = []
    if inst.findITerm("SI") is not None or inst.findITerm("SE") is not None:
        faults.append(f"has the scan master {master}")
    data = inst.findITerm("D")
    net = data.getNet() if data else None
    drivers = [term for term in net.getITerms() if term.isOutputSignal()] if net else []
    if listed:
        if not drivers and not (net and net.getBTerms()):
            faults.append(f"has D on {net.getName() if net else 'no net'}, which nothing drives")
    elif len(drivers) != 1 or not TIE.match(drivers[0].getInst().getMaster().getName()) or net.getBTerms():
        faults.append(f"has D on {net.getName() if net else 'no net'}, which no tie cell alone drives")
    loads = 0
    for term in inst.getITerms():
        net = term.getNet()
        if not term.isOutputSignal() or net is None:
            continue
        loads = len([other for other in net.getITerms() if other.getId() != term.getId()]) + len(net.getBTerms())
        if loads and not listed:
            faults.append(f"drives {loads} loads from {term.getMTerm().getName()}")
    clock, _ = clock_of(inst)
    if clock != SPARE_CLOCK:
        faults.append(f"is clocked from {clock or 'no clock port'}, not {SPARE_CLOCK}")
    if inst.getId() in reached:
        faults.append("is on a chain")
    for fault in faults:
        problems.append(f"{'listed' if listed else 'spare'} flop {name} {fault}")
    if listed:
        functional.append(name)
        if not faults:
            print(f"scan-chains: functional register {name} ({master}) off the chains, {SPARE_CLOCK} clock,"
                  f" D on {plain(data.getNet().getName())}, {loads} loads on QN", flush=True)
    else:
        spares_left_out += not faults
if spare_flops:
    print(f"scan-chains: {spares_left_out} of {len(spare_flops) - len(functional)} spare flops left off the chains"
          f" ({SPARE_PREFIX}* name, non-scan master, D on a tie cell, outputs open, {SPARE_CLOCK} clock)", flush=True)
others = [inst for inst in registers if inst.getId() not in reached and inst.findITerm("SI") is None
          and not plain(inst.getName()).startswith(SPARE_PREFIX)]
print(f"scan-chains: {len(others)} other non-scan registers, not named {SPARE_PREFIX}*", flush=True)

# Write the chain definition
if args.definition:
    os.makedirs(os.path.dirname(os.path.abspath(args.definition)), exist_ok=True)
    with open(args.definition, "w") as handle:
        for index, chain in enumerate(chains):
            if chain is None:
                continue
            flops = sum(1 for element in chain["elements"] if element[0] == "flop")
            handle.write(f"chain {index} length {flops} inverting {chain['inverting']} end {chain['end']}\n")
            for kind, inst, clock, _ in chain["elements"]:
                handle.write(f"  {kind} {inst.getName()} {inst.getMaster().getName()} {clock}\n")
    print(f"scan-chains: wrote the chain definition to {args.definition}", flush=True)

# Judge
lengths = [sum(1 for element in chain["elements"] if element[0] == "flop") for chain in chains if chain]
spread = max(lengths) - min(lengths) if lengths else 0
if len(lengths) == CHAINS and spread > 1:
    problems.append(f"lengths spread over {spread} flops")
figure = (f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {len(latches)} lockup latches"
          if lengths else "no chain traced")
for problem in problems[:20]:
    print(f"scan-chains: {problem}", flush=True)
if problems:
    fail(f"{figure}, {len(problems)} problems")
registers_off = ""
if used_path:
    registers_off = f", {len(functional)} functional registers off the chains ({', '.join(functional) or 'none'})"
print(f"PASS scan-chains: {figure}, {sum(lengths)} flops, balanced within {spread};"
      f" {spares_left_out} spare flops left off{registers_off}", flush=True)
