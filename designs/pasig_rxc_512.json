{
  "top": "pasig_rxc",
  "files": [
    "rtl/rxc_pkg.sv",
    "rtl/rxc_sync.sv",
    "rtl/rxc_reset_sync.sv",
    "rtl/rxc_clock_gate.sv",
    "rtl/rxc_sram_512x32.sv",
    "rtl/rxc_sram_256x32.sv",
    "rtl/rxc_mul_cs.sv",
    "rtl/rxc_csa_tree.sv",
    "rtl/rxc_recip.sv",
    "rtl/rxc_tap_bank.sv",
    "rtl/rxc_nlms.sv",
    "rtl/rxc_fir.sv",
    "rtl/rxc_input.sv",
    "rtl/rxc_chirp_buffer.sv",
    "rtl/rxc_selector.sv",
    "rtl/rxc_channel.sv",
    "rtl/rxc_tap_store.sv",
    "rtl/rxc_ring_node.sv",
    "rtl/rxc_config_core.sv",
    "rtl/rxc_config.sv",
    "rtl/pasig_rxc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "ring_clk",
      "period_ns": 40,
      "target_ns": 40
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
    "top": "pasig_rxc_tb",
    "files": [
      "tb/pasig_rxc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/pasig_rxc_512"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=pasig_rxc_512/workload",
      "+test=pasig_rxc_512/resets_core",
      "+test=pasig_rxc_512/resets_ring",
      "+test=pasig_rxc_512/resets_sweep +verilator+rand+reset+2 +verilator+seed+2",
      "+test=pasig_rxc_512/chirp_length",
      "+test=pasig_rxc_512/clipping",
      "+test=pasig_rxc_512/taps",
      "+test=pasig_rxc_512/short_chirps",
      "+test=pasig_rxc_512/saturation",
      "+test=pasig_rxc_512/profiles",
      "+test=pasig_rxc_512/multipliers",
      "+test=pasig_rxc_512/resets_alone +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rxc_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config_512.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "CADE: Configurable Approximate Divider"
    ]
  },
  "defines": [
    "PASIG_RXC_512"
  ]
}