{
  "top": "prairie_cmb",
  "files": [
    "rtl/cmb_sync.sv",
    "rtl/cmb_reset_sync.sv",
    "rtl/cmb_clock_gate.sv",
    "rtl/cmb_cdc_handshake.sv",
    "rtl/cmb_sram.sv",
    "rtl/cmb_bank.sv",
    "rtl/cmb_fp_mul.sv",
    "rtl/cmb_fp_add.sv",
    "rtl/cmb_bf16_round.sv",
    "rtl/cmb_lane.sv",
    "rtl/cmb_out_port.sv",
    "rtl/cmb_desc_link.sv",
    "rtl/cmb_desc_queue.sv",
    "rtl/cmb_scheduler.sv",
    "rtl/cmb_read_xbar.sv",
    "rtl/cmb_realign.sv",
    "rtl/cmb_weight_pipe.sv",
    "rtl/cmb_fill_port.sv",
    "rtl/cmb_csr.sv",
    "rtl/cmb_axil_slave.sv",
    "rtl/cmb_revision.sv",
    "rtl/prairie_cmb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.666667, "target_ns": 0.666667},
    {"port": "s_axi_aclk", "period_ns": 1.333333, "target_ns": 1.333333}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "s_axi_aresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "prairie_cmb_tb",
    "files": ["tb/prairie_cmb_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=collide",
      "+test=masks",
      "+test=tiles",
      "+test=overflow",
      "+test=stagger",
      "+test=idle",
      "+test=axil",
      "+test=resets",
      "+test=minreset",
      "+test=flags"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cmb_ref.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_token", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
