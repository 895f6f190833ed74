# Damaged copies of the TAP instruction list
import json
import sys

kind, source, target = sys.argv[1:4]
with open(source) as handle:
    view = json.load(handle)
instructions = {entry["name"]: entry for entry in view["instructions"]}

if kind == "ctrl_opcode":
    # Give MBIST_CTRL an unused code, in its entry and in every sequence
    old = instructions["MBIST_CTRL"]["opcode"]
    new = "1010"
    instructions["MBIST_CTRL"]["opcode"] = new
    for name, steps in view["sequences"].items():
        view["sequences"][name] = [step.replace(f"IR {old} ", f"IR {new} ") for step in steps]
    print(f"Gave MBIST_CTRL the opcode {new} in place of {old}")

elif kind == "idcode":
    # Change the last digit of the IDCODE wherever it is given
    old = view["idcode"]
    new = old[:-1] + ("2" if old[-1] != "2" else "3")
    view["idcode"] = new
    instructions["IDCODE"]["captures"] = new
    print(f"Gave the IDCODE as {new} in place of {old}")

else:
    sys.exit(f"unknown damage {kind}, use ctrl_opcode or idcode")

with open(target, "w") as handle:
    json.dump(view, handle, indent=1)
    handle.write("\n")
