import re
import sys

# Copies a DEF without the VDD and VSS block pin shapes that lie wholly west
# of the given x (um). The straps there stay as wires, fed only through the
# grid from the straps that keep their pins.
limit_um = float(sys.argv[1])

PIN_START = re.compile(r"^\s*- (VDD|VSS) \+ NET \1 \+ SPECIAL")
SHAPE = re.compile(r"^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACED = re.compile(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")

units = None
entry = None
kept = {}
removed = {}
for line in sys.stdin:
    match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
    if match:
        units = int(match.group(1))
    match = PIN_START.match(line)
    if match:
        entry = (match.group(1), [line])
        continue
    if entry is None:
        sys.stdout.write(line)
        continue
    entry[1].append(line)
    if not line.rstrip().endswith(";"):
        continue

    net, lines = entry
    entry = None
    placed = PLACED.search(lines[-1])
    if units is None or placed is None or placed.group(3) != "N":
        sys.exit(f"remove_west_feeds: {net} pin has no placement in N, or the DEF no units")
    x_offset = int(placed.group(1))
    for pin_line in lines:
        shape = SHAPE.match(pin_line)
        if shape and (x_offset + max(int(shape.group(2)), int(shape.group(4)))) / units < limit_um:
            removed[net] = removed.get(net, 0) + 1
            continue
        if shape:
            kept[net] = kept.get(net, 0) + 1
        sys.stdout.write(pin_line)

for net in ("VDD", "VSS"):
    if not removed.get(net) or not kept.get(net):
        sys.exit(f"remove_west_feeds: {net} kept {kept.get(net, 0)} and lost {removed.get(net, 0)} pin shapes")
    sys.stderr.write(f"remove_west_feeds: {net} lost {removed[net]} of {removed[net] + kept[net]} pin shapes west of {limit_um} um\n")
