# Kingpost scan chain definition
import json
import os
import sys

database = sys.argv[1]
definition = sys.argv[2]

# Trace the chains with the netlist check
# The check runs as it is imported and stops on any broken chain.
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
sys.argv = ["scan_chains.py", database]
import scan_chains  # noqa: E402

if any(chain is None for chain in scan_chains.chains) or scan_chains.problems:
    print("FAIL handoff-scan: the chains are not whole", flush=True)
    sys.exit(1)

# Describe each chain from scan-in to scan-out
chains = []
for index, chain in enumerate(scan_chains.chains):
    cells = []
    domains = []
    lockups = []
    flops = 0
    for kind, inst, clock, _ in chain["elements"]:
        if kind == "flop":
            flops += 1
        else:
            lockups.append({"instance": inst.getName(), "after_flop": flops, "clock": clock,
                            "transparent": "clock low"})
        if not domains or domains[-1]["clock"] != clock:
            domains.append({"clock": clock, "first": len(cells)})
        cells.append({"instance": inst.getName(), "cell": inst.getMaster().getName(), "clock": clock})
    for position, domain in enumerate(domains):
        end = domains[position + 1]["first"] if position + 1 < len(domains) else len(cells)
        domain["count"] = end - domain["first"]
    chains.append({
        "name": f"chain{index}",
        "scan_in": f"scan_in[{index}]",
        "scan_out": chain["end"],
        "length": flops,
        "lockup_latches": lockups,
        "inverting": bool(chain["inverting"]),
        "clock_domains": domains,
        "capture_edge": "rising",
        "cells": cells,
    })

# Add the test setup
setup = {
    "shift": {"scan_mode": 1, "scan_en": 1, "frequency_mhz": 100},
    "capture": {"scan_mode": 1, "scan_en": 0, "frequency_mhz": 100},
    "clocks": {
        "clk_core": "10 ns, rising edge in phase with clk_cfg",
        "clk_cfg": "10 ns, rising edge in phase with clk_core, within 20 ps",
        "tck": "stopped",
    },
    "resets": "with scan_mode high, rst_core_n and rst_cfg_n drive the registers directly; hold them high",
    "tap": "trst_n low, so the TAP and the MBIST enable stay cleared and off the chains",
    "order": "cells lists each chain from scan_in to scan_out; a flop's output is QN, so a chain inverts"
             " where inverting is true",
}
os.makedirs(os.path.dirname(os.path.abspath(definition)), exist_ok=True)
with open(definition, "w") as handle:
    json.dump({"design": "kingpost", "chains": chains, "test_setup": setup}, handle, indent=1)
    handle.write("\n")
total = sum(chain["length"] for chain in chains)
latches = sum(len(chain["lockup_latches"]) for chain in chains)
print(f"handoff-scan: wrote {definition}, {len(chains)} chains, {total} flops, {latches} lockup latches", flush=True)
