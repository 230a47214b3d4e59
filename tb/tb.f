+incdir+tb
tb/models/fakeram_256x128.v
tb/models/ICGx1_ASAP7_75t_L.v
tb/models/AO22x1_ASAP7_75t_L.v
model/hra_reference.sv
tb/hra_bench_pkg.sv
tb/hopak_hra_tb.sv
