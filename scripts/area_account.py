#!/usr/bin/env python3
"""Area account of a flat gate-level netlist of reproject, by unit, by kind and by origin.

Reads a flat Verilog netlist (the synthesized one or the one written from the routed
database) and the LEF views of its cells, and writes tables in reStructuredText.

- Registers, clock gates and bank macros belong to the unit whose instance path they carry
  (``u_tile_fetch.gen_skid[1].entry_q[3]...`` belongs to the tile fetch). Lane units are
  kept apart per lane.
- Every other cell is shared out over the units whose registers, macros, clock gates or
  output ports its outputs reach through logic, in proportion to the pins reached: a cell
  that drives two pins of the tile fetch and one of the output packer counts two thirds to
  the fetch. Logic is therefore booked to the unit that it feeds.
- The same rule books logic to register groups (a register's name without its bit index),
  so the tables can name the groups whose registers and input logic cost the most.
- A cell whose name the synthesized netlist also holds (given with --synthesis) is a
  synthesis cell, possibly resized. Other names are cells that the layout stages added,
  classed by the prefix that the placer, the tree builder and the repair commands give.
Standard-cell area is the LEF SIZE of each cell; macros are counted apart. Tap and filler
cells are not in a netlist, so the routed figure here leaves taps out (the utilization
script counts them).
"""

import argparse
import collections
import gzip
import re
import sys


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_lef(paths):
    """Cell name -> (area um2, is_block, {pin: direction})."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = [0.0, False, {}]
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cells[name][1] = words[1] == "BLOCK"
                elif words[0] == "SIZE":
                    cells[name][0] = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    cells[name][2][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return cells


INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def read_netlist(path, top):
    """Returns (ports {name: direction}, instances [(cell, name, {pin: net})], aliases)."""
    text = open_text(path).read()
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        raise SystemExit(f"area_account: no module {top} in {path}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise SystemExit(f"area_account: module {top} in {path} has no endmodule")
    body = text[start.end():end]
    ports = {}
    instances = []
    aliases = []
    # Statements end with ';'. Escaped names end at white space, which the split keeps.
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("("):
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            rest = statement[len(head):].strip()
            width = re.match(r"\[(\d+):(\d+)\]\s*", rest)
            names = rest[width.end():] if width else rest
            for name in names.split(","):
                name = name.strip()
                if not name:
                    continue
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = head
                else:
                    ports[name] = head
            continue
        if head in ("wire", "reg", "supply0", "supply1"):
            continue
        if head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases.append((left.strip(), right.strip()))
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            raise SystemExit(f"area_account: unparsed statement in {path}: {statement[:120]}")
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in CONNECTION.findall(pins.strip()):
            net = net.strip()
            if net.startswith("{"):
                # A bus pin takes a concatenation, most significant bit first.
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for offset, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            elif net:
                connections[pin] = net
        instances.append((cell, name.lstrip("\\"), connections))
    return ports, instances, aliases


def net_bits(net):
    """A connection is one bit in a flat netlist; escaped names lose their backslash."""
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:]
    return net


# Units by instance path. Lane units keep their lane.
def unit_of(name):
    if name.startswith("gen_lane["):
        parts = name.split(".")
        lane = parts[0][len("gen_lane["):-1]
        return f"{parts[1][2:]} lane {lane}"
    if name.startswith("u_"):
        return name.split(".")[0][2:]
    return "top"


def group_of(name):
    """A register's group: its name without bit index, cell suffix and loop indices."""
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return name


def pattern_of(group):
    """The group with generate indices folded, for tables over repeated entries."""
    return re.sub(r"\[\d+\]", "[*]", group)


# Registers by role. Buffers and queues hold data in flight; configuration holds per-frame
# values and their copies; pipeline registers carry a pair from stage to stage.
STORAGE = re.compile(r"gen_(write_buffer|skid|track|commit|line|w_entry|aw_entry|slot|request_entry|box_entry)\[|"
                     r"\.stale_q$|\.pushed_q$")
CONFIGURATION = re.compile(r"^u_apb_registers\.|^u_config_crossing\.(pending_cfg|active_cfg|value_q|open_value)|"
                           r"_lane[01]_q$|\.rot_copy$|\.(stride_q|band_beats_q|face_size_q)$")


def stage_of(group):
    """Pipeline stage of a register group, or None. Cycle numbers follow the specification."""
    delay = re.match(r"u_(front|back)_delay\.gen_\w+\.gen_stage\[(\d+)\]", group)
    if delay:
        return int(delay.group(2)) + (0 if delay.group(1) == "front" else 29)
    if re.match(r"u_tile_buffer\.(gen_lane\[\d+\]\.(pixel_q|fx_q|fy_q)|flt_(tag|valid)_q)$", group):
        return 29
    if re.match(r"u_bank_arbiter\.rd_\w+_q$", group):
        return 27
    last = group.split(".")[-1]
    match = re.search(r"(?:^s(\d+)_)|(?:[a-z](\d+)_q$)|(?:_(\d+)$)", last)
    if not match:
        return None
    return int(next(value for value in match.groups() if value))


def role_of(unit, group):
    if STORAGE.search(group):
        return "buffers, queues"
    if CONFIGURATION.search(group):
        return "configuration"
    if stage_of(group) is not None or unit.startswith(("front_delay", "back_delay")):
        return "pipeline"
    return "control, status"


def cell_kind(cell, is_block):
    base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
    if is_block:
        return "macro"
    if base.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "register"
    if base.startswith("ICG"):
        return "clock gate"
    if base.startswith(("TIE",)):
        return "tie"
    if base.startswith(("BUF", "HB", "INV")):
        return "buffer, inverter"
    if base.startswith(("FA", "HA", "MAJ", "XOR", "XNOR")):
        return "adder, XOR"
    if base.startswith(("AO", "OA", "A2O", "O2A")) or re.match(r"(AOI|OAI)", base):
        return "AND-OR, mux"
    return "simple gate"


ORIGINS = [
    ("clkbuf", "clock tree"),
    ("hold", "hold repair"),
    ("rebuffer", "timing repair: buffers"),
    ("split", "timing repair: buffers"),
    ("remap", "timing repair: remapped logic"),
    ("gate_clone", "timing repair: clones"),
    ("clone", "timing repair: clones"),
    ("load_slew", "design-rule repair"),
    ("max_cap", "design-rule repair"),
    ("wire", "design-rule repair"),
    ("fanout", "design-rule repair"),
    ("input", "port buffers"),
    ("output", "port buffers"),
]


def origin_of(name, synthesis_names):
    if synthesis_names is None or name in synthesis_names:
        return "synthesis"
    for prefix, origin in ORIGINS:
        if re.match(re.escape(prefix) + r"[_0-9]", name):
            return origin
    return "other added"


def write_hold_tables(out, table, instances, cells, drivers, sinks, label):
    """Where chains of hold buffers end, and which scan links needed them."""
    def is_hold(index):
        return not isinstance(index, tuple) and instances[index][1].startswith("hold")

    def input_net(index):
        cell, _, connections = instances[index]
        directions = cells[cell][2]
        return [net_bits(net) for pin, net in connections.items() if directions.get(pin) == "INPUT"]

    def output_net(index):
        cell, _, connections = instances[index]
        directions = cells[cell][2]
        return [net_bits(net) for pin, net in connections.items() if directions.get(pin) == "OUTPUT"]

    def pin_of(sink_index, net):
        cell, _, connections = instances[sink_index]
        return next((pin for pin, other in connections.items() if net_bits(other) == net), "?")

    ends = collections.Counter()
    for index in range(len(instances)):
        if not is_hold(index):
            continue
        if any(net in drivers and is_hold(drivers[net]) for net in input_net(index)):
            continue
        classes = set()
        stack = [index]
        while stack:
            current = stack.pop()
            for net in output_net(current):
                for sink in sinks.get(net, []):
                    if isinstance(sink, tuple):
                        classes.add("output port")
                    elif is_hold(sink):
                        stack.append(sink)
                    else:
                        cell = instances[sink][0]
                        kind = cell_kind(cell, cells[cell][1])
                        pin = pin_of(sink, net)
                        if kind == "macro":
                            classes.add("bank input")
                        elif kind == "register":
                            classes.add("scan input (SI)" if pin == "SI" else "scan enable (SE)" if pin == "SE" else "data input")
                        else:
                            classes.add("logic")
        ends[", ".join(sorted(classes))] += 1
    rows = [[name, f"{count:,}"] for name, count in ends.most_common()]
    out.write(f"Ends of the hold-buffer chains ({label}; one row for each set of ends a chain reaches)\n\n")
    table(["ends", "chains"], rows, [60, 8])

    # Scan links: the flop before each scan input, through hold buffers, and the clock gate
    # and leaf driver behind each clock pin.
    def clock_path(index):
        _, _, connections = instances[index]
        net = net_bits(connections["CLK"])
        leaf = None
        while net in drivers:
            driver = drivers[net]
            cell, name, driver_connections = instances[driver]
            leaf = leaf or name
            if cell.startswith("ICG"):
                return name, leaf
            net = net_bits(driver_connections.get("A", driver_connections.get("CLK", "")))
        return net, leaf

    links = collections.Counter()
    for index, (cell, name, connections) in enumerate(instances):
        if "SI" not in connections:
            continue
        net = net_bits(connections["SI"])
        buffered = False
        while net in drivers and is_hold(drivers[net]):
            buffered = True
            net = input_net(drivers[net])[0]
        source = drivers.get(net)
        if source is None or "SI" not in instances[source][2]:
            continue
        gate, leaf = clock_path(index)
        source_gate, source_leaf = clock_path(source)
        relation = "one leaf" if leaf == source_leaf else "one gate" if gate == source_gate else "two gates"
        links[(relation, buffered)] += 1
    rows = [[relation, f"{links[(relation, False)] + links[(relation, True)]:,}", f"{links[(relation, True)]:,}"]
            for relation in ("one leaf", "one gate", "two gates")]
    out.write(f"Scan links between flip-flops, by the clock branch of their two ends ({label})\n\n")
    table(["both ends behind", "links", "with hold buffers"], rows, [18, 8, 18])


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="reproject")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--synthesis", help="synthesized netlist, to tell synthesis cells from added ones")
    parser.add_argument("--label", required=True, help="names the netlist in the tables")
    parser.add_argument("--groups", type=int, default=40, help="register groups to list")
    parser.add_argument("--csv", help="also write unit figures as CSV")
    args = parser.parse_args()

    cells = read_lef(args.lef)
    ports, instances, aliases = read_netlist(args.netlist, args.top)
    synthesis_names = None
    if args.synthesis:
        _, synthesis_instances, _ = read_netlist(args.synthesis, args.top)
        synthesis_names = {name for _, name, _ in synthesis_instances}

    # Nets joined by assign statements are one net.
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            parent[net] = parent.get(parent[net], parent[net])
            net = parent[net]
        return net

    for left, right in aliases:
        a, b = find(net_bits(left)), find(net_bits(right))
        if a != b:
            parent[a] = b

    drivers = {}
    sinks = collections.defaultdict(list)   # net -> [(instance index or None, key)]
    owner = []                              # terminal key of each instance, or None for logic
    unknown = set()
    for index, (cell, name, connections) in enumerate(instances):
        if cell not in cells:
            unknown.add(cell)
            owner.append(None)
            continue
        area, is_block, directions = cells[cell]
        kind = cell_kind(cell, is_block)
        terminal = kind in ("register", "clock gate", "macro")
        owner.append(name if terminal else None)
        for pin, net in connections.items():
            net = find(net_bits(net))
            direction = directions.get(pin)
            if direction is None:
                raise SystemExit(f"area_account: {cell} has no pin {pin} in the LEF views")
            if direction == "OUTPUT":
                drivers[net] = index
            elif direction == "INPUT":
                sinks[net].append(index)
    if unknown:
        raise SystemExit("area_account: cells without a LEF view: " + " ".join(sorted(unknown)))

    for port, direction in ports.items():
        if direction == "output":
            sinks[find(port)].append(("port", port))

    # Share of each logic cell over register groups, from the outputs backwards.
    share = [None] * len(instances)

    def terminal_share(sink):
        if isinstance(sink, tuple):
            return {("ports", "output ports"): 1.0}
        name = instances[sink][1]
        return {(unit_of(name), group_of(name)): 1.0}

    def outputs_of(index):
        cell, _, connections = instances[index]
        directions = cells[cell][2]
        return [find(net_bits(net)) for pin, net in connections.items() if directions.get(pin) == "OUTPUT"]

    visiting = set()
    for root in range(len(instances)):
        if owner[root] is not None or share[root] is not None:
            continue
        stack = [(root, False)]
        while stack:
            index, expanded = stack.pop()
            if share[index] is not None:
                continue
            children = [s for net in outputs_of(index) for s in sinks.get(net, [])]
            if not expanded:
                visiting.add(index)
                stack.append((index, True))
                for child in children:
                    if not isinstance(child, tuple) and owner[child] is None and share[child] is None:
                        if child in visiting:
                            raise SystemExit(f"area_account: combinational loop through {instances[child][1]}")
                        stack.append((child, False))
                continue
            visiting.discard(index)
            total = collections.defaultdict(float)
            for child in children:
                part = terminal_share(child) if isinstance(child, tuple) or owner[child] is not None else share[child]
                for key, value in part.items():
                    total[key] += value
            weight = sum(total.values())
            if weight == 0:
                share[index] = {("unloaded", "unloaded"): 1.0}
                continue
            # Shares under 0.1% are folded into the largest, to bound the work.
            result = {key: value / weight for key, value in total.items() if value / weight >= 0.001}
            lost = 1.0 - sum(result.values())
            if lost > 0:
                largest = max(result, key=result.get) if result else max(total, key=total.get)
                result[largest] = result.get(largest, 0.0) + lost
            share[index] = result

    # Accumulate.
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    by_unit_kind = collections.defaultdict(lambda: collections.defaultdict(float))
    by_origin = collections.defaultdict(lambda: collections.defaultdict(float))
    by_origin_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    by_group = collections.defaultdict(lambda: collections.defaultdict(float))
    by_role = collections.defaultdict(lambda: collections.defaultdict(float))
    by_stage = collections.defaultdict(dict)
    macro_area = 0.0
    macro_count = 0
    for index, (cell, name, _) in enumerate(instances):
        area, is_block, _ = cells[cell]
        kind = cell_kind(cell, is_block)
        if kind == "macro":
            macro_area += area
            macro_count += 1
            continue
        origin = origin_of(name, synthesis_names)
        parts = {(unit_of(name), group_of(name)): 1.0} if owner[index] is not None else share[index]
        for (unit, group), part in parts.items():
            unit_row = by_unit[unit]
            unit_row["cells"] += part
            unit_row["area"] += area * part
            if kind == "register":
                unit_row["registers"] += part
                unit_row["register area"] += area * part
            by_unit_kind[unit][kind] += area * part
            by_origin[origin]["cells"] += part
            by_origin[origin]["area"] += area * part
            by_origin_unit[origin][unit] += area * part
            group_row = by_group[(unit, pattern_of(group))]
            if kind == "register":
                role = role_of(unit, group)
                by_role[(unit, role)]["registers"] += part
                by_role[(unit, role)]["area"] += area * part
                stage = stage_of(group) if role == "pipeline" else None
                if stage is not None:
                    by_stage[stage]["registers"] = by_stage[stage].get("registers", 0.0) + part
                    by_stage[stage]["area"] = by_stage[stage].get("area", 0.0) + area * part
                    by_stage[stage]["units"] = by_stage[stage].get("units", set()) | {unit}
                group_row["registers"] += part
                group_row["register area"] += area * part
            else:
                group_row["logic area"] += area * part
                group_row["logic cells"] += part

    total_area = sum(row["area"] for row in by_unit.values())
    total_cells = sum(row["cells"] for row in by_unit.values())
    total_registers = sum(row["registers"] for row in by_unit.values())

    out = sys.stdout
    source = "/".join(args.netlist.split("/")[-3:])
    out.write(f".. Generated by scripts/area_account.py (make area-account) from {source}; do not edit.\n\n")
    out.write(f"{args.label}: {total_cells:,.0f} standard cells, {total_registers:,.0f} registers, "
              f"{total_area:,.1f} um2 of standard cells (LEF sizes; tap and filler cells are not in the netlist); "
              f"{macro_count} macros of {macro_area:,.1f} um2.\n\n")

    def table(header, rows, widths):
        line = "  ".join("=" * w for w in widths)
        out.write(line + "\n")
        out.write("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip() + "\n")
        out.write(line + "\n")
        for row in rows:
            out.write("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() + "\n")
        out.write(line + "\n\n")

    kinds = ["register", "clock gate", "adder, XOR", "AND-OR, mux", "simple gate", "buffer, inverter", "tie"]
    units = sorted(by_unit, key=lambda unit: -by_unit[unit]["area"])
    rows = []
    for unit in units:
        row = by_unit[unit]
        rows.append([unit, f"{row['cells']:,.0f}", f"{row['registers']:,.0f}", f"{row['area']:,.1f}",
                     f"{100 * row['area'] / total_area:.1f}"]
                    + [f"{by_unit_kind[unit][kind]:,.1f}" for kind in kinds[:-1]])
    rows.append(["total", f"{total_cells:,.0f}", f"{total_registers:,.0f}", f"{total_area:,.1f}", "100.0"]
                + [f"{sum(by_unit_kind[u][kind] for u in by_unit):,.1f}" for kind in kinds[:-1]])
    out.write(f"Units ({args.label}; area in um2)\n\n")
    table(["unit", "cells", "registers", "area", "%", "registers", "clock gates", "adders, XOR",
           "AND-OR, mux", "simple", "buffers, inverters"], rows,
          [22, 8, 9, 9, 5, 9, 11, 11, 11, 8, 18])

    if synthesis_names is not None:
        origins = sorted(by_origin, key=lambda origin: -by_origin[origin]["area"])
        rows = [[origin, f"{by_origin[origin]['cells']:,.0f}", f"{by_origin[origin]['area']:,.1f}",
                 ", ".join(f"{unit} {area:,.0f}" for unit, area in
                           sorted(by_origin_unit[origin].items(), key=lambda item: -item[1])[:4])]
                for origin in origins]
        out.write(f"Origin of the cells ({args.label}; area in um2)\n\n")
        table(["origin", "cells", "area", "largest units (um2)"], rows, [30, 8, 9, 80])

    roles = ["pipeline", "buffers, queues", "configuration", "control, status"]
    rows = []
    for unit in units:
        if by_unit[unit]["registers"] < 0.5:
            continue
        rows.append([unit] + [f"{by_role[(unit, role)]['registers']:,.0f} / {by_role[(unit, role)]['area']:,.1f}" for role in roles])
    rows.append(["total"] + [f"{sum(by_role[(u, role)]['registers'] for u in units):,.0f} / "
                             f"{sum(by_role[(u, role)]['area'] for u in units):,.1f}" for role in roles])
    out.write(f"Registers by role ({args.label}; registers / um2)\n\n")
    table(["unit"] + roles, rows, [22, 16, 16, 16, 16])

    rows = []
    for stage in sorted(by_stage):
        row = by_stage[stage]
        rows.append([str(stage), f"{row['registers']:,.0f}", f"{row['area']:,.1f}", ", ".join(sorted(row["units"]))])
    out.write(f"Pipeline registers by cycle ({args.label}; both lanes; cycles past 34 are the gradient sum's)\n\n")
    table(["cycle", "registers", "area", "units"], rows, [5, 9, 9, 70])

    if synthesis_names is not None:
        write_hold_tables(out, table, instances, cells, drivers, sinks, args.label)

    groups = sorted(by_group, key=lambda key: -(by_group[key]["register area"] + by_group[key]["logic area"]))
    rows = []
    for unit, group in groups[:args.groups]:
        row = by_group[(unit, group)]
        rows.append([group, unit, f"{row['registers']:,.0f}", f"{row['register area']:,.1f}",
                     f"{row['logic area']:,.1f}", f"{row['register area'] + row['logic area']:,.1f}"])
    out.write(f"Register groups with their input logic, largest first ({args.label}; area in um2)\n\n")
    table(["group", "unit", "registers", "reg. area", "logic area", "total"], rows, [62, 20, 9, 9, 10, 9])

    if args.csv:
        with open(args.csv, "w") as csv:
            csv.write("unit,cells,registers,area_um2," + ",".join(kind.replace(", ", "_").replace(" ", "_") for kind in kinds[:-1]) + "\n")
            for unit in units:
                row = by_unit[unit]
                csv.write(f"{unit},{row['cells']:.1f},{row['registers']:.1f},{row['area']:.3f},"
                          + ",".join(f"{by_unit_kind[unit][kind]:.3f}" for kind in kinds[:-1]) + "\n")


if __name__ == "__main__":
    main()
