{
  "top": "lpm_top",
  "files": [
    "rtl/lpm_clock_gate.sv",
    "rtl/lpm_sram_256x128.sv",
    "rtl/lpm_secded120_encode.sv",
    "rtl/lpm_secded120_decode.sv",
    "rtl/lpm_bank_align.sv",
    "rtl/lpm_bank_match.sv",
    "rtl/lpm_bank_select.sv",
    "rtl/lpm_bank_slot.sv",
    "rtl/lpm_bank_table.sv",
    "rtl/lpm_bank.sv",
    "rtl/lpm_result_choose.sv",
    "rtl/lpm_result.sv",
    "rtl/lpm_sync2.sv",
    "rtl/lpm_reset_sync.sv",
    "rtl/lpm_sram_256x34.sv",
    "rtl/lpm_secded27_encode.sv",
    "rtl/lpm_secded27_decode.sv",
    "rtl/lpm_ingress.sv",
    "rtl/lpm_update.sv",
    "rtl/lpm_ring_node.sv",
    "rtl/lpm_output.sv",
    "rtl/lpm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lpm_tb",
    "files": [
      "model/lpm_model_pkg.sv",
      "tb/lpm_tb_if.sv",
      "tb/lpm_bench_pkg.sv",
      "tb/lpm_tb.sv"
    ],
    "inc": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=writes +seed=2",
      "+test=ecmp +seed=3",
      "+test=errors +seed=4",
      "+test=gaps +seed=5",
      "+test=routes +seed=6",
      "+test=ring +seed=7",
      "+test=core_reset,output_hold +seed=8",
      "+test=ring_reset +seed=9",
      "+test=resets,command_reset +seed=10",
      "+test=reset_sweep,counter_reset +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lpm_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
    "lpm_bank",
    "lpm_result"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lpm_top/config.mk",
    "sdc": [
      "constraints/lpm_top/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
