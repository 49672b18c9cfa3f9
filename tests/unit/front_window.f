rtl/swa_window.sv
rtl/swa_pad.sv
rtl/swa_sram_256x32.sv
rtl/swa_sram_256x64.sv
tb/macros/fakeram7_256x32.sv
tb/macros/fakeram_256x64.sv
tests/unit/front_window_tb.sv
