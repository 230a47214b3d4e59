tb/models/AO22x1_ASAP7_75t_L.v
rtl/hra_sync.sv
rtl/hra_reset_sync.sv
rtl/hra_ahb_regs.sv
tb/unit/hra_ahb_regs_tb.sv
