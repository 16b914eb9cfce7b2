{
  "top": "bcm_top",
  "files": [
    "rtl/bcm_pkg.sv",
    "rtl/bcm_bank.sv",
    "rtl/bcm_clk_div.sv",
    "rtl/bcm_clk_gate.sv",
    "rtl/bcm_clk_mux.sv",
    "rtl/bcm_gearbox.sv",
    "rtl/bcm_hdr_extract.sv",
    "rtl/bcm_lane.sv",
    "rtl/bcm_lane_regs.sv",
    "rtl/bcm_lane_rst.sv",
    "rtl/bcm_out_stage.sv",
    "rtl/bcm_reg_port.sv",
    "rtl/bcm_release.sv",
    "rtl/bcm_seg_buf.sv",
    "rtl/bcm_sram_256x128.sv",
    "rtl/bcm_sram_256x256.sv",
    "rtl/bcm_tap_rx.sv",
    "rtl/bcm_top.sv",
    "rtl/bcm_top_regs.sv",
    "rtl/bcm_xbar.sv",
    "rtl/bcm_xbar_pick.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_root",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "bcm_tb",
    "files": [
      "model/bcm_ref_model.sv",
      "tb/bcm_tb_pkg.sv",
      "tb/bcm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=line_rate +seed=1",
      "+test=split +seed=1",
      "+test=server_first +seed=1",
      "+test=release +seed=1",
      "+test=bulk +seed=1",
      "+test=stalls +seed=2",
      "+test=table +seed=1",
      "+test=frames +seed=1",
      "+test=resets +seed=1",
      "+test=scan_capture +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bcm_ref_model.sv",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "tb/models/fakeram_256x128.sv"
    },
    {
      "name": "fakeram7_256x256",
      "model": "tb/models/fakeram7_256x256.sv"
    },
    {
      "name": "bcm_lane"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/bcm_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
