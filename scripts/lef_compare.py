#!/usr/bin/env python3
# ==========================================================================
# lef_compare.py    Size, pins, layers and obstructions of two LEFs
# ==========================================================================
#
#   $PYTHON_EXE scripts/lef_compare.py A.lef B.lef

import re
import sys
from collections import Counter
from decimal import Decimal

TOKEN = re.compile(r'"[^"\n]*"|#.*|;|[^\s;]+')
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")
QUANTUM = Decimal("0.0001")

HEADER_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR")
MACRO_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE")


class LefError(Exception):
    pass


class Macro:
    def __init__(self, name, line):
        self.name, self.line = name, line
        self.statements = {}
        self.pins = {}
        self.obstructions = set()


class Pin:
    def __init__(self, name, line):
        self.name, self.line = name, line
        self.statements = {}
        self.antenna = Counter()
        self.ports = []

    def shapes(self):
        return set().union(*self.ports)


class Library:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.macros = {}


# ================================================================ Parsing ==

class Reader:
    def __init__(self, path, text):
        self.path = path
        self.tokens = [(match.group(), number) for number, line in enumerate(text.splitlines(), 1)
                       for match in TOKEN.finditer(line) if not match.group().startswith("#")]
        self.pos = 0

    def done(self):
        return self.pos >= len(self.tokens)

    def error(self, line, message):
        return LefError(f"{self.path}:{line}: {message}")

    def next(self, inside):
        if self.done():
            raise LefError(f"{self.path}: file ends inside {inside}")
        self.pos += 1
        return self.tokens[self.pos - 1]

    def statement(self, inside):
        words = []
        while True:
            word, _ = self.next(inside)
            if word == ";":
                return words
            words.append(word)


def number(reader, line, word, where):
    if not NUMBER.fullmatch(word):
        raise reader.error(line, f"{word!r} in {where} is not a number")
    return Decimal(word).quantize(QUANTUM) + 0


def show(value):
    text = f"{value:f}"
    return text.rstrip("0").rstrip(".") if "." in text else text


def words_key(words):
    """Words of a statement, with every number rounded to the compared grid."""
    return tuple(show(Decimal(word).quantize(QUANTUM) + 0) if NUMBER.fullmatch(word) else word for word in words)


def read_geometry(reader, inside):
    shapes, layer = [], None
    while True:
        word, line = reader.next(inside)
        if word == "END":
            return shapes
        if word not in ("LAYER", "RECT", "POLYGON"):
            raise reader.error(line, f"{word} statement in {inside} is not handled")
        words = reader.statement(inside)

        # Spacing or rule-width options of a layer stay in its name, so that
        # they are compared along with every shape drawn on it.
        if word == "LAYER":
            if not words:
                raise reader.error(line, f"LAYER without a name in {inside}")
            layer = " ".join(words_key(words))
            continue

        if layer is None:
            raise reader.error(line, f"{word} before any LAYER in {inside}")
        mask = ""
        if words[:1] == ["MASK"]:
            if len(words) < 2:
                raise reader.error(line, f"{word} MASK without a number in {inside}")
            mask, words = words[1], words[2:]
        values = [number(reader, line, item, f"{word} of {inside}") for item in words]
        if word == "RECT":
            if len(values) != 4:
                raise reader.error(line, f"RECT with {len(values)} values in {inside}")
            x1, y1, x2, y2 = values
            coords = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        else:
            if len(values) < 6 or len(values) % 2:
                raise reader.error(line, f"POLYGON with {len(values)} values in {inside}")
            coords = polygon_key(list(zip(values[::2], values[1::2])))
        shapes.append((layer, word, mask, coords))


def polygon_key(points):
    """Points from the lowest corner, in the direction that sorts first."""
    start = points.index(min(points))
    forward = points[start:] + points[:start]
    backward = [forward[0]] + forward[:0:-1]
    return tuple(value for point in min(forward, backward) for value in point)


def read_pin(reader, name, line):
    pin = Pin(name, line)
    inside = f"PIN {name} of line {line}"
    while True:
        word, at = reader.next(inside)
        if word == "END":
            closing, _ = reader.next(inside)
            if closing != name:
                raise reader.error(at, f"END {closing} closes PIN {name}")
            break
        if word == "PORT":
            pin.ports.append(frozenset(read_geometry(reader, f"a PORT of {inside}")))
        elif word in PIN_STATEMENTS:
            if word in pin.statements:
                raise reader.error(at, f"{word} given twice in {inside}")
            pin.statements[word] = tuple(reader.statement(inside))
        elif word.startswith("ANTENNA"):
            pin.antenna[(word, *words_key(reader.statement(inside)))] += 1
        else:
            raise reader.error(at, f"{word} statement in {inside} is not handled")
    if not pin.shapes():
        raise reader.error(line, f"PIN {name} has no shapes")
    return pin


def read_macro(reader, name, line):
    macro = Macro(name, line)
    inside = f"MACRO {name} of line {line}"
    while True:
        word, at = reader.next(inside)
        if word == "END":
            closing, _ = reader.next(inside)
            if closing != name:
                raise reader.error(at, f"END {closing} closes MACRO {name}")
            break
        if word == "PIN":
            pin_name, _ = reader.next(inside)
            if pin_name in macro.pins:
                raise reader.error(at, f"PIN {pin_name} is defined twice in {inside}")
            macro.pins[pin_name] = read_pin(reader, pin_name, at)
        elif word == "OBS":
            macro.obstructions.update(read_geometry(reader, f"OBS of {inside}"))
        elif word in MACRO_STATEMENTS:
            words = reader.statement(inside)
            if word == "SIZE" and (len(words) != 3 or words[1] != "BY"):
                raise reader.error(at, f"SIZE is not 'width BY height' in {inside}")
            if word == "ORIGIN" and len(words) != 2:
                raise reader.error(at, f"ORIGIN with {len(words)} values in {inside}")
            if word in ("SIZE", "ORIGIN"):
                key = tuple(item if item == "BY" else show(number(reader, at, item, f"{word} of {inside}"))
                            for item in words)
            elif word == "SYMMETRY":
                key = tuple(sorted(words))
            else:
                key = words_key(words)
            if word in ("SIZE", "ORIGIN", "CLASS", "SYMMETRY") and word in macro.statements:
                raise reader.error(at, f"{word} given twice in {inside}")
            macro.statements.setdefault(word, []).append(key)
        else:
            raise reader.error(at, f"{word} statement in {inside} is not handled")
    if "SIZE" not in macro.statements:
        raise reader.error(line, f"MACRO {name} has no SIZE")
    return macro


def read_units(reader, library):
    while True:
        word, line = reader.next("UNITS")
        if word == "END":
            closing, _ = reader.next("UNITS")
            if closing != "UNITS":
                raise reader.error(line, f"END {closing} closes UNITS")
            return
        if word != "DATABASE":
            raise reader.error(line, f"{word} statement in UNITS is not handled")
        words = reader.statement("UNITS")
        if len(words) != 2 or words[0] != "MICRONS":
            raise reader.error(line, "DATABASE is not 'MICRONS count' in UNITS")
        library.header["DATABASE MICRONS"] = (words[1],)


def read_lef(path):
    try:
        with open(path, encoding="utf-8") as file:
            text = file.read()
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"{path}: cannot read ({getattr(error, 'strerror', None) or error})") from None
    reader, library = Reader(path, text), Library(path)

    while True:
        if reader.done():
            raise LefError(f"{path}: file ends without END LIBRARY")
        word, line = reader.next("the library")
        if word in HEADER_STATEMENTS:
            if word in library.header:
                raise reader.error(line, f"{word} given twice")
            library.header[word] = tuple(reader.statement(word))
        elif word == "UNITS":
            read_units(reader, library)
        elif word == "MACRO":
            name, _ = reader.next("a MACRO statement")
            if name in library.macros:
                raise reader.error(line, f"MACRO {name} is defined twice")
            library.macros[name] = read_macro(reader, name, line)
        elif word == "END":
            closing, _ = reader.next("END LIBRARY")
            if closing != "LIBRARY":
                raise reader.error(line, f"END {closing} at library level")
            if not reader.done():
                raise reader.error(reader.tokens[reader.pos][1], "text after END LIBRARY")
            break
        else:
            raise reader.error(line, f"{word} statement at library level is not handled")

    if not library.macros:
        raise LefError(f"{path}: no MACRO")
    return library


# ============================================================= Comparison ==

def describe_shape(shape):
    layer, kind, mask, coords = shape
    return " ".join([layer, kind] + (["MASK", mask] if mask else []) + [show(value) for value in coords])


def describe_words(key):
    return " ".join(key) if key is not None else "not given"


def compare(first, second):
    differences = []

    def value(where, label, a, b):
        if a != b:
            differences.append(f"{where}: {label} {describe_words(a)} in A, {describe_words(b)} in B")

    def one_sided(where, a, b, describe):
        for item in sorted(a - b):
            differences.append(f"{where}: {describe(item)} only in A")
        for item in sorted(b - a):
            differences.append(f"{where}: {describe(item)} only in B")

    # Header and units
    for key in sorted(first.header.keys() | second.header.keys()):
        value("library", key, first.header.get(key), second.header.get(key))

    one_sided("library", first.macros.keys(), second.macros.keys(), lambda name: f"MACRO {name}")

    for name in sorted(first.macros.keys() & second.macros.keys()):
        a, b = first.macros[name], second.macros[name]

        # Outline
        for key in MACRO_STATEMENTS:
            listed = [sorted(macro.statements.get(key, [])) for macro in (a, b)]
            if listed[0] != listed[1]:
                texts = [", ".join(describe_words(item) for item in items) or "not given" for items in listed]
                differences.append(f"MACRO {name}: {key} {texts[0]} in A, {texts[1]} in B")

        # Pins
        one_sided(f"MACRO {name}", a.pins.keys(), b.pins.keys(), lambda pin: f"PIN {pin}")
        for pin_name in sorted(a.pins.keys() & b.pins.keys()):
            pin_a, pin_b = a.pins[pin_name], b.pins[pin_name]
            where = f"MACRO {name} PIN {pin_name}"
            for key in PIN_STATEMENTS:
                value(where, key, pin_a.statements.get(key), pin_b.statements.get(key))
            one_sided(where, pin_a.antenna.keys(), pin_b.antenna.keys(), describe_words)
            for item in sorted(pin_a.antenna.keys() & pin_b.antenna.keys()):
                if pin_a.antenna[item] != pin_b.antenna[item]:
                    differences.append(f"{where}: {describe_words(item)} given {pin_a.antenna[item]} times in A, "
                                       f"{pin_b.antenna[item]} in B")
            shapes_a, shapes_b = pin_a.shapes(), pin_b.shapes()
            one_sided(where, shapes_a, shapes_b, describe_shape)
            ports = [sorted(tuple(sorted(port)) for port in pin.ports) for pin in (pin_a, pin_b)]
            if shapes_a == shapes_b and ports[0] != ports[1]:
                differences.append(f"{where}: the same shapes grouped into PORTs differently "
                                   f"({len(ports[0])} in A, {len(ports[1])} in B)")

        # Obstructions
        one_sided(f"MACRO {name} OBS", a.obstructions, b.obstructions, describe_shape)

    return differences


# ================================================================= Report ==

def summary(library):
    macros = list(library.macros.values())
    pins = sum(len(macro.pins) for macro in macros)
    pin_shapes = sum(len(pin.shapes()) for macro in macros for pin in macro.pins.values())
    obstructions = sum(len(macro.obstructions) for macro in macros)
    layers = len({(macro.name, shape[0]) for macro in macros for shape in macro.obstructions})
    if len(macros) == 1:
        outline = f"macro {macros[0].name}, SIZE {describe_words(macros[0].statements['SIZE'][0])}"
    else:
        outline = f"{len(macros)} macros ({', '.join(sorted(library.macros))})"
    return f"{outline}, {pins} pins, {pin_shapes} pin shapes, {obstructions} obstruction shapes on {layers} layers"


def main():
    if len(sys.argv) != 3:
        print("usage: lef_compare.py A.lef B.lef")
        sys.exit(2)

    libraries, errors = [], []
    for path in sys.argv[1:]:
        try:
            libraries.append(read_lef(path))
        except LefError as error:
            errors.append(str(error))
    if errors:
        for error in errors:
            print(f"LEF_COMPARE ERROR: {error}")
        sys.exit(2)

    first, second = libraries
    print(f"A  {first.path}")
    print(f"B  {second.path}")
    differences = compare(first, second)
    for difference in differences:
        print(f"  {difference}")

    if differences:
        print(f"LEF_COMPARE FAIL: {len(differences)} difference{'s' if len(differences) != 1 else ''}")
        sys.exit(1)
    print(f"LEF_COMPARE PASS: {summary(first)}")


if __name__ == "__main__":
    main()
