#!/usr/bin/env python3
"""Check the hand-off views of one revision of trammel_srch in one folder.

Exits with 1 when a view is missing or wrong, and with 2 when the check
cannot run.
"""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import tempfile
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "trammel_srch"
SIGNAL_PINS = 349
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
OBSTRUCTED_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
FREE_LAYERS = {"TopMetal2", "TopVia2"}
CORNERS = {"slow_1p08V_125C": 1.12, "typ_1p20V_25C": 1.00, "fast_1p32V_m40C": 0.88}
MODES = ("func", "shift")
EDGES = ("west", "east", "north", "south")
EDGE_DISTANCE = 2.0
DIODE = "sg13g2_antennanp"
AREA_TOLERANCE = 1e-5

# pins on each edge, the edge of the sample-bus outputs and the DSP link budgets (in, out)
REVISIONS = {
    "A": {"edges": {"west": 97, "east": 147, "north": 68, "south": 37}, "sample_bus_out": "east", "dsp": (3.4, 3.4)},
    "B": {"edges": {"west": 97, "east": 50, "north": 68, "south": 134}, "sample_bus_out": "south", "dsp": (4.4, 4.2)},
}
# each speed grade's functional period and port budgets (ns); the DSP link's
# budgets are the revision's unless the grade sets its own, and scan shift is
# 40 ns in every grade
GRADES = {
    "117.96": {"period": 8.477, "port": 3.8},
    "157.29": {"period": 6.357, "port": 2.85, "dsp": (2.55, 2.55), "revisions": ("A",)},
}
SHIFT_PERIOD = 40.0
SAMPLE_BUS_OUT = re.compile(r"rx_out_(data\[\d+\]|valid)$")
DSP_PORTS = re.compile(r"dsp_(in|out)_(data\[\d+\]|valid|ready)$")
SLEEP_PORTS = re.compile(r"(slp_\w+(\[\d+\])?|rst_n)$")
SHIFT_ASYNC_PORTS = re.compile(r"slp_(wake_req|corr_ack)$")
UNTIMED_PORTS = {"clk", "scan_en", "test_mode"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\\\S+|\w+)\s*\(\s*([^)]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


class Unreadable(Exception):
    pass


def read_settings(path):
    text = path.read_text()
    settings = {}
    for name in ("die_width", "die_height"):
        match = re.search(rf"^set {name} ([0-9.]+)", text, re.M)
        if not match:
            raise Unreadable(f"{path} does not set {name}")
        settings[name] = float(match.group(1))
    match = re.search(r"^set macro_masters \{([^}]*)\}", text, re.M)
    if not match:
        raise Unreadable(f"{path} does not set macro_masters")
    settings["macro_masters"] = match.group(1).split()
    return settings


def read_pin_order(path):
    names = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", line)
        if match:
            bus, first, last = match.group(1), int(match.group(2)), int(match.group(3))
            step = 1 if last >= first else -1
            names += [f"{bus}[{bit}]" for bit in range(first, last + step, step)]
        elif re.fullmatch(r"\w+(\[\d+\])?", line):
            names.append(line)
        else:
            raise Unreadable(f"{path}: unparsed line {line!r}")
    return names


def netlist_ports(path):
    ports = {}
    for line in path.read_text().splitlines():
        if line.strip() == "endmodule":
            break
        match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line)
        if not match:
            continue
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def netlist_instances(path):
    """Master and connections of every instance, by instance name."""
    instances = {}
    for master, name, body in INSTANCE.findall(path.read_text()):
        if master in KEYWORDS:
            continue
        instances[name.strip()] = (master, {pin: net.strip() for pin, net in CONNECTION.findall(body)})
    return instances


def read_lef(path):
    macro = {"name": None, "class": None, "size": None, "pins": {}, "obstructions": set()}
    pin = None
    layer = None
    in_obstruction = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        try:
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "layers": set(), "rects": [], "gate": [], "diff": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "ANTENNAGATEAREA" and pin is not None:
                pin["gate"].append(float(words[1]))
            elif words[0] == "ANTENNADIFFAREA" and pin is not None:
                pin["diff"].append(float(words[1]))
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obstruction:
                    macro["obstructions"].add(words[1])
                elif pin is not None:
                    pin["layers"].add(words[1])
            elif words[0] == "RECT" and pin is not None:
                pin["rects"].append((layer, *(round(float(word), 3) for word in words[1:5])))
        except (ValueError, IndexError):
            raise Unreadable(f"{path.name} line {number} unparsed: {line.strip()[:60]!r}")
    return macro


def def_pins(path):
    """Layers and shapes of the DEF's pins, in microns."""
    pins = {}
    units = None
    statement = []
    with open(path) as handle:
        in_pins = False
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "PINS":
                in_pins = True
            elif in_pins and words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                statement += words
                if statement[-1] == ";":
                    pins[statement[1]] = def_pin_shapes(statement, units)
                    statement = []
    if units is None or not pins:
        raise Unreadable(f"{path} has no UNITS or PINS")
    return pins


def def_pin_shapes(words, units):
    pin = {"layers": set(), "rects": []}
    boxes = []
    at = 0
    while at < len(words):
        if words[at] == "LAYER":
            numbers = [float(word) for word in words[at + 2:at + 10] if re.fullmatch(r"-?\d+", word)]
            boxes.append((words[at + 1], numbers[:4]))
            pin["layers"].add(words[at + 1])
        elif words[at] in ("PLACED", "FIXED", "COVER"):
            x, y, orientation = float(words[at + 2]), float(words[at + 3]), words[at + 5]
            for layer, (x0, y0, x1, y1) in boxes:
                if orientation != "N":
                    pin["rects"].append((layer, "orientation", orientation))
                    continue
                pin["rects"].append((layer, *(round(value / units, 3) for value in (x + x0, y + y0, x + x1, y + y1))))
            boxes = []
        at += 1
    return pin


def kit_antenna_figures(masters):
    """Gate and diffusion area of every pin of the kit's cells and of the given SRAMs."""
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    views = [kit / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"]
    views += [kit / "sg13g2_sram" / "lef" / f"{master}.lef" for master in sorted(masters) if master.startswith("RM_IHPSG13_")]
    figures = {}
    for view in views:
        if not view.is_file():
            raise Unreadable(f"no LEF view {view}")
        for macro in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", view.read_text(), re.M | re.S):
            pins = figures.setdefault(macro.group(1), {})
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", macro.group(2), re.M | re.S):
                body = pin.group(2)
                if set(re.findall(r"ANTENNAMODEL\s+(\w+)", body)) - {"OXIDE1"}:
                    raise Unreadable(f"{view.name}: {macro.group(1)}/{pin.group(1)} has an oxide model other than OXIDE1")
                gates = [float(value) for value in re.findall(r"ANTENNAGATEAREA\s+(\S+)", body)]
                diffs = [float(value) for value in re.findall(r"ANTENNADIFFAREA\s+(\S+)", body)]
                pins[pin.group(1)] = (max(gates) if gates else None, max(diffs) if diffs else None)
    return figures


def def_port_connections(path):
    """Masters of the components and the connections of every net that reaches a pin."""
    text = Path(path).read_text()

    def section(name):
        match = re.search(rf"^{name} (\d+) ;\s*\n(.*?)^END {name}\s*$", text, re.M | re.S)
        if not match:
            raise Unreadable(f"{path} has no complete {name} section")
        return int(match.group(1)), match.group(2)

    count, body = section("COMPONENTS")
    components = {name.replace("\\", ""): master for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", body, re.M)}
    if len(components) != count:
        raise Unreadable(f"{path}: {len(components)} of {count} components read")
    count, body = section("NETS")
    statements = [statement for statement in re.split(r";[ \t]*\n", body) if statement.strip()]
    if len(statements) != count:
        raise Unreadable(f"{path}: {len(statements)} of {count} nets read")
    nets = {}
    for statement in statements:
        head = statement.split("+", 1)[0]
        words = head.split()
        if words[:1] != ["-"] or len(words) < 2:
            raise Unreadable(f"{path}: unparsed net {head.strip()[:60]!r}")
        connections = [(inst.replace("\\", ""), pin.replace("\\", ""))
                       for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        if any(inst == "PIN" for inst, _ in connections):
            nets[words[1].replace("\\", "")] = connections
    return components, nets


def lef_edge(rects, width, height):
    shapes = [rect for rect in rects if len(rect) == 5]
    if not shapes:
        return None, None
    x = sum((rect[1] + rect[3]) / 2 for rect in shapes) / len(shapes)
    y = sum((rect[2] + rect[4]) / 2 for rect in shapes) / len(shapes)
    if x < EDGE_DISTANCE:
        return "west", y
    if x > width - EDGE_DISTANCE:
        return "east", y
    if y < EDGE_DISTANCE:
        return "south", x
    if y > height - EDGE_DISTANCE:
        return "north", x
    return None, None


def gds_labels(path, layer_map):
    try:
        import klayout.db as db
    except ImportError as error:
        raise Unreadable(f"the klayout module is missing: {error}")
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != DESIGN:
        raise Unreadable(f"{path.name} has top cells {' '.join(cell.name for cell in tops)}")
    labels = {}
    for layer, (number, datatype) in layer_map.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in tops[0].shapes(index).each(db.Shapes.STexts):
            labels.setdefault(shape.text_string, []).append(
                (layer, shape.text_pos.x * layout.dbu, shape.text_pos.y * layout.dbu))
    return labels


def label_layers():
    path = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "sg13g2.map"
    layers = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "NAME" and words[1].endswith("/PIN"):
            layers[words[1][:-4]] = (int(words[2]), int(words[3]))
    if not layers:
        raise Unreadable(f"{path} maps no pin names")
    return layers


def liberty_groups(text):
    """Nested groups of a Liberty file as [kind, argument, attributes, children]."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\w+)\s*\(([^)]*)\)\s*;|(\}))')
    top = ["", "", {}, []]
    stack = [top]
    at = 0
    while at < len(text):
        match = token.match(text, at)
        if not match:
            if text[at:].strip():
                raise Unreadable(f"Liberty syntax near: {text[at:at + 60].strip()!r}")
            break
        at = match.end()
        group, argument, name, value, complex_name, complex_value, close = match.groups()
        if group:
            child = [group, argument.strip().strip('"'), {}, []]
            stack[-1][3].append(child)
            stack.append(child)
        elif name:
            stack[-1][2][name] = value.strip('"')
        elif complex_name:
            stack[-1][2][complex_name] = complex_value
        elif close:
            if len(stack) == 1:
                raise Unreadable("Liberty has an unmatched }")
            stack.pop()
    if len(stack) != 1:
        raise Unreadable("Liberty ends inside a group")
    return top[3]


def read_liberty(path):
    libraries = [group for group in liberty_groups(path.read_text()) if group[0] == "library"]
    if len(libraries) != 1:
        raise Unreadable(f"{path} holds {len(libraries)} libraries")
    cells = {group[1]: group for group in libraries[0][3] if group[0] == "cell"}
    if DESIGN not in cells:
        return {"library": libraries[0][1], "pins": None}
    pins = {}

    def take(groups, inherited):
        for group in groups:
            if group[0] == "bus":
                take(group[3], group[2].get("direction", inherited))
            elif group[0] == "pin":
                pins[group[1]] = {
                    "direction": group[2].get("direction", inherited),
                    "clock": group[2].get("clock") == "true",
                    "clock_to_output": clock_to_output(group),
                }

    take(cells[DESIGN][3], None)
    return {"library": libraries[0][1], "pins": pins}


def clock_to_output(pin):
    """Slowest of the rising and falling clock-to-output delay at each load of the table."""
    delays = None
    for timing in pin[3]:
        if timing[0] != "timing" or timing[2].get("timing_type") != "rising_edge":
            continue
        for table in timing[3]:
            if table[0] not in ("cell_rise", "cell_fall"):
                continue
            values = [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?\d+)?", table[2].get("values", ""))]
            delays = values if delays is None else [max(pair) for pair in zip(delays, values)]
    return delays


def spef_first_net(path):
    with open(path) as handle:
        design = None
        for line in handle:
            if line.split()[:1] == ["*DESIGN"]:
                design = line.split()[1].strip('"')
            elif line.startswith("*D_NET"):
                words = line.split()
                return design, words[1], float(words[2])
    return design, None, None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run_sta(script, work):
    sta = shutil.which(os.environ.get("STA", "sta"))
    if not sta:
        raise Unreadable("OpenSTA (sta) is not installed")
    path = work / "check.tcl"
    path.write_text(script)
    result = subprocess.run([sta, "-no_init", "-no_splash", "-exit", str(path)],
                            capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def port_budget(name, direction, mode, revision, grade="117.96"):
    """Largest input or output delay that the constraints give a port, or None."""
    if name in UNTIMED_PORTS:
        return None
    if mode == "shift":
        # shift keeps the sleep controller's requests asynchronous, at the functional bound
        return 0.0 if SHIFT_ASYNC_PORTS.match(name) else 16.0
    if SLEEP_PORTS.match(name):
        return 0.0
    if DSP_PORTS.match(name):
        return dsp_budgets(revision, grade)[0 if direction == "input" else 1]
    return GRADES[grade]["port"]


def dsp_budgets(revision, grade):
    return GRADES[grade].get("dsp", REVISIONS[revision]["dsp"])


def written_period(path):
    """Period of clk in a file written by write_sdc, or None."""
    for line in path.read_text().splitlines():
        match = re.match(r"create_clock\s+-name\s+clk\s+-period\s+([0-9.]+)", line)
        if match:
            return float(match.group(1))
    return None


def written_budgets(path):
    """Largest delay of every port in a file written by write_sdc."""
    budgets = {}
    for line in path.read_text().splitlines():
        match = re.match(r"set_(input|output)_delay\s+(\S+)\s.*\[get_ports \{(.+?)\}\]\s*$", line)
        if not match or re.search(r"\s-min\b", line) and not re.search(r"\s-max\b", line):
            continue
        for name in match.group(3).split():
            budgets[name] = max(budgets.get(name, float("-inf")), float(match.group(2)))
    return budgets


class Checker:
    def __init__(self, folder, revision, final, orders, settings, grade="117.96"):
        self.folder = folder
        self.revision = revision
        self.grade = grade
        self.final = final
        self.orders = orders
        self.settings = settings
        self.failures = 0

    def result(self, passed, text):
        print(f"{'ok' if passed else 'FAIL'}  {text}")
        if not passed:
            self.failures += 1
        return passed

    def view(self, name):
        path = self.folder / name
        if not self.result(path.is_file() and path.stat().st_size > 0, f"{name} present"):
            return None
        return path

    def run(self):
        print(f"revision {self.revision}, {self.grade} MHz grade: {self.folder}")
        netlist = self.view(f"{DESIGN}.v")
        ports = netlist_ports(netlist) if netlist else {}
        if netlist:
            self.result(len(ports) == SIGNAL_PINS, f"netlist has {len(ports)} signal ports, {SIGNAL_PINS} expected")
        self.copies()
        self.supply_netlist(netlist, ports)
        macro = self.lef(ports)
        if macro:
            self.edges(macro)
            self.antennas(macro)
            self.labels(macro)
        self.liberty(ports)
        self.parasitics()
        self.constraints(netlist, ports)
        print(f"{self.failures} failed")
        return 1 if self.failures else 0

    def copies(self):
        gds = self.view(f"{DESIGN}.gds")
        if gds:
            self.result(sha256(gds) == sha256(self.final / f"{DESIGN}.gds"), "GDS equals the final layout's")
        netlist = self.folder / f"{DESIGN}.v"
        if netlist.is_file():
            self.result(sha256(netlist) == sha256(self.final / f"{DESIGN}.v"), "netlist equals the final netlist")
        for edge, source in self.orders.items():
            copy = self.view(f"pins/{edge}.txt")
            if copy:
                self.result(copy.read_bytes() == source.read_bytes(), f"pins/{edge}.txt equals {source}")

    def supply_netlist(self, netlist, ports):
        path = self.view(f"{DESIGN}_pg.v")
        if not path or not netlist:
            return
        supplied = netlist_ports(path)
        expected = dict(ports, VDD="inout", VSS="inout")
        self.result(supplied == expected, f"{path.name} has the netlist's ports and VDD and VSS"
                    + "".join(f", {name} {supplied.get(name)}" for name in sorted(set(supplied) ^ set(expected))[:5]))
        plain = netlist_instances(netlist)
        powered = netlist_instances(path)
        missing = sorted(name for name in plain if powered.get(name, ("",))[0] != plain[name][0])
        self.result(plain and not missing, f"{path.name} holds the {len(plain)} instances of the netlist"
                    + (f", not {' '.join(missing[:5])}" if missing else ""))
        unsupplied = sorted(name for name, (master, pins) in powered.items()
                            if not {"VDD", "VSS"} <= set(pins.values()))
        self.result(powered and not unsupplied, f"{path.name}: each of {len(powered)} instances "
                    f"({len(powered) - len(plain)} physical only) connects VDD and VSS"
                    + (f", not {' '.join(unsupplied[:5])}" if unsupplied else ""))

    def lef(self, ports):
        path = self.view(f"{DESIGN}.lef")
        if not path:
            return None
        macro = read_lef(path)
        self.result(macro["name"] == DESIGN and macro["class"] == "BLOCK",
                    f"LEF macro {macro['name']} of class {macro['class']}")
        size = (self.settings["die_width"], self.settings["die_height"])
        self.result(macro["size"] == size, f"LEF size {macro['size']}, die {size}")

        pins = macro["pins"]
        signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
        missing = sorted(set(ports) - signals)
        extra = sorted(signals - set(ports))
        self.result(not missing and not extra and len(signals) == SIGNAL_PINS,
                    f"LEF has {len(signals)} signal pins" + (f", missing {' '.join(missing[:10])}" if missing else "")
                    + (f", not in the netlist {' '.join(extra[:10])}" if extra else ""))
        for name, use in SUPPLY_PINS.items():
            pin = pins.get(name)
            self.result(pin is not None and pin["use"] == use and pin["layers"],
                        f"LEF supply pin {name} of use {pin['use'] if pin else 'none'}")
        directions = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
        wrong = [name for name in signals & set(ports) if pins[name]["direction"] != directions[ports[name]]]
        self.result(not wrong, "LEF pin directions match the netlist" + (f", not {' '.join(sorted(wrong)[:10])}" if wrong else ""))
        layout = def_pins(self.final / f"{DESIGN}.def")
        moved = [name for name in pins if layout.get(name, {}).get("layers") != pins[name]["layers"]]
        self.result(not moved, "LEF pins on the layers of the final layout"
                    + (f", not {' '.join(sorted(moved)[:10])}" if moved else ""))
        moved = [name for name in signals if sorted(layout.get(name, {}).get("rects", [])) != sorted(pins[name]["rects"])]
        self.result(not moved, "LEF signal pins at the shapes of the final layout's pins"
                    + (f", not {' '.join(sorted(moved)[:10])}" if moved else ""))
        used = set(macro["obstructions"]).union(*(pin["layers"] for pin in pins.values()))
        self.result(macro["obstructions"] == OBSTRUCTED_LAYERS,
                    f"LEF obstructions on {' '.join(sorted(macro['obstructions']))}")
        self.result(not used & FREE_LAYERS, f"LEF leaves {' '.join(sorted(FREE_LAYERS))} free")
        return macro

    def edges(self, macro):
        width, height = self.settings["die_width"], self.settings["die_height"]
        placed = {}
        for name, pin in macro["pins"].items():
            if pin["use"] not in ("POWER", "GROUND"):
                placed[name] = lef_edge(pin["rects"], width, height)
        listed = {}
        for edge in EDGES:
            order = read_pin_order(self.orders[edge])
            doubled = [name for name in order if name in listed]
            listed.update((name, edge) for name in order)
            away = [name for name in order if placed.get(name, (None,))[0] != edge]
            positions = [placed[name][1] for name in order if name not in away]
            unordered = [order[at + 1] for at in range(len(positions) - 1) if positions[at + 1] <= positions[at]]
            self.result(order and not doubled and not away and not unordered,
                        f"LEF pins on the {edge} edge in the order of {self.orders[edge]} ({len(order)} pins)"
                        + (f", listed twice {' '.join(doubled[:5])}" if doubled else "")
                        + (f", not on the {edge} edge {' '.join(away[:5])}" if away else "")
                        + (f", out of order at {' '.join(unordered[:5])}" if unordered else ""))
        unlisted = sorted(set(placed) - set(listed))
        self.result(not unlisted, "every LEF signal pin is in a pin order" + (f", not {' '.join(unlisted[:10])}" if unlisted else ""))

        counts = {edge: sum(1 for where, _ in placed.values() if where == edge) for edge in EDGES}
        expected = REVISIONS[self.revision]["edges"]
        self.result(counts == expected, f"LEF pins per edge {counts}, revision {self.revision} has {expected}")
        edge = REVISIONS[self.revision]["sample_bus_out"]
        bus = sorted(name for name in placed if SAMPLE_BUS_OUT.match(name))
        away = [f"{name} ({placed[name][0]})" for name in bus if placed[name][0] != edge]
        self.result(len(bus) == 97 and not away,
                    f"revision {self.revision}: rx_out_data[95:0] and rx_out_valid on the {edge} edge ({len(bus)} pins)"
                    + (f", not {' '.join(away[:5])}" + (f" and {len(away) - 5} more" if len(away) > 5 else "") if away else ""))

    def antennas(self, macro):
        signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        bare = sorted(name for name, pin in signals.items() if len(pin["gate"]) != 1 or len(pin["diff"]) != 1)
        self.result(not bare, f"LEF antenna figures, one ANTENNAGATEAREA and one ANTENNADIFFAREA, on every signal pin"
                    + "".join(f", {name} has {len(signals[name]['gate'])} and {len(signals[name]['diff'])}" for name in bare[:5]))
        try:
            components, nets = def_port_connections(self.final / f"{DESIGN}.def")
            figures = kit_antenna_figures(set(components.values()))
        except (OSError, Unreadable) as error:
            self.result(False, f"antenna figures recomputed from the final DEF: {error}")
            return
        net_of = {}
        for net, connections in nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    net_of.setdefault(pin, []).append(net)
        wrong = []
        unresolved = []
        recomputed = {}
        for name, pin in signals.items():
            if len(net_of.get(name, [])) != 1:
                unresolved.append(f"{name} (on {len(net_of.get(name, []))} nets)")
                continue
            gate = diff = 0.0
            diodes = []
            for inst, term in nets[net_of[name][0]]:
                if inst == "PIN":
                    continue
                gate_area, diff_area = figures.get(components.get(inst), {}).get(term, (None, None))
                if gate_area is None and diff_area is None:
                    unresolved.append(f"{name} ({components.get(inst)} {inst}/{term} without figures)")
                    break
                gate += gate_area or 0.0
                diff += diff_area or 0.0
                if components[inst] == DIODE:
                    diodes.append(inst)
            else:
                recomputed[name] = (gate, diff, diodes)
                if name not in bare and (abs(pin["gate"][0] - gate) > AREA_TOLERANCE or abs(pin["diff"][0] - diff) > AREA_TOLERANCE):
                    wrong.append(f"{name} {pin['gate'][0]}/{pin['diff'][0]} against {gate:.5f}/{diff:.5f}")
        largest = max(recomputed, key=lambda name: recomputed[name][0], default=None)
        self.result(not unresolved and not wrong and recomputed,
                    f"LEF antenna figures equal the routed nets on {len(recomputed) - len(wrong)} of {len(signals)} pins"
                    + (f" (largest gate area {recomputed[largest][0]:.4f} um2 on {largest})" if largest else "")
                    + (f", unresolved {' '.join(unresolved[:5])}" if unresolved else "")
                    + (f", differ (gate/diffusion um2) {'; '.join(wrong[:5])}" if wrong else ""))
        inputs = [name for name, pin in signals.items() if pin["direction"] == "INPUT" and name in recomputed]
        guarded = sorted(name for name in inputs if recomputed[name][2])
        print(f"note  input pins with a {DIODE} on their net: {len(guarded)} of {len(inputs)}"
              + (f" ({' '.join(guarded)})" if guarded else ""))

    def labels(self, macro):
        path = self.folder / f"{DESIGN}.gds"
        if not path.is_file():
            return
        try:
            labels = gds_labels(path, label_layers())
        except (OSError, RuntimeError, Unreadable) as error:
            self.result(False, f"GDS pin labels readable: {error}")
            return
        misplaced = []
        signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        for name, pin in signals.items():
            inside = any(layer == rect[0] and rect[1] - 1e-3 <= x <= rect[3] + 1e-3 and rect[2] - 1e-3 <= y <= rect[4] + 1e-3
                         for layer, x, y in labels.get(name, []) for rect in pin["rects"] if len(rect) == 5)
            if not inside:
                misplaced.append(name)
        self.result(not misplaced, f"GDS labels of the {len(signals)} signal pins lie on the LEF pins"
                    + (f", not {' '.join(misplaced[:5])}" + (f" and {len(misplaced) - 5} more" if len(misplaced) > 5 else "")
                       if misplaced else ""))

    def liberty(self, ports):
        views = {}
        for corner in CORNERS:
            path = self.view(f"{DESIGN}_{corner}.lib")
            if not path:
                continue
            try:
                view = read_liberty(path)
            except Unreadable as error:
                self.result(False, f"{path.name}: {error}")
                continue
            if not self.result(view["pins"] is not None, f"{path.name} has cell {DESIGN}"):
                continue
            views[corner] = (path, view)
            pins = view["pins"]
            clock = pins.get("clk")
            self.result(clock is not None and clock["clock"] and clock["direction"] == "input",
                        f"{path.name} has clock pin clk")
            missing = sorted(set(ports) - set(pins))
            wrong = sorted(name for name in set(ports) & set(pins) if pins[name]["direction"] != ports[name])
            self.result(not missing and not wrong, f"{path.name} has every port"
                        + (f", missing {' '.join(missing[:10])}" if missing else "")
                        + (f", wrong direction {' '.join(wrong[:10])}" if wrong else ""))
            outputs = [name for name in ports if ports[name] == "output"]
            untimed = [name for name in outputs if not pins.get(name, {}).get("clock_to_output")]
            self.result(len(untimed) < len(outputs), f"{path.name} has clock-to-output arcs on "
                        f"{len(outputs) - len(untimed)} of {len(outputs)} outputs")

        if views:
            with tempfile.TemporaryDirectory() as work:
                script = "".join(f"if {{[catch {{read_liberty {{{path}}}}} message]}} {{puts \"unread {path.name}: $message\"}} "
                                 f"elseif {{[llength [get_lib_cells -quiet {{{view['library']}/{DESIGN}}}]] != 1}} "
                                 f"{{puts \"unread {path.name}: no cell {DESIGN}\"}} else {{puts \"read {path.name}\"}}\n"
                                 for path, view in views.values())
                try:
                    status, output = run_sta(script, Path(work))
                except (Unreadable, OSError, subprocess.TimeoutExpired) as error:
                    self.result(False, f"OpenSTA reads the Liberty views: {error}")
                    status, output = None, ""
                for path, view in views.values():
                    if status is not None:
                        self.result(status == 0 and f"read {path.name}" in output.splitlines(),
                                    f"OpenSTA reads {path.name}"
                                    + "".join(f": {line}" for line in output.splitlines() if path.name in line and "unread" in line))

        if "fast_1p32V_m40C" in views and "slow_1p08V_125C" in views:
            fast = views["fast_1p32V_m40C"][1]["pins"]
            slow = views["slow_1p08V_125C"][1]["pins"]
            names = sorted(name for name in slow if slow[name]["clock_to_output"])
            late = [name for name in names if not fast.get(name, {}).get("clock_to_output")
                    or len(fast[name]["clock_to_output"]) != len(slow[name]["clock_to_output"])
                    or any(quick >= slow_delay for quick, slow_delay in zip(fast[name]["clock_to_output"], slow[name]["clock_to_output"]))]
            worst_fast = max((max(fast[name]["clock_to_output"]) for name in names if fast.get(name, {}).get("clock_to_output")), default=0.0)
            worst_slow = max((max(slow[name]["clock_to_output"]) for name in names), default=0.0)
            first_fast = max((fast[name]["clock_to_output"][0] for name in names if fast.get(name, {}).get("clock_to_output")), default=0.0)
            first_slow = max((slow[name]["clock_to_output"][0] for name in names), default=0.0)
            self.result(names and not late,
                        f"fast clock-to-output below slow on {len(names) - len(late)} of {len(names)} outputs "
                        f"(largest at the lightest load {first_fast:.3f} against {first_slow:.3f} ns, "
                        f"at the heaviest {worst_fast:.3f} against {worst_slow:.3f} ns)"
                        + (f", not {' '.join(late[:10])}" if late else ""))

    def parasitics(self):
        nets = {}
        for corner in CORNERS:
            path = self.view(f"{DESIGN}_{corner}.spef")
            if path:
                design, net, capacitance = spef_first_net(path)
                if self.result(design == DESIGN and net is not None, f"{path.name} is of {design} with nets"):
                    nets[corner] = (net, capacitance)
        if "typ_1p20V_25C" in nets:
            net, nominal = nets["typ_1p20V_25C"]
            for corner, (other, capacitance) in nets.items():
                scale = capacitance / nominal if nominal else 0.0
                self.result(other == net and abs(scale - CORNERS[corner]) < 0.002,
                            f"{DESIGN}_{corner}.spef capacitance {scale:.3f} of typical, {CORNERS[corner]:.2f} expected")

    def constraints(self, netlist, ports):
        paths = {}
        for mode in MODES:
            path = self.view(f"{DESIGN}_{mode}.sdc")
            if not path:
                continue
            text = path.read_text()
            left = re.findall(r"^\s*source\b.*|at_mean_arrival|mean_clock_arrival", text, re.M)
            if self.result(not left, f"{path.name} sources nothing" + (f", has {left[0].strip()}" if left else "")):
                paths[mode] = path
        if not paths or not netlist:
            return

        kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
        libraries = [kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"]
        libraries += [kit / "sg13g2_sram" / "lib" / f"{master}_slow_1p08V_125C.lib" for master in self.settings["macro_masters"]]
        for mode, path in paths.items():
            with tempfile.TemporaryDirectory() as work:
                written = Path(work) / "written.sdc"
                script = "".join(f"read_liberty {{{library}}}\n" for library in libraries)
                script += f"read_verilog {{{netlist}}}\nlink_design {DESIGN}\nputs constraints-start\n"
                script += (f"if {{[catch {{read_sdc {{{path}}}}} message]}} {{puts \"sdc error: $message\"; exit 1}}\n"
                           f"puts constraints-read\nwrite_sdc -no_timestamp {{{written}}}\n")
                try:
                    status, output = run_sta(script, Path(work))
                    budgets = written_budgets(written) if written.is_file() else None
                    period = written_period(written) if written.is_file() else None
                except (Unreadable, OSError, subprocess.TimeoutExpired) as error:
                    self.result(False, f"OpenSTA reads {path.name}: {error}")
                    continue
            lines = output.splitlines()
            start = lines.index("constraints-start") if "constraints-start" in lines else len(lines)
            complaints = [line for line in lines[start:] if re.search(r"error|warning", line, re.I)]
            self.result(status == 0 and "constraints-read" in lines and not complaints,
                        f"OpenSTA reads {path.name} alone on the netlist"
                        + (f": {complaints[0]}" if complaints else "" if status == 0 else f": exit {status}"))
            if budgets is None:
                self.result(False, f"port budgets of {path.name}: OpenSTA wrote no constraints")
                continue
            wrong = []
            for name, direction in sorted(ports.items()):
                expected = port_budget(name, direction, mode, self.revision, self.grade)
                found = budgets.get(name)
                if (expected is None) != (found is None) or expected is not None and abs(found - expected) > 1e-6:
                    wrong.append(f"{name} {found} ({expected} expected)")
            expected_period = GRADES[self.grade]["period"] if mode == "func" else SHIFT_PERIOD
            self.result(period is not None and abs(period - expected_period) < 1e-6,
                        f"{path.name} clocks clk at {period} ns, {expected_period} expected")
            dsp_in, dsp_out = dsp_budgets(self.revision, self.grade)
            self.result(not wrong, f"port budgets of {path.name} are revision {self.revision}'s at {self.grade} MHz"
                        + (f" (DSP link {dsp_in} ns in, {dsp_out} ns out)" if mode == "func" else "")
                        + (f", not {'; '.join(wrong[:5])}" + (f" and {len(wrong) - 5} more" if len(wrong) > 5 else "")
                           if wrong else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--revision", required=True, choices=sorted(REVISIONS))
    parser.add_argument("--final", required=True, type=Path, help="folder of the final layout that the views were made from")
    parser.add_argument("--pins", required=True, nargs="+", type=Path, help="pin order of each edge, named EDGE.txt")
    parser.add_argument("--settings", default=ROOT / "flow" / "settings.tcl", type=Path)
    parser.add_argument("--grade", default="117.96", choices=sorted(GRADES), help="speed grade in MHz")
    arguments = parser.parse_args()
    try:
        if arguments.revision not in GRADES[arguments.grade].get("revisions", REVISIONS):
            raise Unreadable(f"the {arguments.grade} MHz grade has no revision {arguments.revision}")
        if not arguments.folder.is_dir():
            raise Unreadable(f"{arguments.folder} is not a folder")
        for name in (f"{DESIGN}.def", f"{DESIGN}.v", f"{DESIGN}.gds"):
            if not (arguments.final / name).is_file():
                raise Unreadable(f"the final layout has no {arguments.final / name}")
        orders = {path.stem: path for path in arguments.pins}
        if sorted(orders) != sorted(EDGES) or len(arguments.pins) != len(EDGES):
            raise Unreadable(f"pin orders {' '.join(str(path) for path in arguments.pins)} do not name each edge once")
        for path in orders.values():
            if not path.is_file():
                raise Unreadable(f"no pin order {path}")
        settings = read_settings(arguments.settings)
        return Checker(arguments.folder, arguments.revision, arguments.final, orders, settings, arguments.grade).run()
    except (OSError, Unreadable) as error:
        print(f"hand-off check cannot run: {error}")
        return 2
    except Exception:
        traceback.print_exc()
        print("hand-off check cannot run: it stopped on the error above")
        return 2


if __name__ == "__main__":
    sys.exit(main())
