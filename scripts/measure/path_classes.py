#!/usr/bin/env python3
"""Worst setup slack at the slow corner and worst hold slack at the fast corner of each class of path.

Exits with 2 when it cannot measure, and with 1 only when --min-slack is given and a class is below it.
"""

import argparse
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from openroad import ROOT, Unmeasured, run

CHECKS = {"slow": "setup", "fast": "hold"}
HEADER = ["class", "setup_ns", "setup_start", "setup_end", "hold_ns", "hold_start", "hold_end"]

# The SDC puts the sleep handshake under set_false_path -hold, so its ports
# have no hold path.
UNCHECKED = {("slp ports", "hold")}


def measure(corner, args):
    """Times the layout at one corner and returns {class: (slack or None, start, end)}."""
    work = Path(args.work) / corner
    table = work / "classes.tsv"
    work.mkdir(parents=True, exist_ok=True)
    table.unlink(missing_ok=True)
    variables = {"LAYOUT": Path(args.layout).resolve(), "SDC": Path(args.sdc).resolve(), "CORNER": corner,
                 "PARASITICS": Path(getattr(args, f"spef_{corner}")).resolve(), "OUTPUT": table}
    run("path_classes.tcl", work, variables, args.timeout, max(1, args.threads // 2))
    check = CHECKS[corner]
    rows = {}
    end = None
    for number, line in enumerate(table.read_text().splitlines(), 1):
        if line.startswith("# end "):
            end = line.split()
            continue
        fields = line.split("\t")
        if len(fields) != 5 or fields[1] != check or fields[0] in rows:
            raise Unmeasured(f"{table}:{number}: unparsed line {line!r}")
        try:
            slack = None if fields[2] == "none" else float(fields[2])
        except ValueError:
            raise Unmeasured(f"{table}:{number}: unparsed line {line!r}")
        rows[fields[0]] = (slack, fields[3], fields[4])
    if end is None or len(end) != 6 or end[2] != str(len(rows)) or end[4:] != [corner, check]:
        raise Unmeasured(f"{table} has no matching end line, so the run broke off")
    return rows


def merge(setup, hold):
    """Joins both corners into table rows, and refuses a class without a path where one is expected."""
    if list(setup) != list(hold):
        raise Unmeasured("the two corners report different classes")
    if not setup or list(setup)[-1] != "all paths":
        raise Unmeasured("no line for all paths")
    rows = []
    for name in setup:
        row = [name]
        for check, found in (("setup", setup[name]), ("hold", hold[name])):
            slack, start, end = found
            if slack is None and (name, check) not in UNCHECKED:
                raise Unmeasured(f"no {check} path in the class {name}")
            row += ["unchecked" if slack is None else f"{slack:.4f}", start, end]
        rows.append(row)
    return rows


def read_table(path):
    """Reads a table that --output wrote."""
    if not Path(path).is_file():
        raise Unmeasured(f"no table {path}")
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise Unmeasured(f"{path}: no header line")
    rows = []
    end = None
    for number, line in enumerate(lines[1:], 2):
        if line.startswith("# end "):
            end = line.split()
            continue
        fields = line.split("\t")
        if end is not None or len(fields) != len(HEADER):
            raise Unmeasured(f"{path}:{number}: unparsed line {line!r}")
        for column in (1, 4):
            if fields[column] == "unchecked" and (fields[0], HEADER[column][:-3]) in UNCHECKED:
                continue
            try:
                float(fields[column])
            except ValueError:
                raise Unmeasured(f"{path}:{number}: unparsed line {line!r}")
        rows.append(fields)
    if end is None or len(end) != 4 or end[2] != str(len(rows)):
        raise Unmeasured(f"{path} has no matching end line, so it was cut short")
    if not rows or rows[-1][0] != "all paths":
        raise Unmeasured(f"{path}: no line for all paths")
    return rows


def check_cover(rows):
    """The worst path of all must be the worst of some class, or a path falls outside every class."""
    for column, check in ((1, "setup"), (4, "hold")):
        slacks = [float(row[column]) for row in rows[:-1] if row[column] != "unchecked"]
        overall = float(rows[-1][column])
        if not slacks or overall < min(slacks) - 0.0005:
            raise Unmeasured(f"the worst {check} path, {rows[-1][column + 1]} -> {rows[-1][column + 2]} "
                             f"at {overall:.4f} ns, is in no class")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", nargs="?", help="routed DEF, such as build/final/trammel_srch.def")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--spef-slow", help="slow-corner SPEF of the layout")
    parser.add_argument("--spef-fast", help="fast-corner SPEF of the layout")
    parser.add_argument("--output", help="TSV of the table")
    parser.add_argument("--table", help="a TSV written by --output, shown again without timing")
    parser.add_argument("--min-slack", type=float, help="ns; any class below it fails")
    parser.add_argument("--work", default=str(ROOT / "build/measure/paths"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each corner")
    parser.add_argument("--threads", type=int, default=4, help="shared by the two corners")
    args = parser.parse_args()

    try:
        if args.table:
            rows = read_table(args.table)
        else:
            if not args.layout or not args.spef_slow or not args.spef_fast:
                raise Unmeasured("give a layout with --spef-slow and --spef-fast, or --table")
            for path in (args.layout, args.sdc):
                if not Path(path).is_file():
                    raise Unmeasured(f"no file {path}")
            for path in (args.spef_slow, args.spef_fast):
                if not Path(path).is_file():
                    raise Unmeasured(f"no SPEF {path}")
            with ThreadPoolExecutor(2) as pool:
                slow = pool.submit(measure, "slow", args)
                fast = pool.submit(measure, "fast", args)
                rows = merge(slow.result(), fast.result())
            if args.output:
                Path(args.output).parent.mkdir(parents=True, exist_ok=True)
                with open(args.output, "w") as handle:
                    for row in [HEADER] + rows:
                        print("\t".join(row), file=handle)
                    print(f"# end {len(rows)} classes", file=handle)
        check_cover(rows)
    except (Unmeasured, OSError, ValueError) as error:
        print(f"path_classes: cannot measure: {error}", file=sys.stderr)
        return 2

    if args.table:
        print(f"table       {args.table}")
    else:
        print(f"layout      {args.layout}")
        print(f"constraints {args.sdc}, propagated clocks")
        print(f"setup       slow corner, {args.spef_slow}")
        print(f"hold        fast corner, {args.spef_fast}")
    print()
    titles = ["class", "setup ns", "start", "end", "hold ns", "start", "end"]
    widths = [max(len(line[column]) for line in [titles] + rows) for column in range(len(titles))]
    for line in [titles] + rows:
        cells = [text.rjust(width) if column in (1, 4) else text.ljust(width)
                 for column, (text, width) in enumerate(zip(line, widths))]
        print("  ".join(cells).rstrip())
    if not args.table:
        print(f"paths in {Path(args.work) / 'slow/classes.tsv.paths'} and {Path(args.work) / 'fast/classes.tsv.paths'}")

    if args.min_slack is None:
        return 0
    below = [(row[0], check, float(row[column])) for row in rows[:-1]
             for column, check in ((1, "setup"), (4, "hold"))
             if row[column] != "unchecked" and float(row[column]) < args.min_slack]
    for name, check, slack in below:
        print(f"FAIL {check} slack {slack:.4f} ns of {name} is below {args.min_slack} ns")
    return 1 if below else 0


if __name__ == "__main__":
    sys.exit(main())
