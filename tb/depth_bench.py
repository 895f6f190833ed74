#!/usr/bin/env python3
# Bench runs at other coalescing depths
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODELS = ["tb/kp_mem_pkg.sv", "tb/models/asap7_cells.sv", "tb/models/fakeram_256x64.sv",
          "tb/models/fakeram7_128x64.sv"]
DEPTH_DEFAULT = re.compile(r"parameter int COALESCE_DEPTH = \d+")
VERILATOR_FLAGS = ["--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY"]

parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("--depth", type=int, action="append", required=True)
parser.add_argument("--seed", type=int, action="append", default=[], help="add a random run with this seed")
parser.add_argument("--rtl", default="rtl", help="folder of the RTL to copy")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=120, help="seconds for each bench run")
args = parser.parse_args()
out = os.path.abspath(args.out)
failures = []


def say(message):
    print(f"depth-bench: {message}", flush=True)


def stop(message):
    print(f"FAIL depth-bench: {message}", flush=True)
    sys.exit(1)


# Read the bench and its runs from the design
with open(os.path.join(ROOT, "design.json")) as handle:
    design = json.load(handle)
bench = design["bench"]
runs = list(bench["plusargs"]) + [f"+test=random +seed={seed}" for seed in args.seed]
period = design["clocks"][0]["period_ns"]

# Write the case files that the runs read, with any extra seed from the reference model
cases = os.path.join(out, "tests", "cases")
shutil.rmtree(os.path.join(out, "tests"), ignore_errors=True)
shutil.copytree(os.path.join(ROOT, "tests", "cases"), cases)
if args.seed:
    generated = os.path.join(out, "generated")
    command = [sys.executable, "model/kp_ref.py", "--out", generated]
    for seed in args.seed:
        command += ["--seed", str(seed)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        stop(f"model/kp_ref.py failed: {result.stdout}{result.stderr}")
    for seed in args.seed:
        shutil.copy(os.path.join(generated, f"random_{seed}.hex"), cases)
    say(f"wrote the random cases of seeds {', '.join(str(seed) for seed in args.seed)}")

for depth in args.depth:
    folder = os.path.join(out, f"depth{depth}")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "rtl"))

    # Copy the RTL with the depth as the top's default, since the bench sets no parameter
    top_file = None
    for path in design["files"]:
        with open(os.path.join(ROOT, args.rtl, os.path.basename(path))) as handle:
            text = handle.read()
        if re.search(rf"^module {design['top']}\b", text, re.M):
            text, count = DEPTH_DEFAULT.subn(f"parameter int COALESCE_DEPTH = {depth}", text)
            if count != 1:
                stop(f"found {count} COALESCE_DEPTH defaults in {path}, expected 1")
            top_file = path
        with open(os.path.join(folder, "rtl", os.path.basename(path)), "w") as handle:
            handle.write(text)
    if top_file is None:
        stop(f"no file holds module {design['top']}")

    # Build the bench
    sources = [os.path.join(ROOT, path) for path in MODELS]
    sources += [os.path.join(folder, "rtl", os.path.basename(path)) for path in design["files"]]
    sources += [os.path.join(ROOT, path) for path in bench["files"] if path not in MODELS]
    command = ["verilator"] + VERILATOR_FLAGS + ["-j", str(args.jobs), "--Mdir", os.path.join(folder, "obj"),
                                                 "--top-module", bench["top"], "-o", "bench"] + sources
    say(f"depth {depth}: building the bench from {args.rtl}/ with COALESCE_DEPTH {depth}")
    begin = time.time()
    with open(os.path.join(folder, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    binary = os.path.join(folder, "obj", "bench")
    if result.returncode != 0 or not os.path.isfile(binary):
        stop(f"depth {depth}: the build failed, see {folder}/build.log")
    say(f"depth {depth}: built in {time.time() - begin:.0f} s")

    # Run each entry from the folder that holds the cases, judged as sign-off judges a run
    for run in runs:
        name = run.replace("+", "").replace(" ", ",")
        log_path = os.path.join(folder, f"run.{name}.log")
        begin = time.time()
        try:
            with open(log_path, "w") as log:
                result = subprocess.run([binary] + run.split() + [f"+period_ns={period}"], stdout=log,
                                        stderr=subprocess.STDOUT, cwd=out, timeout=args.timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
        with open(log_path) as log:
            lines = log.read().splitlines()
        printed = [line for line in lines if not line.startswith("- ")]
        last = printed[-1] if printed else "(nothing printed)"
        bad = [line for line in lines if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line]
        passed = code == 0 and last == "BENCH PASS" and not bad
        verdict = "pass" if passed else "FAIL"
        say(f"depth {depth}: {name} {verdict} in {time.time() - begin:.1f} s, last line: {last}")
        if not passed:
            for line in [line for line in lines if line.startswith("BENCH ERROR")][:5]:
                print(f"  {line}", flush=True)
            failures.append(f"depth {depth} {name}")

if failures:
    stop(f"{len(failures)} runs failed: {'; '.join(failures)}")
print(f"PASS depth-bench: {len(runs)} runs at each of depths {', '.join(str(depth) for depth in args.depth)}",
      flush=True)
