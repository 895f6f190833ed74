# Spare cells on the final database
import argparse
import collections
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow"))
from spare_mix import FLOP_CLOCK, FLOP_MASTER, MIX, TIE_MASTER  # noqa: E402

PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAME = re.compile(r"^spare_c(\d+)_(\w+?)_(\d+|gates|flops)$")
CLOCK_PASS = {"BUF": "A", "INV": "A", "HB": "A", "ICG": "CLK"}

parser = argparse.ArgumentParser()
parser.add_argument("database")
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

# Group the spares by cluster
masters = {label: master for master, label, _ in MIX}
wanted = collections.Counter({label: number for _, label, number in MIX})
clusters = collections.defaultdict(lambda: {"cells": collections.Counter(), "ties": {}})
spare_area = 0.0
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
    for inst in found.get("insts", []):
        is_flop = inst.getMaster().getName() == FLOP_MASTER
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
                if loads or (net is not None and net.getBTerms()):
                    problems.append(f"{inst.getName()}/{mterm.getName()} drives a load")
            elif is_flop and mterm.getName() == "CLK":
                if clock_port(net) != FLOP_CLOCK:
                    problems.append(f"{inst.getName()}/CLK is not on the {FLOP_CLOCK} tree")
            else:
                expected = tie_nets.get("flops" if is_flop else "gates")
                if net is None or expected is None or net.getId() != expected.getId():
                    problems.append(f"{inst.getName()}/{mterm.getName()} is off its cluster's tie net")

    # A tie net feeds the cluster's spares alone
    for kind, net in tie_nets.items():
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
for problem in problems[:20]:
    print(f"spare-cells: {problem}", flush=True)
if problems:
    fail(f"{len(problems)} problems")
print("PASS spare-cells", flush=True)
