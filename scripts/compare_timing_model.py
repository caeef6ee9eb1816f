"""Holds the port arcs of the block's timing models against sign-off's endpoint slacks."""

import argparse
import bisect
import re
import sys
from pathlib import Path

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


class Unreadable(Exception):
    pass


def group_of(port):
    found = [name for name, pattern in GROUPS if re.fullmatch(pattern, port)]
    if len(found) != 1:
        raise Unreadable(f"port {port} falls in {len(found)} groups")
    return found[0]


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def attr(self, name, default=None):
        return self.attrs.get(name, [default])[0]

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def body(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(unquote(tokens[position]))
                    position += 1
                position += 1
                group.attrs.setdefault(name, []).append(" ".join(value))
            elif tokens[position] == "(":
                position += 1
                args = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(unquote(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    body(child)
                    position += 1
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.attrs.setdefault(name, []).append(args)
            else:
                raise Unreadable(f"{path}: unexpected '{tokens[position]}' after {name}")

    top = Group("file", [])
    try:
        body(top)
    except IndexError:
        raise Unreadable(f"{path}: the file ends inside a group")
    libraries = top.find("library")
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} libraries")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",") if value]


class Model:
    """One cell's arcs: figures at ideal edges on the ports, in ps."""

    def __init__(self, path, top):
        self.path = path
        library = parse_liberty(path)
        if library.attr("time_unit") not in ("1ps", "1.0ps"):
            raise Unreadable(f"{path}: time unit {library.attr('time_unit')}, not 1ps")
        self.templates = {}
        for template in library.find("lu_table_template"):
            axes = []
            for number in (1, 2, 3):
                variable = template.attr(f"variable_{number}")
                if variable is None:
                    break
                index = template.attrs.get(f"index_{number}")
                if not index:
                    raise Unreadable(f"{path}: template {template.args[0]} has no index_{number}")
                axes.append((variable, numbers(index[0][0])))
            self.templates[template.args[0]] = axes
        cells = [cell for cell in library.find("cell") if cell.args[0] == top]
        if len(cells) != 1:
            raise Unreadable(f"{path}: no cell {top}")
        self.pins = {}

        def collect(group):
            for child in group.groups:
                if child.kind == "pin":
                    self.pins[child.args[0]] = child
                elif child.kind == "bus":
                    collect(child)

        collect(cells[0])

    def table(self, group, load=0.0):
        """The table's value with every transition at 0 ps and the load in fF."""
        values = group.attrs.get("values")
        if not values:
            raise Unreadable(f"{self.path}: a {group.kind} table without values")
        rows = [numbers(row) for row in values[0]]
        axes = self.templates.get(group.args[0], []) if group.args[0] != "scalar" else []
        if not axes:
            return rows[0][0]
        points = []
        for variable, index in axes:
            if variable.endswith("transition"):
                if index[0] != 0:
                    raise Unreadable(f"{self.path}: {variable} of {group.args[0]} starts at {index[0]}, not 0")
                points.append([(0, 1.0)])
            elif variable == "total_output_net_capacitance":
                at = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
                low, high = index[at - 1], index[at]
                share = (load - low) / (high - low)
                points.append([(at - 1, 1 - share), (at, share)])
            else:
                raise Unreadable(f"{self.path}: unknown axis {variable}")
        if len(points) == 1:
            flat = rows[0] if len(rows) == 1 else [row[0] for row in rows]
            return sum(weight * flat[at] for at, weight in points[0])
        return sum(w1 * w2 * rows[a1][a2] for a1, w1 in points[0] for a2, w2 in points[1])

    def arcs(self, port, kind, clock):
        pin = self.pins.get(port)
        if pin is None:
            raise Unreadable(f"{self.path}: no pin {port}")
        return [timing for timing in pin.find("timing")
                if timing.attr("timing_type") == kind and (clock is None or timing.attr("related_pin") == clock)]

    def check(self, port, kind, clock):
        """Largest setup or hold requirement of the port against the clock, rise or fall."""
        found = [self.table(table) for timing in self.arcs(port, kind, clock)
                 for table in timing.groups if table.kind in ("rise_constraint", "fall_constraint")]
        return max(found) if found else None

    def clock_to_output(self, port, clock, load):
        """Early and late clock-to-output time at the given external load."""
        own = float(self.pins[port].attr("capacitance", "0"))
        groups = []
        for timing in self.arcs(port, "rising_edge", clock):
            delays = [self.table(table, own + load) for table in timing.groups if table.kind in ("cell_rise", "cell_fall")]
            if delays:
                groups.append((min(delays), max(delays)))
        if not groups:
            return None, None
        return min(early for early, _ in groups), max(late for _, late in groups)

    def clock_tree(self, port):
        """Least and greatest latency from the clock port's rising edge to a register."""
        found = {}
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            values = [self.table(table) for timing in self.arcs(port, kind, None)
                      for table in timing.groups if table.kind == "cell_rise"]
            found[kind] = (min(values) if kind.startswith("min") else max(values)) if values else None
        return found["min_clock_tree_path"], found["max_clock_tree_path"]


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
            self.references[fields[2]] = float(fields[3]) * 1000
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

    def latency(self, delay):
        clock, value, reference = delay
        if reference is None:
            return 0.0
        if reference not in self.references:
            raise Unreadable(f"{self.path}: no latency for the reference pin {reference}")
        return self.references[reference]


# COMPARISON
# Sign-off's slack of a path is turned into the figure that the model gives
# for it, with the port delays counted from sign-off's reference pin. For an
# input that is the setup or hold requirement at the port against an ideal
# clock edge there, for an output the clock-to-output time. Sign-off lists one
# path for each endpoint, so an input is compared only over the endpoints whose
# worst path starts at it. A path under set_max_delay has no such figure and
# is listed with its bound and slack.
def port_figures(model, signoff):
    """For every port: group, kind and the model's and sign-off's figure of each check."""
    rows = []
    for port, facts in sorted(signoff.ports.items()):
        if port in ("VDD", "VSS"):
            continue
        row = {"port": port, "group": group_of(port), "direction": facts["direction"],
               "note": "", "model": {}, "signoff": {}, "bound": {}}
        rows.append(row)
        if facts["constant"]:
            row["note"] = "constant"
            continue
        if facts["clock"]:
            row["note"] = "clock"
            continue
        if facts["direction"] == "input":
            delays = signoff.input_delay.get(port, {})
            clock = delays["max"][0] if "max" in delays else None
            row["clock"] = clock or "-"
            for side, kind in (("max", "setup_rising"), ("min", "hold_rising")):
                row["model"][side] = model.check(port, kind, clock)
        else:
            delays = signoff.output_delay.get(port, {})
            clock = delays["max"][0] if "max" in delays else None
            row["clock"] = clock or "-"
            early, late = model.clock_to_output(port, clock, signoff.loads.get(port, 0.0))
            row["model"] = {"max": late, "min": early}

    by_port = {row["port"]: row for row in rows}
    for side, on_port, slack, end, start in signoff.slacks:
        port = end if on_port else start
        if port not in by_port:
            continue
        row = by_port[port]
        if on_port:
            figure = output_figure(signoff, row, side, slack, start, end)
        else:
            figure = input_figure(signoff, row, side, slack, start, end)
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


def input_figure(signoff, row, side, slack, port, end):
    """Sign-off's figure in the model's terms for one path from an input port."""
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
    delay = delays[side]
    if side == "max":
        return "arc", signoff.periods[clock] - signoff.uncertainty.get((clock, "setup"), 0.0) \
            - delay[1] - signoff.latency(delay) - slack
    return "arc", signoff.latency(delay) + delay[1] - signoff.uncertainty.get((clock, "hold"), 0.0) - slack


def output_figure(signoff, row, side, slack, start, port):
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
    delay = delays[side]
    if side == "max":
        return "arc", signoff.periods[clock] + signoff.latency(delay) - delay[1] \
            - signoff.uncertainty.get((clock, "setup"), 0.0) - slack
    return "arc", slack + signoff.latency(delay) - delay[1] + signoff.uncertainty.get((clock, "hold"), 0.0)


def worst(values, side, direction):
    values = [value for value in values if value is not None]
    if not values:
        return None
    late = side == "max" or direction == "input"
    return max(values) if late else min(values)


def ps(value):
    return "-" if value is None else f"{value:.1f}"


def summarize(mode, corner, model, signoff, rows):
    lines = []
    for name, _ in GROUPS:
        members = [row for row in rows if row["group"] == name]
        if not members:
            continue
        if name == "clocks":
            for row in members:
                low, high = model.clock_tree(row["port"])
                sinks = [latency for clock, latency in signoff.sinks.values() if clock == row["port"]]
                if high is None or not sinks:
                    raise Unreadable(f"no clock tree figures for {row['port']} in {model.path} or sign-off")
                lines.append([mode, corner, f"clock {row['port']}", str(len(sinks)), "latency max",
                              ps(high), ps(max(sinks)), ps(high - max(sinks)), ""])
                lines.append([mode, corner, f"clock {row['port']}", str(len(sinks)), "latency min",
                              ps(low), ps(min(sinks)), ps(low - min(sinks)), ""])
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
            if compared:
                missing = [row["port"] for row in compared if row["model"].get(side) is None]
                if missing:
                    raise Unreadable(f"{model.path}: no {label} arc on {', '.join(missing[:4])}, which sign-off times")
                # The model's figure over the same ports, so that both columns cover one set.
                same = worst([row["model"][side] for row in compared], side, direction)
                difference = same - signoff_value
                if same != model_value:
                    note.append(f"model over all ports {ps(model_value)}")
                model_value = same
            else:
                difference = None
            if bounded:
                budget = sorted({row["bound"][side][0] for row in bounded})
                least = min(row["bound"][side][1] for row in bounded)
                note.append(f"{len(bounded)} ports under set_max_delay {'/'.join(ps(value) for value in budget)},"
                            f" least slack {ps(least)}")
            if len(constant):
                note.append(f"{len(constant)} constant")
            lines.append([mode, corner, name, f"{len(compared)}/{len(members)}", label,
                          ps(model_value), ps(signoff_value), ps(difference), "; ".join(note)])
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder, with MODE/CORNER/sta.tsv")
    parser.add_argument("--top", required=True)
    parser.add_argument("--model", action="append", required=True, help="MODE_CORNER=FILE.lib")
    parser.add_argument("--ports", help="TSV of every port's figures")
    args = parser.parse_args()

    table = []
    port_lines = ["mode\tcorner\tport\tgroup\tclock\tcheck\tmodel_ps\tsignoff_ps\tnote"]
    try:
        for entry in args.model:
            key, _, path = entry.partition("=")
            mode, _, corner = key.partition("_")
            if not path or not Path(path).is_file():
                raise Unreadable(f"no model for {key}: {path}")
            model = Model(path, args.top)
            signoff = Signoff(Path(args.signoff) / mode / corner / "sta.tsv")
            rows = port_figures(model, signoff)
            table.extend(summarize(mode, corner, model, signoff, rows))
            for row in rows:
                for side in ("max", "min"):
                    bound = row["bound"].get(side)
                    port_lines.append("\t".join([mode, corner, row["port"], row["group"], row.get("clock", "-"), side,
                                                 ps(row["model"].get(side)), ps(row["signoff"].get(side)),
                                                 row["note"] or (f"max delay {ps(bound[0])} slack {ps(bound[1])}" if bound else "")]))
    except Unreadable as error:
        print(f"compare_timing_model: FAIL {error}")
        sys.exit(1)

    head = ["mode", "corner", "ports", "compared", "check", "model ps", "sign-off ps", "model - sign-off", "note"]
    widths = [max(len(str(line[column])) for line in [head] + table) for column in range(len(head) - 1)]
    for line in [head] + table:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)) + "  " + line[-1])
    if args.ports:
        Path(args.ports).write_text("\n".join(port_lines) + "\n")
    print(f"compare_timing_model: done, {len(args.model)} models, {len(table)} rows")


if __name__ == "__main__":
    main()
