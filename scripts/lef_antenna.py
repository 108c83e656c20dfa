#!/usr/bin/env python3
"""Add gate and diffusion antenna areas to the signal pins of a block abstract.

The areas of each pin come from the cells and macros that its net reaches in
the routed DEF, with the figures of the kit's LEF views. Exits with 1 when a
pin, a cell or a section cannot be resolved, and writes nothing then.
"""

import argparse
import os
import re
import sys
from pathlib import Path

DIODE = "sg13g2_antennanp"
SECTIONS = ("COMPONENTS", "PINS", "NETS")


class Unresolved(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def area(value):
    text = f"{value:.5f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def kit_views(def_path):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    views = [kit / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"]
    masters = set(read_def(def_path, masters_only=True)["components"].values())
    views += sorted(kit / "sg13g2_sram" / "lef" / f"{master}.lef" for master in masters if master.startswith("RM_IHPSG13_"))
    return views


def read_cell_figures(paths):
    """Gate and diffusion area of every pin, the largest over layers.

    A pin reached through several layers lists the gate area connected up to
    each of them, so the largest is the area that the whole net carries.
    """
    figures = {}
    for path in paths:
        macro = pin = None
        model = "OXIDE1"
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO" and len(words) > 1:
                macro = words[1]
                figures.setdefault(macro, {})
            elif key == "PIN" and macro and len(words) > 1:
                pin = words[1]
                model = "OXIDE1"
                figures[macro][pin] = {"gate": None, "diff": None, "model": None}
            elif key == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif macro and words[1] == macro:
                    macro = None
            elif pin and key == "ANTENNAMODEL":
                model = words[1]
            elif pin and key in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                if key == "ANTENNAGATEAREA" and model != "OXIDE1":
                    figures[macro][pin]["model"] = model
                kind = "gate" if key == "ANTENNAGATEAREA" else "diff"
                value = float(words[1])
                old = figures[macro][pin][kind]
                figures[macro][pin][kind] = value if old is None else max(old, value)
    return figures


def read_def(path, masters_only=False):
    """Masters of the components, nets of the pins and the connections of every net with a pin."""
    layout = {"components": {}, "pins": {}, "nets": {}, "counts": {}, "ended": set()}
    section = None
    statement = []
    connections = None
    collecting = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in SECTIONS and len(words) >= 2:
                    section = words[0]
                    layout["counts"][section] = int(words[1])
                    if masters_only and section != "COMPONENTS":
                        section = "skip"
                elif masters_only and words[:2] == ["END", "COMPONENTS"]:
                    break
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in SECTIONS:
                if section != "skip":
                    layout["ended"].add(words[1])
                section = None
                if masters_only and words[1] == "COMPONENTS":
                    break
                continue
            if section == "skip":
                continue

            if section == "COMPONENTS":
                statement += words
                if statement[-1].endswith(";"):
                    if statement[0] != "-" or len(statement) < 3:
                        raise Unresolved(f"unparsed component: {' '.join(statement[:6])}")
                    layout["components"][unescape(statement[1])] = statement[2]
                    statement = []
            elif section == "PINS":
                statement += words
                if statement[-1].endswith(";"):
                    if statement[0] != "-" or "NET" not in statement:
                        raise Unresolved(f"unparsed pin: {' '.join(statement[:6])}")
                    layout["pins"][unescape(statement[1])] = unescape(statement[statement.index("NET") + 1])
                    statement = []
            elif section == "NETS":
                if words[0] == "-" and connections is None:
                    name = unescape(words[1])
                    connections = []
                    collecting = True
                    words = words[2:]
                elif connections is None:
                    raise Unresolved(f"unparsed line in NETS: {line.strip()[:60]}")
                if collecting:
                    at = 0
                    while at < len(words):
                        if words[at] == "(":
                            if at + 3 >= len(words) or words[at + 3] != ")":
                                raise Unresolved(f"unparsed connection of net {name}: {' '.join(words[at:at + 4])}")
                            connections.append((unescape(words[at + 1]), unescape(words[at + 2])))
                            at += 4
                        elif words[at].startswith("+") or words[at] == ";":
                            collecting = False
                            break
                        else:
                            raise Unresolved(f"unparsed word {words[at]!r} in the connections of net {name}")
                if words and words[-1].endswith(";"):
                    if any(inst == "PIN" for inst, _ in connections):
                        layout["nets"][name] = connections
                    layout["counts"].setdefault("nets_read", 0)
                    layout["counts"]["nets_read"] += 1
                    connections = None
                    collecting = False

    for name in SECTIONS if not masters_only else ("COMPONENTS",):
        if name not in layout["counts"]:
            raise Unresolved(f"{path} has no {name} section")
        if name not in layout["ended"]:
            raise Unresolved(f"{path} ends inside {name}")
    if len(layout["components"]) != layout["counts"]["COMPONENTS"]:
        raise Unresolved(f"read {len(layout['components'])} of {layout['counts']['COMPONENTS']} components")
    if not masters_only:
        if len(layout["pins"]) != layout["counts"]["PINS"]:
            raise Unresolved(f"read {len(layout['pins'])} of {layout['counts']['PINS']} pins")
        if layout["counts"].get("nets_read", 0) != layout["counts"]["NETS"]:
            raise Unresolved(f"read {layout['counts'].get('nets_read', 0)} of {layout['counts']['NETS']} nets")
    return layout


def read_abstract_pins(lines):
    """Signal pins of the abstract with their direction, in file order."""
    pins = {}
    pin = None
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) > 1:
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL"}
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            raise Unresolved(f"pin {pin} of the abstract already has {words[0]}")
    return {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}


def pin_figures(pins, layout, cells):
    """Gate area, diffusion area and diodes on the net of every pin."""
    result = {}
    for name, pin in pins.items():
        net = layout["pins"].get(unescape(name))
        if net is None:
            raise Unresolved(f"pin {name} is not in the DEF's PINS")
        connections = layout["nets"].get(net)
        if connections is None or ("PIN", unescape(name)) not in connections:
            raise Unresolved(f"net {net} of pin {name} does not reach the pin in the DEF's NETS")
        gate = diff = 0.0
        gates = drivers = 0
        diodes = []
        for inst, term in connections:
            if inst == "PIN":
                continue
            master = layout["components"].get(inst)
            if master is None:
                raise Unresolved(f"{inst} on net {net} is not in the DEF's COMPONENTS")
            if master not in cells:
                raise Unresolved(f"{master} ({inst} on net {net}) has no LEF view with figures")
            figures = cells[master].get(term)
            if figures is None:
                raise Unresolved(f"{master} has no pin {term} ({inst} on net {net})")
            if figures["model"]:
                raise Unresolved(f"{master}/{term} has gate area under {figures['model']}, which the abstract does not carry")
            if figures["gate"] is None and figures["diff"] is None:
                raise Unresolved(f"{master}/{term} has neither ANTENNAGATEAREA nor ANTENNADIFFAREA ({inst} on net {net})")
            if figures["gate"] is not None:
                gate += figures["gate"]
                gates += 1
            if figures["diff"] is not None:
                diff += figures["diff"]
                if master == DIODE:
                    diodes.append(inst)
                else:
                    drivers += 1
        result[name] = {"direction": pin["direction"], "net": net, "gate": gate, "diff": diff,
                        "gates": gates, "drivers": drivers, "diodes": diodes}
    return result


def annotate(lines, figures):
    out = []
    pin = None
    done = set()
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"] and len(words) > 1:
            pin = words[1] if words[1] in figures else None
        elif pin and words[:1] == ["PORT"] and pin not in done:
            indent = line[:len(line) - len(line.lstrip())]
            out.append(f"{indent}ANTENNAGATEAREA {area(figures[pin]['gate'])} ;")
            out.append(f"{indent}ANTENNADIFFAREA {area(figures[pin]['diff'])} ;")
            done.add(pin)
        elif pin and words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
        out.append(line)
    missing = sorted(set(figures) - done)
    if missing:
        raise Unresolved(f"no PORT in pins {' '.join(missing[:10])}")
    return out


def write_report(path, figures):
    with open(path, "w") as handle:
        handle.write("pin\tdirection\tnet\tgate_um2\tdiff_um2\tgate_pins\tdrivers\tdiodes\n")
        for name, pin in figures.items():
            handle.write(f"{name}\t{pin['direction']}\t{pin['net']}\t{area(pin['gate'])}\t{area(pin['diff'])}\t"
                         f"{pin['gates']}\t{pin['drivers']}\t{' '.join(pin['diodes']) or '-'}\n")


def summary(figures):
    inputs = [name for name, pin in figures.items() if pin["direction"] == "INPUT"]
    guarded = [name for name in inputs if figures[name]["diodes"]]
    largest = max(figures, key=lambda name: figures[name]["gate"])
    lines = [f"{len(figures)} signal pins, largest gate area {area(figures[largest]['gate'])} um2 on {largest}",
             f"input pins with an antenna diode ({DIODE}): {len(guarded)} of {len(inputs)}"]
    lines += [f"  {name}: {' '.join(figures[name]['diodes'])}" for name in guarded]
    bare = [name for name in inputs if not figures[name]["diodes"] and figures[name]["diff"] == 0.0]
    lines.append(f"input pins with no diffusion on their net: {len(bare)}")
    others = [name for name, pin in figures.items() if pin["direction"] != "INPUT" and pin["diodes"]]
    if others:
        lines.append(f"other pins with an antenna diode: {' '.join(others)}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", type=Path, help="LEF abstract of the block")
    parser.add_argument("--def", dest="def_path", required=True, type=Path, help="routed DEF of the block")
    parser.add_argument("--output", required=True, type=Path, help="abstract with the antenna figures")
    parser.add_argument("--report", type=Path, help="table of the figures of every pin")
    parser.add_argument("--cell-lef", action="append", type=Path,
                        help="LEF views of the cells and macros (the kit's by default)")
    arguments = parser.parse_args()
    try:
        views = arguments.cell_lef or kit_views(arguments.def_path)
        for view in views:
            if not view.is_file():
                raise Unresolved(f"no LEF view {view}")
        cells = read_cell_figures(views)
        lines = arguments.abstract.read_text().splitlines()
        pins = read_abstract_pins(lines)
        if not pins:
            raise Unresolved(f"{arguments.abstract} has no signal pins")
        layout = read_def(arguments.def_path)
        figures = pin_figures(pins, layout, cells)
        text = "\n".join(annotate(lines, figures)) + "\n"
    except (OSError, ValueError, Unresolved) as error:
        print(f"lef_antenna: {error}", file=sys.stderr)
        return 1

    partial = arguments.output.with_name(arguments.output.name + ".partial")
    partial.write_text(text)
    partial.replace(arguments.output)
    if arguments.report:
        write_report(arguments.report, figures)
    for line in summary(figures):
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
