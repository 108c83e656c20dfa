#!/usr/bin/env python3
"""Utilization of a trammel_srch DEF and the outline that its cell area gives.

Exits with 1 when a figure is outside its limit and with 2 when the layout
or the LEFs cannot be read.
"""

import argparse
import math
import os
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def lef_paths(masters):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    paths = []
    for name in ["sg13g2_stdcell"] + sorted(m for m in masters if not m.startswith("sg13g2_")):
        folder = "sg13g2_stdcell" if name == "sg13g2_stdcell" else "sg13g2_sram"
        for path in (platform / f"{name}.lef", kit / folder / "lef" / f"{name}.lef"):
            if path.is_file():
                paths.append(path)
                break
        else:
            raise Unreadable(f"no LEF for {name} in {platform} or {kit / folder / 'lef'}")
    return paths


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in path.read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                name = words[1]
                masters[name] = {"class": "", "size": None}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:])
            elif name and words[0] == "SIZE" and len(words) >= 4:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    return masters


def read_def(path):
    units = None
    die = None
    rows = []
    components = []
    declared = None
    section = None
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section == "COMPONENTS":
                if words[:2] == ["END", "COMPONENTS"]:
                    section = "done"
                    continue
                statement += words
                if statement[-1] != ";":
                    continue
                if statement[0] != "-" or len(statement) < 3:
                    raise Unreadable(f"{path}:{number}: unparsed component {' '.join(statement)}")
                components.append((statement[1], statement[2]))
                statement = []
            elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    raise Unreadable(f"{path}:{number}: die area is not a rectangle")
                die = numbers
            elif words[0] == "ROW":
                if len(words) < 11 or words[6] != "DO":
                    raise Unreadable(f"{path}:{number}: unparsed row")
                rows.append((float(words[3]), float(words[4]), int(words[7]), int(words[9]),
                             float(words[11]) if len(words) > 11 else 0.0))
            elif words[0] == "COMPONENTS":
                declared = int(words[1])
                section = "COMPONENTS"
    if units is None or die is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    if section != "done":
        raise Unreadable(f"{path}: no complete COMPONENTS section")
    if declared != len(components):
        raise Unreadable(f"{path}: COMPONENTS declares {declared}, read {len(components)}")
    if not rows:
        raise Unreadable(f"{path}: no ROW")
    return units, die, rows, components


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--target", type=float, default=53.0, help="utilization target in percent")
    parser.add_argument("--band", type=float, nargs=2, default=(50.0, 56.0), metavar=("LOW", "HIGH"),
                        help="accepted utilization in percent")
    parser.add_argument("--aspect", type=float, nargs=2, default=(1.995, 2.005), metavar=("LOW", "HIGH"))
    parser.add_argument("--core-inset", type=float, default=10.0, help="um")
    args = parser.parse_args()

    try:
        if not Path(args.def_file).is_file():
            raise Unreadable(f"no DEF at {args.def_file}")
        units, die, rows, components = read_def(args.def_file)
        masters = read_lef(lef_paths({master for _, master in components}))
    except (Unreadable, OSError, ValueError) as error:
        print(f"utilization: cannot measure: {error}", file=sys.stderr)
        return 2

    # cell and macro areas
    cell_area = macro_area = 0.0
    counts = {"cells": 0, "macros": 0, "taps": 0, "fill and decap": 0}
    site_width = site_height = None
    for name, master in components:
        view = masters.get(master)
        if view is None or view["size"] is None:
            print(f"utilization: cannot measure: {name} is a {master}, which no LEF sizes", file=sys.stderr)
            return 2
        area = view["size"][0] * view["size"][1]
        kind = view["class"]
        if kind.startswith("BLOCK"):
            macro_area += area
            counts["macros"] += 1
        elif kind == "CORE SPACER" or master.startswith(("sg13g2_fill", "sg13g2_decap")):
            counts["fill and decap"] += 1
        else:
            cell_area += area
            counts["taps" if kind == "CORE WELLTAP" else "cells"] += 1
            if kind == "CORE":
                site_height = view["size"][1]

    # core from the rows
    if site_height is None:
        print("utilization: cannot measure: no core cell gives the row height", file=sys.stderr)
        return 2
    left = min(x for x, _, _, _, _ in rows) / units
    bottom = min(y for _, y, _, _, _ in rows) / units
    right = max(x + count * step for x, _, count, _, step in rows) / units
    top = max(y for _, y, _, _, _ in rows) / units + site_height
    core_area = (right - left) * (top - bottom)
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    aspect = die_width / die_height
    utilization = 100.0 * (cell_area + macro_area) / core_area

    # outline at the target
    needed = (cell_area + macro_area) / (args.target / 100.0)
    height = 15.0 + math.sqrt(25.0 + needed / 2.0)

    print(f"layout          {args.def_file}")
    print(f"die             {die_width:.3f} x {die_height:.3f} um, aspect {aspect:.4f}")
    print(f"core            {right - left:.3f} x {top - bottom:.3f} um = {core_area:,.0f} um2 (rows)")
    print(f"                inset {left - die[0] / units:.2f} left, {bottom - die[1] / units:.2f} bottom, "
          f"{die[2] / units - right:.2f} right, {die[3] / units - top:.2f} top")
    print(f"cells           {counts['cells']} cells, {counts['taps']} taps = {cell_area:,.0f} um2 "
          f"({counts['fill and decap']} fill and decap left out)")
    print(f"macros          {counts['macros']} = {macro_area:,.0f} um2")
    print(f"utilization     {utilization:.2f} % (target {args.target:g} %, band {args.band[0]:g} to {args.band[1]:g} %)")
    print(f"outline at {args.target:g} %  core {needed:,.0f} um2, die {2 * height:.1f} x {height:.1f} um "
          f"(inset {args.core_inset:g} um)")

    failures = []
    if not args.aspect[0] <= aspect <= args.aspect[1]:
        failures.append(f"die aspect {aspect:.4f} is outside {args.aspect[0]} to {args.aspect[1]}")
    if not args.band[0] <= utilization <= args.band[1]:
        failures.append(f"utilization {utilization:.2f} % is outside {args.band[0]:g} to {args.band[1]:g} %")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
