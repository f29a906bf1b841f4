import os
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: held_net_moved.py SOURCE_DEF TARGET_DEF")
source, target = sys.argv[1:]

# FIRST WIRE OF A SIGNAL NET
# The first point of the first plain wire moves 36 units in x. The net's
# connections stay as they are.
point = re.compile(r"^(\s+NEW \S+ \( )(\d+)( -?\d+ \) \( .*)$")
os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
partial = target + ".part"
in_nets = False
net = None
moved = None
with open(source, encoding="latin-1") as reader, open(partial, "w", encoding="latin-1") as writer:
    for line in reader:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        elif in_nets and moved is None:
            if line.startswith("    - "):
                net = line.split()[1]
            match = point.match(line)
            if match and net:
                x = int(match.group(2))
                line = f"{match.group(1)}{x + 36}{match.group(3)}\n"
                moved = (net, x, x + 36)
        writer.write(line)
if moved is None:
    os.remove(partial)
    sys.exit(f"held_net_moved.py: no wire of a signal net found in {source}")
os.replace(partial, target)
print(f"fault: net {moved[0]}: first point of a wire moved from x {moved[1]} to x {moved[2]} in {target}")
