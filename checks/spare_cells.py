# Spare cells on the final database
import argparse
import collections
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_mix import FLOP_CLOCK, FLOP_MASTER, MIX, TIE_MASTER  # noqa: E402
import spare_list  # noqa: E402

PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAME = re.compile(r"^spare_c(\d+)_(\w+?)_(\d+|gates|flops)$")
CLOCK_PASS = {"BUF": "A", "INV": "A", "HB": "A", "ICG": "CLK"}

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--spares-used", help="spare cells that a metal ECO uses (default $SPARES_USED)")
args = parser.parse_args()
problems = []


def fail(message):
    print(f"FAIL spare-cells: {message}", flush=True)
    sys.exit(1)


def clock_port(net, depth=32):
    """Name the port behind a clock net, through buffers, inverters and clock gates."""
    for _ in range(depth):
        if net is None:
            return None
        ports = net.getBTerms()
        if ports:
            return ports[0].getName()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None
        master = driver.getInst().getMaster().getName()
        pin = next((pin for prefix, pin in CLOCK_PASS.items() if master.startswith(prefix)), None)
        if pin is None:
            return None
        net = driver.getInst().findITerm(pin).getNet()
    return None


def driven(net):
    return net is not None and (bool(net.getBTerms()) or any(term.isOutputSignal() for term in net.getITerms()))


# Read the list of spares in use
used = {}
used_path = spare_list.path_from(args.spares_used)
if used_path:
    print(f"spare-cells: reading the spares in use from {used_path}", flush=True)
    try:
        used = spare_list.read(used_path)
    except spare_list.ListError as error:
        fail(str(error))

# Read the database
print(f"spare-cells: reading {args.database}", flush=True)
if not os.path.isfile(args.database):
    fail(f"{args.database} is missing")
db = odb.dbDatabase.create()
try:
    odb.read_db(db, args.database)
except Exception as error:
    fail(f"{args.database} can't be read ({error})")
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    fail(f"{args.database} holds no block")
dbu = block.getDbUnitsPerMicron()
problems.extend(f"spare list: {problem}" for problem in spare_list.verify(block, used))

# Group the spares by cluster
masters = {label: master for master, label, _ in MIX}
wanted = collections.Counter({label: number for _, label, number in MIX})
clusters = collections.defaultdict(lambda: {"cells": collections.Counter(), "ties": {}})
spare_area = 0.0
used_area = 0.0
cell_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in PHYSICAL_TYPES or PHYSICAL_NAMES.match(master.getName()):
        continue
    area = master.getWidth() * master.getHeight() / dbu / dbu
    cell_area += area
    if not inst.getName().startswith("spare_"):
        continue
    spare_area += area
    used_area += area if inst.getName() in used else 0.0
    match = NAME.match(inst.getName())
    if match is None:
        problems.append(f"{inst.getName()} is not a spare cell name that the flow makes")
        continue
    cluster, label, copy = int(match.group(1)), match.group(2), match.group(3)
    if label == "tie":
        if master.getName() != TIE_MASTER:
            problems.append(f"{inst.getName()} is a {master.getName()}, not a {TIE_MASTER}")
        clusters[cluster]["ties"][copy] = inst
        continue
    if label not in masters:
        problems.append(f"{inst.getName()} has no place in the mix")
        continue
    if master.getName() != masters[label]:
        problems.append(f"{inst.getName()} is a {master.getName()}, not a {masters[label]}")
    clusters[cluster]["cells"][label] += 1
    clusters[cluster].setdefault("insts", []).append(inst)

if not clusters:
    fail("the database holds no spare cells")

# Check each cluster's cells and connections
flops = 0
gates = 0
for cluster, found in sorted(clusters.items()):
    if found["cells"] != wanted:
        problems.append(f"cluster {cluster} holds {dict(found['cells'])}, not the mix {dict(wanted)}")
    ties = found["ties"]
    for kind in ("gates", "flops"):
        tie = ties.get(kind)
        if tie is None:
            problems.append(f"cluster {cluster} has no tie cell for its {kind}")
        elif not tie.isDoNotTouch():
            problems.append(f"{tie.getName()} is not dont_touch")
    tie_nets = {kind: tie.findITerm("L").getNet() for kind, tie in ties.items()}

    # A listed cell may take logic on its inputs and drive loads. Its
    # dont_touch and a flop's clock are checked as for any spare.
    for inst in found.get("insts", []):
        is_flop = inst.getMaster().getName() == FLOP_MASTER
        listed = inst.getName() in used
        flops += is_flop
        gates += not is_flop
        if not is_flop and not inst.isDoNotTouch():
            problems.append(f"{inst.getName()} is not dont_touch")
        if is_flop and inst.isDoNotTouch():
            problems.append(f"{inst.getName()} is dont_touch, which stops the tree builder")
        for term in inst.getITerms():
            mterm = term.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                if term.getNet() is None:
                    problems.append(f"{inst.getName()}/{mterm.getName()} has no supply")
                continue
            net = term.getNet()
            if mterm.getIoType() == "OUTPUT":
                loads = [other for other in net.getITerms() if other.isInputSignal()] if net else []
                if (loads or (net is not None and net.getBTerms())) and not listed:
                    problems.append(f"{inst.getName()}/{mterm.getName()} drives a load")
            elif is_flop and mterm.getName() == "CLK":
                if clock_port(net) != FLOP_CLOCK:
                    problems.append(f"{inst.getName()}/CLK is not on the {FLOP_CLOCK} tree")
            elif listed:
                if not driven(net):
                    problems.append(f"{inst.getName()}/{mterm.getName()} is on {net.getName() if net else 'no net'},"
                                    f" which nothing drives")
            else:
                expected = tie_nets.get("flops" if is_flop else "gates")
                if net is None or expected is None or net.getId() != expected.getId():
                    problems.append(f"{inst.getName()}/{mterm.getName()} is off its cluster's tie net")

    # A tie net feeds the cluster's spares alone, unless the tie is listed
    for kind, net in tie_nets.items():
        if ties[kind].getName() in used:
            continue
        for term in net.getITerms():
            if term.isInputSignal() and not term.getInst().getName().startswith(f"spare_c{cluster:02d}_"):
                problems.append(f"tie net {net.getName()} also feeds {term.getInst().getName()}")

# Report
mix = collections.Counter()
for found in clusters.values():
    mix.update(found["cells"])
print(f"spare-cells: {len(clusters)} clusters, {gates} gates and {flops} flops, "
      f"{sum(len(found['ties']) for found in clusters.values())} tie cells", flush=True)
print("spare-cells: mix " + " ".join(f"{label} {count}" for label, count in sorted(mix.items())), flush=True)
print(f"spare-cells: {spare_area:.1f} um2, {100 * spare_area / cell_area:.2f}% of {cell_area:.1f} um2 of standard cells",
      flush=True)

# Figures without the cells in use
left = ""
if used_path:
    roles = collections.Counter(entry["role"] for entry in used.values())
    tie_count = sum(len(found["ties"]) for found in clusters.values())
    left_area = spare_area - used_area
    print(f"spare-cells: in use {len(used)} listed cells, {roles['gate']} gates, {roles['flop']} flops and"
          f" {roles['tie']} tie cells, {used_area:.1f} um2", flush=True)
    for name, entry in sorted(used.items()):
        print(f"spare-cells: in use {name} {entry['cell']} cluster {entry['cluster']} {entry['role']}", flush=True)
    print(f"spare-cells: left as spares {gates - roles['gate']} gates and {flops - roles['flop']} flops,"
          f" {tie_count - roles['tie']} tie cells, {left_area:.1f} um2, {100 * left_area / cell_area:.2f}% of"
          f" {cell_area:.1f} um2 of standard cells", flush=True)
    left = (f": {len(used)} listed cells in use, {gates - roles['gate']} gates, {flops - roles['flop']} flops"
            f" and {tie_count - roles['tie']} tie cells left as spares")

for problem in problems[:20]:
    print(f"spare-cells: {problem}", flush=True)
if problems:
    fail(f"{len(problems)} problems")
print(f"PASS spare-cells{left}", flush=True)
