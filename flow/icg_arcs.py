# Clock gate arcs for timing in shift
import re
import sys

# The kit gives each ICG cell's falling CLK to GCLK arc the condition
# "(ENA) + (!ENA * SE)". OpenSTA then drops the cell's default arc once ENA or
# SE is held at 1, so in shift, where scan_en holds SE high, no edge reaches
# the registers below a window gate and the flow's repairs leave them
# untimed. Sign-off times them, so the flow's copy of the Liberty drops the
# condition and the arc holds in every mode.
PATTERN = re.compile(r'(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";\s*')

total = 0
for path in sys.argv[1:]:
    with open(path) as handle:
        text = handle.read()
    text, count = PATTERN.subn(r"\1", text)
    if "ICG" in text and count == 0:
        print(f"icg-arcs: no conditioned clock gate arc found in {path}", file=sys.stderr)
        sys.exit(1)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"icg-arcs: {path}: {count} arcs")
    total += count
if total == 0:
    print("icg-arcs: no Liberty file was changed", file=sys.stderr)
    sys.exit(1)
