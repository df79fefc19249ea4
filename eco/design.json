{
  "top": "auckland_tic",
  "files": ["build/eco/rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_adc", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_adc_n", "active": "low", "sync": false},
    {"port": "apb_presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "auckland_tic_tb",
    "files": ["build/eco/tb/auckland_tic_tb.v"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=reset_core", "+test=reset_adc", "+test=reset_apb", "+test=coef_switch",
                 "+test=boot", "+test=snapshot", "+test=fifo", "+test=full_scale", "+test=odd", "+test=odd_halves",
                 "+test=even"]
  },
  "spec": "doc/spec.rst",
  "model": "model/tic_model.py",
  "macros": ["fakeram7_128x64", "fakeram_256x64", "fakeregfile_64x64", "fakeregfile_32x46", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/auckland_tic_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "High-throughput low-complexity parallel calibration for broadband time-interleaved data acquisition systems",
    "FIR correction filter design and FPGA implementation for array mutual coupling error",
    "Research on calibration method for TIADC based on multi-channel all-phase FFT frequency discriminator"
  ]}
}
