# Spare list with one used cell left off
import sys

# Leave off the first entry of a role (gate, flop or tie) or an instance by name
source, target = sys.argv[1:3]
choice = sys.argv[3] if len(sys.argv) > 3 else "gate"
with open(source) as handle:
    lines = handle.readlines()

# Find the entry below the header line
header = next((number for number, line in enumerate(lines) if line.startswith("instance\t")), None)
if header is None:
    sys.exit(f"{source} has no header line")
dropped = None
for number in range(header + 1, len(lines)):
    fields = lines[number].rstrip("\r\n").split("\t")
    if len(fields) == 7 and choice in (fields[0], fields[5]):
        dropped = number
        break
if dropped is None:
    sys.exit(f"{source} lists no {choice}")

# Write the copy
name, role = lines[dropped].split("\t")[0], lines[dropped].split("\t")[5]
with open(target, "w") as handle:
    handle.writelines(lines[:dropped] + lines[dropped + 1:])
print(f"Left {name} ({role}) off the copy of {source} in {target}", flush=True)
