# ==============================================================================
# pte_top.toml                   Top-level sign-off configuration
# ==============================================================================

include = "signoff/pte_top.limits.toml"
design  = "designs/pte_top.json"

[vars]
partition_views  = "build/pte_port/views"
partition_layout = "build/pte_port/6_final.gds"
partition_run    = "build/pte_port_be/signoff_full/report.json"
top_build        = "build/pte_top"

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
# Testbench
# ------------------------------------------------------------------------------

# The design description holds twelve runs, the most that sign-off takes
# there, so the run that writes EPOCH_BASE in mid-message stands here as a
# further bench of the same top.
# Sign-off runs it in the coverage and mutant checks only.
[[extra_bench]]
top      = "pte_top_tb"
files    = ["tb/pte_tb_pkg.sv", "tb/pte_sender_model.sv", "tb/pte_noc_model.sv",
            "tb/pte_memory_model.sv", "tb/pte_ahb_master.sv", "tb/pte_top_tb.sv"]
plusargs = ["+test=epoch"]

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

# Bumps on a grid of 43.2 um (six M9 strap pitches) by 40 um, with the
# columns on the M9 strap pairs, VDD and VSS in a checkerboard, each feeding
# its net's M9 straps under its 16 um pad at points 4 um apart. The points
# are written by flow/pte_top/bumps.py from the top's grid with the
# arguments 43.2 40 16.
[power]
sources.VDD = [
  ["M9", 30.2, 28.845], ["M9", 30.2, 32.845], ["M9", 30.2, 36.845], ["M9", 30.2, 40.845],
  ["M9", 23.0, 28.845], ["M9", 23.0, 32.845], ["M9", 23.0, 36.845], ["M9", 23.0, 40.845],
  ["M9", 30.2, 108.845], ["M9", 30.2, 112.845], ["M9", 30.2, 116.845], ["M9", 30.2, 120.845],
  ["M9", 23.0, 108.845], ["M9", 23.0, 112.845], ["M9", 23.0, 116.845], ["M9", 23.0, 120.845],
  ["M9", 30.2, 188.845], ["M9", 30.2, 192.845], ["M9", 30.2, 196.845], ["M9", 30.2, 200.845],
  ["M9", 23.0, 188.845], ["M9", 23.0, 192.845], ["M9", 23.0, 196.845], ["M9", 23.0, 200.845],
  ["M9", 30.2, 268.845], ["M9", 30.2, 272.845], ["M9", 30.2, 276.845], ["M9", 30.2, 280.845],
  ["M9", 23.0, 268.845], ["M9", 23.0, 272.845], ["M9", 23.0, 276.845], ["M9", 23.0, 280.845],
  ["M9", 73.4, 68.845], ["M9", 73.4, 72.845], ["M9", 73.4, 76.845], ["M9", 73.4, 80.845],
  ["M9", 66.2, 68.845], ["M9", 66.2, 72.845], ["M9", 66.2, 76.845], ["M9", 66.2, 80.845],
  ["M9", 73.4, 148.845], ["M9", 73.4, 152.845], ["M9", 73.4, 156.845], ["M9", 73.4, 160.845],
  ["M9", 66.2, 148.845], ["M9", 66.2, 152.845], ["M9", 66.2, 156.845], ["M9", 66.2, 160.845],
  ["M9", 73.4, 228.845], ["M9", 73.4, 232.845], ["M9", 73.4, 236.845], ["M9", 73.4, 240.845],
  ["M9", 66.2, 228.845], ["M9", 66.2, 232.845], ["M9", 66.2, 236.845], ["M9", 66.2, 240.845],
  ["M9", 116.6, 28.845], ["M9", 116.6, 32.845], ["M9", 116.6, 36.845], ["M9", 116.6, 40.845],
  ["M9", 109.4, 28.845], ["M9", 109.4, 32.845], ["M9", 109.4, 36.845], ["M9", 109.4, 40.845],
  ["M9", 116.6, 108.845], ["M9", 116.6, 112.845], ["M9", 116.6, 116.845], ["M9", 116.6, 120.845],
  ["M9", 109.4, 108.845], ["M9", 109.4, 112.845], ["M9", 109.4, 116.845], ["M9", 109.4, 120.845],
  ["M9", 116.6, 188.845], ["M9", 116.6, 192.845], ["M9", 116.6, 196.845], ["M9", 116.6, 200.845],
  ["M9", 109.4, 188.845], ["M9", 109.4, 192.845], ["M9", 109.4, 196.845], ["M9", 109.4, 200.845],
  ["M9", 116.6, 268.845], ["M9", 116.6, 272.845], ["M9", 116.6, 276.845], ["M9", 116.6, 280.845],
  ["M9", 109.4, 268.845], ["M9", 109.4, 272.845], ["M9", 109.4, 276.845], ["M9", 109.4, 280.845],
  ["M9", 159.8, 68.845], ["M9", 159.8, 72.845], ["M9", 159.8, 76.845], ["M9", 159.8, 80.845],
  ["M9", 152.6, 68.845], ["M9", 152.6, 72.845], ["M9", 152.6, 76.845], ["M9", 152.6, 80.845],
  ["M9", 159.8, 148.845], ["M9", 159.8, 152.845], ["M9", 159.8, 156.845], ["M9", 159.8, 160.845],
  ["M9", 152.6, 148.845], ["M9", 152.6, 152.845], ["M9", 152.6, 156.845], ["M9", 152.6, 160.845],
  ["M9", 159.8, 228.845], ["M9", 159.8, 232.845], ["M9", 159.8, 236.845], ["M9", 159.8, 240.845],
  ["M9", 152.6, 228.845], ["M9", 152.6, 232.845], ["M9", 152.6, 236.845], ["M9", 152.6, 240.845],
  ["M9", 203.0, 28.845], ["M9", 203.0, 32.845], ["M9", 203.0, 36.845], ["M9", 203.0, 40.845],
  ["M9", 195.8, 28.845], ["M9", 195.8, 32.845], ["M9", 195.8, 36.845], ["M9", 195.8, 40.845],
  ["M9", 203.0, 108.845], ["M9", 203.0, 112.845], ["M9", 203.0, 116.845], ["M9", 203.0, 120.845],
  ["M9", 195.8, 108.845], ["M9", 195.8, 112.845], ["M9", 195.8, 116.845], ["M9", 195.8, 120.845],
  ["M9", 203.0, 188.845], ["M9", 203.0, 192.845], ["M9", 203.0, 196.845], ["M9", 203.0, 200.845],
  ["M9", 195.8, 188.845], ["M9", 195.8, 192.845], ["M9", 195.8, 196.845], ["M9", 195.8, 200.845],
  ["M9", 203.0, 268.845], ["M9", 203.0, 272.845], ["M9", 203.0, 276.845], ["M9", 203.0, 280.845],
  ["M9", 195.8, 268.845], ["M9", 195.8, 272.845], ["M9", 195.8, 276.845], ["M9", 195.8, 280.845],
  ["M9", 246.2, 68.845], ["M9", 246.2, 72.845], ["M9", 246.2, 76.845], ["M9", 246.2, 80.845],
  ["M9", 239.0, 68.845], ["M9", 239.0, 72.845], ["M9", 239.0, 76.845], ["M9", 239.0, 80.845],
  ["M9", 246.2, 148.845], ["M9", 246.2, 152.845], ["M9", 246.2, 156.845], ["M9", 246.2, 160.845],
  ["M9", 239.0, 148.845], ["M9", 239.0, 152.845], ["M9", 239.0, 156.845], ["M9", 239.0, 160.845],
  ["M9", 246.2, 228.845], ["M9", 246.2, 232.845], ["M9", 246.2, 236.845], ["M9", 246.2, 240.845],
  ["M9", 239.0, 228.845], ["M9", 239.0, 232.845], ["M9", 239.0, 236.845], ["M9", 239.0, 240.845],
  ["M9", 289.4, 28.845], ["M9", 289.4, 32.845], ["M9", 289.4, 36.845], ["M9", 289.4, 40.845],
  ["M9", 282.2, 28.845], ["M9", 282.2, 32.845], ["M9", 282.2, 36.845], ["M9", 282.2, 40.845],
  ["M9", 289.4, 108.845], ["M9", 289.4, 112.845], ["M9", 289.4, 116.845], ["M9", 289.4, 120.845],
  ["M9", 282.2, 108.845], ["M9", 282.2, 112.845], ["M9", 282.2, 116.845], ["M9", 282.2, 120.845],
  ["M9", 289.4, 188.845], ["M9", 289.4, 192.845], ["M9", 289.4, 196.845], ["M9", 289.4, 200.845],
  ["M9", 282.2, 188.845], ["M9", 282.2, 192.845], ["M9", 282.2, 196.845], ["M9", 282.2, 200.845],
  ["M9", 289.4, 268.845], ["M9", 289.4, 272.845], ["M9", 289.4, 276.845], ["M9", 289.4, 280.845],
  ["M9", 282.2, 268.845], ["M9", 282.2, 272.845], ["M9", 282.2, 276.845], ["M9", 282.2, 280.845]
]
sources.VSS = [
  ["M9", 27.0, 68.845], ["M9", 27.0, 72.845], ["M9", 27.0, 76.845], ["M9", 27.0, 80.845],
  ["M9", 19.8, 68.845], ["M9", 19.8, 72.845], ["M9", 19.8, 76.845], ["M9", 19.8, 80.845],
  ["M9", 27.0, 148.845], ["M9", 27.0, 152.845], ["M9", 27.0, 156.845], ["M9", 27.0, 160.845],
  ["M9", 19.8, 148.845], ["M9", 19.8, 152.845], ["M9", 19.8, 156.845], ["M9", 19.8, 160.845],
  ["M9", 27.0, 228.845], ["M9", 27.0, 232.845], ["M9", 27.0, 236.845], ["M9", 27.0, 240.845],
  ["M9", 19.8, 228.845], ["M9", 19.8, 232.845], ["M9", 19.8, 236.845], ["M9", 19.8, 240.845],
  ["M9", 70.2, 28.845], ["M9", 70.2, 32.845], ["M9", 70.2, 36.845], ["M9", 70.2, 40.845],
  ["M9", 63.0, 28.845], ["M9", 63.0, 32.845], ["M9", 63.0, 36.845], ["M9", 63.0, 40.845],
  ["M9", 70.2, 108.845], ["M9", 70.2, 112.845], ["M9", 70.2, 116.845], ["M9", 70.2, 120.845],
  ["M9", 63.0, 108.845], ["M9", 63.0, 112.845], ["M9", 63.0, 116.845], ["M9", 63.0, 120.845],
  ["M9", 70.2, 188.845], ["M9", 70.2, 192.845], ["M9", 70.2, 196.845], ["M9", 70.2, 200.845],
  ["M9", 63.0, 188.845], ["M9", 63.0, 192.845], ["M9", 63.0, 196.845], ["M9", 63.0, 200.845],
  ["M9", 70.2, 268.845], ["M9", 70.2, 272.845], ["M9", 70.2, 276.845], ["M9", 70.2, 280.845],
  ["M9", 63.0, 268.845], ["M9", 63.0, 272.845], ["M9", 63.0, 276.845], ["M9", 63.0, 280.845],
  ["M9", 113.4, 68.845], ["M9", 113.4, 72.845], ["M9", 113.4, 76.845], ["M9", 113.4, 80.845],
  ["M9", 106.2, 68.845], ["M9", 106.2, 72.845], ["M9", 106.2, 76.845], ["M9", 106.2, 80.845],
  ["M9", 113.4, 148.845], ["M9", 113.4, 152.845], ["M9", 113.4, 156.845], ["M9", 113.4, 160.845],
  ["M9", 106.2, 148.845], ["M9", 106.2, 152.845], ["M9", 106.2, 156.845], ["M9", 106.2, 160.845],
  ["M9", 113.4, 228.845], ["M9", 113.4, 232.845], ["M9", 113.4, 236.845], ["M9", 113.4, 240.845],
  ["M9", 106.2, 228.845], ["M9", 106.2, 232.845], ["M9", 106.2, 236.845], ["M9", 106.2, 240.845],
  ["M9", 156.6, 28.845], ["M9", 156.6, 32.845], ["M9", 156.6, 36.845], ["M9", 156.6, 40.845],
  ["M9", 149.4, 28.845], ["M9", 149.4, 32.845], ["M9", 149.4, 36.845], ["M9", 149.4, 40.845],
  ["M9", 156.6, 108.845], ["M9", 156.6, 112.845], ["M9", 156.6, 116.845], ["M9", 156.6, 120.845],
  ["M9", 149.4, 108.845], ["M9", 149.4, 112.845], ["M9", 149.4, 116.845], ["M9", 149.4, 120.845],
  ["M9", 156.6, 188.845], ["M9", 156.6, 192.845], ["M9", 156.6, 196.845], ["M9", 156.6, 200.845],
  ["M9", 149.4, 188.845], ["M9", 149.4, 192.845], ["M9", 149.4, 196.845], ["M9", 149.4, 200.845],
  ["M9", 156.6, 268.845], ["M9", 156.6, 272.845], ["M9", 156.6, 276.845], ["M9", 156.6, 280.845],
  ["M9", 149.4, 268.845], ["M9", 149.4, 272.845], ["M9", 149.4, 276.845], ["M9", 149.4, 280.845],
  ["M9", 199.8, 68.845], ["M9", 199.8, 72.845], ["M9", 199.8, 76.845], ["M9", 199.8, 80.845],
  ["M9", 192.6, 68.845], ["M9", 192.6, 72.845], ["M9", 192.6, 76.845], ["M9", 192.6, 80.845],
  ["M9", 199.8, 148.845], ["M9", 199.8, 152.845], ["M9", 199.8, 156.845], ["M9", 199.8, 160.845],
  ["M9", 192.6, 148.845], ["M9", 192.6, 152.845], ["M9", 192.6, 156.845], ["M9", 192.6, 160.845],
  ["M9", 199.8, 228.845], ["M9", 199.8, 232.845], ["M9", 199.8, 236.845], ["M9", 199.8, 240.845],
  ["M9", 192.6, 228.845], ["M9", 192.6, 232.845], ["M9", 192.6, 236.845], ["M9", 192.6, 240.845],
  ["M9", 243.0, 28.845], ["M9", 243.0, 32.845], ["M9", 243.0, 36.845], ["M9", 243.0, 40.845],
  ["M9", 235.8, 28.845], ["M9", 235.8, 32.845], ["M9", 235.8, 36.845], ["M9", 235.8, 40.845],
  ["M9", 243.0, 108.845], ["M9", 243.0, 112.845], ["M9", 243.0, 116.845], ["M9", 243.0, 120.845],
  ["M9", 235.8, 108.845], ["M9", 235.8, 112.845], ["M9", 235.8, 116.845], ["M9", 235.8, 120.845],
  ["M9", 243.0, 188.845], ["M9", 243.0, 192.845], ["M9", 243.0, 196.845], ["M9", 243.0, 200.845],
  ["M9", 235.8, 188.845], ["M9", 235.8, 192.845], ["M9", 235.8, 196.845], ["M9", 235.8, 200.845],
  ["M9", 243.0, 268.845], ["M9", 243.0, 272.845], ["M9", 243.0, 276.845], ["M9", 243.0, 280.845],
  ["M9", 235.8, 268.845], ["M9", 235.8, 272.845], ["M9", 235.8, 276.845], ["M9", 235.8, 280.845],
  ["M9", 286.2, 68.845], ["M9", 286.2, 72.845], ["M9", 286.2, 76.845], ["M9", 286.2, 80.845],
  ["M9", 279.0, 68.845], ["M9", 279.0, 72.845], ["M9", 279.0, 76.845], ["M9", 279.0, 80.845],
  ["M9", 286.2, 148.845], ["M9", 286.2, 152.845], ["M9", 286.2, 156.845], ["M9", 286.2, 160.845],
  ["M9", 279.0, 148.845], ["M9", 279.0, 152.845], ["M9", 279.0, 156.845], ["M9", 279.0, 160.845],
  ["M9", 286.2, 228.845], ["M9", 286.2, 232.845], ["M9", 286.2, 236.845], ["M9", 286.2, 240.845],
  ["M9", 279.0, 228.845], ["M9", 279.0, 232.845], ["M9", 279.0, 236.845], ["M9", 279.0, 240.845]
]

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

[files]
synth = "$top_build/1_synth.v"
odb   = "$top_build/6_final.odb"
gds   = "$top_build/6_final.gds"
