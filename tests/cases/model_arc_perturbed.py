# Timing model with the clock-to-output arcs of one bus made slower
import re
import sys

PIN = "harv_tdata"
ADDED_PS = 20.0

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()


def slower(block):
    """Add to every value of the cell_rise and cell_fall tables in one pin's group."""
    def shift(match):
        values = ",".join(f"{float(value) + ADDED_PS:.5f}" for value in match.group(2).split(","))
        return f'{match.group(1)}values("{values}")'
    return re.sub(r'(cell_(?:rise|fall)\([^)]*\)\s*\{\s*(?:index_1\("[^"]*"\);\s*)?)values\("([^"]*)"\)', shift, block)


# Find each bit of the bus and slow its arcs
count = 0
pieces = []
position = 0
for match in re.finditer(r'pin\("' + PIN + r'\[\d+\]"\)\s*\{', text):
    end = text.find("\n    }\n", match.end())
    pieces.append(text[position:match.start()])
    pieces.append(slower(text[match.start():end]))
    position = end
    count += 1
pieces.append(text[position:])
if count == 0:
    sys.exit(f"model-arc-perturbed: no {PIN} pin in {source}")
open(target, "w").write("".join(pieces))
print(f"model-arc-perturbed: {count} {PIN} pins {ADDED_PS} ps slower in {target}", flush=True)
