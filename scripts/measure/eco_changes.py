#!/usr/bin/env python3
"""Standard cells that an ECO adds, removes, resizes or moves, and the clock network it must leave alone.

Exits with 1 when a figure is over its bound and with 2 when it cannot measure.
"""

import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

CLASSES = ("buffer/inverter", "delay", "logic", "tie", "antenna", "flop", "clock gate", "sram", "fill")
FROZEN = ("flop", "clock gate", "sram")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ESCAPE = re.compile(r"\\(.)")


class Unmeasured(Exception):
    pass


def liberty_path():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    return kit / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"


def read_liberty(path):
    """Returns {cell: {pin: (direction, clock, gate clock)}}."""
    if not Path(path).is_file():
        raise Unmeasured(f"no Liberty {path}")
    cells = {}
    pins = None
    pin = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*(cell|pin)\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
            if found:
                if found[1] == "cell":
                    pins = cells.setdefault(found[2], {})
                    pin = None
                elif pins is not None:
                    pin = pins.setdefault(found[2], ["", False, False])
                continue
            if pin is None:
                continue
            found = re.match(r"\s*(direction|clock|clock_gate_clock_pin)\s*:\s*\"?(\w+)\"?", line)
            if found:
                if found[1] == "direction":
                    pin[0] = found[2]
                elif found[2] == "true":
                    pin[1 if found[1] == "clock" else 2] = True
    if not cells:
        raise Unmeasured(f"{path} describes no cell")
    return cells


def classify(master, liberty):
    if master.startswith("RM_IHPSG13_"):
        return "sram"
    if master.startswith("sg13g2_fill_"):
        return "fill"
    pins = liberty.get(master)
    if pins is None:
        raise Unmeasured(f"master {master} is neither in the Liberty nor an SRAM")
    if re.match(r"sg13g2_s?lgcp", master) or any(gate for _, _, gate in pins.values()):
        return "clock gate"
    if re.match(r"sg13g2_s?dfr?b?bp", master) or any(clock for _, clock, _ in pins.values()):
        return "flop"
    if master.startswith("sg13g2_antenna"):
        return "antenna"
    if master.startswith("sg13g2_tie"):
        return "tie"
    if master.startswith("sg13g2_dlygate"):
        return "delay"
    if re.match(r"sg13g2_(buf|inv)_", master):
        return "buffer/inverter"
    return "logic"


def unescape(name):
    if "\\" not in name:
        return name
    if "\\\\" not in name:
        return name.replace("\\", "")
    return ESCAPE.sub(r"\1", name)


class Layout:
    """One pass over a DEF. Components map to (master, place), nets to their connections and a digest of their wires."""

    def __init__(self, path, clock):
        if not Path(path).is_file():
            raise Unmeasured(f"no file {path}")
        self.path = path
        self.design = None
        self.units = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.wiring = {}
        self.number = 0
        self.net = None
        self.read(clock)

    def fail(self, text):
        raise Unmeasured(f"{self.path}:{self.number}: {text}")

    def read(self, clock):
        readers = {"COMPONENTS": self.component, "PINS": self.pin, "NETS": self.net_line}
        declared = {}
        done = set()
        section = None
        statement = []
        with open(self.path, errors="replace") as handle:
            for self.number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue

                # statements of a section
                if section:
                    if words[0] == "END" and words[1:2] == [section]:
                        if statement or self.net:
                            self.fail(f"{section} ends inside a statement")
                        done.add(section)
                        section = None
                    elif section == "NETS":
                        # wire lines, most of the file
                        if self.net and self.net["keyword"] in WIRING and words[-1] != ";" and "+" not in words:
                            self.net["wiring"].append(" ".join(words))
                        else:
                            self.net_line(words)
                    elif statement or words[-1] != ";":
                        statement += words
                        if words[-1] == ";":
                            readers[section](statement)
                            statement = []
                    else:
                        readers[section](words)
                    continue

                # header lines
                if words[0] in readers and len(words) >= 2:
                    if words[0] in declared:
                        self.fail(f"a second {words[0]} section")
                    if not words[1].isdigit():
                        self.fail(f"unparsed section header {line.strip()!r}")
                    declared[words[0]] = int(words[1])
                    section = words[0]
                elif words[0] == "DESIGN" and len(words) >= 2:
                    self.design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                    self.units = words[3]

        # completeness
        for name, found in (("COMPONENTS", self.components), ("PINS", self.pins), ("NETS", self.nets)):
            if name not in declared:
                raise Unmeasured(f"{self.path}: no {name} section")
            if name not in done:
                raise Unmeasured(f"{self.path}: no complete {name} section, so the file is cut short")
            if declared[name] != len(found):
                raise Unmeasured(f"{self.path}: {name} declares {declared[name]}, read {len(found)}")
        if clock not in self.pins:
            raise Unmeasured(f"{self.path}: no clock port {clock} in PINS")

    def component(self, words):
        if words[0] != "-" or len(words) < 4:
            self.fail(f"unparsed component {' '.join(words)}")
        name = unescape(words[1])
        place = None
        for index in range(3, len(words) - 1):
            if words[index] == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
                where = words[index + 2:index + 7]
                try:
                    if where[0] != "(" or where[3] != ")" or where[4] not in ORIENTS:
                        raise ValueError
                    place = (int(where[1]), int(where[2]), where[4])
                except (IndexError, ValueError):
                    self.fail(f"unparsed placement of {name}")
        if name in self.components:
            self.fail(f"component {name} appears twice")
        self.components[name] = (words[2], place)

    def pin(self, words):
        if words[0] != "-" or len(words) < 2:
            self.fail(f"unparsed pin {' '.join(words)}")
        self.pins[unescape(words[1])] = " ".join(words)

    def net_line(self, words):
        if self.net is None:
            if words[0] != "-" or len(words) < 2:
                self.fail(f"unparsed net {' '.join(words[:8])}")
            self.net = {"name": unescape(words[1]), "connections": [], "wiring": [], "keyword": None,
                        "partial": []}
            words = words[2:]
        net = self.net
        words = net["partial"] + words
        net["partial"] = []
        wiring = []
        index = 0
        while index < len(words):
            word = words[index]
            if net["keyword"] is None and word == "(":
                try:
                    end = words.index(")", index)
                except ValueError:
                    if words[-1] == ";":
                        self.fail(f"unparsed connection in net {net['name']}")
                    net["partial"] = words[index:]
                    break
                if end < index + 3:
                    self.fail(f"unparsed connection in net {net['name']}")
                net["connections"].append((unescape(words[index + 1]), words[index + 2]))
                index = end + 1
                continue
            if word == "+" and index + 1 < len(words):
                keyword = words[index + 1]
                # SHAPE and MASK belong to the wire that they follow
                if not (net["keyword"] in WIRING and keyword in ("SHAPE", "MASK")):
                    net["keyword"] = keyword
            elif word == ";":
                if index != len(words) - 1:
                    self.fail(f"text after the end of net {net['name']}")
                break
            elif net["keyword"] is None:
                self.fail(f"unparsed net {net['name']} at {word!r}")
            if net["keyword"] in WIRING:
                wiring.append(word)
            index += 1
        if wiring:
            net["wiring"].append(" ".join(wiring))
        if words and words[-1] == ";":
            if net["name"] in self.nets:
                self.fail(f"net {net['name']} appears twice")
            self.nets[net["name"]] = sorted(net["connections"])
            self.wiring[net["name"]] = hashlib.sha1(" ".join(net["wiring"]).encode()).digest()
            self.net = None


def clock_network(layout, liberty, clock):
    """Traces the clock from its port through buffers, inverters, delay cells and clock gates."""
    roots = [name for name, connections in layout.nets.items() if ("PIN", clock) in connections]
    if len(roots) != 1:
        raise Unmeasured(f"{layout.path}: the clock port {clock} is on {len(roots)} nets")

    # outputs of every cell
    outputs = {}
    for name, connections in layout.nets.items():
        for instance, pin in connections:
            if instance in layout.components:
                master = layout.components[instance][0]
                if liberty.get(master, {}).get(pin, [""])[0] == "output":
                    outputs.setdefault(instance, []).append(name)

    cells = set()
    nets = {}
    leaves = {}
    pending = list(roots)
    while pending:
        name = pending.pop()
        if name in nets:
            continue
        nets[name] = True
        for instance, pin in layout.nets[name]:
            if instance == "PIN" or instance == "*":
                continue
            if instance not in layout.components:
                raise Unmeasured(f"{layout.path}: net {name} connects {instance}, which is no component")
            master = layout.components[instance][0]
            kind = classify(master, liberty)
            direction, clock_pin, _ = liberty.get(master, {}).get(pin, ("", False, False))
            if direction == "output":
                continue
            if kind in ("buffer/inverter", "delay") or (kind == "clock gate" and clock_pin):
                if instance not in cells:
                    cells.add(instance)
                    pending += outputs.get(instance, [])
            else:
                leaves.setdefault(kind, set()).add(instance)
    return sorted(cells), list(nets), leaves


def connections_of(layout, instances):
    found = {instance: {} for instance in instances}
    for name, connections in layout.nets.items():
        for instance, pin in connections:
            if instance in found:
                found[instance][pin] = name
    return found


def place_text(place):
    return "unplaced" if place is None else f"({place[0]} {place[1]}) {place[2]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start", help="DEF before the ECO, such as build/final/trammel_srch.def")
    parser.add_argument("final", help="DEF after the ECO")
    parser.add_argument("--limit", type=int, default=1500, help="standard cells added, removed, resized or moved")
    parser.add_argument("--clock", default="clk", help="clock port")
    parser.add_argument("--liberty", default=str(liberty_path()), help="standard cells, for pin directions and clock pins")
    parser.add_argument("--list", help="file for every changed instance, one a line")
    parser.add_argument("--show", type=int, default=20, help="changed clock and frozen objects printed")
    args = parser.parse_args()

    try:
        liberty = read_liberty(args.liberty)
        start = Layout(args.start, args.clock)
        final = Layout(args.final, args.clock)
        if (start.design, start.units) != (final.design, final.units):
            raise Unmeasured(f"the layouts differ in design or units: {start.design} at {start.units} "
                             f"against {final.design} at {final.units}")
        clock_cells, clock_nets, leaves = clock_network(start, liberty, args.clock)
        classes = {name: classify(master, liberty) for name, (master, _) in start.components.items()}
        final_classes = {name: classify(master, liberty) for name, (master, _) in final.components.items()}
    except (Unmeasured, OSError) as error:
        print(f"eco_changes: cannot measure: {error}", file=sys.stderr)
        return 2

    # instances by name
    changes = {kind: {name: 0 for name in CLASSES} for kind in ("added", "removed", "resized", "moved")}
    changed = []
    frozen = []
    for name in sorted(start.components.keys() | final.components.keys()):
        before = start.components.get(name)
        after = final.components.get(name)
        if before is None:
            kind = "added"
        elif after is None:
            kind = "removed"
        elif before[0] != after[0]:
            kind = "resized"
        elif before[1] != after[1]:
            kind = "moved"
        else:
            continue
        cell_class = classes[name] if before else final_classes[name]
        changes[kind][cell_class] += 1
        masters = (before or after)[0], (after or before)[0]
        places = place_text(before[1]) if before else "-", place_text(after[1]) if after else "-"
        changed.append((kind, cell_class, name, masters, places))
        if cell_class in FROZEN or (after and final_classes[name] in FROZEN):
            frozen.append(f"{cell_class} {name} {kind}: {masters[0]} {places[0]} -> {masters[1]} {places[1]}")

    # clock cells and nets
    clock_changes = []
    before_pins = connections_of(start, clock_cells)
    after_pins = connections_of(final, clock_cells)
    for name in clock_cells:
        before, after = start.components[name], final.components.get(name)
        if after is None:
            clock_changes.append(f"{name} removed")
        elif before != after:
            clock_changes.append(f"{name} {before[0]} {place_text(before[1])} -> {after[0]} {place_text(after[1])}")
        elif before_pins[name] != after_pins[name]:
            pins = sorted(pin for pin in before_pins[name].keys() | after_pins[name].keys()
                          if before_pins[name].get(pin) != after_pins[name].get(pin))
            clock_changes.append(f"{name} reconnected at {', '.join(pins)}")
    rerouted = []
    for name in clock_nets:
        if name not in final.nets:
            rerouted.append(f"{name} removed")
        elif start.nets[name] != final.nets[name]:
            rerouted.append(f"{name} connects other pins")
        elif start.wiring[name] != final.wiring[name]:
            rerouted.append(f"{name} wired differently")
    port_moved = start.pins[args.clock] != final.pins[args.clock]

    totals = {kind: sum(counts[name] for name in CLASSES if name not in ("fill", "sram"))
              for kind, counts in changes.items()}
    touched = sum(totals.values())

    print(f"start         {args.start} ({len(start.components)} components, {len(start.nets)} nets)")
    print(f"final         {args.final} ({len(final.components)} components, {len(final.nets)} nets)")
    print()
    print(f"{'class':16} {'added':>7} {'removed':>7} {'resized':>7} {'moved':>7}")
    for name in CLASSES:
        print(f"{name:16} " + " ".join(f"{changes[kind][name]:7d}" for kind in changes))
    print(f"{'counted':16} " + " ".join(f"{totals[kind]:7d}" for kind in changes))
    print()
    print(f"touched {touched} of {args.limit} (added {totals['added']}, removed {totals['removed']}, "
          f"resized {totals['resized']}, moved {totals['moved']})")
    print(f"fill removed {changes['removed']['fill']}, added {changes['added']['fill']} "
          f"(resized {changes['resized']['fill']}, moved {changes['moved']['fill']}, not counted)")
    loads = ", ".join(f"{len(leaves[kind])} {kind}" for kind in sorted(leaves))
    print(f"clock network {len(clock_cells)} cells and {len(clock_nets)} nets from port {args.clock}, "
          f"loads {loads or 'none'}")
    print(f"clock-network cells changed {len(clock_changes)} of {len(clock_cells)}")
    print(f"clock nets rerouted {len(rerouted)} of {len(clock_nets)}")
    print(f"clock port {args.clock} {'changed' if port_moved else 'unchanged'}")
    print(f"flops, clock gates and SRAMs changed {len(frozen)}")
    for title, lines in (("clock-network cell", clock_changes), ("clock net", rerouted), ("frozen", frozen)):
        for line in lines[:args.show]:
            print(f"  {title}: {line}")
        if len(lines) > args.show:
            print(f"  {title}: {len(lines) - args.show} more")

    if args.list:
        Path(args.list).parent.mkdir(parents=True, exist_ok=True)
        with open(args.list, "w") as handle:
            handle.write("# change\tclass\tinstance\tmaster before\tmaster after\tplace before\tplace after\n")
            for kind, cell_class, name, masters, places in changed:
                handle.write("\t".join((kind, cell_class, name, *masters, *places)) + "\n")
        print(f"changes listed in {args.list}")

    failures = []
    if touched > args.limit:
        failures.append(f"touched {touched}, more than the limit of {args.limit}")
    if clock_changes:
        failures.append(f"clock-network cells changed {len(clock_changes)}")
    if rerouted:
        failures.append(f"clock nets rerouted {len(rerouted)}")
    if port_moved:
        failures.append(f"clock port {args.clock} changed")
    if frozen:
        failures.append(f"flops, clock gates and SRAMs changed {len(frozen)}")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
