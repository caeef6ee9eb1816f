import hashlib
import json
import os
import sys

# Writes a stand-in for a sign-off run folder: report.json naming the layout,
# and for each mode and corner an endpoint table that gives each SRAM's worst
# pins the slack of the timing rows, shifted by OFFSET_PS. With an offset the
# SRAM table must fail its comparison; with 0 it must pass.
if len(sys.argv) < 5:
    sys.exit("usage: fake_signoff_report.py OFFSET_PS LAYOUT OUT_DIR ROWS.tsv...")
offset = float(sys.argv[1])
layout = sys.argv[2]
out_dir = sys.argv[3]
tables = {}
for path in sys.argv[4:]:
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "macro":
                _, mode, corner, name, _, _, setup, setup_pin, hold, hold_pin = fields[:10]
                rows = tables.setdefault((mode, corner), [])
                rows.append(f"slack\tmax\tsetup\t0\t{(float(setup) + offset) / 1000.0}\t{name}/{setup_pin}\tstart")
                rows.append(f"slack\tmin\thold\t0\t{(float(hold) + offset) / 1000.0}\t{name}/{hold_pin}\tstart")
for (mode, corner), rows in tables.items():
    folder = os.path.join(out_dir, "timing", mode, corner)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "sta.tsv"), "w") as stream:
        stream.write("\n".join(rows) + "\n")
with open(layout, "rb") as stream:
    digest = hashlib.sha256(stream.read()).hexdigest()
with open(os.path.join(out_dir, "report.json"), "w") as stream:
    json.dump({"verdict": "FAIL", "figures": {}, "inputs": {layout: digest}}, stream, indent=1)
