{
  "top": "sqm_array",
  "files": [
    "rtl/sram_512x32.v",
    "rtl/sram_256x32.v",
    "rtl/clock_gate.v",
    "rtl/sync_bit.v",
    "rtl/reset_sync.v",
    "rtl/clock_mux.v",
    "rtl/sample_buffer.v",
    "rtl/carrier_table.v",
    "rtl/lag_accumulators.v",
    "rtl/shadow_queue.v",
    "rtl/correlator_lane.v",
    "rtl/bank_arbiter.v",
    "rtl/dump_crossbar.v",
    "rtl/accumulation_bank.v",
    "rtl/square_tree.v",
    "rtl/epoch_unit.v",
    "rtl/state_memory.v",
    "rtl/result_memory.v",
    "rtl/register_port.v",
    "rtl/sqm_array.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.218,
      "target_ns": 12.218
    },
    {
      "port": "reg_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    "top": "sqm_array_tb",
    "files": [
      "tb/sqm_array_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=slot_start",
      "+test=reprogram",
      "+test=aiding",
      "+test=strobe_edges",
      "+test=timeout",
      "+test=contention",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=core_reset_sweep",
      "+test=late_read",
      "+test=lag_overwrite"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sqm_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}