#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys


def lef_size(path, macro):
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name == macro and len(words) >= 4 and words[0] == "SIZE":
                return float(words[1]), float(words[3])
    raise ValueError(f"{path}: no SIZE for macro {macro}")


def def_outline(path):
    unit = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                unit = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and unit:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return (x1 - x0) / unit, (y1 - y0) / unit
    raise ValueError(f"{path}: no DIEAREA")


def sha256(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def named_files(pairs):
    files = {}
    for pair in pairs:
        name, _, path = pair.partition("=")
        if not path:
            raise ValueError(f"--file {pair}: give NAME=PATH")
        files[name] = path
    return files


def read_record(path):
    record = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2:
                record[words[0]] = words[1:]
    return record


def record_mode(args, files):
    width, height = lef_size(args.lef, args.macro)
    die_width, die_height = def_outline(args.def_file)
    if abs(width - die_width) > 1e-3 or abs(height - die_height) > 1e-3:
        print(f"FAIL  abstract {width:.2f} x {height:.2f} um, layout {die_width:.2f} x {die_height:.2f} um")
        return 1
    print(f"outline {width:.3f} {height:.3f}")
    print(f"lef {sha256(args.lef)}")
    for name, path in sorted(files.items()):
        print(f"{name} {sha256(path)}")
    return 0


def check_mode(args, files):
    record = read_record(args.record)
    faults = []
    if args.lef:
        if "outline" not in record or "lef" not in record:
            print(f"FAIL  {args.record}: no outline or lef line")
            return 1
        width, height = lef_size(args.lef, args.macro)
        own_width, own_height = (float(value) for value in record["outline"])
        if abs(width - own_width) > 1e-3 or abs(height - own_height) > 1e-3:
            faults.append(f"the abstract is {width:.2f} x {height:.2f} um, the release's partition "
                          f"{own_width:.2f} x {own_height:.2f} um")
        files = {"lef": args.lef, **files}
    for name, path in files.items():
        if name not in record:
            faults.append(f"the record has no {name} line")
        elif sha256(path) != record[name][0]:
            faults.append(f"{name} {path} has SHA-256 {sha256(path)[:16]}..., the release's {record[name][0][:16]}...")
    if faults:
        print("FAIL  not this release's partition views: " + "; ".join(faults))
        return 1
    print(f"PASS  the release's own partition views ({', '.join(files)}) as recorded in {args.record}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["record", "check"])
    parser.add_argument("--lef")
    parser.add_argument("--macro", default="nrfe_camera")
    parser.add_argument("--def", dest="def_file", help="the partition's final DEF, for record")
    parser.add_argument("--record", help="the record that the partition's own build wrote, for check")
    parser.add_argument("--file", action="append", default=[], metavar="NAME=PATH", help="a further view, by name")
    args = parser.parse_args()
    try:
        files = named_files(args.file)
        if args.mode == "record":
            if not args.lef or not args.def_file:
                raise ValueError("record needs --lef and --def")
            return record_mode(args, files)
        if not args.record:
            raise ValueError("check needs --record")
        return check_mode(args, files)
    except (OSError, ValueError) as error:
        print(f"FAIL  abstract check: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
