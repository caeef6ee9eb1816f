"""Copies an abstract from stdin to stdout with the rule width taken off every obstruction layer."""

import re
import sys

text = sys.stdin.read()
obstructions = text.find("\n  OBS\n")
if obstructions < 0:
    sys.exit("no obstructions in the abstract")

head, tail = text[:obstructions], text[obstructions:]
tail, count = re.subn(r"^(    LAYER \S+) DESIGNRULEWIDTH \S+ ;$", r"\1 ;", tail, flags=re.MULTILINE)
if count == 0:
    sys.exit("no obstruction layer states a rule width")
sys.stdout.write(head + tail)
