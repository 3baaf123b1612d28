#!/usr/bin/env python3
"""Prints the top's sign-off figures of two releases side by side as
reStructuredText: worst setup and hold slack in every mode at every corner,
power, static drop, and the ECO's change figures."""

import argparse
import json
import re
import sys

SLACK = re.compile(r"^(setup|hold)_slack_(\w+?)_((?:slow|typ|fast)_\w+?)_ns$")
OTHER = [
    ("power_mw", "power, typical corner (mW)"),
    ("ir_drop_pct", "static drop, worse net, typical corner (%)"),
    ("cells_added", "cells added"),
    ("cells_removed", "cells removed"),
    ("cells_resized", "cells resized"),
    ("cells_moved", "cells moved"),
    ("nets_rerouted", "nets rerouted"),
]


class CompareError(Exception):
    pass


def figures(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise CompareError(f"can't read {path}: {error}")
    values = {}
    for check in report.get("checks", {}).values():
        for name, figure in (check.get("figures") or {}).items():
            values[name] = figure.get("value")
    for name, figure in (report.get("figures") or {}).items():
        values.setdefault(name, figure.get("value") if isinstance(figure, dict) else figure)
    return values


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def number(value, digits):
    return "" if value is None else f"{value:+.{digits}f}" if digits == 3 else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="report.json of the earlier release")
    parser.add_argument("--after", required=True, help="report.json of the later release")
    parser.add_argument("--names", nargs=2, default=["1.0", "1.1"])
    args = parser.parse_args()
    try:
        before = figures(args.before)
        after = figures(args.after)
    except CompareError as error:
        print(f"COMPARE ERROR: {error}", file=sys.stderr)
        return 1

    slack_rows = []
    for name in sorted(after):
        match = SLACK.match(name)
        if not match:
            continue
        kind, mode, corner = match.groups()
        if name not in before:
            print(f"COMPARE ERROR: {name} is missing from {args.before}", file=sys.stderr)
            return 1
        slack_rows.append([mode, corner, kind, number(before[name], 3), number(after[name], 3)])
    if not slack_rows:
        print(f"COMPARE ERROR: no slack figure in {args.after}", file=sys.stderr)
        return 1
    slack_rows.sort(key=lambda row: (row[0], row[2], row[1]))

    other_rows = []
    for name, label in OTHER:
        if name in before or name in after:
            digits = 0 if name.startswith(("cells", "nets")) else 3 if "pct" in name else 1
            other_rows.append([label, number(before.get(name), digits) or "-", number(after.get(name), digits) or "-"])

    print(table(["mode", "corner", "slack (ns)", args.names[0], args.names[1]], slack_rows))
    print()
    print(table(["figure", args.names[0], args.names[1]], other_rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
