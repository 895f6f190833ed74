# Patched nets of the ECO's frozen check, written into its configuration
import re
import sys

changed_file, config = sys.argv[1], sys.argv[2]
START = "# Patched nets, written by eco/frozen_list.py"
END = "# End of the patched nets"

with open(changed_file) as handle:
    nets = [line.strip() for line in handle if line.strip()]
if not nets:
    print(f"FAIL eco-frozen-list: {changed_file} lists no net")
    sys.exit(1)

# Names as the frozen check prints them, one a line
lines = [START, "except = ["] + [f"  {quoted}," for quoted in ('"' + name.replace("\\", "\\\\") + '"' for name in nets)]
lines += ["]", END]
block = "\n".join(lines)

with open(config) as handle:
    text = handle.read()
pattern = re.compile(re.escape(START) + r".*?" + re.escape(END), re.S)
if not pattern.search(text):
    print(f"FAIL eco-frozen-list: {config} has no block between '{START}' and '{END}'")
    sys.exit(1)
text = pattern.sub(lambda match: block, text)

# The goal on rerouted nets is the patch's count
text, count = re.subn(r'(\[\[goal\]\]\nfigure = "nets_rerouted"\nmin = )\d+(\nmax = )\d+',
                      lambda match: f"{match.group(1)}{len(nets)}{match.group(2)}{len(nets)}", text)
if count != 1:
    print(f"FAIL eco-frozen-list: {config} has no nets_rerouted goal with min and max")
    sys.exit(1)
with open(config, "w") as handle:
    handle.write(text)
print(f"eco-frozen-list: {len(nets)} patched nets written into {config}")
