import math
import sys

# The specification states the static IR drop with each SRAM at this power.
# The full-rate run stands for that condition only where every SRAM takes at
# least its figure.
SPECIFIED_MW = {"fakeram_256x128": 2.0, "fakeram_256x64": 1.2}
COUNT = {"fakeram_256x128": 14, "fakeram_256x64": 4}
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(text):
    print(f"sram_power_floor: FAIL {text}")
    sys.exit(1)


def read_sram_power(path, fail):
    """Cell, and internal, switching, leakage and total power in mW, of each SRAM macro in sign-off's
    instance power, by instance. fail takes the message of a table that cannot be read."""
    srams = {}
    try:
        with open(path) as handle:
            if handle.readline().split() != HEADER:
                fail(f"{path} has no header")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(HEADER):
                    fail(f"unparsed line {number} of {path}")
                if not fields[1].startswith("fakeram_"):
                    continue
                instance = fields[0].replace("\\", "")
                if instance in srams:
                    fail(f"{instance} twice in {path}")
                try:
                    power = [1000 * float(value) for value in fields[2:6]]
                except ValueError:
                    fail(f"unparsed line {number} of {path}")
                if not all(math.isfinite(value) for value in power):
                    fail(f"unparsed line {number} of {path}")
                srams[instance] = (fields[1], power)
    except OSError as error:
        fail(f"no instance power ({error})")
    return srams


def short(instance):
    return instance.replace("\\", "").removeprefix("u_lookup.").split(".u_sram.")[0]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: sram_power_floor.py RUN")
    srams = {}
    for instance, (cell, power) in read_sram_power(f"{sys.argv[1]}/power/instances.tsv", fail).items():
        if cell not in SPECIFIED_MW:
            fail(f"no specified power for {cell} ({instance})")
        srams[instance] = (cell, power[3])
    counts = {cell: sum(1 for kind, _ in srams.values() if kind == cell) for cell in COUNT}
    if counts != COUNT:
        fail("SRAMs " + ", ".join(f"{counts[cell]} {cell}" for cell in COUNT) + ", not "
             + " + ".join(f"{COUNT[cell]}" for cell in COUNT))

    print(f"{'SRAM':<30} {'cell':<16} {'mW':>6} {'spec':>6} {'margin':>7}")
    margin = {}
    for instance in sorted(srams):
        cell, power = srams[instance]
        margin[instance] = power - SPECIFIED_MW[cell]
        below = "  below" if margin[instance] < 0 else ""
        print(f"{short(instance):<30} {cell:<16} {power:>6.2f} {SPECIFIED_MW[cell]:>6.2f} {margin[instance]:>+7.2f}{below}")

    worst = min(srams, key=lambda instance: margin[instance])
    cell, power = srams[worst]
    least = f"{short(worst)} {power:.2f} mW against {SPECIFIED_MW[cell]:.2f} mW"
    below = [instance for instance in srams if margin[instance] < 0]
    if below:
        fail(f"{len(below)} of {len(srams)} SRAMs below their specified power, lowest margin {least}")
    print(f"sram_power_floor: PASS all {len(srams)} SRAMs at or above their specified power, least margin "
          f"{margin[worst]:+.2f} mW at {least}")


if __name__ == "__main__":
    main()
