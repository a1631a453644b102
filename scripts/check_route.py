#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from scan_flush import is_spare, read_netlist

# Each check, its title and the sign-off check whose pending row lets a miss pass
CHECKS = [
    ("constrained", "unconstrained endpoints", "constrained"),
    ("sdc", "constraints that match nothing", "sdc"),
    ("macros", "macro placement", "macros"),
    ("supply", "supply connections", "grid"),
    ("unrouted", "unrouted nets", "routing"),
    ("drc", "router DRC", "routing"),
    ("slack", "setup and hold slack", "slack"),
]
LAYOUT_CHECKS = ["macros", "supply", "unrouted", "drc", "slack"]
MODE_CHECKS = ["sdc", "constrained", "slack"]
SHOWN_ITEMS = 20
SESSION_SECONDS = 900
UNCLOCKED = "unclocked register/latch pins: "


class Finding:
    def __init__(self):
        self.faults = 0
        self.broken = []
        self.figures = []
        self.items = []

    def add(self, scope, faults, figure):
        if faults < 0:
            self.broken.append(f"{scope}: {figure}")
        else:
            self.faults += faults
            self.figures.append(f"{scope}: {figure}")


def markers(path):
    """Violations of a report in the router's format, as (type, layer) pairs."""
    found = []
    kind = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        if match := re.match(r"violation type: (.+)$", line):
            if kind is not None:
                raise ValueError(f"{path}:{number}: violation without a bbox line")
            kind = match.group(1).strip()
        elif kind is not None and re.match(r"\s+srcs:", line):
            continue
        elif kind is not None and (match := re.match(r"\s+bbox = \(.+\) - \(.+\) on Layer (\S+)$", line)):
            found.append((kind, match.group(1)))
            kind = None
        else:
            raise ValueError(f"{path}:{number}: unparsed line '{line.strip()}'")
    if kind is not None:
        raise ValueError(f"{path}: the last violation has no bbox line")
    return found


def router_counts(path):
    """Violations that the router's log gives last, and the opens in the table under that count."""
    lines = Path(path).read_text().splitlines()
    if not any("Complete detail routing" in line for line in lines):
        raise ValueError(f"{path}: the router did not complete")
    last = None
    for index, line in enumerate(lines):
        if match := re.search(r"Number of violations = (\d+)", line):
            last = index, int(match.group(1))
    if last is None:
        raise ValueError(f"{path}: no violation count")
    opens = 0
    table = lines[last[0] + 1:]
    if table and table[0].startswith("Viol/Layer"):
        for row in table[1:]:
            match = re.match(r"([A-Za-z][\w ]*?)\s+(\d+(?:\s+\d+)*)\s*$", row)
            if not match:
                break
            if match.group(1) == "Open":
                opens = sum(int(value) for value in match.group(2).split())
    return last[1], opens


def summarize(found):
    kinds = {}
    for kind, layer in found:
        kinds[f"{kind} on {layer}"] = kinds.get(f"{kind} on {layer}", 0) + 1
    return ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items(), key=lambda entry: -entry[1]))


def unclocked_pin(record):
    """The pin of an item of unclocked register pins, or None for any other record."""
    if record[:2] == ["item", "constrained"] and len(record) == 4 and record[3].startswith(UNCLOCKED):
        return record[3][len(UNCLOCKED):]
    return None


def spare_flops(path):
    """Spare flip-flops of the netlist, by the same rule as the scan flush check."""
    scan_cells, tied = read_netlist(path)
    return {name for name, pins in scan_cells.items() if is_spare(name, pins, tied)}


def pending_rows(path, name):
    """Rows of the pending list that cover a whole check of this design, by check."""
    rows = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split(None, 1)
        if not fields or fields[0].startswith("#"):
            continue
        key = fields[0].split(":")
        if len(key) == 2 or (len(key) == 3 and key[2] == "*"):
            if fnmatch.fnmatchcase(name, key[0]):
                rows[key[1]] = f"{fields[0]}: {fields[1].strip() if len(fields) > 1 else 'no reason given'}"
    return rows


def run_session(command, step, environment, work):
    results = work / f"{step}.results"
    log = work / f"{step}.log"
    results.unlink(missing_ok=True)
    start = time.time()
    with open(log, "w") as output:
        try:
            code = subprocess.run(command + ["scripts/check_route.tcl"],
                                  env={**os.environ, **environment, "ROUTE_STEP": step, "ROUTE_RESULTS": str(results)},
                                  stdout=output, stderr=subprocess.STDOUT, timeout=SESSION_SECONDS).returncode
        except subprocess.TimeoutExpired:
            code = f"time-out after {SESSION_SECONDS} s"
    records = [line.split("\t") for line in results.read_text().splitlines()] if results.is_file() else []
    return code, time.time() - start, log, records


def main():
    parser = argparse.ArgumentParser(description="Checks of the routed layout, with the pending list applied")
    parser.add_argument("--flow-dir", required=True)
    parser.add_argument("--top", required=True, help="design name, also the name of the pending rows")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", required=True, help="place-and-route command that takes a script")
    parser.add_argument("--mode", action="append", required=True, metavar="MODE=SDC")
    parser.add_argument("--stage", default="final", help="stage folder of the database and netlist")
    parser.add_argument("--router-stage", default="detailed_route",
                        help="stage folder of the router's drc.rpt and log.txt")
    args = parser.parse_args()

    flow = Path(args.flow_dir)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    database = flow / args.stage / f"{args.top}.odb"
    checker_report = work / "check_drc.rpt"
    parasitics = work / f"{args.top}.spef"
    for path in (checker_report, parasitics):
        path.unlink(missing_ok=True)
    findings = {key: Finding() for key, _, _ in CHECKS}
    notes = []
    netlist = flow / args.stage / f"{args.top}.v"
    spares = None

    # SESSIONS
    # One session reads the layout, and one for each mode reads that mode's SDC and times it.
    sessions = [("layout", {}, LAYOUT_CHECKS)]
    for entry in args.mode:
        mode, _, sdc = entry.partition("=")
        if not sdc:
            raise SystemExit(f"'{entry}' is not MODE=SDC")
        sessions.append((mode, {"ROUTE_SDC": sdc}, MODE_CHECKS))
    for step, extra, expected in sessions:
        if not database.is_file():
            for key in expected:
                findings[key].add(step, -1, f"no database {database}")
            continue
        environment = {"ROUTE_DB": str(database), "ROUTE_DRC_REPORT": str(checker_report),
                       "ROUTE_SPEF": str(parasitics), **extra}
        code, seconds, log, records = run_session(shlex.split(args.run), step, environment, work)
        notes.append(f"{step} session: {seconds:.0f} s, exit {code}, log {log}")
        reported = set()

        # Spare flip-flops have their clock on a tie cell, so the timer reports their clock
        # pins as unclocked. Such a pin is not counted when the netlist shows a spare flop,
        # and every other unclocked pin is.
        if spares is None and any(unclocked_pin(record) for record in records):
            try:
                spares = spare_flops(netlist)
            except OSError as error:
                spares = set()
                findings["constrained"].add(step, -1, f"netlist not read for the spare flops: {error}")
        tied_clocks = {}
        for record in records:
            if unclocked_pin(record):
                inst, _, pin = unclocked_pin(record).rpartition("/")
                if pin == "CLK" and inst in spares:
                    tied_clocks[record[2]] = tied_clocks.get(record[2], 0) + 1
                    continue
            if record[0] == "result" and len(record) == 5 and record[1] in expected:
                key, scope, faults, figure = record[1:]
                reported.add(key)
                if key == "constrained" and int(faults) >= 0 and scope in tied_clocks:
                    faults = int(faults) - tied_clocks[scope]
                    figure = re.sub(r"^\d+ counted", f"{faults} counted", figure)
                    figure += f", {tied_clocks[scope]} clock pins of spare flip-flops on tie cells"
                # The checker's markers are counted below from its report.
                if key != "drc" or int(faults) < 0:
                    findings[key].add(scope, int(faults), figure)
            elif record[0] == "item" and len(record) == 4 and record[1] in expected:
                findings[record[1]].items.append(f"{record[2]}: {record[3]}")
            else:
                for key in expected:
                    findings[key].add(step, -1, f"unparsed line in {step}.results: {chr(9).join(record)}")
        for key in expected:
            if key not in reported:
                findings[key].add(step, -1, f"no result, the session ended with exit {code} (log {log})")

    # ROUTER REPORTS
    stage = flow / args.router_stage
    drc = findings["drc"]
    unrouted = findings["unrouted"]
    for label, path in [("drc.rpt", stage / "drc.rpt"), ("checker on the final database", checker_report)]:
        try:
            found = markers(path)
        except (OSError, ValueError) as error:
            drc.add(label, -1, str(error))
            unrouted.add(label, -1, str(error))
            continue
        drc.add(label, len(found), f"{len(found)} markers" + (f" ({summarize(found)})" if found else ""))
        opens = sum(1 for kind, _ in found if "open" in kind.lower())
        unrouted.add(label, opens, f"{opens} open markers")
    try:
        left, opens = router_counts(stage / "log.txt")
        drc.add("router log", left, f"{left} violations left")
        unrouted.add("router log", opens, f"{opens} opens in the last violation table")
    except (OSError, ValueError) as error:
        drc.add("router log", -1, str(error))
        unrouted.add("router log", -1, str(error))

    # VERDICT
    try:
        listed = pending_rows(args.pending, args.top)
    except OSError as error:
        listed = {}
        notes.append(f"pending list not read ({error}), so nothing is listed")
    lines = []
    failed = False
    for key, title, item in CHECKS:
        finding = findings[key]
        figure = "; ".join(finding.figures)
        if finding.broken:
            status = "FAIL"
            figure = "could not run, " + "; ".join(finding.broken + finding.figures)
        elif not finding.faults:
            status = "PASS"
        elif item in listed:
            status = "LISTED"
            figure += f" [{listed[item]}]"
        else:
            status = "FAIL"
        failed |= status == "FAIL"
        lines.append(f"{status:6s} {title}: {figure}")

    report = [f"Routed layout checks of {database}", ""] + lines + [""]
    for key, title, _ in CHECKS:
        items = findings[key].items
        if items:
            report.append(f"{title} ({len(items)} items)")
            report += [f"  {text}" for text in items[:SHOWN_ITEMS]]
            if len(items) > SHOWN_ITEMS:
                report.append(f"  and {len(items) - SHOWN_ITEMS} more in the *.results files of {work}")
            report.append("")
    report += notes
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(lines))
    print(f"report in {args.report}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
