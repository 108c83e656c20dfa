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
import ast
import fnmatch
import hashlib
import json
import re
import subprocess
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

    def loads(self, net):
        return sum(1 for inst, pin in self.design.nets.get(net, ()) if not self.design.driving(inst, pin))

    def kind(self, inst):
        master = self.design.masters[inst]
        if master in self.sequential or CLOCK_GATE.match(master):
            return "register"
        if master.startswith("sg13g2_"):
            return "logic"
        return "macro"

    def simulate(self, words, keys=None, same=None, fixed=None):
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
                    value = fixed[key[4:]] if key.startswith("cut ") else variable(key)
                    values[net] = ~value if inverted else value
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
        found, seen, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf(current)
            if leaf is not None:
                if not leaf[0].startswith("held ") and leaf[0] != "undriven":
                    found.add(leaf[0])
                    if len(found) > limit:
                        return None
                continue
            stack.extend(self.inputs.get(self.driver[current][0], {}).values())
        return frozenset(found)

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
        if net in getattr(self, "cut", {}):
            return self.cut[net]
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


class Prover:
    # equality of two nets over the variables of their cones: by exhaustive
    # simulation where they depend on few, by the SAT solver otherwise
    def __init__(self, args):
        self.args = args
        self.counts = {"proved": 0, "refused": 0}
        self.folder = Path(args.out) / "sat"
        self.folder.mkdir(parents=True, exist_ok=True)

    def equal(self, first, net, second, other, inverted):
        result = self.decide(first, net, second, other, inverted)
        self.counts["proved" if result else "refused"] += 1
        return result

    def decide(self, first, net, second, other, inverted):
        mine, theirs = first.support(net, self.args.support), second.support(other, self.args.support)
        if mine is not None and theirs is not None:
            if mine != theirs or not mine:
                return False
            order = sorted(mine)
            flip = ~numpy.uint64(0) if inverted else numpy.uint64(0)
            return bool((first.exhaustive(net, order) == (second.exhaustive(other, order) ^ flip)).all())
        if not self.args.sat:
            return False
        cnf = Cnf()
        left = cnf.cone(first, net, "a")
        right = cnf.cone(second, other, "b")
        if inverted:
            right = -right
        cnf.clauses.append([cnf.xor(left, right)])
        return self.solve(cnf)

    def solve(self, cnf, model=None):
        # true when the clauses cannot be met; else the solution's true variables go into model
        if not self.args.sat:
            return False
        path = self.folder / "miter.cnf"
        cnf.write(path)
        try:
            result = subprocess.run(self.args.sat.split() + [str(path), str(self.folder / "miter.lrat")],
                                    capture_output=True, text=True, timeout=self.args.sat_seconds)
        except subprocess.TimeoutExpired:
            return False
        except OSError as error:
            raise Failed(f"the SAT solver cannot start: {error}")
        if result.returncode == 10 and model is not None:
            for line in result.stdout.splitlines():
                if line.startswith("v "):
                    model.update(int(word) for word in line.split()[1:] if int(word) > 0)
        return result.returncode == 20


class Cnf:
    # Tseitin clauses of the cells of a cone, with the variables shared by name
    def __init__(self):
        self.count = 0
        self.names = {}
        self.clauses = []
        self.true = self.new()
        self.clauses.append([self.true])

    def new(self):
        self.count += 1
        return self.count

    def named(self, name):
        if name not in self.names:
            self.names[name] = self.new()
        return self.names[name]

    def gate(self, kind, first, second):
        out = self.new()
        if kind == "and":
            self.clauses += [[-out, first], [-out, second], [out, -first, -second]]
        elif kind == "or":
            self.clauses += [[out, -first], [out, -second], [-out, first, second]]
        else:
            self.clauses += [[-out, first, second], [-out, -first, -second], [out, -first, second], [out, first, -second]]
        return out

    def xor(self, first, second):
        return self.gate("xor", first, second)

    def expression(self, node, pins):
        if isinstance(node, ast.Expression):
            return self.expression(node.body, pins)
        if isinstance(node, ast.Name):
            return pins[node.id]
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return -self.expression(node.operand, pins)
        if isinstance(node, ast.BinOp):
            kind = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}.get(type(node.op))
            if kind:
                return self.gate(kind, self.expression(node.left, pins), self.expression(node.right, pins))
        raise Failed(f"cannot encode {ast.dump(node)}")

    def cone(self, netlist, net, side):
        cells, leaves = set(), {}
        netlist.cone(net, cells, leaves)

        def literal(item):
            if item in leaves:
                key, inverted = leaves[item]
                if key.startswith("held "):
                    value = self.true if key.endswith("1") else -self.true
                elif key == "undriven":
                    value = -self.true
                else:
                    value = self.named(key)
                return -value if inverted else value
            return self.named(f"{side} {item}")

        for inst in netlist.ordered:
            if inst not in cells:
                continue
            pins = {pin: literal(item) for pin, item in netlist.inputs.get(inst, {}).items()}
            for pin, function in netlist.liberty[netlist.design.masters[inst]].items():
                output = netlist.design.pins.get((inst, pin))
                if output is None:
                    continue
                if function in ("0", "1"):
                    value = self.true if function == "1" else -self.true
                else:
                    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
                    value = self.expression(ast.parse(text, mode="eval"), pins)
                target = self.named(f"{side} {output}")
                self.clauses += [[-target, value], [target, -value]]
        return literal(net)

    def write(self, path):
        lines = [f"p cnf {self.count} {len(self.clauses)}"] + [" ".join(map(str, clause)) + " 0" for clause in self.clauses]
        Path(path).write_text("\n".join(lines) + "\n")


def compare(base, patched, ignore, same=None, spares=True):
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
    for register in new_registers if spares else []:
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
                key, inverted = leaves_of[prefix][net]
                if key.startswith("held "):
                    return f"1'b{int(key[-1]) ^ inverted}"
                if key == "undriven":
                    return f"1'b{int(inverted)}"
                if key not in keys:
                    keys[key] = f"leaf{len(keys)}"
                return f"~{keys[key]}" if inverted else keys[key]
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
    record = {"leaves": {port: [key, False] for key, port in keys.items()}, "outputs": roles,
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

    cells, inputs, constants, seen, alias = [], {}, {}, set(), {}
    reduced.port_keys = record["leaves"]
    prover = Prover(args)

    def proved(net, candidate, inverted):
        return prover.equal(reduced, net, base, candidate, inverted)

    def walk(net):
        if net in seen:
            return
        seen.add(net)
        inst, pin = reduced.driver.get(net, ("PIN", ""))
        if inst == "PIN" and pin in new_q:
            # one port for each new register, however it is reached
            alias[net] = ("register", new_q[pin][0])
            inputs[alias[net]] = ("register", new_q[pin][0], False)
            return
        value = reduced.values[net]
        for inverted, key in ((False, value.tobytes()), (True, (~value).tobytes())):
            for candidate in [item for item in equal.get(key, []) if base.loads(item) < args.fanout][:8]:
                if proved(net, candidate, inverted):
                    inputs[net] = ("net", candidate, inverted)
                    return
        if inst == "PIN" or reduced.kind(inst) != "logic":
            raise Failed(f"net {net} of the reduced difference has no match and is driven by {inst}")
        cells.append(inst)
        for input_net in reduced.inputs.get(inst, {}).values():
            walk(input_net)

    # Each difference is first sought as a function of a few nets of the old
    # point's own cone, which a SAT proof then holds for every input.
    products = {}
    for role in record["outputs"]:
        net = port_nets[role["port"]]
        found = None
        if role["role"] == "difference":
            found = resubstitute(base, reduced, net, role["net"], new_q, prover, args.fanout)
        if found:
            products[role["port"]] = found
            for divisor in found[0]:
                if divisor[0] == "register":
                    inputs[("register", divisor[1])] = ("register", divisor[1], False)
                else:
                    inputs[("net", divisor[1])] = ("net", divisor[1], False)
        else:
            walk(net)

    names = {}

    def wire(net):
        net = alias.get(net, net)
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    ordered = sorted(inputs, key=lambda net: (inputs[net][0], inputs[net][1], str(net)))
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
    resubstituted = len(products)
    for port, (divisors, minterms) in products.items():
        terms = []
        for minterm in minterms:
            literals = [("" if value else "~") + wire(("register", name) if kind == "register" else ("net", name))
                        for (kind, name), value in zip(divisors, minterm)]
            terms.append("(" + " & ".join(literals) + ")")
        lines.append(f"  assign {wire(port_nets[port])} = {' | '.join(terms) if terms else chr(39).join(['1', 'b0'])};")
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
    report = [f"differences as functions of the old cones' nets: {resubstituted} of "
              f"{sum(1 for role in record['outputs'] if role['role'] == 'difference')}",
              f"matches proved {prover.counts['proved']}, refused {prover.counts['refused']}",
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


def splice(base, patched, args):
    # the release's synthesized netlist with the patched netlist's changed cones
    # copied in: the resynthesized RTL, with the logic that the change leaves
    # alone kept as the release built it
    base_points, patched_points, changed, new_registers, summary = compare(base, patched, args.ignore, spares=False)
    prover = Prover(args)
    equal = {}
    for net, value in base.values.items():
        equal.setdefault(value.tobytes(), []).append(net)
    for nets in equal.values():
        nets.sort(key=lambda name: rank(base, name))
    mapped, copied, seen = {}, [], set()
    new_q = {patched.design.pins[(register, "Q")]: register for register in new_registers}

    def walk(net):
        if net in seen:
            return
        seen.add(net)
        if net in new_q:
            return
        value = patched.values[net]
        for inverted, key in ((False, value.tobytes()), (True, (~value).tobytes())):
            for candidate in equal.get(key, [])[:4]:
                if prover.equal(patched, net, base, candidate, inverted):
                    mapped[net] = (candidate, inverted)
                    return
        inst = patched.driver.get(net, ("PIN", ""))[0]
        if inst == "PIN" or patched.kind(inst) != "logic":
            raise Failed(f"net {net} of the patched netlist has no proved partner and is driven by {inst}")
        copied.append(inst)
        for item in patched.inputs.get(inst, {}).values():
            walk(item)

    for name in changed:
        walk(patched_points[name])
    for register in new_registers:
        for item in patched.inputs[register].values():
            walk(item)

    # names in the spliced netlist
    def escape(name):
        return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "

    names, inverters = {}, []

    def wire(net):
        if net in mapped:
            target, inverted = mapped[net]
            if not inverted:
                return escape(target)
            if net not in names:
                names[net] = f"eco_splice_{len(names)}"
                inverters.append((target, names[net]))
            return names[net]
        if net in new_q:
            return escape(net)
        if net not in names:
            names[net] = f"eco_splice_{len(names)}"
        return names[net]

    statements = []
    for index, inst in enumerate(sorted(copied) + new_registers):
        master = patched.design.masters[inst]
        label = escape(inst) if inst in new_registers else f"eco_splice_cell_{index}"
        pins = sorted((pin, net) for (cell, pin), net in patched.design.pins.items() if cell == inst)
        statements.append(f"  {master} {label} (" + ", ".join(f".{pin}({wire(net)})" for pin, net in pins) + ");")
    for index, (target, name) in enumerate(inverters):
        statements.append(f"  sg13g2_inv_1 eco_splice_inverter_{index} (.A({escape(target)}), .Y({name}));")
    declarations = [f"  wire {name};" for name in sorted(set(names.values()))]
    declarations += [f"  wire {escape(net)};" for net in sorted(new_q)]

    text = Path(base.path).read_text()
    for name in changed:
        pin, inst = name.split(" ", 1)
        head = text.find(f" {escape(inst)} (")
        if head < 0:
            raise Failed(f"no instance {inst} in {base.path}")
        end = text.index(");", head)
        block = text[head:end]
        old = f".{pin}({escape(base_points[name]) if not escape(base_points[name]).endswith(' ') else escape(base_points[name])})"
        if old not in block:
            raise Failed(f"{inst} has no connection {old}")
        text = text[:head] + block.replace(old, f".{pin}({wire(patched_points[name])})") + text[end:]
    tail = text.rindex("endmodule")
    text = text[:tail] + "\n".join(declarations + statements) + "\n" + text[tail:]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "trammel_srch.v").write_text(f"/* written by eco/derive_patch.py splice from {Path(base.path).name} and the patched netlist */\n" + text)
    report = [summary, f"spliced: {len(copied)} cells of the patched netlist copied, {len(new_registers)} registers added, "
              f"{len(mapped)} nets taken from the release's netlist, {len(inverters)} inverters",
              f"proofs {prover.counts['proved']}, refused {prover.counts['refused']}"]
    (out / "splice.rpt").write_text("\n".join(report) + "\n")
    return "\n".join(report)


def bits(value):
    return numpy.unpackbits(value.view(numpy.uint8), bitorder="little")


def resubstitute(base, reduced, net, point, new_q, prover, fanout, most=14, rounds=40, patterns=8192):
    # a few nets of the old point's cone, and new registers, that the difference
    # is a function of: chosen on simulated values, proved by the SAT solver, and
    # chosen again with each counterexample that it finds
    cells, leaves = set(), {}
    base.cone(point, cells, leaves)
    candidates = {}
    for inst in cells:
        for pin in base.liberty[base.design.masters[inst]]:
            item = base.design.pins.get((inst, pin))
            if item is not None and item != point and not SPARE.search(inst):
                candidates[item] = ("net", item)
    for item, (key, inverted) in leaves.items():
        if not key.startswith(("held ", "undriven")):
            candidates[item] = ("net", item)
    support = reduced.support(net, 256) or frozenset()
    for key in support:
        register = key[len("register "):]
        if key.startswith("register ") and (register, "Q") in base.design.pins:
            candidates[base.design.pins[(register, "Q")]] = ("net", base.design.pins[(register, "Q")])
    port_nets = {pin: item for item, pins in reduced.design.nets.items() for inst, pin in pins if inst == "PIN"}
    fixed = []
    for port, (register, inverted) in new_q.items():
        if f"register {register}" in support:
            fixed.append((("register", register), port_nets[port]))
    # a net at the fanout limit can take no load of the patch
    names = sorted((item for item in candidates if base.loads(item) < fanout), key=lambda item: rank(base, item))
    if len(support) <= 16:
        # every value of the few variables, and only the nets that depend on no other
        order = sorted(support)
        names = [item for item in names if (base.support(item, 16) or {"none"}) <= support]
        columns = {("net", item): bits(base.exhaustive(item, order)) for item in names}
        for divisor, item in fixed:
            columns[divisor] = bits(reduced.exhaustive(item, order))
        target = bits(reduced.exhaustive(net, order))
    else:
        columns = {("net", item): bits(base.values[item])[:patterns] for item in names}
        for divisor, item in fixed:
            columns[divisor] = bits(reduced.values[item])[:patterns]
        target = bits(reduced.values[net])[:patterns]
    red_cells, red_leaves = set(), {}
    reduced.cone(net, red_cells, red_leaves)

    def conflicts(keys):
        # patterns whose divisor values also occur with the other value of the difference
        both = numpy.intersect1d(keys[target == 1], keys[target == 0])
        return int(numpy.isin(keys, both).sum())

    for _ in range(rounds):
        chosen = [divisor for divisor, _ in fixed]
        keys = numpy.zeros(target.size, dtype=numpy.uint64)
        for divisor in chosen:
            keys = keys * numpy.uint64(2) + columns[divisor]
        left = conflicts(keys)
        while left and len(chosen) < most:
            # fewest conflicting patterns, then the most groups among them
            trials = []
            for position, item in enumerate(names):
                if ("net", item) in chosen:
                    continue
                trial = keys * numpy.uint64(2) + columns[("net", item)]
                count = conflicts(trial)
                trials.append((count, -numpy.unique(trial[numpy.isin(keys, numpy.unique(keys))]).size if count else 0,
                               position, item))
            best = min(trials, default=None)
            if best is None:
                return None
            left = best[0]
            chosen.append(("net", best[3]))
            keys = keys * numpy.uint64(2) + columns[("net", best[3])]
        if left:
            return None
        width = len(chosen)
        minterms = [tuple(int(key) >> (width - 1 - position) & 1 for position in range(width))
                    for key in numpy.unique(keys[target == 1])]

        cnf = Cnf()
        changed = cnf.cone(reduced, net, "a")
        literals = [cnf.named(f"register {name}") if kind == "register" else cnf.cone(base, name, "b")
                    for kind, name in chosen]
        total = -cnf.true
        for minterm in minterms:
            term = cnf.true
            for literal, value in zip(literals, minterm):
                term = cnf.gate("and", term, literal if value else -literal)
            total = cnf.gate("or", total, term)
        cnf.clauses.append([cnf.xor(changed, total)])
        model = set()
        if prover.solve(cnf, model):
            return chosen, minterms
        if not model:
            return None

        # the counterexample as one more pattern
        assignment = {name: number in model for name, number in cnf.names.items() if not name.startswith(("a ", "b "))}

        def leaf_value(key, inverted):
            value = key.endswith("1") if key.startswith("held ") else assignment.get(key, False)
            return numpy.full(1, numpy.iinfo(numpy.uint64).max if value != inverted else 0, dtype=numpy.uint64)

        values = {item: leaf_value(*leaf) for item, leaf in leaves.items()}
        base.evaluate(values, 1, cells)
        red_values = {item: leaf_value(*leaf) for item, leaf in red_leaves.items()}
        reduced.evaluate(red_values, 1, red_cells)
        for item in names:
            columns[("net", item)] = numpy.append(columns[("net", item)], numpy.uint8(values[item][0] & 1))
        for divisor, item in fixed:
            columns[divisor] = numpy.append(columns[divisor], numpy.uint8(red_values[item][0] & 1))
        target = numpy.append(target, numpy.uint8(red_values[net][0] & 1))
    return None


def rank(netlist, name):
    # register outputs first, then logic, then ports; shorter names first
    inst = netlist.driver.get(name, ("PIN", ""))[0]
    kind = "port" if inst == "PIN" else netlist.kind(inst)
    return ({"register": 0, "logic": 1}.get(kind, 2), len(name), name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("step", choices=["difference", "patch", "cells", "splice"])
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
    parser.add_argument("--sat", help="command that takes a CNF file and a proof file, and exits 20 when unsatisfiable")
    parser.add_argument("--sat-seconds", type=float, default=60.0)
    parser.add_argument("--fanout", type=int, default=8, help="patch: the fanout limit; a net at it takes no new load")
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
        elif args.step in ("difference", "splice"):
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
        if args.step == "splice":
            other.simulate(args.words)
            print(splice(base, other, args))
            return 0
        if args.step == "difference":
            other.simulate(args.words)
            report = difference(base, other, args)
        else:
            other.simulate(args.words, keys={port: tuple(key) for port, key in record["leaves"].items()}, fixed=base.values)
            report = patch(base, other, record, args)
    except Failed as error:
        print(f"derive_patch: FAIL: {error}")
        return 1
    print(report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
