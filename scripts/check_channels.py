#!/usr/bin/env python3
import argparse
import re
import sys

SWAPPED = {"W", "E", "FW", "FE"}


def lef_size(path, macro):
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name == macro and len(words) >= 4 and words[0] == "SIZE":
                return float(words[1]), float(words[3])
    raise SystemExit(f"FAIL no size of {macro} in {path}")


def placed_instances(path, master):
    dbu = None
    found = {}
    statement = ""
    inside = False
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(stripped.split()[3])
            elif stripped.startswith("COMPONENTS"):
                inside = True
            elif stripped.startswith("END COMPONENTS"):
                break
            elif inside:
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if len(words) < 3 or words[2] != master:
                    continue
                match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
                if not match:
                    raise SystemExit(f"FAIL {words[1]} is not placed")
                found[words[1]] = (int(match.group(2)), int(match.group(3)), match.group(4))
    if dbu is None:
        raise SystemExit(f"FAIL no units in {path}")
    return dbu, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed_def")
    parser.add_argument("bank_lef")
    parser.add_argument("--master", default="ksf_bank")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--limit", type=float, default=12.0)
    args = parser.parse_args()

    width, height = lef_size(args.bank_lef, args.master)
    dbu, banks = placed_instances(args.placed_def, args.master)
    if len(banks) != args.copies:
        print(f"FAIL {len(banks)} copies of {args.master}, {args.copies} expected")
        return 1

    boxes = {}
    for name, (x, y, orient) in banks.items():
        w, h = (height, width) if orient in SWAPPED else (width, height)
        boxes[name] = (x / dbu, y / dbu, x / dbu + w, y / dbu + h)

    # a channel lies between two copies that face each other with no third between
    failures = []
    channels = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            if overlap_x > 0 and overlap_y > 0:
                failures.append(f"{first} and {second} overlap")
                continue
            if overlap_y > 0:
                low, high = sorted((a, b))
                gap = (high[0] - low[2], low[2], high[0], max(a[1], b[1]), min(a[3], b[3]))
                span = lambda box: box[0] < gap[2] and box[2] > gap[1] and box[1] < gap[4] and box[3] > gap[3]
            elif overlap_x > 0:
                low, high = sorted((a, b), key=lambda box: box[1])
                gap = (high[1] - low[3], low[3], high[1], max(a[0], b[0]), min(a[2], b[2]))
                span = lambda box: box[1] < gap[2] and box[3] > gap[1] and box[0] < gap[4] and box[2] > gap[3]
            else:
                continue
            if any(span(boxes[other]) for other in names if other not in (first, second)):
                continue
            channels.append((first, second, gap[0]))

    if not channels:
        failures.append("no channel between the copies")
    for first, second, gap in channels:
        print(f"channel {first} - {second}: {gap:.2f} um")
        if gap > args.limit:
            failures.append(f"channel {first} - {second} is {gap:.2f} um, over {args.limit:.0f} um")
    for failure in failures:
        print("FAIL", failure)
    print("FAIL channels" if failures else "PASS channels")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
