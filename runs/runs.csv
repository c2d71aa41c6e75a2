run,stage,depth,wns_core_ps,tns_core_ps,hold_ps,overflow,drc,cells,area_um2,record
syn-d8,synthesis,8,,,,,,27818,4340,runs/01_trial_synthesis.rst
syn-d16,synthesis,16,+73.3,0,-20.6,,,31331,4791,runs/01_trial_synthesis.rst
syn-d24,synthesis,24,,,,,,34443,5292,runs/01_trial_synthesis.rst
syn-d32,synthesis,32,,,,,,36181,5667,runs/01_trial_synthesis.rst
place-d16,placement,16,+32.5,0,-5.0,0,,32539,5517,runs/02_first_placement.rst
route-d32,gds,32,+103.6,0,+11.3,0,0,41805,7002,runs/03_first_full_pass.rst
bench-0,rtl simulation,16,,,,,,,,runs/05_testbench_findings.rst
signoff-1,signoff,32,+110.2,0,+10.7,0,0,41805,7002,runs/04_first_signoff.rst
signoff-2,signoff gatesim power ir,32,,,,,,41805,7002,runs/04_first_signoff.rst
checks-1,own checks,32,,,,,,41805,7002,runs/04_first_signoff.rst
signoff-3,signoff pass,32,+110.2,0,+10.7,0,0,41805,7002,runs/06_signoff_pass.rst
handoff-1,hand-off views,32,+51.9,0,+4.7,,0,42557,7042,runs/09_handoff_views.rst
hold-base,gds,32,+103.6,0,+11.3,0,0,41805,7002,runs/08_hold_repair.rst
hold-1,gds,32,+45.7,0,+12.3,0,0,40210,6858,runs/08_hold_repair.rst
slack-base,signoff slack,32,+110.2,0,+10.7,,,41805,7002,runs/08_hold_repair.rst
slack-hold-1,signoff slack electrical clocks routing,32,+52.8,0,+11.4,,0,40210,6858,runs/08_hold_repair.rst
route-cons1,gds,32,+36.3,0,+7.1,,,42547,7045,runs/07_exceptions.rst
cons-timing1,signoff timing,32,+43.2,0,+5.3,,,42547,7045,runs/07_exceptions.rst
route-cons2,gds,32,+61.3,0,+10.2,1,0,42334,7029,runs/07_exceptions.rst
cons-timing2,signoff timing,32,+68.4,0,+4.4,,,42334,7029,runs/07_exceptions.rst
rc-1,hand-off views,32,,,,,0,40258,6886,runs/11_handoff_rc1.rst
release-1.0,signoff pass,32,+110.5,0,+12.5,0,0,40258,6886,runs/13_release_1_0.rst
rtl-noretimed,signoff rtl,32,,,,,,,,runs/10_rtl_comparison.rst
rtl-packed,signoff rtl,32,,,,,,,,runs/10_rtl_comparison.rst
slack-pins,signoff slack,32,+45.0,0,+8.5,,,,,runs/13_release_1_0.rst
slack-m60,signoff slack,32,+89.4,0,+12.0,,,,,runs/13_release_1_0.rst
merge1,signoff slack crossings exceptions constrained,32,+110.5,0,+12.5,,,40258,6886,runs/13_release_1_0.rst
tb-bench-base,signoff bench,32,,,,,,,,runs/17_testbench_invalid_entry.rst
tb-bench,signoff bench,32,,,,,,,,runs/17_testbench_invalid_entry.rst
tb-mut,signoff bench coverage mutants,32,,,,,,,,runs/17_testbench_invalid_entry.rst
tb-rowmut,rtl simulation,32,,,,,,,,runs/17_testbench_invalid_entry.rst
models-1,hand-off models,32,,,,,,40258,6886,runs/16_handoff_models.rst
models-1-all,hand-off model comparison,32,,,,,,40258,6886,runs/16_handoff_models.rst
models-1-grid,hand-off model comparison,32,,,,,,40258,6886,runs/16_handoff_models.rst
models-1-probe,hand-off model comparison,32,,,,,,40258,6886,runs/16_handoff_models.rst
models-1-cell,model writer check,,,,,,,,,runs/16_handoff_models.rst
spare-1,signoff slack electrical clocks structure equiv rtl crossings placement routing,32,+95.3,0,+4.1,0,0,42316,7087,runs/14_spare_cells.rst
record-1.1,signoff all --record,32,+95.3,0,+4.1,0,0,42316,7087,runs/14_spare_cells.rst
release-1.1,signoff all --release,32,+95.3,0,+4.1,0,0,42316,7087,runs/18_release_1_1.rst
eco1-a,ECO on release 1.1 (flow timing): event gated at entry,32,-154.1,-682.0,+13.2,,0,42316,7087,runs/19_release_1_2_eco.rst
eco1-b,ECO (flow timing): a point on every carry node,32,-276.3,-3149.2,+13.2,,0,42316,7087,runs/19_release_1_2_eco.rst
eco1-c,ECO (flow timing): points by arrival and slack,32,-80.7,-306.6,+13.2,,0,42316,7087,runs/19_release_1_2_eco.rst
eco1-d,ECO (flow timing): side inputs and one group a tree,32,-14.5,-14.7,+13.2,,0,42316,7087,runs/19_release_1_2_eco.rst
eco1-d-signoff,signoff all on eco1-d,32,+3.7,0,+4.2,,0,42316,7087,runs/19_release_1_2_eco.rst
eco1-e,ECO (flow timing): terms shared within 15 um,32,-7.4,-7.4,+13.2,,0,42316,7087,runs/19_release_1_2_eco.rst
record-1.2,signoff all --record on eco1-e,32,+15.8,0,+4.5,,0,42316,7087,runs/19_release_1_2_eco.rst
release-1.2,signoff all --release on both configurations,32,+15.8,0,+4.5,,0,42316,7087,runs/20_release_1_2.rst
base-1.3,signoff all on the release 1.1 flow with the folded RTL,32,+91.4,0,+13.0,0,0,42435,7116,runs/21_release_1_3_base.rst
checks-base-1.3,own checks on base-1.3,32,,,,,,42435,7116,runs/21_release_1_3_base.rst
e1-cts,clock trees of BUFx4 and BUFx6f only (flow at the tree stage),32,+22.4,0,+12.1,,,,,runs/22_power_measures.rst
e2-power,signoff power on hold repair with delay cells,32,+99.7,0,+12.4,0,,,,runs/22_power_measures.rst
e3-cts,power recovery after the tree (flow after routing),32,+76.0,0,+11.7,0,,,,runs/22_power_measures.rst
m3-power,signoff power on the clock gates with delay cells and spare sites,32,+76.1,0,+11.6,0,,,,runs/22_power_measures.rst
record-1.3,signoff all --record,32,+78.8,0,+7.8,0,0,40854,6994,runs/23_release_1_3.rst
release-1.3,signoff all --release from a clean checkout of 75a6956,32,+78.8,0,+7.8,0,0,40854,6994,runs/23_release_1_3.rst
ring-regs-base,ring-bench ring-mutants on fab8aef,32,,,,,,,,runs/25_ring_node_registers.rst
ring-regs-old,ring-mutants with the testbench of fab8aef,32,,,,,,,,runs/25_ring_node_registers.rst
ring-regs,ring-bench ring-mutants,32,,,,,,,,runs/25_ring_node_registers.rst
ring-regs-main,make ring-bench ring-mutants at 99ba176,32,,,,,,,,runs/25_ring_node_registers.rst
gates-eq-core,equivalence of the state loop and packer and queue in one unit,32,,,,,,,,runs/24_clock_gate_equivalence.rst
gates-eq-pipe,equivalence of the state loop and packer unit,32,,,,,,,,runs/24_clock_gate_equivalence.rst
gates-dprove,abc dprove on the state loop and packer miter,32,,,,,,,,runs/24_clock_gate_equivalence.rst
gates-pdr-0,abc pdr on the state loop and packer miter,32,,,,,,,,runs/24_clock_gate_equivalence.rst
equiv-gates-0,make equiv-gates targets before their commit,32,,,,,,,,runs/24_clock_gate_equivalence.rst
equiv-gates-1,make equiv-gates on the files of 07f7213 before they were on main,32,,,,,,,,runs/24_clock_gate_equivalence.rst
equiv-gates-2,make equiv-gates at 766dd69,32,,,,,,,,runs/24_clock_gate_equivalence.rst
core800-1,signoff design bench at core_clk 0.8 ns before the overflow run's wait was fixed,32,,,,,,,,runs/26_testbench_core_period.rst
tb-889,signoff lock design bench coverage mutants at 766dd69,32,,,,,,,,runs/26_testbench_core_period.rst
core800-2,make bench-core800 at 766dd69,32,,,,,,,,runs/26_testbench_core_period.rst
main-1.3,make signoff --release from a clean checkout of 766dd69 with FLOW_HOME unset,32,+78.8,0,+7.8,0,0,40854,6994,runs/27_main_rebuild.rst
ci-20,.ci/run on a clean checkout of 9c2ebb7,32,,,,,,,,runs/27_main_rebuild.rst
base14,signoff all on release 1.3's RTL and flow at 0.8 ns (1.4-base),32,+75.6,0,+14.1,0,0,40848,7014,runs/28_release_1_4_base.rst
x1,signoff all with the reset bypass mux kept,32,+71.4,0,+11.1,0,0,40884,7007,runs/29_release_1_4_attempts.rst
h1,signoff all --record with constraints after parasitics and the ECO stage,32,+65.9,0,+15.2,0,0,,7037,runs/29_release_1_4_attempts.rst
record-1.4,signoff all --record with at least 60 spare groups and port buffers kept,32,+68.2,0,+16.6,0,0,41365,7036,runs/29_release_1_4_attempts.rst
release-1.4,make signoff --release from a clean checkout of e5cabbb with FLOW_HOME unset,32,+68.2,0,+16.6,0,0,41365,7036,runs/30_release_1_4.rst
ci-21,.ci/run on a clean checkout of 69ec6da with an empty HOME,32,,,,,,,,runs/30_release_1_4.rst
eco2-1,signoff all on the release 1.5 ECO layout (failed only record: no row yet),32,+62.6,0,+16.6,0,0,41365,7036,runs/31_release_1_5_eco.rst
record-1.5,signoff all --record on the release 1.5 ECO layout,32,+62.6,0,+16.6,0,0,41365,7036,runs/31_release_1_5_eco.rst
release-1.5,make signoff --release from a clean checkout of 1a55942 with FLOW_HOME unset (release 1.4 and the ECO),32,+62.6,0,+16.6,0,0,41365,7036,runs/31_release_1_5_eco.rst
ci-22,.ci/run on a clean checkout of 1a55942 with an empty HOME,32,,,,,,,,runs/31_release_1_5_eco.rst
eco3-pre,signoff of the release 1.6 ECO layout without the function group (failed power and ir on an unfinished testbench patch),32,+62.6,0,+16.6,0,0,41365,7036,runs/32_release_1_6_eco.rst
eco3-1,signoff all --record on the release 1.6 ECO layout (failed only gatesim: ring monitor in shift),32,+62.6,0,+16.6,0,0,41365,7036,runs/32_release_1_6_eco.rst
release-1.6,make signoff --release from a clean checkout of 4984088 with FLOW_HOME unset (the release 1.6 ECO),32,+62.6,0,+16.6,0,0,41365,7036,runs/32_release_1_6_eco.rst
ci-23,.ci/run on a clean checkout of 4984088 with an empty HOME,32,,,,,,,,runs/32_release_1_6_eco.rst
ci-24,.ci/run on a clean checkout of 44df632 with an empty HOME (documents only since 9d233d5),32,,,,,,,,runs/32_release_1_6_eco.rst
