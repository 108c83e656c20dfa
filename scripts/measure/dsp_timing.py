#!/usr/bin/env python3
"""Worst slack of the DSP port paths on the routed layout, against revision B's budgets.

Exits with 1 on negative slack and with 2 when it cannot measure.
"""

import argparse
import sys
from pathlib import Path

from openroad import ROOT, Unmeasured, run


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", help="routed DEF, such as build/final/trammel_srch.def")
    parser.add_argument("--sdc", default="constraints/func_revb_dsp.sdc")
    parser.add_argument("--parasitics", default="extract",
                        help="extract (from the routed wires), placement, or a slow-corner SPEF")
    parser.add_argument("--work", default=str(ROOT / "build/measure/dsp"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    table = Path(args.work) / "dsp_slack.tsv"
    try:
        for path in (args.layout, args.sdc):
            if not Path(path).is_file():
                raise Unmeasured(f"no file {path}")
        parasitics = args.parasitics
        if parasitics not in ("extract", "placement"):
            if not Path(parasitics).is_file():
                raise Unmeasured(f"no SPEF {parasitics}")
            parasitics = Path(parasitics).resolve()
        table.parent.mkdir(parents=True, exist_ok=True)
        table.unlink(missing_ok=True)
        variables = {"LAYOUT": Path(args.layout).resolve(), "SDC": args.sdc, "OUTPUT": table,
                     "PARASITICS": parasitics}
        run("dsp_timing.tcl", args.work, variables, args.timeout, args.threads)
        rows = []
        end = None
        for number, line in enumerate(table.read_text().splitlines(), 1):
            if line.startswith("# end "):
                end = line.split()
                continue
            fields = line.split("\t")
            if len(fields) != 5 or fields[0] not in ("from", "to") or fields[1] not in ("setup", "hold"):
                raise Unmeasured(f"{table}:{number}: unparsed line {line!r}")
            rows.append((fields[0], fields[1], float(fields[2]), fields[3], fields[4]))
        if end is None or len(rows) != 4:
            raise Unmeasured(f"{table} is incomplete, so the run broke off")
    except (Unmeasured, OSError, ValueError) as error:
        print(f"dsp_timing: cannot measure: {error}", file=sys.stderr)
        return 2

    print(f"layout      {args.layout}")
    print(f"parasitics  {args.parasitics}, slow corner, propagated clocks")
    print(f"ports       {end[2]} inputs, {end[4]} outputs (constraints {args.sdc})")
    print()
    print(f"{'paths':16} {'check':6} {'slack':>8}  worst path")
    for side, check, slack, start, finish in rows:
        label = "from dsp inputs" if side == "from" else "to dsp outputs"
        print(f"{label:16} {check:6} {slack:8.3f}  {start} -> {finish}")
    print(f"paths in {table}.paths")

    negative = [row for row in rows if row[2] < 0]
    for side, check, slack, _, _ in negative:
        print(f"FAIL {check} slack {slack:.3f} ns on paths {side} the DSP ports")
    return 1 if negative else 0


if __name__ == "__main__":
    sys.exit(main())
