#!/usr/bin/env python3
"""State loop and packer of one version of chitwan_ipk.sv, with that version's own wiring."""
import argparse
import sys

START = '  // channel state loop and packer\n'
END = '  // segment queue\n'

HEADER = '''\
// State loop and packer of {source}, cut out by scripts/gates_pipe_unit.py
module {name} (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         cancel,
  input  logic         scan_en,
  input  logic         s0_valid,
  input  logic [5:0]   s0_chan,
  input  logic         s1_valid,
  input  logic [5:0]   s1_chan,
  input  logic         s1_flush,
  input  logic [15:0]  s1_count,
  input  logic [3:0]   s1_start,
  input  logic [3:0]   s1_end,
  input  logic [255:0] slot_data,
  output logic         push,
  output logic [255:0] push_data,
  output logic [23:0]  push_desc
);

'''

# The queue reads the segment data and descriptor only with a push, apart
# from a load in reset that the queue unit covers.
FOOTER = '''\
  assign push = seg_push;
  assign push_data = seg_push ? seg_push_data : 256'd0;
  assign push_desc = seg_push ? seg_push_desc : 24'd0;

endmodule
'''


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--name', default='ipk_gates_pipe')
    parser.add_argument('--label', required=True, help='names the version in the header')
    parser.add_argument('top')
    parser.add_argument('output')
    args = parser.parse_args()

    text = open(args.top).read()
    if text.count(START) != 1 or text.count(END) != 1 or text.index(START) > text.index(END):
        sys.exit(f'gates_pipe_unit: {args.top} has not one state loop section before the queue')
    section = text[text.index(START):text.index(END)]
    with open(args.output, 'w') as output:
        output.write(HEADER.format(source=args.label, name=args.name))
        output.write(section)
        output.write(FOOTER)


if __name__ == '__main__':
    main()
