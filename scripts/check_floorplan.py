#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tomllib

SETTINGS_DUMP = r"""
source [lindex $argv 0]
foreach name [lsort [info vars]] {
  if {[array exists $name] || $name in {argv argv0 argc tcl_interactive env auto_path tcl_library tcl_patchLevel tcl_pkgPath tcl_platform tcl_version errorInfo errorCode}} continue
  puts "$name\t[set $name]"
}
"""

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_settings(path):
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS_DUMP,
                            capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(text):
    words = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}, "special_layers": set()}
    section = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    design["die"] = numbers[:4]
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif stripped.split(" ")[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = stripped.split(" ")[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    design["components"][name] = (master, int(x), int(y), orient)
                else:
                    words = text.split()
                    design["components"][words[1]] = (words[2], None, None, None)
            elif section == "PINS":
                name = text.split()[1]
                layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                special = "+ SPECIAL" in text or "USE POWER" in text or "USE GROUND" in text
                if layer and place:
                    design["pins"][name] = (layer.group(1), int(place.group(2)), int(place.group(3)), special)
                else:
                    design["pins"][name] = (None, None, None, special)
            elif section == "NETS":
                name = text.split()[1]
                design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text)
            elif section == "SPECIALNETS":
                design["special_layers"].update(re.findall(r"(?:NEW|ROUTED|FIXED) (M\d+|Pad)", text))
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("floorplan_def")
    parser.add_argument("placed_def")
    parser.add_argument("--settings")
    parser.add_argument("--limits")
    args = parser.parse_args()

    settings = read_settings(args.settings or f"flow/{args.level}/settings.tcl")
    with open(args.limits or f"signoff/{args.level}.limits.toml", "rb") as limits_file:
        limits = tomllib.load(limits_file)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    lefs += [os.path.join(platform, f"{macro}.lef") for macro in tcl_list(settings["macro_masters"])]
    sizes = read_lef_sizes(lefs)

    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)

    # starting utilization
    start = read_def(args.floorplan_def)
    dbu = start["dbu"]
    # the core is the box of the rows; the die may hold a margin
    row_height = 270
    core_lx = min(x for x, y, count, step in start["rows"])
    core_ly = min(y for x, y, count, step in start["rows"])
    core_ux = max(x + count * step for x, y, count, step in start["rows"])
    core_uy = max(y for x, y, count, step in start["rows"]) + row_height
    core_area = (core_ux - core_lx) * (core_uy - core_ly) / dbu / dbu
    cell_area = 0.0
    for master, *_ in start["components"].values():
        if master.startswith("TAPCELL"):
            continue
        if master not in sizes:
            failures.append(f"no size for {master}")
            continue
        width, height = sizes[master]
        cell_area += width * height
    utilization = cell_area / core_area
    target = float(settings["start_utilization"])
    check(abs(utilization - target) <= 0.01,
          f"starting utilization {utilization:.3f}, target {target:.3f}")
    print(f"starting utilization {utilization:.3f} of {core_area:.0f} um2")

    placed = read_def(args.placed_def)
    dbu = placed["dbu"]
    lx, ly, ux, uy = placed["die"]
    centre_x = (lx + ux) / 2
    halo = float(settings["macro_halo"]) * dbu
    row_min_width = float(settings["row_min_width"]) * dbu

    # macros and keep-outs
    macros = {}
    for name, (master, x, y, orient) in placed["components"].items():
        if master in tcl_list(settings["macro_masters"]):
            width, height = (value * dbu for value in sizes[master])
            macros[name] = (master, x, y, x + width, y + height, orient)
    for name, (master, x0, y0, x1, y1, orient) in sorted(macros.items()):
        west = (x0 + x1) / 2 < centre_x
        check(orient == ("FN" if west else "N"),
              f"{name} is {orient}; the {'west' if west else 'east'} column faces the spine as {'FN (MY)' if west else 'N (R0)'}")
        check(x0 == lx if west else abs(x1 - ux) <= 1,
              f"{name} does not stand on the {'west' if west else 'east'} edge")
    for row_x, row_y, count, step in placed["rows"]:
        row_x1 = row_x + count * step
        check(row_x1 - row_x >= row_min_width, f"row piece at ({row_x / dbu:.2f}, {row_y / dbu:.2f}) is under {row_min_width / dbu} um")
        for name, (master, x0, y0, x1, y1, orient) in macros.items():
            if row_x < x1 + halo and row_x1 > x0 - halo and row_y < y1 + halo and row_y + 270 > y0 - halo:
                failures.append(f"row at ({row_x / dbu:.2f}, {row_y / dbu:.2f}) lies within the halo of {name}")
                break
    inside_halo = 0
    for name, (master, x, y, orient) in placed["components"].items():
        if name in macros or x is None or master not in sizes:
            continue
        width, height = (value * dbu for value in sizes[master])
        for _, x0, y0, x1, y1, _ in macros.values():
            if x < x1 + halo and x + width > x0 - halo and y < y1 + halo and y + height > y0 - halo:
                inside_halo += 1
                break
    check(inside_halo == 0, f"{inside_halo} cells lie within a macro halo")

    # pins
    pin_layers = tcl_list(settings["pin_layers"])
    for name, (layer, x, y, special) in placed["pins"].items():
        if special:
            check(layer in (None, settings["supply_pin_layer"]), f"supply pin {name} on {layer}")
            continue
        if layer is None:
            failures.append(f"pin {name} is not placed")
            continue
        check(y == ly or abs(y - ly) < 0.1 * dbu, f"pin {name} is not on the south edge")
        check(layer in pin_layers, f"pin {name} on {layer}, not on {' or '.join(pin_layers)}")
    clock = placed["pins"].get("clk")
    check(clock is not None and clock[1] is not None and abs(clock[1] - centre_x) <= 0.5 * dbu,
          "the clock pin is not at the centre of the south edge")

    # scan chains
    chains = dict(zip(*[iter(tcl_list(settings["scan_chains"]))] * 2))
    max_length = int(settings["scan_max_length"])
    flops = {name for name, (master, *_) in placed["components"].items() if master.startswith("SDFH")}
    plain = [name for name, (master, *_) in placed["components"].items() if re.match(r"DFF|DHL|DLL", master)]
    excluded = tcl_list(settings.get("scan_exclude", ""))
    plain = [name for name in plain if not any(re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*"), name) for pattern in excluded)]
    check(not plain, f"{len(plain)} flops are no scan flops, such as {plain[:3]}")
    masters = {name: master for name, (master, *_) in placed["components"].items()}
    loads_of = {}
    net_of = {}
    for net, connections in placed["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            loads_of.setdefault(net, []).append((inst, pin))

    def chain_loads(net):
        # scan inputs and ports behind buffers and inverters that repair put in
        found = []
        waiting = [net]
        visited = set()
        while waiting:
            current = waiting.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in loads_of.get(current, []):
                if inst == "PIN" or (pin == "SI" and inst in flops):
                    found.append((inst, pin))
                elif pin == "A" and re.match(r"(BUF|INV|HB)", masters.get(inst, "")):
                    output = net_of.get((inst, "Y"))
                    if output:
                        waiting.append(output)
        return found

    seen = set()
    for chain in chains:
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        ended = False
        while net is not None and length <= len(flops):
            loads = chain_loads(net)
            if ("PIN", f"scan_out[{chain}]") in loads:
                ended = True
                break
            next_flops = [inst for inst, pin in loads if pin == "SI"]
            if len(next_flops) != 1:
                break
            flop = next_flops[0]
            seen.add(flop)
            length += 1
            net = net_of.get((flop, "QN"))
        check(ended, f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        check(length <= max_length, f"chain {chain} has {length} flops, over {max_length}")
        print(f"chain {chain}: {length} flops")
    check(len(seen) == len(flops), f"{len(flops) - len(seen)} scan flops are on no chain")

    # routing layers
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    signal_top = settings["signal_layers"].split("-")[-1]
    check(signal_top == top_layer, f"signal layers end on {signal_top}, the specification's top layer is {top_layer}")
    check(settings["clock_layers"].split("-")[-1] == top_layer or
          LAYER_ORDER.index(settings["clock_layers"].split("-")[-1]) < LAYER_ORDER.index(top_layer),
          f"clock layers {settings['clock_layers']} pass {top_layer}")
    check(settings["supply_pin_layer"] == top_supply, f"supply pins on {settings['supply_pin_layer']}, not {top_supply}")
    for layer in pin_layers:
        check(LAYER_ORDER.index(layer) <= LAYER_ORDER.index(top_layer), f"pin layer {layer} is over {top_layer}")
    for layer in placed["special_layers"]:
        check(LAYER_ORDER.index(layer) <= LAYER_ORDER.index(top_supply), f"supply wires on {layer}, over {top_supply}")

    for failure in failures:
        print("FAIL", failure)
    print("FAIL" if failures else "PASS", args.level)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
