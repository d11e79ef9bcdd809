#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

CLASSES = [
    "logic",
    "clock gates",
    "registers",
    "macros",
    "clock tree",
    "port buffers",
    "setup repair",
    "hold buffers",
    "repeaters",
    "tie cells",
    "taps",
    "endcaps",
    "fill",
    "decap",
]
# rows that are not counted as a level's own cells
PHYSICAL = {"macros", "taps", "endcaps", "fill", "decap"}

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER_OR_INVERTER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
BUS_BIT = re.compile(r"\[\d+\]$")


def unescape(name):
    return name.replace("\\", "")


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"class": "", "width": 0.0, "height": 0.0, "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master["width"] = float(words[1])
                    master["height"] = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif pin is None:
                        master = None
    return masters


def def_section(text, keyword):
    start = re.search(rf"^{keyword} \d+ ;", text, re.M)
    end = re.search(rf"^END {keyword}", text, re.M)
    if not start or not end:
        sys.exit(f"FAIL cell classes: no {keyword} section")
    return text[start.end():end.start()]


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not design:
        sys.exit(f"FAIL cell classes: {path} has no DESIGN")

    cells = {}
    for statement in def_section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            cells[unescape(words[1])] = {"master": words[2]}

    nets = {}
    for statement in def_section(text, "NETS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        head = statement.split("+")[0]
        pins = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        use = re.search(r"\+ USE (\S+)", statement)
        nets[unescape(words[1])] = {"use": use.group(1) if use else "SIGNAL", "pins": pins}

    ports = {}
    for statement in def_section(text, "PINS").split(";"):
        words = statement.split()
        if len(words) > 1 and words[0] == "-" and "DIRECTION" in words:
            ports[unescape(words[1])] = words[words.index("DIRECTION") + 1]
    return design.group(1), cells, nets, ports


def read_netlist(path, module):
    with open(path) as stream:
        text = stream.read()
    found = re.search(rf"^module {re.escape(module)}\b(.*?)^endmodule", text, re.M | re.S)
    if not found:
        sys.exit(f"FAIL cell classes: no module {module} in {path}")
    instances = {}
    for master, name in re.findall(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", found.group(1), re.M):
        if master not in ("module", "input", "output", "inout", "wire", "assign"):
            instances[unescape(name)] = master
    return instances


def connectivity(cells, nets, ports, masters):
    # driver and loads of every net, and the input and output nets of each cell
    drivers = {}
    loads = defaultdict(list)
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    for net_name, net in nets.items():
        for inst, pin in net["pins"]:
            if inst == "PIN":
                direction = "OUTPUT" if ports.get(pin) == "INPUT" else "INPUT"
            elif inst in cells:
                direction = masters[cells[inst]["master"]]["pins"].get(pin, "")
            else:
                continue
            if direction == "OUTPUT":
                drivers[net_name] = (inst, pin)
                if inst != "PIN":
                    outputs[inst].append(net_name)
            else:
                loads[net_name].append((inst, pin))
                if inst != "PIN":
                    inputs[inst].append(net_name)
    return drivers, loads, inputs, outputs


def matches(name, cell, synthesized, clock_driver, masters):
    master = cell["master"]
    kind = masters[master]["class"]
    found = []
    if synthesized:
        if kind == "BLOCK":
            found.append("macros")
        elif REGISTER.match(master):
            found.append("registers")
        elif CLOCK_GATE.match(master):
            found.append("clock gates")
        else:
            found.append("logic")
        return found
    if re.match(r"(clkbuf_|clock_)", name) or (clock_driver and BUFFER_OR_INVERTER.match(master)):
        found.append("clock tree")
    if re.fullmatch(r"(input|output)\d+", name):
        found.append("port buffers")
    if re.fullmatch(r"(rebuffer|split|clone|remap)\d+", name):
        found.append("setup repair")
    if re.fullmatch(r"hold\d+", name):
        found.append("hold buffers")
    if re.fullmatch(r"(wire|max_length|load_slew)\d+", name):
        found.append("repeaters")
    if kind in ("CORE TIEHIGH", "CORE TIELOW"):
        found.append("tie cells")
    if name.startswith("TAP_TAPCELL_ROW_") and kind == "CORE WELLTAP":
        found.append("taps")
    if name.startswith("PHY_EDGE_ROW_") and kind == "CORE WELLTAP":
        found.append("endcaps")
    if name.startswith("FILLER_") and master.startswith("FILLER"):
        found.append("fill")
    if name.startswith("FILLER_") and master.startswith("DECAP"):
        found.append("decap")
    return found


def master_area(masters, master):
    return masters[master]["width"] * masters[master]["height"]


def hold_chains(cells, classes, drivers, loads, inputs, outputs):
    # hold buffers by the pins at the far end of their chain, where logic in
    # between is followed to the timing endpoints, and by the chain's driver
    def pin_class(inst, pin):
        kind = classes[inst]
        if kind == "macros":
            return cells[inst]["master"] + " " + BUS_BIT.sub("", pin)
        if kind in ("registers", "clock gates"):
            return f"{kind[:-1]} {pin}"
        return kind

    def endpoints(start, depth=10):
        found = set()
        frontier = [start]
        seen = {start}
        for _ in range(depth):
            following = []
            for inst in frontier:
                for net in outputs.get(inst, []):
                    for load, pin in loads.get(net, []):
                        if load == "PIN" or (classes[load] == "port buffers" and load.startswith("output")):
                            found.add("output port")
                        elif classes[load] in ("registers", "clock gates", "macros"):
                            found.add(pin_class(load, pin))
                        elif load not in seen:
                            seen.add(load)
                            following.append(load)
            frontier = following
        return found

    def far_loads(inst, seen):
        found = set()
        for net in outputs.get(inst, []):
            for load, pin in loads.get(net, []):
                if load == "PIN" or (classes[load] == "port buffers" and load.startswith("output")):
                    found.add("output port")
                elif classes[load] == "hold buffers":
                    if load not in seen:
                        seen.add(load)
                        found |= far_loads(load, seen)
                elif classes[load] in ("registers", "clock gates", "macros"):
                    found.add(pin_class(load, pin))
                else:
                    found |= {"through logic to " + end for end in endpoints(load)}
        return found

    def source(inst):
        seen = {inst}
        while True:
            driver = drivers.get(inputs[inst][0]) if inputs.get(inst) else None
            if driver is None:
                return "undriven"
            inst, pin = driver
            if inst == "PIN" or (classes[inst] == "port buffers" and inst.startswith("input")):
                return "input port"
            if classes[inst] != "hold buffers" or inst in seen:
                return pin_class(inst, pin)
            seen.add(inst)

    by_load = Counter()
    by_source = Counter()
    for inst, kind in classes.items():
        if kind == "hold buffers":
            ends = sorted(far_loads(inst, {inst}))
            by_load[", ".join(ends) if ends else "nothing"] += 1
            by_source[source(inst)] += 1
    return by_load, by_source


def main():
    parser = argparse.ArgumentParser(description="placed cells of a level by class")
    parser.add_argument("def_file")
    parser.add_argument("netlist", help="synthesized netlist of the level")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    design, cells, nets, ports = read_def(args.def_file)
    synthesized = read_netlist(args.netlist, design)

    unknown = sorted({cell["master"] for cell in cells.values() if cell["master"] not in masters})
    unknown += sorted({master for master in synthesized.values() if master not in masters} - set(unknown))
    if unknown:
        sys.exit(f"FAIL cell classes: no LEF for {', '.join(unknown[:10])}")

    drivers, loads, inputs, outputs = connectivity(cells, nets, ports, masters)
    clock_drivers = {drivers[net][0] for net, data in nets.items() if data["use"] == "CLOCK" and net in drivers}

    classes = {}
    unclassed = []
    doubled = []
    for name, cell in cells.items():
        found = matches(name, cell, name in synthesized, name in clock_drivers, masters)
        if len(found) == 1:
            classes[name] = found[0]
        elif found:
            doubled.append(f"{name} ({cell['master']}: {', '.join(found)})")
        else:
            unclassed.append(f"{name} ({cell['master']})")
    if unclassed or doubled:
        for label, names in (("in no class", unclassed), ("in more than one class", doubled)):
            if names:
                print(f"FAIL cell classes: {len(names)} of {len(cells)} cells of {design} {label}: {', '.join(names[:10])}",
                      file=sys.stderr)
        sys.exit(1)

    # baseline from synthesis, by the same rules on the synthesized masters
    baseline = Counter()
    baseline_area = Counter()
    for name, master in synthesized.items():
        kind = matches(name, {"master": master}, True, False, masters)[0]
        baseline[kind] += 1
        baseline_area[kind] += master_area(masters, master)

    placed = Counter(classes.values())
    placed_area = Counter()
    for name, kind in classes.items():
        placed_area[kind] += master_area(masters, cells[name]["master"])

    print(f"placed cells of {design} by class")
    print()
    print(f"{'class':<14} {'synthesized':>11} {'area (um2)':>11} {'placed':>8} {'area (um2)':>11}")
    for kind in CLASSES:
        print(f"{kind:<14} {baseline[kind]:>11,} {baseline_area[kind]:>11.1f} {placed[kind]:>8,} {placed_area[kind]:>11.1f}")
    own = [kind for kind in CLASSES if kind not in PHYSICAL]
    print(f"{'own cells':<14} {sum(baseline[k] for k in own):>11,} {sum(baseline_area[k] for k in own):>11.1f} "
          f"{sum(placed[k] for k in own):>8,} {sum(placed_area[k] for k in own):>11.1f}")
    print(f"{'all':<14} {sum(baseline.values()):>11,} {sum(baseline_area.values()):>11.1f} "
          f"{len(classes):>8,} {sum(placed_area.values()):>11.1f}")
    print()

    kept = [name for name in synthesized if name in cells]
    resized = sum(1 for name in kept if cells[name]["master"] != synthesized[name] and classes[name] != "registers")
    removed = Counter(re.sub(r"x\w*$", "", synthesized[name].split("_ASAP7")[0]) for name in synthesized if name not in cells)
    print("macros, taps, endcaps, fill and decap are not counted as own cells")
    print(f"synthesized cells kept {len(kept):,}, removed {sum(removed.values()):,}, "
          f"kept with another master (registers aside) {resized:,}")
    if removed:
        print("removed by function: " + ", ".join(f"{function} {count}" for function, count in removed.most_common(8)))
    prefixes = Counter()
    for name, kind in classes.items():
        if kind in ("clock tree", "setup repair", "repeaters", "port buffers"):
            prefixes[(kind, re.match(r"[A-Za-z_]+?(?=\d|_\d|$)", name).group(0))] += 1
    if prefixes:
        print("new cells by name: " + ", ".join(f"{prefix} {count}" for (kind, prefix), count in sorted(prefixes.items())))
    print()

    by_load, by_source = hold_chains(cells, classes, drivers, loads, inputs, outputs)
    print("hold buffers by the pins at the end of their chain")
    for load, count in by_load.most_common():
        print(f"  {count:>6,}  {load}")
    print("hold buffers by what drives their chain")
    for source, count in by_source.most_common():
        print(f"  {count:>6,}  {source}")


if __name__ == "__main__":
    main()
