# Abstract with one reserved M7 band obstructed
import sys

BAND = 13
BAND_PITCH_UM = 9.6
BAND_WIDTH_UM = 3.168

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")

# Add a rectangle over the whole band to the M7 obstruction
position = next(index for index, line in enumerate(lines) if line.strip().startswith("LAYER M7 "))
height = next(line.split()[3] for line in lines if line.strip().startswith("SIZE "))
left = BAND * BAND_PITCH_UM
lines.insert(position + 1, f"      RECT {left:.3f} 0 {left + BAND_WIDTH_UM:.3f} {height} ;")
open(target, "w").write("\n".join(lines))
print(f"lef-band-obstruction: band {BAND} at x {left:.3f} um obstructed in {target}", flush=True)
