#!/usr/bin/env python3
"""Map of the clock gates and the registers behind each on a final layout, as a PNG.

Run with the Python that has the klayout module ($PYTHON_EXE). Macros are grey,
registers on the free clock light grey, the registers of each gate's branch
one colour, and each gate a black square in that colour's group. A second
output lists each gate with its register count and the spread of its bank.
"""

import argparse
import colorsys
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent / "measure"))
from power_breakdown import CLOCK_GATES, FLOP_PREFIX, clock_branches, read_netlist  # noqa: E402
from spare_picture import placed_components  # noqa: E402
from utilization import Unreadable, lef_paths, read_lef  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("netlist")
    parser.add_argument("png")
    parser.add_argument("--table", help="gate, registers, bank box in um")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    try:
        units, die, components = placed_components(args.def_file)
        masters = read_lef(lef_paths({master for _, master, *_ in components}))
    except (Unreadable, OSError, ValueError) as error:
        print(f"gate picture: {error}", file=sys.stderr)
        return 2
    insts = read_netlist(args.netlist)
    branch = clock_branches(insts)
    gates = sorted(name for name, (cell, _) in insts.items() if cell in CLOCK_GATES)
    if not gates:
        print("gate picture: no clock gate in the netlist", file=sys.stderr)
        return 2

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("gates")
    die_layer = layout.layer(0, 0)
    macro_layer = layout.layer(1, 0)
    free_layer = layout.layer(2, 0)
    gate_layer = layout.layer(3, 0)
    bank_layers = {gate: layout.layer(10 + index, 0) for index, gate in enumerate(gates)}
    top.shapes(die_layer).insert(db.Box(*[int(value) for value in die]))

    banks = {gate: [0, db.Box()] for gate in gates}
    placed = {}
    for name, master, x, y, _ in components:
        view = masters.get(master)
        if view is None or view["size"] is None:
            print(f"gate picture: no size for {master}", file=sys.stderr)
            return 2
        width, height = (int(size * units) for size in view["size"])
        box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
        # the DEF escapes the brackets of generate blocks, the netlist does not
        key = name.replace("\\", "")
        placed[key] = box
        if view["class"].startswith("BLOCK"):
            top.shapes(macro_layer).insert(box)
        elif master.startswith(FLOP_PREFIX):
            owner = branch.get(key)
            if owner is None:
                print(f"gate picture: register {key} is on no clock branch", file=sys.stderr)
                return 2
            if owner == "clk":
                top.shapes(free_layer).insert(box)
            else:
                top.shapes(bank_layers[owner]).insert(box)
                banks[owner][0] += 1
                banks[owner][1] += box

    mark = int(6 * units)
    for gate in gates:
        if gate not in placed:
            print(f"gate picture: clock gate {gate} is not placed", file=sys.stderr)
            return 2
        centre = placed[gate].center()
        top.shapes(gate_layer).insert(db.Box(centre.x - mark, centre.y - mark, centre.x + mark, centre.y + mark))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")

    def add(layer_index, colour, frame, filled):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer_index).layer}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if filled else 1
        node.width = frame
        view.insert_layer(view.end_layers(), node)

    add(die_layer, 0x000000, 1, False)
    add(macro_layer, 0x9a9a9a, 0, True)
    add(free_layer, 0xd8d8d8, 0, True)
    for index, gate in enumerate(gates):
        red, green, blue = colorsys.hsv_to_rgb((index * 0.618) % 1.0, 0.85, 0.85)
        add(bank_layers[gate], (int(red * 255) << 16) | (int(green * 255) << 8) | int(blue * 255), 0, True)
    add(gate_layer, 0x000000, 0, True)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.png, args.width, height)

    if args.table:
        with open(args.table, "w") as handle:
            handle.write("# gate\tregisters\tbank_width_um\tbank_height_um\tgate_x_um\tgate_y_um\n")
            for gate in gates:
                count, box = banks[gate]
                centre = placed[gate].center()
                handle.write(f"{gate}\t{count}\t{box.width() / units:.1f}\t{box.height() / units:.1f}\t"
                             f"{centre.x / units:.1f}\t{centre.y / units:.1f}\n")
    free = sum(1 for name, owner in branch.items() if owner == "clk" and insts[name][0].startswith(FLOP_PREFIX))
    print(f"gate picture: {len(gates)} gates, {sum(count for count, _ in banks.values())} gated registers, "
          f"{free} on the free clock, {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
