#!/usr/bin/env python3
import argparse
import re
import sys


def drop_ports(text, names):
    header_end = text.index(";")
    header = text[:header_end]
    body = text[header_end:]

    for name in names:
        header, count = re.subn(r",\s*\b%s\b(?=[\s,)])" % re.escape(name), "", header)
        if count == 0:
            header, count = re.subn(r"\b%s\b\s*,\s*" % re.escape(name), "", header, count=1)
        if count != 1:
            raise SystemExit(f"port {name} not found in the module header")

        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^]]+\]\s*)?%s\s*;)" % re.escape(name), r"\1wire\2", body,
                              count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"no output declaration of {name}")

    return header + body


def main():
    parser = argparse.ArgumentParser(description="Copy of a flat netlist in which output ports become internal wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True, help="output port to drop")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if text.count("\nmodule ") + text.startswith("module ") != 1:
        sys.exit(f"{args.netlist}: expected exactly one module")
    with open(args.output, "w") as target:
        target.write(drop_ports(text, args.port))


if __name__ == "__main__":
    main()
