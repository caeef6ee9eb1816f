import fnmatch
import sys

from spare_cells import simple_table
from spares_taken import read_table

# ANCHORS
REGION = "D"                       # the decision registers' region, measured to its box
APB_CELLS = "u_control.u_apb.*"    # the APB logic, measured to its nearest cell
ANCHOR_TEXT = {"D": f"region {REGION}'s box", "APB": f"the nearest cell of ``{APB_CELLS}``"}

# CELL CHOICES
# Each choice is a set of roles taken from one cluster. A flop role names its clock.
AND2 = (("ao22",), ("oa21",), ("nand", "inv"))
TWO_INPUT = (("ao22",), ("oa21",), ("nand",), ("nor",))

# PARTS
# In the order in which they take spares: name, anchor, reach in um, and the
# functions, each with its count and the cell choices that serve it.
PARTS = (
    ("decision gates", "D", 5.0, (("AND", 16, AND2),)),
    ("synchronisers", "D", 30.0, (("flop on clk", 8, (("flop/clk",),)),)),
    ("type select", "D", 30.0, (("mux AO22", 3, (("ao22",),)),
                                ("type bit INV", 2, (("inv",),)),
                                ("enable NOR2", 1, (("nor",),)))),
    ("type register", "APB", 30.0, (("flop on pclk", 4, (("flop/pclk",),)),)),
    ("write enable and clear", "APB", 30.0, (("enable AO22", 4, (("ao22",),)),
                                             ("clear", 4, (("oa21",), ("nor",))))),
    ("decode and read mux", "APB", 30.0, (("decode NAND2", 2, (("nand",),)),
                                          ("decode NOR2", 1, (("nor",),)),
                                          ("enable INV", 1, (("inv",),)),
                                          ("read mux", 4, TWO_INPUT))),
)


def fail(text):
    print(f"spare_sizing: FAIL {text}")
    sys.exit(1)


def read_rows(path):
    spares, boxes, apb, notes = {}, {}, [], {}
    try:
        with open(path) as stream:
            lines = [line.rstrip("\n").split("\t") for line in stream if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0][0] != "record":
        fail(f"{path} has no header")
    try:
        for fields in lines[1:]:
            kind = fields[0]
            if kind == "spare" and len(fields) == 14:
                name, role, clock = fields[1], fields[4], fields[8]
                spares[name] = dict(cluster=int(fields[3]), role=f"{role}/{clock}" if role == "flop" else role,
                                    x=float(fields[5]), y=float(fields[6]))
            elif kind == "region" and len(fields) == 6:
                boxes.setdefault(fields[1], []).append(tuple(float(value) for value in fields[2:6]))
            elif kind == "apb" and len(fields) == 4:
                if fnmatch.fnmatchcase(fields[1], APB_CELLS):
                    apb.append((float(fields[2]), float(fields[3])))
            elif kind in ("chain", "corner", "parasitics", "constraints", "database"):
                notes[kind] = fields[1:]
            else:
                fail(f"unparsed line in {path}: {fields}")
    except ValueError:
        fail(f"unparsed line in {path}: {fields}")
    if "database" not in notes:
        fail(f"{path} has no database line")
    if not spares:
        fail(f"{path} lists no spare cells")
    if REGION not in boxes:
        fail(f"{path} has no box for region {REGION}")
    if not apb:
        fail(f"{path} has no cell of {APB_CELLS}")
    return spares, boxes[REGION], apb, notes["database"][0]


def box_distance(x, y, boxes):
    return min(max(x1 - x, 0.0, x - x2) + max(y1 - y, 0.0, y - y2) for x1, y1, x2, y2 in boxes)


def cell_distance(x, y, points):
    return min(abs(x - px) + abs(y - py) for px, py in points)


def take(free, distances, choices):
    """The nearest choice served by one cluster's free cells, a single cell
    before a pair at the same distance: (distance, names) or None."""
    best = None
    for cluster in sorted({row["cluster"] for row in free.values()}):
        for choice in choices:
            names = []
            for role in choice:
                found = sorted((distances[name], name) for name, row in free.items()
                               if row["cluster"] == cluster and row["role"] == role and name not in names)
                if not found:
                    break
                names.append(found[0][1])
            else:
                key = (max(distances[name] for name in names), len(names), names)
                if best is None or key < best:
                    best = key
    return None if best is None else (best[0], best[2])


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: spare_sizing.py OUT.rst ROWS.tsv [SPARES_TAKEN.tsv]")
    output, path = sys.argv[1], sys.argv[2]
    spares, box, apb, database = read_rows(path)

    # With the table of a metal-only change, the spares it took are left out
    # and the sizing is a report on the spares left, which fails no target.
    table = sys.argv[3] if len(sys.argv) == 4 else None
    gone = []
    if table:
        try:
            gone = [row["spare"] for row in read_table(table)]
        except ValueError as error:
            fail(error)
        unknown = [name for name in gone if name not in spares]
        if unknown:
            fail(f"{', '.join(unknown)} of {table} {'is no spare cell' if len(unknown) == 1 else 'are no spare cells'}")
        spares = {name: row for name, row in spares.items() if name not in gone}
    distance = {
        "D": {name: box_distance(row["x"], row["y"], box) for name, row in spares.items()},
        "APB": {name: cell_distance(row["x"], row["y"], apb) for name, row in spares.items()},
    }

    # ALLOCATION
    free = dict(spares)
    results = []
    for part, anchor, reach, functions in PARTS:
        within = {name: row for name, row in free.items() if distance[anchor][name] <= reach}
        taken, needed = [], 0
        print(f"{part}: within {reach:.1f} um of {ANCHOR_TEXT[anchor].replace('``', '')}")
        for function, count, choices in functions:
            needed += count
            for number in range(1, count + 1):
                found = take(within, distance[anchor], choices)
                if found is None:
                    print(f"  {function} {number}: no spare left within reach")
                    continue
                names = found[1]
                for name in names:
                    del within[name]
                    del free[name]
                taken.append((function, number, names, [distance[anchor][name] for name in names]))
                print(f"  {function} {number}: {' + '.join(f'{name} {distance[anchor][name]:.2f} um' for name in names)}")
        worst = max((max(far) for _, _, _, far in taken), default=None)
        roles = {role for _, _, choices in functions for choice in choices for role in choice}
        left = sum(1 for row in within.values() if row["role"] in roles)
        results.append(dict(part=part, anchor=anchor, reach=reach, functions=functions, taken=taken, needed=needed,
                            found=len(taken), worst=worst, left=left))

    short = [result for result in results if result["found"] < result["needed"]]
    for result in results:
        worst = "none taken" if result["worst"] is None else f"worst {result['worst']:.2f} um"
        verdict = "FAIL" if result in short else "PASS"
        if table:
            verdict = "short" if result in short else "fits"
        print(f"{verdict} {result['part']}: {result['found']} of {result['needed']} within {result['reach']:.1f} um of "
              f"{ANCHOR_TEXT[result['anchor']].replace('``', '')}, {worst}, {result['left']} cells of its kinds left "
              f"within reach")
    cells = sum(len(names) for result in results for _, _, names, _ in result["taken"])
    write_table(output, results, short, database, cells, len(spares), table, len(gone))
    if table:
        found = (f"{len(short)} of {len(PARTS)} parts short of untaken spares within reach: "
                 f"{', '.join(result['part'] for result in short)}" if short else
                 f"every part of the type disable on untaken spares within reach, {cells} of the {len(spares)} "
                 f"untaken spare cells taken")
        print(f"spare_sizing: REPORT {found}, with the {len(gone)} spares of {table} left out; a report on the "
              f"spares left, which fails no target, written to {output}")
        return
    if short:
        fail(f"{len(short)} of {len(PARTS)} parts short of spares within reach: "
             f"{', '.join(result['part'] for result in short)}; written to {output}")
    print(f"spare_sizing: PASS every part of the type disable on spares within reach, {cells} of {len(spares)} "
          f"spare cells taken, written to {output}")


def write_table(output, results, short, database, cells, total, table, gone):
    lines = [
        "Spare cells for the type disable",
        "================================",
        "",
        f"Written by ``scripts/spare_sizing.py`` (``make spare-tables``) from the spare cells that "
        f"``scripts/spare_cells.tcl`` read from ``{database}``; do not edit.",
        "",
        "Release 1.1 added the type disable (Lehigh-TTD design plan, Type disable) as an ECO with new cells on "
        "release 1.0's routed layout.",
        "We size here the same change on this layout's spare cells, as if it were to be made in metal alone.",
        "The change needs four register flops on ``pclk`` in the APB block with a write enable, a clear by the core "
        "reset, an index decode and a read mux, eight synchroniser flops on ``clk``, a 4-to-1 select of the "
        "synchronised bit by the lookup's type, and one two-input AND ahead of each of the 16 decision data registers.",
        *([f"This copy sizes it on the {total} spare cells that a metal-only change left after it took {gone}, as "
           f"its table ``{table}`` records: a report of what a further change of this size would find, which is "
           "not a target."] if table else []),
        "",
        "Distances are Manhattan, in um, from the centre of the spare cell to the part's anchor, either "
        f"{ANCHOR_TEXT['D']} (0 inside it) or {ANCHOR_TEXT['APB']}.",
        "The parts take spares in the order of the first table, and no spare is taken twice.",
        "Within a part each function takes the nearest free spare that serves it, and a single cell comes before "
        "a pair at the same distance.",
        "Spare flops count only on the clock that the part names.",
        "The cells left are the free spares of the part's cell types still within its reach once it has taken "
        "its own, a measure of its margin.",
        "",
        "Parts",
        "-----",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    rows = [["part", "cells", "anchor", "reach (um)", "needed", "found", "worst (um)", "cells left", "result"]]
    for result in results:
        kinds = "; ".join(f"{count} x {function}" for function, count, _ in result["functions"])
        rows.append([result["part"], kinds, ANCHOR_TEXT[result["anchor"]], f"{result['reach']:.1f}", str(result["needed"]),
                     str(result["found"]), "" if result["worst"] is None else f"{result['worst']:.2f}",
                     str(result["left"]), "short" if result in short else "fits"])
    for cells_row in rows:
        lines.append("   * - " + cells_row[0])
        lines.extend(f"     - {cell}".rstrip() for cell in cells_row[1:])
    verdict = (f"Every part finds its spares within reach, {cells} of the {total} spare cells{' left' if table else ''} in all."
               if not short else
               f"{len(short)} of {len(results)} parts are short of spares within reach: "
               f"{', '.join(result['part'] for result in short)}.")
    bare = [result["part"] for result in results if result not in short and result["left"] == 0]
    if bare:
        verdict += (f" The {' and the '.join(bare)} {'takes' if len(bare) == 1 else 'take'} every spare of "
                    f"{'its' if len(bare) == 1 else 'their'} kinds within reach, with no margin.")
    lines += [
        "",
        verdict,
        "",
        "How the spares serve",
        "--------------------",
        "",
        "* AND: an AO22 with its second pair left on the tie net, an OA21 with one OR input left on it, "
        "or a NAND2 with an INV of the same cluster.",
        "* Type select: two AO22 pick between bits on the low type bit, and a third picks between them on the "
        "high bit. The type's flops have QN alone, so an INV gives each type bit's true form. A NOR2 of the inverted "
        "lookup and the selected bit makes the decision enable.",
        "* Write enable and clear: per bit an AO22 chooses between the write data and the held value, and an OA21 "
        "(one OR input tied) or a NOR2 clears it while the core reset is seen.",
        "* Decode: two NAND2 and a NOR2 make a four-input AND for the write to the register's index, and an INV "
        "gives that write enable in both polarities for the enable AO22s. "
        "Four inputs suffice only if the APB logic already offers a partial decode of the index with the write "
        "strobe, which was not checked.",
        "* Read mux: one two-input gate (AO22, OA21, NAND2 or NOR2) per bit puts the register onto its read data bit.",
        "",
        "The cell counts are a sizing of the change, not a netlist of it.",
        "Routing, timing and the polarity of each net were not checked, and a change made this way would need its "
        "own equivalence check and sign-off run.",
        "",
        "Spares taken",
        "------------",
        "",
        "Distances are in um, one for each cell of a pair.",
        "",
    ]
    groups = []
    for result in results:
        group = [[result["part"], f"{function} {number}", " + ".join(names), " + ".join(f"{value:.2f}" for value in far)]
                 for function, number, names, far in result["taken"]]
        for function, count, _ in result["functions"]:
            missing = count - sum(1 for taken in result["taken"] if taken[0] == function)
            if missing:
                group.append([result["part"], function, f"{missing} not found within reach", ""])
        groups.append(group)
    lines += simple_table(["part", "function", "spares", "distance"], groups)
    try:
        with open(output, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"cannot write {output}: {error}")


if __name__ == "__main__":
    main()
