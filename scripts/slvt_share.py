#!/usr/bin/env python3
import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(R|L|SL|SRAM))\s+(\S+)\s*\(")
# physical cells that carry no logic stay out of both counts
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=35.0)
    parser.add_argument("--module")
    args = parser.parse_args()

    counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    physical = 0
    module = None
    with open(args.netlist) as netlist:
        for line in netlist:
            words = line.split()
            if words and words[0] == "module":
                module = words[1].split("(")[0]
                continue
            if args.module and module != args.module:
                continue
            match = CELL.match(line)
            if not match:
                continue
            if PHYSICAL.match(match.group(1)):
                physical += 1
                continue
            counts[match.group(2)] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"FAIL no standard cells in {args.netlist}")
        return 1
    share = 100.0 * counts["SL"] / total
    print(f"{args.netlist}: {counts['SL']} SLVT of {total} standard cells, {share:.1f}% "
          f"(RVT {counts['R']}, LVT {counts['L']}; {physical} tap, fill and decap cells not counted)")
    if share > args.limit:
        print(f"FAIL SLVT share {share:.1f}% over {args.limit:.0f}%")
        return 1
    print("PASS slvt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
