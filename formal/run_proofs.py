#!/usr/bin/env python3
"""Proofs for the surviving mutants"""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"
FORMAL = ROOT / "formal"

# The bank clears its 256 words after reset and takes no request meanwhile,
# so the cover runs look only from step 250 on. The solver skips those steps
# in cover mode only, since skipping makes the assertion runs slower.
BANK_SKIP = 250
BANK_BMC_DEPTH = 275
BANK_COVER_DEPTH = 280

HARVEST_SOURCES = [RTL / "kp_harvest.sv", FORMAL / "kp_harvest_rules.sv", FORMAL / "kp_harvest_proof.sv"]

# Changed copies of the commit tracker, as formal/tracker_copy.py names the changes
TRACKER_COPIES = {
    "mutant6": ["mutant6"],
    "keep-active": ["keep-active"],
    "mutant6-no-reset": ["mutant6", "active-no-reset"],
}


def bank_sources(bank):
    return [RTL / "kp_pkg.sv", bank, FORMAL / "kp_sram_free.sv", FORMAL / "kp_harvest_rules.sv",
            FORMAL / "kp_bank_proof.sv"]


def tracker_sources(tracker):
    return [tracker, FORMAL / "kp_commit_proof.sv"]


# Keep only one check among the assertions
TAG_ONLY = "chformal -assert -remove t:$check kp_bank_proof/u_rules.tag_returned %d"
FREE_ONLY = "chformal -assert -remove t:$check kp_commit_proof/*free_slot_idle %d"
FRESH_NEAR_ONLY = "chformal -assert -remove t:$check kp_commit_proof/fresh_near_same %d"


def jobs(mutant, copies):
    bank = RTL / "kp_bank.sv"
    tracker = RTL / "kp_commit_tracker.sv"
    return [
        dict(name="harvest-spacing", top="kp_harvest_proof", sources=HARVEST_SOURCES,
             mode="prove", depth=12, gap=8, expect="pass",
             text="requests to one bank at least 8 cycles apart, by induction"),
        dict(name="harvest-spacing-9", top="kp_harvest_proof", sources=HARVEST_SOURCES,
             mode="bmc", depth=24, gap=9, expect="fail", labels=["request_spacing"],
             text="a spacing of 9 must fail"),
        dict(name="harvest-cover", top="kp_harvest_proof", sources=HARVEST_SOURCES,
             mode="cover", depth=24, gap=8, expect="cover",
             covers={"closest_in_harvest": True, "next_harvest": True},
             text="requests 8 cycles apart, and a second harvest"),
        dict(name="bank-list", top="kp_bank_proof", sources=bank_sources(bank),
             mode="prove", depth=10, gap=8, expect="pass",
             text="second request place never written, by induction"),
        dict(name="bank-list-mutant", top="kp_bank_proof", sources=bank_sources(mutant),
             mode="prove", depth=10, gap=8, expect="pass",
             text="the same proof with mutant 29"),
        dict(name="bank-list-gap7", top="kp_bank_proof", sources=bank_sources(bank),
             mode="prove", depth=10, gap=7, expect="pass",
             text="the same proof at a spacing of 7"),
        dict(name="bank-list-mutant-gap6", top="kp_bank_proof", sources=bank_sources(mutant),
             mode="bmc", depth=BANK_BMC_DEPTH, gap=6, expect="fail", labels=[],
             text="mutant 29 with a spacing of 6, one cycle short, must fail"),
        dict(name="bank-tag-mutant-gap4", top="kp_bank_proof", sources=bank_sources(mutant),
             mode="bmc", depth=BANK_BMC_DEPTH, gap=4, expect="fail", labels=["tag_returned"], script=TAG_ONLY,
             text="mutant 29 with a spacing of 4 must return a wrong tag"),
        dict(name="bank-tag-gap4", top="kp_bank_proof", sources=bank_sources(bank),
             mode="bmc", depth=BANK_BMC_DEPTH, gap=4, expect="bounded", script=TAG_ONLY,
             text="the bank without the mutant returns the right tags at a spacing of 4"),
        dict(name="bank-cover", top="kp_bank_proof", sources=bank_sources(bank),
             mode="cover", depth=BANK_COVER_DEPTH, skip=BANK_SKIP, gap=8, expect="cover",
             covers={"request_behind_two": True, "second_request_waits": False},
             text="with the spacing, a request waits behind two entries and no second request waits"),
        dict(name="bank-cover-free", top="kp_bank_proof", sources=bank_sources(bank),
             mode="cover", depth=BANK_COVER_DEPTH, skip=BANK_SKIP, gap=1, expect="cover",
             covers={"second_request_waits": True},
             text="without the spacing, a second request waits"),
        dict(name="tracker-fresh", top="kp_commit_proof", sources=tracker_sources(tracker),
             mode="prove", depth=10, expect="pass",
             text="a free slot is never active and fresh, so mutant 6's term is the written one, by induction"),
        dict(name="tracker-fresh-mutant", top="kp_commit_proof", sources=tracker_sources(copies["mutant6"]),
             mode="prove", depth=10, expect="pass",
             text="the same proof with mutant 6"),
        dict(name="tracker-keep-active", top="kp_commit_proof", sources=tracker_sources(copies["keep-active"]),
             mode="bmc", depth=20, expect="fail", labels=["free_slot_idle"], script=FREE_ONLY,
             text="a slot that a post leaves keeping active_q must leave a free slot active and fresh"),
        dict(name="tracker-mutant-no-reset", top="kp_commit_proof",
             sources=tracker_sources(copies["mutant6-no-reset"]),
             mode="bmc", depth=10, expect="fail", labels=["fresh_near_same"], script=FRESH_NEAR_ONLY,
             text="mutant 6 with active_q not reset must change fresh_near"),
        dict(name="tracker-cover", top="kp_commit_proof", sources=tracker_sources(tracker),
             mode="cover", depth=30, expect="cover",
             covers={"fresh_in_slot1": True, "fresh_near_blocks_send": True, "slot1_freed": True},
             text="a fresh post in slot 1, a send held by fresh_near, and slot 1 free again"),
    ]


def write_sby(job, path, timeout):
    names = " ".join(source.name for source in job["sources"])
    lines = [
        "[options]",
        f"mode {job['mode']}",
        f"depth {job['depth']}",
        f"timeout {timeout}",
    ]
    if "skip" in job:
        lines.append(f"skip {job['skip']}")
    read = f"read_slang {names} --top {job['top']} --no-implicit-memories"
    if "gap" in job:
        read += f" -G GAP={job['gap']}"
    lines += [
        "",
        "[engines]",
        "smtbmc yices",
        "",
        "[script]",
        read,
        f"prep -top {job['top']}",
    ]
    if "script" in job:
        lines.append(job["script"])
    lines += ["setundef -undriven -anyseq", "", "[files]"]
    lines += [str(source) for source in job["sources"]]
    path.write_text("\n".join(lines) + "\n")


def run_sby(job, folder, timeout):
    sby_path = folder / f"{job['name']}.sby"
    log_path = folder / f"{job['name']}.log"
    write_sby(job, sby_path, timeout)

    # Run one sby at a time, which uses at most two solver processes
    done = None
    failed = []
    reached = {}
    unreached = []
    shown = -1
    with open(log_path, "w") as log:
        process = subprocess.Popen(["sby", "-f", "-d", str(folder / job["name"]), str(sby_path)],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            step = re.search(r"(?:Checking assertions|Checking cover reachability|Skipping) in step (\d+)\.", line)
            if step and int(step.group(1)) % 25 == 0 and int(step.group(1)) != shown:
                shown = int(step.group(1))
                print(f"  {job['name']}: step {shown}", flush=True)
            match = re.search(r"DONE \((\w+), rc=\d+\)", line)
            if match:
                done = match.group(1)
            match = re.search(r"summary:\s+failed assertion (\S+) at (\S+)", line)
            if match:
                failed.append(match.group(1))
            match = re.search(r"summary:\s+reached cover statement (\S+) at \S+ step (\d+)", line)
            if match:
                reached[match.group(1).split(".")[-1]] = int(match.group(2))
            match = re.search(r"Unreached cover statement at \S+: (\S+)", line)
            if match:
                unreached.append(match.group(1).split(".")[-1])
        process.wait()
    return done, failed, reached, unreached, log_path


def judge(job, done, failed, reached, unreached):
    expect = job["expect"]
    if expect in ("pass", "bounded") and done != "PASS":
        return False, f"sby {done}"
    if expect == "pass":
        return True, f"sby {done}, k-induction at depth {job['depth']}"
    if expect == "bounded":
        return True, f"sby {done}, bounded to {job['depth']} steps"
    if expect == "fail":
        named = ", ".join(name.split(".")[-1] for name in failed) or "none named"
        good = done == "FAIL" and bool(failed)
        good = good and all(any(name.endswith(label) for name in failed) for label in job["labels"])
        return good, f"sby {done}, failed: {named}"
    notes = []
    good = done in ("PASS", "FAIL")
    for label, want in job["covers"].items():
        if label in reached:
            notes.append(f"{label} reached in step {reached[label]}")
            good = good and want
        elif label in unreached:
            notes.append(f"{label} unreached in {job['depth']} steps")
            good = good and not want
        else:
            notes.append(f"{label} not reported")
            good = False
    return good, f"sby {done}, " + ", ".join(notes)


parser = argparse.ArgumentParser()
parser.add_argument("out", type=pathlib.Path)
parser.add_argument("--only", action="append", default=[])
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()

# Check the tools
missing = [tool for tool in ("sby", "yosys", "yosys-smtbmc", "yices-smt2") if shutil.which(tool) is None]
if missing:
    print(f"FAIL mutant-proof: {' '.join(missing)} not found")
    sys.exit(1)

# Copy the bank with mutant 29
args.out.mkdir(parents=True, exist_ok=True)
mutant = args.out / "mutant" / "kp_bank.sv"
if subprocess.run([sys.executable, str(FORMAL / "mutant29.py"), str(RTL / "kp_bank.sv"), str(mutant)]).returncode:
    print("FAIL mutant-proof: mutant copy not made")
    sys.exit(1)

# Copy the tracker with mutant 6 and with each fault
copies = {}
for name, changes in TRACKER_COPIES.items():
    copies[name] = args.out / name / "kp_commit_tracker.sv"
    command = [sys.executable, str(FORMAL / "tracker_copy.py"), str(RTL / "kp_commit_tracker.sv"), str(copies[name])]
    if subprocess.run(command + changes).returncode:
        print(f"FAIL mutant-proof: tracker copy {name} not made")
        sys.exit(1)

# Run every job and judge it against its expected result
selected = [job for job in jobs(mutant, copies) if not args.only or job["name"] in args.only]
if not selected:
    print("FAIL mutant-proof: no job selected")
    sys.exit(1)
start = time.monotonic()
results = []
for job in selected:
    print(f"=== {job['name']}: {job['text']}", flush=True)
    job_start = time.monotonic()
    done, failed, reached, unreached, log_path = run_sby(job, args.out, args.timeout)
    good, note = judge(job, done, failed, reached, unreached)
    seconds = time.monotonic() - job_start
    verdict = "as expected" if good else "NOT as expected"
    print(f"{job['name']} {verdict} in {seconds:.0f} s: {note}", flush=True)
    if not good:
        print(f"  log: {log_path}")
    results.append((job["name"], good))

# Summarize
total = time.monotonic() - start
bad = [name for name, good in results if not good]
if bad:
    print(f"FAIL mutant-proof: {' '.join(bad)} ({total:.0f} s)")
    sys.exit(1)
print(f"PASS mutant-proof: {len(results)} jobs as expected ({total:.0f} s)")
