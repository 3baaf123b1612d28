#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

# Statements of a PORT or OBS that draw a shape
SHAPES = {"RECT", "POLYGON", "PATH", "VIA"}


class InputError(Exception):
    pass


# READER
def tokens(path):
    if not Path(path).is_file():
        raise InputError(f"missing input {path}")
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0]
        words.extend(line.replace(";", " ; ").split())
    return words


class Reader:
    def __init__(self, path):
        self.path, self.words, self.position = path, tokens(path), 0

    def next(self):
        if self.position >= len(self.words):
            raise InputError(f"{self.path}: the file ends inside a statement or block")
        word = self.words[self.position]
        self.position += 1
        return word

    def peek(self):
        return self.words[self.position] if self.position < len(self.words) else None

    def statement(self, first):
        """The words of one statement up to its semicolon, the first included"""
        words = [first]
        while True:
            word = self.next()
            if word == ";":
                return tuple(words)
            words.append(word)

    def end(self, name):
        word = self.next()
        if word != name:
            raise InputError(f"{self.path}: END {word} where END {name} was expected")


def number(word):
    """A coordinate as a canonical string, so that 1080 and 1080.000 compare equal"""
    try:
        value = Decimal(word)
    except InvalidOperation:
        return word
    text = format(value.normalize(), "f")
    return "0" if text in ("-0", "0") else text


def shape_key(layer, words):
    return (layer,) + tuple(number(word) for word in words)


def read_geometry(reader):
    """The shapes of a PORT or OBS up to its END, and its other statements"""
    shapes, other, layer = Counter(), [], None
    while True:
        word = reader.next()
        if word == "END":
            return shapes, other
        words = reader.statement(word)
        if word == "LAYER":
            layer = " ".join(words[1:])
        elif word in SHAPES:
            if layer is None and word != "VIA":
                raise InputError(f"{reader.path}: {word} before any LAYER")
            # A via names its own layers.
            shapes[shape_key(layer if word != "VIA" else "", words)] += 1
        else:
            other.append(words)


def read_pin(reader, name):
    pin = {"DIRECTION": None, "USE": None, "ports": [], "other": []}
    while True:
        word = reader.next()
        if word == "END":
            reader.end(name)
            pin["ports"] = sorted(tuple(sorted(port.items())) for port in pin["ports"])
            return pin
        if word == "PORT":
            shapes, other = read_geometry(reader)
            pin["ports"].append(shapes)
            pin["other"].extend(("PORT",) + words for words in other)
            continue
        words = reader.statement(word)
        if word in ("DIRECTION", "USE"):
            pin[word] = " ".join(words[1:])
        else:
            pin["other"].append(words)


def read_macro(reader, name):
    macro = {"outline": {"ORIGIN": ("0", "0")}, "pins": {}, "order": [], "obs": Counter(), "other": []}
    while True:
        word = reader.next()
        if word == "END":
            reader.end(name)
            return macro
        if word == "PIN":
            pin = reader.next()
            if pin in macro["pins"]:
                raise InputError(f"{reader.path}: pin {pin} of {name} is given twice")
            macro["pins"][pin] = read_pin(reader, pin)
            macro["order"].append(pin)
            continue
        if word == "OBS":
            shapes, other = read_geometry(reader)
            macro["obs"] += shapes
            macro["other"].extend(("OBS",) + words for words in other)
            continue
        words = reader.statement(word)
        # FOREIGN gives where the layout sits in the outline, so it counts with it.
        if word in ("SIZE", "ORIGIN", "FOREIGN"):
            macro["outline"][word] = tuple(number(value) for value in words[1:])
        else:
            macro["other"].append(words)


def read_lef(path):
    reader, macros, header = Reader(path), {}, []
    while reader.peek() is not None:
        word = reader.next()
        if word == "MACRO":
            name = reader.next()
            macros[name] = read_macro(reader, name)
        elif word == "END":
            name = reader.next()
            if name == "LIBRARY":
                break
            header.append(("END", name))
        else:
            header.append(reader.statement(word))
    if not macros:
        raise InputError(f"{path} holds no MACRO")
    return macros, header


# COMPARE
def show(shape):
    layer, words = shape[0], shape[1:]
    return f"{layer} {' '.join(words)}".strip()


def compare_counts(old, new, what, failures):
    for shape in sorted(old - new):
        failures.append(f"{what}: {show(shape)} only in the old file")
    for shape in sorted(new - old):
        failures.append(f"{what}: {show(shape)} only in the new file")


def pattern(words):
    """The statement with its numbers left out"""
    kept = []
    for word in words:
        try:
            Decimal(word)
            kept.append("#")
        except InvalidOperation:
            kept.append(word)
    return tuple(kept)


def compare_lists(old, new, what, notes):
    """Statements that differ, a changed value paired with the one it replaces"""
    only_old, only_new = Counter(old) - Counter(new), Counter(new) - Counter(old)
    removed, added = [], []
    for words in old:
        if only_old[words] > 0:
            removed.append(words)
            only_old[words] -= 1
    for words in new:
        if only_new[words] > 0:
            added.append(words)
            only_new[words] -= 1
    for words in removed:
        match = next((other for other in added if pattern(other) == pattern(words)), None)
        if match is None:
            notes.append(f"{what}: {' '.join(words)} only in the old file")
        else:
            added.remove(match)
            notes.append(f"{what}: {' '.join(words)} in the old file, {' '.join(match)} in the new")
    for words in added:
        notes.append(f"{what}: {' '.join(words)} only in the new file")


def compare_macro(name, old, new, failures, notes):
    for key in sorted(set(old["outline"]) | set(new["outline"])):
        before, after = old["outline"].get(key), new["outline"].get(key)
        if before != after:
            failures.append(f"outline of {name}: {key} {' '.join(before or ['none'])} in the old file, "
                            f"{' '.join(after or ['none'])} in the new")

    # Pins, then their order among the pins that both files have
    old_pins, new_pins = old["pins"], new["pins"]
    for pin in old["order"]:
        if pin not in new_pins:
            failures.append(f"pin {pin} of {name} only in the old file")
    for pin in new["order"]:
        if pin not in old_pins:
            failures.append(f"pin {pin} of {name} only in the new file")
    old_order = [pin for pin in old["order"] if pin in new_pins]
    new_order = [pin for pin in new["order"] if pin in old_pins]
    if old_order != new_order:
        position = next(index for index, (a, b) in enumerate(zip(old_order, new_order)) if a != b)
        failures.append(f"pin order of {name} differs from position {position + 1}: "
                        f"{old_order[position]} in the old file, {new_order[position]} in the new")

    for pin in old_order:
        before, after = old_pins[pin], new_pins[pin]
        for key in ("DIRECTION", "USE"):
            if before[key] != after[key]:
                failures.append(f"pin {pin}: {key} {before[key]} in the old file, {after[key]} in the new")
        if before["ports"] != after["ports"]:
            old_shapes = Counter(shape for port in before["ports"] for shape, count in port for _ in range(count))
            new_shapes = Counter(shape for port in after["ports"] for shape, count in port for _ in range(count))
            if old_shapes == new_shapes:
                failures.append(f"pin {pin}: the same shapes grouped into other ports")
            compare_counts(old_shapes, new_shapes, f"pin {pin} shape", failures)
        compare_lists(before["other"], after["other"], f"pin {pin}", notes)

    # Every obstruction, since the top was routed against the old one
    compare_counts(old["obs"], new["obs"], f"obstruction of {name}", failures)
    compare_lists(old["other"], new["other"], f"macro {name}", notes)


def compare(old_path, new_path):
    (old, old_header), (new, new_header) = read_lef(old_path), read_lef(new_path)
    failures, notes = [], []
    for name in sorted(set(old) - set(new)):
        failures.append(f"macro {name} only in the old file")
    for name in sorted(set(new) - set(old)):
        failures.append(f"macro {name} only in the new file")
    for name in sorted(set(old) & set(new)):
        compare_macro(name, old[name], new[name], failures, notes)
    compare_lists(old_header, new_header, "header", notes)
    return sorted(set(old) & set(new)), {name: len(old[name]["pins"]) for name in old}, failures, notes


def report(old_path, new_path, result):
    macros, pins, failures, notes = result
    print(f"LEF compare of {new_path} against {old_path}")
    for name in macros:
        print(f"macro {name}: {pins[name]} pins in the old file")
    for line in failures:
        print(f"FAIL  {line}")
    for line in notes:
        print(f"NOTE  {line}")
    if failures:
        print(f"FAIL  {len(failures)} differences in outline, pins, pin order or obstructions; {len(notes)} notes")
        return 1
    print(f"PASS  outline, pins, pin order and obstructions equal; {len(notes)} notes")
    return 0


# TEST COPY
def move_pin(lef, out, pin, step):
    """Moves the first rectangle of the pin east by step um"""
    lines = Path(lef).read_text().splitlines(keepends=True)
    inside = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif inside and words[:2] == ["END", pin]:
            break
        elif inside and words[:1] == ["RECT"]:
            mask = words[1:3] if words[1:2] == ["MASK"] else []
            words = words[:1] + words[1 + len(mask):]
            values = [Decimal(word) for word in words[1:5]]
            values[0] += step
            values[2] += step
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = f"{indent}RECT  {' '.join(mask + [str(value) for value in values])} ;\n"
            Path(out).write_text("".join(lines))
            return f"pin {pin}: RECT {' '.join(words[1:5])} moved east by {step} um"
    raise InputError(f"{lef}: no RECT in pin {pin}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("compare")
    listing.add_argument("old")
    listing.add_argument("new")
    moved = commands.add_parser("move-pin")
    moved.add_argument("lef")
    moved.add_argument("out")
    moved.add_argument("--pin", required=True)
    moved.add_argument("--step", type=Decimal, default=Decimal("0.01"), help="um")
    args = parser.parse_args()

    try:
        if args.command == "compare":
            return report(args.old, args.new, compare(args.old, args.new))
        print(f"{args.out}: {move_pin(args.lef, args.out, args.pin, args.step)}")
        return 0
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL  {error}")
        print("LEF compare: FAIL (the check can't run)")
        return 2


if __name__ == "__main__":
    sys.exit(main())
