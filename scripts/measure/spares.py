#!/usr/bin/env python3
"""Spare cells of a final trammel_srch layout against the spare plan.

Exits with 1 on a finding and with 2 when an input cannot be read.
"""

import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

from utilization import Unreadable, lef_paths

SPARE = re.compile(r"(spare_c\d\d_r\d\d)_(\w+)_(\d+)$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_\w*lgcp\w*$")
TIE = re.compile(r"sg13g2_tie(lo|hi)$")
LEFT_OUT = ("sg13g2_fill_", "sg13g2_decap_")
FLOP_PINS = {"CLK", "RESET_B", "SCD", "SCE"}
ROTATED = {"E", "W", "FE", "FW"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[^\s\w]")
SHOWN = 20


def read_plan(path):
    plan = {"cells": {}}
    sizes = {"lattice": 2, "macro_clearance": 1, "merge_distance": 1, "groups": 1}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"no plan: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "cell" and len(words) == 5 and words[1] not in plan["cells"]:
                count, row = int(words[3]), int(words[4])
                if count < 1 or row not in (0, 1):
                    raise ValueError
                plan["cells"][words[1]] = (words[2], count)
            elif words[0] in sizes and len(words) == sizes[words[0]] + 1:
                plan[words[0]] = [float(word) for word in words[1:]]
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{path}:{number}: unknown plan entry '{line.strip()}'")
    for key in sizes:
        if key not in plan:
            raise Unreadable(f"{path}: no {key}")
    if "flop" not in plan["cells"] or "tie" not in plan["cells"]:
        raise Unreadable(f"{path}: no flop or no tie cell")
    plan["groups"] = int(plan["groups"][0])
    return plan


def read_uses(path):
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"no list of used spares: {error}")
    uses, lines_of = {}, {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip().split("\t")
        if len(fields) != 2 or not SPARE.match(fields[0]) or not fields[1].strip():
            raise Unreadable(f"{path}:{number}: unparsed line '{line.strip()}'")
        name, function = fields[0], fields[1].strip()
        if name in uses:
            raise Unreadable(f"{path}:{number}: {name} is listed on line {lines_of[name]} already")
        uses[name], lines_of[name] = function, number
    return uses


def read_lef(paths):
    masters = {}
    for path in paths:
        name = pin = None
        for line in path.read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                name = words[1]
                masters[name] = {"class": "", "size": None, "pins": {}}
            elif not name:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and len(words) >= 4:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                masters[name]["pins"].pop(pin, None)
            elif words[0] == "END" and pin and words[1:] == [pin]:
                pin = None
            elif words[0] == "END" and words[1:] == [name]:
                name = None
    return masters


class Design:
    def __init__(self, source, masters, nets, ports, lef):
        self.source, self.masters, self.nets, self.ports, self.lef = source, masters, nets, ports, lef
        self.pins = {(inst, pin): net for net, pins in nets.items() for inst, pin in pins}
        for inst, master in masters.items():
            if master not in lef or not lef[master]["size"]:
                raise Unreadable(f"{source}: {inst} is a {master}, which no LEF sizes")
        for net, pins in nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    if pin not in ports:
                        raise Unreadable(f"{source}: net {net} names port {pin}, which is not declared")
                elif inst not in masters:
                    raise Unreadable(f"{source}: net {net} names {inst}, which is no instance")
                elif pin not in lef[masters[inst]]["pins"]:
                    raise Unreadable(f"{source}: net {net} names pin {pin} of {inst}, which its LEF lacks")

    def driving(self, inst, pin):
        if inst == "PIN":
            return self.ports[pin] == "INPUT"
        return self.lef[self.masters[inst]]["pins"].get(pin) == "OUTPUT"

    def drivers(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, ()) if self.driving(inst, pin)]

    def root(self, net):
        # the driver behind buffers and inverters, and whether they invert
        inverted = 0
        for _ in range(100):
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return (f"{len(drivers)} drivers", net, "", inverted)
            inst, pin = drivers[0]
            if inst == "PIN":
                return ("port", pin, "", inverted)
            master = self.masters[inst]
            if not (BUFFER.match(master) or INVERTER.match(master)) or (inst, "A") not in self.pins:
                return (inst, pin, master, inverted)
            inverted ^= bool(INVERTER.match(master))
            net = self.pins[(inst, "A")]
        return ("loop", net, "", inverted)


def unescape(name):
    return name.replace("\\", "") if "\\" in name else name


def read_def(path, lef_reader):
    if not Path(path).is_file():
        raise Unreadable(f"no DEF at {path}")
    units = None
    components, ports, nets = {}, {}, {}
    declared, counted, done = {}, Counter(), set()
    section, statement, wiring = None, [], False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if wiring:
                wiring = not line.rstrip().endswith(";")
                continue
            words = line.split()
            if not words:
                continue

            # section headers and the lines between sections
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) >= 2 and words[1].isdigit():
                    section = words[0]
                    declared[section] = int(words[1])
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                    units = float(words[3])
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if statement:
                    raise Unreadable(f"{path}:{number}: {section} ends inside a statement")
                done.add(section)
                section = None
                continue
            statement += words
            if section == "NETS" and "+" not in words and words[-1] != ";":
                continue
            if section != "NETS" and words[-1] != ";":
                continue

            # one statement
            if statement[0] != "-" or len(statement) < 3:
                raise Unreadable(f"{path}:{number}: unparsed {section} statement {' '.join(statement[:6])}")
            name = unescape(statement[1])
            counted[section] += 1
            if section == "COMPONENTS":
                place = None
                for index, word in enumerate(statement):
                    if word == "+" and statement[index + 1:index + 2] in (["PLACED"], ["FIXED"], ["COVER"]):
                        where = statement[index + 2:index + 7]
                        if len(where) < 5 or where[0] != "(" or where[3] != ")":
                            raise Unreadable(f"{path}:{number}: unparsed placement of {name}")
                        place = (statement[index + 1], int(where[1]), int(where[2]), where[4])
                components[name] = (statement[2], place)
            elif section == "PINS":
                direction = statement[statement.index("DIRECTION") + 1] if "DIRECTION" in statement else ""
                if "SPECIAL" not in statement:
                    ports[name] = direction
            else:
                pins = []
                index = 2
                while index < len(statement) and statement[index] not in ("+", ";"):
                    group = statement[index:index + 4]
                    if len(group) < 4 or group[0] != "(" or group[3] != ")":
                        raise Unreadable(f"{path}:{number}: unparsed connection in net {name}")
                    if group[1] != "*":
                        pins.append((unescape(group[1]), unescape(group[2])))
                    index += 4
                nets[name] = pins
                wiring = statement[-1] != ";"
            statement = []

    if units is None:
        raise Unreadable(f"{path}: no UNITS")
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in done:
            raise Unreadable(f"{path}: no complete {name} section")
        if declared[name] != counted[name]:
            raise Unreadable(f"{path}: {name} declares {declared[name]}, read {counted[name]}")
    lef = lef_reader({master for master, _ in components.values()})
    masters = {name: master for name, (master, _) in components.items()}
    return Design("def", masters, nets, ports, lef), components, units


def read_netlist(path, lef):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"no netlist: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    ports, widths, alias, connections, masters = {}, {}, {}, [], {}
    modules = ended = 0

    def fail(statement, text):
        raise Unreadable(f"{path}: {text} in '{' '.join(statement[:12])}'")

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def spread(name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def bits(statement, tokens):
        if not tokens:
            return []
        if tokens[0] == "{" and tokens[-1] == "}":
            items, current = [], []
            for token in tokens[1:-1] + [","]:
                if token == ",":
                    items += bits(statement, current)
                    current = []
                else:
                    current.append(token)
            return items
        if "'" in tokens[0] and len(tokens) == 1:
            return [None] * int(tokens[0].split("'")[0])
        name = name_of(tokens[0])
        if len(tokens) == 1:
            return spread(name, *widths[name]) if name in widths else [name]
        if tokens[1] == "[" and tokens[-1] == "]" and len(tokens) == 4:
            return [f"{name}[{tokens[2]}]"]
        if tokens[1] == "[" and tokens[-1] == "]" and len(tokens) == 6 and tokens[3] == ":":
            return spread(name, int(tokens[2]), int(tokens[4]))
        fail(statement, "unparsed expression")

    def declare(statement):
        rest = statement[1:]
        span = None
        if rest[:1] == ["["]:
            if len(rest) < 5 or rest[2] != ":" or rest[4] != "]":
                fail(statement, "unparsed range")
            span = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        names = [name_of(token) for token in rest if token != ","]
        for name in names:
            if span:
                widths[name] = span
            if statement[0] != "wire":
                for bit in spread(name, *span) if span else [name]:
                    ports[bit] = statement[0].upper()

    def instance(statement):
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            fail(statement, "unparsed statement")
        master, name = statement[0], name_of(statement[1])
        if master not in lef:
            fail(statement, f"no LEF for {master}")
        if name in masters:
            fail(statement, f"instance {name} twice")
        masters[name] = master
        known = lef[master]["pins"]
        used = set()
        index = 3
        while index < len(statement) - 1:
            if statement[index] != "." or statement[index + 2:index + 3] != ["("] or ")" not in statement[index:]:
                fail(statement, "unparsed connection")
            pin = statement[index + 1]
            end = statement.index(")", index + 3)
            nets = bits(statement, statement[index + 3:end])
            if pin in known:
                if len(nets) > 1:
                    fail(statement, f"{len(nets)} nets on pin {pin}")
                pins = [pin]
            else:
                pins = [f"{pin}[{len(nets) - 1 - i}]" for i in range(len(nets))]
                if any(bit not in known for bit in pins):
                    fail(statement, f"no pin {pin} on {master}")
            if pin in used or statement[end + 1:end + 2] not in ([","], [")"]):
                fail(statement, f"unparsed connection of pin {pin}")
            used.add(pin)
            connections.extend((net, name, bit) for net, bit in zip(nets, pins) if net is not None)
            index = end + 2

    statement = []
    for token in TOKEN.findall(text):
        if token == "endmodule" and not statement:
            ended += 1
            continue
        if token != ";":
            statement.append(token)
            continue
        head = statement[0] if statement else ""
        if head == "module":
            modules += 1
            if modules > 1:
                fail(statement, "a second module")
        elif head in ("input", "output", "inout", "wire"):
            declare(statement)
        elif head == "assign":
            if "=" not in statement:
                fail(statement, "unparsed assign")
            split = statement.index("=")
            left, right = bits(statement, statement[1:split]), bits(statement, statement[split + 1:])
            if len(left) != len(right):
                fail(statement, "assign of unequal widths")
            for a, b in zip(left, right):
                if a is not None and b is not None:
                    while a in alias:
                        a = alias[a]
                    while b in alias:
                        b = alias[b]
                    if a != b:
                        alias[a] = b
        else:
            instance(statement)
        statement = []
    if statement or modules != 1 or ended != 1:
        raise Unreadable(f"{path}: no complete module")

    def find(net):
        while net in alias:
            net = alias[net]
        return net

    nets = {}
    for net, inst, pin in connections:
        nets.setdefault(find(net), []).append((inst, pin))
    for port in ports:
        nets.setdefault(find(port), []).append(("PIN", port))
    return Design("netlist", masters, nets, ports, lef)


class Findings:
    def __init__(self):
        self.count = 0
        self.pending = []

    def fail(self, text):
        self.count += 1
        self.pending.append(f"FAIL {text}")

    def report(self, summary):
        print(summary)
        for line in self.pending[:SHOWN]:
            print(line)
        if len(self.pending) > SHOWN:
            print(f"  {len(self.pending) - SHOWN} more findings of this check are counted, not shown")
        self.pending = []


def check_ties(design, spares, findings, uses=None):
    used = uses[design.source] if uses is not None else ()
    inputs, outputs = Counter(), Counter()
    for name, (group, kind, master) in sorted(spares.items()):
        if kind == "tie" or name not in design.masters:
            continue
        for pin, direction in sorted(design.lef[master]["pins"].items()):
            net = design.pins.get((name, pin))
            if direction == "INPUT" and not (kind == "flop" and pin in FLOP_PINS):
                drivers = design.drivers(net) if net else []
                tied = len(drivers) == 1 and bool(TIE.match(design.masters.get(drivers[0][0], "")))
                if name in used:
                    if net is None:
                        findings.fail(f"{design.source}: {name} {pin} is open")
                    elif len(drivers) != 1:
                        found = ", ".join(" ".join(driver) for driver in drivers) or "nothing"
                        findings.fail(f"{design.source}: {name} {pin} on {net}, driven by {found}, not by one cell")
                    continue
                inputs[tied] += 1
                if net is None:
                    findings.fail(f"{design.source}: {name} {pin} is open")
                elif not tied:
                    found = ", ".join(" ".join(driver) for driver in drivers) or "nothing"
                    findings.fail(f"{design.source}: {name} {pin} on {net}, driven by {found}, not by one tie cell")
            elif direction == "OUTPUT" and name in used:
                others = [" ".join(driver) for driver in design.drivers(net) if driver != (name, pin)] if net else []
                if others:
                    findings.fail(f"{design.source}: {name} {pin} drives {net} together with {', '.join(others[:4])}")
            elif direction == "OUTPUT" and not (kind == "flop" and pin == "Q"):
                loads = [" ".join(load) for load in design.nets.get(net, ()) if load != (name, pin)]
                outputs[not loads] += 1
                if loads:
                    findings.fail(f"{design.source}: {name} {pin} drives {net} with {', '.join(loads[:4])}")
    summary = (f"{inputs[True]} of {sum(inputs.values())} inputs on a tie alone, "
               f"{outputs[True]} of {sum(outputs.values())} outputs unloaded")
    if uses is not None:
        summary += f", {len(used)} used aside"
    return summary


def chain_cells(design):
    # repairs put buffers, delay cells and pairs of inverters into the chains
    return {master for master in set(design.masters.values()) if BUFFER.match(master) or INVERTER.match(master)}


def logic_loads(design, net, passing):
    # loads of a flop's Q other than the next scan input, through the chain's buffers
    loads, seen, pending = [], set(), [net]
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in design.nets.get(current, ()):
            if design.driving(inst, pin) or (inst == "PIN" and pin.startswith("scan_out[")):
                continue
            if inst != "PIN" and pin == "SCD":
                continue
            if inst != "PIN" and pin == "A" and design.masters[inst] in passing:
                pending += [out for out in (design.pins.get((inst, "X")), design.pins.get((inst, "Y"))) if out]
            else:
                loads.append((inst, pin))
    return loads


def find_uses(design, spares):
    passing = chain_cells(design)
    uses = {}
    for name, (_, kind, master) in sorted(spares.items()):
        if kind == "tie" or name not in design.masters:
            continue
        reasons = []
        for pin, direction in sorted(design.lef[master]["pins"].items()):
            net = design.pins.get((name, pin))
            if net is None:
                continue
            if direction == "INPUT" and not (kind == "flop" and pin in FLOP_PINS):
                drivers = design.drivers(net)
                if len(drivers) == 1 and not TIE.match(design.masters.get(drivers[0][0], "")):
                    reasons.append(f"{pin} on {net} from {' '.join(drivers[0])}")
            elif direction == "OUTPUT":
                if kind == "flop" and pin == "Q":
                    loads = logic_loads(design, net, passing)
                else:
                    loads = [load for load in design.nets.get(net, ()) if load != (name, pin)]
                if loads:
                    reasons.append(f"{pin} drives {net} with {', '.join(' '.join(load) for load in loads[:2])}")
        if reasons:
            uses[name] = reasons
    return uses


def reset_reference(design, spares):
    roots = Counter()
    for name, master in design.masters.items():
        pins = design.lef[master]["pins"]
        if name in spares or "RESET_B" not in pins or "CLK" not in pins or (name, "RESET_B") not in design.pins:
            continue
        root = design.root(design.pins[(name, "RESET_B")])
        if not TIE.match(root[2]):
            roots[root] += 1
    return roots.most_common(1)[0] if roots else (None, 0)


def check_flops(design, spares, findings):
    flops = sorted(name for name, (_, kind, _) in spares.items() if kind == "flop" and name in design.masters)
    reset, users = reset_reference(design, spares)
    if reset is None:
        findings.fail(f"{design.source}: no flop outside the spares has a reset that no tie cell drives")
    roots = {"CLK": ("port", "clk", "", 0), "RESET_B": reset, "SCE": ("port", "scan_en", "", 0)}
    good = Counter()
    for name in flops:
        for pin, wanted in roots.items():
            net = design.pins.get((name, pin))
            root = design.root(net) if net else ("open", "", "", 0)
            if root == wanted:
                good[pin] += 1
                continue
            notes = [root[2]] * bool(root[2]) + ["a clock gate"] * bool(CLOCK_GATE.match(root[2]))
            notes = f" ({', '.join(notes + ['inverted'] * root[3])})" if notes or root[3] else ""
            target = f"{wanted[0]} {wanted[1]}" if wanted else "a reset"
            findings.fail(f"{design.source}: {name} {pin} traces to {root[0]} {root[1]}{notes}, not to {target}")
    where = f"{reset[0]} {reset[1]}, {users} other flops" if reset else "none"
    return (f"{good['CLK']} of {len(flops)} on clk, {good['RESET_B']} on the reset ({where}), "
            f"{good['SCE']} on scan_en")


def trace_chains(design, spares, findings):
    starts = sorted((int(port[8:-1]), port) for port in design.ports if re.fullmatch(r"scan_in\[\d+\]", port))
    if not starts:
        findings.fail(f"{design.source}: no scan_in ports")
    passing = chain_cells(design)
    places, lengths = {}, []
    for chain, port in starts:
        end = f"scan_out[{chain}]"
        net = design.pins.get(("PIN", port))
        length = 0
        while True:
            found, seen, pending = [], set(), [net]
            while pending:
                current = pending.pop()
                if current in seen:
                    continue
                seen.add(current)
                for inst, pin in design.nets.get(current, ()):
                    if inst == "PIN":
                        if pin.startswith("scan_out["):
                            found.append((inst, pin))
                    elif pin == "SCD":
                        found.append((inst, pin))
                    elif pin == "A" and design.masters[inst] in passing:
                        pending += [out for out in (design.pins.get((inst, "X")), design.pins.get((inst, "Y"))) if out]
            if len(found) != 1:
                what = ", ".join(f"{inst} {pin}" for inst, pin in found[:4]) or "no scan input"
                findings.fail(f"{design.source}: chain {chain} after {length} flops reaches {what}, not {end}")
                break
            inst, pin = found[0]
            if inst == "PIN":
                if pin != end:
                    findings.fail(f"{design.source}: chain {chain} ends at {pin}, not {end}")
                break
            if inst in places:
                findings.fail(f"{design.source}: chain {chain} reaches {inst} a second time "
                              f"(chain {places[inst][0]}, position {places[inst][1]})")
                break
            length += 1
            places[inst] = (chain, length)
            net = design.pins.get((inst, "Q"))
            if net is None:
                findings.fail(f"{design.source}: chain {chain} stops at {inst}, whose Q is open")
                break
        lengths.append(length)
    for name, (_, kind, _) in sorted(spares.items()):
        if kind == "flop" and name in design.masters and name not in places:
            findings.fail(f"{design.source}: {name} is on no scan chain")
    return places, lengths


def both(views, check, *args):
    results = [check(view, *args) for view in views]
    if results[0] == results[1]:
        return f"{results[0]} (def and netlist)"
    return "; ".join(f"{view.source} {result}" for view, result in zip(views, results))


def nearest(points, queries, bucket):
    if not points:
        return [math.inf] * len(queries)
    grid = {}
    for x, y in points:
        grid.setdefault((int(x // bucket), int(y // bucket)), []).append((x, y))
    by_bucket = {}
    for index, (x, y) in enumerate(queries):
        by_bucket.setdefault((int(x // bucket), int(y // bucket)), []).append(index)
    distances = [math.inf] * len(queries)
    for (column, row), members in by_bucket.items():
        x0 = min(queries[m][0] for m in members)
        x1 = max(queries[m][0] for m in members)
        y0 = min(queries[m][1] for m in members)
        y1 = max(queries[m][1] for m in members)

        # rings of buckets grow until none further out can hold a nearer point
        candidates = []
        reach = max(max(abs(i - column), abs(j - row)) for i, j in grid)
        for ring in range(reach + 1):
            for i in range(column - ring, column + ring + 1):
                step = 1 if i in (column - ring, column + ring) else max(2 * ring, 1)
                for j in range(row - ring, row + ring + 1, step):
                    candidates += grid.get((i, j), [])
            if candidates:
                bound = min(max(px - x0, x1 - px) ** 2 + max(py - y0, y1 - py) ** 2 for px, py in candidates)
                if bound <= (ring * bucket) ** 2:
                    break
        near = [(px, py) for px, py in candidates
                if max(x0 - px, 0, px - x1) ** 2 + max(y0 - py, 0, py - y1) ** 2 <= bound]
        for m in members:
            x, y = queries[m]
            distances[m] = math.sqrt(min((px - x) ** 2 + (py - y) ** 2 for px, py in near))
    return distances


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="final DEF, such as build/final/trammel_srch.def")
    parser.add_argument("netlist", help="final netlist, such as build/final/trammel_srch.v")
    parser.add_argument("--plan", default="flow/spare_plan.txt")
    parser.add_argument("--limit", type=float, default=150.0,
                        help="largest distance from a logic cell to a spare of each kind, um")
    parser.add_argument("--box", type=float, nargs=2, default=(40.0, 10.0), metavar=("WIDTH", "HEIGHT"),
                        help="largest outline of a group, um")
    parser.add_argument("--placed", help="DEF of the stage that placed the spares, whose places must stand")
    parser.add_argument("--table", help="file for one line per spare instance")
    parser.add_argument("--uses", metavar="FILE",
                        help="spares that a change uses, one 'instance<TAB>function' a line")
    args = parser.parse_args()

    lef = {}

    def lef_reader(masters):
        lef.update(read_lef(lef_paths(masters)))
        return lef

    try:
        plan = read_plan(args.plan)
        design, components, units = read_def(args.def_file, lef_reader)
        netlist = read_netlist(args.netlist, lef)
        placed = read_def(args.placed, lef_reader)[1] if args.placed else None
        listed = read_uses(args.uses) if args.uses else None
    except (Unreadable, OSError, ValueError) as error:
        print(f"spares: cannot check: {error}", file=sys.stderr)
        return 2
    findings = Findings()
    kinds = plan["cells"]
    views = (design, netlist)
    print(f"layout {args.def_file}, netlist {args.netlist}")

    # spares by name in both views
    found = {}
    for view in views:
        found[view.source] = {}
        for name, master in view.masters.items():
            match = SPARE.match(name)
            if match and match.group(2) in kinds and int(match.group(3)) < kinds[match.group(2)][1]:
                found[view.source][name] = (match.group(1), match.group(2), master)
            elif name.startswith("spare_"):
                findings.fail(f"{view.source}: {name} is named like a spare but fits no entry of the plan")
    spares = found["def"]
    for name in sorted(spares.keys() ^ found["netlist"].keys()):
        findings.fail(f"{name} is in the {'DEF' if name in spares else 'netlist'} alone")
    for name in sorted(spares.keys() & found["netlist"].keys()):
        if spares[name][2] != found["netlist"][name][2]:
            findings.fail(f"{name} is a {spares[name][2]} in the DEF, a {found['netlist'][name][2]} in the netlist")

    # counts against the plan
    groups = sorted({group for group, _, _ in spares.values()})
    counted = Counter(kind for _, kind, _ in spares.values())
    for kind, (master, count) in kinds.items():
        print(f"  {kind:6} {counted[kind]:4} of {count * plan['groups']} ({master})")
    if len(groups) != plan["groups"]:
        findings.fail(f"{len(groups)} spare groups, the plan has {plan['groups']}")
    for group in groups:
        for kind, (master, count) in kinds.items():
            for index in range(count):
                name = f"{group}_{kind}_{index}"
                if name not in spares:
                    findings.fail(f"{group} lacks {name}")
                elif spares[name][2] != master:
                    findings.fail(f"{name} is a {spares[name][2]}, the plan has {master}")
    total = sum(count for _, count in kinds.values()) * plan["groups"]
    findings.report(f"counts {len(spares)} of {total} spares in {len(groups)} of {plan['groups']} groups, "
                    f"{len(found['netlist'])} in the netlist")

    # area
    def area(master):
        width, height = lef[master]["size"] or (0.0, 0.0)
        return width * height

    cell_area = sum(area(master) for master, _ in components.values()
                    if lef[master]["class"].startswith("CORE") and not master.startswith(LEFT_OUT))
    spare_area = sum(area(master) for _, _, master in spares.values())
    tie_area = sum(area(master) for _, kind, master in spares.values() if kind == "tie")
    share = 100 / max(cell_area, 1.0)
    print(f"area {spare_area:,.1f} um2 of spares, {spare_area * share:.2f} % of {cell_area:,.0f} um2 "
          f"of standard cells; ties {tie_area:,.1f} um2, {tie_area * share:.3f} %")

    # spares that the change uses
    uses, used = None, {}
    if listed is not None:
        uses = {view.source: find_uses(view, spares) for view in views}
        for name in sorted(uses["def"].keys() ^ uses["netlist"].keys()):
            findings.fail(f"{name} is used in the {'DEF' if name in uses['def'] else 'netlist'} alone")
        used = {**uses["netlist"], **uses["def"]}
        for name in sorted(used):
            if name not in listed:
                findings.fail(f"{name} is used ({used[name][0]}) but not listed in {args.uses}")
        for name, function in sorted(listed.items()):
            if name not in spares and name not in found["netlist"]:
                findings.fail(f"{name} ({function}) is listed but is no spare of the layout")
            elif name not in used:
                findings.fail(f"{name} ({function}) is listed but is not used")
        by_kind = Counter(spares[name][1] for name in used)
        lines = [f"uses {len(used)} spares in {len({spares[name][0] for name in used})} of {len(groups)} "
                 f"groups, {len(listed)} listed in {args.uses}"]
        lines += [f"  {spares[name][0]}  {spares[name][1]:6} {name:22} {listed.get(name, '(not listed)')}"
                  for name in sorted(used)]
        lines.append(f"used: {', '.join(f'{kind} {by_kind[kind]}' for kind in kinds if by_kind[kind]) or 'none'}")
        findings.report("\n".join(lines))

    # ties and unloaded outputs
    findings.report(f"ties {both(views, check_ties, spares, findings, uses)}")

    # clock, reset and scan enable of the flops
    findings.report(f"flops {both(views, check_flops, spares, findings)}")

    # scan chains
    chains = {view.source: trace_chains(view, spares, findings) for view in views}
    if chains["def"] != chains["netlist"]:
        findings.fail("the scan chains of the DEF and the netlist differ")
    places, lengths = chains["netlist"]
    spare_flops = sum(1 for name in places if name in spares)
    findings.report(f"chains {len(lengths)}, lengths {' '.join(map(str, lengths))} ({sum(lengths)} flops, "
                    f"{spare_flops} spares)")

    # distances from the logic to the nearest spare of each kind
    def centre(name):
        master, (_, x, y, orient) = components[name]
        width, height = lef[master]["size"]
        if orient in ROTATED:
            width, height = height, width
        return x / units + width / 2, y / units + height / 2

    logic = [name for name, (master, place) in components.items()
             if place and lef[master]["class"] == "CORE" and not master.startswith(LEFT_OUT)
             and not name.startswith("spare_")]
    queries = [centre(name) for name in logic]
    lines = []
    for kind in kinds:
        if kind == "tie":
            continue
        points = [centre(name) for name, (_, other, _) in spares.items() if other == kind and components[name][1]]
        distances = nearest(points, queries, 100.0)
        if not points or not queries:
            findings.fail(f"{kind}: {len(points)} placed spares, {len(queries)} logic cells")
            continue
        far = max(range(len(distances)), key=distances.__getitem__)
        x, y = queries[far]
        lines.append(f"  {kind:6} {distances[far]:7.1f} um from {logic[far]} at ({x:.1f}, {y:.1f})")
        over = sum(1 for distance in distances if distance > args.limit)
        if over:
            findings.fail(f"{kind}: {over} cells farther than {args.limit:g} um from a spare, "
                          f"farthest {logic[far]} at {distances[far]:.1f} um")
    findings.report("\n".join([f"distances from {len(logic)} logic cells to the nearest spare, "
                               f"at most {args.limit:g} um"] + lines))

    # placement
    boxes = {}
    fixed = 0
    for name, (group, _, master) in sorted(spares.items()):
        place = components[name][1]
        if place is None or place[0] != "FIXED":
            findings.fail(f"{name} is {place[0] if place else 'unplaced'}, not FIXED")
        if place is None:
            continue
        fixed += place[0] == "FIXED"
        width, height = lef[master]["size"]
        if place[3] in ROTATED:
            width, height = height, width
        x, y = place[1] / units, place[2] / units
        box = boxes.get(group, (x, y, x + width, y + height))
        boxes[group] = (min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height))
    largest = (0.0, 0.0)
    for group, (x0, y0, x1, y1) in sorted(boxes.items()):
        largest = max(largest[0], x1 - x0), max(largest[1], y1 - y0)
        if x1 - x0 > args.box[0] + 1e-6 or y1 - y0 > args.box[1] + 1e-6:
            findings.fail(f"{group} spans {x1 - x0:.2f} x {y1 - y0:.2f} um, more than "
                          f"{args.box[0]:g} x {args.box[1]:g} um")
    findings.report(f"placement {fixed} of {len(spares)} spares FIXED, largest group {largest[0]:.2f} x "
                    f"{largest[1]:.2f} um (at most {args.box[0]:g} x {args.box[1]:g} um)")

    if placed is not None:
        kept = 0
        for name, (_, _, master) in sorted(spares.items()):
            before = placed.get(name)
            now = components[name]
            if before is None:
                findings.fail(f"{name} is not in {args.placed}")
            elif before[0] != now[0] or before[1] is None or now[1] is None or before[1][1:] != now[1][1:]:
                where = [f"{view[0]} at {view[1][1:] if view[1] else 'no place'}" for view in (before, now)]
                findings.fail(f"{name} was {where[0]} when placed, is {where[1]}")
            else:
                kept += 1
        findings.report(f"kept {kept} of {len(spares)} spares with the master, place and orientation of {args.placed}")

    if args.table:
        Path(args.table).parent.mkdir(parents=True, exist_ok=True)
        with open(args.table, "w") as handle:
            extra = "\tuse\tfunction" if listed is not None else ""
            handle.write(f"# group\tkind\tinstance\tmaster\tx um\ty um\tchain\tposition{extra}\n")
            for name, (group, kind, master) in sorted(spares.items()):
                place = components[name][1]
                x, y = (f"{place[1] / units:.2f}", f"{place[2] / units:.2f}") if place else ("-", "-")
                chain, position = places.get(name, ("-", "-"))
                fields = [group, kind, name, master, x, y, chain, position]
                if listed is not None:
                    fields += ["used" if name in used else "unused", listed.get(name, "-")]
                handle.write("\t".join(map(str, fields)) + "\n")
        print(f"table {args.table}")

    plural = "s" * (findings.count != 1)
    print(f"spares: FAIL ({findings.count} finding{plural})" if findings.count else "spares: PASS")
    return 1 if findings.count else 0


if __name__ == "__main__":
    sys.exit(main())
