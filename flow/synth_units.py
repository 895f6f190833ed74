#!/usr/bin/env python3
# Synthesized instances by unit
import re
import sys
from collections import Counter

cell_list, flat_report, report = sys.argv[1], sys.argv[2], sys.argv[3]

# Count cells by the unit that their name starts with
units = Counter()
copies = {}
with open(cell_list) as handle:
    for line in handle:
        name = line.strip().split("/", 1)[-1]
        if not name:
            continue
        name = re.sub(r"^\$flatten", "", name).replace("\\", "")
        scope = [part for part in re.findall(r"(u_\w+(?:\[\d+\])?)\.", name.split("$")[0]) if part != "u_mark"][:1]
        unit = re.sub(r"\[\d+\]$", "", scope[0]) if scope else "(top)"
        units[unit] += 1
        copies.setdefault(unit, set()).add(scope[0] if scope else "")

# Read the flat synthesis total
flat_total = None
with open(flat_report) as handle:
    for line in handle:
        match = re.match(r"\s*standard_cells\s+(\d+)", line)
        if match:
            flat_total = int(match.group(1))
if flat_total is None:
    sys.exit(f"no instance total in {flat_report}")

# Write the table
total = sum(units.values())
with open(report, "w") as handle:
    handle.write(f"{'unit':24s} {'copies':>6s} {'cells':>8s} {'share':>7s}\n")
    for unit, count in units.most_common():
        handle.write(f"{unit:24s} {len(copies[unit]):6d} {count:8d} {100.0 * count / total:6.1f}%\n")
    handle.write(f"{'total by unit':24s} {'':6s} {total:8d}\n")
    handle.write(f"{'flat synthesis':24s} {'':6s} {flat_total:8d}\n")
print(open(report).read())
