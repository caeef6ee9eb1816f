"""Bad input for the spare cell table: a copy of a spare list in which the
first spare flop stands in no scan chain. Reads the list on standard input and
writes the copy to standard output."""
import sys

unchained = None
for line in sys.stdin:
    fields = line.rstrip("\n").split("\t")
    if unchained is None and fields[0] == "spare" and fields[4] == "flop":
        fields[12:14] = ["-", "-"]
        unchained = fields[1]
        line = "\t".join(fields) + "\n"
    sys.stdout.write(line)
if unchained is None:
    raise SystemExit("unchain_spare: no spare flop in the list")
