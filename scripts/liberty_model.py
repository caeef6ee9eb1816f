"""Reads the block's Liberty timing models and looks up their arcs."""

import bisect
import re
from pathlib import Path


class Unreadable(Exception):
    pass


# PARSER
# Each group keeps the place of its values attribute in the text, so that a
# table can be rewritten in place.
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []
        self.values_span = None

    def attr(self, name, default=None):
        return self.attrs.get(name, [default])[0]

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')
COMMENT = re.compile(r"/\*.*?\*/|\\\n", re.S)


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def tokens_of(text):
    """Tokens with their offsets, comments and line continuations left out."""
    found = []
    at = 0
    for comment in COMMENT.finditer(text):
        found.extend((token.group(), token.start() + at)
                     for token in TOKEN.finditer(text[at:comment.start()]))
        at = comment.end()
    found.extend((token.group(), token.start() + at) for token in TOKEN.finditer(text[at:]))
    return found


def parse_liberty(path, text=None):
    text = Path(path).read_text() if text is None else text
    tokens = tokens_of(text)
    words = [word for word, _ in tokens]
    position = 0

    def body(group):
        nonlocal position
        while position < len(words) and words[position] != "}":
            name = words[position]
            position += 1
            if words[position] == ":":
                position += 1
                value = []
                while words[position] != ";":
                    value.append(unquote(words[position]))
                    position += 1
                position += 1
                group.attrs.setdefault(name, []).append(" ".join(value))
            elif words[position] == "(":
                start = tokens[position - 1][1]
                position += 1
                args = []
                while words[position] != ")":
                    if words[position] != ",":
                        args.append(unquote(words[position]))
                    position += 1
                end = tokens[position][1] + 1
                position += 1
                if position < len(words) and words[position] == "{":
                    position += 1
                    child = Group(name, args)
                    body(child)
                    position += 1
                    group.groups.append(child)
                else:
                    if position < len(words) and words[position] == ";":
                        end = tokens[position][1] + 1
                        position += 1
                    group.attrs.setdefault(name, []).append(args)
                    if name == "values":
                        group.values_span = (start, end)
            else:
                raise Unreadable(f"{path}: unexpected '{words[position]}' after {name}")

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


# TABLES
def weights(index, point):
    """Neighbouring index positions and weights, linear beyond either end."""
    if len(index) == 1:
        return [(0, 1.0)]
    at = min(max(bisect.bisect_left(index, point), 1), len(index) - 1)
    low, high = index[at - 1], index[at]
    share = (point - low) / (high - low)
    return [(at - 1, 1 - share), (at, share)]


class Model:
    """One cell's arcs, in ps and fF."""

    def __init__(self, path, top, text=None):
        self.path = path
        library = parse_liberty(path, text)
        self.library = library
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

    def axes(self, table):
        if table.args[0] == "scalar":
            return []
        if table.args[0] not in self.templates:
            raise Unreadable(f"{self.path}: no template {table.args[0]}")
        axes = []
        for number, (variable, index) in enumerate(self.templates[table.args[0]], 1):
            own = table.attrs.get(f"index_{number}")
            axes.append((variable, numbers(own[0][0]) if own else index))
        return axes

    def rows(self, table):
        values = table.attrs.get("values")
        if not values:
            raise Unreadable(f"{self.path}: a {table.kind} table without values")
        return [numbers(row) for row in values[0]]

    def table(self, table, point):
        """The table's value at a point, given as {axis variable: value}."""
        rows = self.rows(table)
        axes = self.axes(table)
        if not axes:
            return rows[0][0]
        spots = []
        for variable, index in axes:
            if variable not in point:
                raise Unreadable(f"{self.path}: no value for the axis {variable} of {table.args[0]}")
            spots.append(weights(index, point[variable]))
        if len(axes) == 1:
            flat = rows[0] if len(rows) == 1 else [row[0] for row in rows]
            if len(flat) != len(axes[0][1]):
                raise Unreadable(f"{self.path}: a {table.kind} table of {len(flat)} values on an axis of {len(axes[0][1])}")
            return sum(weight * flat[at] for at, weight in spots[0])
        if len(axes) == 2:
            if len(rows) != len(axes[0][1]) or any(len(row) != len(axes[1][1]) for row in rows):
                raise Unreadable(f"{self.path}: a {table.kind} table that does not fit its axes")
            return sum(w1 * w2 * rows[a1][a2] for a1, w1 in spots[0] for a2, w2 in spots[1])
        raise Unreadable(f"{self.path}: a table of {len(axes)} axes")

    def arcs(self, port, kind, clock):
        pin = self.pins.get(port)
        if pin is None:
            raise Unreadable(f"{self.path}: no pin {port}")
        return [timing for timing in pin.find("timing")
                if timing.attr("timing_type") == kind and (clock is None or timing.attr("related_pin") == clock)]

    def check(self, port, kind, clock, clock_slew=0.0, data_slews=(0.0, 0.0)):
        """Largest setup or hold requirement of the port against the clock, over a rising and a falling input."""
        found = []
        for timing in self.arcs(port, kind, clock):
            for table in timing.groups:
                if table.kind in ("rise_constraint", "fall_constraint"):
                    data = data_slews[0] if table.kind == "rise_constraint" else data_slews[1]
                    found.append(self.table(table, {"related_pin_transition": clock_slew,
                                                    "constrained_pin_transition": data}))
        return max(found) if found else None

    def clock_to_output(self, port, clock, load, early_slew=0.0, late_slew=0.0):
        """Early and late clock-to-output time at the given external load."""
        own = float(self.pins[port].attr("capacitance", "0"))
        early, late = [], []
        for timing in self.arcs(port, "rising_edge", clock):
            for table in timing.groups:
                if table.kind in ("cell_rise", "cell_fall"):
                    for slew, found in ((early_slew, early), (late_slew, late)):
                        found.append(self.table(table, {"input_net_transition": slew,
                                                        "total_output_net_capacitance": own + load}))
        if not late:
            return None, None
        return min(early), max(late)

    def clock_tree(self, port, slew=0.0):
        """Least and greatest latency from the clock port's rising edge to a register."""
        found = {}
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            values = [self.table(table, {"input_net_transition": slew}) for timing in self.arcs(port, kind, None)
                      for table in timing.groups if table.kind == "cell_rise"]
            found[kind] = (min(values) if kind.startswith("min") else max(values)) if values else None
        return found["min_clock_tree_path"], found["max_clock_tree_path"]
