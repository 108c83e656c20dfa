#!/usr/bin/env python3
"""Lead of the SRAM clock pins over the registers' mean clock arrival (slow corner unless named).

Exits with 1 when the SRAMs lead by less than --min-lead and with 2 when it
cannot measure.
"""

import argparse
import statistics
import sys

import arrivals
from openroad import Unmeasured

SRAMS = ("u_snap0", "u_snap1", "u_snap2", "u_snap3", "u_energy0", "u_energy1", "u_energy2",
         "u_pnstate", "u_offsets", "u_peaks")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    arrivals.add_arguments(parser)
    parser.add_argument("--target", type=float, default=0.65, help="ns")
    parser.add_argument("--min-lead", type=float, default=0.5, help="ns")
    args = parser.parse_args()

    try:
        found = arrivals.measure(args)
        pins = {f"{name}.g_macro.u_mem/A_CLK": name for name in SRAMS}
        missing = sorted(set(pins) - set(found["sram"]))
        extra = sorted(set(found["sram"]) - set(pins))
        if missing or extra:
            raise Unmeasured(f"SRAM clock pins missing {missing}, unexpected {extra}")
    except Unmeasured as error:
        print(f"sram_clock_offset: cannot measure: {error}", file=sys.stderr)
        return 2

    registers = statistics.fmean(arrivals.middle(entry) for entry in found["register"].values())
    print(f"source     {args.arrivals or args.layout} (parasitics {'from the table' if args.arrivals else args.parasitics})")
    print(f"registers  {len(found['register'])}, mean arrival {registers:.3f} ns ({'corner of the table' if args.arrivals else args.corner + ' corner'})")
    print()
    print(f"{'SRAM':10} {'arrival':>8} {'lead':>7}")
    leads = []
    for pin, name in pins.items():
        arrival = arrivals.middle(found["sram"][pin])
        leads.append(registers - arrival)
        print(f"{name:10} {arrival:8.3f} {registers - arrival:7.3f}")
    sram_mean = registers - statistics.fmean(leads)
    lead = statistics.fmean(leads)
    print()
    print(f"SRAM mean arrival {sram_mean:.3f} ns, lead {lead:.3f} ns (target {args.target:g}, "
          f"range {min(leads):.3f} to {max(leads):.3f})")

    if lead < args.min_lead:
        print(f"FAIL the SRAMs are clocked {lead:.3f} ns ahead of the registers, less than {args.min_lead:g} ns")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
