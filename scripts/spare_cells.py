import re
import sys

from spares_taken import read_table

CORNERS = ("SS", "FF")
CLOCKS = ("clk", "pclk")
FLOP_ROLE = "flop"
ROLE_ORDER = ("flop", "nand", "nor", "inv", "ao22", "oa21", "xor", "buf", "hold", "tie")


def fail(text):
    print(f"spare_cells: FAIL {text}")
    sys.exit(1)


def read_rows(path):
    """Spare rows by name, chain rows by index, and the run's notes."""
    spares, chains, notes = {}, {}, {}
    try:
        with open(path) as stream:
            lines = [line.rstrip("\n").split("\t") for line in stream if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0][0] != "record":
        fail(f"{path} has no header")
    for fields in lines[1:]:
        kind = fields[0]
        if kind == "spare" and len(fields) == 14:
            (_, name, master, cluster, role, x, y, region, clock, gated, leaf, arrival, chain, position) = fields
            try:
                spares[name] = dict(master=master, cluster=int(cluster), role=role, x=float(x), y=float(y),
                                    region=region, clock=clock, gated=gated == "gated", leaf=leaf,
                                    arrival=None if arrival == "-" else float(arrival),
                                    chain=None if chain == "-" else int(chain),
                                    position=None if position == "-" else int(position))
            except ValueError:
                fail(f"unparsed line in {path}: {fields}")
        elif kind == "chain" and len(fields) == 7:
            try:
                chains[int(fields[1])] = dict(length=int(fields[2]), first=fields[3], last=fields[4],
                                              latches=int(fields[5]), others=int(fields[6]))
            except ValueError:
                fail(f"unparsed line in {path}: {fields}")
        elif kind in ("corner", "parasitics", "constraints", "database") and len(fields) == 2:
            notes[kind] = fields[1]
        elif kind in ("region", "apb"):
            continue
        else:
            fail(f"unparsed line in {path}: {fields}")
    for kind in ("corner", "parasitics", "constraints", "database"):
        if kind not in notes:
            fail(f"{path} has no {kind} line")
    return spares, chains, notes


def read_stitch_report(path):
    """Length, first and last flop of each chain as the stitching wrote them."""
    chains = {}
    try:
        with open(path) as stream:
            for line in stream:
                if not line.strip():
                    continue
                found = re.match(r"scan_in\[(\d+)\] \S+ \S+ (\d+) (\S+) (\S+)$", line.strip())
                if not found:
                    fail(f"unparsed line in {path}: {line.strip()}")
                chains[int(found.group(1))] = dict(length=int(found.group(2)), first=found.group(3),
                                                   last=found.group(4))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not chains:
        fail(f"{path} names no chain")
    return chains


def role_key(name, row):
    role = row["role"]
    order = ROLE_ORDER.index(role) if role in ROLE_ORDER else len(ROLE_ORDER)
    return (row["cluster"], order, role, name)


def simple_table(header, groups):
    """A reStructuredText simple table, with a blank line between groups."""
    rows = [row for group in groups for row in group]
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    lines = [rule, line(header), rule]
    for number, group in enumerate(groups):
        if number:
            lines.append("")
        lines.extend(line(row) for row in group)
    lines.append(rule)
    return lines


def main():
    if len(sys.argv) not in (3 + len(CORNERS), 4 + len(CORNERS)):
        fail("usage: spare_cells.py OUT.rst CHAINS.rpt ROWS_SS.tsv ROWS_FF.tsv [SPARES_TAKEN.tsv]")
    output, report = sys.argv[1], sys.argv[2]
    table = sys.argv[3 + len(CORNERS)] if len(sys.argv) > 3 + len(CORNERS) else None
    runs = {}
    for path in sys.argv[3:3 + len(CORNERS)]:
        spares, chains, notes = read_rows(path)
        runs[notes["corner"]] = (spares, chains, notes)
    if sorted(runs) != sorted(CORNERS):
        fail(f"the rows are for corners {sorted(runs)}, not {list(CORNERS)}")
    spares, chains, notes = runs[CORNERS[0]]
    if not spares:
        fail("no spare cells")
    faults = []

    # The corners differ in the arrival alone.
    for corner in CORNERS[1:]:
        other, other_chains, other_notes = runs[corner]
        if other_notes["database"] != notes["database"]:
            faults.append(f"{corner} read {other_notes['database']}, {CORNERS[0]} read {notes['database']}")
        if set(other) != set(spares) or other_chains != chains:
            faults.append(f"the spare cells or chains at {corner} differ from those at {CORNERS[0]}")
            continue
        for name, row in spares.items():
            if {k: v for k, v in row.items() if k != "arrival"} != {k: v for k, v in other[name].items() if k != "arrival"}:
                faults.append(f"{name} differs between {CORNERS[0]} and {corner}")

    # The chains as traced against the stitching's report.
    stitched = read_stitch_report(report)
    if sorted(stitched) != sorted(chains):
        faults.append(f"traced chains {sorted(chains)}, stitched {sorted(stitched)}")
    for index in sorted(set(stitched) & set(chains)):
        traced, plan = chains[index], stitched[index]
        if (traced["length"], traced["first"], traced["last"]) != (plan["length"], plan["first"], plan["last"]):
            faults.append(f"chain {index} traced with {traced['length']} flops from {traced['first']} to {traced['last']}, "
                          f"stitched with {plan['length']} from {plan['first']} to {plan['last']}")

    # Every spare flop on a clock port, with an arrival and a place in a chain.
    flops = {name: row for name, row in spares.items() if row["role"] == FLOP_ROLE}
    for name, row in sorted(flops.items()):
        missing = []
        if row["clock"] not in CLOCKS:
            missing.append(f"clock {row['clock']}")
        if row["gated"]:
            missing.append(f"a clock gate ahead of its leaf {row['leaf']}")
        if row["chain"] is None or row["position"] is None:
            missing.append("no scan chain")
        missing += [f"no arrival at {corner}" for corner in CORNERS if runs[corner][0][name]["arrival"] is None]
        if missing:
            faults.append(f"{name}: {', '.join(missing)}")
    if not flops:
        faults.append("no spare flops")

    # The spares that a metal-only change took, by its table: each a spare of
    # the list with the table's master. The counts below are of the others.
    taken = {}
    if table:
        try:
            rows = read_table(table)
        except ValueError as error:
            fail(error)
        for row in rows:
            if row["spare"] not in spares:
                faults.append(f"{row['spare']} of {table} is no spare cell")
            elif spares[row["spare"]]["master"] != row["master"]:
                faults.append(f"{row['spare']} is {spares[row['spare']]['master']}, {table} says {row['master']}")
            taken[row["spare"]] = row["part"]
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        fail(f"{len(faults)} of {len(spares)} spare cells or chains at fault, no table written")

    # TABLES
    clusters = sorted({row["cluster"] for row in spares.values()})
    regions = {}
    for cluster in clusters:
        names = {row["region"] for row in spares.values() if row["cluster"] == cluster}
        region = "none" if names == {"none"} else ",".join(sorted(names - {"none"}))
        regions[region] = regions.get(region, 0) + 1
    outside = regions.pop("none", 0)
    left = {name: row for name, row in flops.items() if name not in taken}
    clock_rows = []
    for clock in CLOCKS:
        members = [name for name, row in left.items() if row["clock"] == clock]
        if not members:
            continue
        leaves = {flops[name]["leaf"] for name in members}
        cells = [clock, str(len(members)), str(len(leaves))]
        if table:
            cells.insert(2, str(sum(1 for name, row in flops.items() if row["clock"] == clock and name in taken)))
        for corner in CORNERS:
            times = [runs[corner][0][name]["arrival"] for name in members]
            cells.append(f"{min(times):.1f} to {max(times):.1f}")
        clock_rows.append(cells)
    chain_rows = []
    for index in sorted(chains):
        members = sorted(left[name]["position"] for name in left if left[name]["chain"] == index)
        chain_rows.append([f"{index}", str(chains[index]["length"]), str(len(members)),
                           ", ".join(str(position) for position in members) or "none",
                           str(chains[index]["latches"]), str(chains[index]["others"])])
        if table:
            chain_rows[-1].insert(4, str(sum(1 for name in flops if flops[name]["chain"] == index and name in taken)))

    header = ["cell", "master", "x", "y", "region", "clock", "clock leaf",
              f"arrival {CORNERS[0]}", f"arrival {CORNERS[1]}", "chain", "position"] + (["taken for"] if table else [])
    groups = []
    for cluster in clusters:
        group = []
        for name, row in sorted(((n, r) for n, r in spares.items() if r["cluster"] == cluster), key=lambda item: role_key(*item)):
            cells = [name, row["master"], f"{row['x']:.2f}", f"{row['y']:.2f}", row["region"]]
            if row["role"] == FLOP_ROLE:
                cells += [row["clock"], row["leaf"]]
                cells += [f"{runs[corner][0][name]['arrival']:.1f}" for corner in CORNERS]
                cells += [str(row["chain"]), str(row["position"])]
            else:
                cells += [""] * 6
            if table:
                cells.append(taken.get(name, ""))
            group.append(cells)
        groups.append(group)

    region_words = "".join(f"{count} in region {name}, " for name, count in regions.items())
    tie_lines = ["Every input of a cluster is tied low by the cluster's own tie cell on the net ``spare<NN>_low``, "
                 "and no gate output is connected."]
    if table:
        flops_taken = sum(1 for name in taken if name in flops)
        tie_lines = [
            f"A metal-only change took {len(taken)} of them, {flops_taken} flops and {len(taken) - flops_taken} gates, "
            f"as its table ``{table}`` records, and {len(spares) - len(taken)} are left.",
            "Each taken cell is marked with the part of the change that it serves, and the tables of spare flops "
            "count the flops left.",
            "Every input of a spare left is tied low by its cluster's own tie cell on the net ``spare<NN>_low``, "
            "and no gate output of a spare left is connected.",
        ]
    if notes["parasitics"] == "-":
        extraction = ("with parasitics that the check extracted from the routing with the kit's rules, as the flow's "
                      "own extraction does, since the layout came without a SPEF")
    else:
        extraction = f"with the parasitics of the flow's own extraction, ``{notes['parasitics']}``"
    lines = [
        "Spare cells",
        "===========",
        "",
        f"Written by ``scripts/spare_cells.tcl`` and ``scripts/spare_cells.py`` (``make spare-tables``) "
        f"from ``{notes['database']}``; do not edit.",
        "",
        f"The layout holds {len(spares)} spare cells in {len(clusters)} clusters for metal-only changes.",
        f"Of the clusters, {region_words}and {outside} outside the regions.",
        "Each cell is named after its cluster, its role and an index (``spare07_flop_1``).",
        *tie_lines,
        "The spare flops are scan flops on ungated leaves of ``clk`` or ``pclk`` and are stitched into the chains.",
        "The gates have no clock and no chain, so those columns are left empty in their rows.",
        "",
        "Places are the centre of each cell in um, in the die's frame, after detailed placement.",
        "The region is the fence of the cell's group.",
        "The clock leaf is the net on the flop's ``CLK`` pin, and its clock is the port that the net reaches back to "
        "through the tree.",
        "The arrival is the mean of the early and late rising edge at ``CLK`` in ps, timed in the functional mode "
        f"(``{notes['constraints']}``) {extraction}.",
        "That one extraction is read with the SS and with the FF cell libraries, and sign-off's extraction was not used.",
        "A chain runs from ``scan_in[i]`` to ``scan_out[i]``, and the position counts its flops from ``scan_in[i]`` "
        "(1 is the first), whatever port taps, lockup latches and buffers stand between them.",
        "Each chain was traced back from its scan output in the routed netlist, and its length and end flops "
        "agree with the stitching's report.",
        "",
        "Spare flops by clock",
        "--------------------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    clock_header = ["clock", "flops", "leaves", f"arrival {CORNERS[0]} (ps)", f"arrival {CORNERS[1]} (ps)"]
    chain_header = ["chain", "flops", "spare flops", "their positions", "lockup latches", "other cells"]
    if table:
        clock_header[1:2] = ["flops left", "taken"]
        chain_header[2:4] = ["spare flops left", "their positions", "spare flops taken"]
    for cells in [clock_header] + clock_rows:
        lines.append("   * - " + cells[0])
        lines.extend(f"     - {cell}" for cell in cells[1:])
    lines += [
        "",
        "Spare flops by chain",
        "--------------------",
        "",
        "The last two columns count the lockup latches and the other cells (port taps, port buffers, hold and repair "
        "buffers) that the chain passes through.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    for cells in [chain_header] + chain_rows:
        lines.append("   * - " + cells[0])
        lines.extend(f"     - {cell}" for cell in cells[1:])
    lines += [
        "",
        "Cells",
        "-----",
        "",
        "One row per cell, grouped by cluster. Places are in um and arrivals in ps.",
        *(["The last column names the part of the change that took the cell."] if table else []),
        "",
    ]
    lines += simple_table(header, groups)
    try:
        with open(output, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"cannot write {output}: {error}")

    worst = {corner: max(runs[corner][0][name]["arrival"] for name in flops) for corner in CORNERS}
    counts = f"{len(spares)} spare cells in {len(clusters)} clusters, {len(flops)} flops on "
    if table:
        counts = (f"{len(spares) - len(taken)} untaken of {len(spares)} spare cells in {len(clusters)} clusters, "
                  f"{len(taken)} taken, {len(left)} untaken flops on ")
    print(f"spare_cells: PASS {counts}"
          f"{', '.join(f'{row[1]} {row[0]}' for row in clock_rows)}, all in the {len(chains)} chains, "
          f"latest arrival {worst[CORNERS[0]]:.1f} ps {CORNERS[0]} and {worst[CORNERS[1]]:.1f} ps {CORNERS[1]}, "
          f"written to {output}")


if __name__ == "__main__":
    main()
