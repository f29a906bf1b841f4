import os
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
LISTED = 20


class ParseError(Exception):
    pass


# STATEMENTS OF A SECTION
# Every statement ends in a ";" token. A ";" inside a token cannot be told
# from a statement end, so it stops the check.
def statements(path, section, body, declared):
    pieces = body.split(";")
    if pieces[-1].strip():
        raise ParseError(f"{path}: {section} ends without ';'")
    pieces.pop()
    result = []
    for index, piece in enumerate(pieces):
        after = pieces[index + 1] if index + 1 < len(pieces) else "\n"
        if not piece or not piece[-1].isspace() or (after and not after[0].isspace()):
            raise ParseError(f"{path}: {section} statement {index + 1} has ';' inside a token")
        tokens = piece.split()
        if len(tokens) < 2 or tokens[0] != "-":
            raise ParseError(f"{path}: {section} statement {index + 1} does not start with '- name': "
                             f"{' '.join(tokens[:8])}")
        result.append(tokens)
    if len(result) != declared:
        raise ParseError(f"{path}: {section} declares {declared} statements but holds {len(result)}")
    return result


def parse_net(path, section, tokens):
    name = tokens[1]
    connections = set()
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        try:
            close = tokens.index(")", index)
        except ValueError:
            raise ParseError(f"{path}: {section} {name}: connection without ')'")
        inner = tokens[index + 1:close]
        if len(inner) not in (2, 4) or (len(inner) == 4 and inner[2:] != ["+", "SYNTHESIZED"]):
            raise ParseError(f"{path}: {section} {name}: cannot parse connection ( {' '.join(inner)} )")
        connections.add((inner[0], inner[1]))
        index = close + 1
    if index < len(tokens) and tokens[index] != "+":
        raise ParseError(f"{path}: {section} {name}: unexpected '{tokens[index]}' after the connections")
    return name, frozenset(connections), " ".join(tokens[index:])


def read_def(path):
    try:
        with open(path, encoding="latin-1") as stream:
            text = stream.read()
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error.strerror}")

    # SECTIONS
    starts = {}
    for match in re.finditer(r"^[ \t]*(COMPONENTS|PINS|SPECIALNETS|NETS)[ \t]+(\d+)[ \t]*;", text, re.M):
        if match.group(1) in starts:
            raise ParseError(f"{path}: {match.group(1)} appears twice")
        starts[match.group(1)] = match
    missing = [section for section in SECTIONS if section not in starts]
    if missing:
        raise ParseError(f"{path}: section {', '.join(missing)} missing")
    sections = {}
    for section, match in starts.items():
        end = re.compile(rf"^[ \t]*END[ \t]+{section}\b", re.M).search(text, match.end())
        if not end:
            raise ParseError(f"{path}: no END {section}")
        sections[section] = statements(path, section, text[match.end():end.start()], int(match.group(2)))

    # HEADER
    header = text[:min(match.start() for match in starts.values())]
    design = {}
    for key, pattern in (("design", r"^[ \t]*DESIGN[ \t]+(\S+)[ \t]*;"),
                         ("units", r"^[ \t]*UNITS[ \t]+DISTANCE[ \t]+MICRONS[ \t]+(\d+)[ \t]*;"),
                         ("die area", r"^[ \t]*DIEAREA([^;]*);")):
        found = re.findall(pattern, header, re.M)
        if len(found) != 1:
            raise ParseError(f"{path}: {len(found)} {key} statements in the header, not one")
        design[key] = " ".join(found[0].split())
    del text

    # COMPONENTS AND PORTS
    components = {}
    for tokens in sections["COMPONENTS"]:
        if len(tokens) < 3 or tokens[1] in components:
            raise ParseError(f"{path}: component {tokens[1]} is incomplete or given twice")
        components[tokens[1]] = " ".join(tokens[2:])
    ports = {}
    for tokens in sections["PINS"]:
        if tokens[1] in ports:
            raise ParseError(f"{path}: pin {tokens[1]} given twice")
        ports[tokens[1]] = " ".join(tokens[2:])

    # NETS
    nets = {}
    for section in ("SPECIALNETS", "NETS"):
        for tokens in sections[section]:
            name, connections, wiring = parse_net(path, section, tokens)
            key = (section, name)
            if key in nets:
                raise ParseError(f"{path}: {section} {name} given twice")
            for instance, pin in connections:
                if instance == "PIN":
                    if pin not in ports:
                        raise ParseError(f"{path}: {section} {name} connects to pin {pin}, which PINS lacks")
                elif instance != "*" and instance not in components:
                    raise ParseError(f"{path}: {section} {name} connects to {instance}, which COMPONENTS lacks")
            nets[key] = (connections, wiring)
    return design, components, ports, nets


def net_label(key):
    section, name = key
    return name if section == "NETS" else f"{name} (special)"


def changed_names(base, patched):
    return sorted(name for name in set(base) | set(patched) if base.get(name) != patched.get(name))


def compare(base_path, patched_path, lines, summary):
    base_design, base_components, base_ports, base_nets = read_def(base_path)
    patched_design, patched_components, patched_ports, patched_nets = read_def(patched_path)
    failures = []

    # DESIGN, UNITS, DIE AREA
    for key, plural in (("design", "design names"), ("units", "units"), ("die area", "die areas")):
        lines.append(f"{key}: base {base_design[key]}, patched {patched_design[key]}")
        if base_design[key] != patched_design[key]:
            failures.append(f"FAIL {plural} differ: {base_design[key]} in base, {patched_design[key]} in patched")
    if failures:
        return failures

    # Placement and ports are reported but never fail the check. The
    # mask-layer check covers the cells, and an ECO may fix a cell's status
    # (PLACED to FIXED) without moving it.
    moved = changed_names(base_components, patched_components)
    lines.append(f"components: base {len(base_components)}, patched {len(patched_components)}, "
                 f"added, removed or changed in placement or master: {len(moved)}")
    lines.extend(f"  component {name}" for name in moved[:LISTED])
    ports = changed_names(base_ports, patched_ports)
    lines.append(f"pins: base {len(base_ports)}, patched {len(patched_ports)}, added, removed or changed: {len(ports)}")
    lines.extend(f"  pin {name}" for name in ports[:LISTED])

    # NETS
    keys = sorted(set(base_nets) | set(patched_nets))
    special = sum(1 for key in keys if key[0] == "SPECIALNETS")
    repinned = []
    held_changed = []
    for key in keys:
        base_net = base_nets.get(key)
        patched_net = patched_nets.get(key)
        if base_net is None:
            repinned.append((key, "only in patched", f"{len(patched_net[0])} connections"))
        elif patched_net is None:
            repinned.append((key, "only in base", f"{len(base_net[0])} connections"))
        elif base_net[0] != patched_net[0]:
            added = len(patched_net[0] - base_net[0])
            removed = len(base_net[0] - patched_net[0])
            wiring = "wiring changed" if base_net[1] != patched_net[1] else "wiring same"
            repinned.append((key, wiring, f"{added} connections added, {removed} removed"))
        elif base_net[1] != patched_net[1]:
            held_changed.append(key)

    lines.append(f"nets compared: {len(keys)} ({special} special), base {len(base_nets)}, patched {len(patched_nets)}")
    lines.append("")
    lines.append(f"nets with changed pins: {len(repinned)}")
    lines.extend(f"  {net_label(key)}: {wiring}, {detail}" for key, wiring, detail in repinned)
    lines.append("")
    lines.append(f"held nets (pins unchanged) with changed wiring: {len(held_changed)}")
    lines.extend(f"  {net_label(key)}" for key in held_changed[:LISTED])
    if len(held_changed) > LISTED:
        lines.append(f"  and {len(held_changed) - LISTED} more")

    summary.append(f"components changed: {len(moved)}, pins changed: {len(ports)} (reported only)")
    summary.append(f"nets compared: {len(keys)}, with changed pins: {len(repinned)}, "
                   f"held with changed wiring: {len(held_changed)}")
    summary.extend(f"changed pins: {net_label(key)} ({wiring})" for key, wiring, detail in repinned[:LISTED])
    if len(repinned) > LISTED:
        summary.append(f"changed pins: and {len(repinned) - LISTED} more")
    summary.extend(f"held net rewired: {net_label(key)}" for key in held_changed[:LISTED])
    if held_changed:
        failures.append(f"FAIL held nets with changed wiring: {len(held_changed)}")
    else:
        summary.append(f"pass {len(keys) - len(repinned)} held nets keep their wiring, "
                       f"{len(repinned)} nets changed pins")
    return failures


def main():
    if len(sys.argv) != 4:
        sys.stderr.write("usage: held_wiring.py BASE_DEF PATCHED_DEF REPORT\n")
        return 2
    base_path, patched_path, report_path = sys.argv[1:]
    lines = [f"held wiring: base {base_path}, patched {patched_path}",
             "wiring: all of a net's statement after its connections, whitespace normalized"]
    summary = ["SUMMARY"]
    try:
        failures = compare(base_path, patched_path, lines, summary)
    except ParseError as error:
        failures = [f"FAIL {error}"]
    summary.extend(failures)

    lines.append("")
    lines.extend(summary)
    os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(summary))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
