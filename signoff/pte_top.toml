# ==============================================================================
# pte_top.toml                   Top-level sign-off configuration
# ==============================================================================

include = "signoff/pte_top.limits.toml"
design  = "designs/pte_top.json"

[vars]
partition_views  = "build/pte_port/views"
partition_layout = "build/pte_port/6_final.gds"
partition_run    = "build/pte_port_be/signoff_full/report.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pte_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pte_top.shift.sdc"]

# ------------------------------------------------------------------------------
# Hardened partition and its memories
# ------------------------------------------------------------------------------

# The routed partition's own views, GDS and full sign-off run. An early run
# on a top placed against the partition's abstract names that folder with
# -D partition_views=build/pte_top/abstract.
[[macro]]
name   = "pte_port"
lef    = "$partition_views/pte_port.lef"
gds    = "$partition_layout"
lib    = { slow = "$partition_views/pte_port_SS.lib", typical = "$partition_views/pte_port_TT.lib", fast = "$partition_views/pte_port_FF.lib" }
report = "$partition_run"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_crossing/request_toggle*", "u_register_crossing/acknowledge_toggle*"]
reason = "register request toggle from hclk and acknowledge toggle from clk, each through a two-flop pte_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_register_crossing/held_address*", "u_register_crossing/held_write*", "u_register_crossing/held_wdata*", "u_register_crossing.fabric_rdata"]
reason = "request and response words held stable while their toggle crosses, and sampled only once the synchronized toggle has changed"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "asynchronous resets, asserted at once and released through the reset synchronizers of each domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "hresetn"]
modes  = ["shift"]
reason = "in test mode the synchronizers are bypassed and the tester drives both resets in step with the shift clock"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "the spine's scan flops and its chain segments are stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches between the spine's clock domains and after each partition's scan output"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Bumps on a 40 um grid, VDD and VSS in a checkerboard, each feeding its
# net's M9 straps under its 16 um pad at points 4 um apart. The points are
# written by flow/pte_top/bumps.py from the top's grid.
[power]
sources.VDD = [
  ["M9", 30.2, 28.71], ["M9", 30.2, 32.71], ["M9", 30.2, 36.71], ["M9", 30.2, 40.71],
  ["M9", 30.2, 108.71], ["M9", 30.2, 112.71], ["M9", 30.2, 116.71], ["M9", 30.2, 120.71],
  ["M9", 30.2, 188.71], ["M9", 30.2, 192.71], ["M9", 30.2, 196.71], ["M9", 30.2, 200.71],
  ["M9", 30.2, 268.71], ["M9", 30.2, 272.71], ["M9", 30.2, 276.71], ["M9", 30.2, 280.71],
  ["M9", 73.4, 68.71], ["M9", 73.4, 72.71], ["M9", 73.4, 76.71], ["M9", 73.4, 80.71],
  ["M9", 73.4, 148.71], ["M9", 73.4, 152.71], ["M9", 73.4, 156.71], ["M9", 73.4, 160.71],
  ["M9", 73.4, 228.71], ["M9", 73.4, 232.71], ["M9", 73.4, 236.71], ["M9", 73.4, 240.71],
  ["M9", 116.6, 28.71], ["M9", 116.6, 32.71], ["M9", 116.6, 36.71], ["M9", 116.6, 40.71],
  ["M9", 116.6, 108.71], ["M9", 116.6, 112.71], ["M9", 116.6, 116.71], ["M9", 116.6, 120.71],
  ["M9", 116.6, 188.71], ["M9", 116.6, 192.71], ["M9", 116.6, 196.71], ["M9", 116.6, 200.71],
  ["M9", 116.6, 268.71], ["M9", 116.6, 272.71], ["M9", 116.6, 276.71], ["M9", 116.6, 280.71],
  ["M9", 159.8, 68.71], ["M9", 159.8, 72.71], ["M9", 159.8, 76.71], ["M9", 159.8, 80.71],
  ["M9", 159.8, 148.71], ["M9", 159.8, 152.71], ["M9", 159.8, 156.71], ["M9", 159.8, 160.71],
  ["M9", 159.8, 228.71], ["M9", 159.8, 232.71], ["M9", 159.8, 236.71], ["M9", 159.8, 240.71],
  ["M9", 203.0, 28.71], ["M9", 203.0, 32.71], ["M9", 203.0, 36.71], ["M9", 203.0, 40.71],
  ["M9", 203.0, 108.71], ["M9", 203.0, 112.71], ["M9", 203.0, 116.71], ["M9", 203.0, 120.71],
  ["M9", 203.0, 188.71], ["M9", 203.0, 192.71], ["M9", 203.0, 196.71], ["M9", 203.0, 200.71],
  ["M9", 203.0, 268.71], ["M9", 203.0, 272.71], ["M9", 203.0, 276.71], ["M9", 203.0, 280.71],
]
sources.VSS = [
  ["M9", 70.2, 28.71], ["M9", 70.2, 32.71], ["M9", 70.2, 36.71], ["M9", 70.2, 40.71],
  ["M9", 70.2, 108.71], ["M9", 70.2, 112.71], ["M9", 70.2, 116.71], ["M9", 70.2, 120.71],
  ["M9", 70.2, 188.71], ["M9", 70.2, 192.71], ["M9", 70.2, 196.71], ["M9", 70.2, 200.71],
  ["M9", 70.2, 268.71], ["M9", 70.2, 272.71], ["M9", 70.2, 276.71], ["M9", 70.2, 280.71],
  ["M9", 113.4, 68.71], ["M9", 113.4, 72.71], ["M9", 113.4, 76.71], ["M9", 113.4, 80.71],
  ["M9", 113.4, 148.71], ["M9", 113.4, 152.71], ["M9", 113.4, 156.71], ["M9", 113.4, 160.71],
  ["M9", 113.4, 228.71], ["M9", 113.4, 232.71], ["M9", 113.4, 236.71], ["M9", 113.4, 240.71],
  ["M9", 156.6, 28.71], ["M9", 156.6, 32.71], ["M9", 156.6, 36.71], ["M9", 156.6, 40.71],
  ["M9", 156.6, 108.71], ["M9", 156.6, 112.71], ["M9", 156.6, 116.71], ["M9", 156.6, 120.71],
  ["M9", 156.6, 188.71], ["M9", 156.6, 192.71], ["M9", 156.6, 196.71], ["M9", 156.6, 200.71],
  ["M9", 156.6, 268.71], ["M9", 156.6, 272.71], ["M9", 156.6, 276.71], ["M9", 156.6, 280.71],
  ["M9", 199.8, 68.71], ["M9", 199.8, 72.71], ["M9", 199.8, 76.71], ["M9", 199.8, 80.71],
  ["M9", 199.8, 148.71], ["M9", 199.8, 152.71], ["M9", 199.8, 156.71], ["M9", 199.8, 160.71],
  ["M9", 199.8, 228.71], ["M9", 199.8, 232.71], ["M9", 199.8, 236.71], ["M9", 199.8, 240.71],
  ["M9", 243.0, 28.71], ["M9", 243.0, 32.71], ["M9", 243.0, 36.71], ["M9", 243.0, 40.71],
  ["M9", 243.0, 108.71], ["M9", 243.0, 112.71], ["M9", 243.0, 116.71], ["M9", 243.0, 120.71],
  ["M9", 243.0, 188.71], ["M9", 243.0, 192.71], ["M9", 243.0, 196.71], ["M9", 243.0, 200.71],
  ["M9", 243.0, 268.71], ["M9", 243.0, 272.71], ["M9", 243.0, 276.71], ["M9", 243.0, 280.71],
]

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

[files]
synth = "build/pte_top/1_synth.v"
odb   = "build/pte_top/6_final.odb"
gds   = "build/pte_top/6_final.gds"
