#!/usr/bin/env python3
"""Picture of a metal-only change, as a PNG: the nets that differ between two DEFs, routed, over the spares.

Run with the Python that has the klayout module ($PYTHON_EXE). Exits with 1 when
no net differs and with 2 when an input cannot be read.
"""

import argparse
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent / "measure"))
from spare_picture import placed_components  # noqa: E402
from spares import SPARE, read_uses  # noqa: E402
from utilization import Unreadable, lef_paths, read_lef  # noqa: E402

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROTATED = {"E", "W", "FE", "FW"}
METALS = {"Metal1": ("#8c5a3c", "brown"), "Metal2": ("#1f5fd0", "blue"), "Metal3": ("#1a9a2a", "green"),
          "Metal4": ("#f08c00", "orange"), "Metal5": ("#b000b0", "magenta"),
          "TopMetal1": ("#00a0b0", "cyan"), "TopMetal2": ("#707000", "olive")}
PLAIN = {"logic": ("#dde3ee", "pale blue"), "macro": ("#a8a8a8", "grey"), "group": ("#7a0000", "dark red outline"),
         "used": ("#ff1a1a", "red"), "via": ("#000000", "black squares")}
CHARACTER = (7, 11)


def read_tech(path):
    widths, vias = {}, set()
    block = name = None
    routing = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0].upper()
        if block is None:
            if keyword in ("LAYER", "VIA") and len(words) >= 2:
                block, name, routing = keyword, words[1], False
                if keyword == "VIA":
                    vias.add(name)
            elif keyword == "PROPERTYDEFINITIONS":
                block, name = keyword, keyword
        elif keyword == "END" and words[1:2] == [name]:
            block = None
        elif block == "LAYER" and keyword == "TYPE":
            routing = words[1:2] == ["ROUTING"]
        elif block == "LAYER" and keyword == "WIDTH" and len(words) == 2 and routing:
            widths.setdefault(name, float(words[1]))
    if not widths:
        raise Unreadable(f"{path}: no routing layer with a width")
    return widths, vias


def net_record(words, path, number):
    if len(words) < 3 or words[0] != "-":
        raise Unreadable(f"{path}:{number}: unparsed net statement '{' '.join(words[:8])}'")
    connections = set()
    index = 2
    while words[index] == "(":
        close = words.index(")", index) if ")" in words[index:index + 6] else -1
        if close - index < 3:
            raise Unreadable(f"{path}:{number}: unparsed connection on net {words[1]}")
        connections.add((words[index + 1], words[index + 2]))
        index = close + 1

    groups = []
    for word in words[index:-1]:
        if word == "+":
            groups.append([])
        elif not groups:
            raise Unreadable(f"{path}:{number}: unparsed word '{word}' on net {words[1]}")
        else:
            groups[-1].append(word)
    routing = " ".join(word for group in groups if group[:1] and group[0] in WIRING for word in group)
    rule = next((group[1] for group in groups if group[:1] == ["NONDEFAULTRULE"] and len(group) > 1), None)
    return words[1], (frozenset(connections), routing, rule)


def read_nets(path):
    units = None
    vias = set()
    rules = {}
    nets = {}
    declared = None
    section = None
    statement, start = [], 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section == "NETS":
                if words[:2] == ["END", "NETS"]:
                    if statement:
                        raise Unreadable(f"{path}:{start}: net statement without its ';'")
                    section = "done"
                    break
                if not statement:
                    start = number
                statement += words
                if statement[-1] == ";":
                    name, record = net_record(statement, path, start)
                    if name in nets:
                        raise Unreadable(f"{path}:{start}: net {name} a second time")
                    nets[name] = record
                    statement = []
            elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] in ("VIAS", "NONDEFAULTRULES", "NETS") and len(words) >= 2:
                section = words[0]
                declared = int(words[1]) if words[0] == "NETS" else declared
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "VIAS" and words[0] == "-":
                vias.add(words[1])
            elif section == "NONDEFAULTRULES" and words[0] == "-":
                rule = rules.setdefault(words[1], {})
            elif section == "NONDEFAULTRULES" and words[:2] == ["+", "LAYER"] and "WIDTH" in words:
                rule[words[2]] = float(words[words.index("WIDTH") + 1])
    if units is None:
        raise Unreadable(f"{path}: no UNITS")
    if section != "done":
        raise Unreadable(f"{path}: no complete NETS section")
    if declared != len(nets):
        raise Unreadable(f"{path}: NETS declares {declared}, read {len(nets)}")
    return units, nets, rules, vias


def route_shapes(name, record, widths, rules, vias, units):
    """Wires as (layer, width, points), vias as (point, via) and patches as (layer, box), in DEF units."""
    words = record[1].split()
    rule = rules.get(record[2], {})
    wires, cuts, patches = [], [], []
    layer = last = None
    after_via = False
    index = 0

    def fail(text):
        raise Unreadable(f"net {name}: {text} at '{' '.join(words[max(index - 4, 0):index + 4])}'")

    while index < len(words):
        word = words[index]
        if word in WIRING or word == "NEW":
            layer = words[index + 1] if index + 1 < len(words) else None
            if layer not in widths:
                fail(f"no width for routing layer {layer}")
            width = int(round(rule.get(layer, widths[layer] * units)))
            wires.append((layer, width, []))
            last, after_via = None, False
            index += 2
            if index < len(words) and words[index] == "TAPER":
                index += 1
            elif index < len(words) and words[index] in ("TAPERRULE", "STYLE"):
                index += 2
        elif layer is None:
            fail("routing before a layer")
        elif word == "(":
            values = words[index + 1:index + 4]
            if ")" not in values or values.index(")") not in (2, 3) or after_via:
                fail("unparsed point")
            x, y = values[:2]
            if "*" in (x, y) and last is None:
                fail("'*' with no point before it")
            last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            wires[-1][2].append(last)
            index += 2 + values.index(")")
        elif word == "RECT":
            values = words[index + 1:index + 7]
            if last is None or len(values) != 6 or values[0] != "(" or values[5] != ")":
                fail("unparsed patch")
            left, bottom, right, top = (int(value) for value in values[1:5])
            patches.append((layer, db.Box(last[0] + left, last[1] + bottom, last[0] + right, last[1] + top)))
            index += 7
        elif word in vias:
            if last is None:
                fail(f"via {word} with no point")
            cuts.append((last, word))
            after_via = True
            index += 2 if index + 1 < len(words) and words[index + 1] in ORIENTS else 1
        else:
            fail(f"unparsed word '{word}'")
    return wires, cuts, patches


def pale(colour):
    red, green, blue = (int(colour[index:index + 2], 16) for index in (1, 3, 5))
    return "#" + "".join(f"{round(255 - 0.35 * (255 - value)):02x}" for value in (red, green, blue))


def layer_node(source, colour, filled, frame):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0 if filled else 1
    node.width = frame
    return node


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before_def")
    parser.add_argument("after_def")
    parser.add_argument("png")
    parser.add_argument("--uses", required=True, help="used spares, instance<TAB>function")
    parser.add_argument("--margin", type=float, default=60.0, help="um around the changed nets")
    parser.add_argument("--width", type=int, default=1600, help="px")
    args = parser.parse_args()

    # inputs
    try:
        for path in (args.before_def, args.after_def, args.uses):
            if not Path(path).is_file():
                raise Unreadable(f"no file at {path}")
        units, before, _, _ = read_nets(args.before_def)
        after_units, after, rules, def_vias = read_nets(args.after_def)
        if after_units != units:
            raise Unreadable(f"DEF units differ: {units:g} before, {after_units:g} after")
        widths, lef_vias = read_tech(lef_paths(set())[0].with_name("sg13g2_tech.lef"))
        uses = read_uses(args.uses)
        _, die, components = placed_components(args.after_def)
        masters = read_lef(lef_paths({master for _, master, *_ in components}))
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"change picture: {error}", file=sys.stderr)
        return 2

    # changed nets
    changed = sorted(name for name in before.keys() | after.keys()
                     if name not in before or name not in after or before[name][:2] != after[name][:2])
    added = sum(name not in before for name in changed)
    removed = sum(name not in after for name in changed)
    rerouted = {name for name in changed if name in before and name in after and before[name][0] == after[name][0]}
    print(f"change picture: {len(changed)} {'net differs' if len(changed) == 1 else 'nets differ'}: "
          f"{len(changed) - added - removed - len(rerouted)} "
          f"with other connections, {added} only after, {removed} only before, "
          f"{len(rerouted)} with the same connections routed again")
    if not changed:
        return 1

    # routing of the changed nets, from the after-DEF
    wires, cuts, patches = {True: [], False: []}, {True: [], False: []}, {True: [], False: []}
    touched = set()
    try:
        for name in changed:
            if name in after:
                shapes = route_shapes(name, after[name], widths, rules, def_vias | lef_vias, units)
                wires[name in rerouted] += shapes[0]
                cuts[name in rerouted] += shapes[1]
                patches[name in rerouted] += shapes[2]
                touched |= {instance for instance, _ in after[name][0]}
    except Unreadable as error:
        print(f"change picture: {args.after_def}: {error}", file=sys.stderr)
        return 2

    lengths = {True: Counter(), False: Counter()}
    for again, pieces in wires.items():
        for layer, _, points in pieces:
            lengths[again][layer] += sum(abs(b[0] - a[0]) + abs(b[1] - a[1])
                                         for a, b in zip(points, points[1:])) / units
    total = lengths[False] + lengths[True]
    drawn = set(total) | {layer for pieces in patches.values() for layer, _ in pieces}
    order = [layer for layer in METALS if layer in drawn] + sorted(drawn - set(METALS))
    for title, figures in [("wire by layer", total), ("  new connections", lengths[False]),
                           ("  routed again", lengths[True])]:
        print(f"{title:<20}" + ", ".join(f"{layer} {figures[layer]:.1f} um" for layer in order)
              + f", total {sum(figures.values()):.1f} um")
    print(f"{'vias':<20}{len(cuts[False]) + len(cuts[True])} ({len(cuts[False])} on new connections)")

    # used spares
    placed = {name: (x, y) for name, _, x, y, _ in components}
    missing = sorted(set(uses) - set(placed))
    if missing:
        print(f"change picture: {args.uses}: {len(missing)} used spares are not in {args.after_def}, "
              f"first {missing[0]}", file=sys.stderr)
        return 2
    print(f"{'used spares':<20}{len(uses)} ({len(set(uses) & touched)} on a changed net)")

    # view around the changed nets
    extent = db.Box()
    for again in (False, True):
        for _, _, points in wires[again]:
            for x, y in points:
                extent += db.Point(x, y)
        for (x, y), _ in cuts[again]:
            extent += db.Point(x, y)
        for _, box in patches[again]:
            extent += box
    if extent.empty():
        for name in uses:
            extent += db.Point(*(int(value) for value in placed[name]))
    if extent.empty():
        print("change picture: the changed nets have no routing and no spare is used", file=sys.stderr)
        return 2
    frame = extent.enlarged(int(args.margin * units), int(args.margin * units))
    pixel = frame.width() / args.width
    height = max(1, round(args.width * frame.height() / frame.width()))

    # shapes, listed from the bottom of the drawing to the top
    names = (["die", "logic", "macro"] + [f"{layer} again" for layer in order] + ["via again"]
             + order + ["via", "used", "group", "label", "key", "key text"])
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("change")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(names)}
    top.shapes(layers["die"]).insert(db.Box(*[int(value) for value in die]))

    groups = {}
    labelled = 0
    least = int(3 * pixel)
    for name, master, x, y, orient in components:
        cell = masters.get(master)
        if cell is None or cell["size"] is None:
            print(f"change picture: no size for {master}", file=sys.stderr)
            return 2
        width, depth = (int(round(size * units)) for size in cell["size"])
        if orient in ROTATED:
            width, depth = depth, width
        box = db.Box(int(x), int(y), int(x) + width, int(y) + depth)
        spare = SPARE.match(name)
        if spare:
            groups[spare[1]] = groups.get(spare[1], db.Box()) + box
        if not box.overlaps(frame) or master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        if cell["class"].startswith("BLOCK"):
            top.shapes(layers["macro"]).insert(box)
        elif name in uses:
            # grown to 3 px, since a used inverter is under 2 px wide in the overview
            grown = box.enlarged(max(0, (least - box.width()) // 2), max(0, (least - box.height()) // 2))
            top.shapes(layers["used"]).insert(grown)
            kind = spare[2]
            if box.width() >= len(kind) * CHARACTER[0] * pixel and box.height() >= (CHARACTER[1] - 2) * pixel:
                text = db.Text(kind, db.Trans(box.center() - db.Point()))
                text.halign, text.valign = db.HAlign.HAlignCenter, db.VAlign.VAlignCenter
                top.shapes(layers["label"]).insert(text)
                labelled += 1
        else:
            top.shapes(layers["logic"]).insert(box)
    for box in groups.values():
        top.shapes(layers["group"]).insert(box)

    # a wire stays at least 2 px wide and a via is a 3 px square, so both survive the scaling
    half = int(1.5 * pixel)
    for again, suffix in [(True, " again"), (False, "")]:
        for layer, width, points in wires[again]:
            if len(points) > 1:
                shown = max(width, int(2 * pixel))
                path = db.Path([db.Point(x, y) for x, y in points], shown, shown // 2, shown // 2)
                top.shapes(layers[layer + suffix]).insert(path)
        for layer, box in patches[again]:
            top.shapes(layers[layer + suffix]).insert(box)
        for (x, y), _ in cuts[again]:
            top.shapes(layers["via" + suffix]).insert(db.Box(x - half, y - half, x + half, y + half))

    # colours
    styles = {"die": ("#000000", 1, False), "logic": (PLAIN["logic"][0], 0, True),
              "macro": (PLAIN["macro"][0], 0, True), "group": (PLAIN["group"][0], 2, False),
              "used": (PLAIN["used"][0], 0, True), "label": ("#000000", 1, False),
              "via": (PLAIN["via"][0], 0, True), "via again": (pale(PLAIN["via"][0]), 0, True),
              "key": ("#ffffff", 0, True), "key text": ("#000000", 1, False)}
    for layer in order:
        colour = METALS.get(layer, ("#404040",))[0]
        styles[layer] = (colour, 0, True)
        styles[f"{layer} again"] = (pale(colour), 0, True)

    # key in the top left corner
    key = [(layer, styles[layer][0]) for layer in order]
    key += [("via", PLAIN["via"][0])] + ([("routed again", pale(METALS["Metal3"][0]))] if rerouted else [])
    key += [("used spare", PLAIN["used"][0]), ("spare group", PLAIN["group"][0]),
            ("macro", PLAIN["macro"][0]), ("standard cell", PLAIN["logic"][0])]
    step = int(16 * pixel)
    left = frame.left + step // 2
    upper = frame.top - step // 2
    top.shapes(layers["key"]).insert(db.Box(left, upper - step * len(key) - step // 2, left + int(130 * pixel), upper))
    for row, (label, colour) in enumerate(key):
        y = upper - step * (row + 1)
        swatch = layout.layer(100 + row, 0)
        top.shapes(swatch).insert(db.Box(left + int(6 * pixel), y - int(5 * pixel),
                                         left + int(24 * pixel), y + int(5 * pixel)))
        text = db.Text(label, db.Trans(db.Vector(left + int(32 * pixel), y)))
        text.valign = db.VAlign.VAlignCenter
        top.shapes(layers["key text"]).insert(text)

    # drawing
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    for index, name in enumerate(names):
        colour, outline, filled = styles[name]
        view.insert_layer(view.end_layers(), layer_node(f"{index}/0@1", colour, filled, outline))
        if name == "key":
            for row, (_, colour) in enumerate(key):
                view.insert_layer(view.end_layers(), layer_node(f"{100 + row}/0@1", colour, True, 1))
    view.max_hier()
    view.zoom_box(db.DBox(frame.left / units, frame.bottom / units, frame.right / units, frame.top / units))
    view.save_image(args.png, args.width, height)

    words = [f"{layer} {METALS.get(layer, ('', 'dark grey'))[1]}" for layer in order]
    words += [f"{name} {PLAIN[part][1]}" for part, name in [("via", "vias"), ("used", "used spares"),
                                                            ("group", "spare groups"), ("macro", "macros"),
                                                            ("logic", "standard cells")]]
    print(f"{'colours':<20}" + ", ".join(words) + "; nets routed again in the pale shade of their layer")
    print(f"{'picture':<20}{args.png}, {args.width} x {height} px, {frame.width() / units:.0f} x "
          f"{frame.height() / units:.0f} um at {pixel / units:.2f} um/px, "
          f"kind written on {labelled} of {len(uses)} used spares")
    return 0


if __name__ == "__main__":
    sys.exit(main())
