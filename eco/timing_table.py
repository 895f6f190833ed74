# Slack before and after the ECO, by mode and corner
import os
import sys

folder, out = sys.argv[1], sys.argv[2]
MODES = ("func", "mbist", "shift", "capture")
CORNERS = ("SS", "FF")


def read(path):
    worst = {}
    points = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "worst":
                worst[fields[1]] = float(fields[2])
            elif fields[0] in ("endpoint", "through"):
                points[(fields[0], fields[1], fields[2])] = fields[3]
    return worst, points


lines = ["Worst slack (ps) by mode and corner, before and after the ECO", ""]
lines.append(f"{'mode':8} {'corner':6} {'setup before':>13} {'setup after':>12} {'hold before':>12} {'hold after':>11}")
missing = []
tables = {}
for mode in MODES:
    for corner in CORNERS:
        reports = {}
        for when in ("before", "after"):
            path = os.path.join(folder, f"{when}_{mode}_{corner}.txt")
            if not os.path.exists(path):
                missing.append(path)
                continue
            reports[when] = read(path)
        if len(reports) < 2:
            continue
        tables[(mode, corner)] = reports
        before, after = reports["before"][0], reports["after"][0]
        lines.append(f"{mode:8} {corner:6} {before['setup']:13.2f} {after['setup']:12.2f} {before['hold']:12.2f} {after['hold']:11.2f}")
if missing:
    print(f"FAIL eco-timing: {len(missing)} reports are missing, {missing[0]} first")
    sys.exit(1)

# Worst slack at each patched endpoint and through each loaded net, over the modes
lines += ["", "Patched endpoints and loaded nets, worst over the four modes (ps)", ""]
lines.append(f"{'kind':9} {'name':44} {'corner':6} {'setup before':>13} {'setup after':>12} {'hold before':>12} {'hold after':>11}")
keys = sorted({(key[0], key[1]) for reports in tables.values() for key in reports["after"][1]})
for kind, name in keys:
    for corner in CORNERS:
        row = []
        for side in ("setup", "hold"):
            for when in ("before", "after"):
                values = []
                for mode in MODES:
                    value = tables[(mode, corner)][when][1].get((kind, name, side))
                    try:
                        values.append(float(value))
                    except (TypeError, ValueError):
                        pass
                row.append(f"{min(values):.2f}" if values else "-")
        lines.append(f"{kind:9} {name:44} {corner:6} {row[0]:>13} {row[1]:>12} {row[2]:>12} {row[3]:>11}")
with open(out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
