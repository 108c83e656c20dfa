#!/usr/bin/env python3
"""Logic cells by unit from a per-module cell report of synthesis with the hierarchy kept."""
import re
import sys
from collections import OrderedDict

UNITS = OrderedDict([
    ("rx_pass", "sample-bus pass-through"),
    ("snap_capture", "snapshot capture"),
    ("search_ctrl", "search sequencer"),
    ("pn_gen", "PN generator"),
    ("corr_array", "correlator array"),
    ("freq_comb", "frequency combiner"),
    ("peak_track", "peak tracker"),
    ("drift_est", "drift estimator"),
    ("dsp_link", "DSP link"),
    ("slp_if", "sleep interface"),
    ("wrappers", "wrappers"),
    ("trammel_srch", "top-level glue"),
])
PLANNED = {"rx_pass": 400, "snap_capture": 900, "search_ctrl": 1500, "pn_gen": 700, "corr_array": 12500,
           "freq_comb": 7000, "peak_track": 1500, "drift_est": 1800, "dsp_link": 2500, "slp_if": 200,
           "wrappers": 300, "trammel_srch": 0}


def unit_of(module):
    name = module.split("$")[0]
    if name == "corr_lane":
        return "corr_array"
    if name.startswith("sram_sp") or name in ("clock_gate", "sync_2ff", "reset_sync"):
        return "wrappers"
    return name


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_count.py CELLS_BY_MODULE_REPORT")
    masters = {}
    children = {}
    module = None
    for line in open(sys.argv[1]):
        header = re.match(r"^=== (.+) ===$", line)
        if header:
            module = None if header.group(1) == "design hierarchy" else header.group(1)
            if module is not None:
                masters[module] = {}
                children[module] = {}
            continue
        if module is None:
            continue
        cell = re.match(r"^\s+(\d+)\s+[\d.]+\s+(\S+)$", line)
        if cell and cell.group(2) != "cells":
            masters[module][cell.group(2)] = int(cell.group(1))
        child = re.match(r"^\s+(\d+)\s+-\s{3}(\S+)$", line)
        if child:
            children[module][child.group(2)] = int(child.group(1))

    # instances of each module below the top
    copies = {"trammel_srch": 1}
    pending = ["trammel_srch"]
    while pending:
        parent = pending.pop()
        for child, number in children.get(parent, {}).items():
            copies[child] = copies.get(child, 0) + number * copies[parent]
            pending.append(child)

    counts = {unit: {"cells": 0, "buffers": 0, "ties": 0} for unit in UNITS}
    for module, cells in masters.items():
        if module not in copies:
            sys.exit(f"module {module} is not below trammel_srch")
        unit = unit_of(module)
        if unit not in counts:
            sys.exit(f"module {module} belongs to no unit")
        for master, number in cells.items():
            if master.startswith("RM_IHPSG13"):
                continue
            number *= copies[module]
            counts[unit]["cells"] += number
            if re.match(r"sg13g2_buf_\d+$", master):
                counts[unit]["buffers"] += number
            if master in ("sg13g2_tiehi", "sg13g2_tielo"):
                counts[unit]["ties"] += number
    if sum(c["cells"] for c in counts.values()) == 0:
        sys.exit("no cells found in the report")
    rows = []
    total = {"cells": 0, "logic": 0, "planned": 0}
    for unit, label in UNITS.items():
        entry = counts[unit]
        logic = entry["cells"] - entry["buffers"] - entry["ties"]
        rows.append((label, unit, entry["cells"], logic, PLANNED[unit]))
        total["cells"] += entry["cells"]
        total["logic"] += logic
        total["planned"] += PLANNED[unit]
    width = max(len(r[0]) for r in rows) + 2
    print(f"{'unit':<{width}} {'module':<14} {'cells':>7} {'logic':>7} {'planned':>8}")
    for label, unit, cells, logic, planned in rows:
        print(f"{label:<{width}} {unit:<14} {cells:>7} {logic:>7} {planned:>8}")
    print(f"{'total':<{width}} {'':<14} {total['cells']:>7} {total['logic']:>7} {total['planned']:>8}")


if __name__ == "__main__":
    main()
