import re

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) *\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(")


def plain_name(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def escaped_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def split_pins(text):
    pins = {}
    for match in PIN.finditer(text):
        depth = 1
        position = match.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(text[position], 0)
            position += 1
        pins[match.group(1)] = " ".join(text[match.end():position - 1].split())
    return pins


class Instance:
    def __init__(self, cell, name, pins, span):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.span = span

    def text(self):
        connections = ",\n    ".join(f".{pin}({net})" for pin, net in self.pins.items())
        return f" {self.cell} {escaped_name(self.name)} ({connections});\n"


class Netlist:
    def __init__(self, path):
        with open(path) as source:
            self.text = source.read()
        if len(re.findall(r"^module ", self.text, re.M)) != 1:
            raise SystemExit(f"{path}: expected exactly one module")
        self.instances = {}
        for match in INSTANCE.finditer(self.text):
            name = plain_name(match.group(2))
            self.instances[name] = Instance(match.group(1), name, split_pins(match.group(3)), match.span())
        self.added = []
        self.wires = []

    def drivers(self, output_pins=("Y", "QN", "GCLK", "H", "L", "CON", "SN")):
        driver = {}
        for instance in self.instances.values():
            for pin in output_pins:
                net = instance.pins.get(pin)
                if net:
                    driver[net] = instance
        return driver

    def add(self, cell, name, pins):
        self.added.append(Instance(cell, name, pins, None))

    def write(self, path):
        parts = []
        position = 0
        for instance in sorted((i for i in self.instances.values() if i.span), key=lambda i: i.span[0]):
            parts.append(self.text[position:instance.span[0]])
            parts.append(instance.text())
            position = instance.span[1]
        tail = self.text[position:]
        end = tail.rindex("endmodule")
        parts.append(tail[:end])
        parts.extend(f" wire {wire};\n" for wire in self.wires)
        parts.extend(instance.text() for instance in self.added)
        parts.append(tail[end:])
        with open(path, "w") as target:
            target.write("".join(parts))
