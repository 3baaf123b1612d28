#!/usr/bin/env python3
import argparse
import contextlib
import io
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_spares import TIES, InputError, Report, check, manhattan, read_def, read_lef, read_settings  # noqa: E402


def removed(lines, design, settings):
    """Drops one spare gate of the first cluster with its connections, as a repair would"""
    gates = sorted(name for name, c in design["components"].items() if name.startswith("spare_c")
                   and c["master"] not in TIES and not settings["registers"].search(c["master"]))
    victim = gates[0]
    statement = re.compile(r"^\s*- %s\s" % re.escape(victim))
    connection = re.compile(r"\( %s \S+ \) ?" % re.escape(victim))
    section, out = None, []
    for line in lines:
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
            if section == "COMPONENTS":
                line = "COMPONENTS %d ;\n" % (int(words[1]) - 1)
        elif words[:1] == ["END"]:
            section = None
        elif section == "COMPONENTS" and statement.match(line):
            if not line.rstrip().endswith(";"):
                raise InputError(f"{victim} spans lines")
            continue
        elif section == "NETS":
            line = connection.sub("", line)
        out.append(line)
    return out, f"{victim} removed"


def moved(lines, design, settings, result):
    """Moves the cluster that alone covers the most registers onto the farthest other cluster"""
    full, centres = sorted(result["full"]), result["centres"]
    alone = {number: 0 for number in full}
    for point in result["registers"].values():
        near = [number for number in full if manhattan(point, centres[number]) <= settings["distance"]]
        if len(near) == 1:
            alone[near[0]] += 1
    cluster = max(alone, key=alone.get)
    if not alone[cluster]:
        raise InputError("every register is near two clusters, so no single move uncovers one")
    target = max(full, key=lambda number: manhattan(centres[number], centres[cluster]))
    unit = design["unit"]
    dx = round((centres[target][0] - centres[cluster][0]) * unit)
    dy = round((centres[target][1] - centres[cluster][1]) * unit)
    members = set(result["clusters"][cluster])
    place = re.compile(r"^(\s*- (\S+) .*\+ FIXED \( )(-?\d+) (-?\d+)( \).*)$", re.S)
    out = []
    for line in lines:
        match = place.match(line)
        if match and match.group(2) in members:
            line = "%s%d %d%s" % (match.group(1), int(match.group(3)) + dx, int(match.group(4)) + dy, match.group(5))
        out.append(line)
    return out, f"cluster {cluster:02d}, the only one near {alone[cluster]} registers, moved onto cluster {target:02d}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--fault", choices=("removed", "moved"), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        lef = read_lef(args.lef)
        design = read_def(args.def_file, lef)
        lines = open(args.def_file).readlines()
        if args.fault == "removed":
            lines, what = removed(lines, design, settings)
        else:
            with contextlib.redirect_stdout(io.StringIO()):
                result = check(design, lef, settings, Report())
            if result is None:
                raise InputError("the good DEF has loose spares")
            lines, what = moved(lines, design, settings, result)
    except (InputError, OSError) as error:
        print(f"spare_bad_def: {error}")
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("".join(lines))
    print(f"{args.out}: {what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
