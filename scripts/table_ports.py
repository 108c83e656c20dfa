#!/usr/bin/env python3
"""Checks that no input of the table memories can move inside a clock cycle.

Every input pin of the named SRAM instances except the clock is traced back
through combinational cells of a flattened netlist written by Yosys
(write_json). The trace must end only on constants, on registers without an
asynchronous reset, set or load, and on the listed static ports. A register
with an asynchronous control, a latch, another port, a macro or clock gate
output, or a cell type that the script does not know ends the check with a
failure, as does a named instance or pin that is missing.
"""

import argparse
import json
import sys

SYNC_REGISTERS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
ASYNC_REGISTERS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$sr",
                   "$dlatch", "$adlatch", "$dlatchsr", "$aldlatch"}
COMBINATIONAL = {"$not", "$pos", "$neg", "$and", "$or", "$xor", "$xnor", "$reduce_and",
                 "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$logic_not",
                 "$logic_and", "$logic_or", "$mux", "$pmux", "$bmux", "$demux", "$shiftx",
                 "$shl", "$shr", "$sshl", "$sshr", "$shift", "$add", "$sub", "$mul", "$div",
                 "$mod", "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge", "$concat",
                 "$slice", "$buf", "$bweqx", "$bwmux"}
CLOCK_PINS = {"A_CLK", "A_BIST_CLK"}


class CheckError(Exception):
    pass


def load_module(path, top):
    try:
        with open(path) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    modules = netlist.get("modules", {})
    if top not in modules:
        raise CheckError(f"no module {top} in {path}")
    return modules[top]


def index_drivers(module):
    drivers = {}
    for name, port in module.get("ports", {}).items():
        if port["direction"] == "input":
            for position, bit in enumerate(port["bits"]):
                drivers[bit] = ("port", name, position)
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                for bit in bits:
                    drivers[bit] = ("cell", name, pin)
    return drivers


def bit_names(module):
    names = {}
    for name, net in module.get("netnames", {}).items():
        if net.get("hide_name"):
            continue
        for position, bit in enumerate(net["bits"]):
            names.setdefault(bit, f"{name}[{position}]")
    return names


def trace(module, drivers, names, start_bits, allowed_ports):
    seen = set()
    stack = [(bit, ()) for bit in start_bits]
    registers = set()
    faults = []
    while stack:
        bit, path = stack.pop()
        if isinstance(bit, str) or bit in seen:
            continue
        seen.add(bit)
        here = path + (names.get(bit, f"net {bit}"),)
        driver = drivers.get(bit)
        if driver is None:
            faults.append(f"undriven net: {' <- '.join(here)}")
            continue
        kind, name, pin = driver
        if kind == "port":
            if name not in allowed_ports:
                faults.append(f"port {name}: {' <- '.join(here)}")
            continue
        cell = module["cells"][name]
        cell_type = cell["type"]
        if cell_type in SYNC_REGISTERS:
            registers.add(name)
            continue
        if cell_type in ASYNC_REGISTERS:
            faults.append(f"{cell_type} {name}, asynchronous control: {' <- '.join(here)}")
            continue
        if cell_type not in COMBINATIONAL:
            faults.append(f"{cell_type} {name} output {pin}: {' <- '.join(here)}")
            continue
        directions = cell.get("port_directions", {})
        for input_pin, bits in cell["connections"].items():
            if directions.get(input_pin) == "input":
                stack.extend((next_bit, here) for next_bit in bits)
    return registers, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="flattened netlist from write_json")
    parser.add_argument("--top", required=True)
    parser.add_argument("--instance", action="append", required=True,
                        help="SRAM instance name as in the flattened netlist")
    parser.add_argument("--static-port", action="append", default=[],
                        help="port that may reach the pins (held in functional mode)")
    arguments = parser.parse_args()

    try:
        module = load_module(arguments.netlist, arguments.top)
        drivers = index_drivers(module)
        names = bit_names(module)
        failures = 0
        for instance in arguments.instance:
            cell = module["cells"].get(instance)
            if cell is None:
                raise CheckError(f"no instance {instance} in {arguments.top}")
            directions = cell.get("port_directions", {})
            pins = [pin for pin, direction in directions.items()
                    if direction == "input" and pin not in CLOCK_PINS]
            if not pins or "A_MEN" not in pins or "A_ADDR" not in pins:
                raise CheckError(f"{instance} ({cell['type']}) has no enable or address input")
            for pin in sorted(pins):
                registers, faults = trace(module, drivers, names, cell["connections"][pin],
                                          set(arguments.static_port))
                if faults:
                    failures += 1
                    print(f"FAIL {instance}.{pin}: {len(faults)} asynchronous sources")
                    for fault in sorted(faults)[:5]:
                        print(f"  {fault}")
                else:
                    print(f"PASS {instance}.{pin}: {len(registers)} registers, none asynchronous")
    except CheckError as error:
        print(f"table ports: FAIL: {error}")
        return 1
    if failures:
        print(f"table ports: FAIL, {failures} pins can move inside a cycle")
        return 1
    print("table ports: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
