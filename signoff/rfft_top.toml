include = "signoff/rfft_top.limits.toml"
design = "designs/rfft_top.json"
patience = 4

[files]
synth = "build/rfft_top/results/1_2_yosys.v"
odb = "build/rfft_top/results/6_final.odb"
gds = "build/rfft_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rfft_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfft_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/mem/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/mem/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/mem/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/mem/fakeregfile_64x64.sv"]

[[macro]]
name = "rfft_lane"
lef = "build/rfft_lane/results/rfft_lane.lef"
gds = "build/rfft_lane/results/6_final.gds"
lib = { slow = "build/rfft_lane/results/rfft_lane_slow.lib", fast = "build/rfft_lane/results/rfft_lane_fast.lib", typical = "build/rfft_lane/results/rfft_lane_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
