# Design description of the patched copy
import json
import sys

tree, out = sys.argv[1], sys.argv[2]
prefix = tree.rstrip("/") + "/"

with open(f"{prefix}design.json") as handle:
    design = json.load(handle)

# Name every source from the project's root
design["files"] = [prefix + path for path in design["files"]]
design["inc"] = [prefix + path for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [prefix + path for path in bench.get(key, [])]
# The bench reads its case files from the copy
bench["defines"] = dict(bench.get("defines") or {}, KP_CASES=f'"{prefix}tests/cases/"')
for key in ("spec", "model"):
    if design.get(key):
        design[key] = prefix + design[key]

with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco: wrote {out} from {prefix}design.json")
