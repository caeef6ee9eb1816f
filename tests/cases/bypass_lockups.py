import re
import sys

LATCH = re.compile(r"^(\s*)DLLx\d+_ASAP7_75t_(\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")

# Every lockup latch of the scan chains becomes a buffer from its D to its Q,
# so that a chain passes straight from one clock's flop to the other's.
text = sys.stdin.read()
count = 0


def to_buffer(match):
    global count
    indent, flavour, name, body = match.groups()
    pins = dict(PIN.findall(body))
    count += 1
    sys.stderr.write(f"bypass_lockups: {name} becomes a buffer from {pins['D']} to {pins['Q']}\n")
    return f"{indent}BUFx2_ASAP7_75t_{flavour} {name} (.A({pins['D']}),\n    .Y({pins['Q']}));"


text = LATCH.sub(to_buffer, text)
if count == 0:
    sys.exit("bypass_lockups: no lockup latch in the netlist")
sys.stdout.write(text)
