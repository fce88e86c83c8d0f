#!/usr/bin/env python3
"""Fan-in cones that a functional change adds to a routed database.

Both the routed database's netlist and the netlist synthesized from the changed RTL are
simulated on the same random words: each register output, port, macro output and block output
gets one word of random bits, and every gate computes its output word from its Liberty
function. An endpoint (an input of a register, clock gate, macro or block, or an output port)
whose word differs between the two has changed. Its new cone is written as an edit list for
the layout's ECO step. With --reuse function, a gate of the new netlist whose words some routed
net already carries reuses that net; with --reuse registers, only registers, macros, blocks and
ports are found, by name, and every gate of the cone becomes a new cell. Equal words are
evidence, not proof, and sign-off's equivalence check of the final netlist is the proof: in
run eco-01 it found reused nets that carry other functions.
"""

import argparse
import gzip
import os
import random
import subprocess
import re
import sys
from collections import defaultdict

def lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def tokens(text):
    return re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\[\d+:\d+\]|[(){},;.]|\S", text)


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.cells = {}          # instance -> master
        self.pins = {}           # instance -> {pin: net}
        self.inputs = {}         # port bit -> net
        self.outputs = {}        # port bit -> net
        self.buses = {}          # name -> (msb, lsb)
        self.read(path)

    def bits(self, name):
        if name in self.buses:
            msb, lsb = self.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            words = statement.strip()
            if not words or words.startswith("endmodule"):
                continue
            head = words.split(None, 1)[0]
            if head in ("input", "output", "wire", "inout"):
                match = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", words, re.S)
                kind, _, msb, lsb, names = match.groups()
                for name in names.split(","):
                    name = clean(name.strip())
                    if msb is not None:
                        self.buses[name] = (int(msb), int(lsb))
                    if kind in ("input", "output"):
                        for bit in self.bits(name):
                            (self.inputs if kind == "input" else self.outputs)[bit] = bit
                continue
            if head == "assign":
                raise SystemExit(f"eco_cones: {path}: assign statements are not handled")
            self.instance(tokens(words), path)

    def instance(self, toks, path):
        master, name = toks[0], clean(toks[1])
        pins = {}
        index = 2
        if toks[index] != "(":
            raise SystemExit(f"eco_cones: {path}: cannot read instance {name}")
        index += 1
        while toks[index] != ")":
            if toks[index] == ",":
                index += 1
                continue
            if toks[index] != ".":
                raise SystemExit(f"eco_cones: {path}: cannot read a pin of {name}")
            pin = toks[index + 1]
            index += 3
            nets = []
            if toks[index] == "{":
                index += 1
                while toks[index] != "}":
                    if toks[index] != ",":
                        nets.extend(self.bits(clean(toks[index])))
                    index += 1
                index += 1
            elif toks[index] != ")":
                nets.extend(self.bits(clean(toks[index])))
                index += 1
            index += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
        self.cells[name] = master
        self.pins[name] = pins


class Functions:
    """Output functions of the cells from their Liberty, on words of WIDTH bits."""

    def __init__(self, paths, width):
        self.mask = (1 << width) - 1
        self.table = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as lib:
                cell = pin = None
                for line in lib:
                    match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                    if match:
                        cell = match.group(1)
                        continue
                    match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                    if match and cell and pin:
                        self.table.setdefault(cell, {})[pin] = self.compile(match.group(1))
                        if self.table[cell][pin] is None:
                            del self.table[cell][pin]

    def compile(self, text):
        tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!*+^&|']", text)
        position = [0]

        def peek():
            return tokens[position[0]] if position[0] < len(tokens) else None

        def take():
            position[0] += 1
            return tokens[position[0] - 1]

        def primary():
            token = take()
            if token == "!":
                return f"(M ^ {primary()})"
            if token == "(":
                inner = expression()
                take()
                result = inner
            else:
                result = {"0": "0", "1": "M"}.get(token, f"v[{token!r}]")
            while peek() == "'":
                take()
                result = f"(M ^ {result})"
            return result

        def product():
            terms = [primary()]
            while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
                if peek() in ("*", "&"):
                    take()
                terms.append(primary())
            return " & ".join(terms) if len(terms) == 1 else "(" + " & ".join(terms) + ")"

        def exclusive():
            terms = [product()]
            while peek() == "^":
                take()
                terms.append(product())
            return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

        def expression():
            terms = [exclusive()]
            while peek() in ("+", "|"):
                take()
                terms.append(exclusive())
            return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

        # A function that does not read whole (a state name of a register, say) is left out,
        # and a gate that needs it stops the run.
        try:
            code = expression()
        except IndexError:
            return None
        if position[0] != len(tokens):
            return None
        return eval(f"lambda v, M: {code}")


def truth_rows(function, pins):
    """Rows of a BLIF cover: the input values, in pin order, for which the function is one."""
    rows = []
    for value in range(1 << len(pins)):
        bits = {pin: (value >> index) & 1 for index, pin in enumerate(pins)}
        if function(bits, 1) & 1:
            rows.append("".join(str(bits[pin]) for pin in pins))
    return rows


def prove_pairs(pairs, routed, new, functions, directions, work):
    """The pairs (routed net, new net) that ABC proves equal, as functions of the shared leaves."""
    lines = []
    inputs = {}
    written = set()

    def leaf_name(key):
        if key not in inputs:
            inputs[key] = f"L{len(inputs)}"
        return inputs[key]

    def emit(simulation, prefix, start):
        stack = [start]
        while stack:
            net = stack.pop()
            name = f"{prefix}:{net}"
            if name in written:
                continue
            written.add(name)
            netlist = simulation.netlist
            if net in netlist.inputs:
                lines.append(f".names {leaf_name(('port', net))} {name}\n1 1")
                continue
            cell, pin = simulation.driver[net]
            master = netlist.cells[cell]
            if simulation.is_boundary(master):
                lines.append(f".names {leaf_name(('out', cell, pin))} {name}\n1 1")
                continue
            pins = sorted(p for p in netlist.pins[cell] if directions[master][p] != "OUTPUT")
            rows = truth_rows(functions.table[master][pin], pins)
            header = " ".join([f"{prefix}:{netlist.pins[cell][p]}" for p in pins] + [name])
            lines.append(f".names {header}" + "".join(f"\n{row} 1" for row in rows))
            stack.extend(netlist.pins[cell][p] for p in pins)

    outputs = []
    for index, (routed_net, new_net) in enumerate(pairs):
        emit(routed, "r", routed_net)
        emit(new, "n", new_net)
        outputs.append(f"d{index}")
        lines.append(f".names r:{routed_net} n:{new_net} d{index}\n10 1\n01 1")
    blif = f"{work}/reuse.blif"
    with open(blif, "w") as handle:
        handle.write(".model reuse\n")
        handle.write(".inputs " + " ".join(inputs.values()) + "\n")
        handle.write(".outputs " + " ".join(outputs) + "\n")
        handle.write("\n".join(lines) + "\n.end\n")
    rest = f"{work}/reuse_rest.aig"
    result = subprocess.run(["yosys-abc", "-c", f"read_blif {blif}; strash; &get; &fraig -x -C 1000; "
                             f"&sat -a -z -C 10000; &w {rest}"], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(rest):
        sys.exit(f"eco_cones: the proof of the reused nets did not run: {result.stdout[-500:]}{result.stderr[-500:]}")
    with open(rest, "rb") as handle:
        data = handle.read().split(b"\n")
    header = data[0].split()
    latches, count = int(header[3]), int(header[4])
    if count != len(pairs):
        sys.exit(f"eco_cones: the proof returned {count} outputs for {len(pairs)} pairs")
    return [pair for index, pair in enumerate(pairs) if data[1 + latches + index].strip() == b"0"]


class Simulation:
    """Words of every net of one netlist, from the leaves' shared random words."""

    def __init__(self, netlist, directions, functions, boundary, leaves):
        self.netlist = netlist
        self.directions = directions
        self.boundary = boundary
        self.driver = {}
        for name, master in netlist.cells.items():
            for pin, net in netlist.pins[name].items():
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    raise SystemExit(f"eco_cones: no direction for {master}/{pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
        self.word = {}
        mask = functions.mask
        for start in list(self.driver) + list(netlist.inputs):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in self.word:
                    stack.pop()
                    continue
                if net in netlist.inputs:
                    self.word[net] = leaves(("port", net))
                    stack.pop()
                    continue
                if net not in self.driver:
                    raise SystemExit(f"eco_cones: net {net} has no driver")
                name, pin = self.driver[net]
                master = netlist.cells[name]
                if self.is_boundary(master):
                    self.word[net] = leaves(("out", name, pin))
                    stack.pop()
                    continue
                if master not in functions.table or pin not in functions.table[master]:
                    raise SystemExit(f"eco_cones: no function for {master}/{pin}")
                inputs = {p: n for p, n in netlist.pins[name].items() if directions[master][p] != "OUTPUT"}
                pending = [n for n in inputs.values() if n not in self.word]
                if pending:
                    stack.extend(pending)
                    continue
                values = {p: self.word[n] for p, n in inputs.items()}
                self.word[net] = functions.table[master][pin](values, mask) & mask
                stack.pop()

    def is_boundary(self, master):
        return any(re.match(pattern, master) for pattern in self.boundary)

    def endpoints(self, skip):
        points = {}
        for name, master in self.netlist.cells.items():
            if not self.is_boundary(master):
                continue
            for pin, net in self.netlist.pins[name].items():
                if self.directions[master][pin] != "OUTPUT" and not any(re.fullmatch(p, pin) for p in skip):
                    points[(name, pin)] = net
        for bit, net in self.netlist.outputs.items():
            if not any(re.fullmatch(p, bit) for p in skip):
                points[("PORT", bit)] = net
        return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("routed", help="netlist of the routed database")
    parser.add_argument("new", help="netlist synthesized from the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of every cell, macro and block")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of every cell")
    parser.add_argument("--boundary", nargs="+", required=True, help="master patterns of registers, clock gates, macros and blocks")
    parser.add_argument("--skip", nargs="*", default=[], help="endpoint pins and ports that layout rewires (scan)")
    parser.add_argument("--width", type=int, default=40960, help="random bits for each leaf and pass, ten chunks")
    parser.add_argument("--passes", type=int, default=8, help="simulation passes")
    parser.add_argument("--reuse", choices=("function", "registers"), default="function",
                        help="take routed gates whose words match (routes, but not proved), or only registers and ports")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco_", help="prefix of new cells and nets")
    parser.add_argument("--out", help="edit list for the ECO step")
    parser.add_argument("--expect-equal", action="store_true",
                        help="compare only: pass if no endpoint differs, as a check of a finished ECO")
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    functions = Functions(args.liberty, args.width)
    generator = random.Random(args.seed)
    routed_netlist = Netlist(args.routed)
    new_netlist = Netlist(args.new)

    # Each leaf's word is made of chunks in which a bit is one with probability 1/2, 1/4 ... 1/32 or
    # 1/2 ... 31/32: a decode of a wide OR (result_index == 0, say) is true only where most
    # leaves are zero, which uniform bits almost never give.
    chunk = args.width // 10

    def biased(depth, ones):
        word = generator.getrandbits(chunk)
        for _ in range(depth):
            word = word | generator.getrandbits(chunk) if ones else word & generator.getrandbits(chunk)
        return word

    # SIGNATURES
    # One word of every net is held for one pass only; a net's signature is the tuple of its
    # words' hashes over all passes.
    routed_signature = defaultdict(tuple)
    new_signature = defaultdict(tuple)
    for _ in range(args.passes):
        leaf_words = {}

        def leaves(key):
            if key not in leaf_words:
                word = 0
                for index, (depth, ones) in enumerate((d, o) for o in (False, True) for d in range(5)):
                    word |= biased(depth, ones) << (index * chunk)
                leaf_words[key] = word
            return leaf_words[key]

        new = Simulation(new_netlist, directions, functions, args.boundary, leaves)
        routed = Simulation(routed_netlist, directions, functions, args.boundary, leaves)
        for net, word in new.word.items():
            new_signature[net] += (hash(word),)
        for net, word in routed.word.items():
            routed_signature[net] += (hash(word),)
        new.word = routed.word = None

    # CHANGED ENDPOINTS
    new_points = new.endpoints(args.skip)
    routed_points = routed.endpoints(args.skip)
    # A register that the change adds is built as a new cell, so its own inputs are not compared.
    added = {name for name, master in new_netlist.cells.items()
             if name not in routed_netlist.cells and re.match(r"(DFF|SDF)", master)}
    missing = sorted(point for point in new_points if point not in routed_points and point[0] not in added)
    if missing:
        sys.exit(f"eco_cones: {len(missing)} endpoints are not in the routed netlist, such as {missing[:3]}")
    changed = sorted(point for point, net in new_points.items()
                     if point[0] not in added and new_signature[net] != routed_signature[routed_points[point]])
    if args.expect_equal:
        for name, pin in changed[:10]:
            print(f"eco_cones: {name}/{pin} differs")
        if changed:
            sys.exit(f"FAIL eco_cones: {len(changed)} of {len(new_points)} endpoints differ")
        print(f"PASS eco_cones: all {len(new_points)} endpoints agree on {args.passes} passes of {args.width} random words")
        return
    if not changed:
        sys.exit("eco_cones: no endpoint changed")
    if not args.out:
        sys.exit("eco_cones: --out is needed for the edit list")

    if args.reuse == "function":
        # ROUTED SIGNALS BY WORD
        # A net driven by a gate is preferred to a buffer's copy of it, and a port or register
        # output to either. The copies of each signal that the new cones use are listed too, so
        # that the layout step can take the copy nearest to each new pin.
        carrier = {}
        copies = defaultdict(list)
        for net, word in routed_signature.items():
            if net in routed_netlist.inputs:
                rank, reference = 0, f"port {net}"
            else:
                name, pin = routed.driver[net]
                master = routed_netlist.cells[name]
                if routed.is_boundary(master):
                    rank = 0
                elif master.startswith("HB") or name.startswith("hold"):
                    rank = 3                                  # hold delay, never a copy to take
                elif master.startswith("BUF"):
                    rank = 2
                else:
                    rank = 1
                reference = f"pin {name} {pin}"
            if word not in carrier or rank < carrier[word][0]:
                carrier[word] = (rank, reference)
            if rank < 3 and not reference.startswith("port"):
                copies[word].append(reference)

    else:
        # ROUTED SIGNALS
        # Only register, macro and block outputs and ports are taken from the routed netlist, by
        # name, and every gate of a changed cone is built anew. A routed gate whose word matched a
        # new gate's was reused at first, but equal words are not equal functions: sign-off's proof
        # found 1,787 registers whose next state differed. The copies of a taken signal are the
        # nets of the buffer tree below it, which the layout step may use for the nearest load.
        carrier = {}
        root = {}
        for net in routed_signature:
            if net in routed_netlist.inputs:
                carrier[("port", net)] = f"port {net}"
                root[net] = net
        for net, (name, pin) in routed.driver.items():
            if routed.is_boundary(routed_netlist.cells[name]):
                carrier[("out", name, pin)] = f"pin {name} {pin}"
                root[net] = net

        def buffer_root(net):
            seen = []
            while net not in root:
                if net not in routed.driver:
                    return None
                name, pin = routed.driver[net]
                master = routed_netlist.cells[name]
                if not master.startswith("BUF") or name.startswith("hold"):
                    return None
                seen.append(net)
                net = next(n for p, n in routed_netlist.pins[name].items() if directions[master][p] != "OUTPUT")
            for copy in seen:
                root[copy] = root[net]
            return root[net]

        copies = defaultdict(list)
        for net, (name, pin) in routed.driver.items():
            if routed_netlist.cells[name].startswith("BUF") and not name.startswith("hold"):
                top = buffer_root(net)
                if top is not None:
                    copies[top].append(f"pin {name} {pin}")

    # PROOF OF THE REUSED NETS
    # Equal words are not equal functions, so each new gate that a routed net would replace is
    # proved equal to it by ABC, over the shared leaves. Only proved nets are reused; any other
    # gate is built anew, and its inputs are looked at in turn.
    proved = set()
    if args.reuse == "function":
        candidates = {}
        stack = [new_netlist.outputs[pin] if name == "PORT" else new_netlist.pins[name][pin] for name, pin in changed]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in new_netlist.inputs:
                continue
            cell, pin = new.driver[net]
            master = new_netlist.cells[cell]
            if new.is_boundary(master):
                continue
            word = new_signature[net]
            if word in carrier:
                kind, *where = carrier[word][1].split()
                candidates[net] = where[0] if kind == "port" else routed_netlist.pins[where[0]][where[1]]
            stack.extend(n for p, n in new_netlist.pins[cell].items() if directions[master][p] != "OUTPUT")
        work = os.path.dirname(os.path.abspath(args.out))
        pairs = sorted((routed_net, new_net) for new_net, routed_net in candidates.items())
        proved = {new_net for routed_net, new_net in prove_pairs(pairs, routed, new, functions, directions, work)}
        print(f"eco_cones: {len(proved)} of {len(pairs)} routed nets proved equal to new gates and reused")

    # NEW CONES
    cells = {}
    connections = []
    new_nets = {}

    def reference(net):
        if args.reuse == "function" and new_signature[net] in carrier:
            if net in proved:
                return carrier[new_signature[net]][1]
        if net in new_netlist.inputs:
            return carrier.get(("port", net), f"port {net}")
        name, pin = new.driver[net]
        master = new_netlist.cells[name]
        if new.is_boundary(master):
            if name in added:
                return added_register(name, pin)
            if args.reuse == "function":
                return f"pin {name} {pin}"
            if ("out", name, pin) not in carrier:
                sys.exit(f"eco_cones: the routed netlist has no output {name}/{pin}")
            return carrier[("out", name, pin)]
        if net not in new_nets:
            new_nets[net] = args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")
            cell = args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")
            cells[cell] = master
            connections.append((cell, pin, f"net {new_nets[net]}"))
            for input_pin, input_net in sorted(new_netlist.pins[name].items()):
                if directions[master][input_pin] != "OUTPUT":
                    connections.append((cell, input_pin, reference(input_net)))
        return f"net {new_nets[net]}"

    # ADDED REGISTERS
    # An added register keeps its name. Its clock is the leaf net of a routed register that it
    # feeds, which the layout step reads from that register's clock pin.
    loads = defaultdict(list)
    for cell, pins in new_netlist.pins.items():
        for pin, net in pins.items():
            if directions[new_netlist.cells[cell]][pin] != "OUTPUT":
                loads[net].append(cell)

    def added_register(name, pin):
        master = new_netlist.cells[name]
        net = new_netlist.pins[name][pin]
        if net in new_nets:
            return f"net {new_nets[net]}"
        new_nets[net] = args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")
        cells[name] = master
        connections.append((name, pin, f"net {new_nets[net]}"))
        # The first routed registers that it reaches through gates, in breadth-first order
        donors = []
        front = [net]
        seen = {net}
        while front and not donors:
            following = []
            for load_net in front:
                for cell in loads[load_net]:
                    cell_master = new_netlist.cells[cell]
                    if cell in routed_netlist.cells and re.match(r"(DFF|SDF)", routed_netlist.cells[cell]):
                        donors.append(cell)
                    elif not new.is_boundary(cell_master):
                        for output_pin, output_net in new_netlist.pins[cell].items():
                            if directions[cell_master][output_pin] == "OUTPUT" and output_net not in seen:
                                seen.add(output_net)
                                following.append(output_net)
            front = following
        # A register of the same module comes first.
        module = name.rsplit(".", 1)[0]
        donors = sorted(set(donors), key=lambda cell: (cell.rsplit(".", 1)[0] != module, cell))
        if not donors:
            sys.exit(f"eco_cones: the added register {name} feeds no routed register to take its clock from")
        for input_pin, input_net in sorted(new_netlist.pins[name].items()):
            if directions[master][input_pin] == "OUTPUT":
                continue
            if input_pin == "CLK":
                connections.append((name, input_pin, f"clock {donors[0]} CLK"))
            else:
                connections.append((name, input_pin, reference(input_net)))
        return f"net {new_nets[net]}"

    sys.setrecursionlimit(100000)
    endpoints = []
    for name, pin in changed:
        net = new_netlist.outputs[pin] if name == "PORT" else new_netlist.pins[name][pin]
        endpoints.append((name, pin, reference(net)))

    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/lib/eco_cones.py from {args.routed} and {args.new}\n")
        for cell, master in sorted(cells.items()):
            out.write(f"cell {cell} {master}\n")
        for net in sorted(new_nets.values()):
            out.write(f"net {net}\n")
        for cell, pin, ref in connections:
            out.write(f"connect {cell} {pin} {ref}\n")
        for name, pin, ref in endpoints:
            out.write(f"endpoint {name} {pin} {ref}\n")
        used = {c[2] for c in connections} | {e[2] for e in endpoints}
        if args.reuse == "function":
            # Copies are the nets of the buffer tree below a reused net, which are equal to it
            # by structure.
            children = defaultdict(list)
            for cell, master in routed_netlist.cells.items():
                if master.startswith("BUF") and not cell.startswith("hold"):
                    pins = routed_netlist.pins[cell]
                    source = next(n for p, n in pins.items() if directions[master][p] != "OUTPUT")
                    children[source].append((cell, next(p for p in pins if directions[master][p] == "OUTPUT")))
            for rank, ref in sorted(carrier.values(), key=lambda item: item[1]):
                if ref not in used:
                    continue
                kind, *where = ref.split()
                top = where[0] if kind == "port" else routed_netlist.pins[where[0]][where[1]]
                tree = []
                stack = [top]
                while stack:
                    for cell, pin in children[stack.pop()]:
                        tree.append(f"pin {cell} {pin}")
                        stack.append(routed_netlist.pins[cell][pin])
                if tree:
                    out.write(f"copies {ref} | {' | '.join(sorted(tree))}\n")
        else:
            for net in sorted(copies):
                name, pin = routed.driver[net] if net in routed.driver else (None, None)
                ref = f"pin {name} {pin}" if name else f"port {net}"
                if ref in used:
                    out.write(f"copies {ref} | {' | '.join(sorted(copies[net]))}\n")

    kinds = defaultdict(int)
    for name, pin in changed:
        kinds["port" if name == "PORT" else new_netlist.cells[name]] += 1
    print(f"eco_cones: {len(changed)} changed endpoints ({', '.join(f'{k} {v}' for k, v in sorted(kinds.items()))})")
    print(f"eco_cones: {len(added)} added registers{': ' + ', '.join(sorted(added)) if added else ''}")
    print(f"eco_cones: {len(cells)} new cells, {len(new_nets)} new nets, "
          f"{sum(1 for c in connections if not c[2].startswith('net'))} inputs from routed nets")


if __name__ == "__main__":
    main()
