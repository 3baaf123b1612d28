#!/usr/bin/env python3
import argparse
import fnmatch
import math
import os
import re
import sys
import tkinter
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spare_reach import Floor  # noqa: E402

SPARE = re.compile(r"spare_c(\d+)_(.+)$")
TIE_NET = re.compile(r"spare_c(\d+)_(hi|lo)_\d+$")
TIES = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
CLOCK_PINS = {"CLK"}  # the kit's flops
SRAM = re.compile(r"RM_IHPSG13_")  # the kit's SRAM macros, which wires cross east-west only
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
          "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}
SKIPPED = {"PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "PINPROPERTIES", "BLOCKAGES", "SPECIALNETS",
           "SCANCHAINS", "GROUPS", "FILLS", "STYLES", "SLOTS", "BEGINEXT"}
NET_USES = {"SIGNAL", "POWER", "GROUND", "CLOCK", "TIEOFF", "ANALOG", "SCAN", "RESET"}


class InputError(Exception):
    pass


# SETTINGS
def read_settings(path):
    tcl = tkinter.Tcl()
    tcl.eval("source {%s}" % path)

    def value(name):
        return tcl.eval("set ::%s" % name)

    return {
        "distance": float(value("spare_distance")),
        "mix": Counter({master: int(count) for master, count in zip(*[iter(tcl.splitlist(value("spare_cluster")))] * 2)}),
        "fanout": int(value("spare_tie_fanout")),
        "ties": [(pattern, int(tie)) for pattern, tie in zip(*[iter(tcl.splitlist(value("spare_ties")))] * 2)],
        "registers": re.compile(value("spare_register_masters")),
        "keepout": float(value("spare_keepout")),
        "groups": [read_group(tcl.splitlist, group) for group in tcl.splitlist(value("spare_groups"))],
    }


def read_group(split, group):
    """Register patterns and demand. A group given as {pattern flops gates} is
    served by the clusters near its registers' centroid and counts flops and
    gates; one given as {patterns {masters count ...}} is served by the
    clusters near every one of its registers and counts masters by pattern."""
    parts = split(group)
    if len(parts) == 3:
        return {"patterns": [parts[0]], "centroid": True, "demand": [("flops", int(parts[1])), ("gates", int(parts[2]))]}
    if len(parts) != 2:
        raise InputError(f"spare group {group} not understood")
    demand = split(parts[1])
    return {"patterns": list(split(parts[0])), "centroid": False,
            "demand": [(list(split(key)), int(count)) for key, count in zip(demand[0::2], demand[1::2])]}


def tie_value(settings, master, pin):
    for pattern, tie in settings["ties"]:
        if fnmatch.fnmatchcase(f"{master}/{pin}", pattern):
            return tie
    return None


# LEF
def read_lef(paths):
    lef = {"macros": {}, "layers": set(), "vias": set(), "sites": {}}
    for path in paths:
        macro = pin = layer = site = skip = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words or words[0].startswith("#"):
                    continue
                # keywords come in either case, as in Via
                words[0] = words[0].upper()
                if skip:
                    skip = None if words[:2] == ["END", skip] else skip
                elif macro is None and words[0] in ("PROPERTYDEFINITIONS", "BEGINEXT"):
                    skip = words[0]
                elif macro is None:
                    if words[0] == "MACRO":
                        macro = lef["macros"][words[1]] = {"name": words[1], "class": "", "size": None, "pins": {}}
                    elif words[0] == "LAYER" and len(words) == 2:
                        layer = words[1]
                    elif words[0] == "TYPE" and layer and words[1] == "ROUTING":
                        lef["layers"].add(layer)
                    elif words[0] == "VIA":
                        lef["vias"].add(words[1])
                    elif words[0] == "SITE" and len(words) == 2:
                        site = words[1]
                    elif words[0] == "SIZE" and site:
                        lef["sites"][site] = (float(words[1]), float(words[3]))
                    elif words[0] == "END" and len(words) > 1 and words[1] in (layer, site):
                        layer = site = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
                    macro = None
                elif pin is None:
                    if words[0] == "CLASS":
                        macro["class"] = words[1]
                    elif words[0] == "SIZE":
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif words[0] == "PIN":
                        pin = macro["pins"][words[1]] = {"name": words[1], "direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                    pin = None
    return lef


def signal_pins(macro, direction):
    return [name for name, pin in macro["pins"].items()
            if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]


# DEF
def statements(handle, number):
    """Statements of a section up to its END line, with the line each starts on"""
    words, start = [], None
    for line in handle:
        number[0] += 1
        tokens = line.split()
        if not words and tokens and tokens[0] == "END":
            return
        for token in tokens:
            start = start or number[0]
            if token == ";":
                yield start, words
                words, start = [], None
            else:
                words.append(token)
    raise InputError("the file ends inside a section")


def integer(word):
    try:
        return int(word)
    except ValueError:
        raise InputError(f"'{word}' is no integer")


def parse_component(words):
    if len(words) < 3 or words[0] != "-":
        raise InputError("no '- name master'")
    component = {"name": words[1], "master": words[2], "status": None, "at": None, "orient": None}
    i = 3
    while i < len(words):
        if words[i] != "+" or i + 1 == len(words):
            raise InputError(f"'{words[i]}' where a '+' was expected")
        key = words[i + 1]
        if key in ("PLACED", "FIXED", "COVER"):
            if words[i + 2] != "(" or words[i + 5] != ")" or words[i + 6] not in ORIENTS:
                raise InputError(f"{key} not followed by ( x y ) orientation")
            component.update(status=key, at=(integer(words[i + 3]), integer(words[i + 4])), orient=words[i + 6])
            i += 7
        elif key == "UNPLACED":
            component["status"] = key
            i += 2
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            i += 3
        elif key == "PROPERTY":
            i += 4
        elif key == "HALO":
            i += 7 if words[i + 2] == "SOFT" else 6
        elif key == "ROUTEHALO":
            i += 5
        else:
            raise InputError(f"unknown component keyword {key}")
    if i != len(words):
        raise InputError("statement cut short")
    return component


def parse_routing(words, i, lef, vias):
    """Index after the wiring that starts at words[i], a layer name"""
    layer_next = True
    while i < len(words) and words[i] != "+":
        word = words[i]
        if layer_next:
            if word not in lef["layers"]:
                raise InputError(f"unknown routing layer {word}")
            layer_next = False
            i += 1
            if i < len(words) and re.fullmatch(r"\d+", words[i]):
                i += 1
        elif word == "NEW":
            layer_next = True
            i += 1
        elif word == "(":
            end = words.index(")", i) if ")" in words[i:] else len(words)
            if end - i - 1 not in (2, 3) or not all(re.fullmatch(r"-?\d+|\*", w) for w in words[i + 1:end]):
                raise InputError("bad point " + " ".join(words[i:end + 1]))
            i = end + 1
        elif word == "RECT":
            if words[i + 1] != "(" or words[i + 6] != ")":
                raise InputError("bad RECT")
            [integer(w) for w in words[i + 2:i + 6]]
            i += 7
        elif word == "VIRTUAL":
            i += 5
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            i += 2
        elif word == "TAPER":
            i += 1
        elif word in vias or word in lef["vias"]:
            i += 1
            if i < len(words) and words[i] in ORIENTS:
                i += 1
        else:
            raise InputError(f"'{word}' in the wiring")
    return i


def parse_net(words, lef, vias):
    if len(words) < 2 or words[0] != "-":
        raise InputError("no '- name'")
    terms, i = [], 2
    while i < len(words) and words[i] == "(":
        if len(words) < i + 4:
            raise InputError("connection cut short")
        terms.append((words[i + 1], words[i + 2]))
        i += 3
        if words[i] == "+" and words[i + 1] == "SYNTHESIZED":
            i += 2
        if words[i] != ")":
            raise InputError(f"'{words[i]}' where ')' was expected")
        i += 1
    while i < len(words):
        if words[i] != "+" or i + 1 == len(words):
            raise InputError(f"'{words[i]}' where a '+' was expected")
        key, i = words[i + 1], i + 2
        if key == "USE" and words[i] in NET_USES:
            i += 1
        elif key in ("SOURCE", "NONDEFAULTRULE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "XTALK", "FREQUENCY", "SHAPE"):
            i += 1
        elif key == "PROPERTY":
            i += 2
        elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            i = parse_routing(words, i, lef, vias)
        else:
            raise InputError(f"unknown net keyword {key}")
    if i != len(words):
        raise InputError("statement cut short")
    return words[1], terms


def parse_pin(words):
    if len(words) < 2 or words[0] != "-":
        raise InputError("no '- name'")
    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words[:-1] else None
    return words[1], direction


def read_def(path, lef):
    design = {"unit": None, "components": {}, "nets": {}, "rows": [], "pins": {}}
    vias, number, seen = set(), [0], set()
    with open(path) as handle:
        for line in handle:
            number[0] += 1
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "END" and words[1:] == ["DESIGN"]:
                seen.add("END")
                break
            section, at = words[0], number[0]
            try:
                if section in ("COMPONENTS", "NETS", "VIAS", "PINS"):
                    count, found = integer(words[1]), 0
                    for at, statement in statements(handle, number):
                        if section == "COMPONENTS":
                            component = parse_component(statement)
                            design["components"][component["name"]] = component
                        elif section == "NETS":
                            name, terms = parse_net(statement, lef, vias)
                            design["nets"][name] = terms
                        elif section == "PINS":
                            name, direction = parse_pin(statement)
                            design["pins"][name] = direction
                        elif statement[:1] == ["-"] and len(statement) > 1:
                            vias.add(statement[1])
                        else:
                            raise InputError("no '- name'")
                        found += 1
                    if found != count:
                        raise InputError(f"{section} gives {count} statements and holds {found}")
                    seen.add(section)
                elif section in SKIPPED:
                    for tail in handle:
                        number[0] += 1
                        if tail.split()[:2] == ["END", section]:
                            break
                elif section == "ROW":
                    if words[6:11:2] != ["DO", "BY", "STEP"]:
                        raise InputError("ROW without DO, BY and STEP")
                    design["rows"].append((words[2], integer(words[3]), integer(words[4]), integer(words[7]),
                                           integer(words[11])))
                elif section == "UNITS":
                    design["unit"] = integer(words[3])
                elif section not in HEADER:
                    raise InputError(f"unknown statement {section}")
            except (InputError, IndexError) as error:
                raise InputError(f"{path} line {at}: {error or 'statement cut short'}")
    missing = [name for name in ("COMPONENTS", "NETS", "END") if name not in seen] + ([] if design["unit"] else ["UNITS"])
    if missing:
        raise InputError(f"{path}: no {', '.join(missing).replace('END', 'END DESIGN')}")
    return design


# GEOMETRY
def box(component, lef, unit):
    width, height = lef["macros"][component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"][0] / unit, component["at"][1] / unit
    return (x, y, x + width, y + height)


def centre(rect):
    return ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)


def plain(name):
    return name.replace("\\", "")


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# CHECKS
class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, message):
        print(("ok    " if ok else "FAIL  ") + message)
        self.failures += not ok


def check(design, lef, settings, report):
    components, unit = design["components"], design["unit"]
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in lef["macros"]})
    if unknown:
        raise InputError("masters in no LEF: " + " ".join(unknown[:5]))
    spares = {name: c for name, c in components.items() if SPARE.match(name)}
    if not spares:
        raise InputError("no spare cell in the DEF")

    # NAMES AND PLACEMENT
    clusters, misnamed = {}, []
    for name, component in sorted(spares.items()):
        number, rest = SPARE.match(name).groups()
        clusters.setdefault(int(number), []).append(name)
        if not re.fullmatch(re.escape(component["master"].replace("sg13g2_", "", 1)) + r"_\d+", rest):
            misnamed.append(name)
            report.check(False, f"{name} is not named for its master {component['master']}")
    report.check(not misnamed, f"every spare is named spare_cNN_TYPE_K ({len(spares)} spares)")
    loose = sorted(name for name, c in spares.items() if c["status"] != "FIXED")
    for name in loose:
        report.check(False, f"{name} is {spares[name]['status'] or 'without placement'}, not FIXED")
    report.check(not loose, "every spare is FIXED")
    if any(spares[name]["at"] is None for name in loose):
        return None
    rects = {name: box(c, lef, unit) for name, c in spares.items()}

    # CONNECTIONS
    # A spare is used once any input leaves its own cluster's tie nets. A
    # retired cell is a placed cell that a fix replaced, left with every input
    # on a tie net and every output open.
    pin_net, faults, duplicates = {}, [], []
    for net, terms in design["nets"].items():
        for term in terms:
            if term in pin_net:
                duplicates.append(f"{term[0]}/{term[1]} on nets {pin_net[term]} and {net}")
            pin_net[term] = net

    def drivers(net):
        return [(inst, pin) for inst, pin in design["nets"][net] if direction(inst, pin) in ("INPUT_PORT", "OUTPUT", "INOUT")]

    def loads(net):
        return [(inst, pin) for inst, pin in design["nets"][net] if direction(inst, pin) in ("OUTPUT_PORT", "INPUT", "INOUT")]

    def direction(inst, pin):
        if inst == "PIN":
            return {"INPUT": "INPUT_PORT", "OUTPUT": "OUTPUT_PORT"}.get(design["pins"].get(pin), "INOUT")
        return lef["macros"][components[inst]["master"]]["pins"].get(pin, {}).get("direction")

    cluster_of = {name: int(SPARE.match(name).group(1)) for name in spares}
    tied = {net: TIES[components[inst]["master"]] for net, terms in design["nets"].items() for inst, pin in terms
            if inst != "PIN" and components[inst]["master"] in TIES}
    spare_ties = {net: inst for net, terms in design["nets"].items() for inst, pin in terms
                  if inst in spares and spares[inst]["master"] in TIES}
    gates = {name: c for name, c in spares.items() if c["master"] not in TIES}
    used = {name for name, c in gates.items()
            if any(cluster_of.get(spare_ties.get(pin_net.get((name, pin))), -1) != cluster_of[name]
                   for pin in signal_pins(lef["macros"][c["master"]], "INPUT"))}

    def retired(inst):
        macro = lef["macros"][components[inst]["master"]]
        inputs = signal_pins(macro, "INPUT")
        return inst not in spares and inputs and all(pin_net.get((inst, pin)) in tied for pin in inputs) \
            and not any(pin_net.get((inst, pin)) and loads(pin_net[(inst, pin)]) for pin in signal_pins(macro, "OUTPUT"))

    # MIX AND TIES
    # A full cluster holds the planned mix and its ties, and keeps at least
    # one unused cell of every type.
    inputs = Counter()
    for master, count in settings["mix"].items():
        for pin in signal_pins(lef["macros"][master], "INPUT"):
            value = tie_value(settings, master, pin)
            if value is None:
                raise InputError(f"no tie value for {master}/{pin}")
            inputs[value] += count
    needed = {value: math.ceil(inputs[value] / settings["fanout"]) for value in (0, 1)}
    stocked, full, centres, left = set(), set(), {}, {}
    for number, names in sorted(clusters.items()):
        held = Counter(spares[name]["master"] for name in names)
        ties = {value: held.pop(master, 0) for master, value in TIES.items()}
        left[number] = Counter(spares[name]["master"] for name in names if name in gates and name not in used)
        rect = [min(rects[n][0] for n in names), min(rects[n][1] for n in names),
                max(rects[n][2] for n in names), max(rects[n][3] for n in names)]
        centres[number] = centre(rect)
        mix_ok = held == settings["mix"]
        ties_ok = all(ties[value] >= needed[value] for value in (0, 1))
        if not mix_ok:
            difference = {m: held[m] - settings["mix"][m] for m in set(held) | set(settings["mix"]) if held[m] != settings["mix"][m]}
            report.check(False, f"cluster {number:02d} holds the planned mix (differs by "
                         + ", ".join(f"{m} {n:+d}" for m, n in sorted(difference.items())) + ")")
        if not ties_ok:
            report.check(False, f"cluster {number:02d} has {ties[1]} tiehi and {ties[0]} tielo, needs {needed[1]} and {needed[0]}")
        if mix_ok and ties_ok:
            stocked.add(number)
            if all(left[number][master] for master in settings["mix"]):
                full.add(number)
    report.check(len(stocked) == len(clusters), f"{len(stocked)} of {len(clusters)} clusters hold the planned mix "
                 f"and at least {needed[1]} tiehi and {needed[0]} tielo")

    # Tie nets of the spares
    for net, tie in sorted(spare_ties.items()):
        value, sources = TIES[spares[tie]["master"]], drivers(net)
        if len(sources) != 1:
            faults.append(f"tie net {net} of {tie} has {len(sources)} drivers")
        named = TIE_NET.match(net)
        if not named or int(named.group(1)) != cluster_of[tie] or named.group(2) != ("hi", "lo")[1 - value]:
            faults.append(f"tie net {net} of {tie} is not named spare_c{cluster_of[tie]:02d}_{('lo', 'hi')[value]}_K")
        reached = [term for term in design["nets"][net] if term not in sources]
        if len(reached) > settings["fanout"]:
            faults.append(f"tie net {net} has {len(reached)} loads, more than {settings['fanout']}")
        for inst, pin in reached:
            if inst == "PIN" or direction(inst, pin) != "INPUT":
                faults.append(f"tie net {net} reaches {inst}/{pin}, which is no input")
            elif inst in used:
                continue
            elif inst in gates:
                if tie_value(settings, gates[inst]["master"], pin) != value:
                    faults.append(f"{inst}/{pin} is tied to {value}, planned {tie_value(settings, gates[inst]['master'], pin)}")
            elif not retired(inst):
                faults.append(f"tie net {net} reaches {inst}/{pin}, which is no spare of cluster {cluster_of[tie]:02d} "
                              "and no retired cell")

    # Unused spares
    for name in sorted(set(gates) - used):
        macro = lef["macros"][gates[name]["master"]]
        for pin in signal_pins(macro, "OUTPUT") + signal_pins(macro, "INOUT"):
            if (name, pin) in pin_net:
                faults.append(f"output {name}/{pin} is on net {pin_net[(name, pin)]}")
    for fault in duplicates + faults:
        report.check(False, fault)
    report.check(not duplicates and not faults, f"every unused spare input is tied in its own cluster at the planned "
                 f"value, every output open, and the spare ties reach no other cell than a used spare or a retired one "
                 f"({len(spare_ties)} tie nets)")

    # Used spares
    # Each input is driven, by logic or by an intentional tie, and an output
    # drives a load. A used flop must take a clock.
    wrong = []
    for name in sorted(used):
        master = gates[name]["master"]
        macro = lef["macros"][master]
        for pin in signal_pins(macro, "INPUT"):
            net = pin_net.get((name, pin))
            sources = drivers(net) if net else []
            if net is None:
                wrong.append(f"used spare {name}: input {pin} is on no net")
            elif len(sources) != 1:
                wrong.append(f"used spare {name}: input {pin} is on net {net} with {len(sources)} drivers")
            elif pin in CLOCK_PINS and settings["registers"].search(master) and net in tied:
                wrong.append(f"used spare {name}: clock {pin} is tied")
        outputs = [(pin, pin_net[(name, pin)]) for pin in signal_pins(macro, "OUTPUT") if (name, pin) in pin_net]
        for pin, net in outputs:
            if len(drivers(net)) != 1:
                wrong.append(f"used spare {name}: output {pin} is on net {net} with {len(drivers(net))} drivers")
        if not any(loads(net) for pin, net in outputs):
            wrong.append(f"used spare {name}: no output drives a load")
    for fault in wrong:
        report.check(False, fault)
    retirees = sorted({inst for net in spare_ties for inst, pin in design["nets"][net]
                       if inst != "PIN" and inst not in spares and retired(inst)})
    report.check(not wrong, f"every used spare has each input driven or tied and an output with a load "
                 f"({len(used)} used, {len(retirees)} retired cells on spare ties)")

    # KEEPOUTS
    keepout = settings["keepout"]
    macros = {name: box(c, lef, unit) for name, c in components.items()
              if lef["macros"][c["master"]]["class"] == "BLOCK" and c["at"] is not None}
    inside = [(name, macro) for name, rect in sorted(rects.items()) for macro, m in macros.items()
              if rect[0] < m[2] + keepout and m[0] - keepout < rect[2] and rect[1] < m[3] + keepout and m[1] - keepout < rect[3]]
    for name, macro in inside:
        report.check(False, f"{name} lies within {keepout:g} um of macro {macro}")
    report.check(not inside, f"no spare in a macro or within {keepout:g} um of one ({len(macros)} macros)")

    # DISTANCE
    # Manhattan to the centre of the nearest full cluster, and the same along
    # the paths that wires can take as the spare stage measures it: nothing
    # crosses an SRAM north-south, and no wire of the top crosses a partition.
    registers = {name: centre(box(c, lef, unit)) for name, c in components.items()
                 if name not in spares and settings["registers"].search(c["master"]) and c["at"] is not None
                 and not retired(name)}
    if not registers:
        raise InputError("no register matches spare_register_masters")
    if not design["rows"]:
        raise InputError("no ROW in the DEF")
    edges = [(x / unit, y / unit, x / unit + count * step / unit, y / unit + lef["sites"][site][1])
             for site, x, y, count, step in design["rows"]]
    floor = Floor([rect for name, rect in macros.items() if not SRAM.match(components[name]["master"])],
                  [rect for name, rect in macros.items() if SRAM.match(components[name]["master"])],
                  (min(e[0] for e in edges), min(e[1] for e in edges), max(e[2] for e in edges), max(e[3] for e in edges)))
    names = sorted(registers)
    points = [registers[name] for name in names]
    reach = {number: [math.inf if value is None else value
                      for value in floor.distances(*centres[number], points, 2 * settings["distance"])]
             for number in stocked}

    # Before any fix, every register lies within D of a full cluster. Once
    # a fix has used spares, it lies within D of an unused cell of every
    # type of the mix, which may sit in different clusters.
    # Strengths of one function (inv_1 and inv_4, buf_1 and buf_4) count as
    # one type here.
    if used:
        kinds = defaultdict(list)
        for master in settings["mix"]:
            kinds[re.sub(r"_\d+$", "", master)].append(master)
        holders = {kind: [n for n in stocked if any(left[n][m] for m in masters)] for kind, masters in kinds.items()}
        target = "an unused spare of every type"
        by_kind = {"Manhattan": {k: [min((manhattan(point, centres[n]) for n in holders[k]), default=math.inf)
                                     for point in points] for k in kinds},
                   "wire": {k: [min((reach[n][index] for n in holders[k]), default=math.inf)
                                for index in range(len(names))] for k in kinds}}
        nearest = {label: [max(values[k][index] for k in kinds) for index in range(len(names))]
                   for label, values in by_kind.items()}
        farthest = {label: [max(kinds, key=lambda k: values[k][index]) for index in range(len(names))]
                    for label, values in by_kind.items()}
    else:
        target = "a full cluster"
        nearest = {"Manhattan": [min((manhattan(point, centres[n]) for n in full), default=math.inf) for point in points],
                   "wire": [min((reach[n][index] for n in full), default=math.inf) for index in range(len(names))]}
    worst = {}
    for label, values in nearest.items():
        ranked = sorted(zip(values, names), reverse=True)
        worst[label] = ranked[0]
        far = [(value, name) for value, name in ranked if value > settings["distance"] + 1e-6]
        for value, name in far[:10]:
            kind = f", the farthest type {farthest[label][names.index(name)]}" if used else ""
            report.check(False, f"register {plain(name)} is {value:.1f} um ({label}) from {target}{kind}")
        report.check(not far, f"every register within {settings['distance']:g} um ({label}) of {target} "
                     f"({len(far)} of {len(registers)} beyond)")

    # GROUPS
    def kind_of(master, key):
        if key == "flops":
            return bool(settings["registers"].search(master))
        if key == "gates":
            return master not in TIES and not settings["registers"].search(master)
        return any(fnmatch.fnmatchcase(master, pattern) for pattern in key)

    for group in settings["groups"]:
        label = " ".join(group["patterns"])
        members = [index for index, name in enumerate(names)
                   if any(fnmatch.fnmatchcase(plain(name), pattern) for pattern in group["patterns"])]
        if not members:
            report.check(False, f"group {label}: no register matches")
            continue
        middle = [sum(points[i][axis] for i in members) / len(members) for axis in (0, 1)]
        if group["centroid"]:
            near = [number for number in sorted(full) if manhattan(centres[number], middle) <= settings["distance"] + 1e-6]
        else:
            near = [number for number in sorted(full) if all(reach[number][i] <= settings["distance"] + 1e-6 for i in members)]
        masters = [spares[name]["master"] for number in near for name in clusters[number] if name not in used]
        # The demand places the clusters; a fix spends it, so after one it is
        # reported against what is left.
        for key, count in group["demand"]:
            held = sum(1 for master in masters if kind_of(master, key))
            text = (f"group {label} ({len(members)} registers): the {len(near)} full clusters within "
                    f"{settings['distance']:g} um of {'its centroid' if group['centroid'] else 'every one by wire'} hold "
                    f"{held} {key if isinstance(key, str) else '|'.join(key)}, needs {count}")
            if used:
                print(f"note  {text} before the fix")
            else:
                report.check(held >= count, text)

    # SUMMARY
    by_master = Counter(c["master"] for c in spares.values())
    area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in rects.values())
    print(f"clusters {len(clusters)} ({len(full)} full), spares {len(spares)}, area {area:.1f} um2")
    spent = Counter(gates[name]["master"] for name in used)
    print(f"  {'type':<20} {'placed':>6} {'used':>5} {'left':>5}")
    for master, count in sorted(by_master.items()):
        print(f"  {master:<20} {count:6d}" + ("" if master in TIES else f" {spent[master]:5d} {count - spent[master]:5d}"))
    print(f"  {'cluster':<20} {'used':>6} {'left':>5}  types left")
    for number, names in sorted(clusters.items()):
        print(f"  {number:02d}{'':<18} {sum(1 for n in names if n in used):6d} {sum(left[number].values()):5d}  "
              f"{sum(1 for master in settings['mix'] if left[number][master])} of {len(settings['mix'])}"
              + ("" if number in full else ", not full"))
    for label, (value, name) in worst.items():
        print(f"worst {label} distance {value:.1f} um ({plain(name)}), planned {settings['distance']:g} um")
    return {"clusters": clusters, "full": full, "centres": centres, "registers": registers, "spares": spares,
            "used": used}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, SRAM and block LEF files")
    parser.add_argument("--settings", required=True, help="the level's spares.tcl")
    args = parser.parse_args()

    try:
        for path in [args.def_file, args.settings] + args.lef:
            if not os.path.isfile(path):
                raise InputError(f"missing input {path}")
        settings = read_settings(args.settings)
        lef = read_lef(args.lef)
        design = read_def(args.def_file, lef)
        report = Report()
        check(design, lef, settings, report)
    except (InputError, tkinter.TclError, KeyError) as error:
        print(f"FAIL  {'no %s in the inputs' % error if isinstance(error, KeyError) else error}")
        print(f"{args.def_file}: FAIL (the check can't run)")
        return 2
    print(f"{args.def_file}: {'FAIL, %d failure(s)' % report.failures if report.failures else 'PASS'}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
