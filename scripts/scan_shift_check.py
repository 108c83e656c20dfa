#!/usr/bin/env python3
"""Trace the scan chains of a netlist and shift patterns through them in simulation."""

import argparse
import glob
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty_cells import parse_liberty, write_models  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref')
CELL_LIBERTY = os.path.join(PDK, 'sg13g2_stdcell', 'lib', 'sg13g2_stdcell_typ_1p20V_25C.lib')
SRAM_MODELS = os.path.join(PDK, 'sg13g2_sram', 'verilog')
CHAINS = 8

# first register of each synchronizer module
FIRST_STAGES = {'sync_2ff': 'meta', 'reset_sync': 'stages[0]'}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class CheckError(Exception):
    pass


def name_of(tokens, position):
    """Net name at position (escaped, plain or one bit of a bus) and the position after it."""
    token = tokens[position]
    if token.startswith('\\'):
        return token[1:], position + 1
    if position + 3 < len(tokens) and tokens[position + 1] == '[' and tokens[position + 3] == ']':
        return f'{token}[{tokens[position + 2]}]', position + 4
    return token, position + 1


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        text = re.sub(r'//[^\n]*', ' ', text)
        match = re.search(rf'\bmodule\s+{top}\b(.*?)\bendmodule\b', text, flags=re.S)
        if not match:
            raise CheckError(f'no module {top} in {path}')
        self.instances = {}
        self.ports = {}
        self.parent = {}
        statements = match.group(1).split(';')
        for statement in statements[1:]:
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] in ('input', 'output', 'inout'):
                self.read_port(tokens)
            elif tokens[0] == 'assign':
                left, position = name_of(tokens, 1)
                right, _ = name_of(tokens, position + 1)
                self.union(left, right)
            elif tokens[0] not in ('wire', 'supply0', 'supply1', 'tri'):
                self.read_instance(tokens)

    def read_port(self, tokens):
        direction = tokens[0]
        position = 1
        if tokens[position] == '[':
            high, low = int(tokens[position + 1]), int(tokens[position + 3])
            position += 5
            bits = range(min(high, low), max(high, low) + 1)
        else:
            bits = None
        for token in tokens[position:]:
            if token == ',':
                continue
            name = token.lstrip('\\')
            for bit in (bits if bits is not None else [None]):
                self.ports[name if bit is None else f'{name}[{bit}]'] = direction

    def read_instance(self, tokens):
        cell = tokens[0]
        instance, position = name_of(tokens, 1)
        if position < len(tokens) and tokens[position] == '#':
            raise CheckError(f'parameters on instance {instance} are not read')
        pins = {}
        position += 1
        while position < len(tokens):
            if tokens[position] != '.':
                position += 1
                continue
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == ')':
                position += 1
                continue
            if tokens[position] == '{':
                # a bus of a macro, which no chain passes through
                depth = 1
                while depth:
                    position += 1
                    depth += {'{': 1, '}': -1}.get(tokens[position], 0)
                position += 2
                continue
            net, position = name_of(tokens, position)
            pins[pin] = net
            position += 1
        self.instances[instance] = (cell, pins)

    def root(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def union(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.parent[first] = second


def cell_kinds(directions, liberty_path):
    """Buffers and inverters by their Liberty function."""
    buffers = {}
    for library in parse_liberty(liberty_path).find('library'):
        for cell in library.find('cell'):
            pins = {pin.args[0]: pin for pin in cell.find('pin')}
            inputs = [name for name, pin in pins.items() if pin.attributes.get('direction') == 'input']
            outputs = [name for name, pin in pins.items() if pin.attributes.get('direction') == 'output']
            if len(inputs) != 1 or len(outputs) != 1 or cell.find('ff') or cell.find('latch'):
                continue
            function = pins[outputs[0]].attributes.get('function', '').replace(' ', '')
            if function in (inputs[0], f'({inputs[0]})'):
                buffers[cell.args[0]] = (inputs[0], outputs[0], 0)
            elif function in (f'!{inputs[0]}', f'!({inputs[0]})', f"{inputs[0]}'"):
                buffers[cell.args[0]] = (inputs[0], outputs[0], 1)
    return buffers


class Tracer:
    def __init__(self, netlist, directions, buffers, scan_cells):
        self.netlist = netlist
        self.buffers = buffers
        self.loads = {}
        self.drivers = {}
        self.scan_flops = set()
        for instance, (cell, pins) in netlist.instances.items():
            if scan_cells.fullmatch(cell):
                self.scan_flops.add(instance)
            for pin, net in pins.items():
                net = netlist.root(net)
                direction = directions.get(cell, {}).get(pin, '')
                if direction == 'output':
                    self.drivers.setdefault(net, []).append((instance, pin))
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.output_ports = {}
        self.input_ports = {}
        for port, direction in netlist.ports.items():
            ports = self.output_ports if direction == 'output' else self.input_ports
            ports.setdefault(netlist.root(port), []).append(port)

    def net(self, instance, pin):
        net = self.netlist.instances[instance][1].get(pin)
        return None if net is None else self.netlist.root(net)

    def successors(self, net, parity):
        """Scan inputs and output ports reached from net through buffers and inverters."""
        found = []
        pending = [(net, parity)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.output_ports.get(net, []):
                if port.startswith('scan_out['):
                    found.append(('port', port, parity))
            for instance, pin in self.loads.get(net, []):
                cell = self.netlist.instances[instance][0]
                if instance in self.scan_flops and pin == 'SCD':
                    found.append(('flop', instance, parity))
                elif cell in self.buffers and pin == self.buffers[cell][0]:
                    output = self.net(instance, self.buffers[cell][1])
                    if output is not None:
                        pending.append((output, parity ^ self.buffers[cell][2]))
        return found

    def source(self, net):
        """Port that drives net through buffers and inverters, with the inversion."""
        parity = 0
        for _ in range(100):
            if net in self.input_ports:
                return self.input_ports[net][0], parity
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, parity
            instance, _ = drivers[0]
            cell = self.netlist.instances[instance][0]
            if cell not in self.buffers:
                return f'{instance} ({cell})', parity
            net = self.net(instance, self.buffers[cell][0])
            parity ^= self.buffers[cell][2]
        return None, parity

    def trace(self, chain):
        port = f'scan_in[{chain}]'
        if port not in self.netlist.ports:
            raise CheckError(f'no port {port}')
        net, parity = self.netlist.root(port), 0
        flops = []
        placed = set()
        while True:
            found = self.successors(net, parity)
            if not found:
                where = f'after {flops[-1]}' if flops else f'at {port}'
                raise CheckError(f'chain {chain} breaks after {len(flops)} flops, {where}')
            if len(found) > 1:
                names = ', '.join(name for _, name, _ in found[:4])
                raise CheckError(f'chain {chain} forks after {len(flops)} flops into {names}')
            kind, name, parity = found[0]
            if kind == 'port':
                if name != f'scan_out[{chain}]':
                    raise CheckError(f'chain {chain} ends on {name}')
                return flops, parity
            if name in placed:
                raise CheckError(f'chain {chain} loops back to {name} after {len(flops)} flops')
            source, inversion = self.source(self.net(name, 'SCE') or '')
            if source != 'scan_en' or inversion:
                raise CheckError(f'SCE of {name} comes from {source or "no port"}, not scan_en')
            flops.append(name)
            placed.add(name)
            outputs = [(pin, flip) for pin, flip in (('Q', 0), ('Q_N', 1)) if self.net(name, pin)]
            if len(outputs) != 1:
                raise CheckError(f'{name} drives the chain from {len(outputs)} outputs')
            net, parity = self.net(name, outputs[0][0]), parity ^ outputs[0][1]


def first_stages(rtl_folder, registers):
    """Scan flops that hold the first stage of a synchronizer, by instance name in the RTL."""
    found = {}
    for path in sorted(glob.glob(os.path.join(rtl_folder, '*.sv'))):
        with open(path) as handle:
            text = handle.read()
        for module, instance in re.findall(
                rf'^\s*({"|".join(FIRST_STAGES)})\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(', text, flags=re.M):
            suffix = f'{instance}.{FIRST_STAGES[module]}'
            matches = [flop for flop, register in registers.items()
                       if register == suffix or register.endswith('.' + suffix)]
            if not matches:
                raise CheckError(f'no flop in the netlist for {suffix} ({module} in {os.path.basename(path)})')
            for flop in matches:
                found[flop] = module
    if not found:
        raise CheckError(f'no synchronizer instances found in {rtl_folder}')
    return found


def run(command, log, timeout, cwd=None):
    start = time.time()
    try:
        with open(log, 'w') as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f'{os.path.basename(command[0])} ran past {timeout} s, see {log}')
    return status, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist', nargs='?', default=os.path.join(ROOT, 'build', 'scan_stitch', 'trammel_srch.v'))
    parser.add_argument('--top', default='trammel_srch')
    parser.add_argument('--work', help='build folder (default build/scan/NAME)')
    parser.add_argument('--liberty', default=CELL_LIBERTY)
    parser.add_argument('--rtl', default=os.path.join(ROOT, 'rtl'))
    parser.add_argument('--scan-cells', default=r'sg13g2_sdf\w+')
    parser.add_argument('--lengths', help='expected chain lengths, comma separated')
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--timeout', type=int, default=1800)
    parser.add_argument('--trace-only', action='store_true', help='trace the chains, simulate nothing')
    args = parser.parse_args()

    netlist_path = os.path.abspath(args.netlist)
    if not os.path.isfile(netlist_path):
        raise CheckError(f'no netlist {netlist_path}')
    digest = hashlib.sha256(netlist_path.encode()).hexdigest()[:8]
    work = args.work or os.path.join(ROOT, 'build', 'scan', f'{os.path.basename(os.path.dirname(netlist_path))}_{digest}')
    os.makedirs(work, exist_ok=True)
    print(f'netlist {netlist_path}')
    print(f'work folder {work}')

    # chains
    start = time.time()
    netlist = Netlist(netlist_path, args.top)
    used = {cell for cell, _ in netlist.instances.values()}
    models = os.path.join(work, 'cells.v')
    directions = write_models([args.liberty], models, used)
    buffers = cell_kinds(directions, args.liberty)
    tracer = Tracer(netlist, directions, buffers, re.compile(args.scan_cells))
    chains = [tracer.trace(chain) for chain in range(CHAINS)]
    lengths = [len(flops) for flops, _ in chains]
    print(f'traced {len(tracer.scan_flops)} scan flops of {len(netlist.instances)} cells in {time.time() - start:.1f} s')

    registers = {flop: flop.split('$')[0] for flop in tracer.scan_flops}
    synchronizers = first_stages(args.rtl, registers)
    positions = {flop: (chain, index + 1) for chain, (flops, _) in enumerate(chains) for index, flop in enumerate(flops)}

    print()
    print('chain  length  inverted  first flop -> last flop')
    for chain, (flops, parity) in enumerate(chains):
        print(f'{chain:5}  {len(flops):6}  {"yes" if parity else "no":8}  {flops[0]} -> {flops[-1]}')
    print()
    for flop, module in sorted(synchronizers.items()):
        chain, index = positions.get(flop, (None, None))
        where = f'chain {chain}, position {index} of {lengths[chain]}' if chain is not None else 'in no chain'
        print(f'{module} first stage {flop}: {where}')
    print()

    failures = []
    unchained = tracer.scan_flops - set(positions)
    if unchained:
        failures.append(f'{len(unchained)} scan flops are in no chain, for example {sorted(unchained)[0]}')
    for chain, (flops, _) in enumerate(chains):
        if flops[-1] in synchronizers:
            failures.append(f'chain {chain} ends on {flops[-1]}, the first stage of a {synchronizers[flops[-1]]}')
    if args.lengths:
        expected = [int(value) for value in args.lengths.split(',')]
        if expected != lengths:
            failures.append(f'chain lengths {lengths}, expected {expected}')
    if failures:
        raise CheckError('; '.join(failures))
    if args.trace_only:
        print('scan chains: PASS (traced only, not simulated)')
        return 0

    # models of the macros
    sources = [os.path.join(ROOT, 'tests', 'scan', 'scan_shift_tb.sv'), netlist_path, models]
    macros = sorted(cell for cell in used if cell not in directions)
    for macro in macros:
        path = os.path.join(SRAM_MODELS, f'{macro}.v')
        if not os.path.isfile(path):
            raise CheckError(f'no model for cell {macro}')
        sources.append(path)
    if macros:
        sources.append(os.path.join(SRAM_MODELS, 'RM_IHPSG13_1P_core_behavioral_bm_bist.v'))

    # simulation
    verilator = shutil.which('verilator')
    if not verilator:
        raise CheckError('verilator is not on PATH')
    objects = os.path.join(work, 'obj')
    shutil.rmtree(objects, ignore_errors=True)
    command = [verilator, '--binary', '--timing', '-j', str(args.jobs), '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '-DFUNCTIONAL', '--x-assign', 'unique', '--x-initial', 'unique',
               '--top-module', 'scan_shift_tb', '--Mdir', objects, '-o', 'scan_shift_tb'] + sources
    status, build_time = run(command, os.path.join(work, 'build.log'), args.timeout)
    if status != 0:
        raise CheckError(f'Verilator build failed (exit {status}), see {work}/build.log')
    print(f'built in {build_time:.0f} s')

    plusargs = [f'+length{chain}={length}' for chain, length in enumerate(lengths)]
    plusargs += [f'+inverted{chain}={parity}' for chain, (_, parity) in enumerate(chains)]
    log = os.path.join(work, 'shift.log')
    command = [os.path.join(objects, 'scan_shift_tb'), '+verilator+rand+reset+2',
               f'+verilator+seed+{args.seed}'] + plusargs
    status, run_time = run(command, log, args.timeout)
    with open(log) as handle:
        lines = [line.rstrip() for line in handle if 'scan shift' in line or '%Error' in line]
    print('\n'.join(lines))
    print(f'simulated in {run_time:.0f} s')
    if status != 0 or not any('scan shift: PASS' in line for line in lines):
        raise CheckError(f'shift simulation failed (exit {status}), see {log}')
    print('scan chains: PASS')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f'scan chains: FAIL: {error}')
        sys.exit(1)
