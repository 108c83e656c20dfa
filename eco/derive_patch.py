#!/usr/bin/env python3
"""Derive a functional patch from a routed netlist and a resynthesized one.

difference: both netlists are simulated on the same random values of every
register output, input port and SRAM output, with the test inputs held. The
points whose next-state function differs are the change, and their two cones
are written out as one module whose outputs are the difference of the two
functions (and the inputs of new registers), for synthesis to reduce.
patch: the reduced difference is walked back from each output to the first
nets whose function a net of the routed netlist has, each match proved by
exhaustive simulation over the variables that both depend on. The gates in
between, and an XOR with the old function at each changed point, are written
out as the patch module for synthesis onto the spare kinds.
cells: the mapped patch as a table for the layout step.

Exits with 1 when the patch cannot be derived and with 2 when an input cannot
be read.
"""

import argparse
import fnmatch
import hashlib
import json
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts" / "measure"))
from spares import read_lef, read_netlist  # noqa: E402
from utilization import Unreadable, lef_paths  # noqa: E402

SPARE = re.compile(r"spare_c\d\d_r\d\d_")
TIE = re.compile(r"sg13g2_tie(lo|hi)$")
CLOCK_GATE = re.compile(r"sg13g2_\w*lgcp\w*$")
LEFT_OUT = re.compile(r"sg13g2_(fill|decap|antenna)\w*$")
FLOP_DATA = ("D", "RESET_B")
COMPILED = {}


class Failed(Exception):
    pass


def read_liberty(path):
    # output functions of each combinational cell, and the sequential cells
    cells, sequential = {}, set()
    cell = pin = None
    depth = 0
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        if match and depth == 1:
            cell = match.group(1)
            cells[cell] = {}
        match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", text)
        if match and cell and depth == 2:
            pin = match.group(1)
        if cell and re.match(r"(ff|latch|statetable)\s*\(", text):
            sequential.add(cell)
        match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
        if match and cell and pin and depth == 3:
            cells[cell][pin] = match.group(1)
        depth += text.count("{") - text.count("}")
        if depth < 3:
            pin = None
        if depth < 2:
            cell = None
    if not cells:
        raise Unreadable(f"{path}: no cell")
    return cells, sequential


def to_python(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w\s~&|^()]*", text):
        raise Unreadable(f"unparsed Liberty function '{function}'")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)


def to_verilog(function, pins):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: pins[m.group(1)], text)


class Netlist:
    def __init__(self, path, lef, liberty, sequential, held):
        self.design = read_netlist(path, lef)
        self.path = path
        self.liberty, self.sequential, self.held = liberty, sequential, held
        design = self.design
        self.driver = {}
        for net, pins in design.nets.items():
            for inst, pin in pins:
                if design.driving(inst, pin):
                    if net in self.driver:
                        raise Unreadable(f"{path}: net {net} has two drivers")
                    self.driver[net] = (inst, pin)
        self.inputs = {}
        for net, pins in design.nets.items():
            for inst, pin in pins:
                if inst != "PIN" and not design.driving(inst, pin):
                    self.inputs.setdefault(inst, {})[pin] = net

    def kind(self, inst):
        master = self.design.masters[inst]
        if master in self.sequential or CLOCK_GATE.match(master):
            return "register"
        if master.startswith("sg13g2_"):
            return "logic"
        return "macro"

    def simulate(self, words, keys=None, same=None):
        # keys: the variable that each input port of a partial netlist stands for;
        # same: registers that stand for registers of the other netlist
        design = self.design
        values = {}
        same = same or {}

        def variable(key):
            digest = hashlib.sha256(key.encode()).digest()
            generator = numpy.random.default_rng(int.from_bytes(digest[:8], "little"))
            return generator.integers(0, 2 ** 63, size=words, dtype=numpy.uint64) * numpy.uint64(2) \
                + generator.integers(0, 2, size=words, dtype=numpy.uint64)

        ones = numpy.full(words, numpy.iinfo(numpy.uint64).max, dtype=numpy.uint64)
        zeros = numpy.zeros(words, dtype=numpy.uint64)
        for net, (inst, pin) in self.driver.items():
            if inst == "PIN":
                if keys is not None:
                    key, inverted = keys[pin]
                    values[net] = ~variable(key) if inverted else variable(key)
                elif pin in self.held:
                    values[net] = ones if self.held[pin] else zeros
                else:
                    values[net] = variable(f"port {pin}")
            elif self.kind(inst) == "register":
                base = variable(f"register {same.get(inst, inst)}")
                values[net] = ~base if pin.endswith("_N") else base
            elif self.kind(inst) == "macro":
                values[net] = variable(f"macro {inst} {pin}")
        self.evaluate(values, words)
        self.values = values

    def evaluate(self, values, words, cells=None):
        # outputs of the combinational cells, or of those given, in order
        design = self.design
        zeros = numpy.zeros(words, dtype=numpy.uint64)
        ones = ~zeros
        if not hasattr(self, "ordered"):
            self.ordered = self.order()
        for inst in self.ordered:
            if cells is not None and inst not in cells:
                continue
            master = design.masters[inst]
            functions = self.liberty.get(master)
            if functions is None:
                raise Unreadable(f"{self.path}: no Liberty function for {master}")
            v = {pin: values.get(net, zeros) for pin, net in self.inputs.get(inst, {}).items()}
            for pin, function in functions.items():
                net = design.pins.get((inst, pin))
                if net is None:
                    continue
                if function in ("0", "1"):
                    values[net] = ones if function == "1" else zeros
                    continue
                missing = [name for name in re.findall(r"[A-Za-z_]\w*", function) if name not in v]
                if missing:
                    raise Unreadable(f"{self.path}: {inst} has no net on {' '.join(missing)}")
                if function not in COMPILED:
                    COMPILED[function] = compile(to_python(function), function, "eval")
                values[net] = eval(COMPILED[function])

    def support(self, net, limit):
        # the variables that a net depends on, or None beyond the limit
        if not hasattr(self, "supports"):
            self.supports = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                key = leaf[0]
                self.supports[current] = frozenset() if key.startswith("held ") or key == "undriven" \
                    else frozenset([key])
                stack.pop()
                continue
            inst = self.driver[current][0]
            pending = [item for item in self.inputs.get(inst, {}).values() if item not in self.supports]
            if pending:
                stack.extend(pending)
                continue
            result = frozenset()
            for item in self.inputs.get(inst, {}).values():
                if self.supports[item] is None:
                    result = None
                    break
                result |= self.supports[item]
            self.supports[current] = result if result is not None and len(result) <= limit else None
            stack.pop()
        return self.supports[net]

    def exhaustive(self, net, order):
        # the net's value for every assignment of the variables in order
        bits = max(len(order), 6)
        words = 2 ** bits // 64
        index = numpy.arange(2 ** bits, dtype=numpy.uint64)
        patterns = {}
        for position, key in enumerate(order):
            column = ((index >> numpy.uint64(position)) & numpy.uint64(1)).astype(numpy.uint8)
            patterns[key] = numpy.packbits(column, bitorder="little").view(numpy.uint64)
        cells, leaves = set(), {}
        self.cone(net, cells, leaves)
        zeros = numpy.zeros(words, dtype=numpy.uint64)
        values = {}
        for leaf_net, (key, inverted) in leaves.items():
            if key.startswith("held "):
                values[leaf_net] = ~zeros if key.endswith("1") else zeros
            elif key == "undriven":
                values[leaf_net] = zeros
            else:
                values[leaf_net] = ~patterns[key] if inverted else patterns[key]
        self.evaluate(values, words, cells)
        return values[net]

    def order(self):
        # combinational cells, each after the cells that drive its inputs
        design = self.design
        pending = {}
        for inst, master in design.masters.items():
            if self.kind(inst) != "logic" or LEFT_OUT.match(master):
                continue
            pending[inst] = [net for net in self.inputs.get(inst, {}).values()
                             if net in self.driver and self.driver[net][0] != "PIN"
                             and self.kind(self.driver[net][0]) == "logic"]
        state, order = {}, []
        for start in pending:
            if start in state:
                continue
            stack = [(start, iter(pending[start]))]
            state[start] = 1
            while stack:
                inst, waiting = stack[-1]
                for net in waiting:
                    source = self.driver[net][0]
                    if state.get(source) == 1:
                        raise Failed(f"{self.path}: combinational loop through {source}")
                    if source not in state:
                        state[source] = 1
                        stack.append((source, iter(pending[source])))
                        break
                else:
                    state[inst] = 2
                    order.append(inst)
                    stack.pop()
        return order

    def leaf(self, net):
        # the variable that a net outside the combinational logic stands for
        inst, pin = self.driver.get(net, (None, None))
        if inst is None:
            return ("undriven", False)
        if inst == "PIN":
            if getattr(self, "port_keys", None):
                return tuple(self.port_keys[pin])
            return (f"port {pin}", False) if pin not in self.held else (f"held {self.held[pin]}", False)
        if self.kind(inst) == "register":
            return (f"register {inst}", pin.endswith("_N"))
        if self.kind(inst) == "macro":
            return (f"macro {inst} {pin}", False)
        return None

    def cone(self, net, cells, leaves):
        # combinational cells behind a net, down to registers, ports and macros
        stack = [net]
        while stack:
            net = stack.pop()
            if net in leaves:
                continue
            leaf = self.leaf(net)
            if leaf is not None:
                leaves[net] = leaf
                continue
            inst = self.driver[net][0]
            if inst in cells:
                continue
            cells.add(inst)
            stack.extend(self.inputs.get(inst, {}).values())

    def points(self):
        # the next-state, enable, output and SRAM input points, by name
        design = self.design
        points = {}
        for inst, master in design.masters.items():
            kind = self.kind(inst)
            if kind == "logic":
                continue
            for pin, net in self.inputs.get(inst, {}).items():
                if kind == "register" and CLOCK_GATE.match(master) and pin == "GATE":
                    points[f"enable {inst}"] = net
                elif kind == "register" and pin in FLOP_DATA:
                    points[f"{pin} {inst}"] = net
                elif kind == "macro":
                    points[f"{pin} {inst}"] = net
        port_nets = {pin: net for net, pins in design.nets.items() for inst, pin in pins if inst == "PIN"}
        for port, direction in design.ports.items():
            if direction == "OUTPUT":
                points[f"port {port}"] = port_nets[port]
        return points


def compare(base, patched, ignore, same=None):
    base_points, patched_points = base.points(), patched.points()
    for spare, register in (same or {}).items():
        for pin in FLOP_DATA:
            if f"{pin} {spare}" in base_points:
                base_points[f"{pin} {register}"] = base_points.pop(f"{pin} {spare}")
    for points in (base_points, patched_points):
        for name in [name for name in points if any(fnmatch.fnmatchcase(name, pattern) for pattern in ignore)]:
            del points[name]
    changed, new, same = [], [], 0
    for name, net in sorted(patched_points.items()):
        if name not in base_points:
            new.append(name)
        elif (base.values[base_points[name]] != patched.values[net]).any():
            changed.append(name)
        else:
            same += 1
    base_only = [name for name in base_points if name not in patched_points]
    unexpected = [name for name in base_only if not SPARE.search(name)]
    if unexpected:
        raise Failed(f"{len(unexpected)} points of the routed netlist are missing from the patched one, "
                     f"such as {unexpected[0]}")
    new_registers = sorted({name.split(" ", 1)[1] for name in new if name.startswith(("D ", "RESET_B "))})
    odd = [name for name in new if not name.startswith(("D ", "RESET_B "))]
    if odd:
        raise Failed(f"new points other than registers: {' '.join(odd)}")
    if not changed and not new_registers and not same:
        raise Failed("the two netlists have the same function")

    # new registers reset like the spare flops, by the block's reset, on the free clock
    spare_resets = {base.values[net].tobytes() for name, net in base_points.items()
                    if name.startswith("RESET_B ") and SPARE.search(name)}
    for register in new_registers:
        master = patched.design.masters[register]
        if not re.match(r"sg13g2_dfrbpq?_\d+$", master):
            raise Failed(f"new register {register} is a {master}, which no spare flop can stand for")
        if patched.values[patched_points[f"RESET_B {register}"]].tobytes() not in spare_resets:
            raise Failed(f"new register {register} is not reset by the spare flops' reset")
        if patched.driver.get(patched.inputs[register]["CLK"], ("", ""))[0] != "PIN":
            raise Failed(f"new register {register} is not on the free clock")
    summary = (f"points compared {len(patched_points)}: {same} equal, {len(changed)} changed, "
               f"{len(new)} new, {len(base_only)} on spares only")
    return base_points, patched_points, changed, new_registers, summary


def cone_lines(netlist, cells, wire):
    lines = []
    for inst in sorted(cells):
        master = netlist.design.masters[inst]
        pins = {pin: wire(net) for pin, net in netlist.inputs[inst].items()}
        for pin, function in sorted(netlist.liberty[master].items()):
            net = netlist.design.pins.get((inst, pin))
            if net is None:
                continue
            if function in ("0", "1"):
                lines.append(f"  assign {wire(net)} = 1'b{function};")
            else:
                lines.append(f"  assign {wire(net)} = {to_verilog(function, pins)};")
    return lines


def write_module(path, name, inputs, outputs, wires, lines):
    text = [f"module {name} ("]
    text.append(",\n".join([f"  input  logic {port}" for port in inputs] + [f"  output logic {port}" for port in outputs]))
    text.append(");")
    for start in range(0, len(wires), 16):
        text.append("  logic " + ", ".join(wires[start:start + 16]) + ";")
    text += lines
    text.append("endmodule")
    Path(path).write_text("\n".join(text) + "\n")


def difference(base, patched, args):
    # for each changed point the difference of the two functions, and the new registers' inputs
    same = dict(item.split("=", 1) for item in args.same)
    base_points, patched_points, changed, new_registers, summary = compare(base, patched, args.ignore, same)
    keys, lines, outputs, roles = {}, [], [], []
    wires = []

    def namer(prefix):
        names = {}

        def wire(net):
            if net in leaves_of[prefix]:
                key = leaves_of[prefix][net]
                if key[0].startswith("held "):
                    return f"1'b{key[0][-1]}"
                if key[0] == "undriven":
                    return "1'b0"
                if key not in keys:
                    keys[key] = f"leaf{len(keys)}"
                return keys[key]
            if net not in names:
                names[net] = f"{prefix}{len(names)}"
                wires.append(names[net])
            return names[net]
        return wire

    leaves_of = {"b": {}, "p": {}}
    base_cells, patched_cells = set(), set()
    for name in changed:
        base.cone(base_points[name], base_cells, leaves_of["b"])
    for name in changed + [f"D {register}" for register in new_registers]:
        patched.cone(patched_points[name], patched_cells, leaves_of["p"])
    base_wire, patched_wire = namer("b"), namer("p")
    lines += cone_lines(base, base_cells, base_wire)
    lines += cone_lines(patched, patched_cells, patched_wire)
    for index, name in enumerate(changed):
        lines.append(f"  assign d{index} = {patched_wire(patched_points[name])} ^ {base_wire(base_points[name])};")
        outputs.append(f"d{index}")
        roles.append({"port": f"d{index}", "role": "difference", "point": name, "net": base_points[name]})
    for index, register in enumerate(new_registers):
        lines.append(f"  assign f{index} = {patched_wire(patched_points['D ' + register])};")
        outputs.append(f"f{index}")
        roles.append({"port": f"f{index}", "role": "new_register_d", "point": f"D {register}"})
    inputs = sorted(keys.values(), key=lambda name: int(name[4:]))
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_module(out / "difference.sv", "patch_difference", inputs, outputs, wires, lines)
    record = {"leaves": {port: list(key) for key, port in keys.items()}, "outputs": roles,
              "new_registers": new_registers}
    (out / "difference.json").write_text(json.dumps(record, indent=1) + "\n")
    report = [summary, f"changed: {' '.join(changed)}", f"new registers: {' '.join(new_registers)}",
              f"difference: {len(base_cells)} cells of the routed cones, {len(patched_cells)} of the patched, "
              f"{len(inputs)} leaves"]
    (out / "difference.rpt").write_text("\n".join(report) + "\n")
    return "\n".join(report)


def patch(base, reduced, record, args):
    # the reduced difference on the routed netlist's own nets, as the patch module
    total = args.words * 64
    equal = {}
    for net, value in base.values.items():
        inst = base.driver.get(net, ("PIN", ""))[0]
        if SPARE.search(inst) or (inst != "PIN" and TIE.match(base.design.masters[inst])):
            continue
        equal.setdefault(value.tobytes(), []).append(net)
    for nets in equal.values():
        nets.sort(key=lambda name: rank(base, name))
    new_q = {}
    for port, (key, inverted) in record["leaves"].items():
        if key.startswith("register ") and key[9:] in record["new_registers"]:
            new_q[port] = (key[9:], inverted)
    port_nets = {pin: net for net, pins in reduced.design.nets.items() for inst, pin in pins if inst == "PIN"}

    cells, inputs, constants, seen = [], {}, {}, set()
    reduced.port_keys = record["leaves"]
    proofs = {"proved": 0, "refused": 0}

    def proved(net, candidate, inverted):
        # equal for every value of the variables both depend on, of which there are few
        mine, theirs = reduced.support(net, args.support), base.support(candidate, args.support)
        if mine is None or mine != theirs or not mine:
            proofs["refused"] += 1
            return False
        order = sorted(mine)
        same = (reduced.exhaustive(net, order) == (base.exhaustive(candidate, order) ^ (inverted * ~numpy.uint64(0)))).all()
        proofs["proved" if same else "refused"] += 1
        return bool(same)

    def walk(net):
        if net in seen:
            return
        seen.add(net)
        inst, pin = reduced.driver.get(net, ("PIN", ""))
        if inst == "PIN" and pin in new_q:
            inputs[net] = ("register", new_q[pin][0], new_q[pin][1])
            return
        value = reduced.values[net]
        for inverted, key in ((False, value.tobytes()), (True, (~value).tobytes())):
            for candidate in equal.get(key, [])[:8]:
                if proved(net, candidate, inverted):
                    inputs[net] = ("net", candidate, inverted)
                    return
        if inst == "PIN" or reduced.kind(inst) != "logic":
            raise Failed(f"net {net} of the reduced difference has no match and is driven by {inst}")
        cells.append(inst)
        for input_net in reduced.inputs.get(inst, {}).values():
            walk(input_net)

    for role in record["outputs"]:
        walk(port_nets[role["port"]])

    names = {}

    def wire(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    ordered = sorted(inputs, key=lambda net: (inputs[net][0], inputs[net][1], net))
    lines, rows = [], ["# generated by eco/derive_patch.py: port, role, then the object or the nets of equal function"]
    for index, net in enumerate(ordered):
        kind, source, inverted = inputs[net]
        lines.append(f"  assign {wire(net)} = {'~' if inverted else ''}in{index};")
        if kind == "register":
            rows.append(f"in{index}\tnew_register_q\t{source}")
        else:
            rows.append(f"in{index}\tnet\t{source}")
    for net, value in sorted(constants.items()):
        lines.append(f"  assign {wire(net)} = 1'b{value};")
    lines += cone_lines(reduced, cells, wire)
    outputs = []
    for index, role in enumerate(record["outputs"]):
        pin, inst = role["point"].split(" ", 1)
        source = wire(port_nets[role["port"]])
        if role["role"] == "difference":
            old = f"in{len(ordered) + len(outputs)}"
            lines.append(f"  assign out{index} = {source} ^ {old};")
            rows.append(f"{old}\tnet\t{role['net']}")
        else:
            lines.append(f"  assign out{index} = {source};")
        outputs.append(f"out{index}")
        rows.append(f"out{index}\t{'new_register_d' if role['role'] == 'new_register_d' else 'pin_' + pin}\t{inst}")
    count = len(ordered) + sum(1 for role in record["outputs"] if role["role"] == "difference")
    out = Path(args.out)
    write_module(out / "patch.sv", args.module, [f"in{index}" for index in range(count)], outputs,
                 sorted(set(names.values()), key=lambda name: int(name[1:])), lines)
    (out / "points.tsv").write_text("\n".join(rows) + "\n")
    report = [f"matches proved by exhaustive simulation {proofs['proved']}, refused {proofs['refused']}",
              f"patch: {len(cells)} cells of the reduced difference, {len(ordered)} inputs "
              f"({sum(1 for i in inputs.values() if i[2])} inverted), {len(constants)} constants, "
              f"{len(outputs)} outputs", f"random values a net: {total}"]
    (out / "patch.rpt").write_text("\n".join(report) + "\n")
    return "\n".join(report)


def cells(netlist, args):
    # the mapped patch, a line a cell: instance, master, then pin=net
    rows = ["# generated by eco/derive_patch.py: instance, master, then each pin and its net"]
    design = netlist.design
    for inst in sorted(design.masters):
        master = design.masters[inst]
        if not master.startswith("sg13g2_") or netlist.kind(inst) != "logic":
            raise Failed(f"{inst} of the mapped patch is a {master}, which no spare logic cell is")
        pins = sorted((pin, net) for (cell, pin), net in design.pins.items() if cell == inst)
        rows.append("\t".join([inst, master] + [f"{pin}={net}" for pin, net in pins]))
    if len(rows) == 1:
        raise Failed("the mapped patch has no cell")
    Path(args.out, "cells.tsv").write_text("\n".join(rows) + "\n")
    return f"mapped patch: {len(rows) - 1} cells"


def rank(netlist, name):
    # register outputs first, then logic, then ports; shorter names first
    inst = netlist.driver.get(name, ("PIN", ""))[0]
    kind = "port" if inst == "PIN" else netlist.kind(inst)
    return ({"register": 0, "logic": 1}.get(kind, 2), len(name), name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("step", choices=["difference", "patch", "cells"])
    parser.add_argument("base", help="routed netlist of the release, such as build/final/trammel_srch.v")
    parser.add_argument("other", help="difference: netlist of the patched RTL from the release's synthesis script; "
                        "patch: the difference as synthesized; cells: the patch as mapped onto spare kinds")
    parser.add_argument("--liberty", required=True, help="the cells' Liberty file")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0", "test_mode=0"],
                        help="input ports held in functional operation")
    parser.add_argument("--ignore", nargs="*", default=["port scan_out*"],
                        help="points that scan stitching adds, left out of the comparison")
    parser.add_argument("--same", nargs="*", default=[], metavar="SPARE=REGISTER",
                        help="difference: a spare flop of the routed netlist that holds a register of the patched one")
    parser.add_argument("--support", type=int, default=20,
                        help="patch: most variables of a net that is matched, by exhaustive simulation")
    parser.add_argument("--words", type=int, default=1024, help="64-bit words of random values a net")
    parser.add_argument("--module", default="spare_patch")
    parser.add_argument("--out", required=True, help="folder of the step's files")
    args = parser.parse_args()

    try:
        held = {}
        for item in args.hold:
            name, _, value = item.partition("=")
            if value not in ("0", "1"):
                raise Unreadable(f"--hold {item}: not PORT=0 or PORT=1")
            held[name] = int(value)
        liberty, sequential = read_liberty(args.liberty)
        masters = set()
        for path in (args.base, args.other):
            text = Path(path).read_text() if Path(path).is_file() else ""
            if not text:
                raise Unreadable(f"no netlist at {path}")
            masters |= set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", text, flags=re.M))
        lef = read_lef(lef_paths(masters))
        base = Netlist(args.base, lef, liberty, sequential, held)
        other = Netlist(args.other, lef, liberty, sequential, {} if args.step == "patch" else held)
        record = None
        if args.step == "cells":
            pass
        elif args.step == "difference":
            for name in held:
                if name not in base.design.ports or name not in other.design.ports:
                    raise Unreadable(f"held port {name} is not a port of both netlists")
        else:
            path = Path(args.out) / "difference.json"
            try:
                record = json.loads(path.read_text())
            except (OSError, ValueError) as error:
                raise Unreadable(f"no record of the difference step: {error}")
    except Unreadable as error:
        print(f"derive_patch: cannot read: {error}")
        return 2

    try:
        if args.step == "cells":
            print(cells(other, args))
            return 0
        base.simulate(args.words, same=dict(item.split("=", 1) for item in args.same))
        if args.step == "difference":
            other.simulate(args.words)
            report = difference(base, other, args)
        else:
            other.simulate(args.words, keys={port: tuple(key) for port, key in record["leaves"].items()})
            report = patch(base, other, record, args)
    except Failed as error:
        print(f"derive_patch: FAIL: {error}")
        return 1
    print(report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
