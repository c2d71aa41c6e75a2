# Layout settings of chitwan_ipk, by stage

# Kit
set site_name asap7sc7p5t
set primary_vt R
set tap_master TAPCELL_ASAP7_75t_$primary_vt
set tie_low_master TIELOx1_ASAP7_75t_$primary_vt
set buffer_master BUFx2_ASAP7_75t_$primary_vt
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}

# Floorplan
# The outline is the one at RTL freeze: 1.5:1, sized then for 46%
# utilization (standard cells with their scan twins and macros over the
# core). The margin is eight rows, which also keeps the core corner on the
# site, row and M4/M5 track grids.
set fixed_die_width 171.45
set fixed_die_height 114.21
set target_utilization 0.46
set die_aspect 1.5
set core_margin 2.16

# Macros
# Macro origins go on a 0.432 x 2.16 um grid: whole sites and rows, and
# whole M5 and M4 pitches, so the macro pins sit on the routing tracks.
set eb_macro ipk_ram_2clk_64x64
set state_macro ipk_ram_1r1w_64x64
set eb_orient R0
set state_orient R0
set macro_step_x 0.432
set macro_step_y 2.16
set eb_column_x 20.0
set state_gap 0.432
set macro_halo 2.0
set pin_channel 2.0
# Row pieces narrower than this beside a macro get no tap and are dropped.
set min_row_piece 14.0

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set lane_pin_margin 1.0
set west_pin_patterns {rx_clk* rx_rst_n* rx_data* rx_ctl*}
set east_pin_patterns {seg_data* seg_desc* seg_valid seg_ready}
set north_pin_patterns {ring_* core_clk core_rst_n}
set south_pin_patterns {scan_en test_mode scan_in* scan_out*}

# Routing layers
# A third of the M7 tracks belongs to a bus of the top level that crosses
# the block north to south: three bands, each a ninth of the core width.
set signal_layers M2-M7
set clock_layers M4-M7
set reserved_layer M7
set reserved_band_count 3
set reserved_band_fraction [expr {1.0 / 9.0}]

# Power grid
# Pitches are set for a static drop of about half the specification's 3%,
# with 1.8 mW in each macro. M6 at 4.32 um puts two straps of each net
# over every state macro, whose current has to leave sideways on M6 where
# a reserved band keeps M7 away.
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 4.32
set m7_width 0.544
set m7_pitch 10.8
set m7_clearance 0.5
set m8_width 1.6
set m8_pitch 10.8
set m9_width 1.6
set m9_pitch 10.8
set macro_strap_width 0.12
set macro_strap_pitch 2.16
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114
set supply_pin_layer M9

# Taps, as the kit's own tap script sets them
set tap_distance 25
set tap_halo 2.0

# Scan
# Chain n runs from scan_in[n] to scan_out[n]: eleven on core_clk, then one
# on each lane clock and the last on ring_clk.
set scan_chain_clocks {
    core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
    rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk
}
set scan_enable_port scan_en
set test_mode_port test_mode
set scan_in_port scan_in
set scan_out_port scan_out
set scan_flop_pattern {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$}
set scan_twin_format {SDFH%s_ASAP7_75t_%s}
set clock_gate_pattern {^ICG}
set async_input_ports {core_rst_n rx_rst_n* ring_rst_n}
set sync_first_stage_pattern {*stage1*}
# Chains serpentine through bins six rows high.
set scan_bin 1.62

# Spare cells
# One group holds what a metal-only fix is likely to need: gates for a term
# added to a next-state or enable, a compare for a counter that must stop,
# an AO22 as a 2:1 mux, a repeater, two flops and the group's tie cells.
# Groups stand every 20 um over the logic and every 14 um over the packer
# and the channel-state loop (the specification, section Floorplan).
set spare_prefix spare
set spare_group {
    tielo TIELOx1 1
    tiehi TIEHIx1 1
    inv INVx2 2
    buf BUFx4 1
    nand2 NAND2x1 2
    nor2 NOR2x1 2
    aoi21 AOI21x1 1
    oai21 OAI21x1 1
    aoi22 AOI22x1 1
    oai22 OAI22x1 1
    xnor2 XNOR2x2 1
    ao22 AO22x1 1
    dff DFFHQNx1 2
}
set spare_pitch 20.0
set spare_dense_pitch 14.0
set spare_dense_modules {u_packer u_state}
set spare_min_density 0.05
# At least release 1.3's 60 groups; further ones fill the largest holes.
set spare_min_groups 60
set spare_bin 2.0

# Inputs on the tie-high net, by kind: those inside an AND term, while an
# input inside an OR term stays on the tie-low net. A fix that uses one
# input of each term can then leave the others tied, so a NAND2 with one
# input cut is an inverter.
set spare_high_inputs {
    nand2 {A B}
    aoi21 {A1 A2}
    oai21 {B}
    aoi22 {A1 A2 B1 B2}
    ao22 {A1 A2 B1 B2}
}

# Spare flops on the lane and ring clocks, by clock and name tag: sites of
# two flops near each domain's registers, with a NAND2 and a NOR2 for the
# term or reset in front of D.
set spare_domains {
    rx_clk0 rx0
    rx_clk1 rx1
    rx_clk2 rx2
    rx_clk3 rx3
    ring_clk ring
}
set spare_domain_sites 2
set spare_domain_group {
    tielo TIELOx1 1
    tiehi TIEHIx1 1
    nand2 NAND2x1 1
    nor2 NOR2x1 1
    dff DFFHQNx1 2
}

# Placement
# The density target also holds the lane strips west of the column near
# 60%, so their input registers and wires fit.
set place_density 0.62
set report_path_count 20

# Clock trees
# Clock wires are estimated as M5, the layer most of a trunk runs on; the
# platform's own clock value is nearly three times M5's resistance.
set clock_estimate_layer M5
set cts_root_buffer BUFx12_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set cts_max_skew 40
set cts_setup_margin 0
set cts_hold_margin 15

# Hold repair takes the kit's delay cells, one of which stands for two or
# three buffers at a fraction of their power; setup repair never gets them.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
# Repair on global routes aims 60 ps beyond met: after the tree the core
# paths sit within about 45 ps of the period, and the margin keeps the
# block's setup apart from what extraction and the top's own timing move.
set global_route_adjustment 0.25
set route_setup_margin 60
set route_hold_margin 15
# Detailed routing starts only from global routes within these slacks (ps).
set route_setup_gate -20
set route_hold_gate -5
set detailed_route_iterations 32

# Fill
# Each threshold flavour has its own implant layer, so every gap is filled
# with cells of its neighbours' flavour.
set fill_cells {}
foreach vt {R L SL} {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${master}_ASAP7_75t_$vt
    }
}

# Hold margin at the macro inputs
# The macro views' 50 ps hold is an estimate. Repair holds every SRAM input
# 30 ps beyond it, so a real macro may ask up to 80 ps at any corner (the
# macro notes, section Timing).
set macro_hold_margin 30

# ECO on the routed database
# Hold repair on global routes sees estimated wires, and a clock branch can
# come out slower once extracted: at 0.8 ns (run h1) no rx_clk3 endpoint
# read under +17.1 ps at FF on global routes, and u_lane3.word_in[0]/SI,
# behind scan_in[14], read +3.1 ps extracted. The ECO holds every endpoint
# 12 ps beyond met at both corners, above release 1.3's worst hold at FF
# (+7.8 ps).
set eco_setup_margin 0
set eco_hold_margin 12
