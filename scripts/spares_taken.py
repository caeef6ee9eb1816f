"""The table of the spares that a metal-only change took, as its stage writes it
(tab-separated, one header line and one row per spare), read for the spare
tables and written out as a reStructuredText list-table for doc/."""
import sys

HEADER = ("part", "spare", "master", "x_um", "y_um", "distance_um", "pins", "cut")
FLOP_ROLE = "flop"


def fail(text):
    print(f"spares_taken: FAIL {text}")
    sys.exit(1)


def pin_nets(text, where):
    """PIN=NET items, space-separated, as (pin, net) pairs."""
    pairs = []
    for item in text.split(" "):
        if not item:
            continue
        pin, equals, net = item.partition("=")
        if not pin or not equals or not net:
            raise ValueError(f"{where}: '{item}' is not PIN=NET")
        pairs.append((pin, net))
    return pairs


def read_table(path):
    """One dict a row, in the table's order. Raises ValueError on a bad table."""
    try:
        with open(path) as stream:
            lines = stream.read().rstrip("\n").split("\n")
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error}")
    if tuple(lines[0].split("\t")) != HEADER:
        raise ValueError(f"{path}: the first line is not the header {' '.join(HEADER)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise ValueError(f"{path} line {number}: {len(fields)} fields, not {len(HEADER)}")
        part, spare, master, x, y, distance, pins, cut = fields
        try:
            x, y, distance = float(x), float(y), float(distance)
        except ValueError:
            raise ValueError(f"{path} line {number}: a place or distance is not a number")
        where = f"{path} line {number}"
        rows.append(dict(part=part, spare=spare, master=master, x=x, y=y, distance=distance,
                         pins=pin_nets(pins, where), cut=pin_nets(cut, where)))
    names = [row["spare"] for row in rows]
    twice = sorted({name for name in names if names.count(name) > 1})
    if twice:
        raise ValueError(f"{path}: {', '.join(twice)} in two rows")
    return rows


def nets_text(pairs):
    return "; ".join(f"{pin} ``{net}``" for pin, net in pairs)


def main():
    if len(sys.argv) != 3:
        fail("usage: spares_taken.py OUT.rst TABLE.tsv")
    output, path = sys.argv[1], sys.argv[2]
    try:
        rows = read_table(path)
    except ValueError as error:
        fail(error)
    if not rows:
        fail(f"{path} lists no spare")
    flops = sum(1 for row in rows if f"_{FLOP_ROLE}_" in row["spare"])
    clusters = {row["spare"].split("_")[0] for row in rows}
    made = sum(len(row["pins"]) for row in rows)
    cut = sum(len(row["cut"]) for row in rows)
    lines = [
        "Spares taken",
        "============",
        "",
        f"Written by ``scripts/spares_taken.py`` (``make spare-tables SPARES_TAKEN=...``) from ``{path}``, "
        "the table that the metal-only change's stage wrote; do not edit.",
        "",
        f"The change took {len(rows)} spare cells, {flops} flops and {len(rows) - flops} gates, from {len(clusters)} clusters.",
        f"It connected {made} of their pins and cut {cut} of them from their cluster's tie net.",
        "The place is the table's x_um and y_um, and the distance the Manhattan distance in um to what it drives.",
        "Nets made are the nets on each pin that the change connected, and nets cut the tie net that each cut pin left.",
        "Inputs in neither list stay on the tie net.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    table = [["part", "spare", "master", "place", "distance", "nets made", "nets cut"]]
    for row in rows:
        table.append([row["part"], f"``{row['spare']}``", row["master"], f"{row['x']:.3f}, {row['y']:.3f}",
                      f"{row['distance']:.2f}", nets_text(row["pins"]), nets_text(row["cut"])])
    for cells in table:
        lines.append("   * - " + cells[0])
        lines.extend(f"     - {cell}".rstrip() for cell in cells[1:])
    try:
        with open(output, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"cannot write {output}: {error}")
    print(f"spares_taken: PASS {len(rows)} spares taken ({flops} flops, {len(rows) - flops} gates) "
          f"from {len(clusters)} clusters, {made} pins connected and {cut} cut, written to {output}")


if __name__ == "__main__":
    main()
