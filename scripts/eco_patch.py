#!/usr/bin/env python3
"""Functional patch of a routed netlist towards a resynthesized one."""

import argparse
import gzip
import hashlib
import itertools
import os
import random
import re
import subprocess
import sys
from collections import defaultdict, deque

import numpy

WIDTH = 4096
MASK = (1 << WIDTH) - 1
LIB_GROUPS = ["INVBUF_{vt}_SS_nldm_220122.lib.gz", "SIMPLE_{vt}_SS_nldm_211120.lib.gz",
              "AO_{vt}_SS_nldm_211120.lib.gz", "OA_{vt}_SS_nldm_211120.lib.gz",
              "SEQ_{vt}_SS_nldm_220123.lib"]
MACRO_LIBS = ["fakeram_256x64.lib", "fakeram7_256x32.lib"]
SCAN_OUTPUTS = "scan_out"

# solver counterexamples are written into the low bits of the patterns, since
# random patterns miss differences that need an 8-bit compare and more to match.
# each is also copied with a few inputs flipped, so that the conditions under
# which the netlists differ fill most patterns.
COUNTEREXAMPLES = defaultdict(dict)
COUNTEREXAMPLE_BITS = 256
VARIANT_BITS = 3072
VARIANT_FLIP = 16


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.inputs = []
        self.outputs = {}
        self.buses = {}
        self.truth = {}
        self.classes = {}

    def compile(self):
        for pin, text in self.outputs.items():
            tree = parse_function(text)
            used = sorted(function_inputs(tree))
            order = [name for name in self.inputs if name in used]
            self.outputs[pin] = (tree, order)
            rows = 1 << len(order)
            truth = 0
            for row in range(rows):
                values = {name: (row >> index) & 1 for index, name in enumerate(order)}
                if evaluate_tree(tree, values, 1):
                    truth |= 1 << row
            self.truth[pin] = (len(order), truth)
            self.classes[pin] = symmetric_classes(len(order), truth)


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*+&|^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, term())
        return node

    def term():
        node = xor_term()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_term())
        return node

    def xor_term():
        node = factor()
        while peek() == "^":
            take()
            node = ("xor", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    return expression()


def function_inputs(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    names = set()
    for child in tree[1:]:
        names |= function_inputs(child)
    return names


def evaluate_tree(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return evaluate_tree(tree[1], values, mask) ^ mask
    left = evaluate_tree(tree[1], values, mask)
    right = evaluate_tree(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def smt_tree(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return "(not %s)" % smt_tree(tree[1], names)
    return "(%s %s %s)" % (kind, smt_tree(tree[1], names), smt_tree(tree[2], names))


def truth_swap(count, truth, first, second):
    result = 0
    for row in range(1 << count):
        a = (row >> first) & 1
        b = (row >> second) & 1
        swapped = row & ~((1 << first) | (1 << second)) | (b << first) | (a << second)
        if (truth >> swapped) & 1:
            result |= 1 << row
    return result


def truth_permute(count, truth, target):
    result = 0
    for row in range(1 << count):
        moved = 0
        for index in range(count):
            if (row >> index) & 1:
                moved |= 1 << target[index]
        if (truth >> moved) & 1:
            result |= 1 << row
    return result


def reduced(cell, pin, nets):
    """A gate's function over its distinct input nets."""
    distinct = list(dict.fromkeys(nets))
    count, truth = cell.truth[pin]
    if len(distinct) == count:
        return distinct, truth
    position = {net: index for index, net in enumerate(distinct)}
    result = 0
    for row in range(1 << len(distinct)):
        original = 0
        for index, net in enumerate(nets):
            if (row >> position[net]) & 1:
                original |= 1 << index
        if (truth >> original) & 1:
            result |= 1 << row
    return distinct, result


MATCHINGS = {}


def matchings(count, btruth, ptruth):
    """Class-to-class maps of inputs under which two functions agree."""
    key = (count, btruth, ptruth)
    if key in MATCHINGS:
        return MATCHINGS[key]
    bclasses = symmetric_classes(count, btruth)
    pclasses = symmetric_classes(count, ptruth)
    found = []
    if sorted(map(len, bclasses)) == sorted(map(len, pclasses)):
        tried = 0
        for order in itertools.permutations(range(len(pclasses))):
            if any(len(bclasses[index]) != len(pclasses[image]) for index, image in enumerate(order)):
                continue
            tried += 1
            if tried > 720:
                break
            target = list(range(count))
            for index, image in enumerate(order):
                for position, other in zip(bclasses[index], pclasses[image]):
                    target[position] = other
            if truth_permute(count, ptruth, target) == btruth:
                found.append((bclasses, [pclasses[image] for image in order]))
    MATCHINGS[key] = found
    return found


def symmetric_classes(count, truth):
    classes = []
    for index in range(count):
        for group in classes:
            if truth_swap(count, truth, group[0], index) == truth:
                group.append(index)
                break
        else:
            classes.append([index])
    return classes


def group_end(text, start):
    depth = 1
    for brace in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return brace.start()
    return len(text)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = text[match.end():group_end(text, match.end())]
            cell = Cell(name)
            if "clock_gating_integrated_cell" in body:
                cell.kind = "icg"
            elif re.search(r"\n\s*(ff|latch)\s*\(", body):
                cell.kind = "seq"
            elif name.startswith("fakeram"):
                cell.kind = "macro"
            position = 0
            pin_start = re.compile(r"\n\s*(pin|bus)\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{")
            while True:
                pin = pin_start.search(body, position)
                if pin is None:
                    break
                end = group_end(body, pin.end())
                chunk = body[pin.end():end]
                position = end
                direction = re.search(r"\bdirection\s*:\s*(\w+)", chunk)
                direction = direction.group(1) if direction else "input"
                pin_name = pin.group(2)
                if pin.group(1) == "bus":
                    cell.buses[pin_name] = direction
                elif direction == "input":
                    cell.inputs.append(pin_name)
                elif direction == "output":
                    function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", chunk)
                    cell.outputs[pin_name] = function.group(1) if function else None
            if cell.kind == "comb":
                if not cell.outputs:
                    cell.kind = "phys"
                elif any(value is None for value in cell.outputs.values()):
                    cell.kind = "unknown"
                else:
                    cell.compile()
                    if all(cell.truth[pin][0] == 0 for pin in cell.outputs):
                        cell.kind = "tie"
            cells[name] = cell
    return cells


def library_paths():
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    paths = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in LIB_GROUPS:
            paths.append(os.path.join(lib_dir, "asap7sc7p5t_" + group.format(vt=vt)))
    paths += [os.path.join(lib_dir, name) for name in MACRO_LIBS]
    return paths


# verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.ports = {}
        self.port_order = []
        self.instances = {}
        self.wires = set()
        self.read(path)
        self.cells = cells
        self.index()

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0
        count = len(tokens)

        def name_of(token):
            return token[1:] if token.startswith("\\") else token

        def expression():
            nonlocal position
            token = tokens[position]
            if token == "{":
                position += 1
                items = []
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    items.append(expression())
                position += 1
                return items
            if token == ")":
                return None
            position += 1
            if "'" in token:
                return "1'b%s" % token[-1]
            name = name_of(token)
            if position < count and tokens[position] == "[":
                name += "[%s]" % tokens[position + 1]
                position += 3
            return name

        while position < count:
            token = tokens[position]
            if token == "module":
                position += 2
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif token in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                names = []
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        names.append(name_of(tokens[position]))
                    position += 1
                position += 1
                for name in names:
                    bits = [name] if width is None else ["%s[%d]" % (name, bit) for bit in
                                                         range(max(width), min(width) - 1, -1)]
                    for bit in bits:
                        if token == "wire":
                            self.wires.add(bit)
                        else:
                            self.ports[bit] = token
                            self.port_order.append(bit)
            elif token == "assign":
                raise SystemExit("eco: %s: assign statements are not handled" % path)
            elif token == "endmodule":
                position += 1
            else:
                master = token
                instance = name_of(tokens[position + 1])
                position += 2
                if tokens[position] != "(":
                    raise SystemExit("eco: %s: unexpected %s after %s" % (path, tokens[position], master))
                position += 1
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    pin = tokens[position + 1]
                    position += 3
                    pins[pin] = expression()
                    position += 1
                position += 2
                self.instances[instance] = (master, pins)

    def index(self):
        self.driver = {}
        self.sinks = defaultdict(list)
        self.kind = {}
        for name in [name for name, (master, pins) in self.instances.items()
                     if master not in self.cells and not pins]:
            del self.instances[name]
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                raise SystemExit("eco: %s: no library cell %s" % (self.path, master))
            self.kind[name] = cell.kind
            for pin, net in pins.items():
                for index, bit in enumerate(self.pin_bits(master, pin, net)):
                    if bit is None:
                        continue
                    key = (name, pin, index)
                    if self.is_output(master, pin):
                        if bit in self.driver:
                            raise SystemExit("eco: %s: net %s has two drivers" % (self.path, bit))
                        self.driver[bit] = key
                    else:
                        self.sinks[bit].append(key)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port, 0)
            else:
                self.sinks[port].append(("port", port, 0))

    def pin_bits(self, master, pin, net):
        if net is None:
            return []
        if isinstance(net, list):
            return list(reversed(net))
        return [net]

    def is_output(self, master, pin):
        cell = self.cells[master]
        return pin in cell.outputs or cell.buses.get(pin) == "output"


# simulation and structure

def pattern(name, salt):
    digest = hashlib.sha256(("%s/%s" % (salt, name)).encode()).digest()
    seed = int.from_bytes(digest[:8], "little")
    value = 0
    state = seed or 1
    for _ in range(WIDTH // 64):
        state ^= (state << 13) & 0xFFFFFFFFFFFFFFFF
        state ^= state >> 7
        state ^= (state << 17) & 0xFFFFFFFFFFFFFFFF
        value = (value << 64) | state
    for bit, level in COUNTEREXAMPLES.get(name, {}).items():
        value = value | (1 << bit) if level else value & ~(1 << bit)
    return value


def spread_counterexamples(count):
    if not count:
        return
    generator = random.Random(1)
    for name, bits in COUNTEREXAMPLES.items():
        for bit in range(count, VARIANT_BITS):
            source = bit % count
            if source in bits:
                bits[bit] = bits[source] ^ (generator.randrange(VARIANT_FLIP) == 0)


def free_name(netlist, key):
    owner, pin, index = key
    if owner == "port":
        return "port:" + pin
    kind = netlist.kind[owner]
    if kind == "seq":
        return "reg:" + owner
    if kind == "icg":
        return "gate:" + owner
    return "macro:%s:%s:%d" % (owner, pin, index)


class Model:
    """Signatures and structural keys of every net of one netlist."""

    def __init__(self, netlist, keys, salt):
        self.netlist = netlist
        self.keys = keys
        self.salt = salt
        self.value = {}
        self.key = {}
        self.order = []
        self.topological()
        self.simulate()

    def topological(self):
        netlist = self.netlist
        pending = {}
        users = defaultdict(set)
        ready = deque()
        for name, (master, pins) in netlist.instances.items():
            if netlist.kind[name] not in ("comb", "tie"):
                continue
            cell = netlist.cells[master]
            needed = set()
            for pin in cell.inputs:
                driver = netlist.driver.get(pins.get(pin))
                if driver and driver[0] != "port" and netlist.kind[driver[0]] in ("comb", "tie"):
                    needed.add(driver[0])
            pending[name] = len(needed)
            for source in needed:
                users[source].add(name)
            if not needed:
                ready.append(name)
        while ready:
            name = ready.popleft()
            self.order.append(name)
            for user in users[name]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(self.order) != len(pending):
            raise SystemExit("eco: %s: combinational loop" % self.netlist.path)

    def source(self, net):
        if net is None:
            return 0, self.keys.intern(("const", 0))
        if net.startswith("1'b"):
            constant = int(net[-1]) if net[-1] in "01" else 0
            return (MASK if constant else 0), self.keys.intern(("const", constant))
        driver = self.netlist.driver.get(net)
        if driver is None:
            return 0, self.keys.intern(("const", 0))
        name = free_name(self.netlist, driver)
        return pattern(name, self.salt), self.keys.intern(("var", name))

    def simulate(self):
        netlist = self.netlist
        for net, driver in netlist.driver.items():
            if driver[0] == "port" or netlist.kind[driver[0]] not in ("comb", "tie"):
                self.value[net], self.key[net] = self.source(net)
        for name in self.order:
            master, pins = netlist.instances[name]
            cell = netlist.cells[master]
            for pin, (tree, order) in cell.outputs.items():
                net = pins.get(pin)
                if net is None:
                    continue
                values = {}
                keys = []
                for input_pin in order:
                    value, key = self.lookup(pins.get(input_pin))
                    values[input_pin] = value
                    keys.append(key)
                self.value[net] = evaluate_tree(tree, values, MASK)
                self.key[net] = self.keys.gate(cell, pin, keys)

    def lookup(self, net):
        if net is None or net.startswith("1'b") or net not in self.value:
            return self.source(net)
        return self.value[net], self.key[net]


class Keys:
    """Interned structural keys: gates seen through buffers and inverter pairs."""

    def __init__(self):
        self.table = {}
        self.items = []

    def intern(self, item):
        found = self.table.get(item)
        if found is None:
            found = len(self.items)
            self.table[item] = found
            self.items.append(item)
        return found

    def negate(self, key):
        item = self.items[key]
        if item[0] == "not":
            return item[1]
        if item[0] == "const":
            return self.intern(("const", 1 - item[1]))
        return self.intern(("not", key))

    def gate(self, cell, pin, keys):
        count, truth = cell.truth[pin]
        if count == 0:
            return self.intern(("const", truth & 1))
        if count == 1 and truth == 0b10:
            return keys[0]
        if count == 1 and truth == 0b01:
            return self.negate(keys[0])
        ordered = list(keys)
        for group in cell.classes[pin]:
            values = sorted(keys[index] for index in group)
            for index, value in zip(group, values):
                ordered[index] = value
        return self.intern(("gate", count, truth, tuple(ordered)))


# proofs

class Prover:
    """Combinational miters between cones of the two netlists, in one solver session."""

    def __init__(self, models, timeout_ms=20000):
        self.models = models
        self.defined = set()
        self.declared = set()
        self.process = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.send("(set-option :timeout %d)" % timeout_ms)
        self.checks = 0
        self.record = False
        self.recorded = 0

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def ask(self, text):
        self.send(text)
        self.send('(echo "done")')
        self.process.stdin.flush()
        lines = []
        while True:
            line = self.process.stdout.readline()
            if not line:
                raise SystemExit("eco: the solver stopped")
            line = line.strip()
            if line == "done":
                return lines
            lines.append(line)

    def term(self, side, net):
        model = self.models[side]
        netlist = model.netlist
        stack = [net]
        definitions = []
        while stack:
            current = stack[-1]
            name = self.symbol(side, current)
            if name in self.defined or name in self.declared:
                stack.pop()
                continue
            driver = netlist.driver.get(current) if current and not current.startswith("1'b") else None
            if driver is None or driver[0] == "port" or netlist.kind[driver[0]] not in ("comb", "tie"):
                stack.pop()
                self.declare_source(side, current)
                continue
            master, pins = netlist.instances[driver[0]]
            cell = netlist.cells[master]
            tree, order = cell.outputs[driver[1]]
            missing = [pins.get(pin) for pin in order if self.symbol(side, pins.get(pin)) not in self.defined
                       and self.symbol(side, pins.get(pin)) not in self.declared]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            names = {pin: self.symbol(side, pins.get(pin)) for pin in order}
            definitions.append("(define-fun %s () Bool %s)" % (name, smt_tree(tree, names)))
            self.defined.add(name)
        for line in definitions:
            self.send(line)
        return self.symbol(side, net)

    def symbol(self, side, net):
        model = self.models[side]
        if net is None or net.startswith("1'b"):
            return "k_%s" % ("1" if net == "1'b1" else "0")
        driver = model.netlist.driver.get(net)
        if driver is None:
            return "k_0"
        if driver[0] == "port" or model.netlist.kind[driver[0]] not in ("comb", "tie"):
            return "|v:%s|" % free_name(model.netlist, driver)
        return "|%s:%s|" % (side, net)

    def declare_source(self, side, net):
        name = self.symbol(side, net)
        if name in self.declared:
            return
        self.declared.add(name)
        if name == "k_0":
            self.send("(define-fun k_0 () Bool false)")
        elif name == "k_1":
            self.send("(define-fun k_1 () Bool true)")
        else:
            self.send("(declare-const %s Bool)" % name)

    def equal(self, left_side, left_net, right_side, right_net, negated=False):
        self.checks += 1
        left = self.term(left_side, left_net)
        right = self.term(right_side, right_net)
        relation = "=" if negated else "distinct"
        answer = self.ask("(push)\n(assert (%s %s %s))\n(check-sat)" % (relation, left, right))
        if answer and answer[-1] == "sat" and self.record:
            self.record_model(self.support(left_side, left_net) | self.support(right_side, right_net))
        self.ask("(pop)")
        return bool(answer) and answer[-1] == "unsat"

    def support(self, side, net):
        netlist = self.models[side].netlist
        names = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current is None or current in seen or current.startswith("1'b"):
                continue
            seen.add(current)
            driver = netlist.driver.get(current)
            if driver is None:
                continue
            if driver[0] == "port" or netlist.kind[driver[0]] not in ("comb", "tie"):
                names.add(self.symbol(side, current))
                continue
            master, pins = netlist.instances[driver[0]]
            stack.extend(pins.get(pin) for pin in netlist.cells[master].outputs[driver[1]][1])
        return names

    def record_model(self, names):
        bit = self.recorded
        if bit >= COUNTEREXAMPLE_BITS or not names:
            return
        self.recorded += 1
        text = " ".join(self.ask("(get-value (%s))" % " ".join(sorted(names))))
        for name, level in re.findall(r"\(\|v:([^|]*)\|\s+(true|false)\)", text):
            COUNTEREXAMPLES[name][bit] = level == "true"

    def close(self):
        self.process.stdin.close()
        self.process.wait()


# the patch

class Lookup:
    """Nets of one model that can stand for a patched net."""

    def __init__(self, model, side, patched, prover, forbidden=()):
        self.model = model
        self.side = side
        self.patched = patched
        self.prover = prover
        self.by_key = defaultdict(list)
        self.by_value = defaultdict(list)
        netlist = model.netlist
        forbidden = set(forbidden)
        for net, key in model.key.items():
            driver = netlist.driver.get(net)
            if driver is None or net in forbidden:
                continue
            if driver[0] == "port" and driver[1] == "clk":
                continue
            if driver[0] != "port" and netlist.kind[driver[0]] == "icg":
                continue
            self.by_key[key].append(net)
            self.by_value[model.value[net]].append(net)
        # a port's own net is taken last: the layout keeps it between the
        # port and its buffer alone (dont_touch), and the buffer's output
        # carries the same signal
        for table in (self.by_key, self.by_value):
            for nets in table.values():
                nets.sort(key=lambda net: netlist.driver[net][0] == "port")

    def find(self, pnet, negated=False):
        value, key = self.patched.lookup(pnet)
        if negated:
            value ^= MASK
            key = self.model.keys.negate(key)
        if self.by_key.get(key):
            return self.by_key[key][0]
        for tried, net in enumerate(self.by_value.get(value, [])):
            if tried >= 6:
                break
            if self.prover.equal("p", pnet, self.side, net, negated):
                return net
        return None


class Patch:
    def __init__(self, base, patched, prover):
        self.base = base
        self.patched = patched
        self.prover = prover
        self.bnet = base.netlist
        self.pnet = patched.netlist
        self.proven = {}
        self.substitutions = []
        self.moves = []
        self.cuts = []
        self.redriven = set()
        self.made_by = {}
        self.new_cells = []
        self.new_nets = []
        self.connections = []
        self.impl_of = {}
        self.count = 0
        self.new_flops = []

    # equivalence of a patched net and a base net, by structure or by proof
    def same(self, pnet, bnet):
        if self.patched.key.get(pnet) is not None and self.patched.key.get(pnet) == self.base.key.get(bnet):
            return True
        pvalue = self.patched.lookup(pnet)[0]
        bvalue = self.base.lookup(bnet)[0]
        if pvalue != bvalue:
            return False
        pair = (pnet, bnet)
        if pair not in self.proven:
            self.proven[pair] = self.prover.equal("p", pnet, "b", bnet)
        return self.proven[pair]

    # base cones: buffers and inverter pairs seen through
    def base_root(self, net):
        while True:
            driver = self.bnet.driver.get(net)
            if driver is None or driver[0] == "port" or self.bnet.kind[driver[0]] != "comb":
                return net
            master, pins = self.bnet.instances[driver[0]]
            cell = self.bnet.cells[master]
            count, truth = cell.truth[driver[1]]
            if count == 1 and truth == 0b10:
                net = pins[cell.outputs[driver[1]][1][0]]
                continue
            if count == 1 and truth == 0b01:
                inner = pins[cell.outputs[driver[1]][1][0]]
                inner_driver = self.bnet.driver.get(inner)
                if inner_driver and inner_driver[0] != "port" and self.bnet.kind[inner_driver[0]] == "comb":
                    inner_master, inner_pins = self.bnet.instances[inner_driver[0]]
                    inner_cell = self.bnet.cells[inner_master]
                    if inner_cell.truth[inner_driver[1]] == (1, 0b01) and len(self.bnet.sinks[inner]) == 1:
                        net = inner_pins[inner_cell.outputs[inner_driver[1]][1][0]]
                        continue
            return net

    def patched_root(self, net):
        while True:
            driver = self.pnet.driver.get(net)
            if driver is None or driver[0] == "port" or self.pnet.kind[driver[0]] != "comb":
                return net
            master, pins = self.pnet.instances[driver[0]]
            cell = self.pnet.cells[master]
            if cell.truth[driver[1]] == (1, 0b10):
                net = pins[cell.outputs[driver[1]][1][0]]
                continue
            return net

    def logical_sinks(self, net):
        """Sink pins of a base net through its buffer tree and inverter pairs."""
        result = []
        stack = [net]
        while stack:
            current = stack.pop()
            for sink in self.bnet.sinks.get(current, []):
                owner, pin, index = sink
                if owner != "port" and self.bnet.kind[owner] == "comb":
                    master, pins = self.bnet.instances[owner]
                    cell = self.bnet.cells[master]
                    outputs = list(cell.outputs)
                    if len(outputs) == 1 and cell.truth[outputs[0]] == (1, 0b10):
                        stack.append(pins[outputs[0]])
                        continue
                    if len(outputs) == 1 and cell.truth[outputs[0]] == (1, 0b01):
                        inner = pins[outputs[0]]
                        users = self.bnet.sinks.get(inner, [])
                        if len(users) == 1 and users[0][0] != "port" and self.bnet.kind[users[0][0]] == "comb":
                            second_master, second_pins = self.bnet.instances[users[0][0]]
                            second = self.bnet.cells[second_master]
                            second_outputs = list(second.outputs)
                            if len(second_outputs) == 1 and second.truth[second_outputs[0]] == (1, 0b01):
                                stack.append(second_pins[second_outputs[0]])
                                continue
                result.append(sink)
        return result

    def observation_points(self, netlist):
        points = {}
        for name, (master, pins) in netlist.instances.items():
            kind = netlist.kind[name]
            cell = netlist.cells[master]
            if kind == "seq":
                points[("reg", name)] = ((name, "D", 0), pins.get("D"))
            elif kind == "icg":
                points[("gate", name)] = ((name, "ENA", 0), pins.get("ENA"))
            elif kind == "macro":
                for pin, direction in cell.buses.items():
                    if direction != "input":
                        continue
                    for index, bit in enumerate(netlist.pin_bits(master, pin, pins.get(pin))):
                        points[("macro", name, pin, index)] = ((name, pin, index), bit)
                for pin in cell.inputs:
                    if pin in pins and pin != "clk":
                        points[("macro", name, pin, 0)] = ((name, pin, 0), pins[pin])
        for port, direction in netlist.ports.items():
            if direction == "output" and not port.startswith(SCAN_OUTPUTS + "["):
                points[("port", port)] = (("port", port, 0), port)
        return points

    # pin-level desires of the patched netlist, from the observation points back
    def correspond(self, base_points, patched_points, rounds=3):
        """Pin-level desires, repeated so that ambiguous pairings follow the others' votes."""
        self.votes = {}
        for _ in range(rounds):
            self.correspond_once(base_points, patched_points)
            votes = defaultdict(lambda: defaultdict(int))
            for (owner, pin, index), pnet in self.desired.items():
                if owner == "port":
                    continue
                master, pins = self.bnet.instances[owner]
                bnet = self.bnet.pin_bits(master, pin, pins.get(pin))[index]
                if bnet is not None:
                    votes[self.base_root(bnet)][self.patched.lookup(pnet)[1]] += 1
            self.votes = votes

    def correspond_once(self, base_points, patched_points):
        desired = {}
        for point, (pin, net) in base_points.items():
            if point in patched_points:
                desired[pin] = patched_points[point][1]
        order = self.base.order
        for name in reversed(order):
            master, pins = self.bnet.instances[name]
            cell = self.bnet.cells[master]
            outputs = list(cell.outputs)
            if len(outputs) != 1:
                continue
            output = outputs[0]
            count, truth = cell.truth[output]
            net = pins.get(output)
            if net is None or (count == 1 and truth == 0b10):
                continue
            if self.base_root(net) != net:
                continue
            target, minority = self.agreed(net, desired)
            if target is None or minority:
                continue
            proot = self.patched_root(target)
            pdriver = self.pnet.driver.get(proot)
            if pdriver is None or pdriver[0] == "port" or self.pnet.kind[pdriver[0]] != "comb":
                continue
            pmaster, ppins = self.pnet.instances[pdriver[0]]
            pcell = self.pnet.cells[pmaster]
            border = cell.outputs[output][1]
            porder = pcell.outputs[pdriver[1]][1]
            bnets, btruth = reduced(cell, output, [pins.get(pin) for pin in border])
            pnets, ptruth = reduced(pcell, pdriver[1], [ppins.get(pin) for pin in porder])
            if len(bnets) != len(pnets):
                continue
            pairing = self.pair_inputs(len(bnets), btruth, ptruth, bnets, pnets)
            if pairing is None:
                continue
            chosen = dict(zip(bnets, pairing))
            for pin in border:
                desired[(name, pin, 0)] = chosen[pins.get(pin)]
        self.desired = desired

    def agreed(self, net, desired):
        """The function that most loads of a base net want, and the loads that want another."""
        groups = {}
        sinks = self.logical_sinks(net)
        for sink in sinks:
            wanted = desired.get(sink)
            if wanted is not None:
                groups.setdefault(self.patched.lookup(wanted)[1], [wanted, []])[1].append(sink)
        if not groups:
            return None, []
        target, members = max(groups.values(), key=lambda group: len(group[1]))
        members = set(members)
        return target, [sink for sink in sinks if sink not in members]

    def pair_inputs(self, count, btruth, ptruth, bnets, pnets):
        best = None
        for classes, images in matchings(count, btruth, ptruth):
            pairing = [None] * count
            score = 0
            for group, image in zip(classes, images):
                left = [pnets[position] for position in image]
                chosen = [None] * len(left)
                for test in (1, 0):
                    for slot, position in enumerate(group):
                        if chosen[slot] is not None:
                            continue
                        wanted = self.base.lookup(bnets[position])[test]
                        for candidate, pnet in enumerate(left):
                            if pnet is not None and self.patched.lookup(pnet)[test] == wanted:
                                chosen[slot] = pnet
                                left[candidate] = None
                                score += 1
                                break
                # changed inputs pair as most other gates pair them, then by the nearest signature
                distances = []
                for slot, position in enumerate(group):
                    if chosen[slot] is not None:
                        continue
                    value = self.base.lookup(bnets[position])[0]
                    votes = self.votes.get(self.base_root(bnets[position])) if bnets[position] else None
                    for candidate, pnet in enumerate(left):
                        if pnet is not None:
                            distance = bin(value ^ self.patched.lookup(pnet)[0]).count("1")
                            if votes:
                                distance -= WIDTH * votes.get(self.patched.lookup(pnet)[1], 0)
                            distances.append((distance, slot, candidate))
                for distance, slot, candidate in sorted(distances):
                    if chosen[slot] is None and left[candidate] is not None:
                        chosen[slot] = left[candidate]
                        left[candidate] = None
                        score -= distance / WIDTH / WIDTH
                for slot, position in enumerate(group):
                    pairing[position] = chosen[slot]
            if best is None or score > best[0]:
                best = (score, pairing)
        return best[1] if best else None

    def pin_net(self, pin):
        owner, pin_name, index = pin
        if owner == "port":
            return pin_name
        master, pins = self.bnet.instances[owner]
        return self.bnet.pin_bits(master, pin_name, pins.get(pin_name))[index]

    # substitutions of base nets by patched functions, each tried in simulation
    def search(self, base_points, patched_points, differing, budget=150, log=None):
        base = self.base
        netlist = self.bnet
        position = {name: index for index, name in enumerate(base.order)}
        gate_of = {}
        users = defaultdict(set)
        for name in base.order:
            master, pins = netlist.instances[name]
            cell = netlist.cells[master]
            for pin in cell.outputs:
                if pins.get(pin):
                    gate_of[pins[pin]] = (name, pin)
            for pin in cell.inputs:
                if pins.get(pin):
                    users[pins[pin]].add(name)
        values = dict(base.value)
        targets = {}
        watched = defaultdict(list)
        for point, (pin, bnet) in base_points.items():
            if point in patched_points and bnet is not None:
                targets[point] = (bnet, self.patched.lookup(patched_points[point][1])[0])
                watched[bnet].append(point)
        forced = set(differing)

        def value(net):
            if net is None:
                return 0
            if net.startswith("1'b"):
                return MASK if net[-1] == "1" else 0
            return values[net] if net in values else base.lookup(net)[0]

        def wrong(point):
            bnet, target = targets[point]
            return point in forced or value(bnet) != target

        cones = {}

        def cone(root):
            if root not in cones:
                gates = set()
                stack = [root]
                seen = set()
                while stack:
                    net = stack.pop()
                    if net in seen:
                        continue
                    seen.add(net)
                    for gate in users.get(net, ()):
                        if gate not in gates:
                            gates.add(gate)
                            master, pins = netlist.instances[gate]
                            stack.extend(pins[pin] for pin in netlist.cells[master].outputs if pins.get(pin))
                cones[root] = (sorted(gates, key=position.get), seen)
            return cones[root]

        def propagate(root, new_value):
            gates, nets = cone(root)
            changed = {root: new_value}
            for gate in gates:
                master, pins = netlist.instances[gate]
                cell = netlist.cells[master]
                for pin, (tree, order) in cell.outputs.items():
                    net = pins.get(pin)
                    if net is None or net == root:
                        continue
                    inputs = {}
                    for input_pin in order:
                        source = pins.get(input_pin)
                        inputs[input_pin] = changed[source] if source in changed else value(source)
                    changed[net] = evaluate_tree(tree, inputs, MASK)
            errors = []
            for net in nets:
                for point in watched.get(net, ()):
                    target = targets[point][1]
                    errors.append((point, value(net) ^ target, changed.get(net, value(net)) ^ target))
            return changed, errors

        def judge(errors, flips):
            fixed = broken = closer = 0
            for point, before, after in errors:
                result = (before & ~flips) | (after & flips)
                closer += before.bit_count() - result.bit_count()
                if point in forced:
                    continue
                if before and not result:
                    fixed += 1
                elif result and not before:
                    broken += 1
            return fixed, broken, closer

        words = lambda number: numpy.frombuffer(number.to_bytes(WIDTH // 8, "little"), dtype=numpy.uint64)
        spare = [net for net in self.patched.value if self.pnet.driver.get(net) and self.pnet.driver[net][0] != "port"
                 and self.pnet.kind[self.pnet.driver[net][0]] in ("comb", "seq", "tie")]
        spare_words = numpy.stack([words(self.patched.value[net]) for net in spare])

        def popcounts(mask_words):
            return numpy.bitwise_count(spare_words & mask_words[None, :]).sum(axis=1).astype(numpy.int64)

        def side_input(root, errors):
            """One gate ahead of a base net: the side input that mends the most."""
            wrong_before = 0
            wrong_after = 0
            for _, before, after in errors:
                wrong_before |= before
                wrong_after |= after
            good = wrong_before & ~wrong_after
            harmful = wrong_after & ~wrong_before
            current = value(root)
            best = None
            for kind, flippable in (("and", current), ("or", current ^ MASK)):
                gain = good & flippable
                if not gain:
                    continue
                risk = harmful & flippable
                gain_hits = popcounts(words(gain))
                risk_hits = popcounts(words(risk))
                for invert in (False, True):
                    # an and gate flips the net where its side input is 0, an or gate where it is 1
                    if (kind == "and") == invert:
                        hits, harms = gain_hits, risk_hits
                    else:
                        hits, harms = gain.bit_count() - gain_hits, risk.bit_count() - risk_hits
                    ranked = numpy.where(harms == 0, hits, -1)
                    index = int(numpy.argmax(ranked))
                    if ranked[index] > 0 and (best is None or ranked[index] > best[0]):
                        best = (int(ranked[index]), kind, spare[index], invert)
            return best

        costs = {}

        def cost(pnet):
            pnet = self.patched_root(pnet)
            if pnet in costs:
                return costs[pnet]
            costs[pnet] = 0
            found = self.patched.lookup(pnet)[0] in base_values
            total = 0
            if not found:
                driver = self.pnet.driver.get(pnet)
                if driver and driver[0] != "port" and self.pnet.kind[driver[0]] == "comb":
                    master, pins = self.pnet.instances[driver[0]]
                    order = self.pnet.cells[master].outputs[driver[1]][1]
                    total = 1 + sum(cost(pins[pin]) for pin in order)
                else:
                    total = 1
            costs[pnet] = min(total, 200)
            return costs[pnet]

        base_values = set(base.value.values())
        wishes = defaultdict(lambda: defaultdict(int))
        for pin, pnet in self.desired.items():
            if pin[0] == "port":
                continue
            bnet = self.pin_net(pin)
            if bnet is not None and not bnet.startswith("1'b"):
                wishes[self.base_root(bnet)][pnet] += 1

        nearest = self.nearest(targets, gate_of)

        done = set()
        while True:
            open_points = [point for point in targets if wrong(point)]
            if not open_points:
                break
            fanin = set()
            stack = [targets[point][0] for point in open_points]
            while stack:
                net = stack.pop()
                if net in fanin or net not in gate_of:
                    continue
                fanin.add(net)
                master, pins = netlist.instances[gate_of[net][0]]
                stack.extend(pins.get(pin) for pin in netlist.cells[master].inputs if pins.get(pin))
            roots = sorted(net for net in fanin if net not in done and self.base_root(net) == net)
            best = None

            def consider(rank, substitution, new_value):
                nonlocal best
                if best is None or rank > best[0]:
                    best = (rank, substitution, new_value)

            replacements = []
            for root in roots:
                for pnet, votes in wishes.get(root, {}).items():
                    if self.patched.lookup(pnet)[0] != value(root):
                        replacements.append((-votes, root, pnet))
            replacements.sort()
            close = sorted((distance, root, pnet) for root in roots for distance, pnet in nearest.get(root, [])
                           if self.patched.lookup(pnet)[0] != value(root))
            for _, root, pnet in replacements[:budget] + close[:budget]:
                target = self.patched.lookup(pnet)[0]
                changed, errors = propagate(root, value(root) ^ MASK)
                fixed, broken, closer = judge(errors, value(root) ^ target)
                if not broken and closer > 0:
                    consider(((fixed > 0), fixed / (1 + cost(pnet)), closer), (root, "replace", pnet, False), target)
            for root in roots:
                changed, errors = propagate(root, value(root) ^ MASK)
                found = side_input(root, errors)
                if found is None:
                    continue
                _, kind, pnet, invert = found
                side = self.patched.lookup(pnet)[0] ^ (MASK if invert else 0)
                new_value = value(root) & side if kind == "and" else value(root) | side
                fixed, broken, closer = judge(errors, value(root) ^ new_value)
                if not broken and closer > 0:
                    consider(((fixed > 0), fixed / (2 + invert + cost(pnet)), closer), (root, kind, pnet, invert), new_value)
            if best is None:
                break
            rank, substitution, new_value = best
            changed, _ = propagate(substitution[0], new_value)
            values.update(changed)
            done.add(substitution[0])
            self.substitutions.append(substitution)
            if log:
                still = len([point for point in targets if wrong(point)])
                log("search: %s %s %s%s, %d points still open" % (
                    substitution[0], substitution[1], "!" if substitution[3] else "", substitution[2], still))

    def nearest(self, targets, gate_of, count=3):
        """For each changed base net, the patched nets of new function nearest to it by signature."""
        base_values = set(self.base.value.values())
        fresh = [net for net, value in self.patched.value.items() if value not in base_values]
        patched_values = set(self.patched.value.values())
        open_nets = [targets[point][0] for point in targets if self.base.lookup(targets[point][0])[0] != targets[point][1]]
        fanin = set()
        stack = list(open_nets)
        while stack:
            net = stack.pop()
            if net in fanin or net not in gate_of:
                continue
            fanin.add(net)
            master, pins = self.bnet.instances[gate_of[net][0]]
            stack.extend(pins.get(pin) for pin in self.bnet.cells[master].inputs if pins.get(pin))
        roots = sorted(net for net in fanin if self.base_root(net) == net and self.base.value[net] not in patched_values)
        if not fresh or not roots:
            return {}

        def words(value):
            return numpy.frombuffer(value.to_bytes(WIDTH // 8, "little"), dtype=numpy.uint64)

        fresh_words = numpy.stack([words(self.patched.value[net]) for net in fresh])
        result = {}
        for start in range(0, len(roots), 32):
            chunk = roots[start:start + 32]
            chunk_words = numpy.stack([words(self.base.value[net]) for net in chunk])
            distances = numpy.bitwise_count(chunk_words[:, None, :] ^ fresh_words[None, :, :]).sum(axis=2)
            for row, root in enumerate(chunk):
                order = numpy.argsort(distances[row])[:count]
                result[root] = [(int(distances[row][index]), fresh[index]) for index in order
                                if 0 < distances[row][index] < WIDTH // 8]
        return result

    def taint(self, roots):
        tainted = set()
        stack = list(roots)
        while stack:
            net = stack.pop()
            if net in tainted:
                continue
            tainted.add(net)
            for owner, pin, index in self.bnet.sinks.get(net, []):
                if owner != "port" and self.bnet.kind[owner] == "comb":
                    master, pins = self.bnet.instances[owner]
                    stack.extend(pins[name] for name in self.bnet.cells[master].outputs if pins.get(name))
        return tainted

    def redrive(self, lookup):
        for root, kind, pnet, invert in self.substitutions:
            driver = self.bnet.driver[root]
            sinks = self.bnet.sinks.get(root, [])
            if kind != "replace":
                side = self.implement(pnet, lookup)
                if invert:
                    side = self.new_cell(None, "INVx1_ASAP7_75t_R", {"A": side}, "Y")
                kept = self.new_name() + "_old"
                self.new_nets.append(kept)
                self.cuts.append(driver[:2])
                self.connections.append((driver[0], driver[1], kept))
                master = "AND2x2_ASAP7_75t_R" if kind == "and" else "OR2x2_ASAP7_75t_R"
                name = self.new_name()
                self.new_cells.append((name, master))
                self.connections.append((name, "A", kept))
                self.connections.append((name, "B", side))
                self.connections.append((name, "Y", root))
                continue
            target = self.implement(pnet, lookup)
            if target in self.made_by and target not in self.redriven:
                self.rename(target, root)
                self.redriven.add(root)
                self.cuts.append(driver[:2])
            elif len(sinks) > 4 or any(sink[0] == "port" for sink in sinks):
                name = self.new_name()
                self.new_cells.append((name, "BUFx2_ASAP7_75t_R"))
                self.connections.append((name, "A", target))
                self.connections.append((name, "Y", root))
                self.cuts.append(driver[:2])
            else:
                for sink in sinks:
                    self.moves.append((sink, target))

    def rename(self, old, new):
        self.new_nets.remove(old)
        self.connections = [(name, pin, new if net == old else net) for name, pin, net in self.connections]
        for key, value in list(self.impl_of.items()):
            if value == old:
                self.impl_of[key] = new
        self.made_by[new] = self.made_by.pop(old)

    # a net for a patched net: an existing one, or new cells
    def implement(self, pnet, lookup):
        pnet = self.patched_root(pnet)
        if pnet in self.impl_of:
            return self.impl_of[pnet]
        found = lookup.find(pnet)
        if found is not None:
            self.impl_of[pnet] = found
            return found
        if pnet.startswith("1'b"):
            raise SystemExit("eco: constant %s needs a tie cell" % pnet)
        driver = self.pnet.driver.get(pnet)
        if driver is None or driver[0] == "port":
            raise SystemExit("eco: patched net %s has no counterpart" % pnet)
        kind = self.pnet.kind[driver[0]]
        if kind == "seq":
            return self.new_flop(driver[0], pnet)
        if kind not in ("comb", "tie"):
            raise SystemExit("eco: patched net %s comes from a new %s %s" % (pnet, kind, driver[0]))
        master, pins = self.pnet.instances[driver[0]]
        cell = self.pnet.cells[master]
        order = cell.outputs[driver[1]][1]
        if cell.truth[driver[1]][0] > 1:
            complement = lookup.find(pnet, negated=True)
            if complement is not None:
                return self.new_cell(pnet, "INVx1_ASAP7_75t_R", {"A": complement}, "Y")
        inputs = {pin: self.implement(pins[pin], lookup) for pin in order}
        return self.new_cell(pnet, master, inputs, driver[1])

    def new_name(self):
        self.count += 1
        return "eco_%d" % self.count

    def new_cell(self, pnet, master, inputs, output):
        name = self.new_name()
        net = name + "_" + output.lower()
        self.new_cells.append((name, master))
        self.new_nets.append(net)
        for pin, source in inputs.items():
            self.connections.append((name, pin, source))
        self.connections.append((name, output, net))
        self.made_by[net] = name
        if pnet is not None:
            self.impl_of[pnet] = net
        return net

    def new_flop(self, register, pnet):
        master, pins = self.pnet.instances[register]
        flavour = master.rsplit("_", 1)[1]
        net = "eco_" + re.sub(r"[^A-Za-z0-9]+", "_", register).strip("_") + "_qn"
        self.impl_of[pnet] = net
        self.new_nets.append(net)
        clock = self.pnet.driver.get(pins["CLK"])
        clock = "clk" if clock[0] == "port" else clock[0]
        self.new_flops.append((register, "SDFHx1_ASAP7_75t_" + flavour, clock))
        self.connections.append((register, "QN", net))
        return net


def edited_netlist(base_netlist, patch, sweep=True):
    """The base netlist with the edits made, and the cells they leave without loads swept."""
    instances = {name: (master, dict(pins)) for name, (master, pins) in base_netlist.instances.items()}
    for (owner, pin, index), target in patch.moves:
        master, pins = instances[owner]
        if isinstance(pins[pin], list):
            bits = list(pins[pin])
            bits[len(bits) - 1 - index] = target
            pins[pin] = bits
        else:
            pins[pin] = target
    for owner, pin in patch.cuts:
        instances[owner][1][pin] = None
    for name, master in patch.new_cells:
        instances[name] = (master, {})
    for register, master, clock in patch.new_flops:
        instances[register] = (master, {"SE": "scan_en", "SI": "1'b0", "CLK": "clk"})
    for name, pin, net in patch.connections:
        instances[name][1][pin] = net
    netlist = Netlist.__new__(Netlist)
    netlist.path = "edited base"
    netlist.ports = base_netlist.ports
    netlist.port_order = base_netlist.port_order
    netlist.wires = set()
    netlist.instances = instances
    netlist.cells = base_netlist.cells
    netlist.index()
    if not sweep:
        return netlist, []

    removed = []
    loads = {net: len(sinks) for net, sinks in netlist.sinks.items()}
    stack = [name for name in base_netlist.instances if netlist.kind[name] in ("comb", "tie")]
    gone = set()
    while stack:
        name = stack.pop()
        if name in gone:
            continue
        master, pins = instances[name]
        cell = netlist.cells[master]
        if any(pins.get(pin) and loads.get(pins[pin], 0) > 0 for pin in cell.outputs):
            continue
        gone.add(name)
        removed.append(name)
        for pin in cell.inputs:
            source = pins.get(pin)
            if source is None or source.startswith("1'b"):
                continue
            loads[source] -= 1
            driver = netlist.driver.get(source)
            if loads[source] == 0 and driver and driver[0] != "port" and driver[0] in base_netlist.instances:
                stack.append(driver[0])
    for name in removed:
        del instances[name]
    netlist.index()
    return netlist, removed


def tcl_name(name):
    return "{%s}" % name


def database_name(name):
    """Brackets inside an instance name are escaped in the database, as the netlist reader does."""
    return name.replace("[", "\\[").replace("]", "\\]")


def write_edits(path, patch, edited, removed):
    base = patch.bnet
    gone = set(removed)
    lines = ["set block [ord::get_db_block]", "set db [ord::get_db]", ""]
    lines.append("# new nets")
    for net in patch.new_nets:
        lines.append("odb::dbNet_create $block %s" % tcl_name(net))
    lines.append("")
    lines.append("# new cells")
    for name, master in patch.new_cells:
        lines.append("odb::dbInst_create $block [$db findMaster %s] %s" % (master, tcl_name(name)))
    for register, master, clock in patch.new_flops:
        lines.append("odb::dbInst_create $block [$db findMaster %s] %s" % (master, tcl_name(database_name(register))))
    lines.append("")
    lines.append("# drivers that give up their nets")
    for owner, pin in patch.cuts:
        if owner not in gone:
            lines.append("[[$block findInst %s] findITerm %s] disconnect" % (tcl_name(owner), pin))
    lines.append("")
    lines.append("# rewired pins of kept cells")
    for (owner, pin, index), target in patch.moves:
        if owner in gone:
            continue
        master, pins = base.instances[owner]
        pin_name = pin if not isinstance(pins[pin], list) else "%s[%d]" % (pin, index)
        lines.append("set iterm [[$block findInst %s] findITerm %s]" % (tcl_name(owner), tcl_name(pin_name)))
        lines.append("$iterm disconnect")
        lines.append("$iterm connect [$block findNet %s]" % tcl_name(target))
    lines.append("")
    lines.append("# pins of the new cells")
    for name, pin, net in patch.connections:
        lines.append("[[$block findInst %s] findITerm %s] connect [$block findNet %s]" % (tcl_name(name), pin, tcl_name(net)))
    lines.append("")
    lines.append("# cells left without loads")
    for name in removed:
        lines.append("odb::dbInst_destroy [$block findInst %s]" % tcl_name(name))
    dead = sorted(net for net in set(base.driver) | set(base.sinks)
                  if net not in edited.driver and not edited.sinks.get(net) and net not in base.ports)
    touched = set()
    for (owner, pin, index), target in patch.moves:
        if owner not in gone:
            touched.add(target)
            touched.add(patch.pin_net((owner, pin, index)))
    for owner, pin in patch.cuts:
        touched.add(base.instances[owner][1][pin])
    for name, pin, net in patch.connections:
        touched.add(net)
    lines.append("")
    lines.append("set eco_cells {%s}" % " ".join(tcl_name(name) for name, _ in patch.new_cells))
    lines.append("set eco_flops {%s}" % " ".join("{%s %s}" % (tcl_name(database_name(register)), tcl_name(clock))
                                                for register, _, clock in patch.new_flops))
    lines.append("set eco_dead_nets {%s}" % " ".join(tcl_name(net) for net in dead))
    lines.append("set eco_touched_nets {%s}" % " ".join(tcl_name(net) for net in sorted(touched - set(dead))))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--limit", type=int, default=300)
    arguments = parser.parse_args()

    def log(text):
        print(text, flush=True)

    cells = read_liberty(library_paths())
    base_netlist = Netlist(arguments.base, cells)
    patched_netlist = Netlist(arguments.patched, cells)
    keys = Keys()
    base = Model(base_netlist, keys, "eco")
    patched = Model(patched_netlist, keys, "eco")
    prover = Prover({"b": base, "p": patched})
    patch = Patch(base, patched, prover)

    base_points = patch.observation_points(base_netlist)
    patched_points = patch.observation_points(patched_netlist)
    gone = sorted(point for point in base_points if point not in patched_points)
    if gone:
        raise SystemExit("eco: points of the base with no counterpart: %s" % gone[:10])

    def rebuild():
        nonlocal base, patched, patch
        base = Model(base_netlist, keys, "eco")
        patched = Model(patched_netlist, keys, "eco")
        prover.models = {"b": base, "p": patched}
        proven = patch.proven
        patch = Patch(base, patched, prover)
        patch.proven = proven

    def classify(limit):
        changed = []
        for point, (pin, bnet) in sorted(base_points.items()):
            if not patch.same(patched_points[point][1], bnet):
                changed.append(point)
            if prover.recorded >= limit:
                return changed, False
        return changed, True

    # points whose function changed, by signature or by proof; the solver's
    # counterexamples join the patterns, 32 at a time
    prover.record = True
    while True:
        limit = prover.recorded + 32 if prover.recorded < COUNTEREXAMPLE_BITS else COUNTEREXAMPLE_BITS + 1
        changed, complete = classify(limit)
        if complete:
            break
        log("eco: %d counterexamples join the patterns" % prover.recorded)
        rebuild()
    prover.record = False
    spread_counterexamples(prover.recorded)
    rebuild()
    differing = [point for point in changed if patched.lookup(patched_points[point][1])[0]
                 == base.lookup(base_points[point][1])[0]]
    log("eco: %d of %d points changed, %d of them only by proof, %d counterexamples" % (
        len(changed), len(base_points), len(differing), prover.recorded))

    # substitutions, then the new drivers of the substituted nets
    patch.correspond(base_points, patched_points)
    patch.search(base_points, patched_points, differing, log=log)
    tainted = patch.taint(substitution[0] for substitution in patch.substitutions)
    patch.redrive(Lookup(base, "b", patched, prover, tainted))

    # what the substitutions left open is mended at the points, as are the new flops' inputs
    edited, _ = edited_netlist(base_netlist, patch, sweep=False)
    edited_model = Model(edited, keys, "eco")
    prover.models["e"] = edited_model
    lookup = Lookup(edited_model, "e", patched, prover)
    edited_points = patch.observation_points(edited)
    mended = 0
    for point, (pin, bnet) in sorted(edited_points.items()):
        if point not in patched_points or point not in base_points:
            continue
        pnet = patched_points[point][1]
        if edited_model.lookup(bnet)[1] == patched.lookup(pnet)[1]:
            continue
        if edited_model.lookup(bnet)[0] == patched.lookup(pnet)[0] and point not in differing:
            if prover.equal("p", pnet, "e", bnet):
                continue
        if pin[0] == "port":
            raise SystemExit("eco: output %s is still wrong" % pin[1])
        patch.moves.append((pin, patch.implement(pnet, lookup)))
        mended += 1
    for register, master, clock in list(patch.new_flops):
        pins = patched_netlist.instances[register][1]
        patch.connections.append((register, "D", patch.implement(pins["D"], lookup)))
    log("eco: %d substitutions, %d points mended at their pins" % (len(patch.substitutions), mended))
    edited, removed = edited_netlist(base_netlist, patch)

    # the edited base against the patched netlist, at every point
    check_model = Model(edited, keys, "eco")
    check_points = patch.observation_points(edited)
    checker = Prover({"b": check_model, "p": patched})
    failures = []
    proofs = 0
    for point, (pin, pnet) in sorted(patched_points.items()):
        if point not in check_points:
            failures.append("missing %s" % (point,))
            continue
        bnet = check_points[point][1]
        if check_model.lookup(bnet)[1] == patched.lookup(pnet)[1]:
            continue
        if check_model.lookup(bnet)[0] != patched.lookup(pnet)[0]:
            failures.append("differs %s" % (point,))
            continue
        if point not in changed and point in base_points and base.key.get(base_points[point][1]) == check_model.key.get(bnet):
            continue
        proofs += 1
        if not checker.equal("p", pnet, "b", bnet):
            failures.append("unproven %s" % (point,))
    prover.close()
    checker.close()

    by_master = defaultdict(int)
    for _, master in patch.new_cells:
        by_master[master] += 1
    kept_moves = [(pin, target) for pin, target in patch.moves if pin[0] not in set(removed)]
    lines = [
        "base %s: %d cells" % (arguments.base, len(base_netlist.instances)),
        "patched %s: %d cells" % (arguments.patched, len(patched_netlist.instances)),
        "points changed: %d" % len(changed),
        "cells added: %d" % len(patch.new_cells),
        "flops added: %d" % len(patch.new_flops),
        "cells removed: %d" % len(removed),
        "nets given a new driver: %d" % len(patch.substitutions),
        "pins of kept cells rewired: %d" % len(kept_moves),
        "solver checks: %d in the search, %d in the check" % (prover.checks, proofs),
        "check: %s" % ("every point matches" if not failures else "%d points fail" % len(failures)),
    ]
    summary = list(lines)
    summary += ["  changed %s" % " ".join(str(item) for item in point) for point in changed]
    summary += ["  added %d %s" % (count, master) for master, count in sorted(by_master.items())]
    summary += ["  flop %s %s clock %s" % flop for flop in patch.new_flops]
    summary += ["  substituted %s: %s %s%s" % (root, kind, "!" if invert else "", pnet)
                for root, kind, pnet, invert in patch.substitutions]
    summary += ["  removed %s %s" % (name, base_netlist.instances[name][0]) for name in removed]
    summary += ["  rewired %s/%s[%d] to %s" % (pin + (target,)) for pin, target in kept_moves]
    summary += ["  failed %s" % failure for failure in failures[:50]]
    with open(arguments.summary, "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(lines))
    if failures:
        sys.exit(1)
    total = len(patch.new_cells) + len(patch.new_flops)
    if total > arguments.limit:
        print("eco: %d cells added, over the limit of %d" % (total, arguments.limit))
        sys.exit(1)
    write_edits(arguments.edits, patch, edited, removed)


if __name__ == "__main__":
    # sets of net names iterate in the order of their string hashes, which
    # decides between equal nets, so the patch repeats only with a fixed seed
    if os.environ.get("PYTHONHASHSEED") != "0":
        os.environ["PYTHONHASHSEED"] = "0"
        os.execv(sys.executable, [sys.executable] + sys.argv)
    main()
