"""Stream a routed DEF to GDS, with the drawn layout of every cell and macro."""

import os
import sys
from pathlib import Path

import klayout.db as db

SRAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist",
         "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]


def main():
    def_file, gds_file = sys.argv[1:3]
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"

    # The technology names its LEF files relative to the DEF's folder, so
    # they are given here with full paths. The LEF views are those the layout
    # was made with.
    lefs = [platform / "lef" / "sg13g2_tech.lef", platform / "lef" / "sg13g2_stdcell.lef"]
    for sram in SRAMS:
        view = platform / "lef" / f"{sram}.lef"
        lefs.append(view if view.exists() else kit / "sg13g2_sram" / "lef" / f"{sram}.lef")
    technology = db.Technology()
    technology.load(str(platform / "sg13g2.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.map_file = str(platform / "sg13g2.map")
    options.lefdef_config.lef_files = [str(path) for path in lefs]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # abstracts out, drawn cells in
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    layout.read(str(kit / "sg13g2_stdcell" / "gds" / "sg13g2_stdcell.gds"))
    for sram in SRAMS:
        layout.read(str(kit / "sg13g2_sram" / "gds" / f"{sram}.gds"))

    # The SRAMs hold a few empty cells of their own, so only the cells that
    # the DEF places are looked at.
    used = {layout.cell(index).name for index in top.each_child_cell()}
    empty = sorted(name for name in used if layout.cell(name).is_empty() and not name.startswith("VIA"))
    if empty:
        sys.exit(f"no drawn layout for {len(empty)} cells, such as {', '.join(empty[:5])}")

    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(top.name).copy_tree(top)
    streamed.write(gds_file)
    print(f"{gds_file}: {top.name} with {len(used)} cells below it")


if __name__ == "__main__":
    main()
