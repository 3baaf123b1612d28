#!/usr/bin/env python3
"""Excerpts of the worst timing endpoints from a level's sign-off reports."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
LINE = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")


class ReportError(Exception):
    pass


def read_table(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    slacks = []
    clocks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) < 7:
                raise ReportError(f"{path}: unread slack line: {line}")
            slacks.append({"type": fields[1], "check": fields[2], "slack": float(fields[4]),
                           "end": fields[5], "start": fields[6]})
        elif fields[0] == "sink" and len(fields) >= 3:
            clocks[instance(fields[2])] = fields[1]
    if not slacks:
        raise ReportError(f"{path} has no slack lines")
    return slacks, clocks


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def read_paths(path):
    """Paths of a full report, by end point, with their main delays."""
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    paths = {}
    for block in path.read_text().split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end = next(line.split()[1] for line in lines if line.startswith("Endpoint:"))
        arrival = [line for line in lines if line.strip().endswith("data arrival time")]
        slack = [line for line in lines if "slack (" in line]
        if not arrival or not slack:
            raise ReportError(f"{path}: the path to {end} has no arrival or slack line")
        rows = []
        for line in lines:
            match = LINE.match(line)
            if match:
                rows.append((float(match.group(1)), float(match.group(2)), match.group(4), match.group(5)))
            if line.strip().endswith("data arrival time") and None not in rows:
                rows.append(None)
        cut = rows.index(None)
        launch = rows[:cut]
        capture = [row for row in rows[cut + 1:] if row is not None]
        figures = {"slack": float(slack[0].split()[0]), "arrival": float(arrival[0].split()[0])}
        external = [line for line in lines if "input external delay" in line]
        start_pin = next((index for index, row in enumerate(launch) if instance(row[2]) == start), None)
        if external:
            figures["launch"] = float(external[0].split()[1]) - float(external[0].split()[0])
            figures["first"] = ("input delay", float(external[0].split()[0]))
            # The data path starts at the port; the rows before it are the reference clock's tree.
            port = next((index for index, row in enumerate(launch) if row[2] == start), None)
            if port is None:
                raise ReportError(f"{path}: no row of the port {start} in the path to {end}")
            data = launch[port + 1:-1]
        elif start_pin is not None and start_pin + 1 < len(launch):
            figures["launch"] = launch[start_pin][1]
            figures["first"] = (launch[start_pin + 1][3], launch[start_pin + 1][0])
            data = launch[start_pin + 2:-1]
        else:
            raise ReportError(f"{path}: no clock pin of {start} in the path to {end}")
        if data:
            worst = max(data, key=lambda row: row[0])
            figures["worst_stage"] = (worst[2], worst[3], worst[0])
        figures["stages"] = len(data)
        end_clock = [row for row in capture if instance(row[2]) == instance(end)]
        figures["capture"] = end_clock[-1][1] if end_clock else None
        for label in ("library setup time", "library hold time", "clock uncertainty"):
            found = [line for line in lines if line.strip().endswith(label)]
            if found:
                figures[label] = float(found[0].split()[0])
        paths[launch[-1][2] if launch else end] = figures
    return paths


def classify(row, clocks, level):
    start, end = row["start"], row["end"]
    ports = [pin for pin in (start, end) if "/" not in pin]
    if ports:
        return "top port" if level == "nrfe_top" else "partition port"
    if any(re.match(r"u_camera\d/", pin) for pin in (start, end)):
        return "partition port"
    if any("u_macro/" in pin for pin in (start, end)):
        return "SRAM pin"
    start_clock = clocks.get(instance(start))
    end_clock = clocks.get(instance(end))
    if start_clock and end_clock and start_clock != end_clock:
        return "crossing"
    if end.endswith("/SCD"):
        return "unit to unit, scan hop"
    return "unit to unit"


def path_note(figures, period):
    if figures is None:
        return ""
    parts = [f"launch clock {figures['launch']:.2f}"]
    name, delay = figures["first"]
    parts.append(f"{name} {delay:.2f}")
    if "worst_stage" in figures:
        pin, cell, delay = figures["worst_stage"]
        parts.append(f"{figures['stages']} stages to {figures['arrival']:.2f}, longest {cell} {delay:.2f}")
    else:
        parts.append(f"wire only, arrival {figures['arrival']:.2f}")
    if figures["capture"] is not None:
        parts.append(f"capture clock {figures['capture'] - period:.2f}")
    # The report subtracts the setup time from the required time, and adds the hold time, which can be negative.
    if "library setup time" in figures:
        parts.append(f"setup {-figures['library setup time']:.2f}")
    if "library hold time" in figures:
        parts.append(f"hold {figures['library hold time']:+.2f}")
    return ", ".join(parts)


def table(title, rows, clocks, level, paths, period):
    out = [title, "", ".. list-table::", "   :header-rows: 1", "",
           "   * - slack ns", "     - class", "     - start point", "     - end point", "     - main delays (ns)"]
    for row in rows:
        out += [f"   * - {row['slack']:+.3f}", f"     - {classify(row, clocks, level)}", f"     - ``{row['start']}``",
                f"     - ``{row['end']}``", f"     - {path_note(paths.get(row['end']), period)}"]
    return out + [""]


def level_excerpt(level, folder, period):
    timing = folder / "timing"
    out = [level, "~" * len(level), ""]
    checks = (("func", SLOW, "max", 10, "setup.rpt", "Setup, func, slow corner"),
              ("func", FAST, "min", 5, "hold.rpt", "Hold, func, fast corner"),
              ("shift", SLOW, "max", 1, "setup.rpt", "Setup, shift, slow corner"),
              ("shift", FAST, "min", 1, "hold.rpt", "Hold, shift, fast corner"),
              ("capture", SLOW, "max", 1, "setup.rpt", "Setup, capture, slow corner"),
              ("capture", FAST, "min", 1, "hold.rpt", "Hold, capture, fast corner"))
    for mode, corner, kind, count, report, title in checks:
        slacks, clocks = read_table(timing / mode / corner / "sta.tsv")
        rows = sorted((row for row in slacks if row["type"] == kind), key=lambda row: row["slack"])[:count]
        if not rows:
            raise ReportError(f"{level} {mode} {corner}: no {kind} endpoints")
        paths = read_paths(timing / mode / corner / report)
        mode_period = period if mode == "func" else 40.0
        out += table(title, rows, clocks, level, paths, mode_period if kind == "max" else 0.0)
        # A partition's SRAM reads into registers, with their clock arrivals where the report holds the path
        if level == "nrfe_camera" and mode == "func" and kind == "max":
            reads = sorted((row for row in slacks if row["type"] == "max" and "u_macro/" in row["start"]
                            and "u_macro/" not in row["end"]), key=lambda row: row["slack"])
            worst = {}
            for row in reads:
                worst.setdefault(instance(row["start"]), row)
            out += table("Setup of SRAM reads, func, slow corner (worst read of each SRAM)",
                         sorted(worst.values(), key=lambda row: row["slack"]), clocks, level, paths, mode_period)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "FOLDER"), required=True)
    parser.add_argument("--period", type=float, default=6.45)
    parser.add_argument("--run", required=True, help="the run whose reports are read")
    args = parser.parse_args()
    root = Path(__file__).resolve().parent.parent
    try:
        commit = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], cwd=root, capture_output=True, text=True,
                                check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        print("FAIL  worst paths: no commit to name")
        return 1
    title = "Worst timing paths"
    out = [title, "=" * len(title), "",
           f"Generated by ``make worst-paths`` (scripts/worst_paths.py) from the sign-off timing reports of run {args.run}, "
           f"commit {commit}. Delays are in ns. The launch and capture clocks are the clock arrivals at the start and end "
           "registers, less one period at the capture end; a partition's clock-to-output includes its own tree.", ""]
    try:
        for name, folder in args.level:
            out += level_excerpt(name, Path(folder), args.period)
    except (ReportError, StopIteration, ValueError) as error:
        print(f"FAIL  worst paths: {error}")
        return 1
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
