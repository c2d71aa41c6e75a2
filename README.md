# Chitwan-IPK

`chitwan_ipk` is a four-lane channelized ingress packer. It takes one 200G
lane group (four SERDES lanes of 64-bit words at 830.08 MHz), aligns the
lanes at their markers, and packs the bytes of up to 64 sub-port channels
into 32-byte segments for the packet buffer, one slot per 1.125 GHz core
cycle. It is one flat block in ASAP7 with nine SRAM macros, six clocks and
two modes (`func` and `shift`).

![Routed layout](doc/images/layout.png)

Lanes enter on the west edge beside the column of four elastic-buffer
macros, segments leave on the east edge, the ring and core clock come in on
the north edge, and the five channel-state macros stand on the south edge.
The three darker vertical bands are left free on M7 for a top-level bus.
The picture is generated from the routed DEF by `scripts/layout_image.tcl`.

## Targets and results

Figures come from the whole sign-off runs `signoff-1` (commit 6aebfbd) and
`signoff-3` (commit ef381f6, SIGNOFF PASS), both with `signoff run
signoff/chitwan_ipk.toml` at SS, TT and FF with extracted parasitics and 5%
OCV on the same layout, the rerun `signoff-2` of the gate-level, power and
drop checks, and the project's own checks `checks-1` (`make checks` on that
layout). `runs/04_first_signoff.rst` and `runs/06_signoff_pass.rst` have the
details. The throughput and verification figures come from the later
testbench runs `tb-bench-1` and `tb-mutants-1` (`runs/12_testbench_mutants.rst`).

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 1.125 GHz (888.88 ps), setup and hold in both modes at SS and FF | setup +110.2 ps (func SS), +256.2 ps (shift SS); hold +10.7 ps (FF), +30.3 ps (SS) | signoff-1, signoff-3 |
| Lane and ring clocks | 830.08 MHz +100 ppm, 250 MHz | met; rx setup above +530 ps | signoff-1 |
| Throughput | at least 212.0 Gb/s at the segment port | 212.30 Gb/s (65-byte packets: 212.28), counting only lane words that arrive in the window | tb-bench-1, bench `workload`, `directed` |
| Deskew | 48 words of skew, 100 ppm fast, random phases, no overflow in 40,000 cycles | locked, no overflow, high-water mark at most 58 | signoff-1, bench `workload`, `lock` |
| Latency | at most 8 core cycles, buffer read to segment | 7 by construction (pipeline cycles 0 to 6) | `doc/spec.rst` |
| Clock skew | at most 80 ps in every domain | 37.8 ps core_clk, at most 20.5 ps rx_clkN, 1.6 ps ring_clk (SS); 22.1 ps core_clk at FF | checks-1 |
| Insertion delay | at most 350 ps in every domain | 208.8 ps core_clk, at most 102.3 ps rx_clkN, 64.8 ps ring_clk (SS) | checks-1 |
| Gray pointer buses | spread at most 200 ps; delay within one capturing period | spread at most 38.8 ps, delay at most 143.5 ps, all eight buses (SS) | checks-1 |
| SLVT share | at most 32% of cells | 2.35% (982 of 41,805) | checks-1 |
| Outline | 1.5:1 rectangle, 46% starting utilization | 171.45 x 114.21 um die (1.501:1); 46.0% at the floorplan, 49.2% routed | signoff-1, checks-1 |
| Pin edges | lanes west, segments east, ring and core clock north | all ports on their edges | checks-1 |
| M7 reservation | a third of the M7 tracks left free | three bands, 870 of 2,611 tracks (33.3%), no block shape inside | checks-1 |
| Static IR drop | at most 3% per rail with 1.8 mW per macro | 1.32% VDD, 1.21% VSS at 31.8 mW (16.6 mW of it macros) | signoff-2 |
| Size | about 48,000 placed cells (estimate), nine macros | 41,805 placed standard cells (7,001.8 um2), nine macros | signoff-1 |
| Verification | coverage 90% lines and branches; mutants 85% and 70% | 98.8% lines, 98.6% branches; mutants 30 of 30 and 20 of 20 | tb-bench-1, tb-mutants-1 |
| Layout | DRC, LVS, routing, grid, antennas | clean (ASAP7 has no antenna rules) | signoff-1 |


## Status

The design is signed off. The whole sign-off run `signoff-3` (commit
ef381f6, both modes, SS, TT and FF) ended SIGNOFF PASS with 29 checks passed
and none failed (`runs/06_signoff_pass.rst`), and the project's own checks
(`checks-1`) all passed.

The RTL is frozen at commit ef381f6 (calendar depth 32). From then on an
RTL change needs a reason from a report, a review or a failing test. At
freeze the synthesized netlist held 36,187 cells (5,666 um2) and the routed
layout 41,805 standard cells (7,001.8 um2) and nine macros (1,968 um2), on a
171.45 x 114.21 um die with a 167.13 x 109.89 um core, at 46.0% starting and
49.2% final utilization.

Every figure that rests on the macro views (their timing, power and the
drop around them) is an estimate, since the views are scaled from the kit's
fakeram7 figures. The GDS holds the macros as black boxes. The hold margin at
FF is thin (+10.7 ps). Four drawn mutants still survive (a read-pointer Gray
bit and three write-decode conditions of the calendar's shadow rows) within
the passing score, and want sharper tests. `signoff/pending` lists what is
open.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), macros, integration notes, review table |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/`, `tb/` | reference model and the self-checking top-level testbench |
| `views/` | macro views (LEF, Liberty SS/TT/FF, behavioural models), written by `scripts/gen_macro_views.py` |
| `sdc/` | constraints for `func` and `shift`, by clock and interface |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and GDS stages |
| `scripts/` | the project's own checks and utilities |
| `signoff/` | sign-off configuration, the specification's locked limits, open items (`pending`) |
| `runs/` | table of runs (`runs.csv`) and a record of each run that decided something |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools; see `tools/README.rst` |

## Building

The required tools are the four that `tools/README.rst` lists, OpenROAD,
OpenSTA, Yosys, Verilator, KLayout, Python 3 and the machine's `signoff`
command, which is the project's sign-off. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7` (default `/opt/orfs/flow`). `build/` is a link
to a folder of your choice (we keep it under `/var/cache`).

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off's source checks and mutants, the flow through placement, its floorplan and scan check, equivalence of the placed netlist, and the early sign-off of the placed layout |
| `make` | synthesis through GDS (`build/pnr/6_final.gds`) |
| `make signoff` | the whole sign-off and the project's own checks (`make checks`) |
| `make handoff` | GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, SDC for both modes and the pin order in `build/handoff/` |
| `make handoff-compare` | a few port arcs of the SS model beside the block's own timing of the same ports |
| `make views` | rebuilds the macro views and compares them with the committed ones |

A stage reruns when the content of its inputs changes, not their dates.

Flat timing across a hierarchy does not apply: the block is flat, and the
sign-off times it as one netlist.
