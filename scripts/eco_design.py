#!/usr/bin/env python3
import argparse
import json
import os
import sys

# folders that the revision takes from its patched copy
COPIED = ("rtl/", "tb/")


def moved(path, root):
    if path.startswith(COPIED):
        return os.path.join(root, path)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design file of the base revision")
    parser.add_argument("output")
    parser.add_argument("--root", required=True, help="folder that holds the patched rtl/ and tb/")
    parser.add_argument("--bench-inc", action="append", default=[], help="include folder added to the bench")
    args = parser.parse_args()
    with open(args.design) as design_file:
        design = json.load(design_file)

    design["files"] = [moved(path, args.root) for path in design["files"]]
    design["inc"] = [moved(path, args.root) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.root) for path in bench["files"]]
    bench["inc"] = [moved(path, args.root) for path in bench["inc"]] + args.bench_inc
    bench["data"] = [moved(path, args.root) for path in bench["data"]]
    if design.get("model"):
        design["model"] = moved(design["model"], args.root)

    missing = [path for path in design["files"] + bench["files"] + bench["inc"] if not os.path.exists(path)]
    if missing:
        print("FAIL no file " + " ".join(missing), file=sys.stderr)
        return 1
    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    with open(args.output, "w") as output_file:
        json.dump(design, output_file, indent=2)
        output_file.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
