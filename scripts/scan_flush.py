#!/usr/bin/env python3
import argparse
import re
import sys

CHAIN_COUNT = 16
SPARE_PREFIX = "spare_"
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) *\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
TIE_OUTPUTS = {"TIELO": "L", "TIEHI": "H"}
OUTPUT_PINS = ("Y", "QN", "GCLK", "CON", "SN")


def read_netlist(path):
    """Scan flip-flops by name with their pins, and the nets that tie cells drive, by kind."""
    with open(path) as netlist:
        text = netlist.read()
    scan_cells = {}
    tied = {}
    driven = set()
    for cell, name, pins in INSTANCE.findall(text):
        name = name[1:].rstrip() if name.startswith("\\") else name
        connections = dict(PIN.findall(pins))
        if re.match(r"SDF[HL]", cell):
            scan_cells[name] = connections
        for kind, output in TIE_OUTPUTS.items():
            if cell.startswith(kind) and connections.get(output):
                tied[connections[output]] = kind
        driven.update(connections[pin] for pin in OUTPUT_PINS if connections.get(pin))

    # A net that another cell drives as well is not tied.
    return scan_cells, {net: kind for net, kind in tied.items() if net not in driven}


# A spare flip-flop carries the spare prefix, its clock is driven by a TIELO cell and its data
# and scan pins by tie cells. Every other scan flip-flop must be on a chain.
def is_spare(name, pins, tied):
    return (name.startswith(SPARE_PREFIX) and tied.get(pins.get("CLK")) == "TIELO"
            and all(pins.get(pin) in tied for pin in ("D", "SI", "SE")))


def read_record(path):
    chains = {}
    ports = {}
    problems = []
    with open(path) as record:
        for number, line in enumerate(record, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3 or not words[0].isdigit():
                problems.append(f"{path}:{number}: unreadable line: {line.rstrip()}")
                continue
            # The layout database escapes brackets in names (gen\[0\]).
            chain, where, name = int(words[0]), words[1], re.sub(r"\\(.)", r"\1", words[2])
            if where in ("in", "out"):
                if (chain, where) in ports:
                    problems.append(f"{path}:{number}: second {where} port of chain {chain}")
                ports[chain, where] = name
            elif where.isdigit():
                positions = chains.setdefault(chain, {})
                if int(where) in positions:
                    problems.append(f"{path}:{number}: position {where} of chain {chain} given twice")
                positions[int(where)] = name
            else:
                problems.append(f"{path}:{number}: unreadable position: {line.rstrip()}")
    return chains, ports, problems


def check_record(chains, ports, scan_cells):
    problems = []
    if sorted(chains) != list(range(CHAIN_COUNT)):
        problems.append(f"chains found: {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    for chain in range(CHAIN_COUNT):
        for where, port in (("in", "scan_in"), ("out", "scan_out")):
            if ports.get((chain, where)) != f"{port}[{chain}]":
                problems.append(f"chain {chain}: {where} port is {ports.get((chain, where))}, expected {port}[{chain}]")
        positions = chains.get(chain, {})
        if not positions:
            problems.append(f"chain {chain}: no flip-flops")
        elif sorted(positions) != list(range(len(positions))):
            missing = sorted(set(range(max(positions) + 1)) - set(positions))
            problems.append(f"chain {chain}: positions missing: {missing[:10]}")

    seen = {}
    for chain, positions in chains.items():
        for position, name in positions.items():
            if name in seen:
                problems.append(f"{name}: in chain {seen[name][0]} and chain {chain}")
            seen[name] = (chain, position)
            if name not in scan_cells:
                problems.append(f"{name}: chain {chain} position {position} is not a scan flip-flop of the netlist")
    unstitched = sorted(set(scan_cells) - set(seen))
    if unstitched:
        problems.append(f"{len(unstitched)} scan flip-flops in no chain, such as {unstitched[0]}")
    return problems


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def write_include(path, chains, sources):
    lengths = [len(chains[chain]) for chain in range(CHAIN_COUNT)]
    with open(path, "w") as include:
        include.write(f"// Written by scripts/scan_flush.py from {sources[0]} and {sources[1]}.\n")
        include.write(f"localparam int CHAIN_COUNT = {CHAIN_COUNT};\n")
        include.write(f"localparam int LONGEST_CHAIN = {max(lengths)};\n")
        include.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n")
        include.write("logic chain_state [CHAIN_COUNT][LONGEST_CHAIN];\n\n")
        include.write("task automatic read_chains();\n")
        for chain in range(CHAIN_COUNT):
            for position in range(lengths[chain]):
                include.write(f"  chain_state[{chain}][{position}] = dut.{escaped(chains[chain][position])}.QN;\n")
        include.write("endtask\n")


def main():
    parser = argparse.ArgumentParser(description="Chain expectations of the scan flush testbench.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="stitching record: CHAIN POSITION INSTANCE")
    parser.add_argument("--out", required=True, help="SystemVerilog include to write")
    args = parser.parse_args()

    all_scan_cells, tied = read_netlist(args.netlist)
    spares = sorted(name for name, pins in all_scan_cells.items() if is_spare(name, pins, tied))
    scan_cells = {name: pins for name, pins in all_scan_cells.items() if not is_spare(name, pins, tied)}
    print(f"{len(spares)} spare scan flip-flops on tie cells, left out of the chains")
    if not scan_cells:
        sys.exit(f"{args.netlist}: no scan flip-flops")

    chains, ports, problems = read_record(args.chains)
    problems += check_record(chains, ports, scan_cells)
    if problems:
        for problem in problems[:20]:
            print(f"ERROR {problem}")
        sys.exit(f"scan chain record {args.chains}: {len(problems)} problems")

    write_include(args.out, chains, (args.chains, args.netlist))
    lengths = [len(chains[chain]) for chain in range(CHAIN_COUNT)]
    print(f"{len(scan_cells)} scan flip-flops in {CHAIN_COUNT} chains of {min(lengths)} to {max(lengths)}")


if __name__ == "__main__":
    main()
