#!/usr/bin/env python3
import argparse
import re
import sys
import traceback
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

MILLI = Decimal("0.001")
SHAPE_STATEMENTS = {"LAYER", "RECT", "END"}


class Unusable(Exception):
    pass


def number(text, where):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise Unusable(f"{where}: '{text}' is not a number")
    if not value.is_finite():
        raise Unusable(f"{where}: '{text}' is not a number")
    return value


def microns(value):
    if value == value.quantize(MILLI):
        value = value.quantize(MILLI)
    return format(value, "f")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def rectangle(words, where):
    if words and words[0] == "MASK":
        words = words[2:]
    if len(words) != 5 or words[4] != ";":
        raise Unusable(f"{where}: RECT is not four numbers")
    x1, y1, x2, y2 = (number(word, where) for word in words[:4])
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_lef(path, wanted=None):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unusable(f"cannot read {path}: {error.strerror}")

    macros = {}
    macro = pin = None
    state = "outside"
    layer = None
    for line_number, raw in enumerate(text.splitlines(), 1):
        words = raw.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        where = f"{path}:{line_number}"
        key = words[0]

        if state == "properties":
            if words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                state = "outside"
        elif state == "outside":
            if key == "PROPERTYDEFINITIONS":
                state = "properties"
            elif key == "MACRO":
                if len(words) < 2:
                    raise Unusable(f"{where}: MACRO without a name")
                macro = words[1]
                if macro in macros:
                    raise Unusable(f"{where}: MACRO {macro} appears twice")
                macros[macro] = {}
                state = "macro"
        elif state == "macro":
            if key == "PIN":
                if len(words) < 2:
                    raise Unusable(f"{where}: PIN without a name")
                pin = words[1]
                if pin in macros[macro]:
                    raise Unusable(f"{where}: PIN {pin} appears twice in MACRO {macro}")
                macros[macro][pin] = {"direction": None, "shapes": Counter()}
                state = "pin"
            elif key == "OBS":
                state = "obs"
            elif key == "ORIGIN":
                if len(words) < 3 or any(number(word, where) != 0 for word in words[1:3]):
                    raise Unusable(f"{where}: MACRO {macro} has an ORIGIN other than 0 0")
            elif key == "END" and words[1:2] == [macro]:
                macro = None
                state = "outside"
        elif state == "obs":
            if words == ["END"]:
                state = "macro"
        elif state == "pin":
            entry = macros[macro][pin]
            if key == "DIRECTION":
                entry["direction"] = words[1] if len(words) > 1 else None
            elif key == "PORT":
                layer = None
                state = "port"
            elif key == "END":
                if words[1:2] != [pin]:
                    raise Unusable(f"{where}: END {' '.join(words[1:])} inside PIN {pin}")
                if entry["direction"] is None:
                    raise Unusable(f"{where}: PIN {pin} has no DIRECTION")
                if not entry["shapes"]:
                    raise Unusable(f"{where}: PIN {pin} has no shape")
                pin = None
                state = "macro"
        elif state == "port":
            if key not in SHAPE_STATEMENTS:
                raise Unusable(f"{where}: unparsed shape of PIN {pin} ({key})")
            if key == "END":
                state = "pin"
            elif key == "LAYER":
                if len(words) != 3 or words[2] != ";":
                    raise Unusable(f"{where}: unparsed LAYER statement of PIN {pin}")
                layer = words[1]
            else:
                if layer is None:
                    raise Unusable(f"{where}: RECT of PIN {pin} before any LAYER")
                macros[macro][pin]["shapes"][(layer, rectangle(words[1:], where))] += 1

    # truncated file
    if state == "pin" or state == "port":
        raise Unusable(f"{path} ends inside PIN {pin} of MACRO {macro}")
    if state in ("macro", "obs"):
        raise Unusable(f"{path} ends inside MACRO {macro}")
    if state == "properties":
        raise Unusable(f"{path} ends inside PROPERTYDEFINITIONS")

    if not macros:
        raise Unusable(f"{path} has no MACRO")
    if wanted is None:
        if len(macros) > 1:
            raise Unusable(f"{path} has {len(macros)} macros ({' '.join(macros)}), name one with --macro")
        wanted = next(iter(macros))
    if wanted not in macros:
        raise Unusable(f"{path} has no MACRO {wanted}")
    if not macros[wanted]:
        raise Unusable(f"MACRO {wanted} of {path} has no PIN")
    return wanted, macros[wanted]


def read_table(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unusable(f"cannot read {path}: {error.strerror}")

    pins = {}
    for line_number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path}:{line_number}"
        if len(words) != 7:
            raise Unusable(f"{where}: expected pin, direction, layer and four coordinates")
        name, direction, layer = words[:3]
        rect = rectangle(words[3:] + [";"], where)
        entry = pins.setdefault(name, {"direction": direction, "shapes": Counter()})
        if entry["direction"] != direction:
            raise Unusable(f"{where}: pin {name} has two directions")
        entry["shapes"][(layer, rect)] += 1
    if not pins:
        raise Unusable(f"{path} has no pins")
    return pins


def table_lines(pins):
    rows = []
    for name in sorted(pins, key=natural):
        entry = pins[name]
        for (layer, rect), count in sorted(entry["shapes"].items()):
            rows += [(name, entry["direction"], layer, *map(microns, rect))] * count
    widths = [max(len(row[column]) for row in rows) for column in range(7)]
    lines = []
    for row in rows:
        cells = [row[column].ljust(widths[column]) for column in range(3)]
        cells += [row[column].rjust(widths[column]) for column in range(3, 7)]
        lines.append(" ".join(cells).rstrip())
    return lines


def describe(shape):
    layer, rect = shape
    return f"{layer} ({' '.join(map(microns, rect))})"


def size(rect):
    return (rect[2] - rect[0], rect[3] - rect[1])


def centre(rect):
    return ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)


def distance(old, new):
    return abs(new[1][0] - old[1][0]) + abs(new[1][1] - old[1][1])


# Shapes that differ are paired first by layer and size, then by layer, then by
# rectangle and then nearest, so that a pin reports one change rather than a
# lost and a new shape.
PAIRINGS = (
    lambda old, new: old[0] == new[0] and size(old[1]) == size(new[1]),
    lambda old, new: old[0] == new[0],
    lambda old, new: old[1] == new[1],
    lambda old, new: True,
)


def pair_shapes(was, now):
    lost = sorted((was - now).elements())
    gained = sorted((now - was).elements())
    pairs = []
    for rule in PAIRINGS:
        for shape in list(lost):
            candidates = [other for other in gained if rule(shape, other)]
            if candidates:
                match = min(candidates, key=lambda other: distance(shape, other))
                pairs.append((shape, match))
                lost.remove(shape)
                gained.remove(match)
    return pairs, lost, gained


def compare(reference, actual):
    findings = []
    counts = Counter()
    equal = 0
    for name in sorted(set(reference) | set(actual), key=natural):
        if name not in actual:
            findings.append(f"{name}: missing, was {', '.join(map(describe, sorted(reference[name]['shapes'])))}")
            counts["missing"] += 1
            continue
        if name not in reference:
            findings.append(f"{name}: added, {', '.join(map(describe, sorted(actual[name]['shapes'])))}")
            counts["added"] += 1
            continue

        was, now = reference[name], actual[name]
        kinds = set()
        if was["direction"] != now["direction"]:
            findings.append(f"{name}: direction {now['direction']}, was {was['direction']}")
            kinds.add("direction")
        pairs, lost, gained = pair_shapes(was["shapes"], now["shapes"])
        for old, new in pairs:
            changes = []
            if centre(old[1]) != centre(new[1]):
                changes.append("moved")
            if size(old[1]) != size(new[1]):
                changes.append("resized")
            if old[0] != new[0]:
                changes.append("on another layer")
            kinds.update(changes)
            line = f"{name}: {', '.join(changes)}, {describe(new)}, was {describe(old)}"
            if "moved" in changes:
                (old_x, old_y), (new_x, new_y) = centre(old[1]), centre(new[1])
                line += f", centre by ({microns(new_x - old_x)}, {microns(new_y - old_y)}) um"
            findings.append(line)
        for shape in lost:
            kinds.add("with a shape missing")
            findings.append(f"{name}: shape missing, was {describe(shape)}")
        for shape in gained:
            kinds.add("with a shape added")
            findings.append(f"{name}: shape added, {describe(shape)}")
        counts.update(kinds)
        if not kinds:
            equal += 1
    return findings, counts, equal


def main():
    parser = argparse.ArgumentParser(description="Pin table of a LEF macro, or its comparison with a committed table.")
    modes = parser.add_subparsers(dest="mode", required=True)
    write = modes.add_parser("write", help="write the pin table of a LEF macro")
    write.add_argument("lef")
    write.add_argument("--output", required=True)
    write.add_argument("--source", help="source named on the first line (the LEF path if not given)")
    write.add_argument("--macro")
    check = modes.add_parser("compare", help="compare a LEF macro with a pin table")
    check.add_argument("table")
    check.add_argument("lef")
    check.add_argument("--macro")
    arguments = parser.parse_args()

    if arguments.mode == "write":
        try:
            macro, pins = read_lef(arguments.lef, arguments.macro)
        except Unusable as error:
            print(f"lef pins: FAIL ({error})")
            return 1
        lines = table_lines(pins)
        source = arguments.source or arguments.lef
        text = f"# generated by scripts/lef_pins.py from {source}, do not edit\n"
        text += "# pin, direction, layer, rectangle (um) of MACRO " + macro + "\n"
        text += "\n".join(lines) + "\n"
        output = Path(arguments.output)
        partial = output.with_name(output.name + ".partial")
        try:
            partial.write_text(text)
            partial.replace(output)
        except OSError as error:
            print(f"lef pins: FAIL (cannot write {output}: {error.strerror})")
            return 1
        print(f"lef pins: wrote {len(pins)} pins ({len(lines)} shapes) of MACRO {macro} to {output}")
        return 0

    try:
        reference = read_table(arguments.table)
        macro, actual = read_lef(arguments.lef, arguments.macro)
    except Unusable as error:
        print(f"lef pins: FAIL ({error})")
        return 1
    findings, counts, equal = compare(reference, actual)
    for line in findings:
        print(line)
    total = len(set(reference) | set(actual))
    if findings:
        kinds = ", ".join(f"{counts[kind]} {kind}" for kind in sorted(counts))
        print(f"lef pins: FAIL ({kinds}, {equal} of {total} pins equal)")
        return 1
    print(f"lef pins: PASS ({equal} pins equal)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        traceback.print_exc()
        print(f"lef pins: FAIL (crashed: {error!r})")
        sys.exit(1)
