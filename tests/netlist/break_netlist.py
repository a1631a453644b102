#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import Netlist

# Pin-compatible cells of another function
OTHER_FUNCTION = {
    "AND2x2": "OR2x2", "OR2x2": "AND2x2",
    "NAND2xp33": "NOR2xp33", "NOR2xp33": "NAND2xp33",
    "NAND2xp5": "NOR2xp5", "NOR2xp5": "NAND2xp5",
    "XOR2xp5": "XNOR2xp5", "XNOR2xp5": "XOR2xp5",
}


def read_chain(path, chain):
    positions = {}
    with open(path) as record:
        for line in record:
            words = line.split()
            if len(words) == 3 and words[0] == str(chain) and words[1].isdigit():
                positions[int(words[1])] = re.sub(r"\\(.)", r"\1", words[2])
    return [positions[position] for position in sorted(positions)]


# A gate whose output nothing reads, such as a spare, would leave the netlist's function as
# it was, so the default takes the first gate whose output is read.
def change_gate(design, args):
    read = {net for instance in design.instances.values() for pin, net in instance.pins.items() if pin != "Y"}
    for instance in design.instances.values():
        base, _, flavor = instance.cell.partition("_")
        if args.instance is None and instance.pins.get("Y") not in read:
            continue
        if base in OTHER_FUNCTION and (args.instance is None or instance.name == args.instance):
            new_cell = f"{OTHER_FUNCTION[base]}_{flavor}"
            print(f"{instance.name}: {instance.cell} -> {new_cell}")
            instance.cell = new_cell
            return
    sys.exit("no gate to change")


# Positions p and p + 1 trade places: the flop of p + 1 takes the scan input of p, the flop of
# p shifts from it, and the flop of p + 2 from the flop of p.
def swap_flops(design, args):
    chain = read_chain(args.chains, args.chain)
    if not 0 <= args.position < len(chain) - 2:
        sys.exit(f"chain {args.chain} has {len(chain)} flops: position {args.position} has no two behind it")
    first, second, third = (design.instances[name] for name in chain[args.position:args.position + 3])
    second.pins["SI"], first.pins["SI"] = first.pins["SI"], second.pins["QN"]
    third.pins["SI"] = first.pins["QN"]
    print(f"chain {args.chain}: {first.name} and {second.name} swapped")


def cut_chain(design, args):
    flop = design.instances[read_chain(args.chains, args.chain)[args.position]]
    flop.pins["SI"] = "1'b0"
    print(f"chain {args.chain}: scan input of {flop.name} tied low")


# The flop leaves its chain: the next flop takes its scan input and its own is tied low. The
# record can be written without it, so that the chain still looks whole to the record's check.
def unchain_flop(design, args):
    chain = read_chain(args.chains, args.chain)
    if not 0 <= args.position < len(chain) - 1:
        sys.exit(f"chain {args.chain} has {len(chain)} flops: position {args.position} has no flop behind it")
    flop, after = (design.instances[name] for name in chain[args.position:args.position + 2])
    after.pins["SI"] = flop.pins["SI"]
    flop.pins["SI"] = "1'b0"
    print(f"chain {args.chain}: {flop.name} taken off, {after.name} shifts from its scan input")
    if args.record_out:
        with open(args.chains) as record, open(args.record_out, "w") as copy:
            for line in record:
                words = line.split()
                if len(words) == 3 and words[0] == str(args.chain) and words[1].isdigit():
                    position = int(words[1])
                    if position == args.position:
                        continue
                    if position > args.position:
                        line = f"{words[0]} {position - 1} {words[2]}\n"
                copy.write(line)
        print(f"{args.record_out}: chain {args.chain} without {flop.name}")


# A spare flop's clock moves from its tie cell to the clock net of the first flop of chain 0.
def clock_spare(design, args):
    spares = [instance for instance in design.instances.values()
              if instance.name.startswith(args.prefix) and instance.cell.startswith("SDF")
              and (args.instance is None or instance.name == args.instance)]
    if not spares:
        sys.exit(f"no spare flop named {args.instance or args.prefix + '*'}")
    functional = design.instances[read_chain(args.chains, 0)[0]]
    spares[0].pins["CLK"] = functional.pins["CLK"]
    print(f"{spares[0].name}: clock on {functional.pins['CLK']}, the clock net of {functional.name}")


# The flop behind an output keeps its power-up value: its D pin takes its own output back
# through an inverter, in place of the logic that holds its reset.
def drop_reset(design, args):
    driver = design.drivers()
    net = args.port
    while True:
        cell = driver[net]
        if "QN" in cell.pins and "D" in cell.pins:
            break
        net = cell.pins["A"]
    design.wires.append("broken_reset_hold")
    design.add("INVx1_ASAP7_75t_R", "broken_reset_inverter", {"A": cell.pins["QN"], "Y": "broken_reset_hold"})
    cell.pins["D"] = "broken_reset_hold"
    print(f"{cell.name} ({args.port}) holds its power-up value")


def main():
    parser = argparse.ArgumentParser(description="Faulty copies of a netlist, on which the netlist checks must fail.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    faults = parser.add_subparsers(dest="fault", required=True)

    gate = faults.add_parser("gate", help="one gate of another function")
    gate.add_argument("--instance", help="by default the first gate that has a counterpart")
    gate.set_defaults(action=change_gate)

    for name, action, text in (("swap", swap_flops, "two neighbours of a chain trade places"),
                               ("cut", cut_chain, "a chain is cut before a flop")):
        fault = faults.add_parser(name, help=text)
        fault.add_argument("--chains", required=True, help="stitching record")
        fault.add_argument("--chain", type=int, default=3)
        fault.add_argument("--position", type=int, default=100)
        fault.set_defaults(action=action)

    unchain = faults.add_parser("unchain", help="a flop is taken off its chain")
    unchain.add_argument("--chains", required=True, help="stitching record")
    unchain.add_argument("--chain", type=int, default=3)
    unchain.add_argument("--position", type=int, default=100)
    unchain.add_argument("--record-out", help="copy of the record without the flop")
    unchain.set_defaults(action=unchain_flop)

    spare = faults.add_parser("spare-clock", help="a spare flop clocked by a functional clock net")
    spare.add_argument("--chains", required=True, help="stitching record")
    spare.add_argument("--instance", help="by default the first spare flop")
    spare.add_argument("--prefix", default="spare_")
    spare.set_defaults(action=clock_spare)

    reset = faults.add_parser("unreset", help="the flop behind an output loses its reset")
    reset.add_argument("--port", default="irq")
    reset.set_defaults(action=drop_reset)

    args = parser.parse_args()
    design = Netlist(args.netlist)
    args.action(design, args)
    design.write(args.output)


if __name__ == "__main__":
    main()
