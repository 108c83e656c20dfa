#!/usr/bin/env python3
"""Print the quarter-wave sine table of rtl/freq_comb.sv (entries 0 to 63), or check it with --check."""
import math
import re
import sys
from pathlib import Path


def table():
    values = []
    for index in range(64):
        exact = 127 * math.sin(2 * math.pi * index / 256)
        values.append(int(math.floor(abs(exact) + 0.5)) * (1 if exact >= 0 else -1))
    return values


def lines():
    entries = [f"7'd{value}," for value in table()]
    entries[-1] = entries[-1].rstrip(",")
    rows = []
    for start in range(0, len(entries), 8):
        rows.append("    " + " ".join(f"{entry:<7}" for entry in entries[start:start + 8]).rstrip())
    return rows


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--check":
        source = Path(sys.argv[2]).read_text()
        block = re.search(r"QUARTER \[64\] = '\{(.*?)\};", source, re.S)
        if block is None:
            print("quarter-wave table not found")
            return 1
        found = [int(value) for value in re.findall(r"7'd(\d+)", block.group(1))]
        if found != table():
            print("quarter-wave table differs from round(127 sin(2 pi i / 256))")
            return 1
        if "index[6] ? 8'd127" not in source:
            print("the quarter-wave peak (index 64) is not 127")
            return 1
        print("quarter-wave table matches")
        return 0
    print("\n".join(lines()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
