"""Holds the worst slacks timed with the hand-off SDC against sign-off's, for each mode and corner."""

import argparse
import re
import sys
from pathlib import Path

FIGURES = [("worst", "max"), ("from_input", "max"), ("to_output", "max"),
           ("worst", "min"), ("from_input", "min"), ("to_output", "min")]
LABELS = {"worst": "all paths", "from_input": "from input ports", "to_output": "to output ports",
          "max": "setup", "min": "hold"}
MESSAGE = re.compile(r"warning|error", re.I)


class Unreadable(Exception):
    pass


def signoff_figures(path):
    """Sign-off's worst slacks in ps, from its endpoint table: one row for each endpoint and side."""
    if not path.is_file():
        raise Unreadable(f"no sign-off table {path}")
    worst = {}
    ends = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "worst":
                worst[fields[1]] = float(fields[2]) * 1000
            elif fields[0] == "slack":
                side, _, on_port, slack, _, start = fields[1:7]
                slack = float(slack) * 1000
                if on_port == "1":
                    ends.setdefault(("to_output", side), []).append(slack)
                # An input port's name has no pin part.
                if "/" not in start:
                    ends.setdefault(("from_input", side), []).append(slack)
            elif fields[0] == "end":
                ended = True
        except (ValueError, IndexError) as error:
            raise Unreadable(f"{path}:{number}: {error}: {line[:120]}")
    if not ended:
        raise Unreadable(f"{path} has no end line")
    figures = {("worst", side): value for side, value in worst.items()}
    figures.update({key: min(values) for key, values in ends.items()})
    missing = [f"{figure} {side}" for figure, side in FIGURES if (figure, side) not in figures]
    if missing:
        raise Unreadable(f"{path} gives no {', '.join(missing)}")
    return figures


def own_figures(log, table, mode, corner):
    """The session's figures in ps, once its log shows that the SDC was read without a message."""
    if not log.is_file():
        raise Unreadable(f"no log {log}")
    lines = log.read_text(errors="replace").splitlines()
    start = [number for number, line in enumerate(lines) if line.startswith("handoff_sdc_timing: reading ")]
    end = [number for number, line in enumerate(lines) if line.startswith("handoff_sdc_timing: read ")]
    if len(start) != 1:
        raise Unreadable(f"{mode} {corner}: the SDC was not read, see {log}")
    if len(end) != 1:
        stop = next((line for line in lines[start[0] + 1:] if MESSAGE.search(line)), "no message")
        raise Unreadable(f"{mode} {corner}: reading the SDC stopped: {stop.strip()[:200]}")
    messages = [line.strip() for line in lines[start[0] + 1:end[0]] if MESSAGE.search(line)]
    if messages:
        raise Unreadable(f"{mode} {corner}: {len(messages)} messages while reading the SDC, first: {messages[0][:200]}")
    if not table.is_file():
        stop = next((line for line in lines[end[0]:] if MESSAGE.search(line)), "no message")
        raise Unreadable(f"{mode} {corner}: no figures, {stop.strip()[:200]}")
    figures = {}
    for number, line in enumerate(table.read_text().splitlines()[1:], 2):
        fields = line.split("\t")
        try:
            if fields[:2] != [mode, corner]:
                raise ValueError(f"row for {' '.join(fields[:2])}")
            figures[(fields[2], fields[3])] = float(fields[4])
        except (ValueError, IndexError) as error:
            raise Unreadable(f"{table}:{number}: {error}: {line[:120]}")
    missing = [f"{figure} {side}" for figure, side in FIGURES if (figure, side) not in figures]
    if missing:
        raise Unreadable(f"{table} gives no {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder, with MODE/CORNER/sta.tsv")
    parser.add_argument("--runs", required=True, help="folder of the sessions' MODE_CORNER.log and .tsv")
    parser.add_argument("--limit", type=float, default=1.0, help="largest difference, in ps")
    parser.add_argument("run", nargs="+", help="MODE_CORNER")
    args = parser.parse_args()

    rows = []
    failures = []
    for run in args.run:
        mode, _, corner = run.partition("_")
        try:
            own = own_figures(Path(args.runs) / f"{run}.log", Path(args.runs) / f"{run}.tsv", mode, corner)
            signoff = signoff_figures(Path(args.signoff) / mode / corner / "sta.tsv")
        except Unreadable as error:
            failures.append(str(error))
            continue
        for key in FIGURES:
            difference = own[key] - signoff[key]
            rows.append([mode, corner, LABELS[key[1]], LABELS[key[0]], f"{own[key]:.2f}", f"{signoff[key]:.2f}",
                         f"{difference:+.2f}", "" if abs(difference) <= args.limit else "over"])

    head = ["mode", "corner", "check", "paths", "own ps", "sign-off ps", "difference", ""]
    if rows:
        widths = [max(len(line[column]) for line in [head] + rows) for column in range(len(head))]
        for line in [head] + rows:
            print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    over = [row for row in rows if row[-1]]
    for row in over:
        failures.append(f"{row[0]} {row[1]} {row[2]} {row[3]}: {row[4]} ps against sign-off's {row[5]}")
    if failures:
        for failure in failures:
            print(f"handoff_sdc_check: FAIL {failure}")
        sys.exit(1)
    largest = max(rows, key=lambda row: abs(float(row[6])))
    print(f"handoff_sdc_check: PASS {len(rows)} figures within {args.limit:g} ps of sign-off, largest {largest[6]} ps"
          f" ({largest[0]} {largest[1]} {largest[2]} {largest[3]})")


if __name__ == "__main__":
    main()
