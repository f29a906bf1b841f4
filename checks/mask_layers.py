import argparse
import concurrent.futures
import hashlib
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

MASK_PURPOSES = {"drawing", "pin", "label"}


class CheckError(Exception):
    pass


# LAYER MAP
# Names come from the kit's layer properties, which the technology file
# names. The technology's own LEF/DEF map fills the few numbers that the
# properties leave unnamed (235/0 for the die area, 29/0 for V0 labels).
def read_layer_map(technology_path):
    try:
        technology = ElementTree.parse(technology_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the technology file {technology_path}: {error}")
    properties_name = technology.findtext("layer-properties_file")
    if not properties_name:
        raise CheckError(f"{technology_path} names no layer properties file")
    properties_path = os.path.join(os.path.dirname(technology_path), properties_name)
    try:
        properties = ElementTree.parse(properties_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the layer properties {properties_path}: {error}")

    names = {}
    for entry in properties.iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "")
        name = " ".join(name.split())
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name
    for map_text in technology.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", map_text.text or ""):
            names.setdefault((int(layer), int(datatype)), name.replace(".", " ").strip())
    if not names:
        raise CheckError(f"no layer names found in {properties_path} or {technology_path}")
    return names


# LAYER GROUPS
# A metal-only revision may change the drawn, pin and label layers of M1, V1
# and above. Blockage and net purposes of those layers count apart.
def layer_group(name):
    words = name.split()
    level = re.fullmatch(r"[MV](\d+)", words[0].upper())
    if not level or int(level.group(1)) < 1:
        return "below M1"
    purpose = words[-1].lower() if len(words) > 1 else "drawing"
    if purpose not in MASK_PURPOSES:
        return "metal other"
    return "metal"


# FLAT SHAPES OF ONE FILE
def flat_shape_counts(layout, top):
    instances = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = instances.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            instances[child] = instances.get(child, 0) + count * instance.cell_inst.size()
    totals = {}
    for index, count in instances.items():
        cell = layout.cell(index)
        for layer_index in layout.layer_indexes():
            size = cell.shapes(layer_index).size()
            if size:
                totals[layer_index] = totals.get(layer_index, 0) + count * size
    return totals


def digest_file(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells, not one")
    top = tops[0]
    expected = flat_shape_counts(layout, top)

    layers = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        polygons = db.Region(top.begin_shapes_rec(layer_index))
        polygon_count = polygons.count()
        lines = []
        if polygon_count:
            text = polygons.to_s(polygon_count)
            lines = text[1:-1].split(");(")
            if len(lines) != polygon_count or not text.startswith("(") or not text.endswith(")"):
                raise CheckError(f"{path}: layer {info.layer}/{info.datatype} polygons do not split into {polygon_count}")
            lines = ["P" + line for line in lines]

        texts = db.Texts(top.begin_shapes_rec(layer_index))
        lines.extend(f"T{label.string!r} {label.trans}" for label in texts.each())

        others = top.begin_shapes_rec(layer_index)
        others.shape_flags = db.Shapes.SEdges | db.Shapes.SEdgePairs | db.Shapes.SPoints | db.Shapes.SUserObjects
        if not others.at_end():
            raise CheckError(f"{path}: layer {info.layer}/{info.datatype} holds shapes other than polygons, boxes, paths and texts")

        # Region drops degenerate shapes silently, so every shape of the
        # hierarchy must be found in the flat lists.
        if len(lines) != expected.get(layer_index, 0):
            raise CheckError(f"{path}: layer {info.layer}/{info.datatype} has {expected.get(layer_index, 0)} shapes "
                             f"but {len(lines)} were flattened")

        lines.sort()
        checksum = hashlib.sha256("\n".join(lines).encode()).hexdigest()
        layers[(info.layer, info.datatype)] = (len(lines), checksum)
    return {"top": top.name, "dbu": layout.dbu, "layers": layers}


def digest_or_error(path):
    try:
        return digest_file(path)
    except CheckError as error:
        return {"error": str(error)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("report")
    parser.add_argument("mask_list")
    parser.add_argument("--lyt")
    args = parser.parse_args()
    if not args.lyt and os.environ.get("FLOW_HOME"):
        args.lyt = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyt")

    lines = [f"mask layers: base {args.base}, patched {args.patched}", f"layer map: {args.lyt}"]
    failures = []
    changed = []
    rows = []
    compared = False
    if os.path.exists(args.mask_list):
        os.remove(args.mask_list)

    try:
        if not args.lyt:
            raise CheckError("no layer map: give --lyt or set FLOW_HOME")
        names = read_layer_map(args.lyt)
        for path in (args.base, args.patched):
            if not os.path.isfile(path):
                raise CheckError(f"cannot read {path}")

        # Both files at once, one process each
        with concurrent.futures.ProcessPoolExecutor(2) as pool:
            base, patched = pool.map(digest_or_error, [args.base, args.patched])
        for result in (base, patched):
            if "error" in result:
                raise CheckError(result["error"])
        lines.append(f"top cell: base {base['top']}, patched {patched['top']}")
        lines.append(f"database unit: base {base['dbu']:g} um, patched {patched['dbu']:g} um")
        if base["top"] != patched["top"]:
            raise CheckError(f"top cells differ: {base['top']} in base, {patched['top']} in patched")
        if base["dbu"] != patched["dbu"]:
            raise CheckError(f"database units differ: {base['dbu']:g} um in base, {patched['dbu']:g} um in patched")

        keys = sorted(set(base["layers"]) | set(patched["layers"]))
        if not keys:
            raise CheckError("no layer found in either file")
        for key in keys:
            base_count, base_checksum = base["layers"].get(key, (0, None))
            patched_count, patched_checksum = patched["layers"].get(key, (0, None))
            name = names.get(key)
            label = f"{key[0]}/{key[1]}"
            if name is None:
                failures.append(f"FAIL layer {label} is not in the layer map")
                name = "(unmapped)"
            if base_count == 0 and patched_count == 0:
                equal = True
            else:
                equal = base_checksum == patched_checksum
            group = layer_group(name) if key in names else "unmapped"
            rows.append((name, label, base_count, patched_count, "equal" if equal else "DIFFERS", group))
            if not equal:
                changed.append((name, label, group))
        compared = True
    except CheckError as error:
        failures.append(f"FAIL {error}")

    # TABLE
    if rows:
        lines.append("")
        lines.append(f"{'layer':<20} {'number':>7} {'base':>10} {'patched':>10}  {'checksum':<8}  group")
        for name, label, base_count, patched_count, state, group in rows:
            lines.append(f"{name:<20} {label:>7} {base_count:>10} {patched_count:>10}  {state:<8}  {group}")

    # MASKS OF THE REVISION
    if compared:
        with open(args.mask_list, "w") as mask_list:
            for name, label, group in changed:
                mask_list.write(f"{name} {label}\n")

    below = [f"{name} {label}" for name, label, group in changed if group == "below M1"]
    other = [f"{name} {label}" for name, label, group in changed if group == "metal other"]
    if below:
        failures.append(f"FAIL layers below M1 differ: {', '.join(below)}")
    if other:
        failures.append(f"FAIL metal layers other than drawing, pin and label differ: {', '.join(other)}")

    summary = ["SUMMARY"]
    if compared:
        summary.append(f"layers compared: {len(rows)}, changed: {len(changed)}")
    summary.extend(f"changed: {name} {label}" for name, label, group in changed)
    if failures:
        summary.extend(failures)
    else:
        summary.append(f"pass changed layers: {len(changed)}, none below M1")
    lines.append("")
    lines.extend(summary)

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(summary))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
