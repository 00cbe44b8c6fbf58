{
  "top": "sfb",
  "files": [
    "rtl/sfb.sv",
    "rtl/sfb_bins.sv",
    "rtl/sfb_carrier_path.sv",
    "rtl/sfb_carrier_phase.sv",
    "rtl/sfb_clock_combine.sv",
    "rtl/sfb_clock_gate.sv",
    "rtl/sfb_clock_mux.sv",
    "rtl/sfb_clock_root.sv",
    "rtl/sfb_clocking.sv",
    "rtl/sfb_cos_rom.sv",
    "rtl/sfb_frame_timing.sv",
    "rtl/sfb_ifft.sv",
    "rtl/sfb_ifft_butterfly.sv",
    "rtl/sfb_ifft_commutator.sv",
    "rtl/sfb_ifft_delay.sv",
    "rtl/sfb_ifft_output_buffer.sv",
    "rtl/sfb_ifft_sixteenth.sv",
    "rtl/sfb_ifft_swap.sv",
    "rtl/sfb_ingress.sv",
    "rtl/sfb_interp.sv",
    "rtl/sfb_interp_rom.sv",
    "rtl/sfb_loops.sv",
    "rtl/sfb_mapper.sv",
    "rtl/sfb_mapper_rom.sv",
    "rtl/sfb_parser.sv",
    "rtl/sfb_playout.sv",
    "rtl/sfb_regfile.sv",
    "rtl/sfb_resampler.sv",
    "rtl/sfb_reset_sync.sv",
    "rtl/sfb_ring_node.sv",
    "rtl/sfb_rotator.sv",
    "rtl/sfb_sram_256x32.sv",
    "rtl/sfb_sram_512x32.sv",
    "rtl/sfb_sync.sv",
    "rtl/sfb_wola.sv",
    "rtl/sfb_wola_adder_tree.sv",
    "rtl/sfb_wola_coef_rom.sv",
    "rtl/sfb_wola_control.sv",
    "rtl/sfb_wola_multiplier.sv",
    "rtl/sfb_wola_rotate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "samp_a",
      "period_ns": 9.042,
      "target_ns": 9.042
    },
    {
      "port": "samp_b",
      "period_ns": 10.85,
      "target_ns": 10.85
    },
    {
      "port": "pkt_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pkt_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sfb_tb",
    "files": [
      "tb/sfb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=playout",
      "+test=errors",
      "+test=registers",
      "+test=inhibit",
      "+test=loops",
      "+test=resets +reset=core",
      "+test=resets +reset=pkt",
      "+test=resets +reset=ring",
      "+test=resets +reset=min +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=random_start +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=start_b"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sfb_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/sfb_mode_a.sdc"
    ]
  },
  "goal": {
    "figure": "if_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
