#!/usr/bin/env python3
"""Zero-delay Verilog models of standard cells, made from their Liberty functions."""

import argparse
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    tokens = TOKEN.findall(text)
    root = Group('root', [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == '}':
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ''
        if following == ':':
            end = tokens.index(';', position)
            stack[-1].attributes[token] = unquote(' '.join(tokens[position + 2:end]))
            position = end + 1
        elif following == '(':
            end = tokens.index(')', position)
            args = [unquote(arg) for arg in tokens[position + 2:end] if arg != ',']
            position = end + 1
            if position < len(tokens) and tokens[position] == '{':
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
            position += 1
        else:
            position += 1
    return root


# liberty boolean expressions
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def convert_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f'cannot read expression "{text}"')
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def starts_operand(token):
        return token is not None and (token in '!(' or token[0].isalnum() or token[0] == '_')

    def parse_or():
        terms = [parse_xor()]
        while peek() in ('+', '|'):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'

    def parse_xor():
        terms = [parse_and()]
        while peek() == '^':
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else '(' + ' ^ '.join(terms) + ')'

    def parse_and():
        terms = [parse_not()]
        while peek() in ('*', '&') or starts_operand(peek()):
            if peek() in ('*', '&'):
                take()
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else '(' + ' & '.join(terms) + ')'

    def parse_not():
        if peek() == '!':
            take()
            return '~' + parse_not()
        operand = parse_atom()
        while peek() == "'":
            take()
            operand = '~' + operand
        return operand

    def parse_atom():
        token = take()
        if token == '(':
            inner = parse_or()
            if take() != ')':
                raise ValueError(f'unbalanced expression "{text}"')
            return '(' + inner + ')'
        if token in ('0', '1'):
            return "1'b" + token
        if token is None or not (token[0].isalpha() or token[0] == '_'):
            raise ValueError(f'unexpected "{token}" in "{text}"')
        return token

    result = parse_or()
    if peek() is not None:
        raise ValueError(f'trailing "{peek()}" in "{text}"')
    return result


def storage_lines(group, latch):
    state, inverse = group.args[0], group.args[1] if len(group.args) > 1 else None
    attributes = group.attributes
    lines = [f'  reg {state};']
    if inverse:
        lines.append(f'  reg {inverse};')

    operator = '=' if latch else '<='

    def assign(value, inverse_value):
        text = f'{state} {operator} {value};'
        if inverse:
            text += f' {inverse} {operator} {inverse_value};'
        return text

    # asynchronous controls as wires, so that an edge list can name them
    events = []
    controls = {}
    for control in ('clear', 'preset'):
        if control in attributes:
            lines.append(f'  wire {control} = {convert_expression(attributes[control])};')
            events.append(f'posedge {control}')
            controls[control] = control
    levels = {'L': "1'b0", 'H': "1'b1"}
    branches = []
    if len(controls) == 2:
        first = levels.get(attributes.get('clear_preset_var1', ''), "1'bx")
        second = levels.get(attributes.get('clear_preset_var2', ''), "1'bx")
        branches.append(('clear && preset', assign(first, second)))
    if 'clear' in controls:
        branches.append(('clear', assign("1'b0", "1'b1")))
    if 'preset' in controls:
        branches.append(('preset', assign("1'b1", "1'b0")))

    if latch:
        enable = convert_expression(attributes['enable'])
        data = convert_expression(attributes['data_in'])
        branches.append((enable, assign(data, f'~({data})')))
        lines.append('  always @* begin')
    else:
        data = convert_expression(attributes['next_state'])
        lines.append(f"  wire clock_event = {convert_expression(attributes['clocked_on'])};")
        branches.append((None, assign(data, f'~({data})')))
        lines.append(f'  always @({" or ".join(["posedge clock_event"] + events)}) begin')
    for number, (condition, action) in enumerate(branches):
        if condition is None:
            lines.append(f'    {"else " if number else ""}begin {action} end')
        else:
            lines.append(f'    {"else if" if number else "if"} ({condition}) begin {action} end')
    lines.append('  end')
    return lines


def statetable_lines(group):
    inputs = group.args[0].split()
    nodes = group.args[1].split()
    if len(nodes) != 1:
        raise ValueError('statetable with more than one node')
    node = nodes[0]
    lines = [f'  reg {node};', '  always @* begin']
    first = True
    for row in group.attributes['table'].split(','):
        fields = [field.split() for field in row.split(':')]
        levels, _, result = fields
        if result[0] in ('N', '-'):
            continue
        terms = [name if level == 'H' else f'~{name}'
                 for name, level in zip(inputs, levels) if level in ('H', 'L')]
        value = "1'b1" if result[0] == 'H' else "1'b0"
        keyword = 'if' if first else 'else if'
        lines.append(f'    {keyword} ({" && ".join(terms) or "1"}) {node} = {value};')
        first = False
    lines.append('  end')
    return lines


def cell_model(cell):
    name = cell.args[0]
    pins = []
    for pin in cell.find('pin'):
        direction = pin.attributes.get('direction', '')
        if direction in ('input', 'output', 'inout'):
            pins.append((pin.args[0], direction, pin))
    body = []
    for group in cell.find('ff'):
        body += storage_lines(group, latch=False)
    for group in cell.find('latch'):
        body += storage_lines(group, latch=True)
    for group in cell.find('statetable'):
        body += statetable_lines(group)
    for pin_name, direction, pin in pins:
        function = pin.attributes.get('function') or pin.attributes.get('state_function')
        if direction == 'output' and function:
            value = convert_expression(function)
            if 'three_state' in pin.attributes:
                value = f"({convert_expression(pin.attributes['three_state'])}) ? 1'bz : {value}"
            body.append(f'  assign {pin_name} = {value};')
    ports = ', '.join(f'{direction} {pin_name}' for pin_name, direction, _ in pins)
    return [f'module {name} ({ports});'] + body + ['endmodule', '']


def write_models(liberty_paths, output, cells=None):
    """Write models of the named cells (all when None) and return pin directions by cell."""
    directions = {}
    lines = ['`timescale 1ns / 1ps', '']
    for path in liberty_paths:
        for library in parse_liberty(path).find('library'):
            for cell in library.find('cell'):
                name = cell.args[0]
                if name in directions:
                    continue
                directions[name] = {pin.args[0]: pin.attributes.get('direction', '')
                                    for pin in cell.find('pin')}
                for bus in cell.find('bus'):
                    directions[name][bus.args[0]] = bus.attributes.get('direction', '')
                if cells is None or name in cells:
                    lines += cell_model(cell)
    with open(output, 'w') as handle:
        handle.write('\n'.join(lines))
    return directions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('liberty', nargs='+')
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()
    directions = write_models(args.liberty, args.output)
    print(f'{len(directions)} cells written to {args.output}')


if __name__ == '__main__':
    sys.exit(main())
