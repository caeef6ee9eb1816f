"""Worst R to D setup slack of each tier and of the type select, against the figures of an earlier release."""
import sys


def read_rows(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise SystemExit(f"tier_slack: FAIL unparsed line {number} of {path}")
            rows[fields[0]] = (float(fields[1]), fields[2], fields[3])
    return rows


def read_reference(items):
    reference = {}
    for item in items:
        name, _, value = item.partition("=")
        try:
            reference[name] = float(value)
        except ValueError:
            raise SystemExit(f"tier_slack: FAIL unparsed reference {item}")
    return reference


rows = read_rows(sys.argv[1])
reference = read_reference(sys.argv[2:])
failures = []
print(f"{'path':<12} {'earlier ps':>10} {'now ps':>10} {'change':>8}  worst endpoint")
for name in ("tier1", "tier2", "tier3", "type_select"):
    if name not in rows:
        failures.append(f"no {name} path")
        continue
    slack = rows[name][0]
    if name in reference:
        print(f"{name:<12} {reference[name]:>10.1f} {slack:>10.1f} {slack - reference[name]:>+8.1f}  {rows[name][2]}")
    else:
        print(f"{name:<12} {'':>10} {slack:>10.1f} {'':>8}  {rows[name][2]}")
    if slack < 0:
        failures.append(f"{name} misses setup by {-slack:.1f} ps")
if failures:
    print("tier_slack: FAIL " + "; ".join(failures))
    sys.exit(1)
worst = min(rows[name][0] for name in ("tier1", "tier2", "tier3"))
print(f"tier_slack: PASS worst tier {worst:.1f} ps at SS, type select {rows['type_select'][0]:.1f} ps")
