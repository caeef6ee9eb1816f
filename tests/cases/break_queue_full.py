"""Bad inputs for the release 1.7 testbench. Each fault changes one file of the
patched RTL in one place, and the testbench run named beside it must fail with
a message that matches the pattern beside it. With --list, prints one line for
each fault: name, RTL file, run and pattern (grep -E). With a fault's name,
reads that RTL file on standard input and writes the broken copy to standard
output."""
import sys

FAULTS = {
    # Release 1.6's flag: the insertion queue reads full while its write side is in
    # an APB reset, so a push that waits through the reset is refused.
    "unmended": ("rtl/ttd_async_fifo.sv", "apb_reset", "CMD_PUSH .* ended in apb_slverr",
                 "  assign write_full = write_fill[3] & ~write_reset;\n",
                 "  assign write_full = write_fill[3];\n"),
}

if sys.argv[1:] == ["--list"]:
    for name, (path, run, pattern, _, _) in FAULTS.items():
        print(name, path, run, pattern)
    sys.exit(0)

name = sys.argv[1]
if name not in FAULTS:
    raise SystemExit(f"break_queue_full: no fault {name}")
path, run, pattern, old, new = FAULTS[name]
text = sys.stdin.read()
if text.count(old) != 1:
    raise SystemExit(f"break_queue_full: {name}: the text to change is not found once in {path}")
sys.stdout.write(text.replace(old, new))
