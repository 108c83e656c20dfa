#!/usr/bin/env python3
"""Standard-cell count and area by cell class, from a flat netlist or a DEF and the Liberty views."""

import argparse
import csv
import re
import sys
from collections import Counter, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_count import UNITS, unit_of  # noqa: E402


class Fault(Exception):
    pass


CLASSES = [
    ("plain_flops", "flip-flops, plain"),
    ("scan_flops", "flip-flops, scan"),
    ("clock_gates", "clock gates"),
    ("latches", "latches"),
    ("adders", "full and half adders"),
    ("xor", "XOR and XNOR"),
    ("and_or", "AND-OR and OR-AND (a21o, a21oi, a22oi, a221oi, o21ai)"),
    ("muxes", "multiplexers (mux2, mux4)"),
    ("gates", "NAND, NOR, AND and OR"),
    ("inverters", "inverters"),
    ("buffers", "buffers"),
    ("delays", "delay cells"),
    ("clock_tree", "clock tree buffers and inverters"),
    ("setup_repair", "setup repair buffers and inverters"),
    ("hold_repair", "hold repair buffers and delay cells"),
    ("electrical_repair", "slew, capacitance and fanout repair buffers"),
    ("port_buffers", "port buffers"),
    ("scan_enable", "scan-enable buffers"),
    ("ties", "tie cells"),
    ("diodes", "antenna diodes"),
    ("tap_decap", "tap and decap cells"),
    ("fill", "fill cells"),
    ("macros", "macros (SRAMs)"),
]
LABELS = dict(CLASSES)
APART = ("fill", "macros")
LOGIC = ("latches", "adders", "xor", "and_or", "muxes", "gates", "inverters")

# instance names that the layout stages give to the repeaters they insert
STAGE_PREFIXES = [
    ("clock_tree", re.compile(r"clkbuf_|clkinv_|clkload\d|sram_clock_")),
    ("hold_repair", re.compile(r"hold\d")),
    ("setup_repair", re.compile(r"rebuffer\d|split\d")),
    ("electrical_repair", re.compile(r"load_slew\d|max_cap\d|fanout\d|wire\d|max_length\d")),
    ("port_buffers", re.compile(r"input\d|output\d")),
    ("scan_enable", re.compile(r"scan_en_buffer_")),
]
REPEATERS = re.compile(r"(clk)?(buf|inv)|dly\w*")

FUNCTIONS = [
    ("adders", re.compile(r"fa|ha|fah")),
    ("xor", re.compile(r"xn?or\d")),
    ("and_or", re.compile(r"[ao]\d{2,}(o|oi|a|ai)")),
    ("muxes", re.compile(r"mux\d")),
    ("gates", re.compile(r"(nand|nor|and|or)\d+b?")),
    ("inverters", re.compile(r"(clk)?inv")),
    ("buffers", re.compile(r"(clk)?buf")),
    ("delays", re.compile(r"dly\w*")),
    ("ties", re.compile(r"tie(hi|lo)?")),
    ("diodes", re.compile(r"antenna\w*|diode\w*")),
    ("tap_decap", re.compile(r"decap|tap\w*|fillcap")),
    ("fill", re.compile(r"fill(er)?")),
]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def footprint_of(master):
    if master.footprint:
        return master.footprint
    return re.sub(r"_\d+$", "", re.sub(r"^sg13g2_", "", master.name))


# liberty

class Master:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.footprint = ""
        self.kind = ""
        self.scan = False
        self.physical = ""
        self.directions = {}
        self.clocks = set()

    def outputs(self):
        return {pin for pin, direction in self.directions.items() if direction in ("output", "inout")}


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\((?:[^()"]|"(?:[^"\\]|\\.)*")*\)|[{};:]|[^\s{};:()"]+')


def read_liberty(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        tokens = LIBERTY_TOKEN.findall(text)
        stack = []
        cell = pin = None
        position = 0
        while position < len(tokens):
            token = tokens[position]
            following = tokens[position + 1] if position + 1 < len(tokens) else ""
            if token == "}":
                if not stack:
                    raise Fault(f"{path}: unbalanced braces")
                kind = stack.pop()[0]
                if kind == "cell":
                    cell = None
                elif kind in ("pin", "bus", "bundle") and (not stack or stack[-1][0] == "cell"):
                    pin = None
                position += 1
            elif following.startswith("("):
                argument = following[1:-1].strip().strip('"')
                if position + 2 < len(tokens) and tokens[position + 2] == "{":
                    parent = stack[-1][0] if stack else ""
                    if token == "cell" and parent == "library":
                        cell = masters[argument] = Master(argument)
                    elif cell is not None and parent == "cell":
                        if token in ("pin", "bus", "bundle"):
                            pin = argument
                            cell.directions.setdefault(pin, "")
                        elif token in ("ff", "ff_bank"):
                            cell.kind = "ff"
                        elif token in ("latch", "latch_bank"):
                            cell.kind = "latch"
                        elif token == "test_cell":
                            cell.scan = True
                        elif token == "memory":
                            cell.kind = "macro"
                    stack.append((token, argument))
                    position += 3
                else:
                    position += 3 if position + 2 < len(tokens) and tokens[position + 2] == ";" else 2
            elif following == ":":
                # the SRAM views end some attributes at the line break, without a semicolon
                if position + 2 >= len(tokens) or tokens[position + 2] in ("{", "}", ";"):
                    raise Fault(f"{path}: attribute {token} has no value")
                value = tokens[position + 2].strip('"')
                end = position + 3 if position + 3 < len(tokens) and tokens[position + 3] == ";" else position + 2
                parent = stack[-1][0] if stack else ""
                if cell is not None and parent == "cell":
                    if token == "area":
                        cell.area = float(value)
                    elif token == "cell_footprint":
                        cell.footprint = value
                    elif token == "clock_gating_integrated_cell":
                        cell.kind = "clock_gate"
                    elif token in ("is_filler_cell", "is_decap_cell", "is_tap_cell") and value == "true":
                        cell.physical = token
                elif cell is not None and pin is not None and parent in ("pin", "bus", "bundle") \
                        and stack[-2][0] == "cell":
                    if token == "direction":
                        cell.directions[pin] = value
                    elif token == "clock" and value == "true":
                        cell.clocks.add(pin)
                position = end + 1
            else:
                position += 1
        if stack:
            raise Fault(f"{path}: ends inside {stack[-1][0]}")
    for master in masters.values():
        if master.area is None:
            raise Fault(f"cell {master.name} has no area in the Liberty files")
    if not masters:
        raise Fault("no cells found in the Liberty files")
    return masters


def apply_lef_sizes(masters, paths):
    for path in paths:
        macro = r"^[ \t]*MACRO[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$"
        sizes = re.findall(macro, Path(path).read_text(), re.M | re.S)
        if not sizes:
            raise Fault(f"{path} holds no MACRO")
        for name, body in sizes:
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if name in masters and size:
                masters[name].area = float(size.group(1)) * float(size.group(2))


# layouts

class Layout:
    def __init__(self, path):
        self.path = path
        self.instances = {}


def read_layout(path, connections=False):
    text = Path(path).read_text()
    if re.search(r"^\s*COMPONENTS\s+\d+\s*;", text, re.M):
        return read_def(path, text, connections)
    if re.search(r"^\s*module\s", text, re.M):
        return read_verilog(path, text)
    raise Fault(f"{path} is neither a DEF nor a Verilog netlist")


def read_def(path, text, connections):
    layout = Layout(path)
    components = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END COMPONENTS", text, re.M | re.S)
    if not components:
        raise Fault(f"{path} has no complete COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", components.group(2), re.M):
        layout.instances[unescape(match.group(1))] = [match.group(2), {}]
    if len(layout.instances) != int(components.group(1)):
        raise Fault(f"{path}: COMPONENTS announces {components.group(1)} instances and lists {len(layout.instances)}")
    if not connections:
        return layout
    nets = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END NETS", text, re.M | re.S)
    if not nets:
        raise Fault(f"{path} has no complete NETS section")
    for statement in nets.group(1).split(";"):
        head = statement.split("+", 1)[0].split()
        if len(head) < 2 or head[0] != "-":
            continue
        net = unescape(head[1])
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(head[2:])):
            if instance == "PIN":
                continue
            entry = layout.instances.get(unescape(instance))
            if entry is None:
                raise Fault(f"{path}: net {net} reaches {unescape(instance)}, which is not a component")
            entry[1][unescape(pin)] = net
    return layout


NAME = r"\\\S+|[A-Za-z_][\w$]*"
INSTANCE = re.compile(rf"^({NAME})\s+(?:#\s*\(.*?\)\s*)?({NAME})\s*\((.*)\)$", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire|reg|tri|supply0|supply1)\b\s*(?:signed\s*)?"
                         r"(\[\s*(\d+)\s*:\s*(\d+)\s*\])?(.*)$", re.S)


def bits_of(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise Fault(f"cannot read the connection {expression[:60]}")
        bits = []
        for part in split_top(expression[1:-1]):
            bits += bits_of(part, widths)
        return bits
    if re.match(r"^\d*'[bhdo][0-9a-fA-FxXzZ_]+$|^\d+$", expression):
        width = re.match(r"^(\d*)'", expression)
        return [None] * (int(width.group(1)) if width and width.group(1) else 1)
    if expression.startswith("\\"):
        return [unescape(expression.split()[0])]
    selected = re.match(r"^([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]$", expression)
    if selected:
        name, high = selected.group(1), int(selected.group(2))
        low = int(selected.group(3)) if selected.group(3) is not None else None
        if low is None:
            return [f"{name}[{high}]"]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if re.match(r"^[A-Za-z_][\w$]*$", expression):
        if expression in widths:
            high, low = widths[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{index}]" for index in range(high, low + step, step)]
        return [expression]
    raise Fault(f"cannot read the connection {expression[:60]}")


def split_top(text):
    parts = []
    depth = 0
    start = 0
    position = 0
    while position < len(text):
        character = text[position]
        if character == "\\":
            while position < len(text) and not text[position].isspace():
                position += 1
            continue
        if character in "{(":
            depth += 1
        elif character in "})":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(text[start:position])
            start = position + 1
        position += 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def read_verilog(path, text):
    layout = Layout(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        raise Fault(f"{path} holds more than one module; a flat netlist is needed")
    widths = {}
    aliases = {}
    statements = [statement.strip() for statement in text.split(";")]
    for statement in statements:
        statement = re.sub(r"^endmodule\b", "", statement).strip()
        if not statement or statement.startswith("module"):
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            if declaration.group(2):
                for name in split_top(declaration.group(5)):
                    widths[unescape(name.strip())] = (int(declaration.group(3)), int(declaration.group(4)))
            continue
        if statement.startswith("assign"):
            left, _, right = statement[len("assign"):].partition("=")
            for target, source in zip(bits_of(left, widths), bits_of(right, widths)):
                if target is not None and source is not None:
                    aliases[target] = source
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise Fault(f"{path}: cannot read the statement {statement[:80]}")
        master, name, body = instance.group(1), unescape(instance.group(2)), instance.group(3)
        pins = {}
        for part in split_top(body):
            connection = re.match(r"^\s*\.\s*(\w+)\s*\((.*)\)\s*$", part, re.S)
            if not connection:
                raise Fault(f"{path}: {name} has a connection that is not by name: {part.strip()[:60]}")
            bits = bits_of(connection.group(2), widths)
            if len(bits) == 1:
                pins[connection.group(1)] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{connection.group(1)}[{len(bits) - 1 - index}]"] = bit
        if name in layout.instances:
            raise Fault(f"{path}: instance {name} appears twice")
        layout.instances[name] = [master, {pin: net for pin, net in pins.items() if net is not None}]

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    if aliases:
        for entry in layout.instances.values():
            entry[1] = {pin: resolve(net) for pin, net in entry[1].items()}
    return layout


# classes

def classify(name, master):
    if master.kind == "macro":
        return "macros"
    if master.physical == "is_filler_cell":
        return "fill"
    if master.physical in ("is_decap_cell", "is_tap_cell"):
        return "tap_decap"
    if master.kind == "ff":
        return "scan_flops" if master.scan or footprint_of(master).startswith("sdf") else "plain_flops"
    if master.kind == "latch":
        return "latches"
    if master.kind == "clock_gate":
        return "clock_gates"
    footprint = footprint_of(master)
    if REPEATERS.fullmatch(footprint):
        for key, prefix in STAGE_PREFIXES:
            if prefix.match(name):
                return key
    for key, pattern in FUNCTIONS:
        if pattern.fullmatch(footprint):
            return key
    return None


def check_masters(layout, masters):
    classes = {}
    for name, (master_name, _) in layout.instances.items():
        master = masters.get(master_name)
        if master is None:
            raise Fault(f"{layout.path}: {name} is a {master_name}, which is not in the Liberty files")
        key = classify(name, master)
        if key is None:
            raise Fault(f"{layout.path}: {name} ({master_name}) falls in no cell class")
        classes[name] = key
    return classes


def class_totals(layout, masters):
    classes = check_masters(layout, masters)
    counts = Counter()
    areas = Counter()
    for name, key in classes.items():
        counts[key] += 1
        areas[key] += masters[layout.instances[name][0]].area
    return counts, areas


# units

def unit_of_instance(name):
    # top-level instances other than u_<unit> are the SRAM, clock-gate and reset wrappers
    top = re.split(r"[./]", name, maxsplit=1)[0]
    if top.startswith("u_") and top[2:] in UNITS:
        return top[2:]
    if top.startswith("u_"):
        return "wrappers"
    return None


def drivers_of(layout, masters):
    drivers = {}
    for name, (master_name, pins) in layout.instances.items():
        outputs = masters[master_name].outputs()
        for pin, net in pins.items():
            if pin.split("[")[0] in outputs:
                drivers[net] = name
    return drivers


def data_inputs(master, pins):
    outputs = master.outputs()
    for pin, net in pins.items():
        base = pin.split("[")[0]
        if base not in outputs and base not in master.clocks:
            yield net


def attribute_units(layout, masters):
    """Unit of every instance: its own name, else the nearest named instance downstream."""
    drivers = drivers_of(layout, masters)
    units = {}
    queue = deque()
    for name in layout.instances:
        unit = unit_of_instance(name)
        if unit is not None:
            units[name] = unit
            queue.append(name)
    while queue:
        name = queue.popleft()
        master_name, pins = layout.instances[name]
        for net in data_inputs(masters[master_name], pins):
            driver = drivers.get(net)
            if driver is not None and driver not in units:
                units[driver] = units[name]
                queue.append(driver)
    return units


def read_module_report(path, masters):
    instances = {}
    children = {}
    module = None
    for line in Path(path).read_text().splitlines():
        header = re.match(r"^=== (.+) ===$", line)
        if header:
            module = None if header.group(1) == "design hierarchy" else header.group(1)
            if module is not None:
                instances[module] = {}
                children[module] = {}
            continue
        if module is None:
            continue
        cell = re.match(r"^\s+(\d+)\s+[\d.]+\s+(\S+)$", line)
        if cell and cell.group(2) != "cells":
            instances[module][cell.group(2)] = int(cell.group(1))
        child = re.match(r"^\s+(\d+)\s+-\s{3}(\S+)$", line)
        if child:
            children[module][child.group(2)] = int(child.group(1))
    if not instances:
        raise Fault(f"{path} holds no module")
    tops = set(instances) - {child for below in children.values() for child in below}
    if len(tops) != 1:
        raise Fault(f"{path}: {len(tops)} modules stand at the top, expected one")
    copies = {tops.pop(): 1}
    pending = list(copies)
    while pending:
        parent = pending.pop()
        for child, number in children[parent].items():
            if child not in instances:
                raise Fault(f"{path}: {parent} holds {child}, which has no section")
            copies[child] = copies.get(child, 0) + number * copies[parent]
            pending.append(child)
    totals = []
    for module, cells in instances.items():
        if module not in copies:
            raise Fault(f"{path}: module {module} is not below the top")
        unit = unit_of(module)
        if unit not in UNITS:
            raise Fault(f"{path}: module {module} belongs to no unit")
        for master_name, number in cells.items():
            master = masters.get(master_name)
            if master is None:
                raise Fault(f"{path}: {module} holds {master_name}, which is not in the Liberty files")
            key = classify("", master)
            if key is None:
                raise Fault(f"{path}: {module} holds {master_name}, which falls in no cell class")
            totals.append((unit, master_name, key, number * copies[module]))
    return totals


def unit_rows(totals, masters, count_master):
    columns = {unit: Counter() for unit in list(UNITS) + ["unattributed"]}
    apart = Counter()
    for unit, master_name, key, number in totals:
        area = masters[master_name].area * number
        if key in APART:
            apart[key, "cells"] += number
            apart[key, "area"] += area
            continue
        entry = columns[unit]
        entry["cells"] += number
        entry["area"] += area
        if key in ("plain_flops", "scan_flops"):
            entry["flops"] += number
            entry["flop_area"] += area
        if master_name == count_master:
            entry["counted"] += number
    rows = []
    total = Counter()
    for unit, entry in columns.items():
        if not entry["cells"]:
            continue
        label = UNITS.get(unit, "no named cell downstream")
        rows.append([label, entry["cells"], entry["area"], entry["flops"], entry["flop_area"],
                     share(entry["flop_area"], entry["area"]), entry["counted"]])
        total.update(entry)
    rows.append(["total", total["cells"], total["area"], total["flops"], total["flop_area"],
                 share(total["flop_area"], total["area"]), total["counted"]])
    for key in APART:
        if apart[key, "cells"]:
            rows.append([f"{LABELS[key]}, apart", apart[key, "cells"], apart[key, "area"], "", "", "", ""])
    return rows


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


# growth

def plain_twin(master_name, masters):
    twin = re.sub(r"^(\w*?_)?s(df)", r"\1\2", master_name)
    if twin == master_name or twin not in masters:
        raise Fault(f"scan flop {master_name} has no plain twin in the Liberty files")
    return twin


def growth_rows(before, after, masters, reported):
    before_classes = check_masters(before, masters)
    after_classes = check_masters(after, masters)
    items = Counter()
    # every instance of the second input counts up and every one of the first down
    for layout, classes, other, sign in ((after, after_classes, before_classes, 1),
                                         (before, before_classes, after_classes, -1)):
        for name, key in classes.items():
            master_name = layout.instances[name][0]
            cell_area = masters[master_name].area
            if key in ("plain_flops", "scan_flops"):
                plain = masters[plain_twin(master_name, masters) if key == "scan_flops" else master_name].area
                items["scan"] += sign * (cell_area - plain)
                items["flop_size"] += sign * plain
            elif key in LOGIC and other.get(name) in LOGIC:
                items["logic_resized"] += sign * cell_area
            elif key in LOGIC:
                items["logic_added" if sign > 0 else "logic_removed"] += sign * cell_area
            elif key not in APART:
                items[key] += sign * cell_area

    labels = [
        ("scan", "scan replacement of flops (scan flop less its plain twin)"),
        ("flop_size", "flop drive strength"),
        ("clock_gates", LABELS["clock_gates"]),
        ("clock_tree", LABELS["clock_tree"]),
        ("setup_repair", LABELS["setup_repair"]),
        ("hold_repair", LABELS["hold_repair"]),
        ("electrical_repair", LABELS["electrical_repair"]),
        ("port_buffers", LABELS["port_buffers"]),
        ("scan_enable", LABELS["scan_enable"]),
        ("diodes", LABELS["diodes"]),
        ("ties", LABELS["ties"]),
        ("tap_decap", LABELS["tap_decap"]),
        ("buffers", "buffers of synthesis (removed before placement, or kept)"),
        ("delays", LABELS["delays"]),
        ("logic_resized", "logic resized (same instance)"),
        ("logic_added", "logic added by repair"),
        ("logic_removed", "logic removed by repair"),
    ]
    rows = [[label, items[key]] for key, label in labels]
    growth = sum(items.values())
    rows.append(["growth by the cells", growth])
    if reported:
        low, high = reported
        rows.append(["growth as reported", high - low])
        rows.append(["remainder", high - low - growth])
    return rows


# hold multiplexers

# synthesis keeps this mark in the names of the flops that it built with an enable
ENABLE_MARK = "$_DFFE_"


def hold_rows(layout, masters, mux_footprints, depth):
    """Flops whose D path, within depth gates past any repeaters, passes a multiplexer fed by the flop itself."""
    classes = check_masters(layout, masters)
    drivers = drivers_of(layout, masters)
    units = attribute_units(layout, masters)
    loads = {}
    for name, (master_name, pins) in layout.instances.items():
        for net in data_inputs(masters[master_name], pins):
            loads.setdefault(net, []).append(name)

    def footprint(name):
        return footprint_of(masters[layout.instances[name][0]])

    def output_nets(name):
        master_name, pins = layout.instances[name]
        outputs = masters[master_name].outputs()
        return [net for pin, net in pins.items() if pin.split("[")[0] in outputs]

    per_unit = {unit: Counter() for unit in list(UNITS) + ["unattributed"]}
    for name in layout.instances:
        if footprint(name) in mux_footprints:
            per_unit[units.get(name, "unattributed")]["muxes"] += 1

    hold_cells = set()
    for name, key in classes.items():
        if key not in ("plain_flops", "scan_flops"):
            continue
        master_name, pins = layout.instances[name]
        if "D" not in pins:
            raise Fault(f"{layout.path}: flop {name} ({master_name}) has no D connection")

        # the flop's own output, also through buffers and inverters
        own = set(output_nets(name))
        frontier = list(own)
        while frontier:
            following = []
            for net in frontier:
                for load in loads.get(net, []):
                    if REPEATERS.fullmatch(footprint(load)):
                        following += [out for out in output_nets(load) if out not in own]
                        own.update(output_nets(load))
            frontier = following

        # back from D, levels counted in gates only
        found = set()
        looped = False
        seen = set()
        queue = deque([(pins["D"], 0)])
        while queue:
            net, level = queue.popleft()
            driver = drivers.get(net)
            if driver is None or driver in seen or classes[driver] in ("plain_flops", "scan_flops", "macros"):
                continue
            seen.add(driver)
            inputs = list(data_inputs(masters[layout.instances[driver][0]], layout.instances[driver][1]))
            if REPEATERS.fullmatch(footprint(driver)):
                queue.extendleft((input_net, level) for input_net in inputs)
                continue
            if any(input_net in own for input_net in inputs):
                looped = True
                if footprint(driver) in mux_footprints:
                    found.add(driver)
            if level < depth:
                queue.extend((input_net, level + 1) for input_net in inputs)

        entry = per_unit[unit_of_instance(name) or "unattributed"]
        entry["flops"] += 1
        entry["enable"] += ENABLE_MARK in name
        entry["looped"] += looped
        entry["held"] += bool(found)
        entry["holds"] += len(found - hold_cells)
        hold_cells |= found

    rows = []
    total = Counter()
    for unit, entry in per_unit.items():
        if not entry["flops"] and not entry["muxes"]:
            continue
        rows.append([UNITS.get(unit, "no register downstream"), entry["flops"], entry["enable"], entry["looped"],
                     entry["held"], entry["muxes"], entry["holds"]])
        total.update(entry)
    rows.append(["total", total["flops"], total["enable"], total["looped"], total["held"], total["muxes"],
                 total["holds"]])
    return rows


# output

def cell_text(value, as_csv):
    if isinstance(value, float):
        return f"{value:.3f}" if as_csv else f"{value:,.0f}"
    if isinstance(value, int) and not isinstance(value, bool):
        return str(value) if as_csv else f"{value:,}"
    return str(value)


def emit(header, rows, as_csv):
    if as_csv:
        writer = csv.writer(sys.stdout, lineterminator="\n")
        writer.writerow(header)
        for row in rows:
            writer.writerow([cell_text(value, True) for value in row])
        return
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        for index, value in enumerate(row):
            text = cell_text(value, False)
            if text == "-":
                text = "\\-"
            print(f"   {'*' if index == 0 else ' '} - {text}".rstrip())
    print()


def signed(value):
    if isinstance(value, float) and round(value) != 0:
        return f"{value:+,.0f}"
    return 0 if isinstance(value, float) else value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("inputs", nargs="+", help="flat Verilog netlists or DEF files")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file, repeated for macros")
    parser.add_argument("--lef", action="append", default=[], help="LEF whose cell sizes replace the Liberty areas")
    parser.add_argument("--label", action="append", help="column label of each input, in order")
    parser.add_argument("--csv", action="store_true", help="comma-separated values instead of an RST table")
    mode = parser.add_mutually_exclusive_group()
    mode.add_argument("--units", action="store_true",
                      help="cells, area and flops by unit, from a per-module report or a flat input")
    mode.add_argument("--growth", action="store_true", help="area growth from the first input to the second")
    mode.add_argument("--holds", action="store_true", help="flops held through a multiplexer, by unit")
    parser.add_argument("--count-master", default="sg13g2_a22oi_1", help="master counted by unit (--units)")
    parser.add_argument("--reported", nargs=2, type=float, metavar=("BEFORE", "AFTER"),
                        help="standard-cell areas reported by the tools (--growth)")
    parser.add_argument("--hold-cells", default="a22oi,mux2,mux4", help="footprints of hold multiplexers (--holds)")
    parser.add_argument("--hold-depth", type=int, default=1,
                        help="gates allowed between the multiplexer and D, repeaters not counted (--holds)")
    arguments = parser.parse_args()

    try:
        masters = read_liberty(arguments.liberty)
        apply_lef_sizes(masters, arguments.lef)
        labels = arguments.label or [Path(path).stem for path in arguments.inputs]
        if len(labels) != len(arguments.inputs):
            raise Fault("give one --label for each input")

        if arguments.units:
            if len(arguments.inputs) != 1:
                raise Fault("--units takes one input")
            path = arguments.inputs[0]
            if re.search(r"^=== .+ ===$", Path(path).read_text(), re.M):
                totals = read_module_report(path, masters)
            else:
                layout = read_layout(path, connections=True)
                classes = check_masters(layout, masters)
                units = attribute_units(layout, masters)
                totals = [(units.get(name, "unattributed"), layout.instances[name][0], classes[name], 1)
                          for name in layout.instances]
            short = re.sub(r"^sg13g2_|_\d+$", "", arguments.count_master)
            emit(["unit", "cells", "area (um2)", "flops", "flop area (um2)", "flop share of area", short],
                 unit_rows(totals, masters, arguments.count_master), arguments.csv)

        elif arguments.growth:
            if len(arguments.inputs) != 2:
                raise Fault("--growth takes two inputs, before and after")
            before, after = (read_layout(path) for path in arguments.inputs)
            rows = growth_rows(before, after, masters, arguments.reported)
            if not arguments.csv:
                rows = [[label, signed(value)] for label, value in rows]
            emit(["item", "area (um2)"], rows, arguments.csv)

        elif arguments.holds:
            if len(arguments.inputs) != 1:
                raise Fault("--holds takes one input")
            layout = read_layout(arguments.inputs[0], connections=True)
            rows = hold_rows(layout, masters, set(arguments.hold_cells.split(",")), arguments.hold_depth)
            kinds = "/".join(sorted(arguments.hold_cells.split(",")))
            emit(["unit", "flops", "enable flops of synthesis", "flops fed back through logic",
                  "flops held by a multiplexer", f"{kinds} cells", "hold multiplexers"], rows, arguments.csv)

        else:
            header = ["class"]
            for label in labels:
                header += [f"{label} cells", f"{label} area (um2)"]
            results = [class_totals(read_layout(path), masters) for path in arguments.inputs]
            rows = []
            for key, label in CLASSES:
                if key in APART:
                    continue
                row = [label]
                for counts, areas in results:
                    row += [counts[key], areas[key]]
                rows.append(row)
            row = ["standard cells"]
            for counts, areas in results:
                row += [sum(counts[key] for key, _ in CLASSES if key not in APART),
                        sum(areas[key] for key, _ in CLASSES if key not in APART)]
            rows.append(row)
            row = ["scan share of flop area"]
            for _, areas in results:
                flops = areas["plain_flops"] + areas["scan_flops"]
                row += ["", share(areas["scan_flops"], flops)]
            rows.append(row)
            for key in APART:
                row = [f"{LABELS[key]}, apart"]
                for counts, areas in results:
                    row += [counts[key], areas[key]]
                rows.append(row)
            emit(header, rows, arguments.csv)
    except (Fault, OSError) as error:
        sys.exit(f"area_classes: {error}")


if __name__ == "__main__":
    main()
