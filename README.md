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

## Release 1.0

Release 1.0 is commit 1f34ee1. From a clean checkout of that commit,
`make signoff SIGNOFF_ARGS=--record` rebuilt synthesis through GDS and the
hand-off views and ran the whole sign-off in both modes at SS, TT and FF
with extracted parasitics and 5% OCV: run `release-1.0` ended **SIGNOFF
PASS** with 29 checks passed and none failed, and the project's own checks
(`make checks`) passed in the same command. `make handoff` then found every
view up to date. `runs/13_release_1_0.rst` holds the report excerpt.

## Targets and results

Every figure comes from the release build of commit 1f34ee1: the sign-off
run `release-1.0` and the own checks of the same `make signoff`, unless
the last column names another run.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 1.125 GHz (888.88 ps), setup and hold in both modes at SS and FF | setup +110.5 ps (func SS), +383.3 ps (shift SS); hold +12.5 ps (FF), +37.8 ps (SS) | release-1.0 |
| Lane and ring clocks | 830.08 MHz +100 ppm, 250 MHz | met in both modes at every corner | release-1.0 |
| Throughput | at least 212.0 Gb/s at the segment port | 212.30 Gb/s (65-byte packets: 212.28), counting only lane words that arrive in the window; the lanes supply at most 212.52 | release-1.0, bench `workload`, `directed` |
| Deskew | 48 words of skew, 100 ppm fast, random phases, no overflow in 40,000 cycles | locked, no overflow, high-water mark at most 58 | release-1.0, bench `workload`, `lock` |
| Latency | at most 8 core cycles, buffer read to segment | 7 by construction (pipeline cycles 0 to 6) | `doc/spec.rst` |
| Clock skew | at most 80 ps in every domain | 30.6 ps core_clk, at most 19.9 ps rx_clkN, 0.6 ps ring_clk (SS); 21.2 ps core_clk at FF | release-1.0 (own checks) |
| Insertion delay | at most 350 ps in every domain | 210.2 ps core_clk, at most 101.0 ps rx_clkN, 63.1 ps ring_clk (SS) | release-1.0 (own checks) |
| Gray pointer buses | spread at most 200 ps; delay within one capturing period | spread at most 21.6 ps, delay at most 141.6 ps, all eight buses (SS) | release-1.0 (own checks) |
| SLVT share | at most 32% of cells | 2.03% of 40,258 cells | release-1.0 (own checks) |
| Outline | 1.5:1 rectangle, 46% starting utilization, die at most 19,600 um2 | 171.45 x 114.21 um (19,581 um2, 1.501:1), fixed since the RTL freeze; 46.00% at the floorplan, 48.21% routed | release-1.0 |
| Pin edges and order | lanes west, segments east, ring and core clock north | every port on its edge, one fixed group per interface, buses in index order | release-1.0 (own checks), `runs/11_handoff_rc1.rst` |
| M7 reservation | a third of the M7 tracks left free | three bands, 870 of 2,611 tracks (33.3%), no block shape inside | release-1.0 (own checks) |
| Static IR drop | at most 3% per rail with 1.8 mW per macro | 1.32% VDD, 1.21% VSS at 31.98 mW | release-1.0 |
| Size | 42,000 planned placed cells, synthesis at most 1.5 times that; nine macros | 36,169 synthesized cells (buffers and ties aside); 40,258 placed standard cells (6,885.8 um2) and nine macros | release-1.0 |
| Exceptions | each with a reason, narrow | 22 exceptions on 548 of 46,648 timed endpoints | release-1.0, `runs/07_exceptions.rst` |
| RTL comparison | final netlist equal to the RTL | all 11,177 registers proved, no entry left out | release-1.0, `runs/10_rtl_comparison.rst` |
| Verification | coverage 90% lines and branches; mutants 85% and 70% | 98.8% lines, 98.6% branches; mutants 30 of 30 and 20 of 20 | release-1.0 |
| Layout | DRC, LVS, routing, grid, antennas | clean (ASAP7 has no antenna rules) | release-1.0 |

## Status

Release 1.0 is signed off (run `release-1.0`, commit 1f34ee1), and
`signoff/pending` is empty. What was closed in this round:

- The revised locked limits are copied (42,000 planned cells, a die of at
  most 19,600 um2), and the floorplan takes the outline of the RTL freeze as
  fixed figures.
- The RTL comparison passes without the `[[retimed]]` entry. The only RTL
  change after the freeze (commit ef381f6) declares the calendar's valid bits as packed
  vectors, with no change in behaviour (`runs/10_rtl_comparison.rst`).
- Every drawn mutant is caught, and the throughput measure can no longer
  exceed what the lanes supply (`runs/12_testbench_mutants.rst`).
- Hold buffers fell from 3,102 to 1,286 once the scan chains keep the flops
  of each clock gate together (`runs/08_hold_repair.rst`).
- The reset exceptions end at the synchronizer stages, and each mode has
  its own scan port budgets (`runs/07_exceptions.rst`).
- The pin order is fixed, and `make handoff` writes the views at each corner
  in a session of its own, the SPEF per corner and the pin order
  (`runs/09_handoff_views.rst`, `runs/11_handoff_rc1.rst`).

Open, and not judged by the sign-off:

- Every figure that rests on the macro views (their timing, power and the
  drop around them) is an estimate, since the views are scaled from the
  kit's fakeram7 figures. The GDS holds the macros as black boxes, and the
  integrator must supply their layouts.
- Hold at FF is +12.5 ps, set by the 50 ps of hold that the macro views ask
  at the SRAM inputs.
- The timing models are written for the functional mode only, and only the
  SS model was compared with the block's own timing. The reset pins' bounds
  are not in the models, and the chip must add them
  (`doc/integration.rst`).
- The sign-off's DRC deck covers 44 of the die's 216 windows.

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
| `make signoff` | the whole sign-off and the project's own checks (`make checks`); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make checks` | the project's own checks: clock trees, Gray buses, SLVT share, M7 bands, utilization and pin sides, scan shift, four-state run |
| `make hold-buffers-cts`, `make hold-buffers-route` | hold buffers of the tree and routing stages by path class |
| `make handoff` | GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, SDC for both modes and the pin order in `build/handoff/` |
| `make handoff-compare` | a few port arcs of the SS model beside the block's own timing of the same ports |
| `make views` | rebuilds the macro views and compares them with the committed ones |

A stage reruns when the content of its inputs changes, not their dates.

Flat timing across a hierarchy does not apply: the block is flat, and the
sign-off times it as one netlist.
