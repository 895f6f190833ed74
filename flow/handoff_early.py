# Kingpost early timing model
import os
import re
import sys

# Largest difference (ps) between a late arc at its own load and the latest
# arrival that the early session measured for it
MATCH_PS = 0.05

late_path, figures_path, early_path = sys.argv[1:4]


def fail(message):
    print(f"FAIL handoff-early: {message}", flush=True)
    sys.exit(1)


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail(f"unclosed group at character {start} of {late_path}")


def attribute(block, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]+)\"?\s*;", block)
    return match.group(1).strip() if match else None


def numbers(text):
    return [float(value) for value in text.split(",")]


def at_load(index, values, load):
    """Delay of a table at one load, interpolated or extrapolated as a timing tool does."""
    if len(values) == 1:
        return values[0]
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    low, high = index[segment], index[segment + 1]
    return values[segment] + (values[segment + 1] - values[segment]) * (load - low) / (high - low)


# Read the measured arrivals
clocks = {}
clocked = {}
combinational = {}
for number, line in enumerate(open(figures_path), 1):
    fields = line.split()
    if not fields:
        continue
    try:
        if fields[0] == "clock":
            clocks[fields[2]] = {"name": fields[1], "rise": float(fields[3]), "fall": float(fields[4])}
        elif fields[0] == "clocked":
            clocked[tuple(fields[1:5])] = tuple(fields[5:7])
        elif fields[0] == "combinational":
            combinational[tuple(fields[1:4])] = tuple(fields[4:6])
        else:
            raise ValueError
    except (IndexError, ValueError):
        fail(f"unparsed line {number} of {figures_path}: {line.strip()}")
if not clocks or not clocked:
    fail(f"no clocks or no clocked arrivals in {figures_path}")
print(f"handoff-early: {len(clocks)} clocks, {len(clocked)} clocked and {len(combinational)} combinational arrivals"
      f" in {figures_path}", flush=True)

# Find each output's delay arcs in the late model
late = open(late_path).read()
edits = []
counts = {"rising_edge": 0, "falling_edge": 0, "combinational": 0}
largest = 0.0
for pin in re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{', late):
    name = pin.group(1)
    pin_end = group_end(late, pin.start())
    block = late[pin.start():pin_end]
    if attribute(block, "direction") != "output":
        continue
    load = float(attribute(block, "capacitance"))
    for timing in re.finditer(r"\btiming\(\)\s*\{", block):
        timing_text = block[timing.start():group_end(block, timing.start())]
        kind = attribute(timing_text, "timing_type")
        related = attribute(timing_text, "related_pin")
        if kind not in counts:
            fail(f"{name} has a {kind} arc from {related}, which the early model does not cover")
        for table in re.finditer(r'cell_(rise|fall)\([^)]*\)\s*\{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\)', timing_text):
            transition, index_text, values_text = table.groups()
            values = numbers(values_text)
            index = numbers(index_text) if index_text else [0.0]

            # Take the measured arrivals of this arc
            if kind == "combinational":
                key = (name, related, transition)
                figures = combinational.get(key)
                edge_time = 0.0
            else:
                if related not in clocks:
                    fail(f"{name} has a {kind} arc from {related}, which carries no clock in {figures_path}")
                edge = "rise" if kind == "rising_edge" else "fall"
                key = (name, clocks[related]["name"], edge, transition)
                figures = clocked.get(key)
                edge_time = clocks[related][edge]
            if figures is None or "---" in figures:
                fail(f"no early and late arrival for the {kind} cell_{transition} arc of {name} from {related}")
            earliest, latest = (float(value) for value in figures)

            # Check that the latest arrival is the one that the late arc holds
            late_delay = at_load(index, values, load)
            if abs(late_delay - (latest - edge_time)) > MATCH_PS:
                fail(f"the late cell_{transition} arc of {name} from {related} gives {late_delay:.4f} ps at"
                     f" {load} fF, the latest arrival {latest - edge_time:.4f} ps")
            if earliest > latest:
                fail(f"the earliest arrival at {name} from {related} is later than the latest")

            # Move the table by the spread between the earliest and latest path
            shift = earliest - latest
            largest = max(largest, -shift)
            new_values = ",".join(f"{value + shift:.5f}" for value in values)
            start = pin.start() + timing.start() + table.start(3)
            edits.append((start, start + len(values_text), new_values))
            counts[kind] += 1

# Check that no output delay table was passed over
tables = 0
for timing in re.finditer(r"\btiming\(\)\s*\{", late):
    timing_text = late[timing.start():group_end(late, timing.start())]
    if attribute(timing_text, "timing_type") in counts:
        tables += len(re.findall(r"cell_(?:rise|fall)\(", timing_text))
if not edits or len(edits) != tables:
    fail(f"moved {len(edits)} of the {tables} output delay tables in {late_path}")

# Write the early model
pieces = []
position = 0
for start, end, text in sorted(edits):
    pieces.append(late[position:start])
    pieces.append(text)
    position = end
pieces.append(late[position:])
early = "".join(pieces)
library = re.search(r"^library \(([^)]+)\)", late)
if not library:
    fail(f"no library line in {late_path}")
early_name = library.group(1) + "_early"
early = early.replace(library.group(0), f"library ({early_name})", 1)
note = (f"Early timing model of kingpost in func mode, the companion of {library.group(1)} for minimum analysis. Its clock-to-output"
        f" and input-to-output arcs are the earliest paths, measured at nominal delays by flow/handoff_model.tcl, and"
        f" every other arc is that of {library.group(1)}. Arcs through the SRAM macros rest on their typical views and"
        f" are estimates.")
early, replaced = re.subn(r'comment\s*:\s*"[^"]*";', f'comment : "{note}";', early, count=1)
if not replaced:
    fail(f"no comment line in {late_path}")
part_path = early_path + ".part"
open(part_path, "w").write(early)

# Read both models back and compare every arc but the replaced delays
def arcs(text):
    found = []
    for pin in re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{', text):
        block = text[pin.start():group_end(text, pin.start())]
        for timing in re.finditer(r"\btiming\(\)\s*\{", block):
            timing_text = block[timing.start():group_end(block, timing.start())]
            found.append((pin.group(1), attribute(timing_text, "timing_type"), timing_text))
    return found


late_arcs = arcs(late)
early_arcs = arcs(open(part_path).read())
if len(late_arcs) != len(early_arcs):
    fail(f"{part_path} has {len(early_arcs)} arcs, {late_path} {len(late_arcs)}")
checks = 0
for (pin, kind, late_text), (early_pin, early_kind, early_text) in zip(late_arcs, early_arcs):
    if (pin, kind) != (early_pin, early_kind):
        fail(f"arc {kind} of {pin} in {late_path} stands as {early_kind} of {early_pin} in {part_path}")
    if kind in counts:
        blank = r'(cell_(?:rise|fall)\([^)]*\)\s*\{\s*(?:index_1\("[^"]*"\);\s*)?values\(")[^"]*'
        late_text = re.sub(blank, r"\1", late_text)
        early_text = re.sub(blank, r"\1", early_text)
    else:
        checks += 1
    if late_text != early_text:
        fail(f"the {kind} arc of {pin} differs between {late_path} and {part_path} beyond its delays")
os.replace(part_path, early_path)
print(f"handoff-early: {checks} check and clock arcs equal in both models", flush=True)
print(f"handoff-early: {counts['rising_edge']} rising-edge, {counts['falling_edge']} falling-edge and"
      f" {counts['combinational']} combinational tables moved, by up to {largest:.1f} ps, in {early_path}", flush=True)
