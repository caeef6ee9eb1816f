#!/usr/bin/env python3
"""Table of path families from scripts/trial_paths.tcl's two files, as reStructuredText."""

import csv
import re
import sys
from collections import defaultdict
from pathlib import Path


def group(name):
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def read(path):
    if not path.exists():
        sys.exit(f"trial families: no file {path}")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"trial families: {path} has no rows")
    return rows


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    folder = Path(sys.argv[1])
    stage = sys.argv[2]
    families = read(folder / "families.tsv")
    endpoints = read(folder / "endpoints.tsv") if (folder / "endpoints.tsv").stat().st_size else []

    rows = []
    for row in families:
        rows.append([row["family"], row["slack_ps"], row["failing_ends"], row["marginal_ends"], row["tns_ps"],
                     f"{group(row['start'])} to {group(row['end'])}", row["logic_cells"], row["wire_um"],
                     f"({row['start_x_um']}, {row['start_y_um']}) to ({row['end_x_um']}, {row['end_y_um']})"])
    print(table(f"Named path families at SS, {stage}",
                ["family", "worst slack (ps)", "ends < 0", "ends < 50 ps", "TNS (ps)", "worst path", "logic cells",
                 "wire (um)", "start to end (um)"], rows))

    others = defaultdict(list)
    for row in endpoints:
        if row["family"] == "other":
            others[(row["check"], group(row["start"]), group(row["end"]))].append(row)
    rows = []
    for (check, start, end), members in sorted(others.items(), key=lambda item: min(float(r["slack_ps"]) for r in item[1])):
        worst = min(members, key=lambda r: float(r["slack_ps"]))
        failing = [r for r in members if float(r["slack_ps"]) < 0]
        rows.append([check, worst["slack_ps"], str(len(failing)), str(len(members)),
                     f"{sum(float(r['slack_ps']) for r in failing):.1f}", f"{start} to {end}", worst["logic_cells"],
                     worst["wire_um"],
                     f"({worst['start_x_um']}, {worst['start_y_um']}) to ({worst['end_x_um']}, {worst['end_y_um']})"])
    if rows:
        print(table(f"Other endpoints under the margins, {stage}",
                    ["check", "worst slack (ps)", "ends < 0", "ends listed", "TNS (ps)", "start to end", "logic cells",
                     "wire (um)", "start to end (um)"], rows))
    else:
        print(f"No other endpoint under the margins, {stage}.")


if __name__ == "__main__":
    main()
