rtl/swa_engine.sv
rtl/swa_sequencer.sv
rtl/swa_lane_array.sv
rtl/swa_lane.sv
rtl/swa_softmax.sv
rtl/swa_requant.sv
rtl/swa_sram_64x256.sv
rtl/swa_clock_gate.sv
tb/macros/fakeram7_64x256.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
tests/unit/engine_tb.sv
