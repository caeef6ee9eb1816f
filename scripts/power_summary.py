import json
import math
import os
import re
import sys

from sram_power_floor import read_sram_power

SPLIT = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
         "leakage_power_mw", "internal_power_mw", "switching_power_mw", "workload_ns")
MACROS = 18
# An SRAM may be clocked in this many more points of the cycles than its enable
# is high: the gate's enable and the chip enable are one register, so the two
# shares differ by edge effects alone.
MARGIN_POINTS = 1.0
SRAM_PIN = re.compile(r'^set "::so::activity\((\S+)\.u_sram\.g_macro\.u_ram\.(clk|ce_in)\)" ')
ACTIVITY = re.compile(r'\{(\S+) (\S+)\}$')
ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")


def fail(text):
    print(f"power_summary: FAIL {text}")
    sys.exit(1)


def clock_hz(report):
    """clk's frequency from the run's figures, else from the design file that the run read."""
    figures = report["figures"]
    if figures.get("period_clk_ns", 0) > 0:
        return 1e9 / figures["period_clk_ns"]
    designs = [name for name in report.get("inputs", {}) if re.fullmatch(r"design\w*\.json", os.path.basename(name))]
    if len(designs) != 1:
        fail(f"no clk period in the figures, and {len(designs)} design files among the run's inputs, not one")
    path = os.path.join(ROOT, designs[0])
    try:
        clocks = json.load(open(path))["clocks"]
        return 1e9 / next(clock["period_ns"] for clock in clocks if clock["port"] == "clk")
    except (OSError, KeyError, ValueError, StopIteration, ZeroDivisionError) as error:
        fail(f"no clk period in {path} ({error!r})")


def read_activity(path):
    """Toggle rate and share of time high of each SRAM's clk and ce_in, by SRAM."""
    pins = {"clk": {}, "ce_in": {}}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                match = SRAM_PIN.match(line)
                if not match:
                    continue
                values = ACTIVITY.search(line.strip())
                try:
                    rate, high = float(values.group(1)), float(values.group(2))
                except (AttributeError, ValueError):
                    fail(f"unparsed line {number} of {path}")
                if not (math.isfinite(rate) and math.isfinite(high)):
                    fail(f"unparsed line {number} of {path}")
                sram = match.group(1).replace("\\", "")
                if sram in pins[match.group(2)]:
                    fail(f"{sram}.{match.group(2)} twice in {path}")
                pins[match.group(2)][sram] = (rate, high)
    except OSError as error:
        fail(f"no activity ({error})")
    return pins


if len(sys.argv) != 3:
    sys.exit("usage: power_summary.py RUN GOAL_MW|none")
run = sys.argv[1]
# The full-rate run is summarised without the goal, which is stated at the line rate.
goal = None
if sys.argv[2] != "none":
    try:
        goal = float(sys.argv[2])
    except ValueError:
        fail(f"no power goal in mW: {sys.argv[2]!r}")
try:
    report = json.load(open(f"{run}/report.json"))
    figures = report["figures"]
except (OSError, KeyError, ValueError) as error:
    fail(f"no figures in {run}/report.json ({error})")
missing = [name for name in SPLIT if name not in figures]
if missing:
    fail(f"report lacks {', '.join(missing)}")
for name in SPLIT:
    unit = "ns" if name.endswith("_ns") else "mW"
    print(f"{name:<24} {figures[name]:>10.2f} {unit}")

# SRAM TABLE
# Clocked share: the clock pin's toggles per second over two per cycle of clk.
# Enable share: the time the chip enable is high.
hz = clock_hz(report)
print(f"{'clk':<24} {hz / 1e9:>10.2f} GHz")
pins = read_activity(f"{run}/activity/activity.tcl")
srams = {}
for instance, (cell, power) in read_sram_power(f"{run}/power/instances.tsv", fail).items():
    sram = instance.split(".u_sram.")[0]
    if sram in srams:
        fail(f"{sram} twice in {run}/power/instances.tsv")
    srams[sram] = power
for label, names in (("SRAMs in the instance power", srams), ("SRAM clock pins in the activity", pins["clk"]),
                     ("SRAM chip enables in the activity", pins["ce_in"])):
    if len(names) != MACROS:
        fail(f"{len(names)} {label}, not {MACROS}")
if not set(srams) == set(pins["clk"]) == set(pins["ce_in"]):
    odd = sorted(set(srams) ^ set(pins["clk"]) | set(srams) ^ set(pins["ce_in"]))
    fail(f"SRAM names differ between the instance power and the activity: {', '.join(odd[:3])}")

print(f"{'SRAM':<30} {'mW':>6} {'int':>6} {'sw':>6} {'leak':>6} {'clocked':>8} {'enable':>8}")
clocked = {}
enabled = {}
for sram in sorted(srams):
    internal, switching, leakage, total = srams[sram]
    clocked[sram] = 100 * pins["clk"][sram][0] / (2 * hz)
    enabled[sram] = 100 * pins["ce_in"][sram][1]
    over = "  clocked while idle" if clocked[sram] > enabled[sram] + MARGIN_POINTS else ""
    print(f"{sram.removeprefix('u_lookup.'):<30} {total:>6.2f} {internal:>6.2f} {switching:>6.2f} {leakage:>6.2f} "
          f"{clocked[sram]:>7.1f}% {enabled[sram]:>7.1f}%{over}")

idle = [sram for sram in srams if clocked[sram] > enabled[sram] + MARGIN_POINTS]
worst = max(srams, key=lambda sram: clocked[sram] - enabled[sram])
if idle:
    fail(f"{len(idle)} of {MACROS} SRAMs clocked through idle cycles, worst {worst.removeprefix('u_lookup.')} "
         f"clocked in {clocked[worst]:.1f}% of cycles with its enable high in {enabled[worst]:.1f}%")
if goal is not None and figures["power_mw"] > goal:
    fail(f"{figures['power_mw']:.2f} mW over the {goal:g} mW goal")
against = f" within the {goal:g} mW goal" if goal is not None else ""
print(f"power_summary: PASS {figures['power_mw']:.2f} mW{against}, {sum(row[3] for row in srams.values()):.2f} mW in the "
      f"{MACROS} SRAMs, none clocked over {MARGIN_POINTS:.0f} point beyond its enable "
      f"(clocked {min(clocked.values()):.1f} to {max(clocked.values()):.1f}%, "
      f"enables {min(enabled.values()):.1f} to {max(enabled.values()):.1f}%)")
