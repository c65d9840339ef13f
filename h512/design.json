{
  "top": "chem",
  "files": [
    "rtl/models/fakeram7_128x64.sv",
    "rtl/models/fakeram_256x128.sv",
    "rtl/models/fakeregfile_32x46.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_pipe.sv",
    "rtl/link_reset.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/occ.sv",
    "rtl/ring_clock_select.sv",
    "rtl/async_fifo.sv",
    "rtl/cnv_ingress.sv",
    "rtl/cnv_transmit.sv",
    "rtl/port_correct.sv",
    "rtl/pilot_corr.sv",
    "rtl/cal_update.sv",
    "rtl/cal_mem.sv",
    "rtl/cal_ram.sv",
    "rtl/slot_sched.sv",
    "rtl/hist_ram.sv",
    "rtl/hist_bank.sv",
    "rtl/tap_ram.sv",
    "rtl/cmac_lane.sv",
    "rtl/tap_engine.sv",
    "rtl/egress.sv",
    "rtl/reg_bridge.sv",
    "rtl/core_regs.sv",
    "rtl/ring_node.sv",
    "rtl/chem.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cnv",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_test",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cnv_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chem_tb",
    "files": [
      "tb/chem_tb_pkg.sv",
      "tb/chem_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/h512_input.hex",
      "tests/cases/h512_coefficients.hex",
      "tests/cases/h512_taps.hex",
      "tests/cases/h512_expected_lanes4.hex",
      "tests/cases/h512_expected_lanes2.hex"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=capacity +seed=2",
      "+test=overflow +seed=3",
      "+test=calibration +seed=4",
      "+test=ring +seed=5",
      "+test=resets +seed=6",
      "+test=resets +seed=11",
      "+test=resets_transfers +seed=7",
      "+test=resets_transfers +seed=12",
      "+test=model_case +seed=8",
      "+test=capture +seed=9",
      "+test=test_mode +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chem_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_32x46",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/chem_h512_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
