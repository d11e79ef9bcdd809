#!/usr/bin/env python3
import argparse
import json
import os
import sys

MODELS = ["tb/models/ICGx1_ASAP7_75t_R.v", "tb/models/fakeram_256x64.v", "tb/models/fakeram7_256x32.v",
          "tb/models/fakeram_256x128.v", "tb/models/fakeregfile_32x46.v"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("extra", nargs="*")
    parser.add_argument("--root", default="", help="folder that holds a copy of rtl/")
    parser.add_argument("--bench", action="store_true")
    parser.add_argument("--bench-root", default="", help="folder that holds a copy of tb/")
    args = parser.parse_args()
    with open("design.json") as design_file:
        design = json.load(design_file)
    files = [os.path.join(args.root, path) if args.root else path for path in design["files"]]
    files += MODELS
    if args.bench:
        files += [os.path.join(args.bench_root, path) for path in design["bench"]["files"]]
    files += args.extra
    for path in files:
        if not os.path.exists(path):
            print(f"FAIL no file {path}", file=sys.stderr)
            return 1
        print(path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
