{
  "top": "dpd",
  "files": [
    "rtl/dpd_pkg.sv",
    "rtl/dpd_activation.sv",
    "rtl/dpd_activation_shadow.sv",
    "rtl/dpd_ahb_slave.sv",
    "rtl/dpd_booth_tree.sv",
    "rtl/dpd_carry_save_adder.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_control.sv",
    "rtl/dpd_core_access.sv",
    "rtl/dpd_csa_tree.sv",
    "rtl/dpd_delay_line.sv",
    "rtl/dpd_dense_neuron.sv",
    "rtl/dpd_hidden_layer.sv",
    "rtl/dpd_input_stage.sv",
    "rtl/dpd_live_register.sv",
    "rtl/dpd_output_stage.sv",
    "rtl/dpd_power.sv",
    "rtl/dpd_reset_tree.sv",
    "rtl/dpd_residual.sv",
    "rtl/dpd_sample_tags.sv",
    "rtl/dpd_staging_register.sv",
    "rtl/dpd_sync.sv",
    "rtl/dpd_weight_loader.sv",
    "rtl/dpd_weight_ram.sv",
    "rtl/dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dpd_tb",
    "files": [
      "tb/dpd_ref_pkg.sv",
      "tb/dpd_tb_if.sv",
      "tb/dpd_bench_pkg.sv",
      "tb/dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=swaps +seed=115",
      "+test=rejects +seed=12",
      "+test=blank +seed=13",
      "+test=resets +seed=14 +verilator+rand+reset+2 +verilator+seed+14",
      "+test=crossing +seed=15",
      "+test=directed +seed=16",
      "+test=ahb +seed=17",
      "+test=saturation +seed=18",
      "+test=resets +seed=19 +verilator+rand+reset+1",
      "+test=swaps +seed=20 +verilator+rand+reset+2 +verilator+seed+20",
      "+test=crossing +seed=21 +clk_core_ns=1.52"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func_1228.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": 15
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
