#!/usr/bin/env python3
"""Check the hand-off views of trammel_srch in one folder.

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
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "trammel_srch"
SIGNAL_PINS = 349
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
OBSTRUCTED_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
FREE_LAYERS = {"TopMetal2", "TopVia2"}
CORNERS = {"slow_1p08V_125C": 1.12, "typ_1p20V_25C": 1.00, "fast_1p32V_m40C": 0.88}
MODES = ("func", "shift")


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


def read_lef(path):
    macro = {"name": None, "class": None, "size": None, "pins": {}, "obstructions": set()}
    pin = None
    in_obstruction = False
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro["name"] = words[1]
        elif words[0] == "CLASS" and pin is None:
            macro["class"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "layers": set()}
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
        elif words[0] == "LAYER":
            if in_obstruction:
                macro["obstructions"].add(words[1])
            elif pin is not None:
                pin["layers"].add(words[1])
    return macro


def def_pin_layers(path):
    layers = {}
    name = None
    with open(path) as handle:
        in_pins = False
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "PINS":
                in_pins = True
            elif in_pins and words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                if words[0] == "-":
                    name = words[1]
                    layers.setdefault(name, set())
                for at, word in enumerate(words):
                    if word == "LAYER" and name:
                        layers[name].add(words[at + 1])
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


class Checker:
    def __init__(self, folder, final, settings):
        self.folder = folder
        self.final = final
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
        netlist = self.view(f"{DESIGN}.v")
        ports = netlist_ports(netlist) if netlist else {}
        if netlist:
            self.result(len(ports) == SIGNAL_PINS, f"netlist has {len(ports)} signal ports, {SIGNAL_PINS} expected")
        self.copies()
        self.lef(ports)
        self.liberty(ports)
        self.parasitics()
        self.constraints(netlist)
        print(f"{self.failures} failed")
        return 1 if self.failures else 0

    def copies(self):
        gds = self.view(f"{DESIGN}.gds")
        if gds and self.final:
            self.result(sha256(gds) == sha256(self.final / f"{DESIGN}.gds"), "GDS equals the final layout's")
        netlist = self.folder / f"{DESIGN}.v"
        if netlist.is_file() and self.final:
            self.result(sha256(netlist) == sha256(self.final / f"{DESIGN}.v"), "netlist equals the final netlist")
        for source in sorted((ROOT / "flow" / "pins").glob("*.txt")):
            copy = self.view(f"pins/{source.name}")
            if copy:
                self.result(copy.read_bytes() == source.read_bytes(), f"pins/{source.name} equals flow/pins/{source.name}")

    def lef(self, ports):
        path = self.view(f"{DESIGN}.lef")
        if not path:
            return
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
        if self.final:
            layers = def_pin_layers(self.final / f"{DESIGN}.def")
            moved = [name for name in pins if layers.get(name) != pins[name]["layers"]]
            self.result(layers and not moved, "LEF pins on the layers of the final layout"
                        + (f", not {' '.join(sorted(moved)[:10])}" if moved else ""))
        used = set(macro["obstructions"]).union(*(pin["layers"] for pin in pins.values()))
        self.result(macro["obstructions"] == OBSTRUCTED_LAYERS,
                    f"LEF obstructions on {' '.join(sorted(macro['obstructions']))}")
        self.result(not used & FREE_LAYERS, f"LEF leaves {' '.join(sorted(FREE_LAYERS))} free")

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

    def constraints(self, netlist):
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
            script = "".join(f"read_liberty {{{library}}}\n" for library in libraries)
            script += f"read_verilog {{{netlist}}}\nlink_design {DESIGN}\nputs constraints-start\n"
            script += (f"if {{[catch {{read_sdc {{{path}}}}} message]}} {{puts \"sdc error: $message\"; exit 1}}\n"
                       "puts constraints-read\n")
            with tempfile.TemporaryDirectory() as work:
                try:
                    status, output = run_sta(script, Path(work))
                except (Unreadable, OSError, subprocess.TimeoutExpired) as error:
                    self.result(False, f"OpenSTA reads {path.name}: {error}")
                    continue
            lines = output.splitlines()
            start = lines.index("constraints-start") if "constraints-start" in lines else len(lines)
            complaints = [line for line in lines[start:] if re.search(r"error|warning", line, re.I)]
            self.result(status == 0 and "constraints-read" in lines and not complaints,
                        f"OpenSTA reads {path.name} alone on the netlist"
                        + (f": {complaints[0]}" if complaints else "" if status == 0 else f": exit {status}"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--final", type=Path, help="folder of the final layout that the views were made from")
    parser.add_argument("--settings", default=ROOT / "flow" / "settings.tcl", type=Path)
    arguments = parser.parse_args()
    try:
        if not arguments.folder.is_dir():
            raise Unreadable(f"{arguments.folder} is not a folder")
        settings = read_settings(arguments.settings)
        return Checker(arguments.folder, arguments.final, settings).run()
    except (OSError, Unreadable) as error:
        print(f"hand-off check cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
