#!/usr/bin/env python3
"""Make one of the 1.2 GHz grade's files differ from its 1.0 GHz source in more than the period."""

import json
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()

if path.suffix == ".json":
    design = json.loads(text)
    design["bench"]["seconds"] += 1
    text = json.dumps(design, indent=2) + "\n"
elif path.suffix == ".sdc":
    text += "set_clock_uncertainty -setup 20 [get_clocks clk]\n"
elif path.suffix == ".toml":
    if "patience = 2\n" not in text:
        sys.exit(f"{path}: no 'patience = 2' line to change")
    text = text.replace("patience = 2\n", "patience = 3\n")
else:
    sys.exit(f"{path}: no change known for this kind of file")

path.write_text(text)
