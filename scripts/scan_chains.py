#!/usr/bin/env python3
"""Scan chains as a final netlist wires them.

scripts/scan_chains.py NETLIST [--lane LANE_NETLIST] [--probe REGEX]
                       [--list FILE] [--lengths] [--probes-svh FILE]

Each chain is traced from the net of its scan_in port: a net leads to the one
SI pin that it reaches, directly or through buffers (port, repair and hold
buffers), and on from that flop's QN, until it reaches the chain's scan_out
port. At the top, a chain that enters a lane partition's scan_in[k] goes on
from the partition's scan_out[k], and counts the partition's chain k, traced
the same way in LANE_NETLIST. A net that reaches no continuation, or more
than one, fails.

--list writes each chain's order (the scan DEF's information as a list: one
line a flop, or a partition's chain as one line), --lengths prints
"+lengthN=L" for every chain, and --probes-svh writes, for each flop whose
name matches --probe, its chain and position (1 at scan_in) for the scan
shift bench. A probe flop on no chain fails.
"""

import argparse
import re
import sys

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].rstrip()
    return name


def split_top(text):
    """Split a connection list on commas outside braces."""
    parts, depth, current = [], 0, []
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def parse_nets(expr):
    """Nets of a connection, most significant bit first for a concatenation."""
    expr = expr.strip()
    if expr.startswith("{"):
        inner = expr[1:expr.rindex("}")]
        nets = []
        for part in split_top(inner):
            nets.extend(parse_nets(part))
        return nets
    if not expr:
        return [None]
    return [unescape(expr)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}         # port name -> direction
        self.cells = {}         # instance -> (master, {pin: [nets]})
        self.loads = {}         # net -> [(instance, pin, bit)]


def read_module(path, top):
    text = open(path).read()
    start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        sys.exit(f"FAIL scan_chains: no module {top} in {path}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    module = Module(top)
    # Statements end with ';'. Escaped names end with a space and hold no ';'.
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        head = statement.split(" ", 1)[0]
        if head in ("input", "output", "inout"):
            name = statement.split()[-1]
            module.ports[unescape(name)] = head
            continue
        if head in ("wire", "assign", "(", ")") or head.startswith("("):
            if head == "assign":
                sys.exit(f"FAIL scan_chains: {path}: assign statements are not read: {statement[:80]}")
            continue
        match = re.match(r"(\S+)\s+(\\\S+ |\S+)\s*\((.*)\)$", statement)
        if not match:
            continue
        master, instance, connections = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for connection in split_top(connections):
            pin_match = re.match(r"\s*\.(\S+?)\s*\((.*)\)\s*$", connection)
            if not pin_match:
                sys.exit(f"FAIL scan_chains: {path}: unread connection '{connection.strip()[:80]}' of {instance}")
            pins[pin_match.group(1)] = parse_nets(pin_match.group(2))
        module.cells[instance] = (master, pins)
        for pin, nets in pins.items():
            width = len(nets)
            for index, net in enumerate(nets):
                if net is not None:
                    module.loads.setdefault(net, []).append((instance, pin, width - 1 - index))
    return module


def pin_net(module, instance, pin, bit=0):
    nets = module.cells[instance][1].get(pin)
    if not nets:
        return None
    return nets[len(nets) - 1 - bit]


def next_steps(module, net, chain):
    """Continuations reached from a net, each with the inverters passed on the way:
    ('flop', inst, inverters), ('block', inst, bit, inverters) or ('out', None, inverters)."""
    found, seen, queue = [], set(), [(net, 0)]
    while queue:
        current, inverters = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == f"scan_out[{chain}]":
            found.append(("out", None, inverters))
        for instance, pin, bit in module.loads.get(current, []):
            master = module.cells[instance][0]
            if pin == "SI":
                found.append(("flop", instance, inverters))
            elif pin == "scan_in" and "SI" not in module.cells[instance][1]:
                found.append(("block", instance, bit, inverters))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                out = pin_net(module, instance, "Y")
                if out is not None:
                    queue.append((out, inverters + (1 if INVERTER.match(master) else 0)))
    return found


def trace(module, chain, lanes):
    """A chain's order as (name, flops, inversion parity at its output) entries, and the
    chain's parity at scan_out. Each flop inverts, since it has QN only."""
    net = f"scan_in[{chain}]"
    if net not in module.loads:
        sys.exit(f"FAIL scan_chains: {module.name} has no loads on {net}")
    order, seen, parity = [], set(), 0
    while True:
        steps = next_steps(module, net, chain)
        if len(steps) != 1:
            sys.exit(f"FAIL scan_chains: {module.name} chain {chain}: net {net} reaches {len(steps)} continuations "
                     f"({', '.join(str(step[1]) for step in steps[:4])})")
        step = steps[0]
        parity ^= step[-1] & 1
        if step[0] == "out":
            return order, parity
        if step[0] == "flop":
            instance = step[1]
            if instance in seen:
                sys.exit(f"FAIL scan_chains: {module.name} chain {chain} loops at {instance}")
            seen.add(instance)
            parity ^= 1
            order.append((instance, 1, parity))
            net = pin_net(module, instance, "QN")
        else:
            instance, bit = step[1], step[2]
            if lanes is None:
                sys.exit(f"FAIL scan_chains: chain {chain} enters {instance}, and no --lane netlist was given")
            length, lane_parity = lanes[bit]
            parity ^= lane_parity
            order.append((f"{instance}/chain {bit}", length, parity))
            net = pin_net(module, instance, "scan_out", bit)
        if net is None:
            sys.exit(f"FAIL scan_chains: {module.name} chain {chain}: {order[-1][0]} has no output net")


def chains_of(module, lanes):
    count = len([net for net in module.loads if re.fullmatch(r"scan_in\[\d+\]", net)])
    if count == 0:
        sys.exit(f"FAIL scan_chains: {module.name} has no scan_in nets")
    return [trace(module, chain, lanes) for chain in range(count)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default=None)
    parser.add_argument("--lane", default=None)
    parser.add_argument("--probe", default=None)
    parser.add_argument("--list", default=None)
    parser.add_argument("--lengths", action="store_true")
    parser.add_argument("--probes-svh", default=None)
    args = parser.parse_args()

    lanes = None
    if args.lane:
        lane = read_module(args.lane, "eye_lane")
        lanes = [(sum(entry[1] for entry in chain), parity) for chain, parity in chains_of(lane, None)]
    top = args.top or ("eye_lane" if args.lane is None else "travertine_eye")
    module = read_module(args.netlist, top)
    traced = chains_of(module, lanes)
    chains = [chain for chain, _ in traced]
    parities = [parity for _, parity in traced]
    lengths = [sum(entry[1] for entry in chain) for chain in chains]

    for index, length in enumerate(lengths):
        print(f"{top} chain {index}: {length} flops, {'inverting' if parities[index] else 'not inverting'}",
              file=sys.stderr)
    if args.list:
        with open(args.list, "w") as out:
            out.write(f"# Scan chains of {top} as {args.netlist} wires them, written by scripts/scan_chains.py\n")
            out.write("# chain position cell (a partition's chain counts its flops)\n")
            for index, chain in enumerate(chains):
                out.write(f"chain {index} length {lengths[index]} from scan_in[{index}] to scan_out[{index}], "
                          f"{'inverting' if parities[index] else 'not inverting'}\n")
                position = 0
                for name, length, _ in chain:
                    position += length
                    if length == 1:
                        out.write(f"{index} {position} {name}\n")
                    else:
                        out.write(f"{index} {position - length + 1}-{position} {name} ({length} flops)\n")
    if args.lengths:
        print(" ".join(f"+length{index}={length}" for index, length in enumerate(lengths)))
    if args.probes_svh:
        if not args.probe:
            sys.exit("FAIL scan_chains: --probes-svh needs --probe")
        pattern = re.compile(args.probe)
        wanted = sorted(name for name, (master, pins) in module.cells.items() if pattern.fullmatch(name) and "SI" in pins)
        if not wanted:
            sys.exit(f"FAIL scan_chains: no scan flop matches {args.probe}")
        where = {}
        for index, chain in enumerate(chains):
            position = 0
            for name, length, parity in chain:
                position += length
                if length == 1:
                    where[name] = (index, position, parity)
        missing = [name for name in wanted if name not in where]
        if missing:
            sys.exit(f"FAIL scan_chains: {len(missing)} of {len(wanted)} probe flops on no chain: {', '.join(missing[:4])}")
        with open(args.probes_svh, "w") as out:
            out.write("// Probe flops of the scan shift bench, written by scripts/scan_chains.py\n")
            out.write(f"localparam int PROBES = {len(wanted)};\n")
            out.write("wire [PROBES-1:0] probe_qn;\n")
            out.write("int probe_chain [PROBES];\nint probe_position [PROBES];\nbit probe_invert [PROBES];\n"
                      "string probe_name [PROBES];\n")
            for number, name in enumerate(wanted):
                out.write(f"assign probe_qn[{number}] = dut.\\{name} .QN;\n")
            out.write("initial begin\n")
            for number, name in enumerate(wanted):
                chain, position, parity = where[name]
                out.write(f"  probe_chain[{number}] = {chain}; probe_position[{number}] = {position}; "
                          f"probe_invert[{number}] = {parity}; "
                          f"probe_name[{number}] = \"{name}\";\n")
            out.write("end\n")
        print(f"{len(wanted)} probe flops on chains", file=sys.stderr)


if __name__ == "__main__":
    main()
