#!/usr/bin/env python3
import argparse
import bisect
import functools
import math
import re
import sys
import tkinter

FLOP = "sg13g2_sdfrbpq_1"
WIRE_SLEW = math.log(4.0)  # 20 to 80% of a single-pole step, in Elmore delays
ITEM = re.compile(r'(\w+)\s*\(([^)]*)\)\s*([{;])|(\w+)\s*:\s*([^;]*);|(\})')
DELAY, SLEW, SETUP = ("cell_rise", "cell_fall"), ("rise_transition", "fall_transition"), ("rise_constraint", "fall_constraint")


# LIBERTY TABLES
def read_library(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S).replace("\\\n", " ")
    stack = [{"attrs": {}, "groups": []}]
    for match in ITEM.finditer(text):
        name, args, end, attribute, value, close = match.groups()
        if close:
            stack.pop()
        elif end == "{":
            stack[-1]["groups"].append({"kind": name, "name": args.strip('" '), "attrs": {}, "groups": []})
            stack.append(stack[-1]["groups"][-1])
        else:
            stack[-1]["attrs"][name or attribute] = args if end else value.strip('" ')
    library = stack[0]["groups"][0]
    cells = {cell["name"]: cell for cell in library["groups"] if cell["kind"] == "cell"}
    for cell in cells.values():
        cell["pins"] = {pin["name"]: pin for pin in cell["groups"] if pin["kind"] == "pin"}
        cell["cap"] = {name: float(pin["attrs"].get("capacitance", 0)) for name, pin in cell["pins"].items()}
        cell["max_transition"] = {name: float(pin["attrs"].get("max_transition", library["attrs"]["default_max_transition"]))
                                  for name, pin in cell["pins"].items()}
        cell["inputs"] = [name for name, pin in cell["pins"].items() if pin["attrs"].get("direction") == "input"]
        cell["outputs"] = [name for name, pin in cell["pins"].items() if pin["attrs"].get("direction") == "output"]
    return cells


def bracket(text, at):
    axis = [float(v) for v in text.strip('" ').split(",")]
    k = max(1, min(len(axis) - 1, bisect.bisect_left(axis, at)))
    return k - 1, (at - axis[k - 1]) / (axis[k] - axis[k - 1])


def worst(cell, pin, types, kinds, x, y):
    """Worst of the tables of some kinds over the arcs of some types at a pin, extended past their edges"""
    found = []
    for arc in cell["pins"][pin]["groups"]:
        for table in arc["groups"] if arc["attrs"].get("timing_type", "combinational") in types else []:
            if table["kind"] in kinds:
                values = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', table["attrs"]["values"])]
                (i, u), (j, v) = bracket(table["attrs"]["index_1"], x), bracket(table["attrs"]["index_2"], y)
                row = [values[k][j] + v * (values[k][j + 1] - values[k][j]) for k in (i, i + 1)]
                found.append(row[0] + u * (row[1] - row[0]))
    return max(found)


# DEPTH OF THE FIX
# A cell is rebuilt from the plan's two-input types as a tree. An inverted input takes an
# inverter on its own pin, and a two-input cell outside the plan one on every pin.
def pin_steps(master, cell, pin, plan_families):
    inputs = cell["inputs"]
    if cell["pins"][cell["outputs"][0]]["attrs"].get("function", "").strip("() ") == pin:
        return 0
    if re.sub(r"^sg13g2_|_\d+$", "", master) in plan_families or len(inputs) == 1:
        return 1
    inverted = pin.endswith("_N") or (len(inputs) == 2 and not any(p.endswith("_N") for p in inputs))
    return math.ceil(math.log2(len(inputs))) + int(inverted)


def measure_depth(path, cells, plan_families):
    """Longest gate path into each changed register of the fix's cones"""
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{path}}}")
    drivers = {}
    for entry in tcl.splitlist(tcl.eval("set eco_cells")):
        name, master, connections = tcl.splitlist(entry)
        pins = dict(zip(*[iter(tcl.splitlist(connections))] * 2))
        drivers[pins.pop(cells[master]["outputs"][0])] = (name, master, pins)

    @functools.lru_cache(maxsize=None)
    def depth(net):
        if net not in drivers:
            return 0, ()
        name, master, pins = drivers[net]
        steps = [(pin_steps(master, cells[master], pin, plan_families), pin, net) for pin, net in pins.items()]
        return max((depth(net)[0] + count, depth(net)[1] + (f"{name}/{pin} ({master[7:]}, {count})",))
                   for count, pin, net in steps)

    cones = [(depth(tcl.splitlist(entry)[2]), tcl.splitlist(entry)[0]) for entry in tcl.splitlist(tcl.eval("set eco_registers"))]
    if not cones or max(cones)[0][0] < 1:
        raise ValueError(f"no changed register with a gate in its cone in {path}")
    return len(cones), max(cones)


# PATH OF A FIX
def path_delay(cells, gate, distance, length, rc, clock_slew, local):
    """Launch register, wire D, L gates on local nets, wire 2D, capture register"""
    flop, spare = cells[FLOP], cells[gate]
    gate_cap = max(spare["cap"][pin] for pin in spare["inputs"])
    parts, slew = {}, clock_slew
    for name, wire, driver, pin, types, load_pin, count in (
            ("launch", distance, flop, "Q", ("rising_edge",), gate_cap, 1),
            ("cone", local, spare, spare["outputs"][0], ("combinational",), gate_cap, length - 1),
            ("last", 2 * distance, spare, spare["outputs"][0], ("combinational",), flop["cap"]["D"], 1)):
        parts[name] = 0.0
        for _ in range(count):
            parts[name] += worst(driver, pin, types, DELAY, slew, rc[1] * wire + load_pin)
            slew = worst(driver, pin, types, SLEW, slew, rc[1] * wire + load_pin)
        parts[name + " wire"] = 0.0 if name == "cone" else rc[0] * wire * (rc[1] * wire / 2 + load_pin)
        slew = parts[name + " slew"] = math.hypot(slew, WIRE_SLEW * parts[name + " wire"])
    parts["setup"] = worst(flop, "D", ("setup_rising",), SETUP, slew, clock_slew)
    parts["path"] = sum(value for key, value in parts.items() if not key.endswith("slew"))
    return parts


def main():
    parser = argparse.ArgumentParser()
    for option in ("liberty", "rc", "sdc", "settings", "spares", "cones"):
        parser.add_argument("--" + option, required=True)
    args = parser.parse_args()

    # INPUTS
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{args.settings}}}; source {{{args.spares}}}")
    value = lambda name: tcl.eval(f"set ::{name}")
    mix = tcl.splitlist(value("spare_cluster"))
    sdc = open(args.sdc).read()
    period, uncertainty = (float(re.search(pattern + r" (\S+)", sdc).group(1))
                           for pattern in ("create_clock -name pix_clk -period", "set_clock_uncertainty -setup"))
    budget = period - uncertainty - float(value("setup_margin"))
    rc = [float(v) for v in re.search(r"set_wire_rc -signal -resistance (\S+) -capacitance (\S+)", open(args.rc).read()).groups()]
    cells = read_library(args.liberty)
    gates = [m for m in mix[0::2] if not re.search(value("spare_register_masters"), m)]

    # DEPTH OF RELEASE 1.1
    try:
        count, ((length, path), name) = measure_depth(args.cones, cells, {re.sub(r"^sg13g2_|_\d+$", "", m) for m in gates})
    except (ValueError, KeyError, tkinter.TclError) as error:
        sys.exit(f"FAIL the fix's depth can't be measured: {error}")
    print(f"Release 1.1 fix: {count} changed registers in {args.cones}")
    print(f"Deepest new cone: {name}, L = {length} two-input gates\n  " + " -> ".join(path))

    # CLOCK AND CLUSTER
    leaf, sinks = value("tree_buffers").split()[0], int(value("tree_cluster_size"))
    rows, row_height = int(value("spare_rows")), float(value("row_height"))
    area = sum(float(cells[m]["attrs"]["area"]) * int(n) for m, n in zip(mix[0::2], mix[1::2]))
    local = area / (rows * row_height) + rows * row_height
    clock_slew = 0.1
    for _ in range(5):
        clock_slew = worst(cells[leaf], "X", ("combinational",), SLEW, clock_slew, sinks * cells[FLOP]["cap"]["CLK"] + rc[1] * local)

    # SOLVE
    solved = {}
    for gate in (m for m in gates if len(cells[m]["inputs"]) == 2 and len(cells[m]["outputs"]) == 1):
        low, high = 0.0, 5000.0
        for _ in range(50):
            middle = (low + high) / 2
            fits = path_delay(cells, gate, middle, length, rc, clock_slew, local)["path"] <= budget
            low, high = (middle, high) if fits else (low, middle)
        solved[gate] = low
    weakest = min(solved, key=solved.get)
    distance = math.floor(solved[weakest] / 10) * 10
    base, at = (path_delay(cells, weakest, d, length, rc, clock_slew, local) for d in (0.0, distance))

    print("\nPath: launch clock to Q, wire D, L spare gates of the weakest two-input type on local nets, wire 2D, setup.\n"
          "Slow Liberty tables, worse of rise and fall. A long wire loads its driver, adds its Elmore delay and slows the\n"
          f"next stage by its far-end slew (driver slew and {WIRE_SLEW:.2f} Elmore delays in quadrature). Local nets add load only.")
    print(f"  wire {rc[0] * 1000:.3f} ohm/um and {rc[1] * 1000:.4f} fF/um (set_wire_rc -signal), clock slew "
          f"{clock_slew * 1000:.0f} ps ({leaf} into {sinks} clock pins)")
    print(f"  local nets {local:.1f} um, the half perimeter of a cluster of {area:.0f} um2 in {rows} rows ({args.spares})")
    print(f"  budget {period:.2f} - {uncertainty:.2f} uncertainty - {float(value('setup_margin')):.2f} repair margin = {budget:.2f} ns")
    print("D by two-input type: " + ", ".join(f"{gate[7:]} {solved[gate]:.0f} um" for gate in solved))
    print(f"\nPath with {weakest[7:]} (ns)")
    for title, parts in (("D = 0", base), (f"D = {distance}", at)):
        print(f"{title:>9}: " + ", ".join(f"{key} {parts[key]:.3f}" for key in parts if key[-4:] not in ("slew", "wire")))
    drive, elmore = at["launch"] - base["launch"] + at["last"] - base["last"], at["launch wire"] + at["last wire"]
    print(f"Long wires at D = {distance} cost {at['path'] - base['path']:.3f} ns: driver load {drive:.3f}, Elmore {elmore:.3f}, "
          f"next-stage slew {at['path'] - base['path'] - drive - elmore:.3f}")
    print(f"\nDerived distance D = {distance} um (solved {solved[weakest]:.1f} um, rounded down to 10 um)")

    # LIMITS
    planned = float(value("spare_distance"))
    checks = [(f"slew at the cone input {at['launch slew']:.3f} ns", at["launch slew"], cells[weakest]["max_transition"]["A"]),
              (f"slew at the capturing D pin {at['last slew']:.3f} ns", at["last slew"], cells[FLOP]["max_transition"]["D"]),
              (f"planned spare_distance {planned:g} um", planned, distance)]
    for label, figure, limit in checks:
        print(f"{'ok  ' if figure <= limit else 'FAIL'} {label}, at most {limit:g}")
    return 0 if all(figure <= limit for label, figure, limit in checks) else 1


if __name__ == "__main__":
    sys.exit(main())
