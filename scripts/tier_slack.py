"""Compare the R to D slack of each tier before and after the ECO."""
import sys

LOSS_LIMIT_PS = 30.0


def read_rows(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise SystemExit(f"tier_slack: FAIL unparsed line {number} of {path}")
            rows[fields[0]] = (float(fields[1]), fields[2], fields[3])
    return rows


before = read_rows(sys.argv[1])
after = read_rows(sys.argv[2])
failures = []
print(f"{'path':<12} {'before ps':>10} {'after ps':>10} {'change':>8}  worst endpoint after")
for name in ("tier1", "tier2", "tier3"):
    if name not in before or name not in after:
        failures.append(f"{name} missing")
        continue
    change = after[name][0] - before[name][0]
    print(f"{name:<12} {before[name][0]:>10.1f} {after[name][0]:>10.1f} {change:>+8.1f}  {after[name][2]}")
    if after[name][0] < 0:
        failures.append(f"{name} misses setup by {-after[name][0]:.1f} ps")
    if -change > LOSS_LIMIT_PS:
        failures.append(f"{name} lost {-change:.1f} ps, over the {LOSS_LIMIT_PS:.0f} ps budget of the gate")
if "type_select" not in after:
    failures.append("no path from the synchronisers to the decision registers")
else:
    print(f"{'type_select':<12} {'':>10} {after['type_select'][0]:>10.1f} {'':>8}  {after['type_select'][2]}")
    if after["type_select"][0] < 0:
        failures.append(f"type select misses setup by {-after['type_select'][0]:.1f} ps")
if failures:
    print("tier_slack: FAIL " + "; ".join(failures))
    sys.exit(1)
worst = min(after[name][0] for name in ("tier1", "tier2", "tier3"))
print(f"tier_slack: PASS worst tier {worst:.1f} ps at SS, no tier lost over {LOSS_LIMIT_PS:.0f} ps")
