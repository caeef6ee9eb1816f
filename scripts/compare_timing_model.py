"""Holds the port arcs of the block's timing models against sign-off's endpoint slacks."""

import argparse
import re
import sys
from pathlib import Path

from liberty_model import Model, Unreadable
from port_figures import FlatTiming, model_figure, pessimism

# PORT GROUPS
# Every port of the block falls in exactly one group.
GROUPS = [
    ("APB inputs", r"apb_(sel|enable|write|addr\[\d+\]|wdata\[\d+\])"),
    ("APB outputs", r"apb_(rdata\[\d+\]|ready|slverr)|irq"),
    ("key inputs", r"key_(valid|(dst|src|type|vni|tag)\[\d+\])"),
    ("key_ready", r"key_ready"),
    ("decision outputs", r"dec_\w+(\[\d+\])?"),
    ("core chain inputs", r"scan_in\[[0-5]\]"),
    ("APB chain inputs", r"scan_in\[[67]\]"),
    ("core chain outputs", r"scan_out\[[0-5]\]"),
    ("APB chain outputs", r"scan_out\[[67]\]"),
    ("resets", r"rst_n|presetn"),
    ("test inputs", r"test_mode|scan_en"),
    ("clocks", r"clk|pclk"),
]


def group_of(port):
    found = [name for name, pattern in GROUPS if re.fullmatch(pattern, port)]
    if len(found) != 1:
        raise Unreadable(f"port {port} falls in {len(found)} groups")
    return found[0]


# SIGN-OFF
OBJECT = re.compile(r"(ports|pins|cells|clocks):([^\s{}]+)")


def objects(field):
    return set(OBJECT.findall(field))


class Signoff:
    """One mode and corner of sign-off's endpoint table, in ps."""

    def __init__(self, path):
        self.path = path
        if not Path(path).is_file():
            raise Unreadable(f"no sign-off table {path}")
        self.periods = {}
        self.uncertainty = {}
        self.input_delay = {}
        self.output_delay = {}
        self.loads = {}
        self.exceptions = []
        self.references = {}
        self.sinks = {}
        self.ports = {}
        self.slacks = []
        ended = False
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            fields = line.split("\t")
            try:
                self.read(fields)
            except (ValueError, IndexError) as error:
                raise Unreadable(f"{path}:{number}: {error}: {line[:120]}")
            ended = ended or fields[0] == "end"
        if not ended:
            raise Unreadable(f"{path} has no end line")
        if not self.periods or not self.slacks:
            raise Unreadable(f"{path} holds no clocks or no slacks")

    def read(self, fields):
        kind = fields[0]
        if kind == "sdc":
            self.constraint(fields[1], fields[2:])
        elif kind == "reference":
            self.references[fields[2]] = (fields[1], float(fields[3]) * 1000)
        elif kind == "sink":
            self.sinks[fields[2]] = (fields[1], float(fields[3]) * 1000)
        elif kind == "port":
            self.ports[fields[1]] = {"direction": fields[2], "constant": fields[4] == "1", "clock": fields[5] == "1"}
        elif kind == "slack":
            side, role, on_port, slack, end, start = fields[1:7]
            self.slacks.append((side, on_port == "1", float(slack) * 1000, end, start))

    def constraint(self, command, words):
        def option(name):
            return words[words.index(name) + 1] if name in words else None

        if command == "create_clock":
            self.periods[option("-name")] = float(option("-period")) * 1000
        elif command == "set_clock_uncertainty":
            side = "setup" if "-setup" in words else "hold"
            self.uncertainty[(words[-1], side)] = float(words[1]) * 1000
        elif command in ("set_input_delay", "set_output_delay"):
            clock = option("-clock").split(":", 1)[1]
            reference = option("-reference_pin")
            port = words[-1].split(":", 1)[1]
            side = "max" if "-max" in words else "min"
            table = self.input_delay if command == "set_input_delay" else self.output_delay
            table.setdefault(port, {})[side] = (clock, float(words[0]) * 1000,
                                                reference.split(":", 1)[1] if reference else None)
        elif command == "set_load":
            self.loads[words[-1].split(":", 1)[1]] = float(words[-2])
        elif command in ("set_max_delay", "set_false_path"):
            self.exceptions.append({
                "command": command,
                "side": "min" if "-hold" in words else "max" if "-setup" in words or command == "set_max_delay" else "both",
                "from": objects(option("-from") or ""),
                "to": objects(option("-to") or ""),
                "through": "-through" in words,
                "value": float(words[-1]) * 1000 if command == "set_max_delay" else None,
            })

    def clock_of(self, pin):
        """Clock of the register that owns a pin, or None where sign-off lists no latency for it."""
        if not hasattr(self, "clocks_by_instance"):
            self.clocks_by_instance = {sink.rsplit("/", 1)[0]: clock for sink, (clock, _) in self.sinks.items()}
        return self.clocks_by_instance.get(pin.rsplit("/", 1)[0])

    def exception(self, side, start, start_clock, end, end_clock, end_clock_known=True):
        """The first exception that covers a path, or None. An end without a clock meets no exception to a clock."""
        for entry in self.exceptions:
            if entry["side"] not in (side, "both"):
                continue
            if entry["through"]:
                raise Unreadable(f"{self.path}: an exception with -through, which this comparison does not follow")
            source = entry["from"]
            if source and not (("ports", start) in source or ("pins", start) in source
                               or ("cells", start.rsplit("/", 1)[0]) in source or ("clocks", start_clock) in source):
                continue
            target = entry["to"]
            if target and not (("ports", end) in target or ("pins", end) in target):
                if not any(kind == "clocks" for kind, _ in target):
                    continue
                if not end_clock_known:
                    raise Unreadable(f"{self.path}: cannot tell the clock at {end} for an exception to a clock")
                if ("clocks", end_clock) not in target:
                    continue
            return entry
        return None


# COMPARISON
# Both sides are figures at the block's pins: an input's setup or hold
# requirement against the clock at its pin, an output's clock-to-output time.
# The model is read at the slews and loads of the block's flat timing
# (flow/port_timing.tcl), which has the sign-off SDC with its driving cells
# and derates. A sign-off slack becomes a figure through the port's offset in
# the flat timing, which holds the driving cells, the budget and the
# reference pin's arrival: late for setup and early for hold, as sign-off
# counts a budget. Where sign-off's reference pin is another register, its
# arrival in the flat timing takes the place of the flat timing's own. Sign-off
# lists one path for each endpoint, so an input is compared only over the
# endpoints whose worst path starts at it. A path under set_max_delay has no
# such figure and is listed with its bound and slack.
def port_figures(model, signoff, flat):
    """For every port: group, kind and the model's, sign-off's and the flat timing's figure of each check."""
    rows = []
    for port, facts in sorted(signoff.ports.items()):
        if port in ("VDD", "VSS"):
            continue
        row = {"port": port, "group": group_of(port), "direction": facts["direction"],
               "note": "", "model": {}, "signoff": {}, "flat": {}, "bound": {}}
        rows.append(row)
        if facts["constant"]:
            row["note"] = "constant"
            continue
        if facts["clock"]:
            row["note"] = "clock"
            continue
        delays = (signoff.input_delay if facts["direction"] == "input" else signoff.output_delay).get(port, {})
        row["clock"] = delays["max"][0] if "max" in delays else "-"
        for side in ("max", "min"):
            entry = flat.ports.get((port, side))
            if entry is None:
                continue
            if entry.direction != facts["direction"]:
                raise Unreadable(f"{flat.path}: {port} is an {entry.direction} there and an {facts['direction']} in sign-off")
            if entry.direction == "output" and abs(entry.load - signoff.loads.get(port, 0.0)) > 0.001:
                raise Unreadable(f"{flat.path}: {port} drives {entry.load} fF there and {signoff.loads.get(port, 0.0)} fF in sign-off")
            row["flat"][side] = entry.figure
            row["model"][side] = model_figure(model, flat, entry)

    by_port = {row["port"]: row for row in rows}
    for side, on_port, slack, end, start in signoff.slacks:
        port = end if on_port else start
        if port not in by_port:
            continue
        row = by_port[port]
        if on_port:
            figure = output_figure(signoff, flat, row, side, slack, start, end)
        else:
            figure = input_figure(signoff, flat, row, side, slack, start, end)
        if figure is None:
            continue
        kind, value = figure
        if kind == "bound":
            previous = row["bound"].get(side)
            row["bound"][side] = value if previous is None or value[1] < previous[1] else previous
        else:
            previous = row["signoff"].get(side)
            if side == "max" or row["direction"] == "input":
                better = previous is None or value > previous
            else:
                better = previous is None or value < previous
            row["signoff"][side] = value if better else previous
    return rows


def flat_entry(flat, port, side, path):
    entry = flat.ports.get((port, side))
    if entry is None:
        raise Unreadable(f"{flat.path}: no clocked {side} path at {port}, where sign-off times {path}")
    return entry


def reference_shift(signoff, flat, delay, entry, edge):
    """Sign-off's reference pin's arrival less the flat timing's, early or late."""
    reference = delay[2]
    if reference is None:
        return 0.0
    ours = flat.clock(entry.clock).reference
    if reference == ours:
        return 0.0
    index = 1 if edge == "early" else 2
    return flat.sink(reference)[index] - flat.sink(ours)[index]


def input_figure(signoff, flat, row, side, slack, port, end):
    """Sign-off's figure for one path from an input port."""
    delays = signoff.input_delay.get(port, {})
    clock = delays["max"][0] if "max" in delays else None
    end_clock = signoff.clock_of(end)
    entry = signoff.exception(side, port, clock, end, end_clock, end_clock is not None)
    if entry is not None:
        if entry["command"] == "set_false_path":
            return None
        return "bound", (entry["value"], slack)
    if clock is None or side not in delays:
        raise Unreadable(f"{signoff.path}: {port} reaches {end} with no input delay and no exception")
    if end_clock is not None and end_clock != clock:
        raise Unreadable(f"{signoff.path}: {port} on {clock} reaches {end} on {end_clock} with no exception")
    entry = flat_entry(flat, port, side, f"{port} to {end}")
    if side == "max":
        return "arc", entry.offset - reference_shift(signoff, flat, delays[side], entry, "late") - slack
    return "arc", entry.offset + reference_shift(signoff, flat, delays[side], entry, "early") - slack


def output_figure(signoff, flat, row, side, slack, start, port):
    """Sign-off's clock-to-output time at the port for one path."""
    delays = signoff.output_delay.get(port, {})
    clock = delays["max"][0] if "max" in delays else None
    start_clock = signoff.clock_of(start) if start not in signoff.ports else None
    entry = signoff.exception(side, start, start_clock, port, clock)
    if entry is not None:
        if entry["command"] == "set_false_path":
            return None
        return "bound", (entry["value"], slack)
    if clock is None or side not in delays:
        raise Unreadable(f"{signoff.path}: {start} reaches {port} with no output delay and no exception")
    if start_clock is not None and start_clock != clock:
        raise Unreadable(f"{signoff.path}: {start} on {start_clock} reaches {port} on {clock} with no exception")
    entry = flat_entry(flat, port, side, f"{start} to {port}")
    if side == "max":
        return "arc", entry.offset + reference_shift(signoff, flat, delays[side], entry, "late") - slack
    return "arc", entry.offset + reference_shift(signoff, flat, delays[side], entry, "early") + slack


def check_references(signoff, flat):
    """Each reference pin's arrival in the flat timing against sign-off's."""
    for pin, (clock, latency) in sorted(signoff.references.items()):
        _, early, late = flat.sink(pin)
        if abs((early + late) / 2 - latency) > 0.5:
            raise Unreadable(f"{flat.path}: {clock} reaches {pin} at {(early + late) / 2:.2f} ps, "
                             f"sign-off at {latency:.2f} ps")


def worst(values, side, direction):
    values = [value for value in values if value is not None]
    if not values:
        return None
    late = side == "max" or direction == "input"
    return max(values) if late else min(values)


def ps(value):
    return "-" if value is None else f"{value:.1f}"


def summarize(mode, corner, model, signoff, flat, rows, limit):
    lines = []
    kinder = []
    for name, _ in GROUPS:
        members = [row for row in rows if row["group"] == name]
        if not members:
            continue
        if name == "clocks":
            # Shown beside sign-off's register latencies, which count from the
            # driving cell's input with the derate's midpoint. Not judged.
            for row in members:
                clock = flat.clocks.get(row["port"])
                if clock is None:
                    raise Unreadable(f"{flat.path}: no clock line for {row['port']}")
                slew = (clock.slew_early + clock.slew_late) / 2
                pin = (clock.early + clock.late) / 2
                low, high = model.clock_tree(row["port"], slew)
                sinks = [latency for clock_name, latency in signoff.sinks.values() if clock_name == row["port"]]
                if high is None or low is None or not sinks:
                    raise Unreadable(f"no clock tree figures for {row['port']} in {model.path} or sign-off")
                for label, value, target in (("latency max", high + pin, max(sinks)), ("latency min", low + pin, min(sinks))):
                    lines.append([mode, corner, f"clock {row['port']}", str(len(sinks)), label,
                                  ps(value), ps(target), ps(value - target), "at the pin's slew and drive, not judged"])
            continue
        direction = members[0]["direction"]
        constant = [row for row in members if row["note"] == "constant"]
        for side, label in (("max", "setup" if direction == "input" else "clock-to-output max"),
                            ("min", "hold" if direction == "input" else "clock-to-output min")):
            if len(constant) == len(members):
                lines.append([mode, corner, name, str(len(members)), label, "-", "-", "-", "constant in this mode"])
                continue
            model_value = worst([row["model"].get(side) for row in members], side, direction)
            compared = [row for row in members if side in row["signoff"]]
            signoff_value = worst([row["signoff"][side] for row in compared], side, direction)
            bounded = [row for row in members if side in row["bound"]]
            note = []
            least = None
            if compared:
                missing = [row["port"] for row in compared if row["model"].get(side) is None]
                if missing:
                    raise Unreadable(f"{model.path}: no {label} arc on {', '.join(missing[:4])}, which sign-off times")
                # The model's figure over the same ports, so that both columns cover one set.
                same = worst([row["model"][side] for row in compared], side, direction)
                if same != model_value:
                    note.append(f"model over all ports {ps(model_value)}")
                model_value = same
                margins = [(pessimism(direction, side, row["model"][side], row["signoff"][side]), row) for row in compared]
                least = min(margin for margin, _ in margins)
                for margin, row in margins:
                    if margin < -limit:
                        kinder.append(f"kinder: {mode} {corner} {row['port']} {label}: model {row['model'][side]:.2f} ps against "
                                      f"sign-off {row['signoff'][side]:.2f} ps, {-margin:.2f} ps kinder")
            if bounded:
                budget = sorted({row["bound"][side][0] for row in bounded})
                least_slack = min(row["bound"][side][1] for row in bounded)
                note.append(f"{len(bounded)} ports under set_max_delay {'/'.join(ps(value) for value in budget)},"
                            f" least slack {ps(least_slack)}")
            if len(constant):
                note.append(f"{len(constant)} constant")
            lines.append([mode, corner, name, f"{len(compared)}/{len(members)}", label,
                          ps(model_value), ps(signoff_value), ps(least), "; ".join(note)])
    return lines, kinder


def pairs(entries, what):
    found = {}
    for entry in entries:
        key, _, path = entry.partition("=")
        if not path or key in found:
            raise Unreadable(f"{what} {entry}: give MODE_CORNER=FILE once for each model")
        found[key] = path
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder, with MODE/CORNER/sta.tsv")
    parser.add_argument("--top", required=True)
    parser.add_argument("--model", action="append", required=True, help="MODE_CORNER=FILE.lib")
    parser.add_argument("--flat", action="append", required=True, help="MODE_CORNER=FILE.tsv of flow/port_timing.tcl")
    parser.add_argument("--limit", type=float, default=2.0, help="ps by which an arc may be kinder than sign-off")
    parser.add_argument("--ports", help="TSV of every port's figures")
    args = parser.parse_args()

    table = []
    kinder = []
    port_lines = ["mode\tcorner\tport\tgroup\tclock\tcheck\tmodel_ps\tsignoff_ps\tflat_ps\tpessimism_ps\tnote"]
    try:
        models = pairs(args.model, "--model")
        flats = pairs(args.flat, "--flat")
        for key, path in models.items():
            mode, _, corner = key.partition("_")
            if not Path(path).is_file():
                raise Unreadable(f"no model for {key}: {path}")
            if key not in flats:
                raise Unreadable(f"no flat timing for {key}")
            model = Model(path, args.top)
            flat = FlatTiming(flats[key])
            signoff = Signoff(Path(args.signoff) / mode / corner / "sta.tsv")
            check_references(signoff, flat)
            rows = port_figures(model, signoff, flat)
            lines, found = summarize(mode, corner, model, signoff, flat, rows, args.limit)
            table.extend(lines)
            kinder.extend(found)
            for row in rows:
                for side in ("max", "min"):
                    bound = row["bound"].get(side)
                    model_value, signoff_value = row["model"].get(side), row["signoff"].get(side)
                    margin = pessimism(row["direction"], side, model_value, signoff_value) \
                        if model_value is not None and signoff_value is not None else None
                    port_lines.append("\t".join([mode, corner, row["port"], row["group"], row.get("clock", "-"), side,
                                                 ps(model_value), ps(signoff_value), ps(row["flat"].get(side)), ps(margin),
                                                 row["note"] or (f"max delay {ps(bound[0])} slack {ps(bound[1])}" if bound else "")]))
    except Unreadable as error:
        print(f"compare_timing_model: FAIL {error}")
        sys.exit(1)

    head = ["mode", "corner", "ports", "compared", "check", "model ps", "sign-off ps", "least pessimism", "note"]
    widths = [max(len(str(line[column])) for line in [head] + table) for column in range(len(head) - 1)]
    for line in [head] + table:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)) + "  " + line[-1])
    if args.ports:
        Path(args.ports).write_text("\n".join(port_lines) + "\n")
    for line in kinder:
        print(line)
    if kinder:
        print(f"compare_timing_model: FAIL {len(kinder)} {'arc' if len(kinder) == 1 else 'arcs'} kinder than sign-off "
              f"by more than {args.limit} ps")
        sys.exit(1)
    print(f"compare_timing_model: PASS {len(models)} models, {len(table)} rows, "
          f"no arc kinder than sign-off by more than {args.limit} ps")


if __name__ == "__main__":
    main()
