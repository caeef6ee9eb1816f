"""Writes a timing model whose port arcs are at least as pessimistic as the block's flat timing."""

import argparse
import math
import re
import sys
from pathlib import Path

from liberty_model import Model, Unreadable
from port_figures import FlatTiming, model_figure, pessimism

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
QUOTED = re.compile(r'"[^"]*"')


def number_text(value):
    text = f"{round(value, 4):.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def shifted(text, delta):
    """A values attribute with every number moved by delta."""
    def move(number):
        return number_text(float(number.group()) + delta)

    return QUOTED.sub(lambda quoted: NUMBER.sub(move, quoted.group()), text)


def tables(timings, kinds):
    return [table for timing in timings for table in timing.groups if table.kind in kinds]


# MARGINS
# Each arc moves by the whole gap to the flat figure at the flat timing's
# slews and load, rounded away from the model to 0.01 ps. Arcs already on the
# safe side stay as written.
def port_margins(model, flat):
    edits = []
    rows = []
    for (name, side), port in sorted(flat.ports.items()):
        value = model_figure(model, flat, port)
        if value is None:
            raise Unreadable(f"{model.path}: no {side} arc at {name}, which the flat timing has")
        gap = -pessimism(port.direction, side, value, port.figure)
        margin = math.ceil(gap * 100 - 1e-6) / 100 if gap > 0 else 0.0
        rows.append((name, port.direction, side, port.clock, value, port.figure, margin))
        if margin == 0:
            continue
        source = flat.clock(port.clock).source
        if port.direction == "input":
            kind = "setup_rising" if side == "max" else "hold_rising"
            chosen = tables(model.arcs(name, kind, source), ("rise_constraint", "fall_constraint"))
            delta = margin
        else:
            # Early times stand in the groups with an sdf_cond, late ones in the others.
            early = side == "min"
            timings = [timing for timing in model.arcs(name, "rising_edge", source)
                       if (timing.attr("sdf_cond") is not None) == early]
            if len(timings) != 1:
                raise Unreadable(f"{model.path}: {len(timings)} {'early' if early else 'late'} clock-to-output groups at {name}")
            chosen = tables(timings, ("cell_rise", "cell_fall"))
            delta = -margin if early else margin
        if not chosen:
            raise Unreadable(f"{model.path}: no tables for the {side} arc at {name}")
        edits.extend((table.values_span, delta) for table in chosen)
    return edits, rows


# CLOCK TREE
# The least clock tree arc is moved to the earliest register. The writer's
# greatest arc must match the latest register, which shows that both were
# measured alike.
def tree_margins(model, sinks_path):
    found = {}
    for number, line in enumerate(Path(sinks_path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields == ["end"]:
            found["end"] = True
            continue
        if len(fields) != 6 or fields[0] != "sink":
            raise Unreadable(f"{sinks_path}:{number}: unreadable line: {line[:120]}")
        found[(fields[1], fields[3])] = (fields[2], float(fields[4]), fields[5])
    if not found.pop("end", False):
        raise Unreadable(f"{sinks_path} has no end line")
    edits = []
    rows = []
    for clock in sorted({clock for clock, _ in found}):
        for edge, table_kind in (("rise", "cell_rise"), ("fall", "cell_fall")):
            least = found.get((clock, f"least_{edge}"))
            greatest = found.get((clock, f"greatest_{edge}"))
            if least is None or greatest is None:
                raise Unreadable(f"{sinks_path}: no {edge} latencies for {clock}")
            source = least[0]
            arcs = {}
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                chosen = tables(model.arcs(source, kind, None), (table_kind,))
                if len(chosen) != 1:
                    raise Unreadable(f"{model.path}: {len(chosen)} {kind} {table_kind} tables at {source}")
                arcs[kind] = chosen[0]
            written = model.table(arcs["max_clock_tree_path"], {"input_net_transition": 0.0})
            if abs(written - greatest[1]) > 0.05:
                raise Unreadable(f"{model.path}: max_clock_tree_path {table_kind} {written} ps at {source}, "
                                 f"the latest register {greatest[1]} ps ({greatest[2]})")
            written = model.table(arcs["min_clock_tree_path"], {"input_net_transition": 0.0})
            delta = round(least[1] - written, 2)
            rows.append((source, edge, written, least[1], least[2]))
            if delta != 0:
                edits.append((arcs["min_clock_tree_path"].values_span, delta))
    return edits, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--written", required=True, help="the model as the writer left it")
    parser.add_argument("--flat", required=True, help="flow/port_timing.tcl's table")
    parser.add_argument("--sinks", required=True, help="flow/timing_model.tcl's register latencies")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--margins", required=True, help="TSV of every arc's margin")
    args = parser.parse_args()

    try:
        text = Path(args.written).read_text()
        model = Model(args.written, args.top, text)
        flat = FlatTiming(args.flat)
        port_edits, rows = port_margins(model, flat)
        tree_edits, tree_rows = tree_margins(model, args.sinks)
        edits = sorted(port_edits + tree_edits, key=lambda edit: edit[0][0], reverse=True)
        starts = [span[0] for span, _ in edits]
        if len(set(starts)) != len(starts):
            raise Unreadable(f"{args.written}: a table moved twice")
        for (start, end), delta in edits:
            text = text[:start] + shifted(text[start:end], delta) + text[end:]
        stamp = re.match(r"/\* Written by flow/timing_model\.tcl: (mode \w+, corner \w+) \*/", text)
        if not stamp:
            raise Unreadable(f"{args.written}: no stamp of flow/timing_model.tcl on the first line")
        text = f"/* Written by flow/timing_model.tcl and scripts/model_margins.py: {stamp.group(1)} */" + text[stamp.end():]

        # The result is read back, and every arc must now hold.
        final = Model(args.out, args.top, text)
        for port in flat.ports.values():
            if pessimism(port.direction, port.side, model_figure(final, flat, port), port.figure) < -0.005:
                raise Unreadable(f"{args.out}: the {port.side} arc at {port.name} still lies under the flat figure")
    except Unreadable as error:
        print(f"model_margins: FAIL {error}")
        sys.exit(1)

    Path(args.out).write_text(text)
    lines = ["port\tdirection\tcheck\tclock\tmodel_ps\tflat_ps\tmargin_ps"]
    lines += ["\t".join([name, direction, side, clock, f"{value:.2f}", f"{figure:.2f}", f"{margin:.2f}"])
              for name, direction, side, clock, value, figure, margin in rows]
    Path(args.margins).write_text("\n".join(lines) + "\n")

    for source, edge, written, least, pin in tree_rows:
        print(f"model_margins: {source} min_clock_tree_path {edge} {written:.2f} -> {least:.2f} ps ({pin})")
    for direction, side in (("input", "max"), ("input", "min"), ("output", "max"), ("output", "min")):
        chosen = [row for row in rows if row[1] == direction and row[2] == side]
        moved = [row for row in chosen if row[6] != 0]
        largest = max((abs(row[6]) for row in moved), default=0.0)
        print(f"model_margins: {direction} {side}: {len(moved)} of {len(chosen)} arcs moved, largest {largest:.2f} ps")
    print(f"model_margins: {args.out}")


if __name__ == "__main__":
    main()
