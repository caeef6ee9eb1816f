import sys

# Writes a copy of the testbench, read from standard input, whose key throttle
# is broken, so that the workload run's own check of its offered rate must
# fail on it at a set rate:
#   every  offers a key in every cycle of traffic, whatever +key_mpps says;
#   burst  offers the right number of keys in each 1000 cycles, but in one
#          burst at the start of them. The number follows the clk period
#          through rate_step, key_mpps times the period in ps.
kind = sys.argv[1] if len(sys.argv) > 1 else "every"
throttle = {
    "every": "offer = 1'b1;",
    "burst": "offer = longint'(key_cycles % 1000) * 64'd1_000_000 < rate_step * 64'd1000;",
}
if kind not in throttle:
    sys.exit(f"break_key_throttle: no kind {kind}, only {', '.join(throttle)}")

text = sys.stdin.read()
line = "      offer = rate_slot;\n"
if text.count(line) != 1:
    sys.exit("break_key_throttle: the throttle line 'offer = rate_slot;' is not in the bench once")
sys.stderr.write(f"break_key_throttle: throttle replaced by '{throttle[kind]}'\n")
sys.stdout.write(text.replace(line, f"      {throttle[kind]}\n"))
