"""Bad input for the idle chip-enable assertion: a copy of the lookup in which
the chip enables load only in cycles with an operation, as they would behind
the H stage's clock gate, and so hold their last value through idle cycles.
Reads rtl/ttd_lookup.sv on standard input and writes the copy to standard output."""
import sys

text = sys.stdin.read()
for tier in (1, 2, 3):
    line = f"      h_ce{tier} <= ce{tier}_next;\n"
    if text.count(line) != 1:
        raise SystemExit(f"hold_chip_enables: the load of h_ce{tier} is not found once")
    text = text.replace(line, f"      if (h_load) h_ce{tier} <= ce{tier}_next;\n")
sys.stdout.write(text)
