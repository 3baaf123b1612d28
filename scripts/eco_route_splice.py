#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from net_diff import DefError, read_section, read_text  # noqa: E402

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def splice(patched_path, routed_path, names):
    patched = read_text(patched_path)
    routed = read_text(routed_path)
    patched_nets = read_section(patched, "NETS", patched_path)
    routed_nets = read_section(routed, "NETS", routed_path)
    if patched_nets is None or routed_nets is None:
        raise DefError("both DEF files need a NETS section")

    # The routed DEF lists every other net as special with its wiring
    # dropped, and again in NETS for its pins alone.
    wired = sorted(name for name, entry in routed_nets.items()
                   if name not in names and WIRING & set(entry.wiring.split()))
    if wired:
        raise DefError(f"{routed_path}: {len(wired)} nets outside the list have wiring, the first {wired[0]}")
    for name in sorted(names):
        if name not in patched_nets:
            raise DefError(f"{patched_path}: no net {name}")
        if name not in routed_nets:
            raise DefError(f"{routed_path}: net {name} is not among the routed nets")
        entry = routed_nets[name]
        if entry.pins != patched_nets[name].pins:
            raise DefError(f"net {name} has other pins in {routed_path} than in {patched_path}")
        if len(entry.pins) > 1 and not WIRING & set(entry.wiring.split()):
            raise DefError(f"{routed_path}: net {name} has {len(entry.pins)} pins and no wiring")

    # The spliced wiring names the routing session's vias, which the patched
    # DEF must define the same way.
    if via_section(patched) != via_section(routed):
        raise DefError(f"the VIAS sections of {patched_path} and {routed_path} differ")

    pieces = []
    position = 0
    for name in sorted(names, key=lambda net: patched_nets[net].start):
        pieces.append(patched[position:patched_nets[name].start])
        pieces.append(routed_nets[name].text)
        position = patched_nets[name].end
    pieces.append(patched[position:])
    return "".join(pieces)


def via_section(text):
    start = text.find("\nVIAS ")
    if start < 0:
        return ""
    end = text.find("\nEND VIAS", start)
    if end < 0:
        raise DefError("a VIAS section has no end")
    return text[start:end]


def main():
    parser = argparse.ArgumentParser(description="Puts the wiring of the routed nets into the patched DEF.")
    parser.add_argument("--patched", required=True, help="DEF with the ECO's connectivity")
    parser.add_argument("--routed", required=True, help="DEF of the routing session, other nets special")
    parser.add_argument("--nets", required=True, help="file of the routed net names, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.nets, encoding="ascii") as handle:
            names = {line.strip() for line in handle if line.strip()}
        if not names:
            raise DefError(f"{args.nets}: no net names")
        text = splice(args.patched, args.routed, names)
    except (DefError, OSError, UnicodeDecodeError) as error:
        print(f"eco_route_splice: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w", encoding="ascii") as handle:
        handle.write(text)
    print(f"eco_route_splice: wiring of {len(names)} nets from {args.routed} written into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
