{
  "top": "dog_top",
  "files": [
    "build/eco/src/rtl/common/dog_pkg.sv",
    "build/eco/src/rtl/common/dog_channel_rx.sv",
    "build/eco/src/rtl/common/dog_channel_tx.sv",
    "build/eco/src/rtl/common/dog_clock_buffer.sv",
    "build/eco/src/rtl/common/dog_clock_gate.sv",
    "build/eco/src/rtl/common/dog_regfile_128x64.sv",
    "build/eco/src/rtl/common/dog_sram_256x128.sv",
    "build/eco/src/rtl/common/dog_sram_256x64.sv",
    "build/eco/src/rtl/common/dog_sync.sv",
    "build/eco/src/rtl/stripe/dog_counter_bank.sv",
    "build/eco/src/rtl/stripe/dog_divider.sv",
    "build/eco/src/rtl/stripe/dog_exchange_rx.sv",
    "build/eco/src/rtl/stripe/dog_exchange_tx.sv",
    "build/eco/src/rtl/stripe/dog_feedthrough.sv",
    "build/eco/src/rtl/stripe/dog_load.sv",
    "build/eco/src/rtl/stripe/dog_predict.sv",
    "build/eco/src/rtl/stripe/dog_predict_lane.sv",
    "build/eco/src/rtl/stripe/dog_prefix_adder.sv",
    "build/eco/src/rtl/stripe/dog_resample.sv",
    "build/eco/src/rtl/stripe/dog_rng_bank.sv",
    "build/eco/src/rtl/stripe/dog_scale_product.sv",
    "build/eco/src/rtl/stripe/dog_scatter.sv",
    "build/eco/src/rtl/stripe/dog_sequencer.sv",
    "build/eco/src/rtl/stripe/dog_sort_counter.sv",
    "build/eco/src/rtl/stripe/dog_stripe.sv",
    "build/eco/src/rtl/stripe/dog_unload.sv",
    "build/eco/src/rtl/stripe/dog_update.sv",
    "build/eco/src/rtl/stripe/dog_update_factor.sv",
    "build/eco/src/rtl/stripe/dog_update_lane.sv",
    "build/eco/src/rtl/top/dog_config_cdc.sv",
    "build/eco/src/rtl/top/dog_down_queue.sv",
    "build/eco/src/rtl/top/dog_loader.sv",
    "build/eco/src/rtl/top/dog_measure_store.sv",
    "build/eco/src/rtl/top/dog_normalize.sv",
    "build/eco/src/rtl/top/dog_reset_sync.sv",
    "build/eco/src/rtl/top/dog_ring_node.sv",
    "build/eco/src/rtl/top/dog_ring_regs.sv",
    "build/eco/src/rtl/top/dog_skid_buffer.sv",
    "build/eco/src/rtl/top/dog_sram_256x256.sv",
    "build/eco/src/rtl/top/dog_status_cdc.sv",
    "build/eco/src/rtl/top/dog_top.sv",
    "build/eco/src/rtl/top/dog_unloader.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "dog_tb",
    "files": [
      "build/eco/src/tests/bench/dog_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 22,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=stalls +seed=1 +cases=build/eco/src/tests/cases",
      "+test=leavers,alternation +cases=build/eco/src/tests/cases",
      "+test=zero,births,exits +also=scale +cases=build/eco/src/tests/cases",
      "+test=overflow,conflict_threshold,conflict_cell,conflict_stripe +cases=build/eco/src/tests/cases",
      "+test=ring +cases=build/eco/src/tests/cases",
      "+test=reset_clk +cases=build/eco/src/tests/cases",
      "+test=reset_ring +cases=build/eco/src/tests/cases",
      "+test=reset_both +seed=3 +cases=build/eco/src/tests/cases",
      "+test=tile_time +cases=build/eco/src/tests/cases",
      "+test=credits +cases=build/eco/src/tests/cases",
      "+test=status +seed=2 +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/dog_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_256x256",
    "dog_stripe"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dog_top/config.mk",
    "sdc": [
      "flow/sdc/dog_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
