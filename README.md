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

## Work toward release 1.3

Main carries the saturating ring counters in its RTL, reference model and
testbench (the patches of release 1.2 folded in), and builds one layout
from them with the release 1.1 flow. Releases 1.1 and 1.2 rebuild from
commit 23cdff9 (`eco/README.rst`); the scripts of the release 1.2 ECO stay
in `eco/` for a later metal-only change.

## Release 1.2

Release 1.2 makes the four ring counters saturate at 0xFFFF instead of
wrapping to 0 (the interface notes, section Registers), as a metal-only ECO
on the release 1.1 layout with its spare cells. The release 1.1 RTL,
constraints, flow and testbench are unchanged, and `make` still rebuilds
its routed DEF byte for byte. The change to the RTL, the reference model
and the testbench is a set of patches in `eco/` that the build applies to a
copy in `build/eco1/source`.

- `make eco1` plans the fix from the release netlist and the synthesized
  patched copy, gates each counter's incrementer at two or three points with
  all-ones terms built from 106 spares (914 stay tied), routes the 191
  changed nets alone and writes the ECO layout in `build/eco1/pnr/`
  (`runs/19_release_1_2_eco.rst`).
- Masks that change: V1, M2, V2, M3, V3 and M4. M1, the base layers and
  everything from V4 up are held (`make eco1-masks`). No cell is added,
  removed or moved.
- The sign-off configuration `signoff/chitwan_ipk_eco1.toml` proves the ECO
  netlist equal to the patched RTL and holds the layout to the rebuilt
  release 1.1 DEF by its frozen table.
- `make handoff` writes the release 1.2 views into `build/eco1/handoff/`
  beside those of release 1.1 in `build/handoff/`, with a spare table that
  marks the used cells.

![Changed nets of the ECO](doc/images/eco1_changed_nets.png)

The picture shows the 191 nets that the ECO changes, over the region of the
counters and the spare groups that it uses, drawn by `make eco1-picture`
from the ECO's DEF with every other net's wires left out.

Release 1.2 is commit 23cdff9 (tag `v1.2`). From a clean checkout of that
commit with an empty build folder, `make signoff SIGNOFF_ARGS=--release`
rebuilt release 1.1 and the ECO with their views and ran the whole sign-off
of both configurations with the release bars: run `release-1.2` ended
**SIGNOFF PASS** for release 1.1 (30 checks passed) and for the ECO (31
passed), with nothing open, and the own checks of both layouts and the
mask comparison passed in the same command, in 106 minutes
(`runs/20_release_1_2.rst`). Run `record-1.2` wrote the ECO's rows into
`runs/signoff.csv` before it (`runs/19_release_1_2_eco.rst`).

Release 1.1 stays buildable: `make` rebuilds it in `build/pnr/` from the
unchanged sources, and `make signoff` signs off both layouts. Its own
commit is ee6fc8f (tag `v1.1`).

## Release 1.1

Release 1.1 makes the layout ready for metal-only fixes and closes the open
items of the 1.0 hand-off. The RTL, the constraints, the outline, the M7
bands and the pin order are those of release 1.0.

- 60 groups of spare cells (1,020 cells, 1.86% of the cell area) stand on a
  20 um grid over the logic and a 14 um grid over the packer and the
  channel-state loop, named `spare_NN_*`, tied off, fixed and dont_touch
  (the specification, section Spare cells; `runs/14_spare_cells.rst`).
  `make handoff` writes a table of them.
- Every SRAM input keeps 30 ps of hold slack at FF beyond what the macro
  views ask, and `make checks` holds the layout to it
  (`runs/15_macro_hold_margin.rst`).
- Timing models of the shift mode at SS, TT and FF, and every model
  compared with the block's own timing (`runs/16_handoff_models.rst`).
- The testbench checks each group's invalid calendar row against foreign
  writes (`runs/17_testbench_invalid_entry.rst`).
- Figures in the documents that dated from the trial are corrected or name
  their run.

Release 1.1 is commit ee6fc8f (tag `v1.1`). From a clean checkout of that
commit with an empty build folder, `make signoff SIGNOFF_ARGS=--release`
rebuilt synthesis through GDS and every hand-off view and ran the whole
sign-off with the release bars: run `release-1.1` ended **SIGNOFF PASS**
with 30 checks passed and none failed, nothing open, and the project's own
checks passed in the same command. `make handoff-compare` matched every
model with the block. `runs/18_release_1_1.rst` holds the report excerpt.
Run `record-1.1` renewed `runs/signoff.csv` before it with the same
figures.

Release 1.0 stays buildable from its tag `v1.0`, commit 1f34ee1: `git
checkout 1f34ee1`, then `make signoff` with an empty build folder rebuilds
it and signs it off (run `release-1.0`, `runs/13_release_1_0.rst`). A clean
checkout of it gave its routed DEF again byte for byte
(`runs/18_release_1_1.rst`).

## Targets and results

The table gives the layout of release 1.2 (the ECO). Every figure comes
from run `record-1.2`, the whole sign-off of `signoff/chitwan_ipk_eco1.toml`,
and the own checks of `make eco1-checks` on the same layout, unless the
last column names another run. Run `release-1.2` gave the same figures.
Release 1.1's own figures are in
`runs/18_release_1_1.rst`; they differ in the core clock's setup
(+95.3 ps), the power (32.47 mW), the synthesized cells (36,169) and the
spares, all unused.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 1.125 GHz (888.88 ps), setup and hold in both modes at SS and FF | setup +15.8 ps (func SS), +387.6 ps (shift SS); hold +4.5 ps (FF), +29.6 ps (SS) | record-1.2 |
| Lane and ring clocks | 830.08 MHz +100 ppm, 250 MHz | met in both modes at every corner | record-1.2 |
| Throughput | at least 212.0 Gb/s at the segment port | 212.30 Gb/s (65-byte packets: 212.28), counting only lane words that arrive in the window; the lanes supply at most 212.52 | record-1.2, bench `workload`, `directed` |
| Deskew | 48 words of skew, 100 ppm fast, random phases, no overflow in 40,000 cycles | locked, no overflow, high-water mark at most 58 | record-1.2, bench `workload`, `lock` |
| Latency | at most 8 core cycles, buffer read to segment | 7 by construction (pipeline cycles 0 to 6) | `doc/spec.rst` |
| Ring counters | saturate at 0xFFFF from release 1.2 | counter 0 checked past 0xFFFF in the workload run; all four equal to the patched RTL by the sign-off's equivalence; counters 1 to 3 not simulated at the limit | record-1.2, `runs/19_release_1_2_eco.rst` |
| Metal-only change | no base layer, cell or place changed | 0 cells added, removed or moved; 191 nets rerouted; V1, M2, V2, M3, V3 and M4 changed, M1, the base layers and V4 up held | record-1.2, `make eco1-masks` |
| Clock skew | at most 80 ps in every domain | 34.0 ps core_clk, at most 20.0 ps rx_clkN, 0.6 ps ring_clk (SS); 20.7 ps core_clk at FF | own checks |
| Insertion delay | at most 350 ps in every domain | 214.0 ps core_clk, at most 101.5 ps rx_clkN, 62.1 ps ring_clk (SS) | own checks |
| Gray pointer buses | spread at most 200 ps; delay within one capturing period | spread at most 21.1 ps, delay at most 141.7 ps, all eight buses (SS) | own checks |
| SLVT share | at most 32% of cells | 2.17% of 41,296 cells, spares not counted | own checks |
| Outline | 1.5:1 rectangle, 46% starting utilization, die at most 19,600 um2 | 171.45 x 114.21 um (19,581 um2, 1.501:1), fixed since the RTL freeze; 46.00% at the floorplan, 49.30% routed (48.63% without the spares) | own checks |
| Pin edges and order | lanes west, segments east, ring and core clock north | every port on its edge, one fixed group per interface, buses in index order | own checks, `runs/11_handoff_rc1.rst` |
| M7 reservation | a third of the M7 tracks left free | three bands, 870 of 2,611 tracks (33.3%), no block shape inside | own checks |
| Static IR drop | at most 3% per rail with 1.8 mW per macro | 1.32% VDD at 33.45 mW | record-1.2 |
| Size | 42,000 planned placed cells, synthesis at most 1.5 times that; nine macros | 36,118 synthesized cells of the patched RTL (buffers and ties aside); 41,296 placed standard cells of the design and 1,020 spare cells (7,087.0 um2 in all, 123.3 um2 of it spares) and nine macros | record-1.2 |
| Spare cells | about 1.5% to 2% of the cell area, over the logic | 60 groups; 106 cells used by the ECO, 914 tied; 99% of the cells within 17.2 um of a group, all within 28.9 um | own checks |
| SRAM input hold | 30 ps beyond the views' hold at FF (the macro notes) | at least +40.2 ps at every timed input | own checks |
| Exceptions | each with a reason, narrow | 22 exceptions on 548 of 46,648 timed endpoints | record-1.2, `runs/07_exceptions.rst` |
| RTL comparison | final netlist equal to the RTL | the ECO netlist equal to the synthesized patched RTL and to the patched RTL, all 11,177 registers, no entry left out | record-1.2 |
| Verification | coverage 90% lines and branches; mutants 85% and 70% | 98.8% lines, 98.6% branches; mutants 30 of 30 and 20 of 20 on the patched sources | record-1.2 |
| Layout | DRC, LVS, routing, grid, antennas | clean (ASAP7 has no antenna rules) | record-1.2 |

## Status

Release 1.2 is signed off (run `release-1.2`, commit 23cdff9), and so is
release 1.1 (run `release-1.1`, commit ee6fc8f, and again in `release-1.2`).
`signoff/pending` is empty.

Open, and not judged by the sign-off:

- The ECO changes M4 and V3 as well as V1 to M3: every changed net is
  routed again whole, and 18 of them had M4 segments. Holding M4 would need
  old wires cut back and joined, which the router does not do
  (`runs/19_release_1_2_eco.rst`).
- The ECO's setup margin is thin (+15.8 ps at SS, by the sign-off), and
  the flow's own timing reads one counter path at -7.4 ps. The spare groups
  near the counters hold about a quarter of the cells the fix needs.
- Counters 1 to 3 are not simulated at 0xFFFF, since no run reaches it in
  its time; the sign-off's equivalence with the patched RTL covers them.
  The rejected-write flag while counter 3 stands at 0xFFFF and a core reset
  of a saturated counter are not simulated either.
- CI runs lock, design and bench on the ECO's configuration, not its
  coverage and mutants, which `make signoff` runs.

- Every figure that rests on the macro views (their timing, power and the
  drop around them) is an estimate, since the views are scaled from the
  kit's fakeram7 figures. The GDS holds the macros as black boxes, and the
  integrator must supply their layouts.
- The worst hold is +4.1 ps at FF in release 1.1 and +4.5 ps in release
  1.2, at `scan_in[0]`. The flow's own timing
  reads that path 8 ps better than the sign-off, because the register that
  stands for the mean clock arrival at the port registers differs between
  them (`runs/14_spare_cells.rst`).
- The lane and ring domains have no spare flop on their own clocks. A fix
  there must move a spare flop's clock pin onto that clock's tree.
- The SRAM input hold margin rests on the estimated views alone.
- The reset pins' bounds are not in the timing models, and the chip must
  add them (`doc/integration.rst`). The timing figures in the integration
  notes that name `rc-1` or `models-1` were measured on the release 1.0
  layout.
- The testbench's check of the invalid calendar rows is certain only for a
  row that takes the writes of every other row of its group, or of the row
  written after it (`runs/17_testbench_invalid_entry.rst`).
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
| `make ci` | the test command: the sign-off's source checks, coverage and mutants, the flow through placement, its floorplan and scan check, equivalence of the placed netlist, and the early sign-off of the placed layout |
| `make` | synthesis through GDS (`build/pnr/6_final.gds`) |
| `make signoff` | the whole sign-off and the project's own checks (`make checks`); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make checks` | the project's own checks: clock trees, Gray buses, SLVT share, M7 bands, utilization, pin sides and spare cells, scan shift, four-state run, SRAM input hold |
| `make hold-buffers-cts`, `make hold-buffers-route` | hold buffers of the tree and routing stages by path class |
| `make handoff` | GDS, LEF, netlist, SPEF at SS, TT and FF, Liberty models of both modes at SS, TT and FF, SDC for both modes, the pin order and the spare-cell table in `build/handoff/` |
| `make handoff-compare` | port arcs of every model beside the block's own timing of the same ports, per mode and corner |
| `make views` | rebuilds the macro views and compares them with the committed ones |

A stage reruns when the content of its inputs changes, not their dates.

Flat timing across a hierarchy does not apply: the block is flat, and the
sign-off times it as one netlist.
