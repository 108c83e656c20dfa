#!/usr/bin/env python3
"""Clock arrival at every register, SRAM and clock-gate clock pin of two layouts, compared pin by pin at the slow corner.

Exits with 1 when a pin moved by more than --limit and with 2 when it cannot measure.
"""

import argparse
import sys
from pathlib import Path

import arrivals
from openroad import ROOT, Unmeasured

KINDS = ("register", "sram", "gate")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start", nargs="?", help="routed DEF before the ECO, such as build/final/trammel_srch.def")
    parser.add_argument("final", nargs="?", help="routed DEF after the ECO")
    parser.add_argument("--parasitics", default="extract", choices=("extract", "placement"))
    parser.add_argument("--spef-start", help="slow-corner SPEF of the start layout, instead of an extraction")
    parser.add_argument("--spef-final", help="slow-corner SPEF of the final layout")
    parser.add_argument("--arrivals-start", help="an arrival table of the start layout already written by clock_arrivals.tcl")
    parser.add_argument("--arrivals-final", help="an arrival table of the final layout")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--limit", type=float, default=0.015, help="ns, early and late arrival of every pin")
    parser.add_argument("--work", default=str(ROOT / "build/measure/clock_diff"))
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each layout")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if bool(args.spef_start) != bool(args.spef_final):
        parser.error("--spef-start and --spef-final go together")

    # one arrival table for each layout, files checked before the first run
    tables = {}
    sources = {}
    try:
        for side in ("start", "final"):
            layout = getattr(args, side)
            spef = getattr(args, f"spef_{side}")
            if getattr(args, f"arrivals_{side}"):
                continue
            if not layout:
                raise Unmeasured(f"name the {side} layout or its arrival table")
            if not Path(layout).is_file():
                raise Unmeasured(f"no file {layout}")
            if spef and not Path(spef).is_file():
                raise Unmeasured(f"no SPEF {spef}")
        for side in ("start", "final"):
            layout = getattr(args, side)
            table = getattr(args, f"arrivals_{side}")
            parasitics = getattr(args, f"spef_{side}") or args.parasitics
            sources[side] = f"table {table}" if table else f"{layout} (parasitics {parasitics}, constraints {args.sdc})"
            side_args = argparse.Namespace(layout=layout, arrivals=table, parasitics=parasitics, sdc=args.sdc,
                                           work=str(Path(args.work) / side), timeout=args.timeout,
                                           threads=args.threads, corner="slow")
            tables[side] = {(kind, pin): entry for kind, pins in arrivals.measure(side_args).items()
                            for pin, entry in pins.items()}
        missing = sorted(tables["start"].keys() - tables["final"].keys())
        extra = sorted(tables["final"].keys() - tables["start"].keys())
        if missing or extra:
            shown = [f"{kind} {pin}" for kind, pin in (missing + extra)[:5]]
            raise Unmeasured(f"{len(missing)} pins missing from the final layout and {len(extra)} not in the "
                             f"start layout, such as {', '.join(shown)}")
    except Unmeasured as error:
        print(f"clock_arrival_diff: cannot measure: {error}", file=sys.stderr)
        return 2

    # differences, early and late
    rows = {kind: [0, 0.0, 0] for kind in KINDS}
    largest = None
    above = []
    for key, (_, start_early, start_late) in sorted(tables["start"].items()):
        _, final_early, final_late = tables["final"][key]
        edges = (("late", start_late, final_late), ("early", start_early, final_early))
        edge, before, after = max(edges, key=lambda item: abs(item[2] - item[1]))
        difference = after - before
        row = rows[key[0]]
        row[0] += 1
        row[1] = max(row[1], abs(difference))
        if largest is None or abs(difference) > abs(largest[1]):
            largest = (key, difference, edge, before, after)
        if abs(difference) > args.limit:
            row[2] += 1
            above.append((key, difference, edge, before, after))
    branches = sum(tables["start"][key][0] != tables["final"][key][0] for key in tables["start"])

    compared = len(tables["start"])
    (kind, pin), difference, edge, before, after = largest
    print(f"start       {sources['start']}")
    print(f"final       {sources['final']}")
    print("arrival     rising clk edge at the slow corner, early and late (ns)")
    print()
    print(f"{'clock pins':12} {'compared':>8} {'largest ps':>10} {'above':>6}")
    for name in KINDS:
        count, worst, over = rows[name]
        print(f"{name:12} {count:8d} {worst * 1000:10.1f} {over:6d}")
    print()
    print(f"pins compared {compared} ({rows['register'][0]} registers, {rows['sram'][0]} SRAMs, "
          f"{rows['gate'][0]} clock gates)")
    print(f"largest difference {difference * 1000:+.1f} ps, {edge} arrival at {kind} {pin} "
          f"(start {before:.6f} ns, final {after:.6f} ns)")
    print(f"above {args.limit * 1000:g} ps {len(above)} of {compared}")
    print(f"registers on another gate's branch {branches}")
    for (kind, pin), difference, edge, before, after in sorted(above, key=lambda item: -abs(item[1]))[:20]:
        print(f"  {kind} {pin} {edge} {before:.6f} to {after:.6f} ns ({difference * 1000:+.1f} ps)")
    if len(above) > 20:
        print(f"  {len(above) - 20} more")

    if above:
        print(f"FAIL {len(above)} clock pins moved by more than {args.limit * 1000:g} ps")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
