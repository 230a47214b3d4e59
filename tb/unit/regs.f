rtl/hra_sync.sv
rtl/hra_reset_sync.sv
rtl/hra_ahb_regs.sv
tb/unit/hra_ahb_regs_tb.sv
