"""Bad input for the SRAM power floor: a copy of an instances.tsv in which the
first SRAM takes 0.1 mW less than its specified power, its internal, switching
and leakage power scaled alike. Reads the table on standard input and writes
the copy to standard output."""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from sram_power_floor import SPECIFIED_MW  # noqa: E402

lowered = None
for line in sys.stdin:
    fields = line.rstrip("\n").split("\t")
    if lowered is None and len(fields) == 6 and fields[1] in SPECIFIED_MW:
        scale = (SPECIFIED_MW[fields[1]] - 0.1) / (1000 * float(fields[5]))
        fields[2:6] = [repr(float(value) * scale) for value in fields[2:6]]
        lowered = fields[0]
        line = "\t".join(fields) + "\n"
    sys.stdout.write(line)
if lowered is None:
    raise SystemExit("lower_sram_power: no SRAM in the table")
