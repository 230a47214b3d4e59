rtl/hra_clock_gate.sv
rtl/hra_sram.sv
rtl/hra_queue.sv
tb/models/fakeram_256x128.v
tb/models/ICGx1_ASAP7_75t_L.v
tb/models/AO22x1_ASAP7_75t_L.v
tb/unit/hra_queue_tb.sv
