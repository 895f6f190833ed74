# Readable list of the spares that the release 1.2 ECO uses
import re
import sys

report, out = sys.argv[1], sys.argv[2]
LINE = re.compile(r"^(\S+) (\S+) cluster (\d+) at ([\d.]+) ([\d.]+) um, (\w+): (.*); (\S+)$")

rows = []
with open(report) as handle:
    for line in handle:
        match = LINE.match(line.strip())
        if match is None:
            print(f"FAIL eco-patch-doc: can't read '{line.strip()}' in {report}")
            sys.exit(1)
        rows.append(match.groups())
if not rows:
    print(f"FAIL eco-patch-doc: {report} lists no spare")
    sys.exit(1)

lines = [
    "Spare cells of the release 1.2 ECO",
    "==================================",
    "",
    "This list is written by ``eco/patch_doc.py`` from the report of ``eco/patch.py`` on the rebuilt",
    "release 1.1 database (``make eco-patch-doc``). Places are the cell centres in microns. Every input",
    "of a used gate carries logic, so no used gate keeps a tied input, and the tie cells keep their role.",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "   :widths: 18 16 6 14 26 40",
    "",
    "   * - Instance",
    "     - Cell",
    "     - Cluster",
    "     - Place (um)",
    "     - Purpose",
    "     - Connections",
]
for instance, cell, cluster, x, y, role, purpose, connections in rows:
    lines += [
        f"   * - ``{instance}``",
        f"     - ``{cell}``",
        f"     - {cluster}",
        f"     - {x}, {y}",
        f"     - {purpose}",
        "     - " + ", ".join(f"``{pin}``" for pin in connections.split(";")),
    ]
with open(out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"eco-patch-doc: {len(rows)} spares written to {out}")
