#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
import tomllib

PEAK_FACTOR = 1.25         # the drop budget holds at 1.25 times peak power
TOTAL_PCT = 2.0            # both levels together, per rail
DROP_TEXT = re.compile(r"^([-+0-9.eE]+) % \(at most ([-+0-9.eE]+)\), ([-+0-9.eE]+) mV at (\S+)(?: \(([-0-9.]+), ([-0-9.]+)\))?")


class InputError(Exception):
    pass


def level_drops(name, report_path, limits_path, nets):
    with open(report_path) as handle:
        report = json.load(handle)
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    share = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(share, (int, float)):
        raise InputError("%s gives no ir_drop_pct" % limits_path)
    check = report.get("checks", {}).get("ir")
    if not check:
        raise InputError("%s has no ir check; the sign-off run left it out" % report_path)
    items = {item.get("name"): item for item in check.get("items", [])}
    power = report.get("checks", {}).get("power", {}).get("figures", {}).get("power_mw", report.get("figures", {}).get("power_mw"))
    if isinstance(power, dict):
        power = power.get("value")
    if not isinstance(power, (int, float)):
        raise InputError("%s gives no power_mw" % report_path)
    drops = {}
    for net in nets:
        item = items.get("drop/%s" % net)
        if item is None:
            raise InputError("%s: the ir check has no item drop/%s" % (report_path, net))
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise InputError("%s: drop/%s reads '%s'" % (report_path, net, item.get("text", "")))
        place = "(%s, %s)" % (match.group(5), match.group(6)) if match.group(5) else ""
        drops[net] = (float(match.group(1)), float(match.group(3)), ("%s %s" % (match.group(4), place)).strip())
    return share, power, drops


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "REPORT", "LIMITS"),
                        help="a level, its sign-off report.json and its limits file")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    missing = [path for level in args.level for path in level[1:] if not os.path.isfile(path)]
    for path in missing:
        print("FAIL  missing input %s" % path)

    rows, failures, totals, complete = [], [], {net: 0.0 for net in args.nets}, not missing
    for name, report_path, limits_path in args.level:
        if report_path in missing or limits_path in missing:
            continue
        try:
            share, power, drops = level_drops(name, report_path, limits_path, args.nets)
        except (InputError, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
            print("FAIL  %s" % error)
            complete = False
            continue
        for net in args.nets:
            percent, millivolts, where = drops[net]
            ok = percent <= share
            if not ok:
                failures.append("%s %s" % (name, net))
            totals[net] += PEAK_FACTOR * percent
            rows.append([name, net, "%.4g" % power, "%.3g" % millivolts, "%.3f" % percent, where, "%.2f" % share,
                         "%.3f" % (PEAK_FACTOR * percent), "ok" if ok else "FAIL"])
    if complete:
        for net in args.nets:
            ok = totals[net] <= TOTAL_PCT
            if not ok:
                failures.append("sum of %s" % net)
            rows.append(["sum", net, "", "", "", "", "", "%.3f" % totals[net], "ok" if ok else "FAIL (%.1f)" % TOTAL_PCT])

    title = "Static IR drop"
    print(title)
    print("-" * len(title))
    print()
    print("Drops of the sign-off IR runs at the power of each level's workload window, which is peak load, and at %.2f" % PEAK_FACTOR)
    print("times that power. The levels' drops add, so each rail's sum must stay within %.1f %%." % TOTAL_PCT)
    print()
    if rows:
        print(rst_table(["level", "net", "power (mW)", "drop (mV)", "drop (%)", "worst at (um)", "share (%)",
                         "at %.2fx (%%)" % PEAK_FACTOR, "result"], rows))
        print()
    if not complete:
        print("FAIL  the sum over the levels is not known")
        return 1
    if failures:
        print("FAIL  over the limit: %s" % ", ".join(failures))
        return 1
    print("ok    every rail within its share and %.1f %% in all at %.2f times peak power" % (TOTAL_PCT, PEAK_FACTOR))
    return 0


if __name__ == "__main__":
    sys.exit(main())
