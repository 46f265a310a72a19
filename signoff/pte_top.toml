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
scheme = "static"
from   = ["u_port*.mac_tx_data", "u_port*.wr_addr", "u_port*.wr_be"]
reason = "the partition drives its reserved grant-frame bytes, the low address bits and byte enable 0 from tie cells, so its views give these outputs a constant and no clock"

[[crossing]]
scheme = "other"
from   = ["rst_n", "hresetn"]
modes  = ["shift"]
reason = "in test mode the synchronizers are bypassed and the tester drives both resets in step with the shift clock"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, "u_port*/scan_in*" = 0 }
ports  = ["scan_out*", "scan_in*"]
stage  = "layout"
reason = "the spine's scan flops and its chain segments are stitched after global placement"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "a NONSEQ or SEQ transfer is accepted alike and BUSY counts as IDLE, so the transfer type reduces to its upper bit"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches between the spine's clock domains and after each partition's scan output"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Bumps on a grid of 43.2 um (two M9 strap pitches) by 40 um, with the
# columns on the M9 strap pairs, VDD and VSS in a checkerboard, each feeding
# its net's M9 straps under its 16 um pad at points 4 um apart. The points
# are written by flow/pte_top/bumps.py from the top's grid with the
# arguments 43.2 40 16.
[power]
sources.VDD = [
  ["M9", 30.2, 29.385], ["M9", 30.2, 33.385], ["M9", 30.2, 37.385], ["M9", 30.2, 41.385],
  ["M9", 30.2, 109.385], ["M9", 30.2, 113.385], ["M9", 30.2, 117.385], ["M9", 30.2, 121.385],
  ["M9", 30.2, 189.385], ["M9", 30.2, 193.385], ["M9", 30.2, 197.385], ["M9", 30.2, 201.385],
  ["M9", 30.2, 269.385], ["M9", 30.2, 273.385], ["M9", 30.2, 277.385], ["M9", 30.2, 281.385],
  ["M9", 73.4, 69.385], ["M9", 73.4, 73.385], ["M9", 73.4, 77.385], ["M9", 73.4, 81.385],
  ["M9", 73.4, 149.385], ["M9", 73.4, 153.385], ["M9", 73.4, 157.385], ["M9", 73.4, 161.385],
  ["M9", 73.4, 229.385], ["M9", 73.4, 233.385], ["M9", 73.4, 237.385], ["M9", 73.4, 241.385],
  ["M9", 116.6, 29.385], ["M9", 116.6, 33.385], ["M9", 116.6, 37.385], ["M9", 116.6, 41.385],
  ["M9", 116.6, 109.385], ["M9", 116.6, 113.385], ["M9", 116.6, 117.385], ["M9", 116.6, 121.385],
  ["M9", 116.6, 189.385], ["M9", 116.6, 193.385], ["M9", 116.6, 197.385], ["M9", 116.6, 201.385],
  ["M9", 116.6, 269.385], ["M9", 116.6, 273.385], ["M9", 116.6, 277.385], ["M9", 116.6, 281.385],
  ["M9", 159.8, 69.385], ["M9", 159.8, 73.385], ["M9", 159.8, 77.385], ["M9", 159.8, 81.385],
  ["M9", 159.8, 149.385], ["M9", 159.8, 153.385], ["M9", 159.8, 157.385], ["M9", 159.8, 161.385],
  ["M9", 159.8, 229.385], ["M9", 159.8, 233.385], ["M9", 159.8, 237.385], ["M9", 159.8, 241.385],
  ["M9", 203.0, 29.385], ["M9", 203.0, 33.385], ["M9", 203.0, 37.385], ["M9", 203.0, 41.385],
  ["M9", 203.0, 109.385], ["M9", 203.0, 113.385], ["M9", 203.0, 117.385], ["M9", 203.0, 121.385],
  ["M9", 203.0, 189.385], ["M9", 203.0, 193.385], ["M9", 203.0, 197.385], ["M9", 203.0, 201.385],
  ["M9", 203.0, 269.385], ["M9", 203.0, 273.385], ["M9", 203.0, 277.385], ["M9", 203.0, 281.385],
  ["M9", 246.2, 69.385], ["M9", 246.2, 73.385], ["M9", 246.2, 77.385], ["M9", 246.2, 81.385],
  ["M9", 246.2, 149.385], ["M9", 246.2, 153.385], ["M9", 246.2, 157.385], ["M9", 246.2, 161.385],
  ["M9", 246.2, 229.385], ["M9", 246.2, 233.385], ["M9", 246.2, 237.385], ["M9", 246.2, 241.385],
  ["M9", 289.4, 29.385], ["M9", 289.4, 33.385], ["M9", 289.4, 37.385], ["M9", 289.4, 41.385],
  ["M9", 289.4, 109.385], ["M9", 289.4, 113.385], ["M9", 289.4, 117.385], ["M9", 289.4, 121.385],
  ["M9", 289.4, 189.385], ["M9", 289.4, 193.385], ["M9", 289.4, 197.385], ["M9", 289.4, 201.385],
  ["M9", 289.4, 269.385], ["M9", 289.4, 273.385], ["M9", 289.4, 277.385], ["M9", 289.4, 281.385],
]
sources.VSS = [
  ["M9", 27.0, 69.385], ["M9", 27.0, 73.385], ["M9", 27.0, 77.385], ["M9", 27.0, 81.385],
  ["M9", 27.0, 149.385], ["M9", 27.0, 153.385], ["M9", 27.0, 157.385], ["M9", 27.0, 161.385],
  ["M9", 27.0, 229.385], ["M9", 27.0, 233.385], ["M9", 27.0, 237.385], ["M9", 27.0, 241.385],
  ["M9", 70.2, 29.385], ["M9", 70.2, 33.385], ["M9", 70.2, 37.385], ["M9", 70.2, 41.385],
  ["M9", 70.2, 109.385], ["M9", 70.2, 113.385], ["M9", 70.2, 117.385], ["M9", 70.2, 121.385],
  ["M9", 70.2, 189.385], ["M9", 70.2, 193.385], ["M9", 70.2, 197.385], ["M9", 70.2, 201.385],
  ["M9", 70.2, 269.385], ["M9", 70.2, 273.385], ["M9", 70.2, 277.385], ["M9", 70.2, 281.385],
  ["M9", 113.4, 69.385], ["M9", 113.4, 73.385], ["M9", 113.4, 77.385], ["M9", 113.4, 81.385],
  ["M9", 113.4, 149.385], ["M9", 113.4, 153.385], ["M9", 113.4, 157.385], ["M9", 113.4, 161.385],
  ["M9", 113.4, 229.385], ["M9", 113.4, 233.385], ["M9", 113.4, 237.385], ["M9", 113.4, 241.385],
  ["M9", 156.6, 29.385], ["M9", 156.6, 33.385], ["M9", 156.6, 37.385], ["M9", 156.6, 41.385],
  ["M9", 156.6, 109.385], ["M9", 156.6, 113.385], ["M9", 156.6, 117.385], ["M9", 156.6, 121.385],
  ["M9", 156.6, 189.385], ["M9", 156.6, 193.385], ["M9", 156.6, 197.385], ["M9", 156.6, 201.385],
  ["M9", 156.6, 269.385], ["M9", 156.6, 273.385], ["M9", 156.6, 277.385], ["M9", 156.6, 281.385],
  ["M9", 199.8, 69.385], ["M9", 199.8, 73.385], ["M9", 199.8, 77.385], ["M9", 199.8, 81.385],
  ["M9", 199.8, 149.385], ["M9", 199.8, 153.385], ["M9", 199.8, 157.385], ["M9", 199.8, 161.385],
  ["M9", 199.8, 229.385], ["M9", 199.8, 233.385], ["M9", 199.8, 237.385], ["M9", 199.8, 241.385],
  ["M9", 243.0, 29.385], ["M9", 243.0, 33.385], ["M9", 243.0, 37.385], ["M9", 243.0, 41.385],
  ["M9", 243.0, 109.385], ["M9", 243.0, 113.385], ["M9", 243.0, 117.385], ["M9", 243.0, 121.385],
  ["M9", 243.0, 189.385], ["M9", 243.0, 193.385], ["M9", 243.0, 197.385], ["M9", 243.0, 201.385],
  ["M9", 243.0, 269.385], ["M9", 243.0, 273.385], ["M9", 243.0, 277.385], ["M9", 243.0, 281.385],
  ["M9", 286.2, 69.385], ["M9", 286.2, 73.385], ["M9", 286.2, 77.385], ["M9", 286.2, 81.385],
  ["M9", 286.2, 149.385], ["M9", 286.2, 153.385], ["M9", 286.2, 157.385], ["M9", 286.2, 161.385],
  ["M9", 286.2, 229.385], ["M9", 286.2, 233.385], ["M9", 286.2, 237.385], ["M9", 286.2, 241.385],
]

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

[files]
synth = "build/pte_top/1_synth.v"
odb   = "build/pte_top/6_final.odb"
gds   = "build/pte_top/6_final.gds"
