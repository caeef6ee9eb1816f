"""Bad input for the spare sizing: a copy of a spare list without the clusters
that stand in region D and without any spare flop on pclk. Reads the list on
standard input and writes the copy to standard output."""
import sys

lines = [line.rstrip("\n").split("\t") for line in sys.stdin]
spares = [fields for fields in lines if fields[0] == "spare"]
in_d = {fields[3] for fields in spares if fields[7] == "D"}
on_pclk = {fields[1] for fields in spares if fields[4] == "flop" and fields[8] == "pclk"}
if not in_d or not on_pclk:
    raise SystemExit("drop_spares: the list has no cluster in D or no spare flop on pclk")
for fields in lines:
    if fields[0] == "spare" and (fields[3] in in_d or fields[1] in on_pclk):
        continue
    print("\t".join(fields))
print(f"drop_spares: {len(in_d)} clusters in D and {len(on_pclk)} flops on pclk taken out", file=sys.stderr)
