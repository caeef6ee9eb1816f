"""Bad input for the tier slack comparison: one tier's slack moved down by the given ps."""
import sys

tier = sys.argv[1]
shift = float(sys.argv[2])
for line in sys.stdin:
    fields = line.rstrip("\n").split("\t")
    if fields[0] == tier:
        fields[1] = f"{float(fields[1]) - shift:.1f}"
    print("\t".join(fields))
