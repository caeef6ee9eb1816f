#!/usr/bin/env python3
"""Write the 1.2 GHz grade's design file and functional SDCs from the 1.0 GHz ones."""

import argparse
import json
import re
import sys
from pathlib import Path

GRADE_PERIOD_NS = 0.833
BASE_PERIOD_PS = "1000"
CLOCK_LINE = re.compile(r"^create_clock -name clk -period (\S+) \[get_ports clk\]$", re.MULTILINE)

SDC_PAIRS = [
    ("constraints/func.sdc", "constraints/func_1g2.sdc"),
    ("constraints/flow.sdc", "constraints/flow_1g2.sdc"),
]
DESIGN_PAIR = ("design.json", "design_1g2.json")
CONFIG_PAIR = ("signoff/lehigh_ttd.toml", "signoff/lehigh_ttd_1g2.toml")
CONFIG_LINES = [
    ('include = "signoff/lehigh_ttd.limits.toml"', 'include = "signoff/lehigh_ttd_1g2.limits.toml"'),
    ('design = "design.json"', 'design = "design_1g2.json"'),
    ('sdc = ["constraints/func.sdc"]', 'sdc = ["constraints/func_1g2.sdc"]'),
]


def grade_design(text):
    design = json.loads(text)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1 or design["clocks"][0] is not clocks[0]:
        sys.exit("design.json: clk must be the first and only clock named clk")
    clocks[0]["period_ns"] = GRADE_PERIOD_NS
    clocks[0]["target_ns"] = GRADE_PERIOD_NS
    return json.dumps(design, indent=2) + "\n"


def grade_sdc(text, source):
    found = CLOCK_LINE.findall(text)
    if found != [BASE_PERIOD_PS]:
        sys.exit(f"{source}: expected one clk definition at {BASE_PERIOD_PS} ps, found {found}")
    period_ps = f"{GRADE_PERIOD_NS * 1000:.0f}"
    body = CLOCK_LINE.sub(f"create_clock -name clk -period {period_ps} [get_ports clk]", text)
    return f"# Written by scripts/speed_grade.py from {source}, which differs in the clk period alone.\n" + body


def grade_config(text, source):
    lines = text.split("\n")
    for base, grade in CONFIG_LINES:
        places = [index for index, line in enumerate(lines) if line == base]
        if len(places) != 1:
            sys.exit(f"{source}: expected the line '{base}' once, found it {len(places)} times")
        lines[places[0]] = grade
    return (f"# Written by scripts/speed_grade.py from {source}, which differs in its limits, design file and\n"
            "# functional SDC alone.\n" + "\n".join(lines))


def outputs(root):
    made = {DESIGN_PAIR[1]: grade_design((root / DESIGN_PAIR[0]).read_text())}
    for source, target in SDC_PAIRS:
        made[target] = grade_sdc((root / source).read_text(), source)
    made[CONFIG_PAIR[1]] = grade_config((root / CONFIG_PAIR[0]).read_text(), CONFIG_PAIR[0])
    return made


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".", help="project folder holding the 1.0 GHz files")
    parser.add_argument("--out", help="write here in place of the project folder")
    parser.add_argument("--check", action="store_true", help="compare with the committed files and write nothing")
    args = parser.parse_args()

    root = Path(args.root)
    made = outputs(root)
    if args.check:
        stale = [name for name, text in made.items()
                 if not (root / name).exists() or (root / name).read_text() != text]
        for name in stale:
            print(f"speed grade: FAIL {name} is not what scripts/speed_grade.py writes from the 1.0 GHz files")
        if stale:
            sys.exit(1)
        print(f"speed grade: PASS {', '.join(sorted(made))} are what scripts/speed_grade.py writes from the 1.0 GHz files")
        return

    out = Path(args.out) if args.out else root
    for name, text in made.items():
        (out / name).parent.mkdir(parents=True, exist_ok=True)
        (out / name).write_text(text)


if __name__ == "__main__":
    main()
