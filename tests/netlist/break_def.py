#!/usr/bin/env python3
import argparse
import re
import sys


class Nets:
    """The NETS section of a DEF, edited pin by pin."""

    def __init__(self, text):
        self.start = text.index("\nNETS ")
        self.end = text.index("\nEND NETS", self.start)
        self.text = text

    def section(self):
        return self.text[self.start:self.end]

    def pin(self, inst, pin):
        pattern = re.compile(r"\( %s %s \)" % (re.escape(inst), re.escape(pin)))
        found = [match.span() for match in pattern.finditer(self.section())]
        if len(found) != 1:
            sys.exit(f"pin {inst}/{pin} is on {len(found)} nets")
        return found[0][0] + self.start, found[0][1] + self.start

    def net_of(self, inst, pin):
        position = self.pin(inst, pin)[0]
        header = self.text.rindex("\n    - ", self.start, position)
        return self.text[header:position].split()[1]

    def move(self, inst, pin, net):
        first, last = self.pin(inst, pin)
        self.text = self.text[:first] + self.text[last:].lstrip(" ")
        self.end -= last - first
        header = re.compile(r"\n    - %s(?= )" % re.escape(net)).search(self.section())
        if header is None:
            sys.exit(f"no net {net}")
        position = self.start + header.end()
        token = f" ( {inst} {pin} )"
        self.text = self.text[:position] + token + self.text[position:]
        self.end += len(token)


def read_chain(path, chain):
    positions = {}
    with open(path) as record:
        for line in record:
            words = line.split()
            if len(words) == 3 and words[0] == str(chain) and words[1].isdigit():
                positions[int(words[1])] = words[2]
    return [positions[position] for position in sorted(positions)]


def tie_net(nets, prefix):
    match = re.search(r"\n    - (%s\S*_tie_low) " % re.escape(prefix), nets.section())
    if match is None:
        sys.exit(f"no tie net {prefix}*_tie_low")
    return match.group(1)


# The flop leaves its chain: the next flop takes its scan input, and its own scan input goes to
# a spare cluster's tie net.
def unchain_flop(nets, args):
    chain = read_chain(args.chains, args.chain)
    if not 0 <= args.position < len(chain) - 1:
        sys.exit(f"chain {args.chain} has {len(chain)} flops: position {args.position} has no flop behind it")
    flop, after = chain[args.position:args.position + 2]
    nets.move(after, "SI", nets.net_of(flop, "SI"))
    nets.move(flop, "SI", tie_net(nets, args.prefix))
    print(f"chain {args.chain}: {flop} taken off, {after} shifts from its scan input")


def clock_spare(nets, args):
    spare = args.instance
    if spare is None:
        match = re.search(r"\( (%s\S*) CLK \)" % re.escape(args.prefix), nets.section())
        if match is None:
            sys.exit(f"no spare flop named {args.prefix}*")
        spare = match.group(1)
    functional = read_chain(args.chains, 0)[0]
    clock = nets.net_of(functional, "CLK")
    nets.move(spare, "CLK", clock)
    print(f"{spare}: clock on {clock}, the clock net of {functional}")


def main():
    parser = argparse.ArgumentParser(description="Faulty copies of a DEF, on which the floorplan check must fail.")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--prefix", default="spare_", help="name prefix of the spare cells")
    faults = parser.add_subparsers(dest="fault", required=True)

    unchain = faults.add_parser("unchain", help="a flop is taken off its chain")
    unchain.add_argument("--chains", required=True, help="stitching record")
    unchain.add_argument("--chain", type=int, default=3)
    unchain.add_argument("--position", type=int, default=100)
    unchain.set_defaults(action=unchain_flop)

    spare = faults.add_parser("spare-clock", help="a spare flop clocked by a functional clock net")
    spare.add_argument("--chains", required=True, help="stitching record")
    spare.add_argument("--instance", help="by default the first spare flop")
    spare.set_defaults(action=clock_spare)

    args = parser.parse_args()
    with open(args.def_file) as source:
        nets = Nets(source.read())
    args.action(nets, args)
    with open(args.output, "w") as target:
        target.write(nets.text)


if __name__ == "__main__":
    main()
