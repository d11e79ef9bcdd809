#!/usr/bin/env python3
import re
import sys


def main():
    netlist, top, port, output = sys.argv[1:5]
    with open(netlist) as source:
        text = source.read()
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        print(f"FAIL no module {top} in {netlist}")
        return 1
    end = text.index("endmodule", start.end())
    body = text[start.start():end]
    header_end = body.index(");") + 2
    header = body[:header_end]
    header, removed = re.subn(rf"\s*\b{re.escape(port)}\b\s*,|,\s*\b{re.escape(port)}\b(?=\s*\))", "", header, count=1)
    rest, declared = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", body[header_end:], count=1, flags=re.M)
    if not removed or not declared:
        print(f"FAIL port {port} not found in {top} of {netlist}")
        return 1
    with open(output, "w") as result:
        result.write(text[:start.start()] + header + rest + text[end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
