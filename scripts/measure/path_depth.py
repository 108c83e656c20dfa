#!/usr/bin/env python3
"""Worst setup paths at the slow corner by class and by unit, with logic depth and wire share.

Each endpoint's worst path is read from a timing report with input pins, so
that a line at an input pin is wire delay and a line at an output pin is cell
delay. A path's class follows its start and end (register, SRAM, clock gate,
port, asynchronous reset), its units the first level of instance names.
Exits with 2 when it cannot measure.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from openroad import ROOT, Unmeasured, run

SRAM = re.compile(r"^(u_snap\d|u_energy\d|u_pnstate|u_offsets|u_peaks)\.g_macro\.u_mem/")
POINT = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")


PORT = re.compile(r"^(rx_|fa_|dsp_|slp_|scan_|rst_n|test_mode|clk)")


def is_port(name):
    return "/" not in name and "." not in name and "$" not in name and PORT.match(name) is not None


def unit(pin):
    name = pin.split("/")[0].replace("\\", "")
    if is_port(pin):
        return "port"
    first = name.split(".")[0]
    if first.startswith("u_"):
        return first
    return "top"


def parse(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block)
        check = re.search(r"Endpoint: \S+\s*\(([^)]*)\)", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((?:VIOLATED|MET)\)", block)
        if not end or not slack or not check:
            raise Unmeasured(f"unparsed path from {start}")
        # data path: from the line after the launch clock's start pin to the data arrival line
        lines = block.split("data arrival time")[0].splitlines()
        points = [POINT.match(line) for line in lines]
        points = [m for m in points if m]
        # the launch clock: points up to and including the start pin's clock pin
        data = []
        started = False
        for m in points:
            pin = m[3]
            if not started:
                if pin.split("/")[0] == start.split("/")[0] and pin != start.split("/")[0] or pin == start:
                    started = True
                continue
            data.append(m)
        wire = sum(float(m[1]) for m in data if m[4] not in ("in", "out") and is_input(m))
        cell = sum(float(m[1]) for m in data if not is_input(m))
        cells = [m for m in data if not is_input(m)]
        logic = [m for m in cells if not m[4].startswith(BUFFERS)]
        paths.append({"start": start, "end": end[1], "check": check[1], "slack": float(slack[1]),
                      "wire": wire, "cell": cell, "depth": len(logic), "cells": len(cells)})
    return paths


INPUT_PINS = {"A", "B", "C", "D", "A1", "A2", "B1", "B2", "C1", "A_N", "B_N", "S", "S0", "S1", "A0", "A3",
              "D0", "D1", "D2", "D3", "RESET_B", "SET_B", "SCD", "SCE", "GATE", "CLK", "TE", "X"}


def is_input(m):
    pin = m[3]
    if "/" not in pin:
        return False
    name = pin.rsplit("/", 1)[1]
    return name not in ("X", "Y", "Q", "Q_N", "GCLK", "SUM", "COUT") and not name.startswith("A_DOUT")


def classify(path):
    start, end, check = path["start"], path["end"], path["check"]
    if "recovery" in check or "removal" in check:
        return "reset recovery"
    if is_port(start):
        return "from port " + start.split("[")[0]
    if is_port(end):
        return "to port " + end.split("[")[0]
    if SRAM.match(start + "/"):
        return "sram read"
    if SRAM.match(end + "/") or SRAM.match(end):
        return "sram write"
    if "gating" in check:
        return "register to clock gate"
    return "register to register"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", help="placed or routed DEF")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--parasitics", default="placement", help="placement, extract or a SPEF")
    parser.add_argument("--paths", type=int, default=3000, help="endpoints reported, worst first")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", help="a report that an earlier run wrote, read again without timing")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    try:
        report = Path(args.report) if args.report else Path(args.work) / "paths.rpt"
        if not args.report:
            for path in (args.layout, args.sdc):
                if not Path(path).is_file():
                    raise Unmeasured(f"no file {path}")
            report.unlink(missing_ok=True)
            run("path_depth.tcl", args.work, {"LAYOUT": Path(args.layout).resolve(), "SDC": Path(args.sdc).resolve(),
                                              "PARASITICS": args.parasitics, "OUTPUT": report.resolve(),
                                              "PATHS": args.paths}, 3600, args.threads)
        if not report.is_file():
            raise Unmeasured(f"no report {report}")
        text = report.read_text()
        if not text.rstrip().endswith("# end of paths"):
            raise Unmeasured(f"{report} has no end line, so the run broke off")
        paths = parse(text)
        if not paths:
            raise Unmeasured(f"{report} holds no path")
    except Unmeasured as error:
        print(f"path_depth: cannot measure: {error}", file=sys.stderr)
        return 2
    by_class = defaultdict(list)
    by_units = defaultdict(list)
    for path in paths:
        by_class[classify(path)].append(path)
        by_units[(classify(path), unit(path["start"]), unit(path["end"]))].append(path)
    print(f"{len(paths)} endpoints, {sum(p['slack'] < 0 for p in paths)} with negative slack")
    print("class\tendpoints\tfailing\tworst_ns\tdepth\tcells\twire_share\tstart\tend")
    for name, group in sorted(by_class.items(), key=lambda item: min(p["slack"] for p in item[1])):
        worst = min(group, key=lambda p: p["slack"])
        share = worst["wire"] / max(worst["wire"] + worst["cell"], 1e-9)
        print(f"{name}\t{len(group)}\t{sum(p['slack'] < 0 for p in group)}\t{worst['slack']:.3f}\t{worst['depth']}\t"
              f"{worst['cells']}\t{share:.2f}\t{worst['start']}\t{worst['end']}")
    print()
    print("class\tstart_unit\tend_unit\tendpoints\tfailing\tworst_ns\tdepth\tcells\twire_share")
    for key, group in sorted(by_units.items(), key=lambda item: min(p["slack"] for p in item[1])):
        worst = min(group, key=lambda p: p["slack"])
        share = worst["wire"] / max(worst["wire"] + worst["cell"], 1e-9)
        print(f"{key[0]}\t{key[1]}\t{key[2]}\t{len(group)}\t{sum(p['slack'] < 0 for p in group)}\t{worst['slack']:.3f}\t"
              f"{worst['depth']}\t{worst['cells']}\t{share:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
