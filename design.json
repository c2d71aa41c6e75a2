{
  "top": "chitwan_ipk",
  "files": [
    "rtl/ipk_pkg.sv",
    "rtl/ipk_sync.sv",
    "rtl/ipk_reset_sync.sv",
    "rtl/ipk_clock_gate.sv",
    "rtl/ipk_eb_ram.sv",
    "rtl/ipk_state_ram.sv",
    "rtl/ipk_lane_rx.sv",
    "rtl/ipk_deskew.sv",
    "rtl/ipk_calendar.sv",
    "rtl/ipk_chan_state.sv",
    "rtl/ipk_packer.sv",
    "rtl/ipk_seg_queue.sv",
    "rtl/ipk_ring_node.sv",
    "rtl/chitwan_ipk.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8, "target_ns": 0.8},
    {"port": "rx_clk0", "period_ns": 1.20458, "target_ns": 1.20458},
    {"port": "rx_clk1", "period_ns": 1.20458, "target_ns": 1.20458},
    {"port": "rx_clk2", "period_ns": 1.20458, "target_ns": 1.20458},
    {"port": "rx_clk3", "period_ns": 1.20458, "target_ns": 1.20458},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rx_rst_n0", "active": "low", "sync": false},
    {"port": "rx_rst_n1", "active": "low", "sync": false},
    {"port": "rx_rst_n2", "active": "low", "sync": false},
    {"port": "rx_rst_n3", "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "chitwan_ipk_tb",
    "files": ["model/ipk_ref_model.sv", "tb/ipk_tb_pkg.sv", "tb/ipk_ring_master.sv", "tb/chitwan_ipk_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 11,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=lock +seed=2",
      "+test=ready +seed=3",
      "+test=reset_lane +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_ring +seed=6",
      "+test=calendar +seed=7",
      "+test=markers +seed=8",
      "+test=recur +seed=9",
      "+test=directed +seed=10",
      "+test=overflow +seed=11",
      "+test=lostlock +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ipk_ref_model.sv",
  "macros": ["ipk_ram_2clk_64x64", "ipk_ram_1r1w_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["sdc/func.sdc"]},
  "goal": {"figure": "bench_throughput_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
