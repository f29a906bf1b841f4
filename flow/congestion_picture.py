#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--floorplan", required=True)
parser.add_argument("--pixels", type=int, default=600)
args = parser.parse_args()

# OUTLINE AND MACROS
with open(args.floorplan) as handle:
    floorplan = handle.read()
die = re.search(r"^die ([0-9.]+) x ([0-9.]+) um", floorplan, re.M)
if not die:
    sys.exit(f"congestion_picture: no die line in {args.floorplan}")
width, height = float(die.group(1)), float(die.group(2))
macros = re.findall(r"^\s+\S+\s+\S+\s+(?:R0|MY|MX|R180)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)$", floorplan, re.M)
if len(macros) != 21:
    sys.exit(f"congestion_picture: {len(macros)} macros in {args.floorplan}, expected 21")
scale = args.pixels / max(width, height)


def box(x0, y0, x1, y1):
    return (f"{x0 * scale:.1f},{(height - y1) * scale:.1f} "
            f"{x1 * scale:.1f},{(height - y0) * scale:.1f}")


commands = ["stroke none", "fill #bbbbbb"]
for macro in macros:
    commands.append("rectangle " + box(*map(float, macro)))

# CONGESTION
# Each entry is one global routing cell whose usage exceeds its capacity.
with open(args.report) as handle:
    text = handle.read()
entries = re.findall(r"congestion:(\d+)\s*\n\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)", text)
if text.count("violation type") != len(entries):
    sys.exit(f"congestion_picture: {text.count('violation type')} entries, {len(entries)} read")
colours = [(1, "#f2c200"), (3, "#f07800"), (5, "#d00000")]
for overflow, x0, y0, x1, y1 in entries:
    colour = [name for least, name in colours if int(overflow) >= least][-1]
    commands.append(f"fill {colour}")
    commands.append("rectangle " + box(float(x0), float(y0), float(x1), float(y1)))
print("\n".join(commands))
print(f"congestion_picture: {len(entries)} cells over capacity", file=sys.stderr)
