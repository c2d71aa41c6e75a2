#!/usr/bin/env python3
"""Formal model of one unit from Yosys JSON: clock gates as enables, macros cut out."""
import argparse
import json
import re
import sys

FLOPS = {'$dff', '$dffe'}


def fail(message):
    sys.exit(f'gates_model: {message}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--name', required=True, help='module name in the output')
    parser.add_argument('--clock', required=True, help='the one clock port')
    parser.add_argument('--box', required=True, help='macro cell type to cut out')
    parser.add_argument('--gate', required=True, help='clock gate cell type')
    parser.add_argument('source')
    parser.add_argument('output')
    args = parser.parse_args()

    design = json.load(open(args.source))
    if args.top not in design['modules']:
        fail(f'{args.source} has no module {args.top}')
    module = design['modules'][args.top]
    cells = module['cells']
    if args.clock not in module['ports']:
        fail(f'{args.top} has no port {args.clock}')
    clock = module['ports'][args.clock]['bits'][0]

    next_bit = 2 + max(bit for net in module['netnames'].values()
                       for bit in net['bits'] if isinstance(bit, int))

    def fresh(count):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + count))
        next_bit += count
        return bits

    def add_cell(name, kind, parameters, directions, connections):
        cells[name] = {'hide_name': 1, 'type': kind, 'parameters': parameters,
                       'attributes': {}, 'port_directions': directions,
                       'connections': connections}

    # clock gates
    # The latch of the gate holds ENA | SE from before the rising edge, so
    # a flop behind it loads exactly when that term was 1.
    enables = {}
    for name, cell in list(cells.items()):
        if cell['type'] != args.gate:
            continue
        pins = cell['connections']
        if pins['CLK'] != [clock]:
            fail(f'clock gate {name} is not on {args.clock}')
        enable = fresh(1)
        add_cell(f'$enable{name}', '$or',
                 {'A_SIGNED': 0, 'B_SIGNED': 0, 'A_WIDTH': 1, 'B_WIDTH': 1, 'Y_WIDTH': 1},
                 {'A': 'input', 'B': 'input', 'Y': 'output'},
                 {'A': pins['ENA'], 'B': pins['SE'], 'Y': enable})
        enables[pins['GCLK'][0]] = enable[0]
        del cells[name]

    gated = 0
    for name, cell in cells.items():
        for pin, bits in cell['connections'].items():
            if (cell['type'], pin) != ('$dff', 'CLK') and any(bit in enables for bit in bits):
                fail(f'a gated clock reaches {name}.{pin}, which is no flop clock')
        if cell['type'] == '$dff' and cell['connections']['CLK'][0] in enables:
            cell['type'] = '$dffe'
            cell['parameters']['EN_POLARITY'] = 1
            cell['port_directions']['EN'] = 'input'
            cell['connections']['EN'] = [enables[cell['connections']['CLK'][0]]]
            cell['connections']['CLK'] = [clock]
            gated += 1

    # macros
    # Their outputs become inputs of the unit, which both versions share,
    # and their inputs become outputs, which the miter compares.
    boxes = 0
    for name, cell in list(cells.items()):
        if cell['type'] != args.box:
            continue
        stem = 'box_' + re.sub(r'[^A-Za-z0-9]+', '_', name).strip('_')
        for pin, bits in cell['connections'].items():
            direction = cell['port_directions'][pin]
            if bits == [clock] and direction == 'input':
                continue
            port = f'{stem}_{pin}'
            if direction == 'output':
                module['ports'][port] = {'direction': 'input', 'bits': bits}
            else:
                copy = fresh(len(bits))
                add_cell(f'$pin{port}', '$pos',
                         {'A_SIGNED': 0, 'A_WIDTH': len(bits), 'Y_WIDTH': len(bits)},
                         {'A': 'input', 'Y': 'output'}, {'A': bits, 'Y': copy})
                module['ports'][port] = {'direction': 'output', 'bits': copy}
        del cells[name]
        boxes += 1

    # one clock
    # The proof steps every flop once a cycle, so no other clock may remain.
    for name, cell in cells.items():
        kind = cell['type']
        if kind in FLOPS:
            if cell['connections']['CLK'] != [clock]:
                fail(f'flop {name} is not on {args.clock}')
        elif 'ff' in kind or 'latch' in kind or 'mem' in kind or not kind.startswith('$'):
            fail(f'cell {name} of type {kind} is not modelled')

    design['modules'] = {args.name: module}
    json.dump(design, open(args.output, 'w'))
    print(f'{args.output}: {len(enables)} clock gates as enables of {gated} flops, '
          f'{boxes} macros cut out')


if __name__ == '__main__':
    main()
