#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def commands(path):
    text = Path(path).read_text()
    text = re.sub(r"\\\n", " ", text)
    for number, line in enumerate(text.splitlines(), 1):
        line = re.sub(r";\s*#.*$", "", line).strip()
        if not line or line.startswith("#"):
            continue
        for command in line.split(";"):
            if command.strip():
                yield number, command.strip()


def limits(path, seen):
    """Every set_max_transition in an SDC and the files that it sources."""
    if path in seen:
        return []
    seen.append(path)
    if not Path(path).is_file():
        raise RuntimeError(f"can't read {path}")
    found = []
    for number, command in commands(path):
        words = command.split()
        if words[0] == "source":
            target = words[-1]
            if re.search(r"[$\[]", target):
                raise RuntimeError(f"{path}:{number}: can't follow '{command}'")
            found += limits(target, seen)
        elif "set_max_transition" in command:
            found.append((path, number, command))
    return found


def main():
    parser = argparse.ArgumentParser(description="Clock pin slew limits of the SDC of each mode")
    parser.add_argument("--report", required=True)
    parser.add_argument("modes", nargs="+", metavar="MODE=SDC")
    args = parser.parse_args()

    lines = ["Clock pin slew", ""]
    clock_limits = []
    for entry in args.modes:
        mode, _, sdc = entry.partition("=")
        if not sdc:
            raise SystemExit(f"'{entry}' is not MODE=SDC")
        seen = []
        try:
            found = limits(sdc, seen)
        except (OSError, RuntimeError, UnicodeDecodeError) as error:
            lines.append(f"{mode:6s} FAIL, {error}")
            clock_limits.append(None)
            continue
        # A limit without -data_path also binds the clock pins.
        on_clock = [item for item in found if "-data_path" not in item[2].split()]
        lines.append(f"{mode:6s} read {', '.join(seen)}")
        if on_clock:
            for path, number, command in on_clock:
                lines.append(f"       {path}:{number}: {command}")
            clock_limits += on_clock
        else:
            lines.append("       no clock transition limit (no set_max_transition that binds clock pins)")

    lines.append("")
    if None in clock_limits:
        lines.append("FAIL: an SDC could not be read.")
        status = 1
    elif clock_limits:
        lines.append("FAIL: the SDC limits clock transitions, and this script does not measure clock pin slews.")
        status = 1
    else:
        lines.append("No mode's SDC limits the clock transition, so no clock pin slew is checked.")
        status = 0

    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
