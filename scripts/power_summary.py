"""Sign-off's power split, each macro's chip-enable share, and the block's power with each SRAM clocked only while enabled, from one sign-off run."""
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

# GATED ESTIMATE
# The SRAM view charges its internal power on every clock edge, so with each
# macro clocked only while its enable is high that part scales with the share;
# leakage and the output nets stay. The rest of the block stays as measured.
macros = {}
try:
    with open(f"{run}/power/instances.tsv") as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 6 and fields[1].startswith("fakeram_"):
                macros[fields[0].split(".u_sram.")[0]] = [float(value) * 1000 for value in fields[2:5]]
except OSError as error:
    raise SystemExit(f"power_summary: FAIL no instance power ({error})")
if sorted(macros) != sorted(shares):
    raise SystemExit(f"power_summary: FAIL {len(macros)} macros in the instance power do not match the chip enables")
gated = sum(internal * shares[name] + switching + leakage for name, (internal, switching, leakage) in macros.items())
logic = figures["power_mw"] - figures["macro_power_mw"]
print(f"{'logic, all but the macros':<40} {logic:>10.2f} mW")
print(f"{'macros clocked only while enabled':<40} {gated:>10.2f} mW")
print(f"{'block with the SRAM clocks gated':<40} {logic + gated:>10.2f} mW, with 10% {1.1 * (logic + gated):.2f} mW")
print(f"power_summary: {figures['power_mw']:.2f} mW, chip enables high in {100 * min(shares.values()):.1f} to "
      f"{100 * max(shares.values()):.1f}% of the workload, mean {100 * mean:.1f}%")
