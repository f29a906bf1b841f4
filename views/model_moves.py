import argparse
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_arcs(path):
    """{(pin, related pin, timing type, table): [values]} of a Liberty file."""
    arcs = {}
    pin = None
    related = None
    kind = None
    table = None
    values = None
    try:
        handle = open(path)
    except OSError:
        fail(f"input missing: {path}")
    with handle:
        for line in handle:
            match = re.match(r'\s*pin\("([^"]+)"\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*related_pin : "([^"]+)"', line)
            if match:
                related = match.group(1)
                continue
            match = re.match(r"\s*timing_type : (\w+)", line)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r"\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(", line)
            if match:
                table = match.group(1)
                values = []
                continue
            if table is not None and "values(" in line or (values is not None and table is not None and '"' in line):
                values += [float(item) for item in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", line.split("values(")[-1])]
                if line.rstrip().endswith(");"):
                    if pin is None or kind is None:
                        fail(f"{path}: a table outside a pin's timing group")
                    arcs[(pin, related or "", kind, table)] = values
                    table = None
                    values = None
                continue
            if re.match(r"\s*timing\(\)", line):
                related = None
                kind = None
    if not arcs:
        fail(f"{path}: no timing tables read")
    return arcs


def group(pin):
    """Interface of a pin, as the integration notes table it."""
    name = pin.split("[")[0]
    for prefix in ("s_axi_", "m0_axi_", "m1_axi_", "m2_axi_", "m3_axi_", "reg_", "scan_"):
        if name.startswith(prefix):
            return prefix
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="Liberty model of the base layout")
    parser.add_argument("patched", help="Liberty model of the patched layout")
    parser.add_argument("--above", type=float, default=2.0, help="ps above which each move is listed")
    options = parser.parse_args()

    base = read_arcs(options.base)
    patched = read_arcs(options.patched)
    if set(base) != set(patched):
        only = sorted(set(base) ^ set(patched))
        fail(f"the models have different arcs, first {only[:3]}")

    moves = {}
    for key in sorted(base):
        if len(base[key]) != len(patched[key]):
            fail(f"table {key} has {len(base[key])} values in the base and {len(patched[key])} in the patch")
        move = max((b - a for a, b in zip(base[key], patched[key])), key=abs)
        moves[key] = move

    # Largest move of each interface, by figure
    print(f"{'interface':<14} {'figure':<28} {'largest move (ps)':>18}  pin")
    rows = {}
    for (pin, related, kind, table), move in moves.items():
        figure = f"{kind} {table}"
        entry = (group(pin), figure)
        if entry not in rows or abs(move) > abs(rows[entry][0]):
            rows[entry] = (move, pin)
    for (interface, figure), (move, pin) in sorted(rows.items()):
        print(f"{interface:<14} {figure:<28} {move:>+18.2f}  {pin}")
    listed = [(key, move) for key, move in moves.items() if abs(move) > options.above]
    print(f"moves above {options.above:g} ps: {len(listed)} of {len(moves)} tables")
    for (pin, related, kind, table), move in sorted(listed, key=lambda item: -abs(item[1])):
        print(f"  {pin} {kind} {table} {move:+.2f}")


if __name__ == "__main__":
    main()
