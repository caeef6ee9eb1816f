"""Copies a timing model from stdin to stdout with the tables of one pin's arcs of one type lowered by some ps."""

import re
import sys

port, kind, amount = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = sys.stdin.read()


def group_end(text, start):
    """Offset just past the brace that closes the group opened at or after start."""
    depth = 0
    for at in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[at], 0)
        if depth == 0:
            return at + 1
    sys.exit("a group without its closing brace")


head = re.search(r'pin\("' + re.escape(port) + r'"\)\s*\{', text)
if head is None:
    sys.exit(f"no pin {port} in the model")
pin_end = group_end(text, head.start())


def lower(values):
    return re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group()) - amount:.4f}".rstrip("0").rstrip("."),
                  values.group())


pieces = []
at = head.start()
lowered = 0
for timing in re.finditer(r"timing\(\)\s*\{", text[head.start():pin_end]):
    start = head.start() + timing.start()
    if start < at:
        continue
    end = group_end(text, start)
    body = text[start:end]
    if re.search(r"timing_type\s*:\s*" + re.escape(kind) + r"\s*;", body):
        body, count = re.subn(r'values\((?:"[^"]*"|[\s,\\])*\)', lower, body)
        lowered += count
    pieces.append(text[at:start] + body)
    at = end
if not lowered:
    sys.exit(f"pin {port} has no {kind} table")
sys.stdout.write(text[:head.start()] + "".join(pieces) + text[at:])
