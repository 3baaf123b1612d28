#!/usr/bin/env python3
import argparse
import contextlib
import io
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_spares import (TIES, InputError, Report, box, centre, check, manhattan, read_def, read_lef,  # noqa: E402
                          read_settings, signal_pins)


def removed(lines, design, settings):
    """Drops one spare gate of the first cluster with its connections, as a repair would"""
    victim = spare_gates(design, settings)[0]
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


def rewire(lines, swaps):
    """Moves pins between nets. Each connection '( instance pin )' that swaps
    names becomes the connection that it maps to, or is dropped for None."""
    pattern = re.compile("|".join(re.escape(f"( {inst} {pin} )") for inst, pin in swaps))
    text = {f"( {inst} {pin} )": f"( {new[0]} {new[1]} )" if new else "" for (inst, pin), new in swaps.items()}
    section, out, found = None, [], 0
    for line in lines:
        words = line.split()
        if words[:1] == ["NETS"]:
            section = "NETS"
        elif words[:1] == ["END"]:
            section = None
        elif section == "NETS":
            line, count = pattern.subn(lambda match: text[match.group(0)], line)
            found += count
        out.append(line)
    if found != len(swaps):
        raise InputError(f"found {found} of the {len(swaps)} connections to move")
    return out


def spare_gates(design, settings):
    return sorted(name for name, c in design["components"].items() if name.startswith("spare_c")
                  and c["master"] not in TIES and not settings["registers"].search(c["master"]))


def floating(lines, design, lef, settings):
    """Cuts one input of a spare gate from its tie and leaves it open, a fix that stopped halfway"""
    victim = spare_gates(design, settings)[0]
    pin = signal_pins(lef["macros"][design["components"][victim]["master"]], "INPUT")[0]
    return rewire(lines, {(victim, pin): None}), f"{victim}/{pin} cut from its tie and left open"


def replaced(lines, design, lef, result):
    """Replaces the logic inverter nearest to a full cluster by that cluster's
    first spare inverter, a sound fix. The logic inverter is retired onto the
    tie that the spare leaves."""
    pins = {term: net for net, terms in design["nets"].items() for term in terms}
    drivers = {net: [(inst, pin) for inst, pin in terms if inst != "PIN" and pin in signal_pins(
        lef["macros"][design["components"][inst]["master"]], "OUTPUT")] for net, terms in design["nets"].items()}
    full, centres, unit = sorted(result["full"]), result["centres"], design["unit"]
    candidates = []
    for name, component in design["components"].items():
        if name.startswith("spare_c") or component["master"] != "sg13g2_inv_1" or component["at"] is None:
            continue
        source, sink = pins.get((name, "A")), pins.get((name, "Y"))
        if source and sink and len(drivers[source]) == 1 and len(design["nets"][sink]) > 1:
            place = centre(box(component, lef, unit))
            candidates.append((min(manhattan(place, centres[n]) for n in full), name, source, sink))
    if not candidates or not full:
        raise InputError("no logic inverter with a driven input and a loaded output")
    distance, logic, source, sink = min(candidates)
    cluster = min(full, key=lambda n: manhattan(centre(box(design["components"][logic], lef, unit)), centres[n]))
    spare = sorted(name for name in result["clusters"][cluster] if design["components"][name]["master"] == "sg13g2_inv_1")[0]
    tie = pins[(spare, "A")]
    lines = rewire(lines, {(spare, "A"): (logic, "A"), (logic, "A"): (spare, "A"), (logic, "Y"): (spare, "Y")})
    return lines, (f"{logic} ({source} to {sink}) replaced by {spare}, {distance:.0f} um away, "
                   f"and retired onto {tie}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--fault", choices=("removed", "moved", "floating"))
    change.add_argument("--use-spare", action="store_true", help="a sound fix with one spare inverter instead")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        lef = read_lef(args.lef)
        design = read_def(args.def_file, lef)
        lines = open(args.def_file).readlines()
        if args.fault == "removed":
            lines, what = removed(lines, design, settings)
        elif args.fault == "floating":
            lines, what = floating(lines, design, lef, settings)
        else:
            with contextlib.redirect_stdout(io.StringIO()):
                result = check(design, lef, settings, Report())
            if result is None:
                raise InputError("the good DEF has loose spares")
            if args.fault == "moved":
                lines, what = moved(lines, design, settings, result)
            else:
                lines, what = replaced(lines, design, lef, result)
    except (InputError, OSError) as error:
        print(f"spare_bad_def: {error}")
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("".join(lines))
    print(f"{args.out}: {what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
