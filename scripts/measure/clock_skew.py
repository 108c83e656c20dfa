#!/usr/bin/env python3
"""Register clock arrival, skew and insertion delay after the clock tree, at the slow corner unless another is named.

Exits with 1 when the skew exceeds --max-skew and with 2 when it cannot measure.
"""

import argparse
import statistics
import sys

import arrivals
from openroad import Unmeasured


def summary(values):
    return min(values), max(values), statistics.fmean(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    arrivals.add_arguments(parser)
    parser.add_argument("--max-skew", type=float, help="ns, over every register")
    args = parser.parse_args()

    try:
        found = arrivals.measure(args)
        registers = found["register"]
        branches = {}
        for branch, early, late in registers.values():
            branches.setdefault(branch, []).append((early + late) / 2)
        missing = [gate for gate in arrivals.GATES + ("free",) if gate not in branches]
        if missing:
            raise Unmeasured(f"no register found behind {', '.join(missing)}")
    except Unmeasured as error:
        print(f"clock_skew: cannot measure: {error}", file=sys.stderr)
        return 2

    # every register
    middles = [arrivals.middle(entry) for entry in registers.values()]
    earliest, latest, mean = summary(middles)
    early_pin = min(registers, key=lambda pin: arrivals.middle(registers[pin]))
    late_pin = max(registers, key=lambda pin: arrivals.middle(registers[pin]))
    print(f"source        {args.arrivals or args.layout} (parasitics {'from the table' if args.arrivals else args.parasitics})")
    corner = "the table's corner" if args.arrivals else f"the {args.corner} corner"
    print(f"arrival       rising clk edge at {corner}, midway between early and late (ns)")
    print(f"registers     {len(registers)}")
    print(f"earliest      {earliest:.3f}  {early_pin}")
    print(f"latest        {latest:.3f}  {late_pin}")
    print(f"mean          {mean:.3f}")
    print(f"skew          {latest - earliest:.3f}")
    print(f"insertion     {mean:.3f} mean, {latest:.3f} longest")
    late_skew = max(entry[2] for entry in registers.values()) - min(entry[1] for entry in registers.values())
    print(f"late - early  {late_skew:.3f} (latest late against earliest early arrival)")

    # gated branches against the free registers
    free_low, free_high, free_mean = summary(branches["free"])
    print()
    print(f"{'branch':16} {'registers':>9} {'min':>7} {'max':>7} {'mean':>7} {'spread':>7} {'mean - free':>11}")
    for branch in ("free",) + arrivals.GATES:
        low, high, average = summary(branches[branch])
        print(f"{branch:16} {len(branches[branch]):9d} {low:7.3f} {high:7.3f} {average:7.3f} "
              f"{high - low:7.3f} {average - free_mean:11.3f}")
    for pin, (branch, early, late) in sorted(found["gate"].items()):
        print(f"gate {pin} clock pin at {(early + late) / 2:.3f}")

    if args.max_skew is not None and latest - earliest > args.max_skew:
        print(f"FAIL register skew {latest - earliest:.3f} ns exceeds {args.max_skew:g} ns")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
