#!/usr/bin/env python3
import argparse
import re
import sys
from collections import namedtuple

TOKEN = re.compile(r"\S+")

# One net of a section: its pins, the text from its first property to the
# closing semicolon, and the whole statement with its offsets in the file
Entry = namedtuple("Entry", "pins wiring text start end")


class DefError(Exception):
    pass


def read_section(text, name, path):
    header = re.search(r"^%s\s+(\d+)\s*;" % name, text, re.M)
    if header is None:
        return None
    end = re.search(r"^END\s+%s\b" % name, text[header.end():], re.M)
    if end is None:
        raise DefError(f"{path}: {name} has no END")
    start = header.end()
    stop = header.end() + end.start()
    entries = {}
    tokens = TOKEN.finditer(text, start, stop)
    for token in tokens:
        if token.group() != "-":
            raise DefError(f"{path}: {name}: expected '-' at offset {token.start()}, found {token.group()!r}")
        entry_start = token.start()
        net = next(tokens, None)
        if net is None:
            raise DefError(f"{path}: {name}: entry without a name at offset {entry_start}")
        pins = []
        wiring_start = None
        for word in tokens:
            value = word.group()
            if value == "(" and wiring_start is None:
                pin = []
                for inner in tokens:
                    if inner.group() == ")":
                        break
                    pin.append(inner.group())
                else:
                    raise DefError(f"{path}: {name}: net {net.group()} has an open pin list")
                pins.append(" ".join(pin))
                continue
            if wiring_start is None:
                wiring_start = word.start()
            if value == ";":
                break
        else:
            raise DefError(f"{path}: {name}: net {net.group()} does not end with ';'")
        if net.group() in entries:
            raise DefError(f"{path}: {name}: net {net.group()} appears twice")
        entries[net.group()] = Entry(sorted(pins), text[wiring_start:word.end()], text[entry_start:word.end()],
                                     entry_start, word.end())
    count = int(header.group(1))
    if count != len(entries):
        raise DefError(f"{path}: {name} states {count} nets, {len(entries)} were read")
    return entries


def read_text(path):
    with open(path, encoding="ascii") as handle:
        return handle.read()


def read_def(path):
    text = read_text(path)
    nets = read_section(text, "NETS", path)
    if nets is None:
        raise DefError(f"{path}: no NETS section")
    special = read_section(text, "SPECIALNETS", path) or {}
    return nets, special


def compare(before, after):
    changed = {"wiring": [], "pins": [], "added": [], "removed": []}
    for name, entry in after.items():
        if name not in before:
            changed["added"].append(name)
            continue
        if entry.wiring != before[name].wiring:
            changed["wiring"].append(name)
        if entry.pins != before[name].pins:
            changed["pins"].append(name)
    changed["removed"] = [name for name in before if name not in after]
    return changed


def main():
    parser = argparse.ArgumentParser(description="Lists the nets whose wiring differs between two DEF files.")
    parser.add_argument("before", help="reference DEF")
    parser.add_argument("after", help="DEF to compare with it")
    parser.add_argument("--expect", help="file of the net names that may differ, one a line; "
                        "any other net that differs fails the run")
    parser.add_argument("--list", help="write the names of the nets whose wiring differs to this file")
    parser.add_argument("--show", action="append", default=[], metavar="NET",
                        help="print this net's entry from both files")
    args = parser.parse_args()

    try:
        nets_before, special_before = read_def(args.before)
        nets_after, special_after = read_def(args.after)
    except (DefError, OSError, UnicodeDecodeError) as error:
        print(f"net_diff: {error}", file=sys.stderr)
        return 2

    for name in args.show:
        for label, nets in (("before", nets_before), ("after", nets_after)):
            entry = nets.get(name) or (special_before if label == "before" else special_after).get(name)
            print(f"--- {label}: {name}")
            print(entry.text if entry else "(absent)")

    nets = compare(nets_before, nets_after)
    special = compare(special_before, special_after)
    rerouted = sorted(set(nets["wiring"]) | set(nets["added"]) | set(nets["removed"]))
    for kind in ("wiring", "added", "removed", "pins"):
        for name in sorted(nets[kind]):
            print(f"{kind} {name}")
    special_changed = sorted(set().union(*special.values()))
    for name in special_changed:
        print(f"special {name}")

    print(f"net_diff: {len(rerouted)} of {len(nets_after)} nets with different wiring "
          f"({len(nets['wiring'])} changed, {len(nets['added'])} added, {len(nets['removed'])} removed), "
          f"{len(nets['pins'])} with different pins, {len(special_changed)} special nets different")

    if args.list:
        with open(args.list, "w", encoding="ascii") as handle:
            handle.writelines(f"{name}\n" for name in rerouted)

    if args.expect is None:
        return 0
    try:
        with open(args.expect, encoding="ascii") as handle:
            expected = {line.strip() for line in handle if line.strip()}
    except (OSError, UnicodeDecodeError) as error:
        print(f"net_diff: {error}", file=sys.stderr)
        return 2
    unexpected = sorted((set(rerouted) | set(nets["pins"])) - expected)
    for name in unexpected:
        print(f"net_diff: {name} differs and is not among the expected nets", file=sys.stderr)
    for name in special_changed:
        print(f"net_diff: special net {name} differs", file=sys.stderr)
    unchanged = sorted(expected - set(rerouted))
    if unchanged:
        print(f"net_diff: {len(unchanged)} expected nets keep their wiring: {' '.join(unchanged)}")
    if unexpected or special_changed:
        print(f"net_diff: FAIL, {len(unexpected)} unexpected nets and {len(special_changed)} special nets differ")
        return 1
    print("net_diff: PASS, only expected nets differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
