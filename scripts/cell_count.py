#!/usr/bin/env python3

import argparse
import collections
import gzip
import re
import sys

CLASSES = ["logic", "buffers", "ties", "flops", "latches", "clock gates", "macros", "physical"]


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    """Area and class of every cell, from its Liberty groups and pin functions."""
    cells = {}
    for path in paths:
        with open_text(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            body = group_body(text, match.end() - 1)
            cells[name] = describe_cell(body)
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    return text[brace + 1:]


def describe_cell(body):
    area = re.search(r"\barea\s*:\s*([\d.eE+-]+)", body)
    area = float(area.group(1)) if area else 0.0
    if re.search(r"\bclock_gating_integrated_cell\s*:", body):
        return area, "clock gates"
    if re.search(r"\bff\s*\(", body) or re.search(r"\bff_bank\s*\(", body):
        return area, "flops"
    if re.search(r"\blatch\s*\(", body):
        return area, "latches"
    if re.search(r"\b(memory|is_macro_cell)\b", body):
        return area, "macros"
    inputs = []
    functions = []
    for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
        pin_body = group_body(body, pin.end() - 1)
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
        direction = direction.group(1) if direction else ""
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
        if direction == "input":
            inputs.append(pin.group(1))
        elif direction == "output" and function:
            functions.append(function.group(1).replace(" ", ""))
    if not functions:
        return area, "physical"
    if all(function in ("0", "1") for function in functions):
        return area, "ties"
    if len(inputs) == 1 and len(functions) == 1:
        plain = functions[0].replace("(", "").replace(")", "")
        if plain in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'"):
            return area, "buffers"
    return area, "logic"


def read_netlist(path):
    """Instance counts by master for each module of a structural netlist."""
    with open_text(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = {}
    keywords = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter", "localparam", "defparam"}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        counts = collections.Counter()
        for statement in match.group(2).split(";"):
            found = re.match(r"\s*(\\\S+|[\w$]+)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$\[\]]+)\s*\(", statement, flags=re.S)
            if found and found.group(1) not in keywords:
                counts[found.group(1)] += 1
        modules[match.group(1)] = counts
    return modules


def flatten(modules, top):
    totals = collections.Counter()
    for master, count in modules[top].items():
        if master in modules:
            for inner, inner_count in flatten(modules, master).items():
                totals[inner] += count * inner_count
        else:
            totals[master] += count
    return totals


def main():
    parser = argparse.ArgumentParser(description="Count a netlist's cells by class: logic, buffers and inverters, ties, flops, clock gates.")
    parser.add_argument("netlist")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of every cell and macro, after the netlist")
    parser.add_argument("--top", help="module to count; by default the one that no other instantiates")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    modules = read_netlist(args.netlist)
    top = args.top
    if top is None:
        used = {master for counts in modules.values() for master in counts}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            sys.exit(f"cell_count.py: name the top, one of {' '.join(tops)}")
        top = tops[0]
    if top not in modules:
        sys.exit(f"cell_count.py: no module {top} in {args.netlist}")

    counts = {name: 0 for name in CLASSES}
    areas = {name: 0.0 for name in CLASSES}
    unknown = collections.Counter()
    for master, count in flatten(modules, top).items():
        area, kind = cells.get(master, (0.0, "macros"))
        if master not in cells:
            unknown[master] += count
        counts[kind] += count
        areas[kind] += count * area

    # A hardened block without a timing view counts as a macro of no area.
    print(f"{'class':<14}{'cells':>10}{'area um2':>14}")
    for name in CLASSES:
        print(f"{name:<14}{counts[name]:>10}{areas[name]:>14.1f}")
    standard = sum(counts[name] for name in CLASSES if name not in ("macros", "physical"))
    standard_area = sum(areas[name] for name in CLASSES if name not in ("macros", "physical"))
    print(f"{'cells':<14}{standard:>10}{standard_area:>14.1f}")
    print(f"{'without bufs':<14}{standard - counts['buffers'] - counts['ties']:>10}")
    print(f"{'total':<14}{sum(counts.values()):>10}{sum(areas.values()):>14.1f}")
    for master, count in sorted(unknown.items()):
        print(f"no timing view: {master} x {count}")


if __name__ == "__main__":
    main()
