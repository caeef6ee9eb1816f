"""Copies an SDC from stdin to stdout with the first reference pin renamed to one that its register lacks."""

import re
import sys

text = sys.stdin.read()
found = re.search(r"-reference_pin \[get_pins \{([^}]+)/CLK\}\]", text)
if found is None:
    sys.exit("no reference pin in the SDC")
line = text.count("\n", 0, found.start()) + 1
sys.stdout.write(text[:found.start(1)] + found.group(1) + "/CK" + text[found.end(1) + 4:])
print(f"rename_reference_pin: line {line}, {found.group(1)}/CLK named {found.group(1)}/CK", file=sys.stderr)
