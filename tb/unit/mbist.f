tb/models/fakeram_256x128.v
rtl/hra_sram.sv
rtl/hra_mbist.sv
tb/unit/hra_mbist_stub.sv
tb/unit/hra_mbist_tb.sv
