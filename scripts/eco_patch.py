#!/usr/bin/env python3
"""Functional patch of the routed top from a resynthesized netlist, written as an odb script."""

import argparse
import collections
import os
import fnmatch
import gzip
import random
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"^(S?DFF|SDF|DHL|DLL|ICG)")
BUFFER = re.compile(r"^(BUF|HB)")
CLOCK_PINS = {"CLK"}


def base_type(master):
    """Function of a cell without its drive strength and threshold flavour."""
    match = re.match(r"^(.*?)x\d+(p\d+)?f?_ASAP7_75t_(R|L|SL)$", master)
    return match.group(1) if match else master


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


class Netlist:
    """A flat structural netlist: instances with pins on nets, and ports."""

    def __init__(self, path, directions):
        self.path = path
        self.masters = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.directions = directions
        self.parse(path)
        self.index()

    def parse(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        ranges = {}
        for statement in text.split(";"):
            words = statement.strip()
            if not words:
                continue
            head = re.match(r"^(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", words, flags=re.S)
            if head:
                kind = head.group(1)
                names = [name.strip() for name in head.group(5).split(",")]
                for name in names:
                    if head.group(2):
                        high, low = int(head.group(3)), int(head.group(4))
                        bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                        ranges[name] = bits
                    else:
                        bits = [name]
                    if kind == "input":
                        self.inputs.update(bits)
                    elif kind == "output":
                        self.outputs.update(bits)
                continue
            if words.startswith("module"):
                continue
            if words.startswith("endmodule"):
                words = words[len("endmodule"):].strip()
                if not words:
                    continue
            if words.startswith("assign"):
                sys.exit(f"{path}: assign statements are not handled: {words[:80]}")
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", words, flags=re.S)
            if not instance:
                sys.exit(f"{path}: unparsed statement: {words[:120]}")
            master, name, body = instance.groups()
            name = name[1:] if name.startswith("\\") else name
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", body):
                nets = self.expand(expression, ranges)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    # Buses of a macro: the first name is the highest bit.
                    for offset, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{offset}]"] = net
            self.masters[name] = master
            self.pins[name] = pins

    @staticmethod
    def expand(expression, ranges):
        expression = expression.strip()
        if not expression:
            return [None]
        if expression.startswith("{"):
            parts = [part.strip() for part in expression[1:-1].split(",")]
        else:
            parts = [expression]
        nets = []
        for part in parts:
            if part.startswith("\\"):
                part = part[1:].strip()
            if re.fullmatch(r"1'b[01]", part):
                nets.append(part)
            elif part in ranges:
                nets.extend(reversed(ranges[part]))
            else:
                nets.append(part)
        return nets

    def direction(self, name, pin):
        master = self.masters[name]
        table = self.directions.get(master)
        if table is None:
            sys.exit(f"{self.path}: no LEF view of {master} ({name})")
        if pin in table:
            return table[pin]
        bus = re.sub(r"\[\d+\]$", "", pin)
        for key, value in table.items():
            if re.sub(r"\[\d+\]$", "", key) == bus:
                return value
        sys.exit(f"{self.path}: {master} has no pin {pin}")

    def index(self):
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.direction(name, pin) == "output":
                    if net in self.driver:
                        sys.exit(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        master = self.masters[name]
        if master.startswith(("fakeregfile", "eye_lane")):
            return "macro"
        if SEQUENTIAL.match(master):
            return "register"
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            return "physical"
        return "gate"


def read_functions(liberty_files):
    """Output functions of every cell, as Python expressions on its input pins."""
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1)
                    raw_functions.setdefault(cell, {})[pin] = expression
                    expression = re.sub(r"!\s*(\w+)", r"(MASK ^ \1)", expression)
                    expression = expression.replace("*", "&").replace("+", "|")
                    expression = re.sub(r"^\s*1\s*$", "MASK", expression)
                    functions[cell][pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


raw_functions = {}


def smt_function(expression, values):
    """A Liberty sum of products as an SMT-LIB term on the given input terms."""
    products = []
    for product in expression.split("+"):
        literals = []
        for literal in product.replace("(", " ").replace(")", " ").split("*"):
            literal = literal.strip()
            if literal == "1":
                literals.append("true")
            elif literal == "0":
                literals.append("false")
            elif literal.startswith("!"):
                literals.append(f"(not {values[literal[1:].strip()]})")
            else:
                literals.append(values[literal])
        products.append(literals[0] if len(literals) == 1 else f"(and {' '.join(literals)})")
    return products[0] if len(products) == 1 else f"(or {' '.join(products)})"


class Structure:
    """Structural signature of every net: its driving cone down to registers, ports and macros."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, net):
        netlist = self.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1") or current in netlist.inputs or current not in netlist.driver:
                self.memo[current] = hash(("leaf", current))
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            if netlist.kind(name) in ("register", "macro"):
                self.memo[current] = hash(("cell", name, pin))
                stack.pop()
                continue
            inputs = [(p, n) for p, n in sorted(netlist.pins[name].items())
                      if n is not None and netlist.direction(name, p) != "output"]
            missing = [n for _, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            self.memo[current] = hash((netlist.masters[name], pin, tuple((p, self.memo[n]) for p, n in inputs)))
            stack.pop()
        return self.memo[net]


class Prover:
    """Equality of nets of two netlists over the same leaves, decided by z3."""

    def __init__(self, netlists, folder, timeout_ms=20000):
        self.netlists = netlists
        self.folder = folder
        self.timeout_ms = timeout_ms

    def term(self, tag, net):
        return "|" + tag + ":" + net.replace("|", "_") + "|"

    def leaf_term(self, netlist, net):
        if net == "1'b0":
            return "false"
        if net == "1'b1":
            return "true"
        if net in netlist.inputs:
            return "|port:" + net + "|"
        if net not in netlist.driver:
            return "false"
        name, pin = netlist.driver[net]
        if netlist.kind(name) in ("register", "macro"):
            return "|cell:" + name + "/" + pin + "|"
        master = netlist.masters[name]
        if base_type(master) == "TIELO":
            return "false"
        if base_type(master) == "TIEHI":
            return "true"
        return None

    def prove(self, pairs, name):
        """For each pair of items: True if equal, False if not, None if undecided.

        An item is (tag, net), or (operator, item, item) with operator "or" or "and".
        A third element of a pair, if true, compares the first item with the second's complement.
        """
        lines = [f"(set-option :timeout {self.timeout_ms})"]
        leaves = set()
        defined = set()
        body = []
        for pair in pairs:
            for item in pair[:2]:
                for tag, net in self.items(item):
                    self.define(tag, net, defined, leaves, body)
        lines += [f"(declare-const {leaf} Bool)" for leaf in sorted(leaves)]
        lines += body
        for first, second, *negate in pairs:
            a = self.item_term(first)
            b = self.item_term(second)
            if negate and negate[0]:
                b = f"(not {b})"
            lines.append(f"(push 1)(assert (not (= {a} {b})))(check-sat)(pop 1)")
        path = f"{self.folder}/{name}.smt2"
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True)
        answers = result.stdout.split()
        if len(answers) != len(pairs):
            sys.exit(f"z3 answered {len(answers)} of {len(pairs)} queries in {path}: {result.stderr[:300]}")
        return [{"unsat": True, "sat": False}.get(answer) for answer in answers]

    def items(self, item):
        if item[0] in ("or", "and"):
            return self.items(item[1]) + self.items(item[2])
        if item[0] == "not":
            return self.items(item[1])
        return [item]

    def item_term(self, item):
        if item[0] in ("or", "and"):
            return f"({item[0]} {self.item_term(item[1])} {self.item_term(item[2])})"
        if item[0] == "not":
            return f"(not {self.item_term(item[1])})"
        return self.value_term(*item)

    def value_term(self, tag, net):
        leaf = self.leaf_term(self.netlists[tag], net)
        return leaf if leaf is not None else self.term(tag, net)

    def define(self, tag, net, defined, leaves, body):
        netlist = self.netlists[tag]
        stack = [net]
        while stack:
            current = stack[-1]
            key = (tag, current)
            if key in defined:
                stack.pop()
                continue
            leaf = self.leaf_term(netlist, current)
            if leaf is not None:
                if leaf.startswith("|"):
                    leaves.add(leaf)
                defined.add(key)
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            inputs = {p: n for p, n in netlist.pins[name].items()
                      if n is not None and netlist.direction(name, p) != "output"}
            missing = [n for n in inputs.values() if (tag, n) not in defined]
            if missing:
                stack.extend(missing)
                continue
            master = netlist.masters[name]
            expression = raw_functions.get(master, {}).get(pin)
            if expression is None:
                sys.exit(f"no function for {master}/{pin}")
            values = {p: self.value_term(tag, n) for p, n in inputs.items()}
            body.append(f"(define-fun {self.term(tag, current)} () Bool {smt_function(expression, values)})")
            defined.add(key)
            stack.pop()


class Simulation:
    """Values of every net under common random patterns on registers, ports and macro outputs.

    Counters compare all-ones words, which plain random patterns almost never reach,
    so the patterns come in blocks with ones far more or far less likely than zeros.
    """

    BIASES = (0, 3, -3, 6, -6, 8, -8)
    BLOCK = 1024

    def __init__(self, netlist, functions, seed=1):
        self.netlist = netlist
        self.functions = functions
        self.seed = seed
        self.width = self.BLOCK * len(self.BIASES)
        self.mask = (1 << self.width) - 1
        self.memo = {}

    def leaf_value(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        value = 0
        for index, bias in enumerate(self.BIASES):
            word = generator.getrandbits(self.BLOCK)
            for _ in range(abs(bias)):
                extra = generator.getrandbits(self.BLOCK)
                word = word & extra if bias > 0 else word | extra
            value |= word << (index * self.BLOCK)
        return value

    def leaf(self, net):
        netlist = self.netlist
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return self.mask
        if net in netlist.inputs:
            return self.leaf_value(("port", net))
        if net not in netlist.driver:
            return 0
        name, pin = netlist.driver[net]
        if netlist.kind(name) in ("register", "macro"):
            return self.leaf_value((name, pin))
        return None

    def of(self, net):
        memo = self.memo
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            value = self.leaf(current)
            if value is not None:
                memo[current] = value
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            pins = self.netlist.pins[name]
            inputs = {p: n for p, n in pins.items()
                      if n is not None and self.netlist.direction(name, p) != "output"}
            missing = [n for n in inputs.values() if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            master = self.netlist.masters[name]
            table = self.functions.get(master, {})
            if pin not in table:
                sys.exit(f"{self.netlist.path}: no function for {master}/{pin}")
            values = {p: memo[n] for p, n in inputs.items()}
            values["MASK"] = self.mask
            memo[current] = eval(table[pin], {}, values) & self.mask
            stack.pop()
        return memo[net]


def endpoints(netlist):
    """Every input pin of a register or macro, and every output port."""
    points = {}
    for name, pins in netlist.pins.items():
        if netlist.kind(name) not in ("register", "macro"):
            continue
        for pin, net in pins.items():
            if net is not None and netlist.direction(name, pin) != "output":
                points[(name, pin)] = net
    for port in netlist.outputs:
        points[("port", port)] = port
    return points


class Layout:
    """The routed netlist, with buffers seen through."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.root = {}
        for net in set(netlist.driver) | set(netlist.loads):
            self.root[net] = self.find_root(net)

    def is_buffer(self, name):
        return self.netlist.kind(name) == "gate" and BUFFER.match(self.netlist.masters[name])

    def find_root(self, net):
        seen = 0
        while net in self.netlist.driver:
            name, pin = self.netlist.driver[net]
            if not self.is_buffer(name):
                break
            net = self.netlist.pins[name]["A"]
            seen += 1
            if seen > 100:
                sys.exit(f"buffer loop at {net}")
        return net


class Patch:
    def __init__(self, old, new, final, functions, prefix, ignored, folder):
        self.old = old
        self.new = new
        self.final = final
        self.prover = Prover({"new": new, "final": final}, folder)
        self.undecided = []
        self.layout = Layout(final)
        self.new_values = Simulation(new, functions)
        self.final_values = Simulation(final, functions)
        self.prefix = prefix
        self.ignored = [re.compile(fnmatch.translate(pattern)) for pattern in ignored]
        self.mapped = {}
        self.new_cells = []
        self.new_nets = []
        self.reconnect = []
        self.reused = set()
        self.inverted = 0
        self.pending_registers = {}
        self.count = 0

    def fresh(self, kind):
        self.count += 1
        return f"{self.prefix}_{kind}_{self.count}"

    def is_ignored(self, point):
        text = f"{point[0]}/{point[1]}" if point[0] != "port" else point[1]
        return any(pattern.match(text) for pattern in self.ignored)

    def changed_points(self):
        """Endpoints that the release lacks, and those whose next state differs from the release's.

        A cone that synthesis built the same way as for the release is taken as unchanged.
        Of the others, those whose values differ under the common patterns have changed, and
        the rest go to the prover, because an address decode is almost never hit at random.
        """
        old_structure = Structure(self.old)
        new_structure = Structure(self.new)
        old_points = endpoints(self.old)
        added = []
        changed = []
        queries = []
        for point, net in sorted(endpoints(self.new).items()):
            name, pin = point
            if pin in CLOCK_PINS or self.is_ignored(point):
                continue
            if name != "port" and name not in self.final.masters:
                added.append(point)
                continue
            routed = pin if name == "port" else self.final.pins[name].get(pin)
            if routed is None:
                sys.exit(f"{name} has no pin {pin} in the routed netlist")
            if point in old_points and old_structure.of(old_points[point]) == new_structure.of(net):
                continue
            if self.final_values.of(routed) != self.new_values.of(net):
                changed.append(point)
            else:
                queries.append((point, routed, net))
        self.proved_points = len(queries)
        answers = self.prover.prove([(("final", routed), ("new", net)) for _, routed, net in queries], "endpoints")
        for (point, _, _), answer in zip(queries, answers):
            if answer is None:
                self.undecided.append(point)
            if answer is not True:
                changed.append(point)
        removed = [name for name in self.final.masters
                   if self.final.kind(name) in ("register", "macro") and name not in self.new.masters]
        return added, sorted(changed), sorted(removed)

    def cone(self, nets):
        """Gate-driven nets of the new netlist behind the given nets, down to its leaves."""
        seen = set()
        work = list(nets)
        while work:
            net = work.pop()
            if net in seen or net not in self.new.driver:
                continue
            name, _ = self.new.driver[net]
            if self.new.kind(name) != "gate" or base_type(self.new.masters[name]) in ("TIELO", "TIEHI"):
                continue
            seen.add(net)
            for pin, input_net in self.new.pins[name].items():
                if input_net is not None and self.new.direction(name, pin) != "output":
                    work.append(input_net)
        return sorted(seen)

    def verify_matches(self, nets):
        """Keep only the matches by value that the prover confirms."""
        mask = self.new_values.mask
        queries = []
        for net in nets:
            value = self.new_values.of(net)
            if value in self.by_value:
                queries.append((net, self.by_value[value], False))
            elif value ^ mask in self.by_value:
                queries.append((net, self.by_value[value ^ mask], True))
        answers = self.prover.prove([(("new", net), ("final", routed), negate) for net, routed, negate in queries],
                                    "matches")
        self.verified = {}
        self.refuted = 0
        for (net, routed, negate), answer in zip(queries, answers):
            if answer is True:
                self.verified[net] = (routed, negate)
            else:
                self.refuted += 1

    def index(self):
        """Routed nets by their values, from the drivers' side of every buffer."""
        self.by_value = {}
        constants = (0, self.final_values.mask)
        for net in sorted(self.layout.root):
            if self.layout.root[net] != net or net in ("1'b0", "1'b1"):
                continue
            value = self.final_values.of(net)
            if value in constants:
                continue
            self.by_value.setdefault(value, net)

    def map_leaf(self, net):
        """Routed net of a register or macro output, an input port or a constant."""
        final = self.final
        if net in ("1'b0", "1'b1"):
            tie = "TIELO" if net == "1'b0" else "TIEHI"
            for name, master in sorted(final.masters.items()):
                if base_type(master) == tie:
                    return next(iter(final.pins[name].values()))
            sys.exit(f"no {tie} cell in the routed netlist")
        if net in self.new.inputs:
            if net not in final.inputs:
                sys.exit(f"port {net} is not in the routed netlist")
            return net
        name, pin = self.new.driver[net]
        master = self.new.masters[name]
        if base_type(master) in ("TIELO", "TIEHI"):
            return self.map_leaf("1'b0" if base_type(master) == "TIELO" else "1'b1")
        routed = final.pins[name].get(pin)
        if routed is None:
            sys.exit(f"{name} has no {pin} in the routed netlist")
        return routed

    def map_net(self, net):
        """Routed net that carries a net of the new netlist, adding cells only for new functions."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.mapped:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1") or current in self.new.inputs:
                self.mapped[current] = self.map_leaf(current)
                stack.pop()
                continue
            if current in self.new.driver:
                name, pin = self.new.driver[current]
                if self.new.kind(name) in ("register", "macro") and name in self.final.masters:
                    self.mapped[current] = self.map_leaf(current)
                    stack.pop()
                    continue
                if self.new.kind(name) == "register" and name not in self.final.masters:
                    routed = self.fresh("net")
                    self.new_nets.append(routed)
                    self.pending_registers.setdefault(name, {})[pin] = routed
                    self.mapped[current] = routed
                    stack.pop()
                    continue
            match = self.verified.get(current)
            if match is not None and not match[1]:
                routed = match[0]
                self.mapped[current] = routed
                if routed in self.final.driver:
                    self.reused.add(self.final.driver[routed][0])
                stack.pop()
                continue
            if match is not None:
                routed = self.fresh("net")
                self.new_nets.append(routed)
                self.new_cells.append((self.fresh("cell"), "INVx1_ASAP7_75t_R",
                                       {"A": match[0], "Y": routed}, current))
                self.mapped[current] = routed
                self.inverted += 1
                stack.pop()
                continue
            if current not in self.new.driver:
                sys.exit(f"net {current} of the new netlist has no driver and no match")
            name, pin = self.new.driver[current]
            if self.new.kind(name) != "gate":
                sys.exit(f"{name}/{pin} of the new netlist has no match in the routed one")
            inputs = [(p, n) for p, n in sorted(self.new.pins[name].items())
                      if n is not None and self.new.direction(name, p) != "output"]
            missing = [n for _, n in inputs if n not in self.mapped]
            if missing:
                stack.extend(missing)
                continue
            self.add_gate(name, inputs)
            stack.pop()
        return self.mapped[net]

    def literal(self, net, positive):
        routed = self.map_net(net)
        if positive:
            return routed
        key = ("complement", routed)
        if key not in self.mapped:
            inverted = self.fresh("net")
            self.new_nets.append(inverted)
            self.new_cells.append((self.fresh("cell"), "INVx1_ASAP7_75t_R", {"A": routed, "Y": inverted}, None))
            self.mapped[key] = inverted
        return self.mapped[key]

    def build_delta(self, present, literals):
        """present | (l1 & l2 & ...), from the routed net and the mapped literals."""
        nets = []
        for net, positive in literals:
            routed = self.literal(net, positive)
            if routed not in nets:
                nets.append(routed)
        while len(nets) > 2:
            chunk, nets = nets[:4], nets[4:]
            key = ("and", tuple(sorted(chunk)))
            if key not in self.mapped:
                output = self.fresh("net")
                self.new_nets.append(output)
                pins = dict(zip("ABCD", chunk))
                pins["Y"] = output
                self.new_cells.append((self.fresh("cell"), f"AND{len(chunk)}x1_ASAP7_75t_R" if len(chunk) > 2
                                       else "AND2x2_ASAP7_75t_R", pins, None))
                self.mapped[key] = output
            nets.append(self.mapped[key])
        routed = self.fresh("net")
        self.new_nets.append(routed)
        if len(nets) == 1:
            pins = {"A": present, "B": nets[0], "Y": routed}
            self.new_cells.append((self.fresh("cell"), "OR2x2_ASAP7_75t_R", pins, None))
        else:
            pins = {"A1": nets[0], "A2": nets[1], "B": present, "Y": routed}
            self.new_cells.append((self.fresh("cell"), "AO21x1_ASAP7_75t_R", pins, None))
        return routed

    def build_copy(self, present, path, value):
        """present | (literal & path copied with the new register held at the literal's value)."""
        held = self.map_leaf("1'b1" if value else "1'b0")
        below = held
        for upper, lower in reversed(list(zip(path[:-1], path[1:]))):
            name, pin = self.new.driver[upper]
            connections = {}
            for input_pin, input_net in self.new.pins[name].items():
                if input_net is None or self.new.direction(name, input_pin) == "output":
                    continue
                connections[input_pin] = below if input_net == lower else self.map_net(input_net)
            output = self.fresh("net")
            self.new_nets.append(output)
            connections[pin] = output
            self.new_cells.append((self.fresh("cell"), self.new.masters[name], connections, name))
            below = output
        literal = self.literal(path[-1], value)
        routed = self.fresh("net")
        self.new_nets.append(routed)
        pins = {"A1": literal, "A2": below, "B": present, "Y": routed}
        self.new_cells.append((self.fresh("cell"), "AO21x1_ASAP7_75t_R", pins, None))
        return routed

    def path_term(self, net, new_leaves):
        """Literals of the one product that carries a new register to this net, or None.

        The walk goes down from the endpoint along the only input net whose cone holds
        a new register, and takes the other literals of that input's product at each gate.
        """
        literals = []
        positive = True
        current = net
        for _ in range(64):
            if current in new_leaves:
                literals.append((current, positive))
                return literals
            if current not in self.new.driver:
                return None
            name, pin = self.new.driver[current]
            if self.new.kind(name) != "gate":
                return None
            expression = raw_functions.get(self.new.masters[name], {}).get(pin)
            inputs = {p: n for p, n in self.new.pins[name].items()
                      if n is not None and self.new.direction(name, p) != "output"}
            carrier_nets = {n for n in inputs.values() if self.reaches(n, new_leaves)}
            if len(carrier_nets) != 1 or expression is None:
                return None
            carrier_net = carrier_nets.pop()
            carriers = {p for p, n in inputs.items() if n == carrier_net}
            products = [[literal.strip() for literal in product.replace("(", " ").replace(")", " ").split("*")]
                        for product in expression.split("+")]
            holding = [product for product in products if any(literal.lstrip("!") in carriers for literal in product)]
            if len(holding) != 1:
                return None
            product = holding[0]
            signs = {literal.startswith("!") for literal in product if literal.lstrip("!") in carriers}
            if len(signs) != 1:
                return None
            if signs.pop():
                positive = not positive
            for literal in product:
                if literal.lstrip("!") in carriers:
                    continue
                side = inputs[literal.lstrip("!")]
                # A side literal is taken as it stands, whatever the polarity of the path.
                literals.append((side, not literal.startswith("!")))
            # Past an inverting product the rest of the function would matter, so stop.
            if not positive and len(products) > 1:
                return None
            current = carrier_net
        return None

    def reaches(self, net, new_leaves):
        """Whether the cone of a net of the new netlist holds a new register."""
        if net in self.reach_memo:
            return self.reach_memo[net]
        found = False
        work = [net]
        seen = set()
        while work:
            current = work.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in new_leaves:
                found = True
                break
            if current not in self.new.driver:
                continue
            name, _ = self.new.driver[current]
            if self.new.kind(name) != "gate":
                continue
            for pin, input_net in self.new.pins[name].items():
                if input_net is not None and self.new.direction(name, pin) != "output":
                    work.append(input_net)
        self.reach_memo[net] = found
        return found

    def single_path(self, net, new_leaves):
        """Nets from an endpoint down to the one new register that its cone holds, or None."""
        path = [net]
        current = net
        for _ in range(64):
            if current in new_leaves:
                return path
            if current not in self.new.driver:
                return None
            name, _ = self.new.driver[current]
            if self.new.kind(name) != "gate":
                return None
            carriers = {n for p, n in self.new.pins[name].items()
                        if n is not None and self.new.direction(name, p) != "output" and self.reaches(n, new_leaves)}
            if len(carriers) != 1:
                return None
            current = carriers.pop()
            path.append(current)
        return None

    def find_deltas(self, changed, points):
        """Endpoints whose new next state is the release's or'ed with one new term.

        A read-data bit that gains one more source becomes the release's value or'ed
        with that source and the selects on its path, so the release's cone stays whole.
        Where the path runs through inverting gates, the term is the new register's
        literal and a copy of the path with that register held at the literal's value.
        The prover confirms each term before it is used.
        """
        self.reach_memo = {}
        new_leaves = {net for net, (name, _) in self.new.driver.items()
                      if self.new.kind(name) == "register" and name not in self.final.masters}

        def product(literals):
            items = [("new", net) if positive else ("not", ("new", net)) for net, positive in literals]
            term = items[0]
            for item in items[1:]:
                term = ("and", term, item)
            return term

        queries = []
        for point in changed:
            if point[0] == "port":
                continue
            literals = self.path_term(points[point], new_leaves)
            if literals:
                queries.append((point, literals))
        pairs = [(("new", points[point]), ("or", ("final", self.final.pins[point[0]][point[1]]), product(literals)))
                 for point, literals in queries]
        answers = self.prover.prove(pairs, "deltas")
        self.deltas = {point: ("product", literals)
                       for (point, literals), answer in zip(queries, answers) if answer is True}

        queries = []
        for point in changed:
            if point in self.deltas or point[0] == "port":
                continue
            path = self.single_path(points[point], new_leaves)
            if path is None:
                continue
            for value in (False, True):
                queries.append((point, path, value))
        pairs = []
        for point, path, value in queries:
            leaf = ("new", path[-1])
            literal = leaf if value else ("not", leaf)
            pairs.append((("new", points[point]),
                          ("or", ("final", self.final.pins[point[0]][point[1]]), ("and", literal, ("new", points[point])))))
        answers = self.prover.prove(pairs, "copies")
        for (point, path, value), answer in zip(queries, answers):
            if answer is True and point not in self.deltas:
                self.deltas[point] = ("copy", (path, value))
        return self.deltas

    def add_gate(self, name, inputs):
        master = self.new.masters[name]
        connections = {pin: self.mapped[net] for pin, net in inputs}
        for pin, net in self.new.pins[name].items():
            if net is None or self.new.direction(name, pin) != "output":
                continue
            routed = self.fresh("net")
            self.new_nets.append(routed)
            connections[pin] = routed
            self.mapped[net] = routed
        self.new_cells.append((self.fresh("cell"), master, connections, name))

    def run(self):
        added, changed, removed = self.changed_points()
        self.report = {"added": added, "changed": changed, "removed": removed}
        if removed:
            sys.exit("registers or macros of the release that the new netlist lacks: " + " ".join(removed[:10]))
        if not added and not changed:
            sys.exit("the new netlist has no new register and no changed endpoint")
        self.index()
        points = endpoints(self.new)
        roots = [points[point] for point in changed + added if point[1] not in CLOCK_PINS]
        self.verify_matches(self.cone(roots))
        new_registers = sorted({name for name, _ in added if name != "port"})
        if any(name == "port" for name, _ in added):
            sys.exit("the new netlist has output ports that the release lacks")
        for name in new_registers:
            for pin, net in self.new.pins[name].items():
                if net is not None and self.new.direction(name, pin) == "output":
                    routed = self.fresh("net")
                    self.new_nets.append(routed)
                    self.pending_registers.setdefault(name, {})[pin] = routed
                    self.mapped[net] = routed
        deltas = self.find_deltas(changed, points)
        for point in changed:
            name, pin = point
            if name == "port":
                sys.exit(f"output port {pin} changed, which this patch does not handle")
            present = self.final.pins[name][pin]
            if point in deltas and deltas[point][0] == "product":
                # The release's cone stays, and the new product is or'ed onto it.
                routed = self.build_delta(present, deltas[point][1])
            elif point in deltas:
                routed = self.build_copy(present, *deltas[point][1])
            else:
                routed = self.map_net(points[point])
            self.reconnect.append((name, pin, routed))
        for point in added:
            if point[1] not in CLOCK_PINS:
                self.map_net(points[point])
        return new_registers


def sweep(final, reconnect, kept_nets):
    """Cells of the routed netlist that lose every load once the patch reconnects its endpoints."""
    loads = {net: list(cells) for net, cells in final.loads.items()}
    for net in kept_nets:
        loads.setdefault(net, []).append(("patch", "input"))
    for name, pin, _ in reconnect:
        net = final.pins[name][pin]
        loads[net] = [(n, p) for n, p in loads[net] if (n, p) != (name, pin)]
    dead = []
    work = [final.pins[name][pin] for name, pin, _ in reconnect]
    seen = set()
    while work:
        net = work.pop()
        if net in final.outputs or loads.get(net):
            continue
        if net not in final.driver:
            continue
        cell, _ = final.driver[net]
        if cell in seen or final.kind(cell) != "gate":
            continue
        outputs = [n for p, n in final.pins[cell].items() if n is not None and final.direction(cell, p) == "output"]
        if any(loads.get(n) or n in final.outputs for n in outputs):
            continue
        seen.add(cell)
        dead.append(cell)
        for pin, input_net in final.pins[cell].items():
            if input_net is None or final.direction(cell, pin) == "output":
                continue
            loads[input_net] = [(n, p) for n, p in loads[input_net] if n != cell]
            work.append(input_net)
    return dead


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--final", required=True, help="routed netlist of the release")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--ignore", nargs="*", default=[], help="endpoints that only the layout drives (scan)")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--tcl", required=True, help="odb edits to write")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    final = Netlist(args.final, directions)

    patch = Patch(old, new, final, functions, args.prefix, args.ignore, os.path.dirname(os.path.abspath(args.tcl)))
    new_registers = patch.run()
    kept_nets = {net for _, _, connections, _ in patch.new_cells for net in connections.values()}
    kept_nets |= {routed for _, _, routed in patch.reconnect}
    kept_nets |= {patch.mapped[net] for name in new_registers for pin, net in new.pins[name].items()
                  if net is not None and net in patch.mapped}
    dead = sweep(final, patch.reconnect, kept_nets)
    dead_set = set(dead)
    reused_dead = sorted(patch.reused & dead_set)
    if reused_dead:
        sys.exit(f"the patch reuses cells that the sweep removes: {reused_dead[:5]}")

    write_tcl(args.tcl, patch, new_registers, dead, final)
    write_summary(args.summary, patch, new_registers, dead, final)
    with open(args.summary) as handle:
        print("".join(line for line in handle if not line.startswith("  ")), end="")


def write_tcl(path, patch, new_registers, dead, final):
    new = patch.new
    lines = ["# Generated by scripts/eco_patch.py from the release's routed netlist and the new one", ""]
    lines.append("# Nets")
    for net in patch.new_nets:
        lines.append(f"eco_net {tcl_name(net)}")
    lines.append("")
    lines.append("# Gates")
    for cell, master, connections, origin in patch.new_cells:
        pairs = " ".join(f"{pin} {tcl_name(net)}" for pin, net in sorted(connections.items()))
        lines.append(f"eco_gate {tcl_name(cell)} {master} {{{pairs}}}")
    lines.append("")
    lines.append("# Registers")
    groups = {}
    for name in new_registers:
        master = new.masters[name]
        connections = {}
        for pin, net in new.pins[name].items():
            if net is None or pin in CLOCK_PINS:
                continue
            if new.direction(name, pin) == "output":
                connections[pin] = patch.pending_registers[name][pin]
            else:
                connections[pin] = patch.mapped[net]
        # The clock leaf and scan enable come from the nearest scan flop of the
        # release on the same clock, which the layout script picks.
        clock = new.pins[name]["CLK"]
        if clock not in groups:
            siblings = sorted(other for other, _ in new.loads[clock]
                              if other in final.masters and final.masters[other].startswith("SDF"))
            if not siblings:
                sys.exit(f"{name}: no scan flop of the release shares its clock")
            groups[clock] = f"clock_{len(groups) + 1}"
            lines.append(f"eco_clock_group {groups[clock]} {{{' '.join(tcl_name(other) for other in siblings)}}}")
        pairs = " ".join(f"{pin} {tcl_name(net)}" for pin, net in sorted(connections.items()))
        lines.append(f"eco_register {tcl_name(name)} {master} {{{pairs}}} {groups[clock]}")
    lines.append("")
    lines.append("# Endpoints with new logic")
    for name, pin, routed in patch.reconnect:
        lines.append(f"eco_reconnect {tcl_name(name)} {pin} {tcl_name(routed)}")
    lines.append("")
    lines.append("# Cells left without loads")
    for cell in dead:
        lines.append(f"eco_remove {tcl_name(cell)}")
    lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_summary(path, patch, new_registers, dead, final):
    report = patch.report
    kinds = collections.Counter(base_type(master) for _, master, _, _ in patch.new_cells)
    with open(path, "w") as handle:
        handle.write(f"new registers: {len(new_registers)}\n")
        for name in new_registers:
            handle.write(f"  {name}\n")
        handle.write(f"endpoints sent to the prover: {patch.proved_points}, undecided {len(patch.undecided)}\n")
        handle.write(f"matches by value refuted by the prover: {patch.refuted}\n")
        handle.write(f"changed endpoints: {len(report['changed'])}\n")
        for name, pin in report["changed"]:
            handle.write(f"  {name}/{pin}\n")
        handle.write(f"gates added: {len(patch.new_cells)} "
                     f"({', '.join(f'{k} {v}' for k, v in sorted(kinds.items()))})\n")
        handle.write(f"routed cells reused: {len(patch.reused)}\n")
        handle.write(f"inverters on a reused net: {patch.inverted}\n")
        handle.write(f"nets added: {len(patch.new_nets)}\n")
        handle.write(f"endpoints reconnected: {len(patch.reconnect)}, "
                     f"{len(patch.deltas)} of them through one gate on the release's cone\n")
        handle.write(f"cells swept: {len(dead)}\n")
        for cell in dead:
            handle.write(f"  {cell} {final.masters[cell]}\n")


if __name__ == "__main__":
    main()
