# Release 1.2 patch on spare cells
import math
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow"))
from netlogic import NetLogic, read_functions  # noqa: E402
from spare_mix import FLOP_MASTER, MIX, TIE_MASTER  # noqa: E402

base = os.environ["ECO_BASE"]
out = os.environ["ECO_OUT"]
spares_list = os.environ.get("ECO_SPARES", "eco/spares_used.tsv")
lib_dir = os.environ["FLOW_LIB"]
WIDTH = 8192


def say(message):
    print(f"eco-patch: {message}", flush=True)


def fail(message):
    print(f"FAIL eco-patch: {message}", flush=True)
    sys.exit(1)


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


tech = Tech()
design = Design(tech)
design.readDb(base)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
functions = read_functions(lib_dir)
logic = NetLogic(block, functions, width=WIDTH, seed=12)


def inst(name):
    found = block.findInst(escaped(name))
    if found is None:
        fail(f"no instance {name}")
    return found


def pin_net(name, pin):
    term = inst(name).findITerm(pin)
    if term is None or term.getNet() is None:
        fail(f"{name}/{pin} is not connected")
    return term.getNet()


def place(term_or_inst):
    box = term_or_inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def popcount(vector):
    return bin(vector).count("1")


# Registers that the patch reads or feeds
flags = [f"core_overflow[{index}]_reg" for index in range(16)]
flag_nets = [pin_net(name, "D") for name in flags]
rdata = {bit: f"axil_rdata[{bit}]_reg" for bit in (0, 9, 10)}
tap_dr = {bit: f"u_tap.dr[{bit}]_reg" for bit in (28, 29)}
status9 = "core_status[9]_reg"
address = [f"u_regfile.read_addr_q[{bit}]_reg" for bit in range(10)]
tap_state = [f"u_tap.u_state.g_bit[{bit}].u_cell" for bit in range(4)]
tap_ir = [f"u_tap.u_ir.g_bit[{bit}].u_cell" for bit in range(4)]
for name in flags + list(rdata.values()) + list(tap_dr.values()) + [status9] + address + tap_state + tap_ir:
    inst(name)
say(f"found the 16 flags, axil_rdata bits 0, 9 and 10, TAP data register bits 28 and 29")


# Bias the read address towards the control page, so that the word decodes are exercised
for bit, name in enumerate(address):
    if bit >= 2:
        # Address bits 2 to 9 are mostly 0, so QN is mostly 1
        logic.set_source(escaped(name), "QN", logic.random_vector() | logic.random_vector() | logic.random_vector())


def derivative(net, source, pin="QN"):
    """Where a net depends on a source: its value with the source at 0 against 1."""
    saved = logic.fixed.get((escaped(source), pin))
    logic.set_source(escaped(source), pin, 0)
    low = logic.value(net)
    logic.set_source(escaped(source), pin, logic.mask)
    high = logic.value(net)
    if saved is None:
        del logic.fixed[(escaped(source), pin)]
    else:
        logic.set_source(escaped(source), pin, saved)
    logic.values.clear()
    return low ^ high


# STATUS word select: where axil_rdata[9] takes STATUS[9], which is exactly
# where bit 10 must take OVERFLOW_ANY
d9 = pin_net(rdata[9], "D")
status_select = derivative(d9, status9)

# ID word select: the same with address bit 1 inverted (word 0x002 to 0x000)
address1 = (escaped(address[1]), "QN")
address1_vector = logic.fixed.setdefault(address1, logic.random_vector())
logic.set_source(*address1, address1_vector ^ logic.mask)
id_select = derivative(d9, status9)
logic.set_source(*address1, address1_vector)
say(f"STATUS select true in {popcount(status_select)} and ID select in {popcount(id_select)} of {WIDTH} patterns")
if popcount(status_select) < 8 or popcount(id_select) < 8:
    fail("too few patterns select STATUS or ID to judge a net")

# IDCODE capture: Capture-DR (state 0x6) with IDCODE (0001) in the instruction register
capture_vector = logic.mask
for bits, value in ((tap_state, 0x6), (tap_ir, 0x1)):
    for bit, name in enumerate(bits):
        level = (value >> bit) & 1
        # Each bit matches its code in three patterns of four
        match = logic.random_vector() | logic.random_vector()
        register = match if level else match ^ logic.mask
        logic.set_source(escaped(name), "QN", register ^ logic.mask)
        capture_vector &= match
idcode_capture = capture_vector
say(f"IDCODE capture true in {popcount(idcode_capture)} of {WIDTH} patterns")


def literal_value(literal):
    net, inverted = literal
    value = logic.value(net)
    return value ^ logic.mask if inverted else value


def find_cover(target, roots, label, most=6):
    """The fewest nets of the roots' cones, each in some polarity, whose AND is the target.

    A net that already carries the target wins. Otherwise nets that are true
    wherever the target is are taken greedily, each time the one that leaves
    the fewest other patterns.
    """
    candidates = {}
    for root in roots:
        candidates.update(logic.cone(root))
    covers = []
    for name, net in sorted(candidates.items()):
        for inverted in (False, True):
            value = literal_value((net, inverted))
            if value != logic.mask and target & ~value & logic.mask == 0:
                covers.append((net, inverted))
    if not covers:
        fail(f"no net of {len(candidates)} in the cones is true wherever the {label} is")
    chosen = []
    current = logic.mask
    while current != target:
        if len(chosen) == most:
            fail(f"the {label} needs more than {most} nets of the cones")
        best = min(covers, key=lambda literal: (popcount(current & literal_value(literal)), literal[1],
                                                literal[0].getName()))
        if current & literal_value(best) == current:
            fail(f"no net of the cones narrows the {label} further")
        chosen.append(best)
        current &= literal_value(best)
    say(f"{label}: AND of " + ", ".join(f"{'~' if inverted else ''}{net.getName()}" for net, inverted in chosen)
        + f" ({len(covers)} nets of {len(candidates)} cover it)")
    return chosen


regfile_roots = [pin_net(rdata[bit], "D") for bit in (0, 9, 10)]
status_cover = find_cover(status_select, regfile_roots, "STATUS read select")
id_cover = find_cover(id_select, regfile_roots, "ID read select")
tap_roots = [pin_net(tap_dr[bit], "D") for bit in (28, 29)]
capture_cover = find_cover(idcode_capture, tap_roots, "IDCODE capture")


# Check each cover on a second, larger draw
def recheck(cover, target_function, label):
    global logic
    first = logic
    logic = NetLogic(block, functions, width=32768, seed=29)
    target = target_function()
    value = logic.mask
    for literal in cover:
        value &= literal_value(literal)
    if value != target:
        fail(f"the {label} cover differs from the select in {popcount(value ^ target)} of 32768 patterns")
    say(f"{label}: cover equal on a second draw of 32768 patterns ({popcount(target)} true)")
    logic = first


def draw_regfile():
    for bit, name in enumerate(address):
        if bit >= 2:
            logic.set_source(escaped(name), "QN", logic.random_vector() | logic.random_vector() | logic.random_vector())
    return derivative(pin_net(rdata[9], "D"), status9)


def draw_regfile_id():
    select_status = draw_regfile()
    key = (escaped(address[1]), "QN")
    vector = logic.fixed.setdefault(key, logic.random_vector())
    logic.set_source(*key, vector ^ logic.mask)
    select = derivative(pin_net(rdata[9], "D"), status9)
    logic.set_source(*key, vector)
    return select


def draw_tap():
    vector_all = logic.mask
    for bits, value in ((tap_state, 0x6), (tap_ir, 0x1)):
        for bit, name in enumerate(bits):
            match = logic.random_vector() | logic.random_vector()
            register = match if (value >> bit) & 1 else match ^ logic.mask
            logic.set_source(escaped(name), "QN", register ^ logic.mask)
            vector_all &= match
    return vector_all


recheck(status_cover, draw_regfile, "STATUS read select")
recheck(id_cover, draw_regfile_id, "ID read select")
recheck(capture_cover, draw_tap, "IDCODE capture")


# Logic of the patch, as AND and OR of literals (a net and whether it is inverted)
def lit(net, inverted=False):
    return ("lit", net, inverted)


def AND(*children):
    return ("and", list(children))


def OR(*children):
    return ("or", list(children))


spare_flop_d = "eco_overflow_any_next"
spare_flop_qn = "eco_overflow_any_n"
terms = {}

# OVERFLOW_ANY register: the OR of the flags' next states
terms[spare_flop_d] = OR(*[lit(net) for net in flag_nets])

# axil_rdata[10]: STATUS[10] when the STATUS word is read
old_d10 = pin_net(rdata[10], "D")
terms["eco_rdata10_next"] = OR(lit(old_d10), AND(*[lit(*literal) for literal in status_cover],
                                                 ("spare_qn", spare_flop_qn)))

# axil_rdata[0]: ID bit 0 is 1
old_d0 = pin_net(rdata[0], "D")
terms["eco_rdata0_next"] = OR(lit(old_d0), AND(*[lit(*literal) for literal in id_cover]))

# TAP data register: IDCODE bit 28 to 0 and bit 29 to 1 in Capture-DR
old_d28 = pin_net(tap_dr[28], "D")
old_d29 = pin_net(tap_dr[29], "D")
capture = AND(*[lit(*literal) for literal in capture_cover])
terms["eco_tap_dr28_next"] = AND(lit(old_d28), ("not", capture))
terms["eco_tap_dr29_next"] = OR(lit(old_d29), capture)

# Loads of the new nets
term_loads = {
    spare_flop_d: None,
    "eco_rdata10_next": (rdata[10], "D"),
    "eco_rdata0_next": (rdata[0], "D"),
    "eco_tap_dr28_next": (tap_dr[28], "D"),
    "eco_tap_dr29_next": (tap_dr[29], "D"),
}


# Spare cells by cluster and kind
LABELS = {"inv": "inv", "nand2": "nand2", "nand3": "nand3", "nor2": "nor2", "nor3": "nor3"}
free = {}
ties = {}
for spare in block.getInsts():
    name = spare.getName()
    if not name.startswith("spare_c"):
        continue
    cluster, label = name[len("spare_c"):].split("_", 2)[:2]
    if label == "tie":
        ties[(int(cluster), name.rsplit("_", 1)[1])] = spare
        continue
    free.setdefault(label, []).append(spare)
if not free:
    fail(f"{base} holds no spare cells")


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def net_place(net):
    driver = logic.driver(net)
    if driver is not None:
        return place(driver)
    points = [place(term) for term in net.getITerms()]
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def take(label, near):
    """Take the free spare of a kind nearest to a set of points."""
    pool = free.get(label, [])
    if not pool:
        fail(f"no free spare {label} is left")
    best = min(pool, key=lambda spare: (sum(distance(place(spare), point) for point in near), spare.getName()))
    pool.remove(best)
    return best


# The spare flop goes where the flags lie
flag_points = [place(inst(name)) for name in flags]
flag_centre = (sum(point[0] for point in flag_points) / 16, sum(point[1] for point in flag_points) / 16)
spare_flop = take("dff", [flag_centre])
say(f"OVERFLOW_ANY register on {spare_flop.getName()} at {place(spare_flop)[0]:.1f} {place(spare_flop)[1]:.1f} um,"
    f" {distance(place(spare_flop), flag_centre):.1f} um from the flags' centre")

# Endpoints that the patch feeds and nets that it loads, for the timing reports
step = os.environ.get("ECO_PATCH_STEP", "apply")
points_file = f"{out}/timing_points.txt"
loaded = sorted({literal[0].getName() for literal in status_cover + id_cover + capture_cover})
endpoints = [f"{escaped(name)}/D" for name in flags + [rdata[0], rdata[10], tap_dr[28], tap_dr[29]]]
if step == "select":
    os.makedirs(out, exist_ok=True)
    with open(points_file, "w") as handle:
        for endpoint in endpoints:
            handle.write(f"endpoint {endpoint}\n")
        handle.write(f"endpoint {spare_flop.getName()}/D\n")
        for name in loaded:
            handle.write(f"through {name}\n")
    say(f"wrote {points_file}: {len(endpoints)} endpoints and {len(loaded)} loaded nets")
    sys.exit(0)

# Slack of the patched endpoints on the start, read before any term is placed
before = {}
for mode in ("func", "mbist", "shift", "capture"):
    for corner in ("SS", "FF"):
        path = f"{out}/timing/before_{mode}_{corner}.txt"
        if not os.path.exists(path):
            fail(f"{path} is missing: the start's slack must be read before the patch")
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields and fields[0] in ("endpoint", "through") and len(fields) >= 4 and fields[3] != "missing":
                    before.setdefault(fields[1], []).append(f"{mode} {corner} {fields[2]} {fields[3]}")
for name in endpoints + loaded:
    readings = before.get(name, [])
    if not readings:
        fail(f"no slack was read for {name} on the start")
    worst = {}
    for reading in readings:
        mode, corner, side, slack = reading.split()
        if slack != "none":
            key = f"{side} {corner}"
            worst[key] = min(worst.get(key, float("inf")), float(slack))
    say(f"before: {name} " + ", ".join(f"{key} {value:.1f} ps" for key, value in sorted(worst.items())))

# Map each term onto NAND, NOR and INV gates
# Each node is tried as one gate, as groups of its children, and behind an
# inverter, and the plan with the fewest gates is kept.
memo = {}


def expression_key(expression):
    kind = expression[0]
    if kind == "lit":
        return ("lit", expression[1].getName(), expression[2])
    if kind == "spare_qn":
        return ("spare_qn",)
    if kind == "not":
        return ("not", expression_key(expression[1]))
    return (kind, tuple(expression_key(child) for child in expression[1]))


def plan(expression, positive, may_invert=True):
    key = (expression_key(expression), positive, may_invert)
    if key in memo:
        return memo[key]
    kind = expression[0]
    if kind == "lit":
        _, net, inverted = expression
        best = (0, ("net", net)) if positive != inverted else (1, ("inv", ("net", net)))
    elif kind == "spare_qn":
        best = (0, ("qn",)) if not positive else (1, ("inv", ("qn",)))
    elif kind == "not":
        best = plan(expression[1], not positive, may_invert)
    else:
        children = expression[1]
        options = []
        if len(children) == 1:
            options.append(plan(children[0], positive, may_invert))
        elif len(children) <= 3:
            nand = (kind == "and") != positive
            child_positive = (kind == "and") if nand else (kind == "or")
            parts = [plan(child, child_positive) for child in children]
            gate = f"{'nand' if nand else 'nor'}{len(children)}"
            options.append((1 + sum(part[0] for part in parts), (gate, [part[1] for part in parts])))
        if len(children) > 3 or len(children) == 2:
            for first in range(1, len(children)):
                for second in range(first, len(children)):
                    bounds = [0, first, second, len(children)] if second > first else [0, first, len(children)]
                    groups = [children[bounds[index]:bounds[index + 1]] for index in range(len(bounds) - 1)]
                    if len(groups) < 2 or all(len(group) == 1 for group in groups):
                        continue
                    node = (kind, [group[0] if len(group) == 1 else (kind, list(group)) for group in groups])
                    options.append(plan(node, positive, may_invert))
        if may_invert:
            inner = plan(expression, not positive, False)
            options.append((inner[0] + 1, ("inv", inner[1])))
        best = min(options, key=lambda option: option[0])
    memo[key] = best
    return best


gates = []


def emit(step, name):
    kind = step[0]
    if kind == "net":
        return ("net", step[1])
    if kind == "qn":
        return ("new", spare_flop_qn)
    inputs = [emit(part, name) for part in ([step[1]] if kind == "inv" else step[1])]
    output = f"{name}_{len(gates)}"
    gates.append({"kind": kind, "inputs": inputs, "output": output, "term": name})
    return ("new", output)


# Group the flags by place, so that each first gate takes flags that lie together
flag_order = sorted(range(16), key=lambda index: (round(place(inst(flags[index]))[1] / 10), place(inst(flags[index]))[0]))
terms[spare_flop_d] = OR(*[lit(flag_nets[index]) for index in flag_order])

for name, expression in terms.items():
    cost, steps = plan(expression, True)
    emit(steps, name)
    gates[-1]["output"] = name
say(f"patch logic: {len(gates)} gates: " + ", ".join(
    f"{kind} {sum(gate['kind'] == kind for gate in gates)}" for kind in sorted({gate['kind'] for gate in gates})))
for gate in gates:
    inputs = ", ".join(signal[1].getName() if signal[0] == "net" else signal[1] for signal in gate["inputs"])
    say(f"  {gate['output']} = {gate['kind']}({inputs})")


# Loads of each term's last gate
final_load = {name: place(inst(load[0])) if load else place(spare_flop) for name, load in term_loads.items()}
placed = {spare_flop_qn: place(spare_flop)}
for gate in gates:
    near = []
    for kind, signal in gate["inputs"]:
        near.append(net_place(signal) if kind == "net" else placed[signal])
    near.append(final_load[gate["term"]])
    gate["spare"] = take(LABELS[gate["kind"]], near)
    placed[gate["output"]] = place(gate["spare"])



# Wire the spares
def input_pins(spare):
    return [term for term in spare.getITerms()
            if term.getMTerm().getIoType() == "INPUT" and term.getMTerm().getSigType() not in ("POWER", "GROUND")]


def output_pin(spare):
    return next(term for term in spare.getITerms() if term.isOutputSignal())


changed = {}
new_nets = {}


def touch(net):
    changed[net.getName()] = net


def net_of(signal):
    kind, value = signal
    if kind == "net":
        return value
    if value not in new_nets:
        new_nets[value] = odb.dbNet_create(block, value)
    return new_nets[value]


def rewire(term, net):
    # A spare keeps dont_touch, which odb also applies to its pins, so it is
    # lifted for the edit alone
    owner = term.getInst()
    held = owner.isDoNotTouch()
    owner.setDoNotTouch(False)
    old = term.getNet()
    if old is not None:
        touch(old)
        term.disconnect()
    term.connect(net)
    touch(net)
    owner.setDoNotTouch(held)


for gate in gates:
    spare = gate["spare"]
    pins = input_pins(spare)
    if len(pins) != len(gate["inputs"]):
        fail(f"{spare.getName()} has {len(pins)} inputs for a {gate['kind']}")
    for term, signal in zip(pins, gate["inputs"]):
        rewire(term, net_of(signal))
    rewire(output_pin(spare), net_of(("new", gate["output"])))

rewire(spare_flop.findITerm("D"), new_nets[spare_flop_d])
rewire(spare_flop.findITerm("QN"), net_of(("new", spare_flop_qn)))
for name, load in term_loads.items():
    if load:
        rewire(inst(load[0]).findITerm(load[1]), new_nets[name])

# Every spare input left on a tie net keeps it, so the tie nets are rerouted too
for name in list(changed):
    if changed[name].getBlock() is None:
        fail(f"net {name} was lost")
say(f"{len(gates)} spare gates and 1 spare flop wired, {len(new_nets)} new nets, {len(changed)} nets to route")

# Check the rewired netlist against the terms on a fresh draw
logic = NetLogic(block, functions, width=WIDTH, seed=31)
any_vector = logic.fixed.setdefault((spare_flop.getName(), "QN"), logic.random_vector()) ^ logic.mask
expected = {
    "eco_rdata10_next": (draw_regfile, lambda select: logic.value(old_d10) | (select & any_vector)),
    "eco_rdata0_next": (draw_regfile_id, lambda select: logic.value(old_d0) | select),
    "eco_tap_dr28_next": (draw_tap, lambda select: logic.value(old_d28) & ~select & logic.mask),
    "eco_tap_dr29_next": (draw_tap, lambda select: logic.value(old_d29) | select),
}
for name, (draw, function) in expected.items():
    select = draw()
    logic.values.clear()
    want = function(select)
    got = logic.value(new_nets[name])
    if want != got:
        fail(f"{name} differs from its term in {popcount(want ^ got)} of {WIDTH} patterns")
any_next = 0
for net in flag_nets:
    any_next |= logic.value(net)
if logic.value(new_nets[spare_flop_d]) != any_next:
    fail("the OVERFLOW_ANY next state is not the OR of the flags' next states")
say(f"rewired netlist matches each term on a fresh draw of {WIDTH} patterns")


# Lists of the spares used and of the nets to route
def connections(spare):
    return ";".join(f"{term.getMTerm().getName()}={term.getNet().getName() if term.getNet() else '-'}"
                    for term in spare.getITerms() if term.getMTerm().getSigType() not in ("POWER", "GROUND"))


def cluster_of(spare):
    return int(spare.getName()[len("spare_c"):].split("_", 1)[0])


PURPOSE = {
    spare_flop_d: "OVERFLOW_ANY next state, the OR of the 16 flags' next states",
    "eco_rdata10_next": "axil_rdata[10] takes OVERFLOW_ANY when STATUS is read",
    "eco_rdata0_next": "axil_rdata[0] takes 1 when ID is read",
    "eco_tap_dr28_next": "TAP data register bit 28 takes 0 in Capture-DR with IDCODE",
    "eco_tap_dr29_next": "TAP data register bit 29 takes 1 in Capture-DR with IDCODE",
}
used = [(spare_flop, "flop", "OVERFLOW_ANY register (STATUS[10]), clocked from its clk_core leaf")]
for gate in gates:
    used.append((gate["spare"], "gate", PURPOSE[gate["term"]]))
# Tie cells keep their role: they still tie the unused spares, on rerouted nets
os.makedirs(os.path.dirname(spares_list) or ".", exist_ok=True)
with open(spares_list, "w") as handle:
    handle.write("# Spare cells used by the release 1.2 ECO, written by eco/patch.py\n")
    handle.write("instance\tcell\tcluster\tx_um\ty_um\trole\tconnections\n")
    for spare, role, _ in used:
        x, y = spare.getLocation()
        handle.write(f"{spare.getName()}\t{spare.getMaster().getName()}\t{cluster_of(spare)}\t{x / dbu:.3f}\t"
                     f"{y / dbu:.3f}\t{role}\t{connections(spare)}\n")
os.makedirs(f"{out}/reports", exist_ok=True)
with open(f"{out}/changed_nets.txt", "w") as handle:
    for name in sorted(changed):
        handle.write(f"{name}\n")
with open(f"{out}/reports/patch.txt", "w") as handle:
    for spare, role, purpose in used:
        x, y = place(spare)
        handle.write(f"{spare.getName()} {spare.getMaster().getName()} cluster {cluster_of(spare)} at {x:.1f} {y:.1f} um,"
                     f" {role}: {purpose}; {connections(spare)}\n")
say(f"wrote {spares_list} ({len(used)} spares: {sum(role == 'flop' for _, role, _ in used)} flop,"
    f" {sum(role == 'gate' for _, role, _ in used)} gates)"
    f" and {out}/changed_nets.txt ({len(changed)} nets)")
design.writeDb(f"{out}/1_patch.odb")
say(f"wrote {out}/1_patch.odb")
