#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def lef_pins(path, top):
    """Signal pin names of the top's macro in a LEF abstract."""
    pins = []
    inside = False
    name = None
    use = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == top
        elif not inside:
            continue
        elif words[0] == "PIN":
            name, use = words[1], "SIGNAL"
        elif words[0] == "USE" and name:
            use = words[1].rstrip(";")
        elif words[0] == "END" and name and len(words) > 1 and words[1] == name:
            if use not in ("POWER", "GROUND"):
                pins.append(name.replace("\\", ""))
            name = None
    return pins


def netlist_ports(path, top):
    """Port bits of the top module in a Verilog netlist."""
    text = re.sub(r"//.*", "", Path(path).read_text())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        raise RuntimeError(f"no module {top} in {path}")
    bits = []
    declaration = r"\b(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);"
    for _, _, high, low, names in re.findall(declaration, match.group(1)):
        for name in names.split(","):
            name = name.strip().lstrip("\\").strip()
            if not high:
                bits.append(name)
                continue
            step = 1 if int(low) <= int(high) else -1
            bits += [f"{name}[{index}]" for index in range(int(low), int(high) + step, step)]
    return bits


def main():
    parser = argparse.ArgumentParser(description="Hand-off views: present, not empty, ports agree")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()
    folder = Path(args.folder)
    top = args.top

    views = [f"{top}.gds", f"{top}.lef", f"{top}.v", f"{top}.sdc"]
    for corner in args.corners:
        views += [f"{top}_{corner}.lib", f"{top}_{corner}.spef"]

    failed = False
    print(f"{'view':28s} {'bytes':>12s}  result")
    for view in views:
        path = folder / view
        size = path.stat().st_size if path.is_file() else 0
        result = "PASS" if size else "FAIL, missing or empty"
        failed |= not size
        print(f"{view:28s} {size:12d}  {result}")

    print()
    try:
        pins = lef_pins(folder / f"{top}.lef", top)
        ports = netlist_ports(folder / f"{top}.v", top)
    except (OSError, RuntimeError) as error:
        print(f"ports FAIL, {error}")
        return 1
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    agree = len(pins) == len(ports) and not missing and not extra and len(ports) > 0
    print(f"ports: {len(pins)} signal pins in the LEF, {len(ports)} port bits in the netlist  "
          f"{'PASS' if agree else 'FAIL'}")
    for label, names in (("not in the LEF", missing), ("not in the netlist", extra)):
        if names:
            print(f"  {len(names)} {label}: {' '.join(names[:10])}")
    failed |= not agree
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
