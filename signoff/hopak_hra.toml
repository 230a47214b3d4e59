include = "signoff/hopak_hra.limits.toml"
design = "design.json"
patience = 3

# The flow's own build folders, which a run in another folder names with -D
[vars]
synth = "build/synth"
layout = "build/layout"

[files]
synth = "$synth/hopak_hra.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hopak_hra.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hopak_hra.shift.sdc"]

# MACROS
# The power and IR runs charge each macro 3.0 mW below, so they read a copy of its Liberty without the
# power tables, which the flow writes. Its timing is the kit's.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]
lib = { typical = "$layout/kit/fakeram_256x128.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into chains after synthesis"

# POWER
# Each bump feeds the M9 straps under its 20 um pad, at the pad's centre line. `make power-sources`
# copies the points from the grid stage's record after the outline changes.
[power]
workload = "test=workload"
macro_mw.fakeram_256x128 = 3.0
sources.VDD = [
    ["M9", 34.660, 14.170],
    ["M9", 34.660, 114.170],
    ["M9", 34.660, 214.170],
    ["M9", 44.660, 14.170],
    ["M9", 44.660, 114.170],
    ["M9", 44.660, 214.170],
    ["M9", 84.660, 64.170],
    ["M9", 84.660, 164.170],
    ["M9", 94.660, 64.170],
    ["M9", 94.660, 164.170],
    ["M9", 134.660, 14.170],
    ["M9", 134.660, 114.170],
    ["M9", 134.660, 214.170],
    ["M9", 144.660, 14.170],
    ["M9", 144.660, 114.170],
    ["M9", 144.660, 214.170],
    ["M9", 184.660, 64.170],
    ["M9", 184.660, 164.170],
    ["M9", 194.660, 64.170],
    ["M9", 194.660, 164.170],
    ["M9", 234.660, 14.170],
    ["M9", 234.660, 114.170],
    ["M9", 244.660, 14.170],
    ["M9", 244.660, 114.170],
    ["M9", 284.660, 64.170],
    ["M9", 294.660, 64.170],
    ["M9", 334.660, 14.170],
    ["M9", 334.660, 114.170],
    ["M9", 344.660, 14.170],
    ["M9", 344.660, 114.170],
    ["M9", 384.660, 64.170],
    ["M9", 394.660, 64.170],
]
sources.VSS = [
    ["M9", 39.660, 64.170],
    ["M9", 39.660, 164.170],
    ["M9", 49.639, 64.170],
    ["M9", 49.639, 164.170],
    ["M9", 89.660, 16.515],
    ["M9", 89.660, 114.170],
    ["M9", 89.660, 214.170],
    ["M9", 99.639, 16.515],
    ["M9", 99.639, 114.170],
    ["M9", 99.639, 214.170],
    ["M9", 139.660, 64.170],
    ["M9", 139.660, 164.170],
    ["M9", 149.639, 64.170],
    ["M9", 149.639, 164.170],
    ["M9", 189.660, 16.515],
    ["M9", 189.660, 114.170],
    ["M9", 189.660, 214.170],
    ["M9", 199.639, 16.515],
    ["M9", 199.639, 114.170],
    ["M9", 199.639, 214.170],
    ["M9", 239.660, 64.170],
    ["M9", 249.639, 64.170],
    ["M9", 289.660, 16.515],
    ["M9", 289.660, 112.315],
    ["M9", 299.639, 16.515],
    ["M9", 299.639, 112.315],
    ["M9", 339.660, 64.170],
    ["M9", 349.639, 64.170],
    ["M9", 389.660, 16.515],
    ["M9", 389.660, 112.315],
    ["M9", 399.639, 16.515],
    ["M9", 399.639, 112.315],
]
