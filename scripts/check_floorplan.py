#!/usr/bin/env python3
"""Check a placed DEF of trammel_srch against the floorplan and scan targets.

Exits with 1 on any violation and with 2 when the inputs cannot be read.
"""

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_PIN_LAYER = "TopMetal1"
TOP_RESERVED_LAYER = "TopMetal2"
ROTATED = {"W", "S", "E", "FN", "FE", "FW"}
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")


def read_settings(path):
    settings = {}
    text = ""
    for line in path.read_text().splitlines():
        text = f"{text} {line}" if text else line
        if text.count("{") > text.count("}"):
            continue
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", text)
        text = ""
        if not match:
            continue
        value = match.group(2)
        if value.startswith("{"):
            settings[match.group(1)] = value.strip("{}").split()
        else:
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
    return settings


def read_pin_order(path):
    names = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", line)
        if match:
            bus, first, last = match.group(1), int(match.group(2)), int(match.group(3))
            step = 1 if last >= first else -1
            names += [f"{bus}[{bit}]" for bit in range(first, last + step, step)]
        else:
            names.append(line)
    return names


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


class Def:
    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_layers = set()
        self.special_layers = set()
        self.blockages = []
        self.parse(Path(path).read_text())

    def parse(self, text):
        section = None
        statement = []
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    self.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    section = words[0]
                    statement = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += words
            if statement[-1] == ";":
                self.take(section, statement)
                statement = []

    def take(self, section, words):
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            location = None
            orientation = None
            if "PLACED" in words or "FIXED" in words or "FIRM" in words:
                at = next(i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "FIRM"))
                location = (int(words[at + 2]), int(words[at + 3]))
                orientation = words[at + 5]
            self.components[name] = {"master": master, "location": location, "orientation": orientation}
        elif section == "PINS":
            name = words[1]
            pin = {"layers": [], "location": None, "use": None}
            for i, word in enumerate(words):
                if word == "LAYER":
                    pin["layers"].append(words[i + 1])
                elif word in ("PLACED", "FIXED", "COVER"):
                    pin["location"] = (int(words[i + 2]), int(words[i + 3]))
                elif word == "USE":
                    pin["use"] = words[i + 1]
            self.pins[name] = pin
        elif section == "NETS":
            name = words[1]
            connections = []
            i = 2
            while i < len(words) and words[i] == "(":
                connections.append((words[i + 1], words[i + 2]))
                i += 4
            self.nets[name] = connections
            for j, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and j + 1 < len(words):
                    self.net_layers.add(words[j + 1])
        elif section == "SPECIALNETS":
            for j, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and j + 1 < len(words):
                    self.special_layers.add(words[j + 1])
        elif section == "BLOCKAGES":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if "PLACEMENT" in words and len(numbers) >= 4:
                self.blockages.append(tuple(numbers[:4]))


class Checker:
    def __init__(self, layout, settings, sizes, pin_dir, band):
        self.layout = layout
        self.settings = settings
        self.sizes = sizes
        self.pin_dir = pin_dir
        self.band = band
        self.failures = []
        self.units = layout.units

    def fail(self, text):
        self.failures.append(text)

    def um(self, value):
        return value / self.units

    def box(self, name):
        component = self.layout.components[name]
        width, height = self.sizes[component["master"]]
        if component["orientation"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = component["location"]
        return (self.um(x), self.um(y), self.um(x) + width, self.um(y) + height)

    def macros(self):
        found = {}
        for name, component in self.layout.components.items():
            if component["master"].startswith("RM_IHPSG13_"):
                owner = re.split(r"[./]", name.replace("\\", ""))[0]
                if owner in found:
                    self.fail(f"{owner} holds more than one macro")
                found[owner] = name
        return found

    def eastern_third(self):
        die = [self.um(value) for value in self.layout.die]
        return die[0] + 2.0 * (die[2] - die[0]) / 3.0

    def check_utilization(self, macros):
        die = [self.um(value) for value in self.layout.die]
        inset = self.settings["core_inset"]
        core = (die[2] - die[0] - 2 * inset) * (die[3] - die[1] - 2 * inset)
        area = 0.0
        for name, component in self.layout.components.items():
            width, height = self.sizes.get(component["master"], (0.0, 0.0))
            if component["master"] not in self.sizes:
                self.fail(f"no LEF size for {component['master']} ({name})")
            area += width * height
        utilization = 100.0 * area / core
        low, high = self.band
        print(f"utilization {utilization:.1f}% of a {core:.0f} um2 core, band {low:g} to {high:g}%")
        if not low <= utilization <= high:
            self.fail(f"utilization {utilization:.1f}% lies outside {low:g} to {high:g}%")

    def check_macros(self, macros):
        s = self.settings
        planned = {}
        for owner in s["north_row"] + [s["north_row_end"]]:
            planned[owner] = "N"
        for owner in s["south_row"]:
            planned[owner] = "FS"
        for owner in s["second_tier"]:
            planned[owner] = "FS" if owner in s["second_tier_flipped"] else "N"
        for owner, orientation in planned.items():
            if owner not in macros:
                self.fail(f"no macro under {owner}")
                continue
            actual = self.layout.components[macros[owner]]["orientation"]
            if actual in ROTATED:
                self.fail(f"{macros[owner]} is rotated ({actual})")
            elif actual != orientation:
                self.fail(f"{macros[owner]} is {actual}, planned {orientation}")
        extra = set(macros) - set(planned)
        if extra:
            self.fail(f"macros outside the plan: {sorted(extra)}")

        die = [self.um(value) for value in self.layout.die]
        tolerance = s["core_inset"] + 8.0
        for owner in s["north_row"] + [s["north_row_end"]]:
            if owner in macros and die[3] - self.box(macros[owner])[3] > tolerance:
                self.fail(f"{owner} is not at the top edge")
        for owner in s["south_row"]:
            if owner in macros and self.box(macros[owner])[1] - die[1] > tolerance:
                self.fail(f"{owner} is not at the bottom edge")

        free_x = min(s["south_free_x"], self.eastern_third())
        tier_bottom = min(self.box(macros[owner])[1] for owner in s["second_tier"] if owner in macros)
        for owner, name in macros.items():
            box = self.box(name)
            if box[2] > free_x and box[1] < tier_bottom:
                self.fail(f"{owner} lies in the free south-east region (x above {free_x:g}, y below {tier_bottom:.1f})")

        for owner, name in macros.items():
            box = self.box(name)
            for other, other_name in macros.items():
                if other <= owner:
                    continue
                other_box = self.box(other_name)
                if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                    self.fail(f"{owner} overlaps {other}")
                    continue
                # facing edges, side by side or one above the other
                if box[1] < other_box[3] and other_box[1] < box[3]:
                    gap = max(other_box[0] - box[2], box[0] - other_box[2])
                elif box[0] < other_box[2] and other_box[0] < box[2]:
                    gap = max(other_box[1] - box[3], box[1] - other_box[3])
                else:
                    continue
                if gap < self.settings["macro_spacing"] - 1e-3:
                    self.fail(f"{owner} and {other} stand {gap:.2f} um apart, under {self.settings['macro_spacing']:g} um")

    def check_keepouts(self, macros):
        halo = self.settings["macro_halo"]
        zones = []
        for owner, name in macros.items():
            x0, y0, x1, y1 = self.box(name)
            zones.append((owner, (x0 - halo, y0 - halo, x1 + halo, y1 + halo)))
        intruders = []
        for name, component in self.layout.components.items():
            if component["master"].startswith("RM_IHPSG13_") or component["location"] is None:
                continue
            x0, y0, x1, y1 = self.box(name)
            for owner, zone in zones:
                if x0 < zone[2] - 1e-3 and zone[0] + 1e-3 < x1 and y0 < zone[3] - 1e-3 and zone[1] + 1e-3 < y1:
                    intruders.append(f"{name} in the halo of {owner}")
        if intruders:
            self.fail(f"{len(intruders)} cells inside macro halos, such as {', '.join(intruders[:5])}")
        unplaced = [name for name, component in self.layout.components.items() if component["location"] is None]
        if unplaced:
            self.fail(f"{len(unplaced)} cells are not placed, such as {', '.join(unplaced[:5])}")

    def check_pins(self, macros):
        s = self.settings
        die = [self.um(value) for value in self.layout.die]
        width, height = die[2] - die[0], die[3] - die[1]
        listed = {}
        for edge in ("west", "east", "north", "south"):
            order = read_pin_order(self.pin_dir / f"{edge}.txt")
            positions = []
            for name in order:
                if name in listed:
                    self.fail(f"{name} is listed on {listed[name]} and {edge}")
                listed[name] = edge
                pin = self.layout.pins.get(name)
                if pin is None or pin["location"] is None:
                    self.fail(f"{name} of {edge}.txt is not a placed pin")
                    continue
                x, y = (self.um(value) for value in pin["location"])
                on_edge = {"west": x - die[0] < 2.0, "east": die[2] - x < 2.0,
                           "south": y - die[1] < 2.0, "north": die[3] - y < 2.0}[edge]
                if not on_edge:
                    self.fail(f"{name} lies at ({x:.2f}, {y:.2f}), not on the {edge} edge")
                bad_layers = set(pin["layers"]) - SIGNAL_LAYERS
                if bad_layers:
                    self.fail(f"{name} is on {sorted(bad_layers)}")
                positions.append(y if edge in ("west", "east") else x)
            if any(b <= a for a, b in zip(positions, positions[1:])):
                self.fail(f"the pins of {edge}.txt are not in file order along the edge")
            if not positions:
                continue
            low, high = min(positions), max(positions)
            if edge == "west" and not low < height / 2 < high:
                self.fail(f"the west pins ({low:.0f} to {high:.0f}) do not span the middle of the edge")
            if edge == "east" and high > height / 3:
                self.fail(f"the east pins reach {high:.0f}, above the lower third")
            if edge == "north":
                row_end = self.box(macros[s["north_row"][-1]])[2] if s["north_row"][-1] in macros else 0
                next_start = self.box(macros[s["north_row_end"]])[0] if s["north_row_end"] in macros else width
                if low < row_end or high > next_start:
                    self.fail(f"the north pins ({low:.0f} to {high:.0f}) leave the gap {row_end:.0f} to {next_start:.0f}")
            if edge == "south":
                start = self.eastern_third()
                middle = (start + die[2]) / 2
                if low < start or high > middle:
                    self.fail(f"the south pins ({low:.0f} to {high:.0f}) are not at the west end of the eastern third "
                              f"({start:.0f} to {die[2]:.0f})")
        for name, pin in self.layout.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                if set(pin["layers"]) != {SUPPLY_PIN_LAYER}:
                    self.fail(f"supply pin {name} is on {sorted(set(pin['layers']))}")
            elif name not in listed:
                self.fail(f"port {name} is in no pin order file")

    def check_layers(self):
        if self.settings.get("signal_layers") != ["Metal1", "Metal5"]:
            self.fail(f"the flow routes signals on {self.settings.get('signal_layers')}, not Metal1 to Metal5")
        bad = self.layout.net_layers - SIGNAL_LAYERS
        if bad:
            self.fail(f"signal wires on {sorted(bad)}")
        if TOP_RESERVED_LAYER in self.layout.special_layers:
            self.fail(f"supply wires on {TOP_RESERVED_LAYER}")

    def check_scan(self):
        s = self.settings
        components = self.layout.components
        loads = {}
        driver = {}
        port_of = {}
        for net, connections in self.layout.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    port_of.setdefault(net, []).append(pin)
                    continue
                master = components[inst]["master"] if inst in components else ""
                if pin in ("Q", "X", "Y", "Q_N", "L_HI", "L_LO"):
                    driver[net] = (inst, master)
                else:
                    loads.setdefault(net, []).append((inst, pin))
        pin_net = {}
        for net, connections in self.layout.nets.items():
            for inst, pin in connections:
                key = (inst, pin)
                pin_net[key] = net

        def through_buffers(net, wanted):
            found = []
            stack = [net]
            seen = set()
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                for inst, pin in loads.get(current, []):
                    master = components[inst]["master"]
                    if pin == wanted and master.startswith("sg13g2_sdf"):
                        found.append(inst)
                    elif pin == "A" and REPEATER.match(master):
                        output = pin_net.get((inst, "X")) or pin_net.get((inst, "Y"))
                        if output:
                            stack.append(output)
                found += [port for port in port_of.get(current, []) if port.startswith("scan_out")]
            return found

        def source(net):
            while net in driver:
                inst, master = driver[net]
                if REPEATER.match(master):
                    net = pin_net.get((inst, "A"))
                    continue
                return master
            return " ".join(port_of.get(net, []))

        flops = {name for name, component in components.items() if component["master"].startswith("sg13g2_sdf")}
        net_of_port = {port: net for net, ports in port_of.items() for port in ports}
        lengths = []
        covered = set()
        for chain in range(int(s["scan_chains"])):
            start = net_of_port.get(f"scan_in[{chain}]")
            end_port = f"scan_out[{chain}]"
            if start is None or end_port not in net_of_port:
                self.fail(f"chain {chain} has no scan_in or scan_out pin")
                lengths.append(0)
                continue
            length = 0
            net = start
            last = None
            while True:
                nexts = through_buffers(net, "SCD")
                if end_port in nexts and len(nexts) == 1:
                    break
                cells = [name for name in nexts if name in flops]
                if len(cells) != 1 or cells[0] in covered:
                    self.fail(f"chain {chain} breaks after {length} flops")
                    break
                last = cells[0]
                covered.add(last)
                length += 1
                net = pin_net.get((last, "Q"))
                if net is None:
                    self.fail(f"chain {chain} stops at {last}, whose Q is open")
                    break
            lengths.append(length)
            if last is not None:
                origin = source(pin_net.get((last, "D")))
                if set(origin.split()) & set(s["asynchronous_inputs"]) or origin.startswith("sg13g2_tie"):
                    self.fail(f"chain {chain} ends on {last}, the first stage of a synchronizer")
        print(f"scan chains {lengths}, {len(flops)} scan flops")
        if len(covered) != len(flops):
            self.fail(f"{len(flops) - len(covered)} scan flops are on no chain")
        if lengths and max(lengths) - min(lengths) > max(1, 0.02 * max(lengths)):
            self.fail(f"chain lengths {min(lengths)} to {max(lengths)} are not about equal")
        enabled = set(through_buffers(net_of_port.get("scan_en", ""), "SCE"))
        if flops - enabled:
            self.fail(f"{len(flops - enabled)} scan flops are not driven by scan_en")
        unplain = [name for name, component in components.items()
                   if re.match(r"sg13g2_dfrbp", component["master"])]
        if unplain:
            self.fail(f"{len(unplain)} flops have no scan twin, such as {unplain[0]}")

    def run(self):
        macros = self.macros()
        self.check_utilization(macros)
        self.check_macros(macros)
        self.check_keepouts(macros)
        self.check_pins(macros)
        self.check_layers()
        self.check_scan()
        for failure in self.failures:
            print(f"FAIL {failure}")
        print("floorplan check " + ("failed" if self.failures else "passed"))
        return 1 if self.failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=ROOT / "flow" / "settings.tcl", type=Path)
    parser.add_argument("--pins", default=ROOT / "flow" / "pins", type=Path)
    parser.add_argument("--utilization-band", nargs=2, type=float, metavar=("LOW", "HIGH"),
                        help="overrides utilization_band of the settings")
    arguments = parser.parse_args()

    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    try:
        settings = read_settings(arguments.settings)
        lefs = [kit / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"]
        lefs += [kit / "sg13g2_sram" / "lef" / f"{master}.lef" for master in settings["macro_masters"]]
        sizes = read_lef_sizes(lefs)
        layout = Def(arguments.def_file)
        if layout.die is None:
            raise ValueError(f"{arguments.def_file} has no DIEAREA")
    except (OSError, KeyError, ValueError) as error:
        print(f"floorplan check cannot run: {error}")
        return 2
    band = arguments.utilization_band or [float(value) for value in settings["utilization_band"]]
    return Checker(layout, settings, sizes, arguments.pins, band).run()


if __name__ == "__main__":
    sys.exit(main())
