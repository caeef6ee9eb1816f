"""What changed for the chip between two releases' timing models.

Usage: model_changes.py OLD_DIR NEW_DIR [MODEL ...]

Each model (default: func_SS and func_FF) is read from
lehigh_ttd_MODEL.lib in both folders. Every arc is read at 20 ps slews and a
10 fF load, the larger of rise and fall, and the script prints, per model, the
largest key setup and hold requirement, the latest decision clock-to-output,
the largest APB setup requirement and clock-to-output, the clock tree arcs and
minimum period of each clock, old against new, and the largest change of a
single port arc. It fails when a model
cannot be read, when an arc is in one release only, or when a group is empty.
"""
import bisect
import re
import sys

SLEW_PS = 20.0
LOAD_FF = 10.0
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|([A-Za-z_][\w.\[\]]*)\s*(\(([^()]*)\))?\s*([{;:])|(\}))', re.S)


def parse(text):
    """Liberty as nested (name, args, attrs, children) groups."""
    root = ("root", "", {}, [])
    stack = [root]
    pos = 0
    while pos < len(text):
        if text[pos].isspace() or text[pos] == "\\":
            pos += 1
            continue
        match = TOKEN.match(text, pos)
        if not match:
            raise ValueError(f"cannot read Liberty at offset {pos}: {text[pos:pos + 40]!r}")
        comment, name, _, args, end, close = match.groups()
        pos = match.end()
        if comment:
            continue
        if close:
            stack.pop()
            continue
        if end == "{":
            group = (name, (args or "").strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif end == ":":
            value_end = text.index(";", pos)
            stack[-1][2][name] = text[pos:value_end].strip().strip('"')
            pos = value_end + 1
        else:
            stack[-1][2][name] = args
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    i = min(max(bisect.bisect_left(axis, x), 1), len(axis) - 1)
    x0, x1 = axis[i - 1], axis[i]
    return values[i - 1] + (values[i] - values[i - 1]) * (x - x0) / (x1 - x0)


def table_value(table, templates):
    name, template, attrs, _ = table
    if template == "scalar":
        return numbers(attrs["values"])[0]
    tpl = templates[template]
    variables = [tpl.get("variable_1"), tpl.get("variable_2")]
    axes = [numbers(attrs.get("index_1", tpl.get("index_1", ""))), numbers(attrs.get("index_2", tpl.get("index_2", "")))]
    point = [LOAD_FF if var and "capacitance" in var else SLEW_PS for var in variables]
    values = numbers(attrs["values"])
    if not axes[1]:
        return interpolate(axes[0], values, point[0])
    rows = [values[i * len(axes[1]):(i + 1) * len(axes[1])] for i in range(len(axes[0]))]
    column = [interpolate(axes[1], row, point[1]) for row in rows]
    return interpolate(axes[0], column, point[0])


def arcs(path):
    library = parse(open(path).read())[3][0]
    templates = {group[1]: group[2] for group in library[3] if group[0] == "lu_table_template"}
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells")
    found = {}

    def walk(group):
        for child in group[3]:
            if child[0] in ("bus", "bundle"):
                walk(child)
            elif child[0] == "pin":
                for timing in child[3]:
                    if timing[0] != "timing":
                        continue
                    kind = timing[2].get("timing_type", "combinational")
                    tables = [table for table in timing[3] if table[0] in
                              ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
                    if tables:
                        key = (child[1], timing[2].get("related_pin", ""), kind)
                        found[key] = max(table_value(table, templates) for table in tables)

    walk(cells[0])
    if not found:
        raise ValueError(f"{path}: no timing arcs")
    return found


GROUPS = [
    ("key setup requirement, largest", lambda p, r, k: p.startswith("key_") and k.startswith("setup"), max),
    ("key hold requirement, largest", lambda p, r, k: p.startswith("key_") and k.startswith("hold"), max),
    ("decision clock-to-output, latest", lambda p, r, k: p.startswith("dec_") and k == "rising_edge", max),
    ("APB setup requirement, largest", lambda p, r, k: p.startswith("apb_") and k.startswith("setup"), max),
    ("APB clock-to-output, latest", lambda p, r, k: p.startswith("apb_") and k == "rising_edge", max),
]


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    old_dir, new_dir = sys.argv[1], sys.argv[2]
    models = sys.argv[3:] or ["func_SS", "func_FF"]
    for model in models:
        try:
            old = arcs(f"{old_dir}/lehigh_ttd_{model}.lib")
            new = arcs(f"{new_dir}/lehigh_ttd_{model}.lib")
        except (OSError, ValueError, KeyError) as error:
            raise SystemExit(f"model_changes: FAIL {model}: {error}")
        if set(old) != set(new):
            only = sorted(set(old) ^ set(new))
            raise SystemExit(f"model_changes: FAIL {model}: {len(only)} arcs in one release only, e.g. {only[:3]}")
        print(f"model {model}, at {SLEW_PS:g} ps slews and {LOAD_FF:g} fF, old -> new (ps)")
        for title, test, pick in GROUPS:
            keys = [key for key in old if test(*key)]
            if not keys:
                raise SystemExit(f"model_changes: FAIL {model}: no arcs for {title}")
            print(f"  {title:<36} {pick(old[k] for k in keys):8.1f} -> {pick(new[k] for k in keys):8.1f}")
        for clock in sorted({key[0] for key in old if key[2].endswith("clock_tree_path")}):
            keys = [key for key in old if key[0] == clock and key[2].endswith("clock_tree_path")]
            low = lambda table: min(table[k] for k in keys)
            high = lambda table: max(table[k] for k in keys)
            print(f"  {clock + ' clock tree arcs':<36} {low(old):.1f}-{high(old):.1f} -> {low(new):.1f}-{high(new):.1f}")
        for key in sorted(key for key in old if key[2] == "minimum_period"):
            print(f"  {key[0] + ' minimum period':<36} {old[key]:8.1f} -> {new[key]:8.1f}")
        ports = [key for key in old if key[2] not in ("minimum_period", "min_pulse_width")
                 and not key[2].endswith("clock_tree_path")]
        moved = max(ports, key=lambda key: abs(new[key] - old[key]))
        print(f"  {'largest change of one port arc':<36} {new[moved] - old[moved]:+8.1f}  {moved[0]} {moved[2]} {moved[1]}")
    print(f"model_changes: PASS {len(models)} models compared")


main()
