"""Sign-off's power split and each macro's chip-enable share, from one sign-off run's report and activity."""
import json
import re
import sys

SPLIT = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
         "leakage_power_mw", "internal_power_mw", "switching_power_mw", "workload_ns")
ENABLE = re.compile(r'^set "::so::activity\((\S+)\.u_sram\.g_macro\.u_ram\.ce_in\)" \{(\S+) (\S+)\}$')
MACROS = 18

run = sys.argv[1]
try:
    figures = json.load(open(f"{run}/report.json"))["figures"]
except (OSError, KeyError, ValueError) as error:
    raise SystemExit(f"power_summary: FAIL no figures in {run}/report.json ({error})")
missing = [name for name in SPLIT if name not in figures]
if missing:
    raise SystemExit(f"power_summary: FAIL report lacks {', '.join(missing)}")
for name in SPLIT:
    unit = "ns" if name.endswith("_ns") else "mW"
    print(f"{name:<24} {figures[name]:>10.2f} {unit}")

shares = {}
try:
    with open(f"{run}/activity/activity.tcl") as handle:
        for line in handle:
            match = ENABLE.match(line.strip())
            if match:
                shares[match.group(1).replace("\\", "")] = float(match.group(3))
except OSError as error:
    raise SystemExit(f"power_summary: FAIL no activity ({error})")
if len(shares) != MACROS:
    raise SystemExit(f"power_summary: FAIL {len(shares)} chip enables in the activity, not {MACROS}")
print(f"{'macro':<40} {'enable high':>11}")
for name in sorted(shares):
    print(f"{name:<40} {100 * shares[name]:>10.1f}%")
mean = sum(shares.values()) / len(shares)
print(f"power_summary: {figures['power_mw']:.2f} mW, chip enables high in {100 * min(shares.values()):.1f} to "
      f"{100 * max(shares.values()):.1f}% of the workload, mean {100 * mean:.1f}%")
