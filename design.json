{
  "top": "guapore_qec",
  "files": [
    "rtl/qec_pkg.sv",
    "rtl/guapore_qec.sv",
    "rtl/qec_clock_gate.sv",
    "rtl/qec_clock_reset.sv",
    "rtl/qec_divider.sv",
    "rtl/qec_dsp_wake.sv",
    "rtl/qec_estimator.sv",
    "rtl/qec_fast_adder.sv",
    "rtl/qec_fetch_target.sv",
    "rtl/qec_fetch_window.sv",
    "rtl/qec_fft.sv",
    "rtl/qec_fft_butterfly.sv",
    "rtl/qec_fft_twiddle.sv",
    "rtl/qec_fit.sv",
    "rtl/qec_framer.sv",
    "rtl/qec_ingress.sv",
    "rtl/qec_mailbox.sv",
    "rtl/qec_multiplier.sv",
    "rtl/qec_ramp.sv",
    "rtl/qec_registers.sv",
    "rtl/qec_reset_sync.sv",
    "rtl/qec_ring.sv",
    "rtl/qec_ring_node.sv",
    "rtl/qec_sram_256x32.sv",
    "rtl/qec_sram_512x32.sv",
    "rtl/qec_sync.sv",
    "rtl/qec_trim_channel.sv",
    "rtl/qec_xfer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_adc",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "clk_ramp",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "guapore_qec_tb",
    "files": [
      "tb/models/qec_macro_monitor.sv",
      "tb/models/sky130_fd_sc_hd__sdlclkp_4.v",
      "tb/models/sky130_fd_sc_hd__clkinv_16.v",
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "tb/guapore_qec_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=phases+delays",
      "+test=converge+commit",
      "+test=stops+stopcross",
      "+test=ring+review+rampstop+dspreset+dspstop+startbehind",
      "+test=resets+cutnext",
      "+test=stoprestart+stopfirst",
      "+test=handover+commitchain+stopack+rampreset+strobelate",
      "+test=workload+delays +rate=25",
      "+test=resets +rate=25",
      "+test=stops+stopcross +rate=25",
      "+test=stoprestart +rate=25"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/qec_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile.flow",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chirp_cycles",
    "claimed": 1024
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}