{
  "top": "sddmm_engine",
  "files": [
    "rtl/sddmm_pkg.sv",
    "rtl/add_tree.sv",
    "rtl/bank_array.sv",
    "rtl/bf16_mul.sv",
    "rtl/clock_root.sv",
    "rtl/csr.sv",
    "rtl/edge_input.sv",
    "rtl/fill_path.sv",
    "rtl/fp32_add.sv",
    "rtl/lane_array.sv",
    "rtl/lane_issue.sv",
    "rtl/miss_ctrl.sv",
    "rtl/reg_bridge.sv",
    "rtl/replay_queue.sv",
    "rtl/score_output.sv",
    "rtl/sddmm_engine.sv",
    "rtl/src_buffer.sv",
    "rtl/tag_lookup.sv",
    "rtl/mem/bank_ram.sv",
    "rtl/mem/clock_gate.sv",
    "rtl/mem/replay_ram.sv",
    "rtl/mem/reset_sync.sv",
    "rtl/mem/reset_sync_both.sv",
    "rtl/mem/sync_bit.sv",
    "rtl/mem/tag_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_sddmm_engine",
    "files": [
      "tb/tb_pkg.sv",
      "tb/tb_axi_memory.sv",
      "tb/tb_port_checks.sv",
      "tb/tb_sddmm_engine.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 7,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=errors",
      "+test=random +seed=1 +fill=fast",
      "+test=random +seed=2 +fill=slow",
      "+test=layers",
      "+test=registers",
      "+test=compute_reset +seed=3",
      "+test=register_reset +seed=4",
      "+test=both_resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=workload",
      "+test=partial",
      "+test=idle"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sddmm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": null
}
