#!/usr/bin/env python3
import argparse
import re
import sys

ROW = re.compile(r"^(\S+(?: \S+)*?)\s{2,}([\d,]+)\s+([\d.]+)\s+([\d,]+)\s+([\d.]+)$")


# each goal's key in the pending list: sign-off's own where sign-off judges
# the figure as a goal (placed_cells of each level), and the project's own
# (cell-goals:NAME) for the figures that only this check judges, since
# sign-off refuses a row of its own keys under which nothing of its fails
KEYS = {
    "bank_cells": "ksf_bank:goals:placed_cells",
    "top_cells": "kestrel_sf:goals:placed_cells",
    "slice_cells": "cell-goals:slice_cells",
    "bank_hold_buffers": "cell-goals:bank_hold_buffers",
    "top_hold_buffers": "cell-goals:top_hold_buffers",
    "top_repeaters": "cell-goals:top_repeaters",
}


def read_classes(path):
    placed = {}
    with open(path) as report:
        for line in report:
            match = ROW.match(line.rstrip())
            if match:
                placed[match.group(1)] = int(match.group(4).replace(",", ""))
    for kind in ("own cells", "hold buffers", "repeaters"):
        if kind not in placed:
            sys.exit(f"FAIL cell goals: no '{kind}' row in {path}")
    return placed


def count_copies(def_path, block):
    copies = 0
    inside = False
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                words = line.split()
                if len(words) > 2 and words[0] == "-" and words[2] == block:
                    copies += 1
    if copies == 0:
        sys.exit(f"FAIL cell goals: no {block} in {def_path}")
    return copies


def main():
    parser = argparse.ArgumentParser(description="cell goals of the bank, the top and the slice")
    parser.add_argument("bank_classes")
    parser.add_argument("top_classes")
    parser.add_argument("top_def")
    parser.add_argument("--block", default="ksf_bank")
    parser.add_argument("--goal", action="append", default=[], metavar="NAME=MAX", required=True)
    parser.add_argument("--pending", help="pending list; a goal listed there under its key (KEYS) is reported open")
    args = parser.parse_args()

    listed = set()
    if args.pending:
        with open(args.pending) as pending:
            for line in pending:
                words = line.split()
                if words:
                    listed.add(words[0])

    bank = read_classes(args.bank_classes)
    top = read_classes(args.top_classes)
    copies = count_copies(args.top_def, args.block)
    figures = {
        "bank_cells": bank["own cells"],
        "top_cells": top["own cells"],
        "slice_cells": top["own cells"] + copies * bank["own cells"],
        "bank_hold_buffers": bank["hold buffers"],
        "top_hold_buffers": top["hold buffers"],
        "top_repeaters": top["repeaters"],
    }

    failures = []
    open_goals = []
    print(f"{'goal':<18} {'figure':>8} {'max':>8}")
    for goal in args.goal:
        name, _, bound = goal.partition("=")
        if name not in figures or name not in KEYS or not bound:
            sys.exit(f"FAIL cell goals: unknown goal '{goal}'")
        value = figures[name]
        print(f"{name:<18} {value:>8,} {int(bound):>8,}")
        if value > int(bound):
            target = open_goals if KEYS[name] in listed else failures
            target.append(f"{name} {value:,} over {int(bound):,}")
    print(f"slice: {top['own cells']:,} + {copies} x {bank['own cells']:,}")
    if open_goals:
        print("OPEN cell goals, listed as pending: " + ", ".join(open_goals))
    if failures:
        print("FAIL cell goals: " + ", ".join(failures))
        return 1
    print("PASS cell goals" + (" but the listed ones" if open_goals else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
