#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
SCAN_FLOP = re.compile(r"SDF[HL]")
BUFFER = re.compile(r"(BUF|HB\d)")
INVERTER = re.compile(r"INV")


def tokens(text):
    for token in TOKEN.findall(text):
        if not token.startswith("//") and not token.startswith("/*"):
            yield token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as netlist:
            stream = list(tokens(netlist.read()))
        position = 0

        def take(expected=None):
            nonlocal position
            token = stream[position]
            if expected is not None and token != expected:
                raise SystemExit(f"FAIL {path}: '{expected}' expected, '{token}' found near token {position}")
            position += 1
            return token

        def peek():
            return stream[position] if position < len(stream) else None

        def name():
            word = take()
            if peek() == "[" and stream[position + 2] == "]":
                take("[")
                index = take()
                take("]")
                return f"{word}[{index}]"
            if peek() == "[" and stream[position + 2] == ":":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{word}[{bit}]" for bit in range(high, low + step, step)]
            return word

        def expression(module):
            if peek() == "{":
                take("{")
                bits = []
                while True:
                    bits += expression(module)
                    if take() == "}":
                        return bits
            if re.match(r"\d+'", peek() or ""):
                value = take()
                width, digits = value.split("'")
                return [f"const:{value}"] * int(width)
            if peek() == ")":
                return []
            word = name()
            if isinstance(word, list):
                return word
            base = word.split("[")[0] if not word.startswith("\\") else word
            if word in module.widths and module.widths[word] is not None:
                high, low = module.widths[word]
                step = -1 if high >= low else 1
                return [f"{word}[{bit}]" for bit in range(high, low + step, step)]
            return [word]

        while position < len(stream):
            if take() != "module":
                continue
            module = Module(take())
            modules[module.name] = module
            if peek() == "(":
                take("(")
                while peek() != ")":
                    word = take()
                    if word != ",":
                        module.ports.append(word)
                take(")")
            take(";")
            while peek() != "endmodule":
                word = take()
                if word in ("input", "output", "inout", "wire"):
                    width = None
                    if peek() == "[":
                        take("[")
                        high = int(take())
                        take(":")
                        low = int(take())
                        take("]")
                        width = (high, low)
                    while True:
                        net = take()
                        module.widths[net] = width
                        if word != "wire":
                            module.directions[net] = word
                        if take() == ";":
                            break
                elif word == "assign":
                    left = expression(module)
                    take("=")
                    right = expression(module)
                    take(";")
                    if len(left) != len(right):
                        raise SystemExit(f"FAIL {path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                    module.assigns += list(zip(left, right))
                elif word == ";":
                    continue
                else:
                    master = word
                    instance = take()
                    take("(")
                    pins = {}
                    while peek() != ")":
                        take(".")
                        pin = take()
                        take("(")
                        pins[pin] = expression(module)
                        take(")")
                        if peek() == ",":
                            take(",")
                    take(")")
                    take(";")
                    module.instances.append((master, instance, pins))
            take("endmodule")
    return modules


def port_bits(module, port):
    width = module.widths.get(port)
    if width is None:
        return [port]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{port}[{bit}]" for bit in range(high, low + step, step)]


def trace(modules, top, cache):
    if top in cache:
        return cache[top]
    module = modules[top]
    alias = {}

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in module.assigns:
        a, b = root(left), root(right)
        if a != b:
            alias[a] = b

    loads = {}
    outputs = {}
    for master, instance, pins in module.instances:
        block = modules.get(master)
        for pin, bits in pins.items():
            if block is not None:
                names = port_bits(block, pin)
                if len(names) != len(bits):
                    raise SystemExit(f"FAIL {instance}.{pin}: {len(bits)} bits for {len(names)}")
                for pin_bit, net in zip(names, bits):
                    if block.directions.get(pin) == "output":
                        outputs[(instance, pin_bit)] = root(net)
                    else:
                        loads.setdefault(root(net), []).append((master, instance, pin_bit))
            elif len(bits) == 1:
                if pin in ("Y", "QN", "Q", "GCLK"):
                    outputs[(instance, pin)] = root(bits[0])
                else:
                    loads.setdefault(root(bits[0]), []).append((master, instance, pin))
    scan_out = {root(bit): bit for bit in port_bits(module, "scan_out")}

    def next_stops(net):
        # through buffers and inverters only; the parity counts inverters
        found = []
        waiting = [(net, 0)]
        seen = set()
        while waiting:
            current, parity = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in scan_out:
                found.append(("port", scan_out[current], parity))
            for master, instance, pin in loads.get(current, []):
                if master in modules and pin.startswith("scan_in["):
                    found.append(("block", (master, instance, pin), parity))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, parity))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = outputs.get((instance, "Y"))
                    if output:
                        waiting.append((output, parity ^ (1 if INVERTER.match(master) else 0)))
        return found

    chains = {}
    failures = []
    flops_on_chains = set()
    for bit in port_bits(module, "scan_in"):
        net = root(bit)
        length = 0
        parity = 0
        path = []
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                failures.append(f"{top} {bit}: {len(stops)} scan loads after {length} flops")
                break
            kind, where, inverted = stops[0]
            parity ^= inverted
            if kind == "port":
                chains[bit] = {"out": where, "length": length, "invert": parity, "blocks": path}
                break
            if kind == "flop":
                if where in flops_on_chains:
                    failures.append(f"{top} {bit}: {where} is on two chains")
                    break
                flops_on_chains.add(where)
                length += 1
                parity ^= 1
                net = outputs.get((where, "QN"))
            else:
                master, instance, pin = where
                inner, inner_failures, _ = trace(modules, master, cache)
                failures += inner_failures
                chain = inner.get(pin)
                if chain is None:
                    failures.append(f"{top} {bit}: {instance}.{pin} has no chain")
                    break
                length += chain["length"]
                parity ^= chain["invert"]
                path.append(f"{instance}.{pin}")
                net = outputs.get((instance, chain["out"]))
            if net is None:
                failures.append(f"{top} {bit}: chain ends in an open output after {length} flops")
                break
    flops = {instance for master, instance, pins in module.instances if SCAN_FLOP.match(master)}
    missing = flops - flops_on_chains
    if missing:
        failures.append(f"{top}: {len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")
    cache[top] = (chains, failures, module)
    return cache[top]


HARNESS = """`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};
  logic clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] history [CYCLES];
  int errors = 0;
  int checked = 0;

  {top} dut (
{connections}
  );

  always #5 clk = !clk;

  initial begin
    void'($urandom({seed}));
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          checked++;
          if (scan_out[chain] !== (history[cycle - LENGTH[chain]][chain] ^ INVERT[chain])) begin
            errors++;
            if (errors <= 20)
              $error("chain %0d: scan_out %b at shift %0d, %b expected", chain, scan_out[chain], cycle,
                     history[cycle - LENGTH[chain]][chain] ^ INVERT[chain]);
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) history[cycle][chain] = $urandom_range(1);
      scan_in = history[cycle];
    end
    if (errors) $error("%0d of %0d scan_out bits wrong", errors, checked);
    else $display("SCAN SHIFT PASS: %0d chains, %0d bits checked", CHAINS, checked);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--limit", type=int, default=1000)
    parser.add_argument("--harness")
    parser.add_argument("--extra", type=int, default=64)
    args = parser.parse_args()

    modules = parse(args.netlists)
    if args.top not in modules:
        print(f"FAIL no module {args.top}")
        return 1
    chains, failures, module = trace(modules, args.top, {})
    bits = port_bits(module, "scan_in")
    for bit in bits:
        chain = chains.get(bit)
        if chain is None:
            continue
        through = f" through {', '.join(chain['blocks'])}" if chain["blocks"] else ""
        print(f"chain {bit} -> {chain['out']}: {chain['length']} flops, {'inverted' if chain['invert'] else 'not inverted'}{through}")
        if chain["out"] != bit.replace("scan_in", "scan_out"):
            failures.append(f"{bit} ends at {chain['out']}")
        if chain["length"] > args.limit:
            failures.append(f"{bit} has {chain['length']} flops, over {args.limit}")
        if chain["length"] == 0:
            failures.append(f"{bit} holds no flop")
    if len(chains) != len(bits):
        failures.append(f"{len(chains)} of {len(bits)} chains traced")

    if args.harness and len(chains) == len(bits):
        ordered = [chains[bit] for bit in reversed(bits)]
        held = {"scan_en": "1'b1", "scan_mode": "1'b1", "rst_n": "1'b1", "apb_rst_n": "1'b1", "rst": "1'b0"}
        connections = []
        for port in module.ports:
            direction = module.directions.get(port)
            if port in ("clk", "apb_clk"):
                value = "clk"
            elif port in ("scan_in", "scan_out"):
                value = port
            elif direction == "output":
                value = ""
            else:
                value = held.get(port, "'0")
            connections.append(f"    .{port}({value})")
        with open(args.harness, "w") as harness:
            harness.write(HARNESS.format(
                chains=len(bits),
                cycles=max(chain["length"] for chain in ordered) + args.extra,
                lengths=", ".join(str(chain["length"]) for chain in ordered),
                inverts=", ".join(str(chain["invert"]) for chain in ordered),
                top=args.top, seed=1, connections=",\n".join(connections)))

    for failure in failures:
        print("FAIL", failure)
    print(f"{'FAIL' if failures else 'PASS'} scan chains of {args.top}: {len(chains)} chains, longest "
          f"{max((chain['length'] for chain in chains.values()), default=0)} flops")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
