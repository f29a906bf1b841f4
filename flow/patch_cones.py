import argparse
import gzip
import hashlib
import os
import re
import subprocess
import sys
import tempfile
import time

WIDTH = 256
MASK = (1 << WIDTH) - 1
SOLVER_SESSIONS = 24


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


# LIBERTY

class Expr:
    """Boolean expression: op in var, const, not, and, or, xor."""

    def __init__(self, op, args=(), name=None):
        self.op = op
        self.args = list(args)
        self.name = name


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else Expr("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else Expr("xor", terms)

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else Expr("and", terms)

    def parse_unary():
        token = take()
        if token == "!":
            result = Expr("not", [parse_unary()])
        elif token == "(":
            result = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            result = Expr("const", name=int(token))
        elif re.match(r"[A-Za-z_]", token):
            result = Expr("var", name=token)
        else:
            raise ValueError(f"unexpected {token} in function {text}")
        while peek() == "'":
            take()
            result = Expr("not", [result])
        return result

    result = parse_or()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in function {text}")
    return result


def read_liberty(paths):
    """Cells as {name: {"outputs": {pin: Expr or None}, "inputs": set, "kind": str}}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            depth = 0
            cell_depth = None
            pin_depth = None
            for line in handle:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", stripped)
                if match and cell is None:
                    cell = {"outputs": {}, "inputs": set(), "kind": "comb", "functions": {}}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r"(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", stripped)
                    if match and pin is None:
                        pin = {"name": match.group(2), "direction": None, "function": None}
                        pin_depth = depth
                    elif re.match(r"(ff|ff_bank)\s*\(", stripped):
                        cell["kind"] = "flop"
                    elif re.match(r"latch\s*\(", stripped):
                        cell["kind"] = "latch"
                    elif stripped.startswith("clock_gating_integrated_cell"):
                        cell["kind"] = "clock_gate"
                    elif pin is not None:
                        match = re.match(r"direction\s*:\s*(\w+)", stripped)
                        if match:
                            pin["direction"] = match.group(1)
                        match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                        if match:
                            pin["function"] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    if pin["direction"] == "output":
                        cell["outputs"][pin["name"]] = pin["function"]
                    elif pin["direction"] == "input":
                        cell["inputs"].add(pin["name"])
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    for name, cell in cells.items():
        if cell["kind"] == "comb" and any(function is None for function in cell["outputs"].values()):
            cell["kind"] = "macro"
        if cell["kind"] == "comb":
            for pin, function in cell["outputs"].items():
                cell["functions"][pin] = parse_function(function) if function else None
    return cells


# NETLIST

def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.inputs = []
        self.outputs = []
        self.assigns = {}
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout", "wire"):
                match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
                names = [clean(item) for item in match.group(5).split(",")]
                bits = []
                for name in names:
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        step = 1 if high >= low else -1
                        bits += [f"{name}[{index}]" for index in range(low, high + step, step)]
                    else:
                        bits.append(name)
                if keyword == "input":
                    self.inputs += bits
                elif keyword == "output":
                    self.outputs += bits
                elif keyword == "inout":
                    fail(f"{path}: inout ports are not handled")
                continue
            if keyword == "assign":
                match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                if not match:
                    fail(f"{path}: unparsed assignment: {statement[:80]}")
                self.assigns[clean(match.group(1))] = clean(match.group(2))
                continue
            match = re.match(r"([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$", statement, re.S)
            if not match:
                fail(f"{path}: unparsed statement: {statement[:80]}")
            cell, instance, body_text = match.group(1), clean(match.group(2)), match.group(3)
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", body_text):
                net = net.strip()
                if net.startswith("{"):
                    bits = [clean(item) for item in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                    continue
                connections[pin] = clean(net) if net else None
            self.instances[instance] = (cell, connections)

    def connect(self, library):
        for instance, (cell, connections) in self.instances.items():
            info = library.get(cell)
            if info is None and not any(connections.values()):
                continue
            if info is None:
                fail(f"cell {cell} of {instance} is in no Liberty file")
            for pin, net in connections.items():
                if net is None:
                    continue
                if pin.split("[")[0] in info["outputs"]:
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))


# SIMULATION

def random_value(key):
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.sha256(f"{key}/{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest, "little") & MASK


def evaluate(expr, values):
    op = expr.op
    if op == "var":
        return values[expr.name]
    if op == "const":
        return MASK if expr.name else 0
    if op == "not":
        return ~evaluate(expr.args[0], values) & MASK
    result = evaluate(expr.args[0], values)
    for arg in expr.args[1:]:
        value = evaluate(arg, values)
        if op == "and":
            result &= value
        elif op == "or":
            result |= value
        else:
            result ^= value
    return result


class Simulator:
    """Signatures of nets, with registers, latches, clock gates and macro
    outputs as free variables named after their instance."""

    def __init__(self, netlist, library, held):
        self.netlist = netlist
        self.library = library
        self.held = held
        self.values = {}
        self.undriven = set()

    def cut_key(self, instance, pin):
        """Free variable of a cell output that the comparison cuts at, and
        whether the output is its complement."""
        cell = self.netlist.instances[instance][0]
        info = self.library[cell]
        if info["kind"] == "macro":
            return f"macro/{instance}/{pin}", False
        if info["kind"] == "clock_gate":
            return f"gate/{instance}", False
        function = info["outputs"].get(pin) or ""
        inverted = "QN" in function or function.strip().startswith("!") or pin == "QN"
        return f"state/{instance}", inverted

    def cut_value(self, instance, pin):
        key, inverted = self.cut_key(instance, pin)
        value = random_value(key)
        return ~value & MASK if inverted else value

    def smt(self, net, tag, lines, emitted, variables):
        """Defines the net and its fan-in cone in SMT-LIB, once each."""
        stack = [net]
        while stack:
            current = stack[-1]
            name = f"|{tag}:{current}|"
            if name in emitted:
                stack.pop()
                continue
            body = None
            if current in ("1'b0", "1'h0"):
                body = "false"
            elif current in ("1'b1", "1'h1"):
                body = "true"
            elif current in self.netlist.assigns:
                source = self.netlist.assigns[current]
                if f"|{tag}:{source}|" not in emitted:
                    stack.append(source)
                    continue
                body = f"|{tag}:{source}|"
            elif current in self.netlist.driver:
                instance, pin = self.netlist.driver[current]
                cell, connections = self.netlist.instances[instance]
                info = self.library[cell]
                if info["kind"] != "comb":
                    key, inverted = self.cut_key(instance, pin)
                    variables.add(key)
                    body = f"(not |{key}|)" if inverted else f"|{key}|"
                else:
                    function = info["functions"][pin]
                    # Sorted pins keep the order of the definitions, and so
                    # the solver's steps, the same from run to run
                    missing = [connections[name_] for name_ in sorted(input_names(function))
                               if f"|{tag}:{connections[name_]}|" not in emitted]
                    if missing:
                        stack.extend(missing)
                        continue
                    body = smt_expr(function, {name_: f"|{tag}:{connections[name_]}|" for name_ in input_names(function)})
            elif current in self.held:
                body = "true" if self.held[current] else "false"
            elif current in self.netlist.inputs:
                key = f"port/{current}"
                variables.add(key)
                body = f"|{key}|"
            else:
                body = "false"
            lines.append(f"(define-fun {name} () Bool {body})")
            emitted.add(name)
            stack.pop()
        return f"|{tag}:{net}|"


    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = MASK
                stack.pop()
                continue
            if current in self.netlist.assigns:
                source = self.netlist.assigns[current]
                if source not in self.values:
                    stack.append(source)
                    continue
                self.values[current] = self.values[source]
                stack.pop()
                continue
            if current in self.netlist.driver:
                instance, pin = self.netlist.driver[current]
                cell, connections = self.netlist.instances[instance]
                info = self.library.get(cell)
                if info is None or info["kind"] != "comb":
                    self.values[current] = self.cut_value(instance, pin)
                    stack.pop()
                    continue
                function = info["functions"].get(pin)
                if function is None:
                    fail(f"cell {cell} output {pin} has no function")
                names = sorted({pin_name for pin_name in input_names(function)})
                missing = [connections.get(name) for name in names if connections.get(name) not in self.values]
                missing = [item for item in missing if item is not None]
                if missing:
                    stack.extend(missing)
                    continue
                values = {}
                for name in names:
                    source = connections.get(name)
                    if source is None:
                        fail(f"{instance}.{name} is unconnected")
                    values[name] = self.values[source]
                self.values[current] = evaluate(function, values)
                stack.pop()
                continue
            if current in self.held:
                self.values[current] = MASK if self.held[current] else 0
            elif current in self.netlist.inputs:
                self.values[current] = random_value(f"port/{current}")
            else:
                self.undriven.add(current)
                self.values[current] = 0
            stack.pop()
        return self.values[net]


def smt_expr(expr, names):
    if expr.op == "var":
        return names[expr.name]
    if expr.op == "const":
        return "true" if expr.name else "false"
    args = " ".join(smt_expr(arg, names) for arg in expr.args)
    return f"({expr.op} {args})"


def solve(queries, definitions, variables, workdir, label, sessions, jobs, rlimit, guard_s):
    """Runs the assertions in solver sessions, at most jobs of them side by
    side, and returns for each sat, unsat or unknown."""
    # The split into sessions must not follow jobs: a session carries its
    # solver state from one query to the next, so another split can change
    # which queries the step limit leaves undecided.
    chunks = [list(range(index, len(queries), sessions)) for index in range(sessions)]
    chunks = [chunk for chunk in chunks if chunk]
    shared = os.path.abspath(f"{workdir}/{label}_definitions.smt2")
    with open(shared, "w") as handle:
        for key in sorted(variables):
            handle.write(f"(declare-const |{key}| Bool)\n")
        handle.write("\n".join(definitions) + "\n")
    paths = []
    for number, chunk in enumerate(chunks):
        path = f"{workdir}/{label}_{number}.smt2"
        with open(path, "w") as handle:
            handle.write(f"(set-option :rlimit {rlimit})\n")
            handle.write(f"(include \"{shared}\")\n")
            for index in chunk:
                handle.write(f"(push 1)\n(assert {queries[index]})\n(check-sat)\n(pop 1)\n")
        paths.append(path)

    # Session pool
    answers = [None] * len(queries)
    waiting = list(range(len(chunks)))
    running = {}
    try:
        while waiting or running:
            while waiting and len(running) < jobs:
                number = waiting.pop(0)
                output = tempfile.TemporaryFile(mode="w+")
                errors = tempfile.TemporaryFile(mode="w+")
                process = subprocess.Popen(["z3", "-smt2", paths[number]], stdout=output, stderr=errors, text=True)
                running[number] = (process, output, errors, time.monotonic())
            time.sleep(0.05)
            for number, (process, output, errors, started) in list(running.items()):
                if process.poll() is None:
                    if time.monotonic() - started > guard_s:
                        fail(f"solver session {paths[number]} still ran after the guard of {guard_s} s, "
                             f"so its points are neither proved nor refuted")
                    continue
                del running[number]
                output.seek(0)
                errors.seek(0)
                stdout = output.read()
                stderr = errors.read()
                output.close()
                errors.close()
                words = stdout.split()
                chunk = chunks[number]
                if process.returncode != 0:
                    lines = [line for line in (stderr + stdout).splitlines() if line.startswith("(error")]
                    fail(f"solver session {paths[number]} exited with {process.returncode}: {' '.join(lines[:1])[:200]}")
                if len(words) != len(chunk) or any(word not in ("sat", "unsat", "unknown") for word in words):
                    fail(f"solver gave {len(words)} answers for {len(chunk)} queries in {paths[number]}: "
                         f"{stdout[:200]} {stderr[:200]}")
                for index, word in zip(chunk, words):
                    answers[index] = word
    finally:
        for process, _, _, _ in running.values():
            process.kill()
            process.wait()
    return answers


_input_cache = {}


def input_names(expr):
    key = id(expr)
    if key not in _input_cache:
        names = set()
        todo = [expr]
        while todo:
            item = todo.pop()
            if item.op == "var":
                names.add(item.name)
            todo.extend(item.args)
        _input_cache[key] = names
    return _input_cache[key]


# COMPARE POINTS

def compare_points(netlist, library):
    """Register data inputs, clock-gate enables, macro inputs and outputs,
    as {key: net}."""
    points = {}
    for instance, (cell, connections) in netlist.instances.items():
        if cell not in library:
            continue
        info = library[cell]
        if info["kind"] == "macro":
            for pin, net in connections.items():
                if net is not None and netlist.driver.get(net) != (instance, pin):
                    points[f"macro {instance}/{pin}"] = net
            continue
        if info["kind"] == "flop" and "D" in connections:
            points[f"register {instance}/D"] = connections["D"]
        elif info["kind"] == "clock_gate" and "ENA" in connections:
            points[f"clock_gate {instance}/ENA"] = connections["ENA"]
    for port in netlist.outputs:
        points[f"output {port}"] = port
    return points


# REVISION BITS

REVISION_TIES = (("u_tie_high", 1), ("u_tie_low", 0))


def revision_nets(netlist, library, bit, label):
    """{tie: (net, loads)} of one revision bit, and the tie whose net has loads."""
    nets = {}
    for tie, value in REVISION_TIES:
        instance = f"{bit}.{tie}"
        if instance not in netlist.instances:
            fail(f"revision bit {bit}: {label} netlist has no tie cell {instance}")
        cell, connections = netlist.instances[instance]
        info = library.get(cell)
        functions = list(info["functions"].items()) if info and info["kind"] == "comb" else []
        if len(functions) != 1 or functions[0][1] is None or functions[0][1].op != "const" \
                or functions[0][1].name != value:
            fail(f"revision bit {bit}: {instance} ({cell}) in the {label} netlist is not a tie cell of value {value}")
        net = connections.get(functions[0][0])
        if net is None:
            fail(f"revision bit {bit}: output of {instance} is unconnected in the {label} netlist")
        # A port or an assignment cannot be moved by reconnecting cell pins
        if net in netlist.outputs or net in netlist.assigns.values():
            fail(f"revision bit {bit}: net {net} of {instance} reaches a port or an assignment in the {label} netlist")
        nets[tie] = (net, list(netlist.loads.get(net, [])))
    loaded = [tie for tie, (net, loads) in nets.items() if loads]
    if len(loaded) != 1:
        state = "both nets have loads" if loaded else "neither net has a load"
        fail(f"revision bit {bit}: {state} in the {label} netlist")
    return nets, loaded[0]


def revision_moves(base, new, library, bits):
    """Moves the loads of each revision bit whose read tie differs in the
    new netlist to the other tie's net of the base, and returns the moves
    and every revision tie net of the base."""
    pattern = re.compile(r"(.*)\.(" + "|".join(tie for tie, _ in REVISION_TIES) + r")$")
    for netlist, label in ((base, "base"), (new, "new")):
        found = {pattern.match(name).group(1) for name in netlist.instances if pattern.match(name)}
        unknown = sorted(found - set(bits))
        if unknown:
            fail(f"the {label} netlist holds revision ties of bits that are not listed: {unknown}")
    moves = []
    tie_nets = set()
    for bit in bits:
        base_nets, base_tie = revision_nets(base, library, bit, "base")
        _, new_tie = revision_nets(new, library, bit, "new")
        tie_nets |= {net for net, _ in base_nets.values()}
        if base_tie == new_tie:
            moves.append((bit, base_tie, new_tie, None, None, []))
            continue
        old_net, loads = base_nets[base_tie]
        new_net = base_nets[new_tie][0]
        for instance, pin in loads:
            base.instances[instance][1][pin] = new_net
        base.loads[new_net] = loads
        base.loads[old_net] = []
        moves.append((bit, base_tie, new_tie, old_net, new_net, loads))
    return moves, tie_nets


# PLACEMENT

def read_placement(path):
    places = {}
    in_components = False
    units = 1000
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[clean(match.group(1).replace("\\", ""))] = (
                        int(match.group(4)) / units, int(match.group(5)) / units, match.group(2))
    return places


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# MAPPING ONTO SPARE KINDS

class Mapper:
    """Maps an expression over base nets onto two-input NAND, NOR and XOR
    gates and inverters, choosing at each node the polarity that needs the
    fewer cells."""

    def __init__(self, leaf_nets):
        self.leaf_nets = leaf_nets
        self.memo = {}

    def cost(self, node, positive):
        key = (id(node), positive)
        if key in self.memo:
            return self.memo[key][0]
        self.memo[key] = (10 ** 6, None)
        op = node.op
        if op == "leaf":
            options = [(0, ("net", node.name[positive]))] if node.name[positive] else []
            if node.name[not positive]:
                options.append((1, ("inv", node, not positive)))
        elif op == "not":
            options = [(self.cost(node.args[0], not positive), ("pass", node.args[0], not positive))]
        elif op in ("and", "or"):
            # AND is NOR2 of the inverted inputs, or NAND2 for its
            # complement; OR is the dual
            a, b = node.args
            direct_input = not positive
            if op == "and":
                direct_kind = "NOR2" if positive else "NAND2"
            else:
                direct_kind = "NAND2" if positive else "NOR2"
            options = [
                (1 + self.cost(a, direct_input) + self.cost(b, direct_input),
                 ("gate", direct_kind, a, b, direct_input)),
                (1 + self.cost(node, not positive), ("inv", node, not positive)),
            ]
        elif op == "xor":
            a, b = node.args
            options = [
                (1 + self.cost(a, positive) + self.cost(b, True), ("gate", "XOR2", a, b, None)),
                (1 + self.cost(node, not positive), ("inv", node, not positive)),
            ]
        else:
            raise ValueError(op)
        best = min(options, key=lambda item: item[0])
        self.memo[key] = best
        return best[0]

    def build(self, node, positive, cells):
        key = (id(node), positive, "net")
        if key in self.memo:
            return self.memo[key]
        self.cost(node, positive)
        choice = self.memo[(id(node), positive)][1]
        if choice[0] == "net":
            net = choice[1]
        elif choice[0] == "pass":
            net = self.build(choice[1], choice[2], cells)
        elif choice[0] == "inv":
            source = self.build(choice[1], choice[2], cells)
            net = f"n{len(cells)}"
            cells.append(("INV", [source], net))
        else:
            kind, a, b, polarity = choice[1], choice[2], choice[3], choice[4]
            if kind == "XOR2":
                first = self.build(a, positive, cells)
                second = self.build(b, True, cells)
            else:
                first = self.build(a, polarity, cells)
                second = self.build(b, polarity, cells)
            net = f"n{len(cells)}"
            cells.append((kind, [first, second], net))
        self.memo[key] = net
        return net


def binarize(expr):
    if expr.op in ("and", "or", "xor") and len(expr.args) > 2:
        middle = len(expr.args) // 2
        left = binarize(Expr(expr.op, expr.args[:middle])) if middle > 1 else binarize(expr.args[0])
        right = binarize(Expr(expr.op, expr.args[middle:])) if len(expr.args) - middle > 1 else binarize(expr.args[-1])
        return Expr(expr.op, [left, right])
    return Expr(expr.op, [binarize(arg) for arg in expr.args], expr.name)


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="base netlist")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="base DEF")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both")
    parser.add_argument("--spare-prefix", required=True)
    parser.add_argument("--spare-cell", action="append", required=True, help="KIND=CELL")
    parser.add_argument("--net-prefix", required=True)
    parser.add_argument("--revision", action="append", default=[],
                        help="instance of a metal revision bit, holding the ties u_tie_high and u_tie_low")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--workdir", required=True, help="folder for the solver's files")
    parser.add_argument("--jobs", type=int, default=1, help="solver sessions side by side")
    parser.add_argument("--solver-rlimit", type=int, required=True, help="solver steps a point")
    parser.add_argument("--guard-s", type=int, default=7200, help="wall time a solver session may take")
    options = parser.parse_args()

    library = read_liberty(options.lib)
    held = {}
    for item in options.hold:
        port, value = item.split("=")
        held[port] = int(value)
    base = Netlist(options.base)
    new = Netlist(options.new)
    base.connect(library)
    new.connect(library)

    # Revision bits
    # A bit whose loads sit on the other tie in the new netlist has them
    # moved in the base first, so that its read register compares equal and
    # needs no spare cell.
    moves, revision_tie_nets = revision_moves(base, new, library, options.revision)
    base_sim = Simulator(base, library, held)
    new_sim = Simulator(new, library, held)

    # Changed points
    base_points = compare_points(base, library)
    new_points = compare_points(new, library)
    missing = sorted(set(new_points) - set(base_points))
    missing = [key for key in missing if not key.startswith("output scan_out")]
    if missing:
        fail(f"{len(missing)} points of the new netlist have no base counterpart, first {missing[:5]}")
    # Points that simulate alike are proved alike, or found to differ, by
    # the solver; simulation alone misses a change under a rare condition
    changed = []
    alike = []
    for key, net in sorted(new_points.items()):
        if base_sim.signature(base_points[key]) != new_sim.signature(net):
            changed.append(key)
        else:
            alike.append(key)
    definitions = []
    emitted = set()
    variables = set()
    queries = []
    for key in alike:
        left = base_sim.smt(base_points[key], "b", definitions, emitted, variables)
        right = new_sim.smt(new_points[key], "n", definitions, emitted, variables)
        queries.append(f"(xor {left} {right})")
    answers = solve(queries, definitions, variables, options.workdir, "points", SOLVER_SESSIONS, options.jobs,
                    options.solver_rlimit, options.guard_s)
    changed += [key for key, answer in zip(alike, answers) if answer == "sat"]
    changed.sort()
    undecided = [key for key, answer in zip(alike, answers) if answer == "unknown"]
    for simulator, name in ((base_sim, "base"), (new_sim, "new")):
        undriven = sorted(simulator.undriven - set(held))
        if undriven:
            fail(f"{name} netlist reads undriven nets, first {undriven[:5]}")
    moved = [move for move in moves if move[5]]
    if not changed and not moved:
        fail("no point of the new netlist differs from the base netlist and no revision bit changed")

    # Signatures of every base net that a patch may read
    spare_prefix = options.spare_prefix
    by_signature = {}
    for net in list(base.driver) + base.inputs:
        instance = base.driver.get(net, (None,))[0]
        if instance is not None and instance.startswith(spare_prefix):
            continue
        if net in held or net in revision_tie_nets:
            continue
        by_signature.setdefault(base_sim.signature(net), []).append(net)

    places = read_placement(options.def_file)
    sizes = read_lef_sizes(options.lef)

    def centre(instance):
        x, y, cell = places[instance]
        width, height = sizes.get(cell, (0.0, 0.0))
        return (x + width / 2, y + height / 2)

    def net_position(net):
        if net in base.driver:
            return centre(base.driver[net][0])
        return None

    spare_cells = dict(item.split("=") for item in options.spare_cell)
    free = {kind: [] for kind in spare_cells}
    for instance, (cell, connections) in base.instances.items():
        if not instance.startswith(spare_prefix):
            continue
        for kind, spare_cell in spare_cells.items():
            if cell == spare_cell:
                free[kind].append(instance)
    for kind in free:
        free[kind].sort()

    tcl_lines = ["# Connections of the functional patch, written by flow/patch_cones.py"]
    report = []
    report.append(f"points compared {len(new_points)}: {len(new_points) - len(alike)} simulate apart, "
                  f"{len(alike)} alike, of which the solver proved {answers.count('unsat')} equal, "
                  f"found {answers.count('sat')} different and left {len(undecided)} undecided")
    for key in changed:
        report.append(f"  changed {key}")
    if undecided:
        report.append(f"  undecided within {options.solver_rlimit} solver steps, taken as unchanged on 256 random "
                      f"patterns and left to the sign-off's equivalence proof: {len(undecided)}")
        units = {}
        for key in undecided:
            unit = ".".join(key.split(" ", 1)[1].split("/")[0].split(".")[:2])
            units[unit] = units.get(unit, 0) + 1
        report.append("    by unit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(units.items())))
        for key in undecided[:10]:
            report.append(f"    {key}")
    report.append(f"revision bits {len(moves)}: {len(moved)} moved to the other tie, "
                  f"{len(moves) - len(moved)} unchanged")
    for bit, base_tie, new_tie, old_net, new_net, loads in moves:
        if not loads:
            report.append(f"  {bit}: {base_tie} in both netlists")
            continue
        report.append(f"  {bit}: {base_tie} in the base, {new_tie} in the new netlist, "
                      f"{len(loads)} load{'s' if len(loads) > 1 else ''} moved from {old_net} to {new_net}")
        for instance, pin in sorted(loads):
            report.append(f"    {instance}/{pin}")
            tcl_lines.append(f"lappend patch(reconnect) [list {{{instance}}} {pin} {{{new_net}}}]")
        tcl_lines.append(f"lappend patch(revision) [list {{{bit}.{base_tie}}} {{{bit}.{new_tie}}}]")
    used = []
    net_count = 0
    for key in changed:
        kind_of_point, pin_path = key.split(" ", 1)
        if kind_of_point == "output":
            fail(f"changed output {pin_path}: only inputs of cells can be patched")
        instance, pin = pin_path.rsplit("/", 1)
        anchor = centre(instance)

        def pick(nets):
            def distance(net):
                position = net_position(net)
                if position is None:
                    return 0.0
                return abs(position[0] - anchor[0]) + abs(position[1] - anchor[1])
            return min(nets, key=lambda net: (distance(net), net))

        covered = {}

        def proved(net, candidates, inverted):
            """The nearest few base nets that simulate like the new net,
            kept where the solver proves them equal (or complementary)."""
            candidates = sorted(candidates, key=lambda item: (distance_to_anchor(item), item))[:4]
            if not candidates:
                return []
            definitions = []
            emitted = set()
            variables = set()
            right = new_sim.smt(net, "n", definitions, emitted, variables)
            if inverted:
                right = f"(not {right})"
            queries = [f"(xor {base_sim.smt(candidate, 'b', definitions, emitted, variables)} {right})"
                       for candidate in candidates]
            answers = solve(queries, definitions, variables, options.workdir, "match", 1, 1,
                            5 * options.solver_rlimit, options.guard_s)
            return [candidate for candidate, answer in zip(candidates, answers) if answer == "unsat"]

        def distance_to_anchor(net):
            position = net_position(net)
            if position is None:
                return 0.0
            return abs(position[0] - anchor[0]) + abs(position[1] - anchor[1])

        def cover(net, depth=0):
            if net in covered:
                return covered[net]
            signature = new_sim.signature(net)
            positive = proved(net, by_signature.get(signature, []), False)
            negative = proved(net, by_signature.get(~signature & MASK, []), True)
            if positive or negative:
                covered[net] = Expr("leaf", name={True: pick(positive) if positive else None,
                                                  False: pick(negative) if negative else None})
                return covered[net]
            if net not in new.driver:
                fail(f"new net {net} of {key} has no match in the base netlist and no driver")
            driver, driver_pin = new.driver[net]
            cell, connections = new.instances[driver]
            info = library.get(cell)
            if info is None or info["kind"] != "comb":
                fail(f"{key} needs {driver} ({cell}), which has no counterpart in the base netlist")
            function = info["functions"][driver_pin]

            def substitute(expr):
                if expr.op == "var":
                    return cover(connections[expr.name], depth + 1)
                return Expr(expr.op, [substitute(arg) for arg in expr.args], expr.name)
            covered[net] = substitute(function)
            return covered[net]

        def conjunction(expr, positive):
            """Literals (pin, polarity) whose AND is the expression, or None."""
            if expr.op == "var":
                return [(expr.name, positive)]
            if expr.op == "not":
                return conjunction(expr.args[0], not positive)
            if (expr.op == "and" and positive) or (expr.op == "or" and not positive):
                literals = []
                for arg in expr.args:
                    part = conjunction(arg, positive)
                    if part is None:
                        return None
                    literals += part
                return literals
            return None

        def terms(net, positive, depth=0):
            """Literals (net, polarity) of the new netlist whose AND is the
            net in that polarity, opened through AND-like gates down to nets
            that the base netlist already has."""
            signature = new_sim.signature(net)
            if depth > 0 and (by_signature.get(signature) or by_signature.get(~signature & MASK)):
                return [(net, positive)]
            if net not in new.driver:
                return [(net, positive)]
            driver, driver_pin = new.driver[net]
            cell, connections = new.instances[driver]
            info = library[cell]
            if info["kind"] != "comb":
                return [(net, positive)]
            literals = conjunction(info["functions"][driver_pin], positive)
            if literals is None:
                return [(net, positive)]
            result = []
            for pin_name, polarity in literals:
                result += terms(connections[pin_name], polarity, depth + 1)
            return result

        def decompose(net, base_net):
            """The new function as the old one ANDed (or ORed) with the terms
            that the old one does not already imply, where that holds."""
            for positive in (True, False):
                literals = terms(net, positive)
                definitions = []
                emitted = set()
                variables = set()
                old = base_sim.smt(base_net, "b", definitions, emitted, variables)
                new_value = new_sim.smt(net, "n", definitions, emitted, variables)
                if not positive:
                    old = f"(not {old})"
                    new_value = f"(not {new_value})"
                literal_text = []
                for literal, polarity in literals:
                    text = new_sim.smt(literal, "n", definitions, emitted, variables)
                    literal_text.append(text if polarity else f"(not {text})")
                queries = [f"(and {new_value} (not {old}))"]
                queries += [f"(and {old} (not {text}))" for text in literal_text]
                answers = solve(queries, definitions, variables, options.workdir, "decompose", 1, 1,
                                5 * options.solver_rlimit, options.guard_s)
                if "unknown" in answers or answers[0] != "unsat":
                    continue
                extra = [literal for literal, answer in zip(literals, answers[1:]) if answer == "sat"]
                old_leaf = Expr("leaf", name={True: base_net, False: None})
                parts = [old_leaf]
                for literal, polarity in extra:
                    part = cover(literal)
                    parts.append(part if polarity == positive else Expr("not", [part]))
                node = Expr("and", parts) if positive else Expr("or", parts)
                report.append(f"  {'AND' if positive else 'OR'} of the base function ({base_net}) and "
                              f"{len(extra)} of {len(literals)} terms that it does not imply")
                return node
            return None

        base_net = base_points[key]
        expression = decompose(new_points[key], base_net)
        if expression is None:
            report.append("  no decomposition against the base function: the whole cone is covered")
            expression = cover(new_points[key])
        expression = binarize(expression)
        mapper = Mapper(None)
        cells = []
        output = mapper.build(expression, True, cells)
        report.append(f"{key}: {len(cells)} gates, each on the free spare cell of its kind nearest to the "
                      f"mean place of its sources and the changed register")
        if not cells:
            report.append(f"  reconnect to base net {output}")
            tcl_lines.append(f"lappend patch(reconnect) [list {{{instance}}} {pin} {{{output}}}]")
            continue

        # Spare cells, nearest first to the sources and the sink of each gate
        names = {}
        for index, (kind, inputs, net) in enumerate(cells):
            names[net] = f"{options.net_prefix}{net_count}"
            net_count += 1
        positions = {}
        chosen = {}
        for index, (kind, inputs, net) in enumerate(cells):
            points = []
            for source in inputs:
                if source in positions:
                    points.append(positions[source])
                elif net_position(source) is not None:
                    points.append(net_position(source))
            points.append(anchor)
            target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            if not free.get(kind):
                fail(f"no free spare cell of kind {kind}")
            spare = min(free[kind], key=lambda name: (abs(centre(name)[0] - target[0]) + abs(centre(name)[1] - target[1]), name))
            free[kind].remove(spare)
            chosen[net] = spare
            positions[net] = centre(spare)
        for index, (kind, inputs, net) in enumerate(cells):
            spare = chosen[net]
            cell = base.instances[spare][0]
            input_pins = [pin_name for pin_name in sorted(library[cell]["inputs"])]
            if len(input_pins) != len(inputs):
                fail(f"{cell} has {len(input_pins)} inputs, the gate needs {len(inputs)}")
            output_pin = sorted(library[cell]["outputs"])[0]
            sources = [names.get(source, source) for source in inputs]
            connections = " ".join(f"{pin_name} {{{source}}}" for pin_name, source in zip(input_pins, sources))
            tcl_lines.append(f"lappend patch(cells) [list {{{spare}}} {{{connections}}} {output_pin} {{{names[net]}}}]")
            x, y = centre(spare)
            distances = []
            for source in inputs:
                if source in chosen:
                    sx, sy = centre(chosen[source])
                    label = names[source]
                else:
                    sx, sy = net_position(source) or (x, y)
                    label = source
                distances.append(f"{label} {abs(sx - x) + abs(sy - y):.1f} um")
            sink_names = [chosen[n] for (k, ins, n) in cells if net in ins]
            sinks = [centre(name) for name in sink_names] or [anchor]
            sink_distance = min(abs(sx - x) + abs(sy - y) for sx, sy in sinks)
            used.append(spare)
            report.append(f"  {spare} ({kind}) at ({x:.2f}, {y:.2f}): {names[net]} = {kind}("
                          + ", ".join(sources) + f"); inputs from " + ", ".join(distances)
                          + f"; output {sink_distance:.1f} um from its load")
        tcl_lines.append(f"lappend patch(reconnect) [list {{{instance}}} {pin} {{{names[output]}}}]")
        report.append(f"  {instance}/{pin} at ({anchor[0]:.2f}, {anchor[1]:.2f}) reconnected to {names[output]}")

    report.append(f"spare cells used {len(used)}")
    for kind in sorted(free):
        report.append(f"  {kind} free {len(free[kind])}")
    with open(options.tcl, "w") as handle:
        handle.write("\n".join(tcl_lines) + "\n")
    with open(options.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
