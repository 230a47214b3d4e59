include = "signoff/hopak_hra.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/hopak_hra.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hopak_hra.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hopak_hra.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into chains after synthesis"

# POWER
[power]
workload = "test=workload"
macro_mw.fakeram_256x128 = 3.0
