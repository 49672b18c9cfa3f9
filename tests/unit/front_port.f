rtl/swa_sync2.sv
rtl/swa_reset.sv
rtl/swa_cfg_port.sv
rtl/swa_regs.sv
tests/unit/front_port_tb.sv
