#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import sys
import tkinter

ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate|inv)_")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")
FLOP = re.compile(r"sg13g2_s?df")
PLAIN_CHANNEL_MAX = 30.0
UTILIZATION_CEILING = 0.75


# SETTINGS
def read_settings(path):
    tcl = tkinter.Tcl()
    tcl.eval("source {%s}" % path)

    def value(name):
        return tcl.eval("set ::%s" % name)

    def split(text):
        return list(tcl.splitlist(text))

    value.eval = tcl.eval
    return value, split


# LEF
def read_lef_sizes(paths):
    """Sizes of the macros, and whether every signal pin lies on the bottom edge."""
    sizes, bottom_pins = {}, {}
    for path in paths:
        macro, pin, signal = None, None, False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    bottom_pins[macro] = True
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin, signal = words[1], True
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    signal = False
                elif words[0] == "RECT" and pin and signal and float(words[2]) > 1.0:
                    bottom_pins[macro] = False
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "OBS":
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, bottom_pins


# DEF
def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "routed_layers": set()}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["unit"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
                    design["die"] = [number / design["unit"] for number in numbers]
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section, body = words[0], []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                section = None
                continue
            body.append(line.strip())
    return design


def parse_section(design, section, body):
    unit = design["unit"]
    for statement in statements(body):
        words = statement.replace(";", " ").split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        if section == "COMPONENTS":
            master = words[2]
            place = None
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (float(words[i + 2]) / unit, float(words[i + 3]) / unit, words[i + 5], word)
            design["components"][name] = (master, place)
        elif section == "PINS":
            # Shapes are given around the location that follows them
            pin = {"net": None, "direction": None, "use": "SIGNAL", "shapes": []}
            pending = []
            for i, word in enumerate(words):
                if word == "NET":
                    pin["net"] = words[i + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[i + 1]
                elif word == "USE":
                    pin["use"] = words[i + 1]
                elif word == "LAYER":
                    pending.append((words[i + 1], [float(words[i + n]) / unit for n in (3, 4, 7, 8)]))
                elif word in ("PLACED", "FIXED", "COVER") and pending:
                    x, y = float(words[i + 2]) / unit, float(words[i + 3]) / unit
                    for layer, (x0, y0, x1, y1) in pending:
                        pin["shapes"].append((layer, (x + x0, y + y0, x + x1, y + y1)))
                    pending = []
            design["pins"][name] = pin
        elif section == "NETS":
            terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            design["nets"][name] = terms
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement):
                design["routed_layers"].add(layer)


# CHECKS
class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, message):
        print(("ok    " if ok else "FAIL  ") + message)
        if not ok:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="views beyond the kit's, such as a partition abstract")
    parser.add_argument("--top", action="store_true", help="check the top level")
    parser.add_argument("--spares", default="spare_*", help="instance names of spare flops, which stay off the chains")
    parser.add_argument("--floorplan-def", help="the partition's floorplan, whose utilization must meet the target")
    args = parser.parse_args()

    # The flow's views: the kit's flow platform first, then the kit
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")

    def view(name, kit_folder):
        path = os.path.join(platform, name)
        return path if os.path.isfile(path) else os.path.join(kit, kit_folder, "lef", name)

    lefs = [view("sg13g2_stdcell.lef", "sg13g2_stdcell"),
            view("RM_IHPSG13_1P_256x64_c2_bm_bist.lef", "sg13g2_sram"),
            view("RM_IHPSG13_1P_256x32_c2_bm_bist.lef", "sg13g2_sram")] + args.lef
    for path in [args.def_file, args.settings] + lefs:
        if not os.path.isfile(path):
            print("FAIL  missing input %s" % path)
            return 1

    setting, split = read_settings(args.settings)
    sizes, bottom_pins = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    report = Report()

    unknown = sorted({master for master, place in design["components"].values() if master not in sizes})
    report.check(not unknown, "every master has a LEF size%s" % (": missing " + " ".join(unknown[:5]) if unknown else ""))
    if args.top:
        check_top(design, sizes, setting, split, report, args.spares)
    else:
        check_partition(design, sizes, bottom_pins, setting, split, report, args.spares)
    if args.floorplan_def:
        check_floorplan_utilization(read_def(args.floorplan_def), sizes, setting, report)

    print("%s: %d check(s) failed" % (args.def_file, report.failures) if report.failures else "%s: all checks passed" % args.def_file)
    return 1 if report.failures else 0


# The outline is derived at the target utilization and snapped to whole strap
# pitches and rows, which may cost up to the same three points as above.
def check_floorplan_utilization(design, sizes, setting, report):
    cell_area = sum(sizes[master][0] * sizes[master][1] for master, place in design["components"].values()
                    if master in sizes and not master.startswith("RM_IHPSG13") and not re.search(r"fill|decap", master))
    row_area = 0.0
    for row in design["rows"]:
        count = int(row[row.index("DO") + 1]) * int(row[row.index("DO") + 3])
        row_area += count * float(row[row.index("STEP") + 1]) / design["unit"] * 3.78
    target = float(setting("utilization"))
    use = cell_area / row_area if row_area else 0.0
    width, height = design["die"][2] - design["die"][0], design["die"][3] - design["die"][1]
    report.check(target - 0.03 <= use <= target + 0.03,
                 "utilization %.1f%% at the floorplan, %.2f x %.2f um (target %.0f%%, within 3 points)"
                 % (100 * use, width, height, 100 * target))

    # The height follows from the width by the die relation, as the floorplan derives it.
    top_core = float(setting.eval("lindex [die_outline %.3f] 1" % width))
    row = float(setting("row_height"))
    derived = row * int((top_core - float(setting("band_height"))) / 2 / row + 1e-9)
    report.check(abs(height - derived) < 1e-3,
                 "height %.2f um, the die relation's %.2f um for a partition %.2f um wide" % (height, derived, width))


def check_partition(design, sizes, bottom_pins, setting, split, report, spares):
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    components = design["components"]

    # MACROS
    macros = {name: (master, place) for name, (master, place) in components.items()
              if master in sizes and master.startswith("RM_IHPSG13")}
    placed_strips = []
    for strip in split(setting("strips")):
        pattern, master_pattern, orient, band = split(strip)
        found = [name for name, (master, place) in macros.items()
                 if fnmatch.fnmatch(master, master_pattern) and fnmatch.fnmatch(name.replace("\\", ""), pattern)]
        report.check(len(found) == 1, "strip %s: one instance of %s (found %d)" % (pattern, master_pattern, len(found)))
        if len(found) != 1:
            continue
        master, place = macros[found[0]]
        if place is None:
            report.check(False, "strip %s is placed" % found[0])
            continue
        x, y, def_orient, status = place
        width, height = sizes[master]
        actual = ORIENTS.get(def_orient, def_orient)
        report.check(actual == orient, "strip %s in %s (is %s)" % (found[0], orient, actual))
        report.check(bottom_pins.get(master, False), "strip %s has its pins on its bottom edge" % master)
        report.check(status in ("FIXED", "FIRM"), "strip %s is fixed" % found[0])
        report.check(die_width - (x + width) <= float(setting("die_margin")) + 1.0,
                     "strip %s stands against the east edge, across from the column" % found[0])
        faces = "down" if actual == "R0" else "up"
        placed_strips.append((y, y + height, x, x + width, faces, band, found[0]))

    placed_strips.sort()
    bands_ok = True
    for i, (y0, y1, x0, x1, faces, band, name) in enumerate(placed_strips):
        if faces == "down":
            neighbour = placed_strips[i - 1] if i > 0 else None
            gap = y0 - (neighbour[1] if neighbour else 0.0)
        else:
            neighbour = placed_strips[i + 1] if i + 1 < len(placed_strips) else None
            gap = (neighbour[0] if neighbour else die_height) - y1
        if gap < float(setting("halo_pin_edge")) + float(setting("band_height_min")):
            bands_ok = False
            report.check(False, "strip %s faces a logic band %s (gap %.1f um)" % (name, faces, gap))
        if neighbour and neighbour[4] != faces and neighbour[5] != band:
            bands_ok = False
            report.check(False, "strips %s and %s face one band but serve %s and %s"
                         % (name, neighbour[6], band, neighbour[5]))
    report.check(bands_ok, "every strip's pin edge faces its own logic band")
    if placed_strips:
        report.check(placed_strips[0][4] == "down", "the lowest strip faces the pin edge band")
    for lower, upper in zip(placed_strips, placed_strips[1:]):
        if lower[4] == "down" and upper[4] == "up":
            channel = upper[0] - lower[1]
            report.check(0 <= channel <= PLAIN_CHANNEL_MAX,
                         "plain channel %s / %s is %.1f um (at most %.0f)" % (lower[6], upper[6], channel, PLAIN_CHANNEL_MAX))
    if placed_strips:
        column = min(s[2] for s in placed_strips) - float(setting("halo_side"))
        report.check(column >= float(setting("column_width_min")),
                     "logic column %.1f um wide (at least %s)" % (column, setting("column_width_min")))

    # KEEP-OUTS
    halo_x, halo_y = float(setting("halo_side")), float(setting("halo_pin_edge"))
    intruders = []
    cell_area = 0.0
    for name, (master, place) in components.items():
        if name in macros or master not in sizes or place is None:
            continue
        width, height = sizes[master]
        if not re.search(r"fill|decap", master):
            cell_area += width * height
        x, y = place[0], place[1]
        for y0, y1, x0, x1, faces, band, macro in placed_strips:
            if x + width > x0 - halo_x and x < x1 + halo_x and y + height > y0 - halo_y and y < y1 + halo_y:
                intruders.append(name)
                break
    report.check(not intruders, "no cell inside a strip's halo (%d found%s)"
                 % (len(intruders), ", such as " + intruders[0] if intruders else ""))

    # UTILIZATION
    unit = design["unit"]
    row_area = 0.0
    for row in design["rows"]:
        count = int(row[row.index("DO") + 1]) * int(row[row.index("DO") + 3])
        step = float(row[row.index("STEP") + 1]) / unit
        row_area += count * step * 3.78
    target = float(setting("utilization"))
    use = cell_area / row_area if row_area else 0.0
    report.check(target - 0.03 <= use <= UTILIZATION_CEILING,
                 "utilization %.1f%% of the rows (from %.0f%% at the floorplan, at most %.0f%%)"
                 % (100 * use, 100 * target, 100 * UTILIZATION_CEILING))

    # PINS
    edge = setting("pin_edge")
    allowed_layers = split(setting("pin_layers"))
    off_edge, wrong_layer = [], []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            on_edge = {"bottom": abs(y0) < 1e-3, "top": abs(y1 - die_height) < 1e-3,
                       "left": abs(x0) < 1e-3, "right": abs(x1 - die_width) < 1e-3}[edge]
            if not on_edge:
                off_edge.append(name)
            if layer not in allowed_layers:
                wrong_layer.append(name)
    report.check(not off_edge, "every signal pin on the %s edge%s" % (edge, ": not " + " ".join(off_edge[:5]) if off_edge else ""))
    report.check(not wrong_layer, "signal pins on %s%s" % ("/".join(allowed_layers), ": not " + " ".join(wrong_layer[:5]) if wrong_layer else ""))
    clock = design["pins"].get(setting("clock_port"))
    if clock and clock["shapes"]:
        x0, y0, x1, y1 = clock["shapes"][0][1]
        report.check(abs((x0 + x1) / 2 - die_width / 2) <= 0.01 * die_width, "clock pin at the middle of the pin edge")
    else:
        report.check(False, "clock pin %s placed" % setting("clock_port"))

    pitch, width, offset = float(setting("strap_pitch")), float(setting("supply_width")), float(setting("supply_offset"))
    for net, shift in (("VDD", 0.0), ("VSS", pitch / 2)):
        shapes = [(layer, rect) for pin in design["pins"].values() if pin["net"] == net for layer, rect in pin["shapes"]]
        straps = [rect for layer, rect in shapes if layer == "TopMetal1" and rect[3] - rect[1] >= 0.9 * die_height]
        others = [layer for layer, rect in shapes if layer != "TopMetal1"]
        centres = sorted({round((rect[0] + rect[2]) / 2, 3) for rect in straps})
        expected = int((die_width - offset - shift) // pitch) + 1
        on_pitch = all(abs((x - offset - shift) / pitch - round((x - offset - shift) / pitch)) < 1e-4 for x in centres)
        widths = all(abs(rect[2] - rect[0] - width) < 1e-3 for rect in straps)
        report.check(len(centres) == expected and on_pitch and widths and not others,
                     "%s pins: %d TopMetal1 straps of %.1f um at %.1f + %.1f n um (found %d)"
                     % (net, expected, width, offset + shift, pitch, len(centres)))
    report.check(die_width % pitch < 1e-6 or pitch - die_width % pitch < 1e-6,
                 "die width %.2f um a whole number of supply pitches" % die_width)

    # ROUTING LAYERS
    top = setting("signal_layer_max")
    report.check(LAYER_ORDER.index(top) <= LAYER_ORDER.index("Metal5") and
                 LAYER_ORDER.index(setting("signal_layer_min")) >= LAYER_ORDER.index("Metal1"),
                 "signal routing from %s to %s" % (setting("signal_layer_min"), top))
    above = sorted(layer for layer in design["routed_layers"] if layer in LAYER_ORDER
                   and LAYER_ORDER.index(layer) > LAYER_ORDER.index(top))
    report.check(not above, "no signal wire above %s%s" % (top, ": " + " ".join(above) if above else ""))

    # SCAN CHAINS
    chains = int(setting("scan_chains"))
    check_chains(design, setting, split, report, [{"clock": setting("clock_port")} for index in range(chains)], spares)


def check_top(design, sizes, setting, split, report, spares):
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    components = design["components"]
    strip = float(setting("edge_strip_height"))
    pitch = float(setting("strap_pitch"))

    # OUTLINE
    ratio = die_height / die_width
    report.check(abs(ratio - float(setting("aspect_ratio"))) <= 0.002,
                 "die %.2f x %.2f um, %.4f times as tall as wide (%s)" % (die_width, die_height, ratio, setting("aspect_ratio")))

    # PARTITIONS
    boxes = {}
    for name, side, column, orient in zip(*[iter(split(setting("partitions")))] * 4):
        master, place = components.get(name, (None, None))
        if place is None or master not in sizes:
            report.check(False, "partition %s is placed" % name)
            continue
        x, y, def_orient, status = place
        width, height = sizes[master]
        actual = ORIENTS.get(def_orient, def_orient)
        report.check(actual == orient and status in ("FIXED", "FIRM"), "partition %s fixed in %s (is %s, %s)" % (name, orient, actual, status))
        boxes[(side, column)] = (x, y, x + width, y + height, name)
        in_side = (y >= die_height / 2) == (side == "north") and (x + width / 2 >= die_width / 2) == (column == "east")
        report.check(in_side, "partition %s in the %s%s quarter" % (name, side, column))
    if len(boxes) == 4:
        nw, ne, sw, se = boxes[("north", "west")], boxes[("north", "east")], boxes[("south", "west")], boxes[("south", "east")]
        channel, spine = ne[0] - nw[2], se[0] - sw[2]
        report.check(0 <= channel <= min(float(setting("channel")), PLAIN_CHANNEL_MAX),
                     "channel between %s and %s %.2f um (at most %s)" % (nw[4], ne[4], channel, setting("channel")))
        report.check(spine >= float(setting("spine_min")),
                     "spine between %s and %s %.2f um (at least %s)" % (sw[4], se[4], spine, setting("spine_min")))
        report.check(sw[0] <= 0.5 and die_width - se[2] <= 0.5,
                     "the south partitions reach both sides (%.2f and %.2f um left)" % (sw[0], die_width - se[2]))
        origins = [box[0] - sw[0] for box in (nw, ne, se)]
        report.check(all(abs(o / pitch - round(o / pitch)) < 1e-4 for o in origins),
                     "partition origins on the %.0f um strap lattice" % pitch)
        band = nw[1] - sw[3]
        report.check(abs(nw[1] - ne[1]) < 1e-3 and abs(sw[3] - se[3]) < 1e-3 and band >= float(setting("band_height")),
                     "band %.2f um between the rows (at least %s)" % (band, setting("band_height")))

        # EDGE STRIPS
        report.check(abs(sw[1] - strip) < 1e-3 and abs(se[1] - strip) < 1e-3 and
                     abs(die_height - nw[3] - strip) < 1e-3 and abs(die_height - ne[3] - strip) < 1e-3,
                     "partitions stand on the %.2f um edge strips" % strip)
        in_strip = sorted(name for name, (master, place) in components.items()
                          if place and master in sizes and not master.startswith(("nrfe_", "RM_"))
                          and (place[1] < strip - 1e-3 or place[1] + sizes[master][1] > die_height - strip + 1e-3))
        report.check(not in_strip, "no cell in the edge strips%s" % (" (" + in_strip[0] + ")" if in_strip else ""))
        unit = design["unit"]
        rows_in_strip = [row for row in design["rows"]
                         if float(row[4]) / unit < strip - 1e-3 or float(row[4]) / unit + 3.78 > die_height - strip + 1e-3]
        report.check(not rows_in_strip, "no row in the edge strips")

        # ROWS AND UTILIZATION
        outside = []
        for row in design["rows"]:
            x0, y0 = float(row[3]) / unit, float(row[4]) / unit
            x1 = x0 + int(row[row.index("DO") + 1]) * float(row[row.index("STEP") + 1]) / unit
            in_band = y0 >= sw[3] - 1e-3 and y0 + 3.78 <= nw[1] + 1e-3
            in_spine = x0 >= sw[2] - 1e-3 and x1 <= se[0] + 1e-3
            if not (in_band or in_spine):
                outside.append(row[1])
        report.check(not outside, "rows in the band and the spine only%s" % (" (not " + outside[0] + ")" if outside else ""))

    row_area = sum(int(row[row.index("DO") + 1]) * int(row[row.index("DO") + 3]) *
                   float(row[row.index("STEP") + 1]) / design["unit"] * 3.78 for row in design["rows"])
    cell_area = sum(sizes[master][0] * sizes[master][1] for master, place in components.values()
                    if place and master in sizes and master.startswith("sg13g2_") and not re.search(r"fill|decap", master))
    use = cell_area / row_area if row_area else 0.0
    report.check(0 < use <= UTILIZATION_CEILING,
                 "utilization %.1f%% of the band and spine rows (at most %.0f%%)" % (100 * use, 100 * UTILIZATION_CEILING))

    # STITCHER SRAMS
    for pattern, column, orient in zip(*[iter(split(setting("stitcher_srams")))] * 3):
        found = [name for name, (master, place) in components.items()
                 if master.startswith("RM_IHPSG13") and fnmatch.fnmatch(name.replace("\\", ""), pattern)]
        if len(found) != 1 or components[found[0]][1] is None or len(boxes) != 4:
            report.check(False, "stitcher SRAM %s placed once (found %d)" % (pattern, len(found)))
            continue
        x, y, def_orient, status = components[found[0]][1]
        width, height = sizes[components[found[0]][0]]
        actual = ORIENTS.get(def_orient, def_orient)
        inside = y >= boxes[("south", "west")][3] and y + height <= boxes[("north", "west")][1]
        west = x + width / 2 < die_width / 2
        report.check(actual == orient and status in ("FIXED", "FIRM") and inside and west == (column == "west"),
                     "stitcher SRAM %s fixed in %s in the band's %s half" % (found[0], orient, column))

    # PINS
    edges = {"left": lambda r: abs(r[0]) < 1e-3, "right": lambda r: abs(r[2] - die_width) < 1e-3,
             "bottom": lambda r: abs(r[1]) < 1e-3, "top": lambda r: abs(r[3] - die_height) < 1e-3}
    if len(boxes) == 4:
        band_low, band_high = boxes[("south", "west")][3], boxes[("north", "west")][1]
        spine_low, spine_high = boxes[("south", "west")][2], boxes[("south", "east")][0]
        span = float(setting("south_pin_span"))
        middle = (spine_low + spine_high) / 2
        groups = [("camera inputs", r"cam\d_", "left", setting("pin_hor_layers"), (band_low, band_high)),
                  ("view outputs", r"view_[ab]_", "right", setting("pin_hor_layers"), (band_low, band_high)),
                  ("pixel clock", r"%s$" % setting("clock_port"), "left", setting("clock_pin_layer"), (band_low, band_high)),
                  ("APB, test and reset", r"(p(clk|resetn|sel|enable|write|addr|wdata|rdata|ready|slverr)|test_mode|scan_|pix_rst_n)",
                   "bottom", setting("pin_ver_layers"), (middle - span / 2, middle + span / 2))]
        for label, pattern, edge, layers, (low, high) in groups:
            pins = {name: pin for name, pin in design["pins"].items()
                    if pin["use"] not in ("POWER", "GROUND") and re.match(pattern, name)}
            wrong = []
            for name, pin in pins.items():
                for layer, rect in pin["shapes"]:
                    along = (rect[1] + rect[3]) / 2 if edge in ("left", "right") else (rect[0] + rect[2]) / 2
                    if not edges[edge](rect) or layer not in split(layers) or not low <= along <= high:
                        wrong.append(name)
            report.check(pins and not wrong, "%d %s on the %s edge on %s%s"
                         % (len(pins), label, edge, "/".join(split(layers)), ": not " + " ".join(sorted(wrong)[:5]) if wrong else ""))
        signal = {name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        matched = {name for name in signal if any(re.match(group[1], name) for group in groups)}
        report.check(matched == signal, "every signal pin has its edge%s" % (": not " + " ".join(sorted(signal - matched)[:5]) if signal - matched else ""))

    # SUPPLY TAPS
    for net in ("VDD", "VSS"):
        shapes = [(layer, rect) for pin in design["pins"].values() if pin["net"] == net for layer, rect in pin["shapes"]]
        north = [rect for layer, rect in shapes if layer == "TopMetal2" and edges["top"](rect)]
        south = [rect for layer, rect in shapes if layer == "TopMetal2" and edges["bottom"](rect)]
        others = [layer for layer, rect in shapes if layer != "TopMetal2" or not (edges["top"](rect) or edges["bottom"](rect))]
        report.check(len(north) == 3 and len(south) == 3 and not others,
                     "%s taps: three on TopMetal2 at the north edge and three at the south (found %d and %d%s)"
                     % (net, len(north), len(south), ", and %d elsewhere" % len(others) if others else ""))

    # ROUTING LAYERS
    top = setting("signal_layer_max")
    report.check(LAYER_ORDER.index(top) <= LAYER_ORDER.index("Metal5") and
                 LAYER_ORDER.index(setting("signal_layer_min")) >= LAYER_ORDER.index("Metal1"),
                 "signal routing from %s to %s" % (setting("signal_layer_min"), top))
    above = sorted(layer for layer in design["routed_layers"] if layer in LAYER_ORDER
                   and LAYER_ORDER.index(layer) > LAYER_ORDER.index(top))
    report.check(not above, "no signal wire above %s%s" % (top, ": " + " ".join(above) if above else ""))

    # SCAN CHAINS
    # Chain i up to 7 runs through partition i/2's chain i mod 2; the last chain holds the pclk flops.
    names = split(setting("partitions"))[0::4]
    expected = [{"clock": setting("clock_port"), "through": (names[index // 2], index % 2)} for index in range(2 * len(names))]
    expected += [{"clock": setting("apb_clock_port")} for index in range(int(setting("scan_chains")) - 2 * len(names))]
    check_chains(design, setting, split, report, expected, spares)


def flop_clocks(design, ports):
    """Clock port of every flop, traced through buffers, inverters and clock gates."""
    components, nets = design["components"], design["nets"]
    by_pin = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            by_pin[(inst, pin)] = net
    port_net = {pin: net for net, terms in nets.items() for inst, pin in terms if inst == "PIN"}
    clocks = {}
    for port in ports:
        queue, seen = [port_net.get(port)], set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in nets.get(net, []):
                master = components.get(inst, ("", None))[0]
                if PASS_THROUGH.match(master) and pin == "A":
                    queue.append(by_pin.get((inst, "Y" if "_inv_" in master else "X")))
                elif CLOCK_GATE.match(master) and pin == "CLK":
                    queue.append(by_pin.get((inst, "GCLK")))
                elif FLOP.match(master) and pin == "CLK":
                    clocks[inst] = port
    return clocks


def check_chains(design, setting, split, report, expected, spares):
    """Walks every chain from scan_in[i] to scan_out[i]. Each entry of expected
    gives the chain's clock and, for a chain through a block, the block's
    instance and chain number. Spare flops must stay off every chain."""
    components, nets = design["components"], design["nets"]
    scan = {name for name, (master, place) in components.items() if re.match(r"sg13g2_sdf", master)}
    spare_flops = {name for name in scan if fnmatch.fnmatchcase(name.replace("\\", ""), spares)}
    by_pin = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            by_pin[(inst, pin.replace("\\", ""))] = net
    outputs_of = {name for name, pin in design["pins"].items() if pin["direction"] == "OUTPUT"}
    port_net, net_ports = {}, {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                port_net[pin] = net
                if pin in outputs_of:
                    net_ports.setdefault(net, []).append(pin)
    clocks = flop_clocks(design, sorted({entry["clock"] for entry in expected}))

    def loads(net, inverted=False, seen=None):
        """Scan data pins, block scan inputs and ports reached from a net through
        buffers and inverter pairs; a load behind an odd count of inverters is marked."""
        seen = seen if seen is not None else set()
        if (net, inverted) in seen or net is None:
            return [], []
        seen.add((net, inverted))
        found = []
        ports = [(port, inverted) for port in net_ports.get(net, [])]
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                continue
            master = components.get(inst, ("", None))[0]
            block_input = re.fullmatch(r"scan_in\[(\d+)\]", pin.replace("\\", ""))
            if pin == "SCD" and inst in scan:
                found.append((inst, None, inverted))
            elif block_input and not master.startswith("sg13g2_"):
                found.append((inst, int(block_input.group(1)), inverted))
            elif PASS_THROUGH.match(master) and pin == "A":
                output, flip = ("Y", True) if "_inv_" in master else ("X", False)
                more_found, more_ports = loads(by_pin.get((inst, output)), inverted != flip, seen)
                found += more_found
                ports += more_ports
        return found, ports

    not_last = split(setting("scan_not_last"))
    exclude = split(setting("scan_exclude"))
    on_chain = {}
    for index, entry in enumerate(expected):
        start, end = "scan_in[%d]" % index, "scan_out[%d]" % index
        if start not in port_net or end not in port_net:
            report.check(False, "chain %d: ports %s and %s exist" % (index, start, end))
            continue
        net, chain, through, ended, fault = port_net[start], [], [], False, None
        while len(chain) <= len(scan):
            found, ports = loads(net)
            if (end, False) in ports and not found:
                ended = True
                break
            if (end, True) in ports and not found:
                fault = "inverted on its way to %s" % end
                break
            if len(found) != 1 or found[0][2] or any(port == end for port, inverted in ports):
                fault = "%d scan loads after %s" % (len(found), chain[-1] if chain else start)
                break
            inst, block_chain, inverted = found[0]
            if block_chain is not None:
                if (inst, block_chain) in through:
                    fault = "%s chain %d met twice" % (inst, block_chain)
                    break
                through.append((inst, block_chain))
                net = by_pin.get((inst, "scan_out[%d]" % block_chain))
                continue
            if inst in on_chain or inst in chain:
                fault = "%s met twice" % inst
                break
            chain.append(inst)
            net = by_pin.get((inst, "Q"))
        for flop in chain:
            on_chain[flop] = index
        report.check(ended and fault is None, "chain %d: %s -> %s through %d flops%s"
                     % (index, start, end, len(chain), " (" + fault + ")" if fault else ""))
        wanted = [entry["through"]] if entry.get("through") else []
        report.check(through == wanted, "chain %d passes through %s (found %s)"
                     % (index, " ".join("%s chain %d" % item for item in wanted) or "no block",
                        " ".join("%s chain %d" % item for item in through) or "none"))
        strays = sorted(flop for flop in chain if clocks.get(flop) != entry["clock"])
        report.check(not strays, "chain %d holds %s flops only%s"
                     % (index, entry["clock"], " (not " + strays[0] + ")" if strays else ""))
        if chain:
            last = chain[-1].replace("\\", "")
            report.check(not any(fnmatch.fnmatch(last, p) for p in not_last),
                         "chain %d does not end on %s" % (index, " ".join(not_last)))
    if spare_flops:
        stitched = sorted(spare_flops & set(on_chain))
        report.check(not stitched, "%d spare flops (%s) off the chains%s"
                     % (len(spare_flops), spares, ", not " + stitched[0] if stitched else ""))
    needed = scan - spare_flops
    missing = sorted(needed - set(on_chain))
    report.check(not missing, "every scan flop on a chain (%d of %d%s)"
                 % (len(needed) - len(missing), len(needed), ", not " + missing[0] if missing else ""))
    scanned_excluded = sorted(name for name in scan if any(fnmatch.fnmatch(name.replace("\\", ""), p) for p in exclude))
    report.check(not scanned_excluded, "no excluded flop is scanned")


if __name__ == "__main__":
    sys.exit(main())
