#!/usr/bin/env python3
"""Map of the spare groups on a final layout, as a PNG.

Run with the Python that has the klayout module ($PYTHON_EXE). Macros are grey,
standard cells of the logic are dim dots, every spare group is a red square
with a circle of the reach that the specification asks (150 um).
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent / "measure"))
from utilization import Unreadable, lef_paths, read_lef  # noqa: E402


def placed_components(path):
    units = None
    die = None
    found = []
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(word) for word in line.split() if word.lstrip("-").isdigit()]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    found.append((name, master, float(x), float(y), orient))
    if units is None or die is None or not found:
        raise Unreadable(f"{path}: no units, die area or placed components")
    return units, die, found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--reach", type=float, default=150.0, help="um")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    try:
        units, die, components = placed_components(args.def_file)
        masters = read_lef(lef_paths({master for _, master, *_ in components}))
    except (Unreadable, OSError, ValueError) as error:
        print(f"spare picture: {error}", file=sys.stderr)
        return 2

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("spares")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(["die", "macro", "logic", "reach", "spare"])}
    top.shapes(layers["die"]).insert(db.Box(*[int(value) for value in die]))

    groups = {}
    for name, master, x, y, _ in components:
        view = masters.get(master)
        if view is None or view["size"] is None:
            print(f"spare picture: no size for {master}", file=sys.stderr)
            return 2
        width, height = (int(size * units) for size in view["size"])
        box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
        if view["class"].startswith("BLOCK"):
            top.shapes(layers["macro"]).insert(box)
        elif name.startswith("spare_"):
            group = name.rsplit("_", 2)[0]
            groups[group] = groups.get(group, db.Box()) + box
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            top.shapes(layers["logic"]).insert(box)

    mark = int(12 * units)
    reach = int(args.reach * units)
    for box in groups.values():
        centre = box.center()
        top.shapes(layers["spare"]).insert(db.Box(centre.x - mark, centre.y - mark, centre.x + mark, centre.y + mark))
        top.shapes(layers["reach"]).insert(db.Polygon.ellipse(db.Box(centre.x - reach, centre.y - reach,
                                                                     centre.x + reach, centre.y + reach), 64))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    styles = {"die": ("#000000", 1, False), "macro": ("#9a9a9a", 0, True), "logic": ("#b8c8e8", 0, True),
              "reach": ("#e06060", 1, False), "spare": ("#d00000", 0, True)}
    for name in ["die", "macro", "logic", "reach", "spare"]:
        colour, frame, filled = styles[name]
        node = lay.LayerPropertiesNode()
        node.source = f"{list(layers).index(name)}/0@1"
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 0 if filled else 1
        node.width = frame
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.png, args.width, height)
    print(f"spare picture: {len(groups)} groups, {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
