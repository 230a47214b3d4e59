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

# CLOCK-DOMAIN CROSSINGS
# Each reset is asserted at its pin and released through its own two-stage synchronizer. With test_mode
# at 0 the pin reaches nothing but those two stages.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stages"]
reason = "core reset pin, asynchronous to core_clk, asserted at once and released by u_core_reset_sync two core_clk edges after the pin rises"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset_sync.stages"]
reason = "fabric reset pin, asynchronous to hclk, asserted at once and released by u_fabric_reset_sync two hclk edges after the pin rises"

# The configuration word goes to the core and the status word back, each under a four-phase handshake
# whose request and acknowledge are levels, each through a two-flop hra_sync.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.config_request", "u_ahb_regs.config_ack"]
reason = "configuration handshake: the request crosses to core_clk through u_config_request_sync and the acknowledge back to hclk through u_config_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.status_request", "u_ahb_regs.status_ack"]
reason = "status handshake: the request crosses to hclk through u_status_request_sync and the acknowledge back to core_clk through u_status_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.config_hold"]
to = ["u_ahb_regs.config_word"]
reason = "configuration word, loaded on hclk before the request rises and held until the acknowledge returns; the core loads it only on the synchronized request from u_config_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.status_hold"]
to = ["u_ahb_regs.status_snapshot"]
reason = "status word, loaded on core_clk before the request rises and held until the acknowledge returns; the fabric side loads it only on the synchronized request from u_status_request_sync"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "hresetn"]
reason = "test_mode bypasses both reset synchronizers, so each pin resets its domain's logic directly (interface specification, Clocks and resets), and the shift constraints time the pins as data of their own clock"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["hp_tuser[44]", "hp_tuser[45]", "hp_tuser[46]"]
reason = "realm of a hairpin, which always leaves with realm 0 and nothing else reads the field (interface specification, Merged output)"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY; every access is a single zero-wait word at haddr (interface specification, Registers), so SEQ acts as NONSEQ and BUSY as IDLE, as the AHB-Lite protocol allows a slave"

[[allow]]
what = "unread_input"
names = [
    "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]",
    "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]",
    "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]",
]
reason = "no writable field lies above bit 9: CTRL holds bits 2 to 0, LOOKUP_DEPTH and CREDIT_LIMIT bits 9 to 0, and the other registers are read-only (interface specification, Registers)"
