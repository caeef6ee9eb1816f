"""Bad input for the power summary: a copy of a sign-off run's report.json,
power/instances.tsv and activity/activity.tcl in which every SRAM clock pin
runs free, 2e9 toggles a second and high half the time, as if its clock gate
were open in every cycle. Usage: ungate_sram_clocks.py RUN OUT."""
import os
import re
import shutil
import sys

CLOCK_PIN = re.compile(r'^(set "::so::activity\(\S+\.u_sram\.g_macro\.u_ram\.clk\)" )\{\S+ \S+\}$')

run, out = sys.argv[1], sys.argv[2]
for folder in ("power", "activity"):
    os.makedirs(os.path.join(out, folder), exist_ok=True)
shutil.copyfile(os.path.join(run, "report.json"), os.path.join(out, "report.json"))
shutil.copyfile(os.path.join(run, "power", "instances.tsv"), os.path.join(out, "power", "instances.tsv"))
ungated = 0
with open(os.path.join(run, "activity", "activity.tcl")) as source, \
        open(os.path.join(out, "activity", "activity.tcl"), "w") as copy:
    for line in source:
        line, count = CLOCK_PIN.subn(r"\g<1>{2e+09 0.5}", line.rstrip("\n"))
        ungated += count
        copy.write(line + "\n")
if ungated == 0:
    raise SystemExit(f"ungate_sram_clocks: no SRAM clock pin in {run}/activity/activity.tcl")
