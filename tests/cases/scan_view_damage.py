# Damaged copies of the scan chain definition
import json
import sys

kind, source, target = sys.argv[1:4]
with open(source) as handle:
    view = json.load(handle)
chains = view["chains"]

if kind == "swap_out":
    # Swap the scan-out ports of two chains of the same length and polarity
    first, second = chains[4], chains[5]
    first["scan_out"], second["scan_out"] = second["scan_out"], first["scan_out"]
    print(f"Swapped the scan-out ports of {first['name']} and {second['name']}")

elif kind == "lockup_moved":
    # Move the first lockup latch one flop later, keeping the file consistent
    chain = next(chain for chain in chains if chain["lockup_latches"])
    lockup = chain["lockup_latches"][0]
    cells = chain["cells"]
    at = next(index for index, cell in enumerate(cells) if cell["instance"] == lockup["instance"])
    cells[at], cells[at + 1] = cells[at + 1], cells[at]
    lockup["after_flop"] += 1
    runs = []
    for index, cell in enumerate(cells):
        if not runs or runs[-1]["clock"] != cell["clock"]:
            runs.append({"clock": cell["clock"], "first": index, "count": 0})
        runs[-1]["count"] += 1
    chain["clock_domains"] = runs
    print(f"Moved {lockup['instance']} of {chain['name']} to after flop {lockup['after_flop']}")

elif kind == "length":
    # Give one chain a flop more than it lists
    chains[7]["length"] += 1
    print(f"Gave {chains[7]['name']} the length {chains[7]['length']}")

else:
    sys.exit(f"unknown damage {kind}, use swap_out, lockup_moved or length")

with open(target, "w") as handle:
    json.dump(view, handle, indent=1)
    handle.write("\n")
