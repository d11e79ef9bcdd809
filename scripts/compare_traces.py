#!/usr/bin/env python3
import argparse
import glob
import gzip
import json
import os
import sys


def read_hashes(path):
    header = {}
    windows = {}
    ports = {}
    with open(path) as hash_file:
        for line in hash_file:
            words = line.split()
            if not words or words[0] == "#":
                continue
            if words[0] in ("run", "bench", "stimulus"):
                header[words[0]] = " ".join(words[1:])
            elif words[0] == "ports":
                ports[words[1]] = words[2:]
            elif words[0] in ("end", "beyond"):
                header[words[0]] = " ".join(words[1:])
            elif words[0] in ports:
                windows[(words[0], int(words[1]))] = words[2:]
            else:
                raise SystemExit(f"FAIL {path}: line not understood: {line.strip()}")
    return header, ports, windows


def first_cycle(reference, current, clock, ports, port):
    # the full traces give the cycle where the port first differs
    prefix = "c" if clock == "clk" else "a"
    column = ports[clock].index(port) + 2
    with gzip.open(reference, "rt") as left, gzip.open(current, "rt") as right:
        for left_line, right_line in zip(left, right):
            if left_line[0] != prefix:
                continue
            left_words, right_words = left_line.split(), right_line.split()
            if left_words[:2] != right_words[:2] or left_words[column] != right_words[column]:
                return left_words[1], left_words[column], right_words[column]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference_dir")
    parser.add_argument("current_dir")
    parser.add_argument("--full-reference", help="folder of the reference's full traces")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--beyond", action="append", default=[], metavar="RUN",
                        help="a run whose bench goes on past its trace's end, which is reported")
    args = parser.parse_args()

    # windows of both clocks are compared in the order of time
    with open(args.design) as design_file:
        periods = {clock["port"]: clock["period_ns"] for clock in json.load(design_file)["clocks"]}
    references = sorted(glob.glob(os.path.join(args.reference_dir, "*.txt")))
    if not references:
        print(f"FAIL no reference traces in {args.reference_dir}")
        return 1
    failures = []
    names = {os.path.basename(path)[:-4] for path in references}
    for current in sorted(glob.glob(os.path.join(args.current_dir, "*.txt"))):
        if os.path.basename(current)[:-4] not in names:
            failures.append(f"{os.path.basename(current)[:-4]}: no reference for this run; rerun make traces")
    for reference in references:
        name = os.path.basename(reference)[:-4]
        current = os.path.join(args.current_dir, name + ".txt")
        if not os.path.exists(current):
            failures.append(f"{name}: no trace of this run")
            continue
        ref_header, ref_ports, ref_windows = read_hashes(reference)
        cur_header, cur_ports, cur_windows = read_hashes(current)
        # a bench that changed elsewhere leaves the run's traces equal, and one that changed the
        # run's stimulus shows in its input ports
        bench_changed = ref_header.get("stimulus") != cur_header.get("stimulus")
        if ("beyond" in cur_header) != (name in args.beyond):
            failures.append(f"{name}: the bench goes on past the trace's end" if "beyond" in cur_header
                            else f"{name}: listed as going on past the trace's end, but does not")
        if cur_header.get("bench") != "PASS":
            failures.append(f"{name}: the bench did not pass")
        if ref_ports != cur_ports:
            failures.append(f"{name}: the ports differ")
            continue
        differences = []
        for key in sorted(set(ref_windows) | set(cur_windows), key=lambda key: ((key[1] + 1) * periods.get(key[0], 1.0), key[0])):
            left, right = ref_windows.get(key), cur_windows.get(key)
            if left != right:
                names = ref_ports[key[0]]
                if left is None or right is None:
                    changed = ["(window missing)"] + names[1:]
                else:
                    changed = [names[index + 1] for index in range(len(names) - 1) if left[index] != right[index]]
                differences.append((key, changed))
        if ref_header.get("end") != cur_header.get("end"):
            failures.append(f"{name}: run length {cur_header.get('end')}, reference {ref_header.get('end')}")
        if differences:
            (clock, last), changed = differences[0]
            message = f"{name}: {len(differences)} windows differ, first in the one ending at {clock} cycle {last}: {' '.join(changed)}"
            full_reference = os.path.join(args.full_reference or "", name + ".trace.gz")
            full_current = os.path.join(args.current_dir, name + ".trace.gz")
            if args.full_reference and os.path.exists(full_reference) and os.path.exists(full_current):
                found = first_cycle(full_reference, full_current, clock, ref_ports, changed[-1] if changed[0].startswith("(") else changed[0])
                if found:
                    message += f"; {changed[0]} first differs at {clock} cycle {found[0]} ({found[1]} against {found[2]})"
            if bench_changed:
                message += "; the bench or the trace harness changed since the reference"
            failures.append(message)
        else:
            notes = ""
            if "beyond" in cur_header:
                notes += f", then {cur_header['beyond']} not traced"
            if bench_changed:
                notes += ", the bench or the trace harness changed since the reference"
            print(f"{name}: {len(ref_windows)} windows equal, {cur_header.get('end')}{notes}")
    for failure in failures:
        print("FAIL", failure)
    print("FAIL traces" if failures else "PASS traces")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
