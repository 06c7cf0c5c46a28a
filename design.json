{
  "top": "coastline_npu",
  "files": [
    "rtl/coastline_npu_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/clock_control.sv",
    "rtl/register_port.sv",
    "rtl/register_file.sv",
    "rtl/weight_decoder.sv",
    "rtl/weight_store.sv",
    "rtl/feature_input.sv",
    "rtl/result_output.sv",
    "rtl/sequencer.sv",
    "rtl/mask_picker.sv",
    "rtl/window_buffer.sv",
    "rtl/ring_controller.sv",
    "rtl/lane.sv",
    "rtl/pwl_function.sv",
    "rtl/recurrent_unit.sv",
    "rtl/coastline_npu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "coastline_npu_tb",
    "files": ["tb/coastline_npu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": null,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=chain,pointwise,one_row,value_rows",
      "+test=cin16,window16",
      "+test=recurrent,resident",
      "+test=reload,gated",
      "+test=reset_compute,reset_issue,reset_reserved",
      "+test=reset_config,reset_both,reset_edges",
      "+test=dilated,stopped,waiting,backpressure,busy_done +seed=3",
      "+test=reset_power_on,errors,irq,irq_timing,irq_clear",
      "+test=empty,odd,hidden_timing",
      "+test=chain +case=ring_groups_15",
      "+test=chain +case=ring_groups_15_pointwise"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_weights_per_lane_cycle", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": ["SYNTzulu-Conv: Enabling Spiking 2D Convolutions for Sensor Data Analysis on Low-Power FPGAs, section 3.3.2 (Convolutional operation)"]
  }
}
