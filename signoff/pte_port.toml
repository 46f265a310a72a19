# ==============================================================================
# pte_port.toml                 Sign-off configuration of the port partition
# ==============================================================================

include = "signoff/pte_port.limits.toml"
design  = "designs/pte_port.json"

[vars]
partition_build = "build/pte_port"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pte_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pte_port.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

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
# further bench of the same top, with the rest of the RTL ahead of it.
# Sign-off runs it in the coverage and mutant checks only.
[[extra_bench]]
top      = "pte_top_tb"
files    = ["rtl/pte_sync.sv", "rtl/pte_reset_sync.sv", "rtl/pte_occupancy_pool.sv",
            "rtl/pte_noc_station.sv", "rtl/pte_ahb_target.sv", "rtl/pte_register_crossing.sv",
            "rtl/pte_register_router.sv", "rtl/pte_reset_control.sv", "rtl/pte_top.sv",
            "tb/pte_tb_pkg.sv", "tb/pte_sender_model.sv", "tb/pte_noc_model.sv",
            "tb/pte_memory_model.sv", "tb/pte_ahb_master.sv", "tb/pte_top_tb.sv"]
plusargs = ["+test=epoch"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched into eight chains on the placed database"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no reset synchronizer or other test bypass; the port matches the top's test ports"

[[allow]]
what   = "constant_output"
names  = [
    "mac_tx_data[96]", "mac_tx_data[97]", "mac_tx_data[98]", "mac_tx_data[99]", "mac_tx_data[100]", "mac_tx_data[101]",
    "mac_tx_data[102]", "mac_tx_data[103]", "mac_tx_data[104]", "mac_tx_data[105]", "mac_tx_data[106]", "mac_tx_data[107]",
    "mac_tx_data[108]", "mac_tx_data[109]", "mac_tx_data[110]", "mac_tx_data[111]", "mac_tx_data[112]", "mac_tx_data[113]",
    "mac_tx_data[114]", "mac_tx_data[115]", "mac_tx_data[116]", "mac_tx_data[117]", "mac_tx_data[118]", "mac_tx_data[119]",
    "mac_tx_data[126]", "mac_tx_data[127]", "mac_tx_data[138]", "mac_tx_data[139]", "mac_tx_data[140]", "mac_tx_data[141]",
    "mac_tx_data[142]", "mac_tx_data[143]", "mac_tx_data[167]", "mac_tx_data[168]", "mac_tx_data[169]", "mac_tx_data[170]",
    "mac_tx_data[171]", "mac_tx_data[172]", "mac_tx_data[173]", "mac_tx_data[174]", "mac_tx_data[175]", "mac_tx_data[176]",
    "mac_tx_data[177]", "mac_tx_data[178]", "mac_tx_data[179]", "mac_tx_data[180]", "mac_tx_data[181]", "mac_tx_data[182]",
    "mac_tx_data[183]", "mac_tx_data[184]", "mac_tx_data[185]", "mac_tx_data[186]", "mac_tx_data[187]", "mac_tx_data[188]",
    "mac_tx_data[189]", "mac_tx_data[190]", "mac_tx_data[191]", "mac_tx_data[192]", "mac_tx_data[193]", "mac_tx_data[194]",
    "mac_tx_data[195]", "mac_tx_data[196]", "mac_tx_data[197]", "mac_tx_data[198]", "mac_tx_data[199]", "mac_tx_data[200]",
    "mac_tx_data[201]", "mac_tx_data[202]", "mac_tx_data[203]", "mac_tx_data[204]", "mac_tx_data[205]", "mac_tx_data[206]",
    "mac_tx_data[207]", "mac_tx_data[208]", "mac_tx_data[209]", "mac_tx_data[210]", "mac_tx_data[211]", "mac_tx_data[212]",
    "mac_tx_data[213]", "mac_tx_data[214]", "mac_tx_data[215]", "mac_tx_data[216]", "mac_tx_data[217]", "mac_tx_data[218]",
    "mac_tx_data[219]", "mac_tx_data[220]", "mac_tx_data[221]", "mac_tx_data[222]", "mac_tx_data[223]", "mac_tx_data[224]",
    "mac_tx_data[225]", "mac_tx_data[226]", "mac_tx_data[227]", "mac_tx_data[228]", "mac_tx_data[229]", "mac_tx_data[230]",
    "mac_tx_data[231]", "mac_tx_data[232]", "mac_tx_data[233]", "mac_tx_data[234]", "mac_tx_data[235]", "mac_tx_data[236]",
    "mac_tx_data[237]", "mac_tx_data[238]", "mac_tx_data[239]", "mac_tx_data[240]", "mac_tx_data[241]", "mac_tx_data[242]",
    "mac_tx_data[243]", "mac_tx_data[244]", "mac_tx_data[245]", "mac_tx_data[246]", "mac_tx_data[247]", "mac_tx_data[248]",
    "mac_tx_data[249]", "mac_tx_data[250]", "mac_tx_data[251]", "mac_tx_data[252]", "mac_tx_data[253]", "mac_tx_data[254]",
    "mac_tx_data[255]", "mac_tx_data[256]", "mac_tx_data[257]", "mac_tx_data[258]", "mac_tx_data[259]", "mac_tx_data[260]",
    "mac_tx_data[261]", "mac_tx_data[262]", "mac_tx_data[263]", "mac_tx_data[264]", "mac_tx_data[265]", "mac_tx_data[266]",
    "mac_tx_data[267]", "mac_tx_data[268]", "mac_tx_data[269]", "mac_tx_data[270]", "mac_tx_data[271]", "mac_tx_data[272]",
    "mac_tx_data[273]", "mac_tx_data[274]", "mac_tx_data[275]", "mac_tx_data[276]", "mac_tx_data[277]", "mac_tx_data[278]",
    "mac_tx_data[279]", "mac_tx_data[280]", "mac_tx_data[281]", "mac_tx_data[282]", "mac_tx_data[283]", "mac_tx_data[284]",
    "mac_tx_data[285]", "mac_tx_data[286]", "mac_tx_data[287]", "mac_tx_data[288]", "mac_tx_data[289]", "mac_tx_data[290]",
    "mac_tx_data[291]", "mac_tx_data[292]", "mac_tx_data[293]", "mac_tx_data[294]", "mac_tx_data[295]", "mac_tx_data[296]",
    "mac_tx_data[297]", "mac_tx_data[298]", "mac_tx_data[299]", "mac_tx_data[300]", "mac_tx_data[301]", "mac_tx_data[302]",
    "mac_tx_data[303]", "mac_tx_data[304]", "mac_tx_data[305]", "mac_tx_data[306]", "mac_tx_data[307]", "mac_tx_data[308]",
    "mac_tx_data[309]", "mac_tx_data[310]", "mac_tx_data[311]", "mac_tx_data[312]", "mac_tx_data[313]", "mac_tx_data[314]",
    "mac_tx_data[315]", "mac_tx_data[316]", "mac_tx_data[317]", "mac_tx_data[318]", "mac_tx_data[319]", "mac_tx_data[320]",
    "mac_tx_data[321]", "mac_tx_data[322]", "mac_tx_data[323]", "mac_tx_data[324]", "mac_tx_data[325]", "mac_tx_data[326]",
    "mac_tx_data[327]", "mac_tx_data[328]", "mac_tx_data[329]", "mac_tx_data[330]", "mac_tx_data[331]", "mac_tx_data[332]",
    "mac_tx_data[333]", "mac_tx_data[334]", "mac_tx_data[335]", "mac_tx_data[336]", "mac_tx_data[337]", "mac_tx_data[338]",
    "mac_tx_data[339]", "mac_tx_data[340]", "mac_tx_data[341]", "mac_tx_data[342]", "mac_tx_data[343]", "mac_tx_data[344]",
    "mac_tx_data[345]", "mac_tx_data[346]", "mac_tx_data[347]", "mac_tx_data[348]", "mac_tx_data[349]", "mac_tx_data[350]",
    "mac_tx_data[351]", "mac_tx_data[352]", "mac_tx_data[353]", "mac_tx_data[354]", "mac_tx_data[355]", "mac_tx_data[356]",
    "mac_tx_data[357]", "mac_tx_data[358]", "mac_tx_data[359]", "mac_tx_data[360]", "mac_tx_data[361]", "mac_tx_data[362]",
    "mac_tx_data[363]", "mac_tx_data[364]", "mac_tx_data[365]", "mac_tx_data[366]", "mac_tx_data[367]", "mac_tx_data[368]",
    "mac_tx_data[369]", "mac_tx_data[370]", "mac_tx_data[371]", "mac_tx_data[372]", "mac_tx_data[373]", "mac_tx_data[374]",
    "mac_tx_data[375]", "mac_tx_data[376]", "mac_tx_data[377]", "mac_tx_data[378]", "mac_tx_data[379]", "mac_tx_data[380]",
    "mac_tx_data[381]", "mac_tx_data[382]", "mac_tx_data[383]", "mac_tx_data[384]", "mac_tx_data[385]", "mac_tx_data[386]",
    "mac_tx_data[387]", "mac_tx_data[388]", "mac_tx_data[389]", "mac_tx_data[390]", "mac_tx_data[391]", "mac_tx_data[392]",
    "mac_tx_data[393]", "mac_tx_data[394]", "mac_tx_data[395]", "mac_tx_data[396]", "mac_tx_data[397]", "mac_tx_data[398]",
    "mac_tx_data[399]", "mac_tx_data[400]", "mac_tx_data[401]", "mac_tx_data[402]", "mac_tx_data[403]", "mac_tx_data[404]",
    "mac_tx_data[405]", "mac_tx_data[406]", "mac_tx_data[407]", "mac_tx_data[408]", "mac_tx_data[409]", "mac_tx_data[410]",
    "mac_tx_data[411]", "mac_tx_data[412]", "mac_tx_data[413]", "mac_tx_data[414]", "mac_tx_data[415]", "mac_tx_data[416]",
    "mac_tx_data[417]", "mac_tx_data[418]", "mac_tx_data[419]", "mac_tx_data[420]", "mac_tx_data[421]", "mac_tx_data[422]",
    "mac_tx_data[423]", "mac_tx_data[424]", "mac_tx_data[425]", "mac_tx_data[426]", "mac_tx_data[427]", "mac_tx_data[428]",
    "mac_tx_data[429]", "mac_tx_data[430]", "mac_tx_data[431]", "mac_tx_data[432]", "mac_tx_data[433]", "mac_tx_data[434]",
    "mac_tx_data[435]", "mac_tx_data[436]", "mac_tx_data[437]", "mac_tx_data[438]", "mac_tx_data[439]", "mac_tx_data[440]",
    "mac_tx_data[441]", "mac_tx_data[442]", "mac_tx_data[443]", "mac_tx_data[444]", "mac_tx_data[445]", "mac_tx_data[446]",
    "mac_tx_data[447]", "mac_tx_data[448]", "mac_tx_data[449]", "mac_tx_data[450]", "mac_tx_data[451]", "mac_tx_data[452]",
    "mac_tx_data[453]", "mac_tx_data[454]", "mac_tx_data[455]", "mac_tx_data[456]", "mac_tx_data[457]", "mac_tx_data[458]",
    "mac_tx_data[459]", "mac_tx_data[460]", "mac_tx_data[461]", "mac_tx_data[462]", "mac_tx_data[463]", "mac_tx_data[464]",
    "mac_tx_data[465]", "mac_tx_data[466]", "mac_tx_data[467]", "mac_tx_data[468]", "mac_tx_data[469]", "mac_tx_data[470]",
    "mac_tx_data[471]", "mac_tx_data[472]", "mac_tx_data[473]", "mac_tx_data[474]", "mac_tx_data[475]", "mac_tx_data[476]",
    "mac_tx_data[477]", "mac_tx_data[478]", "mac_tx_data[479]", "mac_tx_data[480]", "mac_tx_data[481]", "mac_tx_data[482]",
    "mac_tx_data[483]", "mac_tx_data[484]", "mac_tx_data[485]", "mac_tx_data[486]", "mac_tx_data[487]", "mac_tx_data[488]",
    "mac_tx_data[489]", "mac_tx_data[490]", "mac_tx_data[491]", "mac_tx_data[492]", "mac_tx_data[493]", "mac_tx_data[494]",
    "mac_tx_data[495]", "mac_tx_data[496]", "mac_tx_data[497]", "mac_tx_data[498]", "mac_tx_data[499]", "mac_tx_data[500]",
    "mac_tx_data[501]", "mac_tx_data[502]", "mac_tx_data[503]", "mac_tx_data[504]", "mac_tx_data[505]", "mac_tx_data[506]",
    "mac_tx_data[507]", "mac_tx_data[508]", "mac_tx_data[509]", "mac_tx_data[510]", "mac_tx_data[511]", "wr_addr[0]",
    "wr_addr[1]", "wr_addr[2]", "wr_addr[3]", "wr_addr[4]", "wr_addr[5]", "wr_be[0]"
]
reason = "fixed grant-frame bits (TYPE, OP, the unused high bits of SNDR and PORT, the top bit of BEATS, bytes 21 to 63; Interface specification, 4.4 GRANT), the 64-byte aligned write address and the byte enable of byte 0, which every landed beat writes"

# ------------------------------------------------------------------------------
# Port budgets (derived in the partition budget datasheet)
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["mac_*"]
modes     = ["func"]
input_ns  = [0.0, 0.58]
output_ns = [0.0, 0.58]

[[timing.port]]
name      = ["wr_*"]
modes     = ["func"]
input_ns  = [0.0, 0.21]
output_ns = [0.0, 0.15]

[[timing.port]]
name      = ["pool_*"]
modes     = ["func"]
input_ns  = [0.0, 0.31]
output_ns = [0.0, 0.80]

[[timing.port]]
name      = ["reg_*", "rst_n", "port_id", "scan_in", "scan_out", "scan_en", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 0.31]
output_ns = [0.0, 0.31]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = ["wr_*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 20.0

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# ------------------------------------------------------------------------------
# Build products
# ------------------------------------------------------------------------------

# The final stage keeps a copy of the synthesis netlist that the routed
# database was built from, so that the equivalence check compares the two
# while the front end runs again.
[files]
synth = "$partition_build/6_final_synth.v"
odb   = "$partition_build/6_final.odb"
gds   = "$partition_build/6_final.gds"
