#!/usr/bin/env python3
"""TAP controller arcs taken by the bench's runs.

Copies rtl/ with a print of the controller state and TMS at every rising
edge of tck, runs the bench's twelve runs on the copy through
tb/depth_bench.py at COALESCE_DEPTH 2, and lists each of the 32 arcs of the
state diagram with the number of edges that took it.
Usage: python3 runs/probes/tap_arcs.py OUT"""
import collections
import glob
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
STATES = ["Exit2-DR", "Exit1-DR", "Shift-DR", "Pause-DR", "Select-IR", "Update-DR", "Capture-DR", "Select-DR",
          "Exit2-IR", "Exit1-IR", "Shift-IR", "Pause-IR", "Run-Test/Idle", "Update-IR", "Capture-IR",
          "Test-Logic-Reset"]

if len(sys.argv) != 2:
    sys.exit(__doc__)
out = os.path.abspath(sys.argv[1])
rtl = os.path.join(out, "rtl")

# Copy the RTL with the print in the controller
shutil.rmtree(rtl, ignore_errors=True)
shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
path = os.path.join(rtl, "kp_tap.sv")
with open(path) as handle:
    text = handle.read()
probe = '  always @(posedge tck) if (trst_n) $display("- TAPARC %h %b", state, tms);\nendmodule'
text, count = re.subn(r"^endmodule", lambda match: probe, text, flags=re.M)
if count != 1:
    sys.exit(f"FAIL tap-arcs: found {count} endmodule lines in rtl/kp_tap.sv, expected 1")
with open(path, "w") as handle:
    handle.write(text)

# Run the bench on the copy
print("tap-arcs: running the bench on the probed copy", flush=True)
result = subprocess.run([sys.executable, "tb/depth_bench.py", os.path.join(out, "bench"), "--depth", "2",
                         "--rtl", rtl], cwd=ROOT)
if result.returncode != 0:
    sys.exit("FAIL tap-arcs: the bench failed on the probed copy")

# Count the arcs over every run
taken = collections.Counter()
logs = glob.glob(os.path.join(out, "bench", "depth2", "run.*.log"))
for log in logs:
    with open(log) as handle:
        for line in handle:
            match = re.match(r"- TAPARC ([0-9a-f]) ([01])$", line.strip())
            if match:
                taken[(int(match.group(1), 16), int(match.group(2)))] += 1
if len(logs) != 12 or not taken:
    sys.exit(f"FAIL tap-arcs: read {len(logs)} run logs and {sum(taken.values())} edges")
missed = 0
for code in range(16):
    for tms in (0, 1):
        count = taken[(code, tms)]
        missed += count == 0
        print(f"tap-arcs: {STATES[code]:17s} TMS {tms}: {count} edges")
print(f"tap-arcs: {32 - missed} of 32 arcs taken over {len(logs)} runs")
