# Route the patched nets alone and splice their wires in
import os
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wires import copy_wire, layer_lengths, make_obstruction, shapes  # noqa: E402

out = os.environ["ECO_OUT"]
step = os.environ["ECO_ROUTE_STEP"]
platform = os.environ["PLATFORM_DIR"]
threads = int(os.environ.get("ECO_THREADS", "8"))
LEFS = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/fakeram_256x64.lef",
    f"{platform}/lef/fakeram7_128x64.lef",
]
start = time.time()


def say(message):
    print(f"eco-route: {message} ({time.time() - start:.0f} s)", flush=True)


def fail(message):
    print(f"FAIL eco-route: {message}", flush=True)
    sys.exit(1)


with open(f"{out}/changed_nets.txt") as handle:
    changed = [line.strip() for line in handle if line.strip()]
if not changed:
    fail(f"{out}/changed_nets.txt lists no net")

if step == "prepare":
    # Take the patched nets' wires and guides off, and write the DEF that the scratch session reads
    tech = Tech()
    design = Design(tech)
    design.readDb(f"{out}/1_patch.odb")
    block = design.getBlock()
    for name in changed:
        net = block.findNet(name)
        if net is None:
            fail(f"no net {name} in 1_patch.odb")
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        net.clearGuides()
    design.writeDb(f"{out}/2_1_unrouted.odb")
    odb.write_def(block, f"{out}/2_1_unrouted.def")
    say(f"{len(changed)} nets unrouted in 2_1_unrouted.odb and .def")

elif step == "scratch":
    # Read the DEF, since a scratch database read from the .odb crashes the router
    tech = Tech()
    for lef in LEFS:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(f"{out}/2_1_unrouted.def")
    block = design.getBlock()
    say("read 2_1_unrouted.def")

    # Hold every other net's wires as obstructions, which the router never moves
    wanted = set(changed)
    held = 0
    for net in block.getNets():
        if net.getName() in wanted or net.isSpecial():
            continue
        held += make_obstruction(net)
    say(f"{held} routed nets held as obstructions, {len(wanted)} left to route")

    # Route the patched nets on the flow's layers
    design.evalTclString(f"set_thread_count {threads}")
    design.evalTclString("set_routing_layers -signal M2-M7 -clock M4-M7")
    design.evalTclString(f"global_route -verbose -congestion_report_file {out}/reports/2_2_congestion.rpt")
    design.evalTclString(f"detailed_route -output_drc {out}/reports/2_2_drc.rpt -droute_end_iter 64 -verbose 1")
    violations = 0
    if os.path.exists(f"{out}/reports/2_2_drc.rpt"):
        with open(f"{out}/reports/2_2_drc.rpt") as handle:
            violations = sum(1 for line in handle if line.strip().startswith("violation type:"))
    say(f"router_violations {violations}")
    unrouted = [name for name in changed if block.findNet(name).getWire() is None]
    if unrouted:
        fail(f"{len(unrouted)} patched nets have no wire, {unrouted[0]} first")
    odb.write_db(block.getDb(), f"{out}/2_2_scratch.odb")
    if violations:
        fail(f"{violations} router violations on the patched nets, see {out}/reports/2_2_drc.rpt")

elif step == "splice":
    # Copy the scratch session's wires of the patched nets into the unrouted database
    tech = Tech()
    design = Design(tech)
    design.readDb(f"{out}/2_1_unrouted.odb")
    block = design.getBlock()
    scratch = odb.dbDatabase.create()
    odb.read_db(scratch, f"{out}/2_2_scratch.odb")
    scratch_block = scratch.getChip().getBlock()
    start_db = odb.dbDatabase.create()
    odb.read_db(start_db, os.environ["ECO_BASE"])
    start_block = start_db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    rows = []
    for name in changed:
        copy_wire(scratch_block.findNet(name), block.findNet(name))
        before_net = start_block.findNet(name)
        before = layer_lengths(before_net.getWire() if before_net is not None else None)
        after = layer_lengths(block.findNet(name).getWire())
        layers = sorted(set(before) | set(after), key=lambda layer: int(layer[1:]))
        moved = [layer for layer in layers if before.get(layer, 0) != after.get(layer, 0)]
        rows.append((name, sum(before.values()) / dbu, sum(after.values()) / dbu,
                     " ".join(f"{layer}:{before.get(layer, 0) / dbu:.2f}>{after.get(layer, 0) / dbu:.2f}"
                              for layer in moved)))
    design.writeDb(f"{out}/2_route.odb")
    with open(f"{out}/reports/2_route_nets.txt", "w") as handle:
        handle.write("net before_um after_um layers_changed\n")
        for name, before, after, moved in rows:
            handle.write(f"{name} {before:.2f} {after:.2f} {moved}\n")
    total = sum(row[2] for row in rows)
    say(f"{len(rows)} nets rerouted, {total:.1f} um of wire after against {sum(row[1] for row in rows):.1f} um before")
    say(f"{len(changed)} nets spliced into 2_route.odb")

elif step == "check":
    # Check the spliced wires with the router's own rules, around the patched nets
    tech = Tech()
    design = Design(tech)
    design.readDb(f"{out}/2_route.odb")
    block = design.getBlock()
    margin = 2 * block.getDbUnitsPerMicron()
    boxes = []
    for name in changed:
        metal, _ = shapes(block.findNet(name).getWire())
        box = [min(item[1] for item in metal) - margin, min(item[2] for item in metal) - margin,
               max(item[3] for item in metal) + margin, max(item[4] for item in metal) + margin]
        for other in boxes:
            if box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]:
                other[:] = [min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3])]
                break
        else:
            boxes.append(box)
    design.evalTclString("set_routing_layers -signal M2-M7 -clock M4-M7")
    wanted = set(changed)
    found = []
    for index, box in enumerate(boxes):
        report = f"{out}/reports/2_4_check_{index}.rpt"
        design.evalTclString(f"drt::check_drc -box {{{' '.join(str(value) for value in box)}}} -output_file {report}")
        kind = None
        with open(report) as handle:
            for line in handle:
                if line.startswith("violation type:"):
                    kind = line.split(":", 1)[1].strip()
                elif "srcs:" in line:
                    nets = [item[4:] for item in line.split()[1:] if item.startswith("net:")]
                    if wanted.intersection(nets):
                        found.append(f"{kind} {' '.join(nets)}")
    # Markers between untouched nets are the checker's own at its tile edges,
    # since the detailed router and sign-off's deck found none there
    found = sorted(set(found))
    say(f"checked {len(boxes)} areas around the patched nets: {len(found)} violations on them")
    for line in found:
        print(f"eco-route: violation {line}", flush=True)
    if found:
        fail(f"{len(found)} violations on the patched nets")

else:
    fail(f"unknown step {step}")
