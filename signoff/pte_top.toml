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
reason = "asynchronous resets, each released through its domain's reset synchronizer; hresetn holds the AHB target in reset at once, and rst_n resets the core at the second clk edge through the core reset registers"

[[crossing]]
scheme = "static"
from   = [
    "u_port*.mac_tx_data[96]", "u_port*.mac_tx_data[97]", "u_port*.mac_tx_data[98]", "u_port*.mac_tx_data[99]", "u_port*.mac_tx_data[100]",
    "u_port*.mac_tx_data[101]", "u_port*.mac_tx_data[102]", "u_port*.mac_tx_data[103]", "u_port*.mac_tx_data[104]", "u_port*.mac_tx_data[105]",
    "u_port*.mac_tx_data[106]", "u_port*.mac_tx_data[107]", "u_port*.mac_tx_data[108]", "u_port*.mac_tx_data[109]", "u_port*.mac_tx_data[110]",
    "u_port*.mac_tx_data[111]", "u_port*.mac_tx_data[112]", "u_port*.mac_tx_data[113]", "u_port*.mac_tx_data[114]", "u_port*.mac_tx_data[115]",
    "u_port*.mac_tx_data[116]", "u_port*.mac_tx_data[117]", "u_port*.mac_tx_data[118]", "u_port*.mac_tx_data[119]", "u_port*.mac_tx_data[126]",
    "u_port*.mac_tx_data[127]", "u_port*.mac_tx_data[138]", "u_port*.mac_tx_data[139]", "u_port*.mac_tx_data[140]", "u_port*.mac_tx_data[141]",
    "u_port*.mac_tx_data[142]", "u_port*.mac_tx_data[143]", "u_port*.mac_tx_data[167]", "u_port*.mac_tx_data[168]", "u_port*.mac_tx_data[169]",
    "u_port*.mac_tx_data[170]", "u_port*.mac_tx_data[171]", "u_port*.mac_tx_data[172]", "u_port*.mac_tx_data[173]", "u_port*.mac_tx_data[174]",
    "u_port*.mac_tx_data[175]", "u_port*.mac_tx_data[176]", "u_port*.mac_tx_data[177]", "u_port*.mac_tx_data[178]", "u_port*.mac_tx_data[179]",
    "u_port*.mac_tx_data[180]", "u_port*.mac_tx_data[181]", "u_port*.mac_tx_data[182]", "u_port*.mac_tx_data[183]", "u_port*.mac_tx_data[184]",
    "u_port*.mac_tx_data[185]", "u_port*.mac_tx_data[186]", "u_port*.mac_tx_data[187]", "u_port*.mac_tx_data[188]", "u_port*.mac_tx_data[189]",
    "u_port*.mac_tx_data[190]", "u_port*.mac_tx_data[191]", "u_port*.mac_tx_data[192]", "u_port*.mac_tx_data[193]", "u_port*.mac_tx_data[194]",
    "u_port*.mac_tx_data[195]", "u_port*.mac_tx_data[196]", "u_port*.mac_tx_data[197]", "u_port*.mac_tx_data[198]", "u_port*.mac_tx_data[199]",
    "u_port*.mac_tx_data[200]", "u_port*.mac_tx_data[201]", "u_port*.mac_tx_data[202]", "u_port*.mac_tx_data[203]", "u_port*.mac_tx_data[204]",
    "u_port*.mac_tx_data[205]", "u_port*.mac_tx_data[206]", "u_port*.mac_tx_data[207]", "u_port*.mac_tx_data[208]", "u_port*.mac_tx_data[209]",
    "u_port*.mac_tx_data[210]", "u_port*.mac_tx_data[211]", "u_port*.mac_tx_data[212]", "u_port*.mac_tx_data[213]", "u_port*.mac_tx_data[214]",
    "u_port*.mac_tx_data[215]", "u_port*.mac_tx_data[216]", "u_port*.mac_tx_data[217]", "u_port*.mac_tx_data[218]", "u_port*.mac_tx_data[219]",
    "u_port*.mac_tx_data[220]", "u_port*.mac_tx_data[221]", "u_port*.mac_tx_data[222]", "u_port*.mac_tx_data[223]", "u_port*.mac_tx_data[224]",
    "u_port*.mac_tx_data[225]", "u_port*.mac_tx_data[226]", "u_port*.mac_tx_data[227]", "u_port*.mac_tx_data[228]", "u_port*.mac_tx_data[229]",
    "u_port*.mac_tx_data[230]", "u_port*.mac_tx_data[231]", "u_port*.mac_tx_data[232]", "u_port*.mac_tx_data[233]", "u_port*.mac_tx_data[234]",
    "u_port*.mac_tx_data[235]", "u_port*.mac_tx_data[236]", "u_port*.mac_tx_data[237]", "u_port*.mac_tx_data[238]", "u_port*.mac_tx_data[239]",
    "u_port*.mac_tx_data[240]", "u_port*.mac_tx_data[241]", "u_port*.mac_tx_data[242]", "u_port*.mac_tx_data[243]", "u_port*.mac_tx_data[244]",
    "u_port*.mac_tx_data[245]", "u_port*.mac_tx_data[246]", "u_port*.mac_tx_data[247]", "u_port*.mac_tx_data[248]", "u_port*.mac_tx_data[249]",
    "u_port*.mac_tx_data[250]", "u_port*.mac_tx_data[251]", "u_port*.mac_tx_data[252]", "u_port*.mac_tx_data[253]", "u_port*.mac_tx_data[254]",
    "u_port*.mac_tx_data[255]", "u_port*.mac_tx_data[256]", "u_port*.mac_tx_data[257]", "u_port*.mac_tx_data[258]", "u_port*.mac_tx_data[259]",
    "u_port*.mac_tx_data[260]", "u_port*.mac_tx_data[261]", "u_port*.mac_tx_data[262]", "u_port*.mac_tx_data[263]", "u_port*.mac_tx_data[264]",
    "u_port*.mac_tx_data[265]", "u_port*.mac_tx_data[266]", "u_port*.mac_tx_data[267]", "u_port*.mac_tx_data[268]", "u_port*.mac_tx_data[269]",
    "u_port*.mac_tx_data[270]", "u_port*.mac_tx_data[271]", "u_port*.mac_tx_data[272]", "u_port*.mac_tx_data[273]", "u_port*.mac_tx_data[274]",
    "u_port*.mac_tx_data[275]", "u_port*.mac_tx_data[276]", "u_port*.mac_tx_data[277]", "u_port*.mac_tx_data[278]", "u_port*.mac_tx_data[279]",
    "u_port*.mac_tx_data[280]", "u_port*.mac_tx_data[281]", "u_port*.mac_tx_data[282]", "u_port*.mac_tx_data[283]", "u_port*.mac_tx_data[284]",
    "u_port*.mac_tx_data[285]", "u_port*.mac_tx_data[286]", "u_port*.mac_tx_data[287]", "u_port*.mac_tx_data[288]", "u_port*.mac_tx_data[289]",
    "u_port*.mac_tx_data[290]", "u_port*.mac_tx_data[291]", "u_port*.mac_tx_data[292]", "u_port*.mac_tx_data[293]", "u_port*.mac_tx_data[294]",
    "u_port*.mac_tx_data[295]", "u_port*.mac_tx_data[296]", "u_port*.mac_tx_data[297]", "u_port*.mac_tx_data[298]", "u_port*.mac_tx_data[299]",
    "u_port*.mac_tx_data[300]", "u_port*.mac_tx_data[301]", "u_port*.mac_tx_data[302]", "u_port*.mac_tx_data[303]", "u_port*.mac_tx_data[304]",
    "u_port*.mac_tx_data[305]", "u_port*.mac_tx_data[306]", "u_port*.mac_tx_data[307]", "u_port*.mac_tx_data[308]", "u_port*.mac_tx_data[309]",
    "u_port*.mac_tx_data[310]", "u_port*.mac_tx_data[311]", "u_port*.mac_tx_data[312]", "u_port*.mac_tx_data[313]", "u_port*.mac_tx_data[314]",
    "u_port*.mac_tx_data[315]", "u_port*.mac_tx_data[316]", "u_port*.mac_tx_data[317]", "u_port*.mac_tx_data[318]", "u_port*.mac_tx_data[319]",
    "u_port*.mac_tx_data[320]", "u_port*.mac_tx_data[321]", "u_port*.mac_tx_data[322]", "u_port*.mac_tx_data[323]", "u_port*.mac_tx_data[324]",
    "u_port*.mac_tx_data[325]", "u_port*.mac_tx_data[326]", "u_port*.mac_tx_data[327]", "u_port*.mac_tx_data[328]", "u_port*.mac_tx_data[329]",
    "u_port*.mac_tx_data[330]", "u_port*.mac_tx_data[331]", "u_port*.mac_tx_data[332]", "u_port*.mac_tx_data[333]", "u_port*.mac_tx_data[334]",
    "u_port*.mac_tx_data[335]", "u_port*.mac_tx_data[336]", "u_port*.mac_tx_data[337]", "u_port*.mac_tx_data[338]", "u_port*.mac_tx_data[339]",
    "u_port*.mac_tx_data[340]", "u_port*.mac_tx_data[341]", "u_port*.mac_tx_data[342]", "u_port*.mac_tx_data[343]", "u_port*.mac_tx_data[344]",
    "u_port*.mac_tx_data[345]", "u_port*.mac_tx_data[346]", "u_port*.mac_tx_data[347]", "u_port*.mac_tx_data[348]", "u_port*.mac_tx_data[349]",
    "u_port*.mac_tx_data[350]", "u_port*.mac_tx_data[351]", "u_port*.mac_tx_data[352]", "u_port*.mac_tx_data[353]", "u_port*.mac_tx_data[354]",
    "u_port*.mac_tx_data[355]", "u_port*.mac_tx_data[356]", "u_port*.mac_tx_data[357]", "u_port*.mac_tx_data[358]", "u_port*.mac_tx_data[359]",
    "u_port*.mac_tx_data[360]", "u_port*.mac_tx_data[361]", "u_port*.mac_tx_data[362]", "u_port*.mac_tx_data[363]", "u_port*.mac_tx_data[364]",
    "u_port*.mac_tx_data[365]", "u_port*.mac_tx_data[366]", "u_port*.mac_tx_data[367]", "u_port*.mac_tx_data[368]", "u_port*.mac_tx_data[369]",
    "u_port*.mac_tx_data[370]", "u_port*.mac_tx_data[371]", "u_port*.mac_tx_data[372]", "u_port*.mac_tx_data[373]", "u_port*.mac_tx_data[374]",
    "u_port*.mac_tx_data[375]", "u_port*.mac_tx_data[376]", "u_port*.mac_tx_data[377]", "u_port*.mac_tx_data[378]", "u_port*.mac_tx_data[379]",
    "u_port*.mac_tx_data[380]", "u_port*.mac_tx_data[381]", "u_port*.mac_tx_data[382]", "u_port*.mac_tx_data[383]", "u_port*.mac_tx_data[384]",
    "u_port*.mac_tx_data[385]", "u_port*.mac_tx_data[386]", "u_port*.mac_tx_data[387]", "u_port*.mac_tx_data[388]", "u_port*.mac_tx_data[389]",
    "u_port*.mac_tx_data[390]", "u_port*.mac_tx_data[391]", "u_port*.mac_tx_data[392]", "u_port*.mac_tx_data[393]", "u_port*.mac_tx_data[394]",
    "u_port*.mac_tx_data[395]", "u_port*.mac_tx_data[396]", "u_port*.mac_tx_data[397]", "u_port*.mac_tx_data[398]", "u_port*.mac_tx_data[399]",
    "u_port*.mac_tx_data[400]", "u_port*.mac_tx_data[401]", "u_port*.mac_tx_data[402]", "u_port*.mac_tx_data[403]", "u_port*.mac_tx_data[404]",
    "u_port*.mac_tx_data[405]", "u_port*.mac_tx_data[406]", "u_port*.mac_tx_data[407]", "u_port*.mac_tx_data[408]", "u_port*.mac_tx_data[409]",
    "u_port*.mac_tx_data[410]", "u_port*.mac_tx_data[411]", "u_port*.mac_tx_data[412]", "u_port*.mac_tx_data[413]", "u_port*.mac_tx_data[414]",
    "u_port*.mac_tx_data[415]", "u_port*.mac_tx_data[416]", "u_port*.mac_tx_data[417]", "u_port*.mac_tx_data[418]", "u_port*.mac_tx_data[419]",
    "u_port*.mac_tx_data[420]", "u_port*.mac_tx_data[421]", "u_port*.mac_tx_data[422]", "u_port*.mac_tx_data[423]", "u_port*.mac_tx_data[424]",
    "u_port*.mac_tx_data[425]", "u_port*.mac_tx_data[426]", "u_port*.mac_tx_data[427]", "u_port*.mac_tx_data[428]", "u_port*.mac_tx_data[429]",
    "u_port*.mac_tx_data[430]", "u_port*.mac_tx_data[431]", "u_port*.mac_tx_data[432]", "u_port*.mac_tx_data[433]", "u_port*.mac_tx_data[434]",
    "u_port*.mac_tx_data[435]", "u_port*.mac_tx_data[436]", "u_port*.mac_tx_data[437]", "u_port*.mac_tx_data[438]", "u_port*.mac_tx_data[439]",
    "u_port*.mac_tx_data[440]", "u_port*.mac_tx_data[441]", "u_port*.mac_tx_data[442]", "u_port*.mac_tx_data[443]", "u_port*.mac_tx_data[444]",
    "u_port*.mac_tx_data[445]", "u_port*.mac_tx_data[446]", "u_port*.mac_tx_data[447]", "u_port*.mac_tx_data[448]", "u_port*.mac_tx_data[449]",
    "u_port*.mac_tx_data[450]", "u_port*.mac_tx_data[451]", "u_port*.mac_tx_data[452]", "u_port*.mac_tx_data[453]", "u_port*.mac_tx_data[454]",
    "u_port*.mac_tx_data[455]", "u_port*.mac_tx_data[456]", "u_port*.mac_tx_data[457]", "u_port*.mac_tx_data[458]", "u_port*.mac_tx_data[459]",
    "u_port*.mac_tx_data[460]", "u_port*.mac_tx_data[461]", "u_port*.mac_tx_data[462]", "u_port*.mac_tx_data[463]", "u_port*.mac_tx_data[464]",
    "u_port*.mac_tx_data[465]", "u_port*.mac_tx_data[466]", "u_port*.mac_tx_data[467]", "u_port*.mac_tx_data[468]", "u_port*.mac_tx_data[469]",
    "u_port*.mac_tx_data[470]", "u_port*.mac_tx_data[471]", "u_port*.mac_tx_data[472]", "u_port*.mac_tx_data[473]", "u_port*.mac_tx_data[474]",
    "u_port*.mac_tx_data[475]", "u_port*.mac_tx_data[476]", "u_port*.mac_tx_data[477]", "u_port*.mac_tx_data[478]", "u_port*.mac_tx_data[479]",
    "u_port*.mac_tx_data[480]", "u_port*.mac_tx_data[481]", "u_port*.mac_tx_data[482]", "u_port*.mac_tx_data[483]", "u_port*.mac_tx_data[484]",
    "u_port*.mac_tx_data[485]", "u_port*.mac_tx_data[486]", "u_port*.mac_tx_data[487]", "u_port*.mac_tx_data[488]", "u_port*.mac_tx_data[489]",
    "u_port*.mac_tx_data[490]", "u_port*.mac_tx_data[491]", "u_port*.mac_tx_data[492]", "u_port*.mac_tx_data[493]", "u_port*.mac_tx_data[494]",
    "u_port*.mac_tx_data[495]", "u_port*.mac_tx_data[496]", "u_port*.mac_tx_data[497]", "u_port*.mac_tx_data[498]", "u_port*.mac_tx_data[499]",
    "u_port*.mac_tx_data[500]", "u_port*.mac_tx_data[501]", "u_port*.mac_tx_data[502]", "u_port*.mac_tx_data[503]", "u_port*.mac_tx_data[504]",
    "u_port*.mac_tx_data[505]", "u_port*.mac_tx_data[506]", "u_port*.mac_tx_data[507]", "u_port*.mac_tx_data[508]", "u_port*.mac_tx_data[509]",
    "u_port*.mac_tx_data[510]", "u_port*.mac_tx_data[511]", "u_port*.wr_addr[0]", "u_port*.wr_addr[1]", "u_port*.wr_addr[2]",
    "u_port*.wr_addr[3]", "u_port*.wr_addr[4]", "u_port*.wr_addr[5]", "u_port*.wr_be[0]"
]
reason = "the partition drives these reserved grant-frame bits, the low address bits and byte enable 0 from tie cells, so its views give them a constant and no clock"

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
