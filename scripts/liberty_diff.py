#!/usr/bin/env python3
# ==========================================================================
# liberty_diff.py    Largest timing arc change between two Liberty files
# ==========================================================================
#
#   $PYTHON_EXE scripts/liberty_diff.py [--strict] OLD.lib NEW.lib

import argparse
import itertools
import math
import re
import sys
from collections import namedtuple

TOKEN = re.compile(
    r'(?P<skip>\s+|\\[ \t]*\r?\n|/\*.*?\*/)|(?P<string>"(?:[^"\\\n]|\\.)*")'
    r'|(?P<punct>[{}():;,])|(?P<word>[^\s{}():;,"\\]+)',
    re.S,
)
CONTINUATION = re.compile(r"\\[ \t]*\r?\n")
TABLE_KINDS = {"cell_rise": "delay", "cell_fall": "delay", "rise_transition": "transition",
               "fall_transition": "transition", "rise_constraint": "constraint", "fall_constraint": "constraint"}

# Early and late arcs of one pin differ only in min_delay_flag and sdf_cond, which are
# therefore part of the arc key along with when.
CONDITIONS = ("when", "sdf_cond", "min_delay_flag")
PIN_ATTRS = ("direction", "capacitance", "max_capacitance", "max_transition")

Table = namedtuple("Table", "kind index values")
Library = namedtuple("Library", "path name time_unit cap_unit arcs pins")


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind, self.args, self.line = kind, args, line
        self.attrs, self.groups = {}, []


# ================================================================ Parsing ==

def tokenize(text, path):
    tokens, pos, line = [], 0, 1
    while pos < len(text):
        match = TOKEN.match(text, pos)
        if not match or (match.lastgroup == "word" and match.group().startswith("/*")):
            raise LibertyError(f"{path}:{line}: cannot parse {text[pos:pos + 30]!r}")
        word = match.group()
        if match.lastgroup == "string":
            tokens.append(("value", CONTINUATION.sub("", word[1:-1]), line))
        elif match.lastgroup != "skip":
            tokens.append((match.lastgroup if match.lastgroup == "punct" else "value", word, line))
        line += word.count("\n")
        pos = match.end()
    tokens.append(("end", "end of file", line))
    return tokens


def parse(tokens, path):
    stack, pos = [Group("file", [], 0)], 0

    def take(expected=None):
        nonlocal pos
        kind, text, line = tokens[pos]
        if ((kind, text) != ("punct", expected)) if expected else kind != "value":
            raise LibertyError(f"{path}:{line}: expected {expected or 'a value'}, found {text!r}")
        pos += 1
        return text

    def skip(text):
        nonlocal pos
        found = tokens[pos][:2] == ("punct", text)
        pos += found
        return found

    while True:
        kind, name, line = tokens[pos]
        if kind == "end" and len(stack) > 1:
            raise LibertyError(f"{path}:{line}: file ends inside {stack[-1].kind} group of line {stack[-1].line}")
        if kind == "end":
            return stack[0]
        if skip("}"):
            if len(stack) == 1:
                raise LibertyError(f"{path}:{line}: unmatched closing brace")
            stack.pop()
            continue
        if kind != "value":
            raise LibertyError(f"{path}:{line}: unexpected {name!r}")
        pos += 1

        # The semicolon is optional because write_timing_model leaves it off the area attribute.
        if skip(":"):
            stack[-1].attrs[name] = (take(), line)
            skip(";")
            continue
        take("(")
        args = []
        while not skip(")"):
            if args:
                take(",")
            args.append(take())
        if skip("{"):
            group = Group(name, args, line)
            stack[-1].groups.append(group)
            stack.append(group)
        else:
            stack[-1].attrs[name] = (args, line)
            skip(";")


# ============================================================= Extraction ==

def numbers(text, path, line):
    try:
        return tuple(float(item) for item in text.split(","))
    except ValueError:
        raise LibertyError(f"{path}:{line}: not a list of numbers: {text!r}") from None


def read_table(group, templates, path):
    template = templates.get(group.args[0] if group.args else "")
    index = []
    for number in (1, 2, 3):
        name = f"index_{number}"
        source = group if name in group.attrs else template
        if source and name in source.attrs:
            args, line = source.attrs[name]
            index.append(numbers(",".join(args), path, line))
    args, line = group.attrs["values"]
    values = numbers(",".join(args), path, line)
    if len(values) != math.prod(len(axis) for axis in index):
        raise LibertyError(f"{path}:{line}: {len(values)} values do not fit the index of {group.kind}")
    return Table(TABLE_KINDS.get(group.kind, "other"), tuple(index), values)


def pin_groups(group):
    for child in group.groups:
        if child.kind in ("pin", "bus", "bundle"):
            yield child
            yield from pin_groups(child)


def read_library(path):
    try:
        with open(path, encoding="utf-8") as file:
            text = file.read()
    except (OSError, UnicodeDecodeError) as error:
        raise LibertyError(f"{path}: cannot read: {error}") from None
    root = parse(tokenize(text, path), path)
    if root.attrs or [group.kind for group in root.groups] != ["library"]:
        raise LibertyError(f"{path}: expected exactly one library group")
    library = root.groups[0]

    templates = {group.args[0]: group for group in library.groups if group.kind.endswith("template") and group.args}
    time_unit = library.attrs.get("time_unit", ("not stated",))[0]
    cap_unit = "".join(library.attrs.get("capacitive_load_unit", (["not stated"],))[0])
    cells = [group for group in library.groups if group.kind == "cell"]
    arcs, pins = {}, {}

    for cell in cells:
        for pin in pin_groups(cell):
            name = ",".join(pin.args) if len(cells) == 1 else f"{cell.args[0]}/{','.join(pin.args)}"
            if name in pins:
                raise LibertyError(f"{path}:{pin.line}: pin {name} is defined twice")
            pins[name] = {}
            for attr in PIN_ATTRS:
                if attr in pin.attrs:
                    value, line = pin.attrs[attr]
                    pins[name][attr] = value if attr == "direction" else numbers(value, path, line)[0]

            for timing in (group for group in pin.groups if group.kind == "timing"):
                fields = [timing.attrs.get(attr, ("",))[0] for attr in ("related_pin", "timing_type", "timing_sense")]
                condition = " ".join(f"{attr}={timing.attrs[attr][0]}" for attr in CONDITIONS if attr in timing.attrs)
                for table in (group for group in timing.groups if "values" in group.attrs):
                    key = (name, *fields, table.kind, condition)
                    if key in arcs:
                        raise LibertyError(f"{path}:{table.line}: arc {describe(key)} is defined twice")
                    arcs[key] = read_table(table, templates, path)

    if not arcs:
        raise LibertyError(f"{path}: library {','.join(library.args)} holds no timing arc")
    return Library(path, ",".join(library.args), time_unit, cap_unit, arcs, pins)


# ============================================================= Comparison ==

def describe(key):
    pin, related, *rest = key
    return " ".join([pin, related or "-"] + [part for part in rest if part])


def compare_arcs(old, new):
    largest, not_comparable, compared = {}, [], 0
    for key in sorted(old.arcs.keys() & new.arcs.keys()):
        before, after = old.arcs[key], new.arcs[key]
        if before.index != after.index:
            not_comparable.append(key)
            continue
        compared += 1
        points = list(itertools.product(*before.index))
        for point, x, y in zip(points, before.values, after.values):
            for kind in ("any", before.kind):
                if kind not in largest or abs(y - x) > abs(largest[kind][0]):
                    where = describe(key) + (f" at ({', '.join(f'{value:g}' for value in point)})" if point else "")
                    largest[kind] = (y - x, x, y, where)
    return compared, not_comparable, largest


def compare_pins(old, new):
    largest, one_sided = {}, {}
    for pin in sorted(old.pins.keys() & new.pins.keys()):
        for attr in PIN_ATTRS:
            x, y = old.pins[pin].get(attr), new.pins[pin].get(attr)
            if x is None or y is None:
                one_sided[attr] = one_sided.get(attr, 0) + (x is not y)
            elif attr == "direction":
                count, first = largest.get(attr, (0, "-"))
                if x != y:
                    largest[attr] = (count + 1, first if count else f"{pin} {x} -> {y}")
            elif attr not in largest or abs(y - x) > abs(largest[attr][0]):
                largest[attr] = (y - x, x, y, pin)
    return largest, one_sided


# ================================================================= Report ==

def main():
    parser = argparse.ArgumentParser(description="Compare the timing arcs and pins of two Liberty files.")
    parser.add_argument("--strict", action="store_true", help="fail on an arc or pin found in only one file")
    parser.add_argument("old", help="reference Liberty file")
    parser.add_argument("new", help="Liberty file to compare against it")
    args = parser.parse_args()

    try:
        old, new = read_library(args.old), read_library(args.new)
        for unit in ("time_unit", "cap_unit"):
            if getattr(old, unit) != getattr(new, unit):
                raise LibertyError(f"{unit} differs: {getattr(old, unit)} against {getattr(new, unit)}")
    except LibertyError as error:
        sys.exit(f"liberty_diff: error: {error}")

    compared, not_comparable, largest = compare_arcs(old, new)
    pin_largest, one_sided = compare_pins(old, new)
    missing = {
        "arcs only in old": [describe(key) for key in sorted(old.arcs.keys() - new.arcs.keys())],
        "arcs only in new": [describe(key) for key in sorted(new.arcs.keys() - old.arcs.keys())],
        "arcs not comparable": [describe(key) for key in not_comparable],
        "pins only in old": sorted(old.pins.keys() - new.pins.keys()),
        "pins only in new": sorted(new.pins.keys() - old.pins.keys()),
    }

    print(f"{'old':<22}{old.path}  (library {old.name})")
    print(f"{'new':<22}{new.path}  (library {new.name})")
    print(f"{'units':<22}time {old.time_unit}, capacitance {old.cap_unit}")
    print(f"{'arcs compared':<22}{compared:>8}")
    for label, names in missing.items():
        print(f"{label:<22}{len(names):>8}")
    for label, names in missing.items():
        for name in names:
            print(f"  {label:<20}{name}")

    print(f"\n{'largest change':<18}{'change':>12}{'old':>12}{'new':>12}  where")
    rows = [(kind, largest.get(kind)) for kind in ("any", "delay", "transition", "constraint", "other")]
    rows += [(attr, pin_largest.get(attr)) for attr in PIN_ATTRS[1:]]
    for label, found in rows:
        if found:
            change, x, y, where = found
            print(f"{label:<18}{change:>12.5f}{x:>12.5f}{y:>12.5f}  {where}")
        elif label != "other":
            print(f"{label:<18}{'not set':>12}")
        if one_sided.get(label):
            print(f"{'':<54}  set in one file only on {one_sided[label]} pins")
    count, first = pin_largest.get("direction", (0, "-"))
    print(f"{'direction':<18}{count:>12}{'':>24}  pins changed, first {first}")

    failures = sum(len(names) for names in missing.values())
    if args.strict and failures:
        sys.exit(f"liberty_diff: --strict: {failures} arcs or pins are in one file only or not comparable")


if __name__ == "__main__":
    main()
