"""Reads the flat timing of the block's ports and finds the same figures in a timing model."""

from pathlib import Path

from liberty_model import Unreadable


class Clock:
    def __init__(self, fields):
        self.name, self.source = fields[0], fields[1]
        self.period, self.early, self.late, self.slew_early, self.slew_late = (float(value) for value in fields[2:7])
        self.reference = fields[7]
        self.reference_early, self.reference_late = float(fields[8]), float(fields[9])


class Port:
    def __init__(self, fields):
        self.name, self.direction, self.clock, self.side = fields[0:4]
        self.slack, self.offset, self.figure = (float(value) for value in fields[4:7])
        self.path_pin = fields[7]
        self.slews = (float(fields[8]), float(fields[9]))
        self.load = float(fields[10])
        if self.direction not in ("input", "output") or self.side not in ("max", "min"):
            raise ValueError(f"{self.direction} {self.side}")


class FlatTiming:
    """One mode and corner of flow/port_timing.tcl's table, in ps and fF."""

    WIDTHS = {"clock": 10, "sink": 4, "port": 11}

    def __init__(self, path):
        self.path = path
        if not Path(path).is_file():
            raise Unreadable(f"no flat timing table {path}")
        self.clocks = {}
        self.sinks = {}
        self.ports = {}
        ended = False
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            fields = line.split("\t")
            try:
                if ended:
                    raise ValueError("a line after the end line")
                if fields[0] == "end" and len(fields) == 1:
                    ended = True
                    continue
                if fields[0] not in self.WIDTHS or len(fields) != self.WIDTHS[fields[0]] + 1:
                    raise ValueError(f"{len(fields)} fields")
                if fields[0] == "clock":
                    clock = Clock(fields[1:])
                    self.clocks[clock.name] = clock
                elif fields[0] == "sink":
                    self.sinks[fields[2]] = (fields[1], float(fields[3]), float(fields[4]))
                else:
                    port = Port(fields[1:])
                    self.ports[(port.name, port.side)] = port
            except (ValueError, IndexError) as error:
                raise Unreadable(f"{path}:{number}: {error}: {line[:120]}")
        if not ended:
            raise Unreadable(f"{path} has no end line")
        if not self.clocks or not self.ports:
            raise Unreadable(f"{path} holds no clocks or no ports")
        for port in self.ports.values():
            if port.clock not in self.clocks:
                raise Unreadable(f"{path}: {port.name} on {port.clock}, which has no clock line")

    def clock(self, name):
        if name not in self.clocks:
            raise Unreadable(f"{self.path}: no clock {name}")
        return self.clocks[name]

    def sink(self, pin):
        if pin not in self.sinks:
            raise Unreadable(f"{self.path}: no arrival at {pin}")
        return self.sinks[pin]


# The checks of the model at the slews of the flat timing: hold and
# clock-to-output max on the late clock edge, setup and clock-to-output min
# on the early one.
KINDS = {("input", "max"): "setup_rising", ("input", "min"): "hold_rising"}


def model_figure(model, flat, port):
    """The model's figure for a port line of the flat timing, or None where the model has no such arc."""
    clock = flat.clock(port.clock)
    if port.direction == "input":
        slew = clock.slew_early if port.side == "max" else clock.slew_late
        return model.check(port.name, KINDS[(port.direction, port.side)], clock.source, slew, port.slews)
    early, late = model.clock_to_output(port.name, clock.source, port.load, clock.slew_early, clock.slew_late)
    return late if port.side == "max" else early


def pessimism(direction, side, model_value, flat_value):
    """How far the model lies on the safe side of a flat figure; below zero it is kinder."""
    if direction == "output" and side == "min":
        return flat_value - model_value
    return model_value - flat_value
