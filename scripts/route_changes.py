"""Compares the routing of two DEFs of one placement, layer by layer, and fails when a net that the change did not touch was moved or the supply nets differ."""
import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
VIA_LAYER = re.compile(r"^VIA(\d)(\d)$")


def via_layer(name, lower):
    """Cut layer of a via, from the kit's names (VIA12) or from the metal it starts on."""
    match = VIA_LAYER.match(name)
    if match:
        return f"V{match.group(1)}"
    return f"V{lower[1:]}" if lower.startswith("M") else f"{lower}+via"


def shapes(element):
    """The shapes of one ROUTED or NEW element as (layer, key) pairs."""
    tokens = element.split()
    if not tokens:
        return []
    layer = tokens[0]
    rest = " ".join(tokens[1:])
    points = []
    last = None
    for x, y in POINT.findall(rest):
        if last is not None:
            x = last[0] if x == "*" else x
            y = last[1] if y == "*" else y
        last = (x, y)
        points.append(last)
    found = []
    after = POINT.sub(" ", rest).split()
    words = [word for word in after if word not in ("RECT",) and not re.match(r"^-?\d+$", word)]
    if "RECT" in rest:
        found.append((layer, f"patch {points[0]} {rest.split('RECT', 1)[1].strip()}"))
    elif len(points) >= 2:
        found.append((layer, f"wire {' '.join(map(str, points))}"))
    for word in words:
        if word.startswith("VIA") or word.endswith("_via") or word.startswith("via"):
            found.append((via_layer(word, layer), f"via {word} {points[-1]}"))
    if not found and points:
        found.append((layer, f"point {points[0]} {' '.join(words)}"))
    return found


def read(path):
    """Routed shapes of each net and of each supply net, from the NETS and SPECIALNETS sections."""
    nets = {}
    special = {}
    section = None
    name = None
    text = []

    def close():
        if name is None:
            return
        body = " ".join(text)
        target = nets if section == "NETS" else special
        found = set()
        for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER)\s|\bNEW\s", body)[1:]:
            part = re.split(r"\+\s*(?:USE|SHAPE|SOURCE|WEIGHT|PROPERTY)\b|;", part)[0]
            for layer, key in shapes(part):
                found.add((layer, key))
        target[name] = found

    with open(path) as channel:
        for line in channel:
            stripped = line.strip()
            if stripped.startswith("NETS ") or stripped.startswith("SPECIALNETS "):
                section = stripped.split()[0]
                continue
            if stripped in ("END NETS", "END SPECIALNETS"):
                close()
                name = None
                section = None
                continue
            if section is None:
                continue
            if stripped.startswith("- "):
                close()
                name = stripped.split()[1]
                text = [stripped]
            else:
                text.append(stripped)
    if not nets:
        sys.exit(f"route_changes: FAIL {path} has no routed nets")
    return nets, special


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--touched", required=True, help="file with the names of the nets whose pins the change touched")
    args = parser.parse_args()

    with open(args.touched) as channel:
        touched = {line.strip() for line in channel if line.strip()}
    if not touched:
        sys.exit("route_changes: FAIL the list of touched nets is empty")
    before, before_special = read(args.before)
    after, after_special = read(args.after)

    added = collections.Counter()
    removed = collections.Counter()
    moved = []
    for name in sorted(set(before) | set(after)):
        old = before.get(name, set())
        new = after.get(name, set())
        if old == new:
            continue
        moved.append(name)
        for layer, _ in new - old:
            added[layer] += 1
        for layer, _ in old - new:
            removed[layer] += 1
    supply_changes = collections.Counter()
    for name in sorted(set(before_special) | set(after_special)):
        old = before_special.get(name, set())
        new = after_special.get(name, set())
        for layer, _ in new ^ old:
            supply_changes[layer] += 1

    print(f"{'layer':8} {'shapes added':>13} {'shapes removed':>15}")
    for layer in sorted(set(added) | set(removed), key=lambda name: (name[0], int(re.sub(r'\D', '', name) or 0))):
        print(f"{layer:8} {added[layer]:13d} {removed[layer]:15d}")
    untouched = [name for name in moved if name not in touched]
    print(f"nets rerouted: {len(moved)}, of which the change touched {len(moved) - len(untouched)}; nets touched {len(touched)}")
    for name in untouched:
        print(f"FAIL net {name} was moved but its pins did not change")
    for layer, count in sorted(supply_changes.items()):
        print(f"FAIL supply shapes on {layer}: {count} differ")
    failed = bool(untouched or supply_changes)
    print(f"route_changes: {'FAIL' if failed else 'PASS'} {len(moved)} nets rerouted, "
          f"{sum(added.values())} shapes added and {sum(removed.values())} removed, supply nets unchanged"
          if not failed else f"route_changes: FAIL {len(untouched)} untouched nets moved, "
          f"{sum(supply_changes.values())} supply shapes changed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
