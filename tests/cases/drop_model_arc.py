"""Copies a timing model from stdin to stdout without the timing groups of one pin."""

import re
import sys

port = sys.argv[1]
text = sys.stdin.read()
head = re.search(r'pin\("' + re.escape(port) + r'"\)\s*\{', text)
if head is None:
    sys.exit(f"no pin {port} in the model")

# The pin's group ends where its braces balance.
depth = 0
for end in range(head.end() - 1, len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
pin = text[head.start():end + 1]

kept = []
at = 0
dropped = 0
for timing in re.finditer(r"\n\s*timing\(\)\s*\{", pin):
    if timing.start() < at:
        continue
    depth = 0
    for close in range(timing.end() - 1, len(pin)):
        depth += {"{": 1, "}": -1}.get(pin[close], 0)
        if depth == 0:
            break
    kept.append(pin[at:timing.start()])
    at = close + 1
    dropped += 1
kept.append(pin[at:])
if not dropped:
    sys.exit(f"pin {port} has no timing group")
sys.stdout.write(text[:head.start()] + "".join(kept) + text[end + 1:])
