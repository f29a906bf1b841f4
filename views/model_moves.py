import argparse
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def numbers(text):
    return [float(item) for item in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]


def read_arcs(path):
    """{(pin, related pin, timing type, table): (index_1, index_2, values)}
    of a Liberty file, the indices taken from the table's template."""
    templates = {}
    arcs = {}
    template = None
    pin = None
    related = None
    kind = None
    table = None
    table_template = None
    values = None
    try:
        handle = open(path)
    except OSError:
        fail(f"input missing: {path}")
    with handle:
        for line in handle:
            match = re.match(r"\s*lu_table_template\((\w+)\)", line)
            if match:
                template = match.group(1)
                templates[template] = [[], []]
                continue
            match = re.match(r'\s*index_([12])\("([^"]*)"\)', line)
            if match and template is not None and table is None:
                templates[template][int(match.group(1)) - 1] = numbers(match.group(2))
                continue
            match = re.match(r'\s*pin\("([^"]+)"\)', line)
            if match:
                template = None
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
            if re.match(r"\s*timing\(\)", line):
                related = None
                kind = None
                continue
            match = re.match(r"\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)", line)
            if match:
                table, table_template = match.groups()
                values = []
                continue
            if table is not None and ("values(" in line or '"' in line):
                values += numbers(line.split("values(")[-1])
                if line.rstrip().endswith(");"):
                    if pin is None or kind is None:
                        fail(f"{path}: a table outside a pin's timing group")
                    if table_template == "scalar":
                        templates.setdefault("scalar", [[], []])
                    if table_template not in templates:
                        fail(f"{path}: table of {pin} uses the unknown template {table_template}")
                    index_1, index_2 = templates[table_template]
                    if len(values) != max(len(index_1), 1) * max(len(index_2), 1):
                        fail(f"{path}: table of {pin} has {len(values)} values for its template {table_template}")
                    arcs[(pin, related or "", kind, table)] = (index_1, index_2, values)
                    table = None
                    values = None
    if not arcs:
        fail(f"{path}: no timing tables read")
    return arcs


def interpolate(index, point):
    """Lower position and weight of a point on an index, clipped to it."""
    if len(index) < 2:
        return 0, 0.0
    point = min(max(point, index[0]), index[-1])
    for position in range(len(index) - 1):
        if point <= index[position + 1]:
            span = index[position + 1] - index[position]
            return position, (point - index[position]) / span if span else 0.0
    return len(index) - 2, 1.0


def lookup(table, first, second):
    index_1, index_2, values = table
    columns = max(len(index_2), 1)
    row, row_weight = interpolate(index_1, first)
    column, column_weight = interpolate(index_2, second) if index_2 else (0, 0.0)

    def at(i, j):
        return values[min(i, max(len(index_1), 1) - 1) * columns + min(j, columns - 1)]
    top = at(row, column) * (1 - column_weight) + at(row, column + 1) * column_weight
    bottom = at(row + 1, column) * (1 - column_weight) + at(row + 1, column + 1) * column_weight
    return top * (1 - row_weight) + bottom * row_weight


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

    # Each table of the patched model is read at the base table's points,
    # since the characterisation chooses each table's points on its own.
    moves = {}
    for key in sorted(base):
        index_1, index_2, values = base[key]
        points = [(first, second) for first in (index_1 or [0.0]) for second in (index_2 or [0.0])]
        moves[key] = max((lookup(patched[key], first, second) - value
                          for (first, second), value in zip(points, values)), key=abs)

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
