"""Writes a mode's constraints as one file, with the project's sourced files inlined."""

import argparse
import re
import sys
from pathlib import Path

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")


def command_word(line):
    words = line.split()
    return words[0] if words else ""


def flatten(path, root, drop, dropped, lines, depth=0):
    if depth > 8:
        sys.exit(f"flatten_sdc: sources nest too deep at {path}")
    text = (root / path).read_text().splitlines()
    continued = False
    for number, line in enumerate(text, 1):
        if continued:
            lines.append(line)
            continued = line.rstrip().endswith("\\")
            continue
        match = SOURCE.match(line)
        if match and not Path(match.group(1)).is_absolute():
            included = Path(match.group(1))
            if not (root / included).is_file():
                sys.exit(f"flatten_sdc: {path}:{number} sources {included}, which is missing")
            lines.append(f"# BEGIN {included.as_posix()}")
            flatten(included, root, drop, dropped, lines, depth + 1)
            lines.append(f"# END {included.as_posix()}")
            continue
        if command_word(line) in drop:
            # A dropped command spread over several lines would leave its tail behind.
            if line.rstrip().endswith("\\"):
                sys.exit(f"flatten_sdc: {path}:{number} continues {command_word(line)} on the next line")
            dropped.append((command_word(line), f"{path.as_posix()}:{number}"))
            lines.append(f"# {command_word(line)} left out here ({path.as_posix()}:{number})")
            continue
        lines.append(line)
        continued = line.rstrip().endswith("\\")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", help="the mode's constraints, relative to the project")
    parser.add_argument("--root", default=".", help="project folder that relative sources count from")
    parser.add_argument("--drop", action="append", default=[], help="command whose lines are left out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    root = Path(args.root).resolve()
    lines = [f"# Written by scripts/flatten_sdc.py from {Path(args.sdc).as_posix()}"]
    dropped = []
    flatten(Path(args.sdc), root, set(args.drop), dropped, lines)
    for command in args.drop:
        if not any(word == command for word, _ in dropped):
            sys.exit(f"flatten_sdc: {args.sdc} and its sources hold no {command} to leave out")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"flatten_sdc: {args.out} from {args.sdc}, {len(lines)} lines, left out {', '.join(f'{word} at {place}' for word, place in dropped) or 'nothing'}")


if __name__ == "__main__":
    main()
