#!/usr/bin/env python3
"""Splice the wiring of an ECO's routed nets from its scratch DEF into the rewired DEF."""
import argparse
import re
import sys


def nets_section(text, path):
    start = re.search(r"^NETS (\d+) ;$", text, re.M)
    end = re.search(r"^END NETS$", text, re.M)
    if not start or not end:
        sys.exit(f"{path}: no NETS section")
    return start, end


def net_blocks(body):
    """Each net's statement, from its '- NAME' line to its ';', keyed by name."""
    blocks = {}
    for match in re.finditer(r"^    - (\S+) .*?;\n(?=    - |\Z)", body, re.M | re.S):
        blocks[match.group(1)] = match.group(0)
    return blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rewired", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--nets", required=True, help="route list: KIND NAME [NEW PINS]")
    parser.add_argument("--branches", required=True, help="NET BRANCH LANDING, a line each")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kinds = {}
    for line in open(args.nets):
        words = line.split()
        if len(words) < 2 or words[0] not in ("rewired", "branched") or (words[0] == "rewired") != (len(words) == 2):
            sys.exit(f"{args.nets}: unreadable line: {line.rstrip()}")
        kinds[words[1]] = words[0]
    branches = {}
    for line in open(args.branches):
        words = line.split()
        if len(words) != 3 or kinds.get(words[0]) != "branched":
            sys.exit(f"{args.branches}: unreadable line: {line.rstrip()}")
        branches[words[0]] = words[1]
    missing = [name for name, kind in kinds.items() if kind == "branched" and name not in branches]
    if missing:
        sys.exit(f"{args.branches}: no branch for {missing[0]}")

    rewired = open(args.rewired).read()
    scratch = open(args.scratch).read()
    start, end = nets_section(rewired, args.rewired)
    scratch_start, scratch_end = nets_section(scratch, args.scratch)
    body = rewired[start.end() + 1:end.start()]
    blocks = net_blocks(body)
    routed = net_blocks(scratch[scratch_start.end() + 1:scratch_end.start()])
    if "".join(blocks.values()) != body:
        sys.exit(f"{args.rewired}: the NETS section does not read back as net statements")
    if len(blocks) != int(start.group(1)):
        sys.exit(f"{args.rewired}: {len(blocks)} nets read, the section gives {start.group(1)}")

    def pins(block):
        return sorted(re.findall(r"\( (\S+ \S+) \)", block.split("+", 1)[0]))

    def wiring(block, name):
        match = re.search(r"\n\s+\+ ROUTED (.*?)\s*;\n$", block, re.S)
        if not match:
            sys.exit(f"{name}: no wiring in {args.scratch}")
        return match.group(1)

    for name, kind in kinds.items():
        if name not in blocks:
            sys.exit(f"{name}: not in {args.rewired}")
        routed_name = name if kind == "rewired" else branches[name]
        if routed_name not in routed:
            sys.exit(f"{routed_name}: not routed in {args.scratch}")
        if kind == "rewired":
            # The pins must be the same, so that only wiring comes across.
            if pins(blocks[name]) != pins(routed[name]):
                sys.exit(f"{name}: pins differ between {args.rewired} and {args.scratch}")
            wiring(routed[name], name)
            blocks[name] = routed[name]
        else:
            # A branch joins pins of its net only, and its wiring is added to the net's own.
            if not set(pins(routed[routed_name])) <= set(pins(blocks[name])):
                sys.exit(f"{routed_name}: joins pins that are not on {name}")
            added = wiring(routed[routed_name], routed_name)
            head, tail = blocks[name].rsplit(" ;\n", 1)
            if tail or "+ ROUTED" not in head:
                sys.exit(f"{name}: no wiring in {args.rewired} to add the branch to")
            blocks[name] = f"{head}\n      NEW {added} ;\n"

    spliced = rewired[:start.end() + 1] + "".join(blocks.values()) + rewired[end.start():]
    with open(args.out, "w") as out:
        out.write(spliced)
    print(f"{len(kinds)} nets spliced into {args.out}, {len(branches)} of them by a branch")


if __name__ == "__main__":
    main()
