{
  "top": "jambolan_tlb",
  "files": [
    "build/respin/src/rtl/tlb_sync.sv",
    "build/respin/src/rtl/tlb_reset_sync.sv",
    "build/respin/src/rtl/tlb_clock_gate.sv",
    "build/respin/src/rtl/tlb_way_sram.sv",
    "build/respin/src/rtl/tlb_chain_sram.sv",
    "build/respin/src/rtl/tlb_hash.sv",
    "build/respin/src/rtl/tlb_lookup_port.sv",
    "build/respin/src/rtl/tlb_bank_arbiter.sv",
    "build/respin/src/rtl/tlb_bank.sv",
    "build/respin/src/rtl/tlb_miss_queue.sv",
    "build/respin/src/rtl/tlb_chain_cache.sv",
    "build/respin/src/rtl/tlb_walker.sv",
    "build/respin/src/rtl/tlb_purge.sv",
    "build/respin/src/rtl/tlb_error_counters.sv",
    "build/respin/src/rtl/tlb_ring_node.sv",
    "build/respin/src/rtl/tlb_config_sync.sv",
    "build/respin/src/rtl/jambolan_tlb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jambolan_tlb_tb",
    "files": [
      "build/respin/src/tb/tlb_ref_model.sv",
      "build/respin/src/tb/jambolan_tlb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=pairs",
      "+test=walks +then=nru_meet",
      "+test=errors",
      "+test=purges",
      "+test=tables +then=crossing",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=parity +way_sram_flip=1 +chain_sram_flip=1",
      "+test=random +seed=1",
      "+test=sets +way_sram_flip=385 +way_sram_flip_from=257 +way_sram_flip_to=320 +bank0_set=179 +bank1_set=81"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/respin/src/tb/tlb_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_1ghz.mk",
    "sdc": [
      "constraints/1ghz/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
