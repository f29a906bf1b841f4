import os
import re
import sys


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def net_statements(lines, path):
    """(start, end, name) of each statement of the NETS section."""
    try:
        begin = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
        finish = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    except StopIteration:
        fail(f"{path} has no NETS section")
    statements = []
    index = begin + 1
    while index < finish:
        if not lines[index].strip():
            index += 1
            continue
        words = lines[index].split()
        if words[0] != "-":
            fail(f"{path}:{index + 1}: unparsed line in NETS: {lines[index][:60]}")
        start = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= finish:
                fail(f"{path}: statement of {words[1]} has no end")
        statements.append((start, index + 1, words[1]))
        index += 1
    return statements


def pin_count(statement):
    tokens = " ".join(statement).split()
    count = 0
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        count += 1
        index = tokens.index(")", index) + 1
    return count


def branch(old, routed, name):
    """The old statement, wiring included, with the new routing appended
    as further segments."""
    text = "".join(routed)
    at = text.find("+ ROUTED")
    if at < 0:
        fail(f"net {name} has no new routing to add to its old wiring")
    old_text = "".join(old).rstrip()
    if not old_text.endswith(";") or "+ ROUTED" not in old_text:
        fail(f"net {name} has no old wiring to keep")
    wiring = text[at + len("+ ROUTED"):].rstrip()
    if re.search(r"\+ (?!MASK|RECT|VIRTUAL)", wiring):
        fail(f"net {name}: unexpected property after the routing: {wiring[:80]}")
    return [old_text[:-1].rstrip() + "\n      NEW" + wiring + "\n"]


def main():
    if len(sys.argv) != 5:
        fail("usage: patch_splice.py CONNECTED.def ROUTED.def CHANGED_NETS.txt OUT.def")
    connected_path, routed_path, changed_path, out_path = sys.argv[1:]
    # The connection stage lists the nets that keep their old wiring beside
    # the changed ones
    kept_path = os.path.join(os.path.dirname(changed_path), "kept_nets.txt")
    with open(connected_path) as handle:
        connected = handle.readlines()
    with open(routed_path) as handle:
        routed = handle.readlines()
    with open(changed_path) as handle:
        changed = {line.strip() for line in handle if line.strip()}
    if not changed:
        fail(f"{changed_path} names no net")

    def key(name):
        return name.replace("\\", "")

    changed = {key(name) for name in changed}
    with open(kept_path) as handle:
        kept = {key(line.split()[0]) for line in handle if line.strip()}
    if kept - changed:
        fail(f"{kept_path} names nets that did not change: {sorted(kept - changed)[:5]}")
    routed_text = {}
    for start, end, name in net_statements(routed, routed_path):
        if key(name) in changed:
            routed_text[key(name)] = routed[start:end]
    missing = sorted(changed - set(routed_text))
    if missing:
        fail(f"{routed_path} lacks the changed nets {missing[:5]}")
    # A revision tie left with its driver has one pin and no wiring
    for name, text in routed_text.items():
        if not any("ROUTED" in line for line in text) and pin_count(text) > 1:
            fail(f"changed net {name} has no wiring in {routed_path}")

    output = []
    previous = 0
    replaced = 0
    branched = 0
    for start, end, name in net_statements(connected, connected_path):
        if key(name) in changed:
            output += connected[previous:start]
            if key(name) in kept:
                output += branch(connected[start:end], routed_text[key(name)], name)
                branched += 1
            else:
                output += routed_text[key(name)]
            previous = end
            replaced += 1
    output += connected[previous:]
    if replaced != len(changed):
        fail(f"replaced {replaced} of {len(changed)} changed nets")
    with open(out_path, "w") as handle:
        handle.writelines(output)
    print(f"spliced {replaced} routed nets into {out_path}, {branched} of them as branches to their old wiring")


if __name__ == "__main__":
    main()
