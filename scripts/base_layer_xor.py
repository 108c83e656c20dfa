#!/usr/bin/env python3
"""XOR of two GDS files on every front-end layer of the kit, and the placed cells of their top cells.

Run with the Python that has the klayout module ($PYTHON_EXE). Exits with 1 on a
difference and with 2 when a file cannot be read or compared.
"""

import argparse
import hashlib
import os
import sys
from collections import Counter

try:
    import klayout.db as db
except ImportError as error:
    print(f"base_layer_xor: cannot compare: {error}; run with $PYTHON_EXE", file=sys.stderr)
    sys.exit(2)

# layers made before Metal1, with their numbers in the kit's layer table
FRONT_END = [
    ("NWell", 31), ("PWell", 46), ("nBuLay", 32), ("nBuLayCut", 131), ("DeepCo", 35),
    ("ThickGateOx", 44), ("Activ", 1), ("GatPoly", 5), ("pSD", 14), ("nSD", 7),
    ("NLDB", 15), ("PLDB", 45), ("ExtBlock", 111), ("SalBlock", 28),
    ("BiWind", 3), ("BasPoly", 13), ("EmWind", 33), ("EmWiHV", 156), ("EmPoly", 55),
    ("Cont", 6),
]

# markers from which the kit's rule decks derive front-end devices and fill
MARKERS = [
    ("DigiBnd", 16), ("DigiSub", 60), ("SRAM", 25), ("TRANS", 26), ("RES", 24),
    ("PolyRes", 128), ("Substrate", 40), ("Recog", 99),
]

# Every CMOS cell draws these. Absent from both files, the files hold no drawn
# cells (abstracts only, or another layer map), and equality would prove nothing.
REQUIRED = {"NWell", "Activ", "GatPoly", "pSD", "Cont"}

PURPOSES = {
    0: "drawing", 1: "label", 2: "pin", 3: "net", 4: "boundary", 10: "drawing0", 19: "lvs",
    20: "mask", 21: "block", 22: "filler", 23: "nofill", 25: "text", 26: "OPC", 27: "iOPC",
    28: "noqrc", 30: "esd", 31: "diode", 32: "tsv", 33: "iprobe", 34: "diffprb",
    35: "pillar", 36: "sbump", 37: "otp", 38: "pdiode", 39: "mom", 100: "pcm",
}


class Unreadable(Exception):
    pass


class Report:
    def __init__(self, path):
        self.path = path
        self.lines = []

    def line(self, text=""):
        print(text, flush=True)
        self.lines.append(text)

    def close(self, status):
        if self.path:
            with open(self.path, "w") as handle:
                handle.write("\n".join(self.lines) + "\n")
        return status


def stamp(path):
    status = os.stat(path)
    return status.st_ino, status.st_size, status.st_mtime_ns


def read_gds(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no GDS at {path}")
    before = stamp(path)
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {str(error).splitlines()[0]}") from None
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top cells, one expected")
    return layout, tops[0], digest.hexdigest(), before


def purpose_name(name, datatype):
    return f"{name}.{PURPOSES.get(datatype, datatype)}"


def placements(top, base_cells):
    base, wiring = Counter(), Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if name not in base_cells:
            wiring[name] += instance.size()
        elif instance.is_regular_array():
            for column in range(instance.na):
                for row in range(instance.nb):
                    shift = db.DCplxTrans(instance.da * column + instance.db * row)
                    base[(name, str(shift * instance.dcplx_trans))] += 1
        else:
            base[(name, str(instance.dcplx_trans))] += 1
    return base, wiring


def compare(args, report):
    try:
        first, first_top, first_digest, first_stamp = read_gds(args.first)
        second, second_top, second_digest, second_stamp = read_gds(args.second)
    except (Unreadable, OSError) as error:
        report.line(f"base_layer_xor: cannot compare: {error}")
        return report.close(2)
    report.line(f"a  {args.first}  top {first_top.name}  sha256 {first_digest[:16]}")
    report.line(f"b  {args.second}  top {second_top.name}  sha256 {second_digest[:16]}")
    if abs(first.dbu - second.dbu) > 1e-12:
        report.line(f"base_layer_xor: cannot compare: database units {first.dbu} and {second.dbu}")
        return report.close(2)
    differences = []
    if first_top.name != second_top.name:
        differences.append(f"top cell {first_top.name} against {second_top.name}")

    # layers and datatypes present in either file
    listed = FRONT_END + MARKERS
    numbers = {number for _, number in listed}
    found = {}
    others = set()
    for layout in (first, second):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer in numbers:
                found.setdefault(info.layer, set()).add(info.datatype)
            else:
                others.add((info.layer, info.datatype))

    # The deep mode keeps both hierarchies and XORs cell by cell, flattening
    # only where a shape of one file reaches into a cell of the other.
    store = db.DeepShapeStore()
    store.threads = args.threads
    report.line()
    report.line(f"{'layer':22} {'gds':>7} {'shapes a':>12} {'shapes b':>12} {'xor':>9}")
    missing = []
    seen = set()
    compared = 0
    front_end = {layout: [] for layout in (first, second)}
    for name, number in listed:
        for datatype in sorted(found.get(number, ())):
            regions = []
            for layout, top in ((first, first_top), (second, second_top)):
                index = layout.layer(number, datatype)
                front_end[layout].append(index)
                regions.append(db.Region(top.begin_shapes_rec(index), store))
            shapes = [region.count() for region in regions]
            if not any(shapes):
                continue
            xor = (regions[0] ^ regions[1]).count()
            compared += 1
            seen.add(name)
            report.line(f"{purpose_name(name, datatype):22} {f'{number}/{datatype}':>7} "
                        f"{shapes[0]:12d} {shapes[1]:12d} {xor:9d}")
            if xor:
                differences.append(f"{purpose_name(name, datatype)} {number}/{datatype} xor {xor}")
        if name not in seen:
            report.line(f"{name:22} {number:>7} {'no shape in either file':>35}")
            if name in REQUIRED:
                missing.append(f"{name} {number}")

    # placements of the cells that draw front-end layers; vias and other
    # wiring cells are metal and may change
    base_cells = set()
    for layout in (first, second):
        for cell in layout.each_cell():
            if any(not cell.bbox_per_layer(index).empty() for index in front_end[layout]):
                base_cells.add(cell.name)
    first_base, first_wiring = placements(first_top, base_cells)
    second_base, second_wiring = placements(second_top, base_cells)
    only_first = first_base - second_base
    only_second = second_base - first_base
    report.line()
    report.line(f"instances  {sum(first_base.values()) + sum(first_wiring.values())} in a, "
                f"{sum(second_base.values()) + sum(second_wiring.values())} in b")
    report.line(f"  front-end cells  {sum(first_base.values())} in a, {sum(second_base.values())} in b, "
                f"{sum(only_first.values())} only in a, {sum(only_second.values())} only in b")
    report.line(f"  wiring cells     {sum(first_wiring.values())} in a, {sum(second_wiring.values())} in b, "
                f"not compared")
    for side, extra in (("a", only_first), ("b", only_second)):
        for (name, trans), _ in sorted(extra.items())[:args.show]:
            report.line(f"  only in {side}: {name} {trans}")
        if len(extra) > args.show:
            report.line(f"  only in {side}: {len(extra) - args.show} more")
    if only_first or only_second:
        differences.append(f"{sum(only_first.values())} placements only in a, {sum(only_second.values())} only in b")
    report.line("not compared: " + " ".join(f"{layer}/{datatype}" for layer, datatype in sorted(others)))

    try:
        changed = [path for path, seen in ((args.first, first_stamp), (args.second, second_stamp))
                   if stamp(path) != seen]
    except OSError as error:
        changed = [str(error)]
    if changed:
        report.line(f"base_layer_xor: cannot compare: {', '.join(changed)} changed while being compared; run again")
        return report.close(2)
    if missing:
        report.line(f"base_layer_xor: cannot compare: no shape on {', '.join(missing)} in either file")
        return report.close(2)
    if differences:
        for difference in differences:
            report.line(f"FAIL {difference}")
        report.line(f"base_layer_xor: FAIL {len(differences)} difference{'' if len(differences) == 1 else 's'}")
        return report.close(1)
    report.line(f"base_layer_xor: PASS {compared} front-end layers equal, {len(listed) - len(seen)} of the "
                f"{len(listed)} listed drawn in neither file, {sum(first_base.values())} placements equal")
    return report.close(0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", help="GDS before the change, such as build/final/trammel_srch.gds")
    parser.add_argument("second", help="GDS after the change")
    parser.add_argument("--threads", type=int, default=4, help="threads of the hierarchical XOR")
    parser.add_argument("--report", help="file for the same lines as printed")
    parser.add_argument("--show", type=int, default=10, help="differing placements printed")
    args = parser.parse_args()
    report = Report(args.report)
    if args.threads < 1:
        report.line(f"base_layer_xor: cannot compare: --threads {args.threads}")
        return report.close(2)

    try:
        return compare(args, report)
    except (RuntimeError, MemoryError) as error:
        report.line(f"base_layer_xor: cannot compare: {str(error).splitlines()[0]}")
        return report.close(2)


if __name__ == "__main__":
    sys.exit(main())
