# Chitwan-IPK

`chitwan_ipk` is a four-lane channelized ingress packer. It takes one 200G
lane group (four SERDES lanes of 64-bit words at 830.08 MHz), aligns the
lanes at their markers, and packs the bytes of up to 64 sub-port channels
into 32-byte segments for the packet buffer, one slot per core cycle. The
core clock is 1.25 GHz from release 1.4, and the same layout serves the
1.125 GHz part. It is one flat block in ASAP7 with nine SRAM macros, six
clocks and two modes (`func` and `shift`).

![Routed layout](doc/images/layout.png)

Lanes enter on the west edge beside the column of four elastic-buffer
macros, segments leave on the east edge, the ring and core clock come in on
the north edge, and the five channel-state macros stand on the south edge.
The three darker vertical bands are left free on M7 for a top-level bus.
The picture shows the release 1.4 layout and is generated from its routed
DEF by `scripts/layout_image.tcl`.

## Speed grades and releases

| Release | Commit | Core clock | Serves | Run |
|---|---|---|---|---|
| 1.6 | 4984088 (tag `v1.6`), an ECO on the release 1.5 masks | 1.25 GHz (800 ps), signed off at 800 ps | the 1.25 GHz part and the 1.125 GHz part, with the counter tag and the overflow mend | `eco3-1`, `release-1.6` |
| 1.5 | 1a55942 (tag `v1.5`), an ECO on the release 1.4 masks | 1.25 GHz (800 ps), signed off at 800 ps | the 1.25 GHz part and the 1.125 GHz part, with the counter tag | `record-1.5`, `release-1.5` |
| 1.4 | e5cabbb (tag `v1.4`) | 1.25 GHz (800 ps), signed off at 800 ps | the 1.25 GHz part and the 1.125 GHz part | `release-1.4` |
| 1.3 | 75a6956 (tag `v1.3`) | 1.125 GHz (888.88 ps) | the 1.125 GHz part | `release-1.3` |
| 1.2, 1.1 | 23cdff9 (tag `v1.2`) | 1.125 GHz | the 1.125 GHz part | `release-1.2`, `release-1.1` |
| 1.0 | 1f34ee1 | 1.125 GHz | the 1.125 GHz part | `release-1.0` |

Release 1.6 is built by every checkout of main: `make` rebuilds release
1.4's routed database byte for byte in `build/pnr/`, the release 1.5 ECO on
it in `build/eco2/`, byte for byte too, and the release 1.6 ECO on that in
`build/eco3/`. `git checkout e5cabbb` gives release 1.4 alone and `git
checkout 1a55942` release 1.5, as they were released.

Release 1.3 stays buildable: `git checkout 75a6956` in a clean clone, link
`build/` to an empty folder, then `make signoff SIGNOFF_ARGS=--release`
rebuilds it and signs it off against its own limits at 888.88 ps (run
`main-1.3` did so from commit 766dd69, which builds the same DEF byte for
byte). `make handoff` at that commit writes its views. Section Earlier
releases says how to build the others.

## Release 1.6

Release 1.6 mends one fault on the masks of release 1.5, the lock after an
elastic-buffer overflow that the specification describes in section
Releases. Each lane now has a drain flag in the deskew (the specification,
section Loss of lock). The same change makes the lane receive unit's pointer
assertion hold in `shift` and while the clocks change between the modes, and
corrects the reason given for the sideband bound in `sdc/crossings.tcl`;
neither changes any logic or constraint.

It is a metal-only ECO with eighteen more of release 1.5's spare cells, in
the two groups beside the lanes' head registers. V1, M2, V2 and M3 change;
M1, V3 and every layer above, and every base layer, stay as in release 1.5
(and so as in release 1.4). No cell is added, removed or moved. The RTL,
model and testbench stay those of release 1.4; `eco/eco3_rtl.patch` and
`eco/eco3_tb.patch` apply after release 1.5's patches to a copy in
`build/eco3/source`, and `make eco3` runs the ECO on the release 1.5
database (`runs/32_release_1_6_eco.rst`). Its sign-off configuration is
`signoff/chitwan_ipk_eco3.toml`, frozen against the release 1.5 DEF.

The testbench gains three checks, folded into existing runs because the
sign-off's bench has twelve runs at most: `+test=reset_lane +then=stall_marker`
stalls `seg_ready` about 60 core cycles before a marker reaches the
earliest lane, four times, and checks every segment and the relock;
`+test=recur +first=shift_clocks` starts in `shift` with the core clock at
4000.4 ps for 60 us; and `+test=directed +then=mode_changes` switches all
six clocks between their periods six times. Each fails on the release 1.5
source (`make eco3-bench-before`) and passes on release 1.6.

Run `eco3-1`, the whole sign-off of the ECO layout with `--record`,
passed 29 checks and failed `gatesim` alone: in the two runs with `shift`
parts the final netlist's scan chains shift, and the testbench's ring
monitor judged the scan data on `ring_out_valid`. The monitor now stays
quiet over the same time as the segment sink. The figures below are those
of `eco3-1`, which the fix leaves as they are, since the layout and the
workload run are the same, and `make eco3-checks` passed on the layout.

Release 1.6 is commit 4984088 (tag `v1.6`). From a clean clone of it, with
an empty build folder, an empty `HOME` and `FLOW_HOME` unset, `make signoff
SIGNOFF_ARGS=--release` rebuilt releases 1.4, 1.5 and 1.6, the DEFs byte
for byte those of main (sha256 prefixes 10a7d7ec47c65fc9, 2707715cbe76ee69,
3e010a73e01c55e6), and gave **SIGNOFF PASS** with 31 checks, gatesim 24 of
24 and the record check 18 of 18 against `eco3-1`; all ten steps passed, in
58.5 minutes (run `release-1.6`). `make handoff handoff-compare` then
matched every arc of the functional and shift models at SS, TT and FF of
all three releases (32 and 48 arcs a model).

| Target | Specification | Release 1.6 (`eco3-1`) |
|---|---|---|
| Core clock | 800 ps, setup and hold in both modes at SS, TT and FF | setup +62.6 ps (func SS, release 1.5's error path), +148.5 (TT), +193.4 (FF), +326.4 (shift SS); hold +44.1 (SS), +28.2 (TT), +16.6 (FF) |
| Paths from the head markers | met | +61.1 ps setup at SS in the flow's timing, was +129.3 (`make eco3-paths`) |
| SRAM input hold | at least 30 ps at FF | +50.1 ps |
| Power in standard cells | at most 15.03 mW | 13.234 mW; 31.730 mW in all |
| Frozen | no cell added, removed or moved; base layers, clock trees, pins kept | 0, 0, 0; 21 of 21 items kept; 52 nets rerouted |
| Masks | metal only | V1, M2, V2, M3 |
| Spares | | 30 used in all (18 by release 1.6), 1,050 left tied |
| IR drop, DRC, LVS | 3% per rail; clean | 1.46%; clean |
| Equivalence | ECO netlist equal to the patched RTL | all 290 outputs and 11,184 registers |
| Overflow during a stall | every delivered segment whole (design review, C2) | `stall_marker` passes at 0.8 and 0.88888 ns, and fails on release 1.5 |


## Release 1.5

Release 1.5 changes one function on the masks of release 1.4: the ring
counters' holding register keeps the number of the counter it was copied
from and a valid bit that the core reset clears, and a high-byte read of
another counter, or with the valid bit clear, is answered with an error and
data 0 (the interface notes, section Registers, settle every case). It is a
metal-only ECO with twelve of release 1.4's spare cells. V1, M2, V2 and M3
change; M1, V3 and every layer above, and every base layer, stay as in
release 1.4. No cell is added, removed or moved.

The release 1.4 RTL, model and testbench stay as they are, so that `make`
still builds release 1.4 byte for byte. The change is `eco/eco2_rtl.patch`
and `eco/eco2_tb.patch`, applied to a copy in `build/eco2/source`, and `make
eco2` runs the ECO: a plan that finds the changed registers and the terms
it needs by simulation and maps the new logic onto spares, the edits, the
old wires cut back and only the new connections routed, on M2 and M3, and
the final database (`runs/31_release_1_5_eco.rst`). Its sign-off
configuration is `signoff/chitwan_ipk_eco2.toml`, with a frozen table from
the release 1.4 DEF.

Run `record-1.5`, the whole sign-off of the ECO layout, gave **SIGNOFF
PASS** with 30 checks, and `make eco2-checks` passed on it. Release 1.5 is
commit 1a55942 (tag `v1.5`). From a clean clone of it, with an empty build
folder, an empty `HOME` and `FLOW_HOME` unset, `make signoff
SIGNOFF_ARGS=--release` rebuilt release 1.4 and the ECO, each DEF byte for
byte that of its record run, and gave **SIGNOFF PASS** on both
configurations (30 and 31 checks, the record check 18 of 18 on each), with
all twelve steps passed in 73.5 minutes (run `release-1.5`); `make handoff
handoff-compare` then matched every arc of both releases.

| Target | Specification | Release 1.5 (`record-1.5`) |
|---|---|---|
| Core clock | 800 ps, setup and hold in both modes at SS, TT and FF | setup +62.6 ps (func SS, the new error path), +148.5 (TT), +193.4 (FF), +326.4 (shift SS); hold +44.1 (SS), +28.2 (TT), +16.6 (FF) |
| Untouched paths | release 1.4's margins | unchanged, but `seg_ready`'s port budget 1.0 ps less, as its reference register moved |
| ECO paths, hold at FF | at least release 1.3's +7.8 ps | +29.6 ps at the new flops, +43.0 ps at the reply registers (flow timing) |
| SRAM input hold | at least 30 ps at FF | +50.1 ps |
| Power in standard cells | at most 15.03 mW | 13.233 mW; 31.728 mW in all |
| Frozen | no cell added, removed or moved; base layers, clock trees, pins kept | 0, 0, 0; 21 of 21 items kept; 37 nets rerouted |
| Masks | metal only | V1, M2, V2, M3 (release 1.2 changed V1 to M4) |
| Spares | | 12 used, 1,068 left tied; every cell within 20.7 um of a group |
| IR drop, DRC, LVS | 3% per rail; clean | 1.46%; clean |
| Equivalence | ECO netlist equal to the patched RTL | all 290 outputs and 11,180 registers |
| Ring node | every case of the settled table | `make eco2-ring-bench` passes; 29 of 29 mutants killed |

Releases 1.4 and before keep the shared holding register with no tag, and
the interface notes give their behaviour too. The 1.125 GHz part takes
release 1.5 as it takes release 1.4: the patched copy's testbench passes
at 0.88888 ns (`make eco2-bench-core889`), and there is no sign-off of the
layout at 888.88 ps.

## Release 1.4

Release 1.4 is the 1.25 GHz speed grade: `core_clk` at 800 ps in `func`,
with 24 ps of setup and 8 ps of hold uncertainty, and every other limit of
the specification as before; the macros count 2.0 mW each for the drop. It
changes no function: the testbench and reference model are those of commit
766dd69, and the same twelve runs pass at both periods. Release 1.4 is
commit e5cabbb, signed off by run `record-1.4` (`runs/30_release_1_4.rst`)
and rebuilt from a clean clone by run `release-1.4`.

The before is `1.4-base`, release 1.3's RTL, floorplan and flow at 800 ps
(run `base14`, `runs/28_release_1_4_base.rst`). It met setup by 75.6 ps and
hold by 14.1 ps, and failed the crossing check, one configuration figure
and the record. Each change, and what it gained
(`runs/29_release_1_4_attempts.rst`):

| Change | Gain | Run |
|---|---|---|
| constraints take periods, uncertainties, port budgets and bounds from the limits (`scripts/gen_sdc_limits.py`, `make sdc-limits`); the configuration's scan budgets at a fifth of 800 ps | the SDC cannot drift from the limits; sdc check 27 of 27 | base14, x1 |
| reset synchronizer: the scan bypass mux kept as a cell of its own | 38 unlisted crossings from `rx_rst_n3` to none; crossings 12 of 12 | x1 |
| the flow reads its constraints again once each stage's parasitics are in place, and the extracted SPEF for each corner | the flow's hold at `scan_in[8]` on release 1.3's layout: +11.60 ps before, +7.71 after, sign-off +7.80 | port-hold on 75a6956 |
| timing ECO on the routed database by default, hold 12 ps beyond met | worst hold at FF in the flow from +3.1 to +15.5 ps, 454 delay cells | h1 |
| buffers that placement leaves at a port are kept | the electrical check's port buffers pass (`ring_rst_n`) | h1, record-1.4 |
| the spare stage places at least 60 groups, further ones in the largest holes | 57 groups to 60; every cell within 20.7 um of a group (was 30.1) | record-1.4 |

No report path called for the planned RTL changes behind the state
memories' read data, the calendar pointer or the lane fetch pointer, nor
for floorplan, clock tree or repair settings: they were not made, and the
latency stays 7 core cycles. The ring node's holding register change came
in release 1.5.

| Figure | Release 1.3 (`record-1.3`) | Release 1.4 (`record-1.4`) |
|---|---|---|
| setup func SS / TT / FF (ps) | +78.8 / +209.5 / +254.9 at 888.88 ps | +68.2 / +148.5 / +193.4 at 800 ps |
| hold SS / TT / FF (ps) | +30.1 / +17.7 / +7.8 | +44.1 / +28.2 / +16.6 |
| power, total and standard cells (mW) | 29.549, 12.891 | 31.728, 13.233 (goal at most 15.03) |
| placed standard cells (spares), hold cells | 40,854 (1,080), 1,683 | 41,365 (1,080), 1,971 |
| SLVT share | 3.57% | 3.91% |
| wire length (um) | 286,202 | 284,213 |

Power was measured on the same locked workload at TT, each release at its
own sign-off period; by the power table's classes the scan flops went from
6.181 to 6.277 mW, the clock buffers from 2.663 to 2.751 mW and the hold
cells from 0.254 to 0.317 mW (`runs/power/record-1.4.rst`).

From a clean clone of commit e5cabbb in its own folder, with an empty
build folder, an empty `HOME` and `FLOW_HOME` unset, `make signoff
SIGNOFF_ARGS=--release` rebuilt synthesis through GDS and every hand-off
view, and ran the whole sign-off with the release bars: run `release-1.4`
ended **SIGNOFF PASS** with 30 checks passed, the record check 18 of 18
against `record-1.4` and the routed DEF byte for byte that of
`record-1.4` (sha256 prefix 10a7d7ec47c65fc9). `make checks`, `make
ring-bench`, `make ring-mutants`, `make bench-core889` and `make
equiv-gates` passed in the same command, in 38.7 minutes in all. `make
handoff-compare` on the same clone then matched 32 of 32 arcs in each
functional model and 48 of 48 in each shift model with the block's own
timing, at SS, TT and FF (`runs/30_release_1_4.rst`).

The sign-off's worst setup and hold paths are in `runs/timing/`.

## Release 1.3

Release 1.3 is a full-layer spin of the block that takes power out of it.
It carries the saturating ring counters of release 1.2 in its RTL, model
and testbench (the interface notes, section Registers), so it keeps that
fix. Its outline, pins, pin order, macro places, power grid and M7 bands
are those of release 1.1.

The before of every figure is `1.3-base`, the release 1.1 flow on the
folded RTL, whose standard cells drew 16.911 mW on the locked workload
run (run `base-1.3`, `runs/21_release_1_3_base.rst`). `make power-table`
sums the sign-off's power of each instance by class, unit, clock domain
and register group, and showed where it went.

| Measure | Standard cells (mW) | Gain (mW) | Run |
|---|---|---|---|
| `1.3-base` | 16.911 | | base-1.3 |
| hold repair with the kit's delay cells, 1,252 cells for 2,530 buffers | 16.349 | 0.562 | e2-power |
| 75 clock gates: the lane sideband by groups of four entries, the packer's and state loop's wide registers on their slot's valid bit | 12.891 | 3.458 | m3-power |
| release 1.3 | 12.891 | 4.020 (23.8% below the base) | record-1.3 |

The specification's goal of at least 20% below the base (at most 13.529
mW) stands as a goal formula in `signoff/chitwan_ipk.toml`. Smaller tree
buffers and power recovery by cell sizing were tried and dropped
(`runs/22_power_measures.rst`).

The spare stage now puts two sites of two spare flops on each of
`rx_clk0` to `rx_clk3` and `ring_clk`, and routes every group's `TIEHIx1` to
a `spare_NN_high` net, so a later ECO can take a constant 1 without adding
a cell (the specification, section Spare cells). A unit testbench of the
ring node (`make ring-bench`) drives all four counters past 0xFFFF, checks
the held high byte, the rejected-write flag with counter 3 at the limit
and a core reset of saturated counters, and `make ring-mutants` shows that
copies in which each counter wraps again fail it.

Release 1.3 is commit 75a6956 (tag `v1.3`). From a clean checkout of that
commit with an empty build folder and an empty `HOME`, `make signoff
SIGNOFF_ARGS=--release` rebuilt synthesis through GDS and every hand-off
view and ran the whole sign-off with the release bars: run `release-1.3`
ended **SIGNOFF PASS** with 30 checks passed, the record check holding it
to the figures of run `record-1.3`, and `make checks`, `make ring-bench`
and `make ring-mutants` passed in the same command, in 62 minutes. `make
handoff-compare` then matched every model with the block
(`runs/23_release_1_3.rst`).

Power in the sign-off's categories (mW):

| Category | 1.3-base | Release 1.3 | Release 1.1 |
|---|---|---|---|
| total | 33.591 | 29.549 | 32.474 |
| macros (1.8 mW each assumed, plus their Liberty figure) | 16.680 | 16.657 | 16.640 |
| standard cells | 16.911 | 12.891 | 15.834 |
| sequential | 9.121 | 6.369 | 8.743 |
| clock | 3.073 | 2.721 | 2.931 |
| combinational | 4.717 | 3.802 | 4.160 |

Release 1.1 ran a workload half as long, without the saturation test, so
its figures are for reference. By the power table's classes, the scan flops
went from 8.953 to 6.181 mW, the clock buffers from 3.061 to 2.663 mW and the
hold cells from 0.812 to 0.254 mW (`runs/23_release_1_3.rst`).

## Between releases 1.3 and 1.4

Until release 1.4, main built release 1.3. From commit 75a6956 to commit
766dd69 no RTL, constraint or flow stage changed, and the testbench, the
interface notes and the checks around them did. From a clean checkout of commit 766dd69 with an
empty build folder, an empty `HOME` and `FLOW_HOME` unset, `make signoff
SIGNOFF_ARGS=--release` gave **SIGNOFF PASS** with 30 checks passed, the
record check 18 of 18 against `record-1.3`, the routed DEF byte for byte
that of `record-1.3`, and every step after it passed, in 68 minutes (run
`main-1.3`, `runs/27_main_rebuild.rst`). Release 1.3 was then the
current release.

- The top-level testbench takes the core period from the sign-off's
  `+period_ns`, so the same twelve runs serve the 1.125 GHz part and the
  1.25 GHz speed grade. `make bench-core800` then ran the design, bench,
  coverage and mutant checks with `core_clk` at 0.8 ns; with release 1.4 at
  0.8 ns, `make bench-core889` runs them at 0.88888 ns, and `make ci` runs
  its design and bench checks. The overflow run's wait for a full
  segment queue now counts lane slots, since 40 core cycles left the queue
  one entry short at 0.8 ns (`runs/26_testbench_core_period.rst`).
- The interface notes (section Registers) settle the ring node's holding
  register, its error responses during the core reset and its writes to
  the counter addresses, and plan one RTL change for the speed grade: the
  holding register gets a counter tag and a valid bit, so that a high-byte
  read that does not follow its own low-byte read answers with an error.
  The ring node testbench checks all of it, and `make ring-mutants` adds
  eleven register mutants (`runs/25_ring_node_registers.rst`).
- `make equiv-gates` proves the gated RTL equal to the ungated RTL of
  release 1.2 (`runs/24_clock_gate_equivalence.rst`).
- The Makefile exports `FLOW_HOME`, so its default reaches every script.

| Figure | `core_clk` at 0.88888 ns | `core_clk` at 0.8 ns |
|---|---|---|
| bench runs passed | 12 of 12 | 12 of 12 |
| throughput, workload and 65-byte packets | 212.30 and 212.28 Gb/s | 212.31 and 212.28 Gb/s |
| deskew run | locked, no overflow, high-water mark 51 | locked, no overflow, high-water mark 51 |
| latency, slot arrival to `seg_valid` | 9.20 to 12.42 ns | 8.41 to 11.20 ns |
| RTL simulation of all runs | 26.2 s | 28.7 s |
| lines and branches | 98.8% and 98.6% | 98.8% and 98.6% |
| mutants, all and control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| run | `tb-889` | `core800-2` |

The testbench and model to be locked for the speed grade are
`tb/chitwan_ipk_tb.sv`, `tb/ipk_tb_pkg.sv`, `tb/ipk_ring_master.sv`,
`tb/ipk_ring_node_tb.sv` and `model/ipk_ref_model.sv` as they stand at
commit 766dd69.

## Earlier releases

Releases 1.1 and 1.2 rebuild from commit 23cdff9 (tag `v1.2`): `git
checkout 23cdff9`, then `make` builds release 1.1 in `build/pnr/` and the
release 1.2 ECO in `build/eco1/pnr/`, `make signoff` signs off both, and
`make handoff` writes both sets of views. That commit's README describes
them, and `eco/README.rst` says which of the ECO's scripts stay on main.

- Release 1.2 (commit 23cdff9, run `release-1.2`,
  `runs/19_release_1_2_eco.rst` and `runs/20_release_1_2.rst`) made the ring
  counters saturate by a metal-only ECO on the release 1.1 layout, with 106
  of its spare cells. V1 to M4 changed and every cell stayed in place.
- Release 1.1 (commit ee6fc8f, run `release-1.1`,
  `runs/18_release_1_1.rst`) added the spare cells and the SRAM input hold
  margin to release 1.0.
- Release 1.0 (commit 1f34ee1, run `release-1.0`,
  `runs/13_release_1_0.rst`) rebuilds with `git checkout 1f34ee1` and `make
  signoff`.

## Targets and results

The table gives release 1.4; sections Release 1.5 and Release 1.6 give what
the ECOs changed, and every figure not named there is the same on their
layouts.
Every figure comes from run `record-1.4`, the
whole sign-off of `signoff/chitwan_ipk.toml`, and from `make checks` on the
same layout, unless the last column names another run.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 1.25 GHz (800 ps), setup and hold in both modes at SS, TT and FF | setup +68.2 ps (func SS), +326.4 ps (shift SS); hold +16.6 ps (FF), +44.1 ps (SS), no hold under release 1.3's (+7.8 FF, +30.1 SS) | record-1.4 |
| 1.125 GHz part | the same layout at 888.88 ps | met: every path has 86.2 ps more than at 800 ps; the testbench's twelve runs, coverage and mutants pass at 0.88888 ns | record-1.4, `make bench-core889` |
| Lane and ring clocks | 830.08 MHz +100 ppm, 250 MHz | met in both modes at every corner | record-1.4 |
| Throughput | at least 212.0 Gb/s at the segment port | 212.31 Gb/s (65-byte packets: 212.28), counting only lane words that arrive in the window; the lanes supply at most 212.52 | record-1.4, bench `workload`, `directed` |
| Deskew | 48 words of skew, 100 ppm fast, random phases, no overflow in 40,000 cycles | locked, no overflow, high-water mark at most 58 | record-1.4, bench `workload`, `lock` |
| Latency | at most 8 core cycles, buffer read to segment | 7 by construction (pipeline cycles 0 to 6) | `doc/spec.rst` |
| Power in standard cells | at most 15.03 mW on the locked workload run (release 1.3's bar of 13.529 mW scaled by 1.25 / 1.125) | 13.233 mW at TT at 1.25 GHz; 31.728 mW in all | record-1.4 |
| Ring counters | saturate at 0xFFFF | all four driven 600 events past 0xFFFF by the ring node testbench; counter 0 also by the workload run | `make ring-bench`, `make ring-mutants`, record-1.4 |
| Overflow during a stall (release 1.6) | no slot with a missing word read out of step; every delivered segment whole | `stall_marker` passes in run `reset_lane` at 0.8 and 0.88888 ns, fails on release 1.5 (`make eco3-bench-before`), and catches five edits of the drain logic | release-1.6, `make eco3-bench-before`, `make eco3-drain-mutants` |
| Holding register (release 1.5) | counter tag and valid bit, error with data 0 otherwise | every row of the interface notes' table, by the patched ring node testbench | `make eco2-ring-bench`, `make eco2-ring-mutants`, record-1.5 |
| Clock skew | at most 80 ps in every domain | 39.3 ps core_clk, at most 21.2 ps rx_clkN, 0.8 ps ring_clk (SS); 21.8 ps core_clk at FF | own checks |
| Insertion delay | at most 350 ps in every domain | 217.7 ps core_clk, at most 137.8 ps rx_clkN, 63.3 ps ring_clk (SS) | own checks |
| Gray pointer buses | spread at most 200 ps; delay within one capturing period (800 ps into core_clk, 1204.58 ps into rx_clkN) | spread at most 32.3 ps, delay at most 168.9 ps, all eight buses (SS) | own checks |
| SLVT share | at most 32% of cells | 3.91% of 40,285 cells, spares not counted; by unit in `make checks` (`u_deskew` 10.6%, `u_state` 8.8%, the clock tree all SLVT) | own checks |
| Outline | 1.5:1 rectangle, 46% starting utilization, die at most 19,600 um2 | 171.45 x 114.21 um (19,581 um2, 1.501:1), fixed since the RTL freeze; 45.77% at the floorplan, 49.03% routed (48.31% without the spares) | own checks |
| Pin edges and order | lanes west, segments east, ring and core clock north | every port on its edge, one fixed group per interface, buses in index order | own checks, `runs/11_handoff_rc1.rst` |
| M7 reservation | a third of the M7 tracks left free | three bands, 870 of 2,611 tracks (33.3%), no block shape inside | own checks |
| Static IR drop | at most 3% per rail with 2.0 mW per macro | 1.46% VDD, 1.34% VSS at 31.73 mW | record-1.4 |
| Size | 42,000 planned placed cells, synthesis at most 1.5 times that; nine macros | 35,301 synthesized cells (buffers and ties aside); 41,365 placed standard cells, 1,080 of them spares (7,036.1 um2 in all), and nine macros | record-1.4 |
| Spare cells | about 1.5% to 2% of the cell area, over the logic; at least release 1.3's 60 groups | 60 groups and 10 sites, 131.8 um2 (1.91%); four spare flops on each lane clock and on ring_clk, 120 on core_clk; 99% of the cells within 16.8 um of a group, all within 20.7 um | own checks |
| SRAM input hold | 30 ps beyond the views' hold at FF (the macro notes) | at least +50.1 ps at every timed input | own checks |
| Exceptions | each with a reason, narrow | 22 exceptions on 548 of 46,796 timed endpoints | record-1.4, `runs/07_exceptions.rst` |
| RTL comparison | final netlist equal to the RTL | equal to the synthesized netlist and to the RTL: all 290 outputs, 11,177 registers and 715 macro inputs | record-1.4 |
| Verification | coverage 90% lines and branches; mutants 85% and 70% | 98.8% lines, 98.6% branches; mutants 30 of 30 (one set aside: a clock gate's test enable stuck at 1) and 20 of 20, at 0.8 ns and at 0.88888 ns | record-1.4, `make bench-core889` |
| Layout | DRC, LVS, routing, grid, antennas | clean (ASAP7 has no antenna rules) | record-1.4 |

## Status

Release 1.6 is signed off by run `release-1.6` from a clean clone of
commit 4984088, on the masks of release 1.5, which stays signed off (runs
`record-1.5` and `release-1.5`, commit 1a55942), as does release 1.4 (runs
`record-1.4` and `release-1.4`, commit e5cabbb). `make signoff-earlier`
signs off releases 1.4 and 1.5 as main builds them. `signoff/pending` is
empty. Release 1.3 (commit 75a6956) stays the release for anyone who needs
the 1.125 GHz sign-off as it was.

Open, and not judged by the sign-off:

- The 1.125 GHz part runs the release 1.4 layout, whose sign-off is at
  800 ps. At 888.88 ps every `core_clk` setup check has 86.2 ps more (68.4
  ps on the core scan ports, whose budget is a fifth of the period) and
  hold does not change; the source checks pass at 0.88888 ns (`make
  bench-core889`), but no sign-off of this layout at 888.88 ps was run.
- The flow extracts with its own tool and sign-off with OpenROAD; the
  flow's SPEF holds about 16% more capacitance per net, so the flow's
  timing is a little pessimistic against sign-off's
  (`tools/README.rst`). With both corners in one session the flow's port
  budgets count from one reference register for both, which moved a
  figure by 0.6 ps (`runs/29_release_1_4_attempts.rst`).
- `core_clk` skew at SS rose from 29.5 to 39.3 ps with the ECO's hold
  cells and the new placement, within the 80 ps limit.
- The gated RTL is proved equal to the ungated RTL of release 1.2 unit by
  unit, with no depth bound, after a reset of all domains, with `scan_en`
  and `test_mode` at 0 (`make equiv-gates`, run `equiv-gates-2`). The
  lanes and the segment queue are proved by the equivalence checker, and
  the state loop and packer, which it left undecided, by a `pdr` proof of
  a miter in which the state memories' pins count only under their
  enables. Not proved: `seg_data` while `seg_valid` is 0 after a reset
  (it can differ), writes into the state memories during the two forced
  reset cycles, the memories themselves, gate timing, shift mode and a
  reset of one domain alone; the whole-block result is argued from the
  units (`runs/24_clock_gate_equivalence.rst`). The reset synchronizer's
  kept bypass wire changes no function, and the sign-off's RTL check
  proves the release 1.4 netlist equal to its RTL.
- The calendar's `seen`, the state loop's `channel_valid` and the ring
  counters stay ungated, and so does `u_laneN.word_in`, which loads a new
  word in every lane cycle.
- Release 1.5's error path from the address register through the tag
  compare to the reply's error bit runs through four x1 spares in two
  groups 18 um apart, and is now the block's worst setup path at +62.6 ps
  (+28.0 ps in the flow's own timing); a later fix that touches it has
  little room. The bench cannot see whether the core reset or a low-byte
  read wins in the reset's first cycle, and that order rests on the
  equivalence proofs (`runs/31_release_1_5_eco.rst`).
- In releases 1.4 and before one holding register serves all four ring
  counters with no tag, and neither reset clears it (the interface notes,
  section Registers, give that behaviour).
- The scoreboard's margins for segments cut by an event or still due at
  the end stay in ns, so at 0.8 ns they are about 10% looser in core
  cycles (`runs/26_testbench_core_period.rst`). The sign-off's gate-level
  runs passed at 0.8 ns (24 of 24, run `record-1.4`).
- Every figure that rests on the macro views (their timing, power and the
  drop around them) is an estimate, since the views are scaled from the
  kit's fakeram7 figures. The GDS holds the macros as black boxes, and the
  integrator must supply their layouts.
- The SRAM input hold margin rests on the estimated views alone.
- The reset pins' bounds are not in the timing models, and the chip must
  add them (`doc/integration.rst`). The timing figures in the integration
  notes that name `rc-1` or `models-1` were measured on the release 1.0
  layout.
- The testbench's check of the invalid calendar rows is certain only for a
  row that takes the writes of every other row of its group, or of the row
  written after it (`runs/17_testbench_invalid_entry.rst`).
- The sign-off's DRC deck covers 44 of the die's 216 windows.
- The release 1.5 ECO keeps the old wires of each changed net and routes
  only the new connections, but where two neighbouring pins of one cell now
  carry different nets it had to lay 12 unchanged nets again round them
  (37 nets rerouted in all). Release 1.6 also lays again the wires of other
  nets over each pin that changes net (52 nets rerouted against release
  1.5). The release 1.2 scripts still route each changed net whole.
- Release 1.6's masked head markers put two spare stages on the paths from
  the head registers: their flow setup slack at SS fell from +129.3 to
  +61.1 ps (`make eco3-paths`), still above the block's worst path.
- The testbench's scoreboard accepts a relock at any marker after a lock
  loss if nothing wrong is delivered before lock drops again, so
  `stall_marker` checks the lock marker and the lock-loss count itself.
  Traffic through a change between `func` and `shift` is not judged, since
  the specification asks for a reset of every domain after `shift`
  (`runs/32_release_1_6_eco.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), macros, integration notes, review table |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/`, `tb/` | reference model, the self-checking top-level testbench and the ring node's unit testbench |
| `views/` | macro views (LEF, Liberty SS/TT/FF, behavioural models), written by `scripts/gen_macro_views.py` |
| `sdc/` | constraints for `func` and `shift`, by clock and interface |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and GDS stages |
| `scripts/` | the project's own checks and utilities |
| `eco/` | the release 1.5 and 1.6 ECOs (patches, plans, wiring, stages, `eco/eco2.mk`, `eco/eco3.mk`) and the release 1.2 scripts they reuse (`eco/README.rst`) |
| `tests/cases/` | bad inputs on which each own check is seen to fail |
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
| `make ci` | the test command: the sign-off's source checks, coverage and mutants at 0.8 ns, the lock, design and bench checks on the release 1.5 patched copy and its ring node testbench, the same checks on the release 1.6 patched copy, the release 1.6 runs' misses on the release 1.5 source and on five edits of the drain logic, the check that the constraints' figures equal the limits, the ring node testbench, the design and bench checks at 0.88888 ns, timing of the synthesized netlist, the flow through placement, its floorplan and scan check, equivalence of the placed netlist, and the early sign-off of the placed layout |
| `make` | synthesis through GDS of release 1.4 (`build/pnr/6_final.gds`), the release 1.5 ECO (`build/eco2/pnr/6_final.gds`) and the release 1.6 ECO (`build/eco3/pnr/6_final.gds`) |
| `make signoff` | for release 1.6: the whole sign-off of `signoff/chitwan_ipk_eco3.toml`, `make eco3-checks`, `make eco3-masks`, `make eco3-paths`, the patched ring node testbench and mutants, the patched copy's design and bench checks at 0.88888 ns, `make eco3-bench-before`, `make eco3-drain-mutants` and `make equiv-gates`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make signoff-earlier` | the whole sign-offs of releases 1.4 and 1.5 with their own checks, as main builds them |
| `make eco3` | the release 1.6 ECO on the release 1.5 database, in `build/eco3/` |
| `make eco3-checks`, `make eco3-masks`, `make eco3-paths`, `make eco3-picture` | the project's own checks on the release 1.6 layout; the masks that differ from release 1.5's; the slack behind the head markers before and after; a picture of the changed nets |
| `make eco3-bench-before`, `make eco3-drain-mutants`, `make eco3-bench-core889` | the runs with the new checks on the release 1.5 source, each of which must fail; the same run on five edits of the drain logic; the patched copy's source checks at 0.88888 ns |
| `make eco2` | the release 1.5 ECO on the release 1.4 database, in `build/eco2/` |
| `make eco2-checks`, `make eco2-masks`, `make eco2-ring-paths`, `make eco2-picture` | the project's own checks on the ECO layout; the masks that differ from release 1.4's; the ring node's path slack before and after; a picture of the changed nets |
| `make eco2-ring-bench`, `make eco2-ring-mutants`, `make eco2-bench-core889` | the patched ring node testbench, its 29 mutants, and the patched copy's source checks at 0.88888 ns |
| `make checks` | the project's own checks: clock trees, Gray buses, SLVT share, M7 bands, utilization, pin sides and spare cells, scan shift, four-state run, SRAM input hold |
| `make hold-buffers-cts`, `make hold-buffers-route` | hold cells of the tree and routing stages by path class |
| `make ring-bench`, `make ring-mutants` | the ring node's unit testbench of its counter registers, and fifteen RTL copies that each must fail it: four in which a counter wraps again, and eleven that break the holding register, the error responses or the rejected writes |
| `make bench-core889` | the sign-off's design, bench, coverage and mutant checks with `core_clk` at 0.88888 ns, the 1.125 GHz grade (`CORE889_CHECKS` picks some) |
| `make sdc-limits` | checks that `sdc/limits.tcl` holds the periods, uncertainties, port budgets and bounds of the specification's limits (`make sdc-limits-update` writes it with `scripts/gen_sdc_limits.py`) |
| `make port-hold` | hold at FF from each scan input of the built layout, with the constraints read before and after the parasitics (`scripts/port_hold.tcl`) |
| `make equiv-gates` | the proof that the gated RTL equals the ungated RTL of release 1.2, about 10 minutes; needs the clone's history |
| `make power-table` | the last sign-off's power of each instance by class, unit, clock domain and register group (`POWER_INSTANCES`, `POWER_TABLE`) |
| `make pnr-clock-power` | power of the clock network of a stage at TT, for judging a tree before routing (`POWER_STAGE=3_cts`) |
| `make handoff` | GDS, LEF, netlist, SPEF at SS, TT and FF, Liberty models of both modes at SS, TT and FF, SDC for both modes, the pin order and the spare-cell table: release 1.4's in `build/handoff/`, release 1.5's in `build/eco2/handoff/` and release 1.6's in `build/eco3/handoff/` (their spare tables mark the used cells with their new function) |
| `make handoff-compare` | port arcs of every model beside the block's own timing of the same ports, per mode and corner |
| `make views` | rebuilds the macro views and compares them with the committed ones |

A stage reruns when the content of its inputs changes, not their dates.

For releases 1.5 and 1.6, `make ci` applies the patches and runs the
sign-off's lock, design and bench checks on `signoff/chitwan_ipk_eco2.toml`
and `signoff/chitwan_ipk_eco3.toml`, the patched ring node testbench, and
the release 1.6 runs on the release 1.5 source and on the drain mutants. It
leaves out the ECOs' synthesis and layout stages, their coverage and
mutants, the ring node mutants, the layout checks and the runs at 0.88888
ns, which `make signoff` runs.

Flat timing across a hierarchy does not apply: the block is flat, and the
sign-off times it as one netlist.
