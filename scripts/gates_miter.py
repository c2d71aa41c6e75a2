#!/usr/bin/env python3
"""Miter of two unit models: shared inputs, a forced reset, then every output compared."""
import argparse
import json
import sys


def ports(path):
    design = json.load(open(path))
    (name, module), = design['modules'].items()
    return name, {port: (value['direction'], len(value['bits']))
                  for port, value in module['ports'].items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--clock', required=True)
    parser.add_argument('--reset', required=True, help='active-high reset input')
    parser.add_argument('--reset-cycles', type=int, required=True)
    parser.add_argument('--const', action='append', default=[], help='NAME=0|1, held')
    parser.add_argument('golden')
    parser.add_argument('candidate')
    parser.add_argument('output')
    args = parser.parse_args()

    held = dict(item.split('=') for item in args.const)
    golden_name, golden = ports(args.golden)
    candidate_name, candidate = ports(args.candidate)
    if golden != candidate:
        differ = sorted(set(golden.items()) ^ set(candidate.items()))
        sys.exit(f'gates_miter: the ports differ: {differ}')
    for name in [args.clock, args.reset, *held]:
        if golden.get(name, ('', 0))[0] != 'input':
            sys.exit(f'gates_miter: {name} is no input')

    def width(port):
        bits = golden[port][1]
        return f'[{bits - 1}:0] ' if bits > 1 else ''

    inputs = [port for port, (direction, _) in golden.items()
              if direction == 'input' and port not in held]
    outputs = [port for port, (direction, _) in golden.items() if direction == 'output']

    lines = ['module gates_miter (']
    lines += [f'  input wire {width(port)}{port}' + (',' if port != inputs[-1] else '')
              for port in inputs]
    lines += [');', '']
    lines += ['  // reset phase',
              "  reg [7:0] cycle = 8'd0;",
              f"  wire in_reset = cycle < 8'd{args.reset_cycles};", '',
              f'  always @(posedge {args.clock}) begin',
              "    if (in_reset) cycle <= cycle + 8'd1;",
              '  end', '']
    for side, module in (('golden', golden_name), ('candidate', candidate_name)):
        for port in outputs:
            lines.append(f'  wire {width(port)}{side}_{port};')
        pins = [f'.{port}({port} | in_reset)' if port == args.reset else f'.{port}({port})'
                for port in inputs]
        pins += [f".{port}(1'b{value})" for port, value in held.items()]
        pins += [f'.{port}({side}_{port})' for port in outputs]
        lines.append(f'  {module} u_{side} (')
        lines += [f'    {pin}' + (',' if pin != pins[-1] else '') for pin in pins]
        lines += ['  );', '']
    lines += ['  always @* begin', '    if (!in_reset) begin']
    lines += [f'      {port}: assert (golden_{port} == candidate_{port});' for port in outputs]
    lines += ['    end', '  end', '', 'endmodule']
    open(args.output, 'w').write('\n'.join(lines) + '\n')
    print(f'{args.output}: {len(inputs)} shared inputs, {len(outputs)} outputs compared')


if __name__ == '__main__':
    main()
