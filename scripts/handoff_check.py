#!/usr/bin/env python3
import argparse
import bisect
import collections
import gzip
import hashlib
import importlib.util
import json
import re
import sys
from pathlib import Path

# A model may read a port's slack this much better than sign-off did, and an output's this much
# worse, in ps. The models come from the router's timer and sign-off uses another: on slow
# slews their delays part by a few ps.
SLACK_TOLERANCE_PS = 5.0
PESSIMISM_TOLERANCE_PS = 10.0
# Clock insertion of the model against sign-off's latest clock sink, in ps
INSERTION_TOLERANCE_PS = 5.0
# Clock tree paths of the model against the routed database timed at the corner, in ps. Both
# come from the router's timer, on the same database, libraries, SDC and (on sign-off's SPEF)
# parasitics, so they part only by the model's rounding. The flow's extraction, which stands in
# where sign-off has no SPEF of the corner, can move a sink of a short tree by a ps or so.
LATENCY_TOLERANCE_PS = 2.0
# Total wire capacitance of a SPEF against sign-off's figure, as a share
CAPACITANCE_TOLERANCE = 0.001

ESTIMATE = "(estimate: fakeram_256x64 has a typical view only)"


class CheckFailed(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise CheckFailed(f"no file {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as file:
        return file.read()


def same_file(path, name, roots):
    """Whether PATH is the file that another run recorded as NAME, relative to one of ROOTS."""
    if not Path(path).exists():
        return False
    for root in roots:
        candidate = Path(root) / name
        if candidate.exists() and candidate.samefile(path):
            return True
    return False


def run_roots(folder):
    """Folders that a run's relative paths may start from: this one and those above the run's folder."""
    return [Path.cwd(), *Path(folder).resolve().parents]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# LIBERTY

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []
        self.comments = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.args[:1] == [name])]


def parse_liberty(text):
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    index = 0
    try:
        while index < len(tokens):
            token = tokens[index]
            if token == "\n":
                index += 1
            elif token.startswith("/*"):
                stack[-1].comments.append(token[2:-2].strip())
                index += 1
            elif token == "}":
                stack.pop()
                index += 1
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
            elif tokens[index + 1] == ":":
                end = index + 2
                while tokens[end] not in (";", "\n"):
                    end += 1
                stack[-1].attributes[token] = " ".join(tokens[index + 2:end]).strip('"')
                index = end + 1
            elif tokens[index + 1] == "(":
                end = index + 2
                while tokens[end] != ")":
                    end += 1
                args = [word.strip('"') for word in tokens[index + 2:end] if word not in (",", "\n")]
                end += 1
                while end < len(tokens) and tokens[end] == "\n":
                    end += 1
                if end < len(tokens) and tokens[end] == "{":
                    group = Group(token, args)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    index = end + 1
                else:
                    stack[-1].complex.setdefault(token, []).append(args)
                    index = end + 1 if end < len(tokens) and tokens[end] == ";" else end
            else:
                raise CheckFailed(f"Liberty: unexpected '{token}'")
    except IndexError:
        raise CheckFailed("Liberty: file ends inside a statement")
    if len(stack) != 1 or not root.groups:
        raise CheckFailed("Liberty: unbalanced groups or no library")
    return root.groups[0]


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace("\\", "").split(",") if value.strip()]


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    at = max(1, min(len(index) - 1, bisect.bisect_left(index, x)))
    x0, x1 = index[at - 1], index[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (x - x0) / (x1 - x0)


class Tables:
    def __init__(self, library):
        self.templates = {group.args[0]: group for group in library.groups if group.kind.endswith("template")}

    def index(self, table, name):
        entry = table.complex.get(name)
        if not entry and table.args and table.args[0] in self.templates:
            entry = self.templates[table.args[0]].complex.get(name)
        return numbers(entry[0][0]) if entry else None

    def value(self, table, first=0.0, second=0.0):
        """Value of a table at (index_1, index_2), linear outside its range."""
        rows = [numbers(row) for row in table.complex["values"][0]]
        first_index = self.index(table, "index_1")
        second_index = self.index(table, "index_2")
        if first_index is None:
            return rows[0][0]
        if second_index is None:
            return interpolate(first_index, rows[0] if len(rows) == 1 else [row[0] for row in rows], first)
        return interpolate(first_index, [interpolate(second_index, row, second) for row in rows], first)


def cell_pins(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            pins.update(cell_pins(group))
    return pins


def arcs(pin, timing_type, early=None, related=None):
    found = []
    for timing in pin.find("timing"):
        if timing.attributes.get("timing_type") != timing_type:
            continue
        if early is not None and ("sdf_cond" in timing.attributes) != early:
            continue
        if related is not None and timing.attributes.get("related_pin") != related:
            continue
        found.append(timing)
    return found


# DEF AND LEF

def read_tech(path):
    """Default wire widths and the metal of each fixed via, in microns."""
    widths = {}
    vias = collections.defaultdict(list)
    layer = None
    via = None
    for line in read_text(path).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None:
            layer = words[1]
        elif words[0] == "WIDTH" and layer and layer not in widths and via is None:
            widths[layer] = float(words[1])
        elif words[0] == "VIA":
            via = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == via:
            via = None
        elif via and words[0] == "LAYER":
            layer = words[1]
        elif via and words[0] == "RECT":
            vias[via].append((layer, [float(value) for value in words[1:5]]))
        elif words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
    return widths, vias


ROUTE_ITEM = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"
                        r"|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|\b(VIA\w*|via\w*)\b")


def route_shapes(layer, text, widths, vias, dbu):
    """Metal rectangles of one routing statement of a DEF net, in database units."""
    shapes = []
    previous = None
    half = round(widths.get(layer, 0) * dbu / 2)
    for x, y, left, bottom, right, top, via in ROUTE_ITEM.findall(text):
        if x:
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            if previous and point != previous:
                shapes.append((layer, [min(previous[0], point[0]) - half, min(previous[1], point[1]) - half,
                                       max(previous[0], point[0]) + half, max(previous[1], point[1]) + half]))
            previous = point
        elif left:
            shapes.append((layer, [previous[0] + int(left), previous[1] + int(bottom),
                                   previous[0] + int(right), previous[1] + int(top)]))
        elif via:
            if via not in vias:
                raise CheckFailed(f"via {via} of the DEF is not in the technology LEF")
            for via_layer, box in vias[via]:
                shapes.append((via_layer, [previous[0] + round(box[0] * dbu), previous[1] + round(box[1] * dbu),
                                           previous[0] + round(box[2] * dbu), previous[1] + round(box[3] * dbu)]))
    return shapes


def read_def(path, tech, reach=1.0):
    """Die, pins, supply stripes, and the routed metal within reach (um) of the die's edges."""
    widths, vias = tech
    design = {"pins": {}, "supply": collections.defaultdict(list), "edge_shapes": collections.defaultdict(list),
              "nets_on": collections.Counter()}
    section = None
    pin = None
    net = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                values = [int(word) for word in words if word.lstrip("-").isdigit()]
                design["die"] = values[:4]
                near = round(reach * design["dbu"])
                inner = [values[0] + near, values[1] + near, values[2] - near, values[3] - near]
            elif words[0] in ("PINS", "SPECIALNETS", "NETS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("PINS", "SPECIALNETS", "NETS"):
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "net": words[4], "shapes": [], "direction": None, "use": "SIGNAL"}
                    design["pins"][words[1]] = pin
                for key in ("DIRECTION", "USE"):
                    if key in words:
                        pin[key.lower()] = words[words.index(key) + 1]
                if "LAYER" in words:
                    values = [int(word) for word in words[words.index("LAYER") + 2:] if word.lstrip("-").isdigit()]
                    pin["shapes"].append((words[words.index("LAYER") + 1], values))
                for key in ("PLACED", "FIXED"):
                    if key in words:
                        at = words.index(key)
                        pin["origin"] = (int(words[at + 2]), int(words[at + 3]))
                        pin["orient"] = words[at + 5]
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                if "SHAPE" in words and ("ROUTED" in words or words[0] == "NEW"):
                    at = words.index("ROUTED") + 1 if "ROUTED" in words else 1
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) == 2:
                        half = int(words[at + 1]) // 2
                        (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in points]
                        if x0 == x1:
                            box = [x0 - half, min(y0, y1), x0 + half, max(y0, y1)]
                        else:
                            box = [min(x0, x1), y0 - half, max(x0, x1), y0 + half]
                        design["supply"][(net, words[at])].append(box)
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    continue
                if "ROUTED" in words or words[0] == "NEW":
                    at = words.index("ROUTED") + 1 if "ROUTED" in words else 1
                    design["nets_on"][words[at]] += 1
                    for layer, box in route_shapes(words[at], line.split(words[at], 1)[1], widths, vias,
                                                   design["dbu"]):
                        if box[0] < inner[0] or box[1] < inner[1] or box[2] > inner[2] or box[3] > inner[3]:
                            design["edge_shapes"][layer].append((net, box))
    return design


def def_pin_box(pin):
    """Absolute rectangle of a pin's first shape, for the orientations N, S, E and W."""
    layer, (x0, y0, x1, y1) = pin["shapes"][0]
    ox, oy = pin["origin"]
    corners = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
               "W": lambda x, y: (-y, x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
               "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x)}[pin["orient"]]
    points = [corners(x, y) for x, y in ((x0, y0), (x1, y1))]
    xs = [ox + x for x, _ in points]
    ys = [oy + y for _, y in points]
    return layer, [min(xs), min(ys), max(xs), max(ys)]


def read_lef(path, top):
    macro = {"pins": {}, "obs": collections.defaultdict(list)}
    inside = False
    pin = None
    obs = False
    layer = None
    for line in read_text(path).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == top
        elif not inside:
            continue
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "OBS":
            obs = True
        elif words[0] == "END" and len(words) == 1 and obs:
            obs = False
        elif words[0] == "END" and len(words) > 1 and words[1] == top:
            inside = False
        elif words[0] == "DIRECTION" and pin:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = [float(value) for value in words[1:5]]
            if obs:
                macro["obs"][layer].append(box)
            elif pin:
                pin["shapes"].append((layer, box))
    if "size" not in macro:
        raise CheckFailed(f"no macro {top} in {path}")
    return macro


def uncovered(die, boxes):
    """Rectangles of the die that no box covers, on the grid of the boxes' edges."""
    xs = sorted({die[0], die[2], *(box[0] for box in boxes), *(box[2] for box in boxes)})
    ys = sorted({die[1], die[3], *(box[1] for box in boxes), *(box[3] for box in boxes)})
    xs = [x for x in xs if die[0] <= x <= die[2]]
    ys = [y for y in ys if die[1] <= y <= die[3]]
    holes = []
    for y0, y1 in zip(ys, ys[1:]):
        row = [box for box in boxes if box[1] < y1 and box[3] > y0]
        for x0, x1 in zip(xs, xs[1:]):
            if not any(box[0] < x1 and box[2] > x0 for box in row):
                holes.append([x0, y0, x1, y1])
    return holes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


# NETLIST AND SDC

def netlist_ports(path, top):
    text = re.sub(r"//.*", "", read_text(path))
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        raise CheckFailed(f"no module {top} in {path}")
    ports = {}
    declaration = r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);"
    for direction, high, low, names in re.findall(declaration, match.group(1)):
        for name in names.split(","):
            name = name.strip().lstrip("\\").strip()
            if not high:
                ports[name] = direction
                continue
            step = 1 if int(low) <= int(high) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction
    return ports


def balanced_words(text):
    words = []
    depth = 0
    word = ""
    for char in text:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def sdc_statements(path):
    text = read_text(path)
    if re.search(r"^\s*source\b", text, flags=re.M):
        raise CheckFailed(f"{path} sources another file")
    text = re.sub(r"\\\n\s*", " ", text)
    return [balanced_words(line) for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


TIME_COMMANDS = {"create_clock", "set_clock_uncertainty", "set_input_delay", "set_output_delay", "set_max_delay",
                 "set_min_delay", "set_clock_latency", "set_clock_transition"}


def normalized_sdc(path, time_scale):
    """SDC statements with times in ps and the budgets' reference pins left out."""
    statements = collections.Counter()
    references = set()
    for words in sdc_statements(path):
        words = list(words)
        for at, word in enumerate(words):
            if at and words[at - 1] == "-reference_pin":
                references.add(word)
                words[at] = "REFERENCE"
            elif re.fullmatch(r"-?\d+(\.\d+)?(e-?\d+)?", word) and at:
                timed = words[0] in TIME_COMMANDS or words[at - 1].startswith("-input_transition")
                value = float(word) * (time_scale if timed else 1)
                words[at] = f"{value:.3f}"
        statements[" ".join(words)] += 1
    return statements, references


def sdc_budgets(path):
    """Period and uncertainty by clock, and port delays by port, in ps."""
    clocks = {}
    delays = collections.defaultdict(dict)
    derates = {}
    drivers = {}
    loads = {}
    for words in sdc_statements(path):
        command = words[0]
        objects = re.findall(r"\{([^{}]+)\}", words[-1])
        if command == "create_clock":
            name = words[words.index("-name") + 1]
            clocks[name] = {"period": float(words[words.index("-period") + 1])}
        elif command == "set_clock_uncertainty":
            clocks[words[-1]][words[1].lstrip("-")] = float(words[2])
        elif command in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"\{(\S+)\}", words[words.index("-clock") + 1]).group(1)
            side = "max" if "-max" in words else "min"
            for port in objects:
                delays[port][(command, side)] = (float(words[1]), clock)
        elif command == "set_timing_derate" and len(words) == 3:
            derates[words[1].lstrip("-")] = float(words[2])
        elif command == "set_driving_cell":
            for port in objects:
                drivers[port] = words[words.index("-lib_cell") + 1]
        elif command == "set_load":
            for port in objects:
                loads[port] = float(words[-2])
    return clocks, delays, derates, drivers, loads


# SIGN-OFF RUN

def signoff_slacks(path):
    """Worst slack in ps at each port that sign-off recorded as the start or end of a worst path."""
    slacks = collections.defaultdict(dict)
    references = {}
    for line in read_text(path).splitlines():
        fields = line.split("\t")
        if fields[0] == "reference":
            references[fields[1]] = (fields[2], float(fields[3]) * 1000)
        if fields[0] != "slack":
            continue
        kind, value, end, start = fields[2], float(fields[4]) * 1000, fields[5], fields[6]
        if kind in ("setup", "hold") and "/" not in start:
            key, port = f"input_{kind}", start
        elif kind in ("output setup", "output hold"):
            key, port = kind.replace(" ", "_"), end
        else:
            continue
        slacks[key][port] = min(value, slacks[key].get(port, value))
    return slacks, references


def signoff_sink_arrivals(path, clock):
    """Arrival in ps at every clock pin of a clock, as sign-off lists them."""
    arrivals = [float(fields[3]) * 1000 for fields in (line.split("\t") for line in read_text(path).splitlines())
                if fields[0] == "sink" and len(fields) > 3 and fields[1] == clock]
    if not arrivals:
        raise CheckFailed(f"sign-off lists no clock pin of {clock} in {path}")
    return arrivals


def read_latency(path):
    """Earliest and latest sink arrival of each clock, in ps, as a corner's session timed the routed database."""
    timed = {"sinks": {}, "count": {}}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        if fields[0] in ("database", "parasitics") and len(fields) == 2:
            timed[fields[0]] = fields[1]
        elif fields[0] == "sink" and len(fields) == 8:
            _, clock, count, derates, side, edge, arrival, pin = fields
            timed["sinks"][(clock, derates, side, edge)] = (float(arrival), pin)
            timed["count"][clock] = int(count)
        else:
            raise CheckFailed(f"{Path(path).name} line {number} is not understood: {line[:80]}")
    if "database" not in timed or "parasitics" not in timed or not timed["sinks"]:
        raise CheckFailed(f"{Path(path).name} names no database, no parasitics or no sink")
    return timed


def signoff_reference_arrivals(folder, clock, mean):
    """Late and early arrival in ps at sign-off's reference register, from the input paths it reported,
    or None where its reports hold no input path of the clock."""
    found = {}
    for report, side in (("setup.rpt", "late"), ("hold.rpt", "early")):
        text = read_text(Path(folder) / report)
        for block in text.split("Startpoint: ")[1:]:
            if not re.match(rf"\S+ \(input port clocked by {re.escape(clock)}\)", block):
                continue
            match = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]?\s*input external delay", block, flags=re.M)
            if match:
                found[side] = (float(match.group(2)) - float(match.group(1))) * 1000
                break
    if "late" in found and "early" not in found:
        found["early"] = 2 * mean - found["late"]
    if "early" in found and "late" not in found:
        found["late"] = 2 * mean - found["early"]
    if not found:
        return None
    return found["late"], found["early"]


# CHECKS

class Report:
    def __init__(self):
        self.failed = False

    def line(self, name, passed, detail):
        self.failed |= not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name:30s} {detail}", flush=True)

    def run(self, name, check):
        try:
            check()
        except CheckFailed as error:
            self.line(name, False, str(error))
        except Exception as error:
            self.line(name, False, f"could not be checked: {type(error).__name__}: {error}")


def check_layout_files(report, args, top, signoff):
    inputs = signoff["inputs"]
    roots = run_roots(args.signoff)

    def same_as_signoff(name, path, copy):
        def check():
            digest = sha256(path)
            recorded = next((entry for entry in inputs if same_file(path, entry, roots)), None)
            if recorded is None:
                raise CheckFailed(f"sign-off's inputs have no {path}")
            if inputs[recorded] != digest:
                raise CheckFailed(f"{path} is not the file that sign-off read")
            if copy is not None and sha256(copy) != digest:
                raise CheckFailed(f"{copy} differs from {path}")
            report.line(name, True, f"{(copy or path)} is the file that sign-off read (sha256 {digest[:12]}), "
                                    f"verdict {signoff['verdict']}")
        report.run(name, check)

    def verdict():
        report.line("signoff", signoff["verdict"] == "PASS" and not signoff["not_run"],
                    f"run {args.signoff}: verdict {signoff['verdict']}, {len(signoff['not_run'])} checks not run")
    report.run("signoff", verdict)
    same_as_signoff("def", Path(args.def_file), None)
    same_as_signoff("gds", Path(args.gds), args.folder / f"{top}.gds")


def check_lef(report, args, top, design, ports):
    lef_path = args.folder / f"{top}.lef"
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    macro = {}

    def read():
        macro.update(read_lef(lef_path, top))
        width, height = die[2] - die[0], die[3] - die[1]
        ok = abs(macro["size"][0] - width) < 1e-6 and abs(macro["size"][1] - height) < 1e-6
        report.line("lef/size", ok, f"{macro['size'][0]:.3f} x {macro['size'][1]:.3f} um, die of the DEF "
                                    f"{width:.3f} x {height:.3f} um")
    report.run("lef/size", read)
    if not macro:
        for name in ("lef/pins", "lef/ports", "lef/supply", "lef/obstructions", "lef/access"):
            report.line(name, False, "the LEF could not be read")
        return

    def edge(box):
        sides = [name for name, touching in (("west", box[0] == die[0]), ("south", box[1] == die[1]),
                                              ("east", box[2] == die[2]), ("north", box[3] == die[3])) if touching]
        return sides[0] if len(sides) == 1 else "none"

    def pins():
        def_signals = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
        lef_signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] == "SIGNAL"}
        wrong = []
        edges = collections.Counter()
        for name in sorted(set(def_signals) | set(lef_signals)):
            if name not in def_signals or name not in lef_signals:
                wrong.append(f"{name} only in the {'LEF' if name in lef_signals else 'DEF'}")
                continue
            layer, box = def_pin_box(def_signals[name])
            box = [value / dbu for value in box]
            shapes = lef_signals[name]["shapes"]
            if len(shapes) != 1 or shapes[0][0] != layer or any(abs(a - b) > 1e-6 for a, b in zip(shapes[0][1], box)):
                wrong.append(f"{name}: LEF {shapes} against DEF {layer} {box}")
            elif edge(box) == "none":
                wrong.append(f"{name} is on no edge")
            elif lef_signals[name]["direction"] != def_signals[name]["direction"]:
                wrong.append(f"{name}: direction {lef_signals[name]['direction']} against {def_signals[name]['direction']}")
            edges[(edge(box), layer)] += 1
        missing = sorted(set(ports) - set(lef_signals))
        extra = sorted(set(lef_signals) - set(ports))
        spread = ", ".join(f"{count} {side} on {layer}" for (side, layer), count in sorted(edges.items()))
        report.line("lef/pins", not wrong, f"{len(lef_signals)} signal pins, name, direction, layer, edge and "
                                           f"rectangle as in the DEF: {spread}" + (f"; {len(wrong)} wrong, first "
                                                                                   f"{wrong[0]}" if wrong else ""))
        report.line("lef/ports", not missing and not extra and len(ports) > 0,
                    f"{len(lef_signals)} signal pins, {len(ports)} port bits of the netlist"
                    + (f"; not in the LEF: {' '.join(missing[:5])}" if missing else "")
                    + (f"; not in the netlist: {' '.join(extra[:5])}" if extra else ""))
    report.run("lef/pins", pins)

    def supply():
        details = []
        wrong = []
        for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            pin = macro["pins"].get(name)
            if not pin or pin["use"] != use:
                wrong.append(f"no {use} pin {name}")
                continue
            lef_shapes = collections.defaultdict(list)
            for layer, box in pin["shapes"]:
                lef_shapes[layer].append(sorted(round(value, 3) for value in box))
            def_pin = design["pins"].get(name)
            pin_boxes = []
            for layer, (x0, y0, x1, y1) in def_pin["shapes"] if def_pin else []:
                ox, oy = def_pin["origin"]
                pin_boxes.append((layer, [(ox + x0) / dbu, (oy + y0) / dbu, (ox + x1) / dbu, (oy + y1) / dbu]))
            if not pin_boxes or {layer for layer, _ in pin_boxes} != {"M9"}:
                wrong.append(f"{name}: the DEF's pin is not on M9 alone")
            stripes = {"M9": [box for layer, box in pin_boxes]}
            stripes["M8"] = [[value / dbu for value in box] for box in design["supply"].get((name, "M8"), [])]
            m9_straps = [[value / dbu for value in box] for box in design["supply"].get((name, "M9"), [])]
            if sorted(sorted(round(v, 3) for v in box) for box in m9_straps) != \
                    sorted(sorted(round(v, 3) for v in box) for box in stripes["M9"]):
                wrong.append(f"{name}: the DEF's pin shapes are not its M9 straps")
            for layer in ("M8", "M9"):
                expected = sorted(sorted(round(value, 3) for value in box) for box in stripes[layer])
                if sorted(lef_shapes.get(layer, [])) != expected or not expected:
                    wrong.append(f"{name} on {layer}: {len(lef_shapes.get(layer, []))} LEF shapes against "
                                 f"{len(expected)} straps in the DEF")
            other = sorted(set(lef_shapes) - {"M8", "M9"})
            if other:
                wrong.append(f"{name} has shapes on {other}")
            details.append(f"{name} {len(lef_shapes.get('M9', []))} M9 and {len(lef_shapes.get('M8', []))} M8 straps")
        report.line("lef/supply", not wrong, ", ".join(details) + " as the DEF's pins and special wires"
                    + (f"; {'; '.join(wrong)}" if wrong else ""))
    report.run("lef/supply", supply)

    def obstructions():
        layers = [f"M{level}" for level in range(1, 8)]
        wrong = []
        windows = 0
        deepest = 0.0
        signal_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] == "SIGNAL"}
        for layer in layers:
            boxes = macro["obs"].get(layer, [])
            if not boxes:
                wrong.append(f"no obstruction on {layer}")
                continue
            pins_here = [box for pin in signal_pins.values() for shape_layer, box in pin["shapes"] if shape_layer == layer]
            for box in pins_here:
                if any(overlaps(box, obs) for obs in boxes):
                    wrong.append(f"a pin on {layer} at {box} lies under an obstruction")
                    break
            holes = uncovered(die, boxes)
            for hole in holes:
                near = [box for box in pins_here if overlaps(hole, grow(box, 0.2))]
                if not near:
                    wrong.append(f"{layer} is open at {[round(v, 3) for v in hole]}, near no pin")
                    break
                deepest = max(deepest, min(hole[2], die[2] - hole[0], hole[3], die[3] - hole[1]))
            windows += len(pins_here)
        top_layers = sorted(set(macro["obs"]) & {"M8", "M9"})
        if top_layers:
            wrong.append(f"obstructions on {top_layers}")
        others = sorted(set(macro["obs"]) - set(layers) - {"M8", "M9"})
        report.line("lef/obstructions", not wrong,
                    f"M1 to M7 obstructed over the die but for windows at {windows} pins, up to {deepest:.3f} um "
                    f"deep; none on M8 and M9" + (f"; also on {others}" if others else "")
                    + (f"; {wrong[0]}" if wrong else ""))
    report.run("lef/obstructions", obstructions)

    def access():
        net_of_pin = {name: pin["net"] for name, pin in design["pins"].items()}
        windows = collections.defaultdict(list)
        for layer in {shape[0] for pin in macro["pins"].values() if pin["use"] == "SIGNAL" for shape in pin["shapes"]}:
            pins_here = [(net_of_pin.get(name), box) for name, pin in macro["pins"].items() if pin["use"] == "SIGNAL"
                         for shape_layer, box in pin["shapes"] if shape_layer == layer]
            for hole in uncovered(die, macro["obs"].get(layer, [])):
                owners = {net for net, box in pins_here if overlaps(hole, grow(box, 0.2))}
                windows[layer].append((owners, [round(value * dbu) for value in hole]))
        intruders = []
        checked = 0
        for layer, layer_windows in windows.items():
            for net, shape in design["edge_shapes"].get(layer, []):
                checked += 1
                for owners, window in layer_windows:
                    if net not in owners and overlaps(shape, window):
                        intruders.append(f"{net} on {layer} at {shape} in the window of {' '.join(sorted(owners))}")
        signal_pins = [(layer, box) for pin in macro["pins"].values() if pin["use"] == "SIGNAL"
                       for layer, box in pin["shapes"]]
        closed = [box for layer, box in signal_pins
                  if not any(overlaps([round(value * dbu) for value in box], window) for _, window in windows[layer])]
        report.line("lef/access", not intruders and not closed,
                    f"{sum(len(v) for v in windows.values())} pin windows hold no wire or via of another net "
                    f"({checked} routed shapes within 1 um of the edges on the pin layers, from the DEF)"
                    + (f"; {len(intruders)} intrude, first {intruders[0]}" if intruders else "")
                    + (f"; {len(closed)} pins have no window, first at {closed[0]}" if closed else ""))
    report.run("lef/access", access)

    def top_layers():
        signal_shapes = {layer: design["nets_on"].get(layer, 0) for layer in ("M8", "M9")}
        other_supply = sorted({layer for (_, layer) in design["supply"]} - {f"M{level}" for level in range(1, 10)})
        report.line("lef/top", not any(signal_shapes.values()),
                    f"the DEF has {signal_shapes['M8']} signal wires on M8 and {signal_shapes['M9']} on M9, so the "
                    f"VDD and VSS straps are all there is on them" + (f"; supply also on {other_supply}" if other_supply else ""))
    report.run("lef/top", top_layers)


def check_netlist(report, args, top):
    def check():
        handed = args.folder / f"{top}.v"
        if sha256(handed) != sha256(args.netlist):
            raise CheckFailed(f"{handed} differs from the final netlist {args.netlist}")
        checked = Path(args.netlist_checks) / "equiv" / "in" / "netlist.v"
        spec = importlib.util.spec_from_file_location("drop_port", Path("tests/netlist/drop_port.py"))
        drop_port = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(drop_port)
        reduced = drop_port.drop_ports(read_text(handed), ["scan_out"])
        if reduced != read_text(checked):
            raise CheckFailed(f"the equivalence check proved {checked}, which is not this netlist less scan_out")
        verdicts = []
        for name, pattern in (("equiv/run.log", r"Verdict: (EQUIVALENT \(exit 0\))"),
                              ("scan_flush/log.txt", r"^(SCAN FLUSH PASS)$"),
                              ("four_state/log.txt", r"^(FOUR STATE PASS)$")):
            match = re.search(pattern, read_text(Path(args.netlist_checks) / name), flags=re.M)
            if not match:
                raise CheckFailed(f"{args.netlist_checks}/{name} has no pass")
            verdicts.append(match.group(1))
        report.line("netlist", True, f"{handed.name} is {args.netlist}, the netlist that the netlist checks "
                                     f"read: {', '.join(verdicts)}")
    report.run("netlist", check)


def check_spef(report, args, top, corners, signoff):
    digests = {}
    for corner in corners:
        def check(corner=corner):
            path = args.folder / f"{top}_{corner}.spef"
            nets = 0
            total = 0.0
            design = None
            scale = None
            with open(path) as file:
                for line in file:
                    if line.startswith("*DESIGN "):
                        design = line.split('"')[1]
                    elif line.startswith("*C_UNIT"):
                        words = line.split()
                        scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
                    elif line.startswith("*D_NET"):
                        nets += 1
                        total += float(line.split()[2])
            if design != top or scale is None or not nets:
                raise CheckFailed(f"{path.name}: design {design}, {nets} nets")
            total *= scale
            figure = signoff["figures"].get(f"wire_capacitance_{corner}_pf")
            if figure is None:
                raise CheckFailed(f"sign-off gives no wire capacitance at {corner}")
            digest = hashlib.sha256()
            with open(path, "rb") as file:
                for line in file:
                    if not line.startswith(b"*DATE"):
                        digest.update(line)
            digests[corner] = digest.hexdigest()
            ok = abs(total - figure) <= CAPACITANCE_TOLERANCE * figure
            report.line(f"spef/{corner}", ok, f"{nets} nets, {total:.3f} pF of wire, sign-off's {corner} "
                                              f"parasitics {figure:.3f} pF")
        report.run(f"spef/{corner}", check)
    if len(set(digests.values())) > 1:
        report.line("spef/corners", True, "the corners' files differ, each from an extraction of its own")
    elif len(digests) == len(corners):
        report.line("spef/corners", True, f"{' and '.join(corners)} come from one extraction, as at sign-off "
                                          f"(one set of rules serves every corner)")


def driver_timing(libraries, cell_name):
    """Tables of a driving cell's output pin, from the first corner library that has it."""
    for path in libraries:
        text = read_text(path)
        if f"cell ({cell_name})" not in text and f'cell ("{cell_name}")' not in text:
            continue
        library = parse_liberty(text)
        for cell in library.find("cell", cell_name):
            for pin in cell.find("pin"):
                if pin.attributes.get("direction") == "output":
                    return Tables(library), pin.find("timing")[0]
    raise CheckFailed(f"no library of the corner has {cell_name}")


def check_liberty(report, args, top, corner, ports, design, signoff_folder, layout_clock):
    path = args.folder / f"{top}_{corner}.lib"
    mode_folder = Path(signoff_folder) / "timing" / "func" / corner
    state = {}

    def read():
        library = parse_liberty(read_text(path))
        cells = library.find("cell", top)
        if library.args[:1] != [f"{top}_{corner}"] or len(cells) != 1:
            raise CheckFailed(f"{path.name}: library {library.args}, {len(cells)} cells named {top}")
        state.update(library=library, cell=cells[0], tables=Tables(library), pins=cell_pins(cells[0]))
        comment = library.attributes.get("comment", "")
        marked = "Estimate" in comment and "fakeram_256x64" in comment
        report.line(f"liberty/{corner}/estimate", marked, f"the library says \"{comment[:60]}...\"" if comment
                    else "no comment marks the view as an estimate")
    report.run(f"liberty/{corner}/read", read)
    if not state:
        return None
    comparisons = ("input_setup", "input_hold", "output_setup", "output_hold")

    def session():
        log = read_text(args.folder / "run" / f"corner_{corner}.log")
        read_files = re.findall(r"^read (\S+\.lib(?:\.gz)?)", log, flags=re.M)
        others = [name for name in read_files if re.search(r"_(SS|TT|FF)_", Path(name).name)
                  and f"_{corner}_" not in Path(name).name]
        own = [name for name in read_files if f"_{corner}_" in Path(name).name]
        report.line(f"liberty/{corner}/session", bool(own) and not others,
                    f"the session read {len(own)} {corner} cell libraries and {len(others)} of other corners"
                    + (f", e.g. {Path(others[0]).name}" if others else ""))
    report.run(f"liberty/{corner}/session", session)

    def pins_and_area():
        pins = state["pins"]
        wrong = [name for name in ports if name not in pins or pins[name].attributes.get("direction") != ports[name]]
        extra = [name for name in pins if name not in ports]
        report.line(f"liberty/{corner}/ports", not wrong and not extra,
                    f"{len(pins)} pins, {len(ports)} port bits with their direction"
                    + (f"; wrong or missing: {' '.join(wrong[:5])}" if wrong else "")
                    + (f"; not ports: {' '.join(extra[:5])}" if extra else ""))
        area = float(state["cell"].attributes["area"])
        die = design["die"]
        die_area = (die[2] - die[0]) * (die[3] - die[1]) / design["dbu"] ** 2
        report.line(f"liberty/{corner}/area", abs(area - die_area) < 0.01,
                    f"{area:.4f} um2, die {die_area:.4f} um2")
    report.run(f"liberty/{corner}/ports", pins_and_area)

    # The SDC's budgets count from a register near the mean clock arrival. The model states its
    # own (as the timer reads it without and with the SDC's driving cells), sign-off its own.
    references = {}
    for comment in state["library"].comments:
        match = re.match(r"reference (\S+) (\S+) early (\S+) late (\S+) driven (\S+) (\S+)", comment)
        if match:
            references[match.group(1)] = [match.group(2)] + [float(value) for value in match.group(3, 4, 5, 6)]
    clocks, delays, derates, drivers, loads = sdc_budgets(args.folder / f"{top}_func_{corner}.sdc")
    slacks, signoff_references = signoff_slacks(mode_folder / "sta.tsv")
    arrivals = {}

    def reference():
        notes = []
        wrong = []
        for clock in clocks:
            if clock not in references or clock not in signoff_references:
                raise CheckFailed(f"no budget reference of {clock} in the model or in sign-off's figures")
            pin, early, late, driven_early, driven_late = references[clock]
            signoff_pin, signoff_mean = signoff_references[clock]
            mean = (driven_early + driven_late) / 2
            if abs(mean - signoff_mean) > SLACK_TOLERANCE_PS:
                wrong.append(clock)
            found = signoff_reference_arrivals(mode_folder, clock, signoff_mean)
            if found is None:
                # Sign-off's path reports show the worst paths only, and on some layouts no input
                # path of a clock. The model's own late and early arrivals then stand in, once its
                # mean agrees with sign-off's.
                arrivals[clock] = (late, early)
                notes.append(f"{clock} {mean:.1f} ps (sign-off {signoff_mean:.1f}; sign-off reported no input path "
                             f"of {clock}, so the model's late and early arrivals stand in)")
                continue
            signoff_late, signoff_early = found
            # sign-off's reference, moved to the model's clock pin without a driving cell
            arrivals[clock] = (signoff_late - (driven_late - late), signoff_early - (driven_early - early))
            notes.append(f"{clock} {mean:.1f} ps (sign-off {signoff_mean:.1f})")
        report.line(f"liberty/{corner}/reference", not wrong,
                    f"mean arrival at the budget reference with the SDC's drivers: {', '.join(notes)}")
    report.run(f"liberty/{corner}/reference", reference)

    def clock_pins():
        notes = []
        wrong = []
        for clock in clocks:
            pin = state["pins"].get(clock)
            if pin is None or pin.attributes.get("clock") != "true":
                wrong.append(f"{clock} is no clock pin")
                continue
            tree = {}
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                tables = [table for timing in arcs(pin, kind) for table in timing.groups if table.kind == "cell_rise"]
                if not tables:
                    wrong.append(f"{clock} has no {kind}")
                    continue
                tree[kind] = state["tables"].value(tables[0])
            if len(tree) < 2:
                continue
            notes.append(f"{clock} {tree['min_clock_tree_path']:.1f} to {tree['max_clock_tree_path']:.1f} ps")
            # Sign-off's clock pins, on the same parasitics as the model, each at the mean of its
            # early and late arrival with the SDC's driving cell on the port. Only the clock of
            # the layout limits is judged here: on pclk that driver adds some 20 ps at SS, which
            # the model's zero-slew figure leaves out. The other clocks are judged in the latency
            # line.
            latest = max(signoff_sink_arrivals(mode_folder / "sta.tsv", clock))
            judged = clock == layout_clock["clock"]
            if judged and abs(tree["max_clock_tree_path"] - latest) > INSERTION_TOLERANCE_PS:
                wrong.append(f"{clock} latest {tree['max_clock_tree_path']:.1f} ps, sign-off's latest clock pin "
                             f"{latest:.1f} ps")
            notes.append(f"latest clock pin at sign-off {latest:.1f} ps{'' if judged else ', not judged here'}")
            if clock == layout_clock["clock"] and corner in layout_clock["latest"]:
                # The layout check drives the clock port as the SDC does, on the router's own
                # extraction, so it is shown beside the model and not judged.
                _, early, late, driven_early, driven_late = references[clock]
                offset = (driven_late - late) / derates.get("late", 1.0)
                notes.append(f"with the SDC's driver {tree['max_clock_tree_path'] + offset:.1f} ps, layout clock "
                             f"check {layout_clock['latest'][corner]:.1f} ps on the router's extraction")
            elif clock == layout_clock["clock"]:
                wrong.append(f"no layout clock check of {clock} at {corner}")
        report.line(f"liberty/{corner}/clocks", not wrong,
                    f"insertion delay at zero slew, rise: {'; '.join(notes)} {ESTIMATE}"
                    + (f"; {'; '.join(wrong)}" if wrong else ""))
    report.run(f"liberty/{corner}/clocks", clock_pins)

    # The corner's session timed the routed database before it wrote the model. Every clock
    # but the layout clock, which the clocks line judges against sign-off, is judged here.
    def latency():
        timed = read_latency(args.folder / "run" / f"latency_{corner}.tsv")
        if not same_file(args.database, timed["database"], [Path.cwd()]):
            raise CheckFailed(f"the clock trees were timed on {timed['database']}, not on {args.database}")
        own = Path(signoff_folder) / "parasitics" / f"{corner}.spef"
        if own.exists() and not same_file(own, timed["parasitics"], [Path.cwd()]):
            raise CheckFailed(f"the clock trees were timed on {timed['parasitics']}, not on sign-off's {own}")
        source = f"sign-off's {corner} parasitics" if own.exists() else \
            f"the flow's extraction {timed['parasitics']}, since sign-off has no {own.name}"
        notes = []
        wrong = []
        worst = 0.0
        for clock in clocks:
            pin = state["pins"].get(clock)
            if pin is None:
                raise CheckFailed(f"the model has no pin {clock}")
            pairs = {}
            for side, kind in (("min", "min_clock_tree_path"), ("max", "max_clock_tree_path")):
                for edge in ("rise", "fall"):
                    tables = [table for timing in arcs(pin, kind) for table in timing.groups
                              if table.kind == f"cell_{edge}"]
                    if not tables:
                        raise CheckFailed(f"{clock} has no {kind} for a {edge}")
                    key = (clock, "none", side, edge)
                    if key not in timed["sinks"]:
                        raise CheckFailed(f"the routed database gives no {side} {edge} arrival of {clock}")
                    pairs[(side, edge)] = (state["tables"].value(tables[0]), timed["sinks"][key][0])
            judged = clock != layout_clock["clock"]
            for (side, edge), (model, database) in pairs.items():
                if judged:
                    worst = max(worst, abs(model - database))
                    if abs(model - database) > LATENCY_TOLERANCE_PS:
                        wrong.append(f"{clock} {'earliest' if side == 'min' else 'latest'} {edge} {model:.1f} ps, "
                                     f"database {database:.1f} ps")
            derated = [timed["sinks"].get((clock, "sdc", side, edge), (None,))[0]
                       for side in ("min", "max") for edge in ("rise", "fall")]
            if None in derated:
                raise CheckFailed(f"the routed database gives no derated arrival of {clock}")
            figures = {(side, column): "/".join(f"{pairs[(side, edge)][column]:.1f}" for edge in ("rise", "fall"))
                       for side in ("min", "max") for column in (0, 1)}
            notes.append(f"{clock} ({timed['count'][clock]} sinks) earliest {figures['min', 0]}, database "
                         f"{figures['min', 1]}, latest {figures['max', 0]}, database {figures['max', 1]}, with the "
                         f"SDC's derates {min(derated[:2]):.1f} to {max(derated[2:]):.1f}"
                         + ("" if judged else ", not judged here"))
        if all(clock == layout_clock["clock"] for clock in clocks):
            raise CheckFailed("the SDC has no clock but the layout clock, so nothing is judged")
        report.line(f"liberty/{corner}/latency", not wrong,
                    f"clock tree paths at zero slew without derates against the routed database on {source}, "
                    f"rise/fall in ps: {'; '.join(notes)}; largest difference {worst:.2f} ps {ESTIMATE}"
                    + (f"; {'; '.join(wrong)}" if wrong else ""))
    report.run(f"liberty/{corner}/latency", latency)
    if not arrivals:
        for kind in comparisons:
            report.line(f"liberty/{corner}/{kind}", False, "no budget reference, so the slacks were not compared")
        return state

    driver = {}

    def driven(port, edge, side):
        """Delay that sign-off's driving cell adds at the port, and the slew it gives, in ps."""
        cell = drivers.get(port)
        if cell is None:
            return 0.0, 0.0
        if cell not in driver:
            driver[cell] = driver_timing(args.libs[corner], cell)
        tables, timing = driver[cell]
        load = float(state["pins"][port].attributes.get(f"{edge}_capacitance", state["pins"][port].attributes["capacitance"]))
        delay = next(table for table in timing.groups if table.kind == f"cell_{edge}")
        slew = next(table for table in timing.groups if table.kind == f"{edge}_transition")
        increment = tables.value(delay, 0.0, load) - tables.value(delay, 0.0, 0.0)
        return increment * derates.get("late" if side == "max" else "early", 1.0), tables.value(slew, 0.0, load)

    def implied(port, kind):
        pin = state["pins"][port]
        tables = state["tables"]
        if kind.startswith("input"):
            side = "max" if kind == "input_setup" else "min"
            delay, clock = delays[port][("set_input_delay", side)]
            timing = arcs(pin, "setup_rising" if side == "max" else "hold_rising", related=clock)
            if not timing:
                raise CheckFailed(f"{port} has no {kind.split('_')[1]} arc to {clock}")
            late, early = arrivals[clock]
            values = []
            for edge in ("rise", "fall"):
                added, slew = driven(port, edge, side)
                constraint = max(tables.value(table, 0.0, slew) for arc in timing for table in arc.groups
                                 if table.kind == f"{edge}_constraint")
                if side == "max":
                    values.append(clocks[clock]["period"] - clocks[clock]["setup"] - late - delay - added - constraint)
                else:
                    values.append(early + delay + added - clocks[clock]["hold"] - constraint)
            return min(values)
        side = "max" if kind == "output_setup" else "min"
        delay, clock = delays[port][("set_output_delay", side)]
        timing = arcs(pin, "rising_edge", early=(side == "min"), related=clock)
        if not timing:
            raise CheckFailed(f"{port} has no {'early' if side == 'min' else 'late'} arc from {clock}")
        late, early = arrivals[clock]
        load = loads.get(port, 0.0)
        values = [tables.value(table, 0.0, load) for arc in timing for table in arc.groups
                  if table.kind in ("cell_rise", "cell_fall")]
        if side == "max":
            return clocks[clock]["period"] + late - delay - clocks[clock]["setup"] - max(values)
        return min(values) - early - delay - clocks[clock]["hold"]

    # Sign-off keeps the worst path of each end. An input whose worst path ends where another start
    # is worse shows only its better ends there, so inputs may read below sign-off, never above it.
    for kind in comparisons:
        def compare(kind=kind):
            measured = slacks.get(kind)
            if not measured:
                raise CheckFailed(f"sign-off recorded no {kind.replace('_', ' ')} slack in {mode_folder}")
            differences = []
            for port, slack in measured.items():
                if port not in delays:
                    continue
                differences.append((implied(port, kind) - slack, port, slack))
            two_sided = kind.startswith("output")
            high = max(differences)
            low = min(differences)
            within = sum(abs(difference) <= SLACK_TOLERANCE_PS for difference, _, _ in differences)
            worst_model = min(slack + difference for difference, _, slack in differences)
            worst_signoff = min(slack for _, _, slack in differences)
            ok = high[0] <= SLACK_TOLERANCE_PS and (not two_sided or low[0] >= -PESSIMISM_TOLERANCE_PS) \
                and abs(worst_model - worst_signoff) <= SLACK_TOLERANCE_PS
            detail = (f"{len(differences)} ports, model minus sign-off {low[0]:+.1f} ({low[1]}) to {high[0]:+.1f} ps "
                      f"({high[1]}), {within} within {SLACK_TOLERANCE_PS:.0f} ps; worst {worst_model:.1f} ps, "
                      f"sign-off {worst_signoff:.1f} ps")
            skipped = sorted(set(measured) - set(delays))
            if skipped:
                detail += f"; bounded by set_max_delay alone, not compared: {' '.join(skipped)}"
            report.line(f"liberty/{corner}/{kind}", ok, f"{detail} {ESTIMATE}")
        report.run(f"liberty/{corner}/{kind}", compare)
    return state


def corner_pair(slow, fast, slow_name, fast_name):
    """Clock-to-output arcs of the faster corner that are not faster, and how many were compared."""
    wrong = []
    compared = 0
    for port, pin in slow["pins"].items():
        if pin.attributes.get("direction") != "output" or port not in fast["pins"]:
            continue
        for early in (False, True):
            for kind in ("cell_rise", "cell_fall"):
                values = []
                for state in (slow, fast):
                    tables = [table for arc in arcs(state["pins"][port], "rising_edge", early=early)
                              for table in arc.groups if table.kind == kind]
                    values.append(max(state["tables"].value(table, 0.0, 4.0) for table in tables) if tables else None)
                if None in values:
                    continue
                compared += 1
                if values[1] >= values[0]:
                    wrong.append(f"{port} {kind} {'early' if early else 'late'} {values[1]:.1f} at "
                                 f"{fast_name}, {values[0]:.1f} at {slow_name}")
    return wrong, compared


def check_corner_order(report, states, corners):
    def check():
        wrong = []
        compared = 0
        for slower, faster in zip(corners, corners[1:]):
            wrong_pair, compared_pair = corner_pair(states[slower], states[faster], slower, faster)
            wrong += wrong_pair
            compared += compared_pair
        pairs = " and ".join(f"at {faster} than at {slower}" for slower, faster in zip(corners, corners[1:]))
        report.line("liberty/corners", compared > 0 and not wrong,
                    f"{compared} output arcs are faster {pairs}"
                    + (f"; {len(wrong)} are not, first {wrong[0]}" if wrong else ""))
    report.run("liberty/corners", check)


def check_sdc(report, args, top, corner, mode, signoff_folder):
    def check():
        ours = args.folder / f"{top}_{mode}_{corner}.sdc"
        theirs = Path(signoff_folder) / "timing" / mode / corner / "effective.sdc"
        periods = {}
        for path in (ours, theirs):
            statements = [words for words in sdc_statements(path) if words[0] == "create_clock"]
            if not statements:
                raise CheckFailed(f"{path} creates no clock")
            periods[path] = float(statements[0][statements[0].index("-period") + 1])
        scale = round(periods[ours] / periods[theirs], 6)
        if scale not in (1.0, 1000.0):
            raise CheckFailed(f"the first clock's periods {periods[ours]} and {periods[theirs]} disagree")
        own, own_references = normalized_sdc(ours, 1.0)
        signed, signed_references = normalized_sdc(theirs, scale)
        missing = signed - own
        extra = own - signed
        ports = sum(count for statement, count in own.items() if statement.startswith(("set_input_delay", "set_output_delay")))
        detail = (f"{sum(own.values())} statements as in sign-off's, {ports} port budgets; reference registers "
                  f"{' '.join(sorted(own_references))}, sign-off's {' '.join(sorted(signed_references))}")
        if missing or extra:
            first = next(iter(missing or extra))
            detail = f"{sum(missing.values())} of sign-off's statements missing, {sum(extra.values())} extra, e.g. {first[:100]}"
        report.line(f"sdc/{mode}/{corner}", not missing and not extra, detail)
    report.run(f"sdc/{mode}/{corner}", check)


def check_model_sdc(report, args):
    def check():
        text = read_text(args.model_sdc)
        drivers = re.findall(r"^\s*set_driving_cell\b", text, flags=re.M)
        clocks = re.findall(r"^\s*create_clock\b", text, flags=re.M)
        report.line("sdc/model", not drivers and bool(clocks),
                    f"the models were written from {Path(args.model_sdc).name}: {len(clocks)} clocks, "
                    f"{len(drivers)} set_driving_cell lines")
    report.run("sdc/model", check)


def layout_clock_figures(folder, database, clock):
    figures = {"clock": clock, "latest": {}}
    for path in sorted(Path(folder).glob("clock_*.txt")):
        text = path.read_text()
        corner = path.stem.split("_", 1)[1]
        name = re.search(r"^(\S+) clock tree at", text, flags=re.M)
        source = re.search(r"^database\s+(\S+)", text, flags=re.M)
        latest = re.search(r"^latest\s+([\d.]+)", text, flags=re.M)
        if name and name.group(1) == clock and source and same_file(database, source.group(1), run_roots(folder)) \
                and latest:
            figures["latest"][corner] = float(latest.group(1))
    return figures


def main():
    parser = argparse.ArgumentParser(description="Hand-off views against the layout and its sign-off run")
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--database", required=True, help="database that the layout clock check must name")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off run of this layout")
    parser.add_argument("--netlist-checks", required=True)
    parser.add_argument("--layout-checks", required=True)
    parser.add_argument("--model-sdc", required=True)
    parser.add_argument("--clock", default="clk", help="clock of the layout clock check")
    parser.add_argument("--lib", action="append", default=[], help="CORNER:FILE, a cell library of a corner")
    args = parser.parse_args()
    args.libs = collections.defaultdict(list)
    for entry in args.lib:
        corner, path = entry.split(":", 1)
        args.libs[corner].append(path)
    top = args.top
    report = Report()

    try:
        signoff = json.loads(read_text(Path(args.signoff) / "report.json"))
        design = read_def(args.def_file, read_tech(args.tech_lef))
        ports = netlist_ports(args.folder / f"{top}.v", top)
    except (CheckFailed, OSError, ValueError, KeyError) as error:
        report.line("inputs", False, f"could not be read: {error}")
        return 1

    check_layout_files(report, args, top, signoff)
    check_lef(report, args, top, design, ports)
    check_netlist(report, args, top)
    check_spef(report, args, top, args.corners, signoff)
    layout_clock = layout_clock_figures(args.layout_checks, args.database, args.clock)
    states = {}
    for corner in args.corners:
        state = check_liberty(report, args, top, corner, ports, design, args.signoff, layout_clock)
        if state:
            states[corner] = state
    if len(states) == len(args.corners) and len(args.corners) > 1:
        check_corner_order(report, states, args.corners)
    else:
        report.line("liberty/corners", False, "not every corner's model could be read")
    for corner in args.corners:
        for mode in args.modes:
            check_sdc(report, args, top, corner, mode, args.signoff)
    check_model_sdc(report, args)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
