import argparse
import fnmatch
import gzip
import hashlib
import itertools
import math
import os
import re
import subprocess
import sys
import tempfile
import time

WIDTH = 256
MASK = (1 << WIDTH) - 1
SOLVER_SESSIONS = 24
IMPLIED_MIN_ONES = 8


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
                    cell = {"outputs": {}, "inputs": set(), "clocks": set(), "kind": "comb", "functions": {}}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r"(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", stripped)
                    if match and pin is None:
                        pin = {"name": match.group(2), "direction": None, "function": None, "clock": False}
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
                        if re.match(r"clock\s*:\s*true", stripped):
                            pin["clock"] = True
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    if pin["direction"] == "output":
                        cell["outputs"][pin["name"]] = pin["function"]
                    elif pin["direction"] == "input":
                        cell["inputs"].add(pin["name"])
                        if pin["clock"]:
                            cell["clocks"].add(pin["name"])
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

    def __init__(self, netlist, library, held, pattern=random_value):
        self.netlist = netlist
        self.library = library
        self.held = held
        self.pattern = pattern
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
        value = self.pattern(key)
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
                self.values[current] = self.pattern(f"port/{current}")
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


def solve(queries, definitions, variables, workdir, label, sessions, jobs, rlimit, guard_s, alone=False):
    """Runs the assertions in solver sessions, at most jobs of them side by
    side, and returns for each sat, unsat or unknown. With alone, every
    query gets a session of its own."""
    # The split into sessions must not follow jobs: a session carries its
    # solver state from one query to the next, so another split can change
    # which queries the step limit leaves undecided.
    if alone:
        sessions = len(queries)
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
            # A query alone is solved without push and pop, so that the
            # solver simplifies the whole cone first, which settles most of
            # the points that a shared session leaves undecided.
            if alone:
                handle.write(f"(assert {queries[chunk[0]]})\n(check-sat)\n")
            else:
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


def solve_model(query, definitions, variables, workdir, label, rlimit, guard_s):
    """Values of the variables in one assignment that satisfies the query,
    or None."""
    path = os.path.abspath(f"{workdir}/{label}.smt2")
    names = sorted(variables)
    with open(path, "w") as handle:
        handle.write(f"(set-option :rlimit {rlimit})\n")
        for key in names:
            handle.write(f"(declare-const |{key}| Bool)\n")
        handle.write("\n".join(definitions) + "\n")
        handle.write(f"(assert {query})\n(check-sat)\n")
        handle.write(f"(get-value ({' '.join(f'|{key}|' for key in names)}))\n")
    try:
        result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True, timeout=guard_s)
    except subprocess.TimeoutExpired:
        fail(f"solver session {path} still ran after the guard of {guard_s} s")
    words = result.stdout.split(None, 1)
    if not words or words[0] != "sat":
        return None
    values = dict(re.findall(r"\(\|([^|]+)\| (true|false)\)", result.stdout))
    if set(values) != set(names):
        fail(f"solver session {path} gave values of {len(values)} of {len(names)} variables")
    return {key: value == "true" for key, value in values.items()}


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
        self.gates = {}
        self.inverse = {}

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
            net = self.gate("INV", [self.build(choice[1], choice[2], cells)], cells)
        else:
            kind, a, b, polarity = choice[1], choice[2], choice[3], choice[4]
            if kind == "XOR2":
                first = self.build(a, positive, cells)
                second = self.build(b, True, cells)
            else:
                first = self.build(a, polarity, cells)
                second = self.build(b, polarity, cells)
            net = self.gate(kind, [first, second], cells)
        self.memo[key] = net
        return net

    def gate(self, kind, inputs, cells):
        """One cell for each kind and set of inputs, so that a function
        that the cover reaches along several paths is built once."""
        key = (kind, tuple(sorted(inputs)))
        if key not in self.gates:
            if kind == "INV" and inputs[0] in self.inverse:
                return self.inverse[inputs[0]]
            net = f"n{len(cells)}"
            cells.append((kind, list(inputs), net))
            self.gates[key] = net
            if kind == "INV":
                self.inverse[net] = inputs[0]
        return self.gates[key]


def binarize(expr):
    if expr.op in ("and", "or", "xor") and len(expr.args) > 2:
        middle = len(expr.args) // 2
        left = binarize(Expr(expr.op, expr.args[:middle])) if middle > 1 else binarize(expr.args[0])
        right = binarize(Expr(expr.op, expr.args[middle:])) if len(expr.args) - middle > 1 else binarize(expr.args[-1])
        return Expr(expr.op, [left, right])
    return Expr(expr.op, [binarize(arg) for arg in expr.args], expr.name)


# NETLIST EDITS
# The patch is entered into the base model as it will stand in the layout,
# so that every later comparison sees the spare cells' real connections.

def connect_pin(netlist, instance, pin, net, library):
    cell, connections = netlist.instances[instance]
    old = connections.get(pin)
    output = pin in library[cell]["outputs"]
    if old is not None:
        if output:
            netlist.driver.pop(old, None)
        else:
            netlist.loads[old] = [item for item in netlist.loads.get(old, []) if item != (instance, pin)]
    connections[pin] = net
    if output:
        if net in netlist.driver:
            fail(f"net {net} would get a second driver at {instance}/{pin}")
        netlist.driver[net] = (instance, pin)
    else:
        netlist.loads.setdefault(net, []).append((instance, pin))


def rename_instance(netlist, old, new_name):
    netlist.instances[new_name] = netlist.instances.pop(old)
    for net, (instance, pin) in list(netlist.driver.items()):
        if instance == old:
            netlist.driver[net] = (new_name, pin)
    for net in netlist.instances[new_name][1].values():
        if net in netlist.loads:
            netlist.loads[net] = [(new_name if instance == old else instance, pin)
                                  for instance, pin in netlist.loads[net]]


def clock_root(netlist, library, net):
    """The port that a clock net comes from, through buffers, inverters
    and clock gates."""
    for _ in range(64):
        if net in netlist.inputs:
            return net
        if net not in netlist.driver:
            return None
        instance, _ = netlist.driver[net]
        cell, connections = netlist.instances[instance]
        info = library.get(cell)
        if info is None:
            return None
        if info["kind"] == "clock_gate":
            net = connections.get(sorted(info["clocks"])[0]) if info["clocks"] else None
        elif info["kind"] == "comb" and len(info["inputs"]) == 1:
            net = connections.get(next(iter(info["inputs"])))
        else:
            return None
    return None


# SPARE CELLS

def spare_cluster(name, prefix):
    match = re.match(re.escape(prefix) + r"(c\d+)_", name)
    return f"{prefix}{match.group(1)}" if match else None


def free_spares(netlist, library, prefix):
    """Spare cells whose every input but the clock is on their own cluster's
    tie net and whose outputs have no load, and the others counted by cell."""
    free = set()
    left_out = {}
    for instance, (cell, connections) in netlist.instances.items():
        if not instance.startswith(prefix):
            continue
        info = library.get(cell)
        if info is None:
            fail(f"spare cell {instance} ({cell}) is in no Liberty file")
        functions = list(info["functions"].values())
        if info["kind"] == "comb" and functions and all(f is not None and f.op == "const" for f in functions):
            continue
        cluster = spare_cluster(instance, prefix)
        tie = f"{cluster}_low" if cluster else None
        inputs_tied = all(connections.get(pin) == tie for pin in info["inputs"] - info["clocks"])
        outputs_open = all(connections.get(pin) is None
                           or (not netlist.loads.get(connections[pin])
                               and connections[pin] not in netlist.outputs
                               and connections[pin] not in netlist.assigns.values())
                           for pin in info["outputs"])
        if inputs_tied and outputs_open:
            free.add(instance)
        else:
            left_out[cell] = left_out.get(cell, 0) + 1
    return free, left_out


def read_binding(path):
    """(pattern, spare flop, line) of each binding line."""
    bindings = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()
            if len(words) != 2:
                fail(f"{path}:{number}: a binding is NEW_REGISTER SPARE_FLOP, found: {text}")
            bindings.append((words[0], words[1], number))
    return bindings


CARRIED = []
CARRIED_SPARES = set()


def bind_registers(base, new, library, binding_path, free, spare_flop_cell, prefix):
    """Gives each new register of the new netlist the name of its bound
    spare flop, so that both share one state variable, and returns
    (register, spare, output pin, new-netlist output net)."""
    base_names = set(base.instances)
    new_registers = sorted(instance for instance, (cell, _) in new.instances.items()
                           if library.get(cell, {}).get("kind") in ("flop", "latch", "clock_gate")
                           and instance not in base_names)
    if not new_registers:
        return []
    if not binding_path or not os.path.exists(binding_path):
        fail(f"new registers {new_registers[:5]} need a spare flop each, and the binding file "
             f"{binding_path or '(none)'} does not exist")
    bindings = read_binding(binding_path)
    chosen = {}
    for pattern, spare, number in bindings:
        matches = [name for name in new_registers if name == pattern or fnmatch.fnmatchcase(name, pattern)]
        if len(matches) != 1:
            fail(f"{binding_path}:{number}: {pattern} matches {len(matches)} new registers, "
                 f"it must match exactly one (new registers: {new_registers[:5]})")
        if matches[0] in chosen:
            fail(f"{binding_path}:{number}: {matches[0]} is bound twice")
        chosen[matches[0]] = (spare, number)
    unbound = [name for name in new_registers if name not in chosen]
    if unbound:
        fail(f"new registers without a binding in {binding_path}: {unbound}")
    spares = [spare for spare, _ in chosen.values()]
    if len(set(spares)) != len(spares):
        fail(f"{binding_path} binds one spare flop to two registers")

    bound = []
    for register in new_registers:
        spare, number = chosen[register]
        cell, connections = new.instances[register]
        if library[cell]["kind"] != "flop":
            fail(f"new {library[cell]['kind']} {register} ({cell}): only registers can be bound to spare flops")
        if spare not in base.instances:
            fail(f"{binding_path}:{number}: spare flop {spare} is not in the base netlist")
        spare_cell, spare_connections = base.instances[spare]
        if spare_cell != spare_flop_cell:
            fail(f"{binding_path}:{number}: {spare} is a {spare_cell}, not a spare {spare_flop_cell}")
        spare_info = library[spare_cell]
        # A patch on a patched layout finds the flop already carrying the
        # register from the earlier patch: its D off the tie and its output
        # in use. The binding then stands as it is.
        cluster = spare_cluster(spare, prefix)
        carried = spare_connections.get("D") not in (None, f"{cluster}_low") and any(
            base.loads.get(spare_connections.get(pin)) for pin in spare_info["outputs"])
        if spare not in free and not carried:
            fail(f"{binding_path}:{number}: spare flop {spare} is not free (an input is off its "
                 f"cluster's tie net or its output has a load)")
        if carried:
            CARRIED.append(f"{spare} carries {register} from an earlier patch (line {number} of {binding_path})")
            CARRIED_SPARES.add(spare)
        new_info = library[cell]
        for pin in new_info["inputs"] - new_info["clocks"]:
            if pin not in spare_info["inputs"]:
                fail(f"{register} ({cell}) uses pin {pin}, which {spare} ({spare_cell}) lacks")
        outputs = [pin for pin in new_info["outputs"] if connections.get(pin)]
        if len(outputs) != 1 or outputs[0] not in spare_info["outputs"]:
            fail(f"{register} ({cell}) drives {outputs}, which {spare} ({spare_cell}) cannot take in place")
        new_clock = clock_root(new, library, connections.get(sorted(new_info["clocks"])[0]))
        base_clock = clock_root(base, library, spare_connections.get(sorted(spare_info["clocks"])[0]))
        if new_clock is None or new_clock != base_clock:
            fail(f"{spare} is clocked from {base_clock}, the new register {register} from {new_clock}")
        rename_instance(new, register, spare)
        bound.append((register, spare, outputs[0], connections[outputs[0]], number))
    return bound


# INSERTION
# A change that reaches many points through one new register input is
# entered where that input joins the base logic: a base net B whose loads
# move to a spare gate of B and the register, so that the points behind B
# compare equal without a patch of their own.

def cofactor_constant(function, pins, value):
    """The constant that the function takes with every pin in pins at
    value, or None."""
    others = sorted(input_names(function) - set(pins))
    results = set()
    for bits in itertools.product((0, MASK), repeat=len(others)):
        values = dict(zip(others, bits))
        values.update({pin: MASK if value else 0 for pin in pins})
        results.add(evaluate(function, values))
        if len(results) > 1:
            return None
    return int(results.pop() != 0)


class InsertionNode:
    """Net to be forced to a value while the hold literal is true, with the
    alternatives that force it through the inputs of its driver or through
    its loads."""

    def __init__(self, net, value, how):
        self.net = net
        self.value = value
        self.how = how
        self.inputs = []
        self.loads = None


def insertion_tree(base, library, net, value, how, depth, nets, blocked, prefix):
    node = InsertionNode(net, value, how)
    nets.add(net)
    if depth >= 4:
        return node
    # Driver's inputs: an input of no other load that alone forces the net
    if net in base.driver:
        instance, pin = base.driver[net]
        cell, connections = base.instances[instance]
        info = library.get(cell)
        if info and info["kind"] == "comb" and not instance.startswith(prefix):
            function = info["functions"][pin]
            for input_pin in sorted(input_names(function)):
                source = connections.get(input_pin)
                if source is None or source in blocked or len(base.loads.get(source, [])) != 1:
                    continue
                for input_value in (0, 1):
                    if cofactor_constant(function, [input_pin], input_value) == value:
                        node.inputs.append(insertion_tree(base, library, source, input_value,
                                                          f"input {input_pin} of {instance}", depth + 1,
                                                          nets, blocked, prefix))
    # Loads: every load a gate that the forced net alone forces
    loads = base.loads.get(net, [])
    forward = []
    by_instance = {}
    for instance, pin in loads:
        by_instance.setdefault(instance, []).append(pin)
    for instance, pins in sorted(by_instance.items()):
        cell, connections = base.instances[instance]
        info = library.get(cell)
        if not info or info["kind"] != "comb" or len(info["outputs"]) != 1 or instance.startswith(prefix):
            forward = None
            break
        output_pin = next(iter(info["outputs"]))
        output = connections.get(output_pin)
        forced = cofactor_constant(info["functions"][output_pin], pins, value)
        if forced is None or output is None or output in blocked:
            forward = None
            break
        forward.append(insertion_tree(base, library, output, forced, f"output of {instance}", depth + 1,
                                      nets, blocked, prefix))
    if forward:
        node.loads = forward
    return node


def best_plan(node, admissible, slack):
    """The plan ((net, value, how), ...) of most slack, then fewest gates,
    under a node, or None."""
    options = []
    if admissible(node.net):
        options.append(((node.net, node.value, node.how),))
    for child in node.inputs:
        plan = best_plan(child, admissible, slack)
        if plan:
            options.append(plan)
    if node.loads:
        parts = [best_plan(child, admissible, slack) for child in node.loads]
        if all(parts):
            options.append(tuple(item for part in parts for item in part))
    if not options:
        return None
    return max(options, key=lambda plan: (min(slack.get(net, -1e9) for net, _, _ in plan), -len(plan)))


def read_net_layers(path, lef_vias):
    """Layers of the wiring of every net in a DEF, each via by the layers of
    its definition in the DEF or the tech LEF."""
    found = {}
    via_layers = dict(lef_vias)
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("VIAS "):
                section = "vias"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            words = line.split()
            if not words:
                continue
            if section == "vias" and words[0] == "-" and "LAYERS" in words:
                at = words.index("LAYERS")
                via_layers[words[1]] = set(words[at + 1:at + 4])
                continue
            if section != "nets":
                continue
            if words[0] == "-":
                name = clean(words[1]).replace("\\", "")
                current = name
                found[current] = set()
            if current is not None:
                for index, word in enumerate(words[1:], 1):
                    previous = words[index - 1]
                    if previous in ("ROUTED", "NEW", "FIXED", "COVER"):
                        found[current].add(word)
                    elif previous == ")" and word not in ("(", "RECT", "NEW", ";", "MASK", "+") \
                            and not re.match(r"-?\d", word):
                        if word not in via_layers:
                            fail(f"{path}: via {word} of net {current} is defined neither in the DEF nor in the LEF")
                        found[current] |= via_layers[word]
            if line.rstrip().endswith(";"):
                current = None
    return found


def read_lef_layers(paths):
    """Routing and cut layers in the order of the tech LEF, and the layers
    of each via that it defines."""
    order = []
    vias = {}
    for path in paths:
        via = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) == 2 and via is None:
                    if words[1] not in order:
                        order.append(words[1])
                elif words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                    vias[via] = set()
                elif words[0] == "END" and via is not None and len(words) > 1 and words[1] == via:
                    via = None
                elif via is not None and words[0] == "LAYER" and len(words) >= 2:
                    vias[via].add(words[1].rstrip(";"))
    return order, vias


def run_slack_step(command, def_file, spef, sdc, nets, workdir):
    """Worst setup slack through each net's driver in the base, from the
    router's timing session, or fails."""
    nets_file = os.path.abspath(f"{workdir}/slack_nets.txt")
    out_file = os.path.abspath(f"{workdir}/slack.txt")
    log_file = os.path.abspath(f"{workdir}/slack.log")
    with open(nets_file, "w") as handle:
        handle.write("\n".join(sorted(nets)) + "\n")
    if os.path.exists(out_file):
        os.remove(out_file)
    environment = dict(os.environ, PATCH_SLACK_DEF=os.path.abspath(def_file), PATCH_SLACK_SPEF=os.path.abspath(spef),
                       PATCH_SLACK_SDC=os.path.abspath(sdc), PATCH_SLACK_NETS=nets_file, PATCH_SLACK_OUT=out_file)
    with open(log_file, "w") as log:
        status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT, env=environment).returncode
    if status != 0 or not os.path.exists(out_file):
        fail(f"the slack step exited with {status} and wrote no {out_file}; see {log_file}")
    slack = {}
    with open(out_file) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2:
                fail(f"{out_file}: unparsed line: {line.strip()}")
            value = words[1].lower()
            slack[words[0]] = 1e9 if value in ("inf", "1e+30", "infinity") else float(value)
    missing = sorted(set(nets) - set(slack))
    if missing:
        fail(f"the slack step gave no slack for {len(missing)} nets, first {missing[:5]}")
    return slack


# COMPARISON

UNIT_ALIASES = {}


def unit_of(key):
    """Unit of a point: the first two levels of its instance's hierarchy,
    a bound spare flop counted as its register."""
    kind, path = key.split(" ", 1)
    if kind == "output":
        return "ports"
    instance = path.rsplit("/", 1)[0]
    instance = UNIT_ALIASES.get(instance, instance)
    levels = instance.split(".")[:-1][:2]
    return ".".join(levels) if levels else "top"


def compare(base_sim, new_sim, base_points, new_points, keys, options, label, strict_units):
    """Changed and undecided points among keys. Undecided points of the
    strict units get a second run with the higher step limit."""
    changed = []
    alike = []
    for key in keys:
        if base_sim.signature(base_points[key]) != new_sim.signature(new_points[key]):
            changed.append(key)
        else:
            alike.append(key)

    def run(items, tag, rlimit, alone=False):
        definitions = []
        emitted = set()
        variables = set()
        queries = []
        for key in items:
            left = base_sim.smt(base_points[key], "b", definitions, emitted, variables)
            right = new_sim.smt(new_points[key], "n", definitions, emitted, variables)
            queries.append(f"(xor {left} {right})")
        if not queries:
            return {}
        answers = solve(queries, definitions, variables, options.workdir, tag, SOLVER_SESSIONS, options.jobs,
                        rlimit, options.guard_s, alone)
        return dict(zip(items, answers))

    answers = run(alike, label, options.solver_rlimit)
    retried = [key for key in alike if answers[key] == "unknown"
               and any(unit_of(key) == unit or unit_of(key).startswith(unit + ".") for unit in strict_units)]
    if retried:
        answers.update(run(retried, f"{label}_retry", options.strict_rlimit, alone=True))
    changed += [key for key in alike if answers[key] == "sat"]
    proved = [key for key in alike if answers[key] == "unsat"]
    undecided = [key for key in alike if answers[key] == "unknown"]
    return sorted(changed), proved, undecided, len(keys) - len(alike), retried


def by_unit(keys):
    units = {}
    for key in keys:
        units[unit_of(key)] = units.get(unit_of(key), 0) + 1
    return ", ".join(f"{unit} {count}" for unit, count in sorted(units.items())) or "none"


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
    parser.add_argument("--binding", help="NEW_REGISTER SPARE_FLOP lines")
    parser.add_argument("--held-from", default="V4", help="lowest layer that the patch may not change")
    parser.add_argument("--slack-command", help="router command of the slack step")
    parser.add_argument("--slack-spef", help="parasitics of the base for the slack step")
    parser.add_argument("--slack-sdc", help="constraints of the base for the slack step")
    parser.add_argument("--repeat-um", type=float, required=True,
                        help="driver to load distance above which a new net gets repeaters")
    parser.add_argument("--max-changed", type=int, required=True,
                        help="changed points that may remain for the mapping after the insertion")
    parser.add_argument("--strict-unit", action="append", default=[],
                        help="unit in which no point may stay undecided")
    parser.add_argument("--strict-rlimit", type=int, required=True, help="solver steps a point of a strict unit")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--workdir", required=True, help="folder for the solver's files")
    parser.add_argument("--jobs", type=int, default=1, help="solver sessions side by side")
    parser.add_argument("--solver-rlimit", type=int, required=True, help="solver steps a point")
    parser.add_argument("--guard-s", type=int, default=7200, help="wall time a solver session may take")
    options = parser.parse_args()

    spare_prefix = options.spare_prefix
    library = read_liberty(options.lib)
    held = {}
    for item in options.hold:
        port, value = item.split("=")
        held[port] = int(value)
    base = Netlist(options.base)
    new = Netlist(options.new)
    base.connect(library)
    new.connect(library)
    spare_cells = dict(item.split("=") for item in options.spare_cell)
    for kind in ("INV", "NAND2", "NOR2", "BUF", "SDFH"):
        if kind not in spare_cells:
            fail(f"spare kind {kind} is not given (--spare-cell {kind}=CELL)")
    report = []

    def note(line):
        report.append(line)
        print(line, flush=True)
    tcl_lines = ["# Connections of the functional patch, written by flow/patch_cones.py"]
    net_count = 0

    # A patched base already holds nets of this prefix from the earlier
    # patch, which a new net must not join.
    def new_net():
        nonlocal net_count
        while True:
            net_count += 1
            name = f"{options.net_prefix}{net_count - 1}"
            if name not in base.driver and name not in base.loads:
                return name

    # Revision bits
    # A bit whose loads sit on the other tie in the new netlist has them
    # moved in the base first, so that its read register compares equal and
    # needs no spare cell.
    moves, revision_tie_nets = revision_moves(base, new, library, options.revision)

    # Free spare cells
    free, left_out = free_spares(base, library, spare_prefix)
    free_by_kind = {kind: sorted(name for name in free if base.instances[name][0] == cell)
                    for kind, cell in spare_cells.items()}
    note(f"spare cells free {len(free)}; left out, with an input off the cluster's tie or an output in use: "
         + (", ".join(f"{cell} {count}" for cell, count in sorted(left_out.items())) or "none"))

    # Bound registers
    bound = bind_registers(base, new, library, options.binding, free, spare_cells["SDFH"], spare_prefix)
    for line in CARRIED:
        note(f"  {line}")
    bound_nets = {}
    for register, spare, pin, new_output, number in bound:
        if spare in CARRIED_SPARES:
            output = base.instances[spare][1][pin]
        else:
            output = new_net()
            connect_pin(base, spare, pin, output, library)
            free.discard(spare)
            free_by_kind["SDFH"].remove(spare)
        bound_nets[spare] = (pin, output, new_output)
        UNIT_ALIASES[spare] = register
    base_sim = Simulator(base, library, held)
    new_sim = Simulator(new, library, held)

    # Compare points
    base_points = compare_points(base, library)
    new_points = compare_points(new, library)
    missing = sorted(set(new_points) - set(base_points))
    missing = [key for key in missing if not key.startswith("output scan_out")]
    if missing:
        fail(f"{len(missing)} points of the new netlist have no base counterpart, first {missing[:5]}")
    keys = sorted(new_points)
    before = [key for key in keys if base_sim.signature(base_points[key]) != new_sim.signature(new_points[key])]
    note(f"points compared {len(keys)}")
    note(f"  with the binding alone, {len(before)} simulate apart, by unit: {by_unit(before)}")

    # Base nets that a patch may read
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

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    clock_nets = set()
    for instance, (cell, connections) in base.instances.items():
        for pin in library.get(cell, {}).get("clocks", ()):
            if connections.get(pin):
                clock_nets.add(connections[pin])
    blocked = set(held) | revision_tie_nets | clock_nets | set(base.outputs) | set(base.assigns) \
        | set(base.assigns.values())

    def readable(net):
        instance = base.driver.get(net, (None,))[0]
        if instance is not None and instance.startswith(spare_prefix) and instance not in bound_nets:
            return False
        return net not in blocked

    # A base net that loses a pin loses its wiring and is routed again
    # below the held layers, so no such net may use them now.
    lef_order, lef_vias = read_lef_layers(options.lef[:1])
    if options.held_from not in lef_order:
        fail(f"held layer {options.held_from} is not a layer of {options.lef[0]}")
    held_layers = set(lef_order[lef_order.index(options.held_from):])
    layers = read_net_layers(options.def_file, lef_vias)

    def on_held_layers(net):
        return bool(layers.get(net, set()) & held_layers)

    # INSERTION
    cells = []          # (spare, kind, [(pin, net)], output pin, output net, role)
    reconnects = []     # (instance, pin, net)
    insertions = []
    used = set()

    def take_spare(kind, target):
        if not free_by_kind.get(kind):
            fail(f"no free spare cell of kind {kind}")
        spare = min(free_by_kind[kind], key=lambda name: (distance(centre(name), target), name))
        free_by_kind[kind].remove(spare)
        used.add(spare)
        return spare

    def place_cells(mapped, names, target_of, role):
        """Spare cells for mapped gates, each nearest to its target."""
        chosen = {}
        for kind, inputs, net in mapped:
            chosen[net] = take_spare(kind, target_of(kind, inputs, net, chosen))
        for kind, inputs, net in mapped:
            spare = chosen[net]
            cell = base.instances[spare][0]
            input_pins = sorted(library[cell]["inputs"] - library[cell]["clocks"])
            if len(input_pins) != len(inputs):
                fail(f"{cell} has {len(input_pins)} inputs, the gate needs {len(inputs)}")
            output_pin = sorted(library[cell]["outputs"])[0]
            cells.append([spare, kind, [[pin, names.get(source, source)] for pin, source in zip(input_pins, inputs)],
                          output_pin, names[net], role])
        return chosen

    # New nets behind each bound register that equal a base net held at a
    # constant while the register's state is 1 (B & ~H, B | H and their
    # complements). The search stops at each such net.
    groups = []
    base_signature = {}
    # With nothing apart, as when the bound register already carries its
    # function from an earlier patch, there is nothing to insert.
    if bound_nets and before:
        for net in list(base.driver) + base.inputs:
            if readable(net) and base.driver.get(net, (None,))[0] not in bound_nets:
                base_signature[net] = base_sim.signature(net)

    # Only nets that feed a point still apart may take an insertion. A bound
    # register that an earlier patch already gated in feeds none, while
    # another change of the same patch is mapped on its own.
    apart_cone = set()
    stack = [new_points[key] for key in before]
    while stack:
        net = stack.pop()
        if net in apart_cone:
            continue
        apart_cone.add(net)
        instance, _ = new.driver.get(net, (None, None))
        if instance is None:
            continue
        cell, connections = new.instances[instance]
        if library.get(cell, {}).get("kind") != "comb":
            continue
        stack.extend(input_net for pin, input_net in connections.items()
                     if input_net is not None and pin not in library[cell]["outputs"])
    for spare, (_, base_output, new_output) in sorted(bound_nets.items()):
        register_value = new_sim.signature(new_output)
        if new_sim.cut_key(spare, new.driver[new_output][1])[1]:
            register_value = ~register_value & MASK
        open_mask = ~register_value & MASK
        masked = {}
        for net, value in base_signature.items():
            masked.setdefault(value & open_mask, []).append((net, True))
            masked.setdefault(~value & open_mask, []).append((net, False))
        seen = {new_output}
        queue = [new_output]
        while queue:
            net = queue.pop(0)
            for instance, pin in sorted(new.loads.get(net, [])):
                cell, connections = new.instances[instance]
                info = library[cell]
                if info["kind"] != "comb":
                    continue
                for output_pin in sorted(info["outputs"]):
                    output = connections.get(output_pin)
                    if output is None or output in seen:
                        continue
                    seen.add(output)
                    value = new_sim.signature(output)
                    open_part = value & open_mask
                    matches = []
                    if output in apart_cone and value & register_value in (0, register_value) \
                            and open_part not in (0, open_mask):
                        matches = masked.get(open_part, [])
                    if not matches:
                        queue.append(output)
                        continue
                    forced = 0 if value & register_value == 0 else 1
                    groups.append((output, spare, forced, matches))

    # Alternatives of each group, then the slack and wiring of every net in them
    trees = []
    tree_nets = set()
    for output, spare, forced, matches in groups:
        roots = []
        for net, positive in sorted(matches):
            value = forced if positive else 1 - forced
            roots.append(insertion_tree(base, library, net, value, "matched", 0, tree_nets, blocked, spare_prefix))
        trees.append(roots)
    slack = {}
    if tree_nets:
        if not options.slack_command or not options.slack_spef or not options.slack_sdc:
            fail("the insertion needs --slack-command, --slack-spef and --slack-sdc")
        slack = run_slack_step(options.slack_command, options.def_file, options.slack_spef, options.slack_sdc,
                               tree_nets, options.workdir)

    def admissible(net):
        return readable(net) and not on_held_layers(net)

    chosen_plans = {}
    note(f"insertion: {len(groups)} new nets of the bound registers match base nets gated by them, "
         f"{len(tree_nets)} base nets among their alternatives")
    for (output, spare, forced, matches), roots in zip(groups, trees):
        plans = [plan for plan in (best_plan(root, admissible, slack) for root in roots) if plan]
        excluded = sorted(net for net in tree_nets & {root.net for root in roots} if not admissible(net))
        note(f"  group {output}: {len(roots)} matched base nets, {len(excluded)} of them on held layers "
             f"or not readable ({', '.join(excluded) or 'none'})")
        if not plans:
            fail(f"insertion group {output}: every candidate lies on the held layers ({options.held_from} and "
                 f"above) or cannot be moved, so the points behind it would each need a patch")
        plan = max(plans, key=lambda item: (min(slack[net] for net, _, _ in item), -len(item)))
        for net, value, how in plan:
            key = (net, spare)
            if key in chosen_plans and chosen_plans[key][0] != value:
                fail(f"insertion on {net}: two groups force it to different values")
            chosen_plans[key] = (value, how, output)

    # Each insertion is two spare cells of one cluster near the base net's
    # driver and loads, since they lie on the base net's paths: NAND2 and
    # INV with the register's inverted state, or INV and NOR2 with its true
    # state. A cluster holds one of each gate and two INV, so the two forms
    # let it take two insertions. The missing polarity of the state comes
    # from one spare INV.
    cluster_members = {}
    for name in base.instances:
        if name.startswith(spare_prefix) and name in places:
            cluster_members.setdefault(spare_cluster(name, spare_prefix), []).append(centre(name))
    cluster_centre = {cluster: (sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members))
                      for cluster, members in cluster_members.items()}

    def best_cluster(needed, points):
        clusters = {}
        for kind in needed:
            for name in free_by_kind.get(kind, []):
                clusters.setdefault(spare_cluster(name, spare_prefix), {}).setdefault(kind, []).append(name)
        best = None
        for cluster, kinds in sorted(clusters.items()):
            if any(len(kinds.get(kind, [])) < count for kind, count in needed.items()):
                continue
            cost = sum(distance(cluster_centre[cluster], point) for point in points)
            if best is None or cost < best[0]:
                best = (cost, cluster, kinds)
        return best

    state_nets = {}
    for spare, (pin, base_output, _) in bound_nets.items():
        state_nets[spare] = {not base_sim.cut_key(spare, pin)[1]: base_output}

    # The gates of the least slack take the nearest spare cells
    for (net, spare), (value, how, output) in sorted(chosen_plans.items(),
                                                     key=lambda item: (slack[item[0][0]], item[0])):
        loads = sorted(base.loads.get(net, []))
        anchor = (sum(centre(instance)[0] for instance, _ in loads) / len(loads),
                  sum(centre(instance)[1] for instance, _ in loads) / len(loads))
        points = [anchor] + ([net_position(net)] if net_position(net) else [])
        # Forms as cells (kind, inputs, local net) and the state polarity
        # they read. Held at 0 the net becomes B & ~H, held at 1 B | H. The
        # base net takes the second input pin, the faster one of the spares.
        if value == 0:
            forms = [([("NAND2", ["inverted", net], "gate"), ("INV", ["gate"], "out")], False),
                     ([("INV", [net], "gate"), ("NOR2", ["state", "gate"], "out")], True)]
        else:
            forms = [([("INV", [net], "gate"), ("NAND2", ["inverted", "gate"], "out")], False),
                     ([("NOR2", ["state", net], "gate"), ("INV", ["gate"], "out")], True)]
        choices = []
        for form, polarity in forms:
            needed = {}
            for kind, _, _ in form:
                needed[kind] = needed.get(kind, 0) + 1
            found = best_cluster(needed, points)
            if found:
                extra = 0 if polarity in state_nets[spare] else 1
                choices.append((found[0], extra, form, polarity, found))
        if not choices:
            fail(f"no spare cluster holds the cells of an insertion on {net}")
        _, _, form, polarity, (_, cluster, kinds) = min(choices, key=lambda item: (item[0], item[1]))
        names = {"gate": new_net(), "out": new_net()}
        chosen = {}
        for kind, inputs, local in form:
            chosen[local] = sorted(kinds[kind])[0]
            kinds[kind].remove(chosen[local])
            free_by_kind[kind].remove(chosen[local])
            used.add(chosen[local])
        if polarity not in state_nets[spare]:
            inverter = take_spare("INV", centre(chosen["out"]))
            state_nets[spare][polarity] = new_net()
            cell = base.instances[inverter][0]
            cells.append([inverter, "INV", [[sorted(library[cell]["inputs"])[0], state_nets[spare][not polarity]]],
                          sorted(library[cell]["outputs"])[0], state_nets[spare][polarity], "state"])
        names["state"] = state_nets[spare].get(True)
        names["inverted"] = state_nets[spare].get(False)
        first = len(cells)
        for kind, inputs, local in form:
            cell = base.instances[chosen[local]][0]
            input_pins = sorted(library[cell]["inputs"] - library[cell]["clocks"])
            cells.append([chosen[local], kind, [[pin_name, names.get(source, source)]
                                                for pin_name, source in zip(input_pins, inputs)],
                          sorted(library[cell]["outputs"])[0], names[local], "insertion"])
        for instance, load_pin in loads:
            reconnects.append([instance, load_pin, names["out"]])
        insertions.append((net, value, how, output, names["out"], loads, cells[first:], slack.get(net), anchor))

    # Insertion into the base model
    losing_nets = set()

    def move(instance, pin, net):
        losing_nets.add(base.instances[instance][1].get(pin))
        connect_pin(base, instance, pin, net, library)

    def apply(cell_entries, reconnect_entries):
        for spare, kind, inputs, output_pin, output, role in cell_entries:
            for input_pin, source in inputs:
                move(spare, input_pin, source)
            move(spare, output_pin, output)
        for instance, pin, net in reconnect_entries:
            move(instance, pin, net)

    apply(cells, reconnects)
    applied_cells = len(cells)
    applied_reconnects = len(reconnects)
    base_sim = Simulator(base, library, held)

    # Comparison with the binding and the insertion
    changed, proved, undecided, apart, retried = compare(base_sim, new_sim, base_points, new_points, keys, options,
                                                         "points", options.strict_unit)
    for simulator, name in ((base_sim, "base"), (new_sim, "new")):
        undriven = sorted(simulator.undriven - set(held))
        if undriven:
            fail(f"{name} netlist reads undriven nets, first {undriven[:5]}")
    note(f"  after the insertion: {apart} simulate apart, {len(keys) - apart} alike, of which the solver "
         f"proved {len(proved)} equal, found {len(changed) - apart} different and left "
         f"{len(undecided)} undecided")
    note(f"  changed {len(changed)}, by unit: {by_unit(changed)}")
    for key in changed:
        note(f"    changed {key}")
    note(f"  proved equal by unit: {by_unit(proved)}")
    note(f"  undecided by unit: {by_unit(undecided)}")
    if retried:
        note(f"  {len(retried)} points of {', '.join(options.strict_unit)} undecided within "
             f"{options.solver_rlimit} steps were run again with {options.strict_rlimit}")
    strict_left = [key for key in undecided
                   if any(unit_of(key) == unit or unit_of(key).startswith(unit + ".") for unit in options.strict_unit)]
    if strict_left:
        fail(f"{len(strict_left)} points of {', '.join(options.strict_unit)} stay undecided within "
             f"{options.strict_rlimit} solver steps: " + ", ".join(strict_left[:20]))
    if undecided:
        note(f"  undecided within {options.solver_rlimit} solver steps, taken as unchanged on 256 random "
             f"patterns and left to the sign-off's equivalence proof: {len(undecided)}")
        for key in undecided[:10]:
            note(f"    {key}")
    if len(changed) > options.max_changed:
        fail(f"{len(changed)} points still differ after the insertion, more than the {options.max_changed} that "
             f"the mapping may patch one by one; by unit: {by_unit(changed)}")
    moved = [move for move in moves if move[5]]
    if not changed and not moved and not insertions:
        fail("no point of the new netlist differs from the base netlist and no revision bit changed")

    # Bound registers and insertions in the report
    note(f"bound registers {len(bound)}")
    for register, spare, pin, new_output, number in bound:
        x, y = centre(spare)
        note(f"  {register} on {spare} at ({x:.2f}, {y:.2f}), {pin} on {bound_nets[spare][1]} "
             f"(line {number} of {options.binding})")
    note(f"inserted gates {len(insertions)}")
    for net, value, how, output, gate_output, loads, gates, net_slack, anchor in insertions:
        note(f"  base net {net} ({how}) held at {value} by the register, for new net {output}: "
             f"{len(loads)} load{'s' if len(loads) != 1 else ''} moved to {gate_output}, "
             f"base setup slack {net_slack:.1f} ps")
        for instance, pin in loads:
            note(f"    load {instance}/{pin}")
        for spare, kind, inputs, output_pin, output, role in gates:
            note(f"    {spare} ({kind}): {output} = {kind}({', '.join(source for _, source in inputs)})")

    # Revision bits
    note(f"revision bits {len(moves)}: {len(moved)} moved to the other tie, "
         f"{len(moves) - len(moved)} unchanged")
    for bit, base_tie, new_tie, old_net, new_net_name, loads in moves:
        if not loads:
            note(f"  {bit}: {base_tie} in both netlists")
            continue
        note(f"  {bit}: {base_tie} in the base, {new_tie} in the new netlist, "
             f"{len(loads)} load{'s' if len(loads) > 1 else ''} moved from {old_net} to {new_net_name}")
        for instance, pin in sorted(loads):
            note(f"    {instance}/{pin}")
            tcl_lines.append(f"lappend patch(reconnect) [list {{{instance}}} {pin} {{{new_net_name}}}]")
        tcl_lines.append(f"lappend patch(revision) [list {{{bit}.{base_tie}}} {{{bit}.{new_tie}}}]")

    # MAPPING OF THE CHANGED POINTS
    # The inverter of a bound register's state, placed for the insertion,
    # serves the mapping as well
    state_outputs = {cell[4] for cell in cells if cell[5] == "state"}
    by_signature = {}
    cover_counts = {}
    for net in list(base.driver) + base.inputs:
        instance = base.driver.get(net, (None,))[0]
        if instance is not None and instance.startswith(spare_prefix) and instance not in bound_nets \
                and net not in state_outputs:
            continue
        if net in held or net in revision_tie_nets:
            continue
        by_signature.setdefault(base_sim.signature(net), []).append(net)
    note(f"mapped points {len(changed)}")
    for key in changed:
        kind_of_point, pin_path = key.split(" ", 1)
        if kind_of_point == "output":
            fail(f"changed output {pin_path}: only inputs of cells can be patched")
        instance, pin = pin_path.rsplit("/", 1)
        anchor = centre(instance)

        def pick(nets):
            return min(nets, key=lambda net: (distance_to_anchor(net), net))

        covered = {}
        matches = {}

        def matched(net):
            """Base nets proved equal to the new net, and those proved
            complementary."""
            if net not in matches:
                signature = new_sim.signature(net)
                matches[net] = (proved_matches(net, by_signature.get(signature, []), False),
                                proved_matches(net, by_signature.get(~signature & MASK, []), True))
            return matches[net]

        def proved_matches(net, candidates, inverted):
            """The nearest few base nets that simulate like the new net,
            kept where the solver proves them equal (or complementary)."""
            candidates = sorted((item for item in candidates if near_enough(item)),
                                key=lambda item: (distance_to_anchor(item), item))[:4]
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

        # The state inverter of the insertion may lie at the far end of the
        # hold net, and a new inverter near the point is then the shorter path
        def near_enough(net):
            return net not in state_outputs or distance_to_anchor(net) <= options.repeat_um

        def distance_to_anchor(net):
            position = net_position(net)
            if position is None:
                return 0.0
            return distance(position, anchor)

        def cover(net, depth=0):
            if net in covered:
                return covered[net]
            positive, negative = matched(net)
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

        def sum_of_products(net, positive, depth=0):
            """Products of literals (net, polarity) of the new netlist whose
            OR is the net in that polarity, opened through the gates' own
            functions down to nets that the base netlist already has."""
            stop = [[(net, positive)]]
            # A base net that only simulates alike does not end the opening:
            # a rare function, such as one read select, can share its
            # signature with an unrelated net.
            if depth > 0 and any(matched(net)):
                return stop
            if depth >= 8 or net not in new.driver:
                return stop
            driver, driver_pin = new.driver[net]
            cell, connections = new.instances[driver]
            info = library[cell]
            if info["kind"] != "comb":
                return stop

            def expand(expr, polarity):
                if expr.op == "var":
                    return sum_of_products(connections[expr.name], polarity, depth + 1)
                if expr.op == "const":
                    return [[]] if bool(expr.name) == polarity else []
                if expr.op == "not":
                    return expand(expr.args[0], not polarity)
                if expr.op == "xor":
                    return None
                if (expr.op == "and") == polarity:
                    result = [[]]
                    seen_args = set()
                    for arg in expr.args:
                        identity = connections[arg.name] if arg.op == "var" else id(arg)
                        if identity in seen_args:
                            continue
                        seen_args.add(identity)
                        part = expand(arg, polarity)
                        if part is None:
                            return None
                        result = [sorted(set(left + right)) for left in result for right in part]
                        if len(result) > 64:
                            return None
                    return result
                result = []
                for arg in expr.args:
                    part = expand(arg, polarity)
                    if part is None:
                        return None
                    result += part
                return result if len(result) <= 64 else None

            result = expand(info["functions"][driver_pin], positive)
            return stop if result is None else result

        def decompose(net, base_net):
            """The new function as the old one ORed with the products that
            the old one does not already imply, or ANDed with the
            complements of such products, where that holds."""
            for or_form in (True, False):
                products = sum_of_products(net, or_form)
                definitions = []
                emitted = set()
                variables = set()
                old = base_sim.smt(base_net, "b", definitions, emitted, variables)
                new_value = new_sim.smt(net, "n", definitions, emitted, variables)
                if not or_form:
                    old = f"(not {old})"
                    new_value = f"(not {new_value})"
                product_text = []
                for product in products:
                    texts = []
                    for literal, polarity in product:
                        text = new_sim.smt(literal, "n", definitions, emitted, variables)
                        texts.append(text if polarity else f"(not {text})")
                    product_text.append("true" if not texts else texts[0] if len(texts) == 1
                                        else f"(and {' '.join(texts)})")
                queries = [f"(and {old} (not {new_value}))"]
                queries += [f"(and {text} (not {old}))" for text in product_text]
                answers = solve(queries, definitions, variables, options.workdir, "decompose", 1, 1,
                                5 * options.solver_rlimit, options.guard_s)
                if "unknown" in answers or answers[0] != "unsat":
                    continue
                extra = [product for product, answer in zip(products, answers[1:]) if answer == "sat"]
                if any(product == [(net, or_form)] for product in extra):
                    continue
                parts = []
                for number, product in enumerate(extra, 1):
                    factors = [cover(literal) if polarity else Expr("not", [cover(literal)])
                               for literal, polarity in product]
                    structural = factors[0] if len(factors) == 1 else Expr("and", factors)
                    structural_cells = cell_count(structural)
                    implied, literals = implied_cover(product)
                    implied_cells = cell_count(implied) if implied else None
                    if implied is not None and implied_cells < structural_cells:
                        parts.append(implied)
                        covers.append("implied base nets")
                        text = (f"{len(literals)} base nets that it implies, "
                                f"{' & '.join(net if polarity else '~' + net for net, polarity in literals)}, "
                                f"{implied_cells} cells (structural {structural_cells})")
                    else:
                        parts.append(structural)
                        covers.append("structural")
                        text = (f"structural, {structural_cells} cells; cover by base nets that it implies: "
                                + (f"{implied_cells} cells" if implied else literals))
                    product_notes.append(f"    product {number} of {len(product)} literals: {text}")
                old_leaf = Expr("leaf", name={True: base_net, False: None})
                if or_form:
                    node = Expr("or", [old_leaf] + parts)
                else:
                    node = Expr("and", [old_leaf] + [Expr("not", [part]) for part in parts])
                note(f"  {'OR' if or_form else 'AND'} of the base function ({base_net}) and "
                     f"{len(extra)} of {len(products)} products that it does not imply")
                for line in product_notes:
                    note(line)
                return node
            return None

        def cell_count(expr):
            mapped = []
            Mapper(None).build(binarize(expr), True, mapped)
            return len(mapped)

        def implied_cover(product):
            """The product as an AND of base nets, or their complements,
            that it implies, each step taking the one that narrows the AND's
            signature most and the nearest to the changed input among equals,
            kept only if the solver proves the AND equal to the product."""
            definitions = []
            emitted = set()
            variables = set()
            texts = []
            for literal, polarity in product:
                text = new_sim.smt(literal, "n", definitions, emitted, variables)
                texts.append(text if polarity else f"(not {text})")
            new_text = texts[0] if len(texts) == 1 else f"(and {' '.join(texts)})"

            # Random patterns seldom set a product that holds a whole address
            # decode, so the signatures get a second half: patterns around
            # one assignment that sets the product, each input of its cone
            # flipped with a chance of 1/8 and the first pattern kept as is.
            model = solve_model(new_text, definitions, variables, options.workdir, "implied_model",
                                5 * options.solver_rlimit, options.guard_s)
            if model is None:
                return None, "none, the solver found no assignment that sets the product"

            def near(key):
                if key not in model:
                    return random_value(key)
                flips = random_value(f"near/a/{key}") & random_value(f"near/b/{key}") \
                    & random_value(f"near/c/{key}") & ~1
                return (MASK if model[key] else 0) ^ flips
            near_base = Simulator(base, library, held, near)
            near_new = Simulator(new, library, held, near)
            whole = (1 << 2 * WIDTH) - 1

            def wide(simulator, near_simulator, net, polarity):
                value = simulator.signature(net) << WIDTH | near_simulator.signature(net)
                return value if polarity else ~value & whole

            target = whole
            for literal, polarity in product:
                target &= wide(new_sim, near_new, literal, polarity)
            # A product that few patterns set is implied by nearly every
            # net, and the greedy choice would only feed the solver noise
            ones = bin(target).count("1")
            if ones < IMPLIED_MIN_ONES:
                return None, f"none, the product is 1 on only {ones} of {2 * WIDTH} simulation patterns"
            candidates = []
            for nets in by_signature.values():
                for net in nets:
                    if not net_position(net) or not (readable(net) or net in state_outputs) or not near_enough(net):
                        continue
                    for polarity in (True, False):
                        value = wide(base_sim, near_base, net, polarity)
                        if target & ~value == 0 and value != whole:
                            candidates.append((distance(net_position(net), anchor), net, polarity, value))
            chosen = []
            reached = whole
            while reached != target and len(chosen) < len(product) and candidates:
                narrowest = min(candidates, key=lambda item: (bin(reached & item[3]).count("1"), item[0], item[1]))
                if reached & narrowest[3] == reached:
                    break
                chosen.append((narrowest[1], narrowest[2]))
                reached &= narrowest[3]
            if reached != target:
                return None, f"none, {len(chosen)} implied base nets leave the signature wider than the product's"
            texts = []
            for net, polarity in chosen:
                text = base_sim.smt(net, "b", definitions, emitted, variables)
                texts.append(text if polarity else f"(not {text})")
            base_text = texts[0] if len(texts) == 1 else f"(and {' '.join(texts)})"
            answer = solve([f"(xor {base_text} {new_text})"], definitions, variables, options.workdir, "implied",
                           1, 1, 5 * options.solver_rlimit, options.guard_s)[0]
            if answer != "unsat":
                return None, f"none, the solver gave {answer} for the AND of {len(chosen)} implied base nets"
            leaves = [Expr("leaf", name={True: net if polarity else None, False: None if polarity else net})
                      for net, polarity in chosen]
            return (leaves[0] if len(leaves) == 1 else Expr("and", leaves)), chosen

        # A bound register's base input is its spare's tie, which no
        # decomposition may keep.
        covers = []
        product_notes = []
        expression = None
        if instance not in bound_nets:
            if on_held_layers(base_points[key]):
                fail(f"{key}: its base net {base_points[key]} uses {options.held_from} or a layer above")
            expression = decompose(new_points[key], base_points[key])
        if expression is None:
            note(f"  {key}: the whole cone is covered")
            expression = cover(new_points[key])
            covers.append("whole cone")
        expression = binarize(expression)
        mapped = []
        output = Mapper(None).build(expression, True, mapped)
        note(f"  {key}: {len(mapped)} gates, each on the free spare cell of its kind nearest to the "
             f"mean place of its sources and the changed input")
        cover_counts[key] = (", ".join(sorted(set(covers))), len(mapped))
        names = {local: new_net() for _, _, local in mapped}

        def target(kind, inputs, local, chosen):
            points = []
            for source in inputs:
                if source in chosen:
                    points.append(centre(chosen[source]))
                elif net_position(source) is not None:
                    points.append(net_position(source))
            points.append(anchor)
            return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

        place_cells(mapped, names, target, "mapped")
        source = names.get(output, output)
        if instance in bound_nets:
            output_pin, base_output, _ = bound_nets[instance]
            cells.append([instance, "SDFH", [[pin, source]], output_pin, base_output, "bound"])
        else:
            reconnects.append([instance, pin, source])
        note(f"    {instance}/{pin} at ({anchor[0]:.2f}, {anchor[1]:.2f}) on {source}")

    # REPEATERS
    # A net whose new load lies farther than the repeat length from its
    # driver gets spare buffers at evenly spaced points towards its loads.
    def loads_of(net):
        items = []
        for index, (spare, kind, inputs, output_pin, output, role) in enumerate(cells):
            for slot, (pin, source) in enumerate(inputs):
                if source == net:
                    items.append(("cell", index, slot, centre(spare), f"{spare}/{pin}"))
        for index, (instance, pin, source) in enumerate(reconnects):
            if source == net:
                items.append(("reconnect", index, None, centre(instance), f"{instance}/{pin}"))
        return items

    def move_load(item, net):
        if item[0] == "cell":
            cells[item[1]][2][item[2]][1] = net
        else:
            reconnects[item[1]][2] = net

    repeaters = []
    # A bound flop's x1 output drives one strong buffer beside it and
    # nothing else, since on the square its own wires and loads gave it
    # 0.47 ns of slew and 280 ps of delay into the selection's cycle.
    for spare, (pin, base_output, _) in sorted(bound_nets.items()):
        loads = loads_of(base_output)
        if spare in CARRIED_SPARES or not loads:
            continue
        kind = "BUF4" if free_by_kind.get("BUF4") else "BUF"
        buffer = take_spare(kind, centre(spare))
        cell = base.instances[buffer][0]
        output = new_net()
        for item in loads:
            move_load(item, output)
        cells.append([buffer, kind, [[sorted(library[cell]["inputs"])[0], base_output]],
                      sorted(library[cell]["outputs"])[0], output, "repeater"])
        repeaters.append((buffer, base_output, output, centre(spare), distance(centre(spare), centre(buffer))))
    new_nets = [(cell[4], centre(cell[0])) for cell in cells]
    # A base net that gains a far load is treated alike from its driver,
    # since its first buffer keeps the new branch off the base driver's
    # load and slew.
    read_base = set()
    for cell in cells:
        read_base |= {source for _, source in cell[2] if not source.startswith(options.net_prefix)}
    read_base |= {source for _, _, source in reconnects if not source.startswith(options.net_prefix)}
    for net in sorted(read_base):
        if net_position(net) is not None and net not in clock_nets:
            new_nets.append((net, net_position(net)))
    for net, driver_position in new_nets:
        loads = loads_of(net)
        nodes = [(driver_position, net)]
        far = [item for item in loads if distance(driver_position, item[3]) > options.repeat_um]
        rounds = 0
        while far:
            rounds += 1
            if rounds > 4 * len(loads) + 8:
                fail(f"net {net}: no free spare buffers bring {len(far)} loads within {options.repeat_um:g} um")
            far.sort(key=lambda item: -min(distance(position, item[3]) for position, _ in nodes))
            farthest = far[0]
            start, start_net = min(nodes, key=lambda node: distance(node[0], farthest[3]))
            if distance(start, farthest[3]) <= options.repeat_um:
                move_load(farthest, start_net)
                far.pop(0)
                continue
            group = [item for item in far if distance(item[3], farthest[3]) <= options.repeat_um / 2]
            goal = (sum(item[3][0] for item in group) / len(group), sum(item[3][1] for item in group) / len(group))
            spread = max(distance(item[3], goal) for item in group)
            segments = max(2, math.ceil((distance(start, goal) + spread) / options.repeat_um))
            source = start_net
            previous = start
            for step in range(1, segments):
                point = (start[0] + (goal[0] - start[0]) * step / segments,
                         start[1] + (goal[1] - start[1]) * step / segments)
                spare = take_spare("BUF", point)
                cell = base.instances[spare][0]
                output = new_net()
                cells.append([spare, "BUF", [[sorted(library[cell]["inputs"])[0], source]],
                              sorted(library[cell]["outputs"])[0], output, "repeater"])
                repeaters.append((spare, source, output, point, distance(previous, centre(spare))))
                source = output
                previous = centre(spare)
                nodes.append((previous, output))
            # A load still beyond the length from the last buffer, which
            # may lie off its point, starts another chain from there
            for item in group:
                if distance(previous, item[3]) <= options.repeat_um:
                    move_load(item, source)
                    far.remove(item)

    # A chain whose last buffer fell too far from its group to take a load
    # is left without one, and goes again, back to its first buffer.
    while True:
        read = {source for cell in cells for _, source in cell[2]} | {source for _, _, source in reconnects}
        unused = [index for index, cell in enumerate(cells) if cell[5] == "repeater" and cell[4] not in read]
        if not unused:
            break
        for index in reversed(unused):
            spare = cells[index][0]
            repeaters[:] = [item for item in repeaters if item[0] != spare]
            used.discard(spare)
            free_by_kind["BUF"].append(spare)
            del cells[index]

    # CLOCK AND SPARE GUARDS
    for spare, kind, inputs, output_pin, output, role in cells:
        cell = base.instances[spare][0]
        for pin, source in inputs:
            if pin in library[cell]["clocks"] or source in clock_nets:
                fail(f"{spare}/{pin} would move onto or off a clock net ({source})")
    for instance, pin, net in reconnects:
        cell = base.instances[instance][0]
        if pin in library[cell]["clocks"] or net in clock_nets:
            fail(f"{instance}/{pin} would move onto or off a clock net ({net})")

    # FINAL PROOF
    # The mapped cells and repeaters go into the base model as well, and
    # every changed point must now be proved equal.
    apply(cells[applied_cells:], reconnects[applied_reconnects:])
    for index in range(applied_cells):
        spare, kind, inputs, output_pin, output, role = cells[index]
        for input_pin, source in inputs:
            if base.instances[spare][1].get(input_pin) != source:
                move(spare, input_pin, source)
    for index in range(applied_reconnects):
        instance, pin, net = reconnects[index]
        if base.instances[instance][1].get(pin) != net:
            move(instance, pin, net)
    # A base net that only gains loads keeps its wiring and gets a branch;
    # one that loses a pin is routed again whole.
    for bit, base_tie, new_tie, old_net, new_net_name, loads in moves:
        if loads:
            losing_nets.add(old_net)
    held_changes = sorted(net for net in losing_nets if net and on_held_layers(net))
    if held_changes:
        fail(f"base nets that lose a pin use {options.held_from} or a layer above, which their new "
             f"wiring may not change: {held_changes[:10]}")
    base_sim = Simulator(base, library, held)
    patched_points = compare_points(base, library)
    final_keys = sorted(set(changed) | {key for key in keys if unit_of(key).startswith("u_regs")})
    left, final_proved, final_undecided, _, _ = compare(base_sim, new_sim, patched_points, new_points, final_keys,
                                                        options, "final", options.strict_unit)
    if left or final_undecided:
        fail(f"the patched base model still differs at {left[:10]} and leaves {final_undecided[:10]} undecided")
    note(f"  patched base model: {len(final_proved)} points of the changed ones and of u_regs proved equal")

    # REPORT OF THE SPARE CELLS
    kinds = {}
    for cell in cells:
        kinds[cell[1]] = kinds.get(cell[1], 0) + 1
    note(f"mapped cells by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    for key, (kind, count) in cover_counts.items():
        note(f"  {key}: cover {kind}, {count} cells before repeaters")
    note(f"repeaters {len(repeaters)} (new nets longer than {options.repeat_um:g} um from driver to load)")
    for spare, source, output, point, step in repeaters:
        x, y = centre(spare)
        note(f"  {spare} at ({x:.2f}, {y:.2f}), {step:.1f} um from the previous stage, "
             f"nearest to ({point[0]:.1f}, {point[1]:.1f}): {output} = BUF({source})")
    driver_of = {cell[4]: cell[0] for cell in cells}
    note(f"spare cells and their distances from the nets they join")
    for spare, kind, inputs, output_pin, output, role in cells:
        x, y = centre(spare)
        parts = []
        for pin, source in inputs:
            origin = centre(driver_of[source]) if source in driver_of else net_position(source)
            parts.append(f"{pin} {source} {distance(origin, (x, y)):.1f} um" if origin else f"{pin} {source}")
        sinks = [item[3] for item in loads_of(output)]
        reach = max((distance(position, (x, y)) for position in sinks), default=0.0)
        note(f"  {spare} ({kind}, {role}) at ({x:.2f}, {y:.2f}): " + ", ".join(parts)
                      + f"; {output_pin} {output} to its farthest load {reach:.1f} um")
    spare_count = len({cell[0] for cell in cells})
    by_type = {}
    for cell in cells:
        by_type[base.instances[cell[0]][0]] = by_type.get(base.instances[cell[0]][0], 0) + 1
    note(f"spare cells used {spare_count}, by type: "
         + ", ".join(f"{name} {count}" for name, count in sorted(by_type.items())))
    for kind in sorted(free_by_kind):
        note(f"  {kind} free {len(free_by_kind[kind])}")
    note(f"spare cells left out of the free list before the patch (an input off the cluster's tie or an "
         f"output in use): " + (", ".join(f"{cell} {count}" for cell, count in sorted(left_out.items())) or "none"))

    # CONNECTIONS
    for spare, kind, inputs, output_pin, output, role in cells:
        connections = " ".join(f"{pin} {{{source}}}" for pin, source in inputs)
        tcl_lines.append(f"lappend patch(cells) [list {{{spare}}} {{{connections}}} {output_pin} {{{output}}}]")
    for instance, pin, net in reconnects:
        tcl_lines.append(f"lappend patch(reconnect) [list {{{instance}}} {pin} {{{net}}}]")
    for net, value, how, output, gate_output, loads, gates, net_slack, anchor in insertions:
        tcl_lines.append(f"lappend patch(inserted) [list {{{net}}} {{{gate_output}}} {len(loads)}]")
    with open(options.tcl, "w") as handle:
        handle.write("\n".join(tcl_lines) + "\n")
    with open(options.report, "w") as handle:
        handle.write("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
