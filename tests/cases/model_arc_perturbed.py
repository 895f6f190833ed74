# Timing model with the clock-to-output arcs of one port group moved
import re
import sys

GROUP = "harv_"

source, target, added_ps = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(source).read()


def moved(block):
    """Add to every value of the cell_rise and cell_fall tables in one pin's group."""
    def shift(match):
        values = ",".join(f"{float(value) + added_ps:.5f}" for value in match.group(2).split(","))
        return f'{match.group(1)}values("{values}")'
    return re.sub(r'(cell_(?:rise|fall)\([^)]*\)\s*\{\s*(?:index_1\("[^"]*"\);\s*)?)values\("([^"]*)"\)', shift, block)


# Find each pin of the group and move its arcs
# The whole group is moved, because the check reads each group's worst pin,
# which need not be a bit of the data bus.
count = 0
pieces = []
position = 0
for match in re.finditer(r'pin\("' + GROUP + r'\w*(?:\[\d+\])?"\)\s*\{', text):
    end = text.find("\n    }\n", match.end())
    pieces.append(text[position:match.start()])
    pieces.append(moved(text[match.start():end]))
    position = end
    count += 1
pieces.append(text[position:])
if count == 0:
    sys.exit(f"model-arc-perturbed: no {GROUP} pin in {source}")
open(target, "w").write("".join(pieces))
print(f"model-arc-perturbed: {count} {GROUP} pins {added_ps:+.1f} ps in {target}", flush=True)
