#!/usr/bin/env python3
"""Mean toggle rate of register outputs per unit, from the activity of a sign-off power run."""

import argparse
import re
import sys
from collections import defaultdict

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("activity", help="activity/activity.tcl of a sign-off run")
    parser.add_argument("--clock-mhz", type=float, default=1000.0 / 6.45)
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    try:
        lines = open(args.activity).read().splitlines()
    except OSError as error:
        print(f"FAIL  {error}")
        return 1
    units = defaultdict(list)
    for line in lines:
        match = ACTIVITY.match(line)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        if not name.endswith(".Q") or "_DFF" not in name:
            continue
        register = name[:-2]
        unit = register.split(".")[0] if "." in register else "port registers"
        units[unit].append(float(match.group(2)) / (args.clock_mhz * 1e6))
    if not units:
        print(f"FAIL  {args.activity} has no register outputs")
        return 1
    total = [rate for rates in units.values() for rate in rates]
    print(f"{'unit':32s} {'registers':>9s} {'toggles per cycle':>18s}  {args.label}")
    for unit in sorted(units, key=lambda name: -len(units[name])):
        rates = units[unit]
        print(f"{unit:32s} {len(rates):9d} {sum(rates) / len(rates):18.3f}")
    print(f"{'all':32s} {len(total):9d} {sum(total) / len(total):18.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
