include = "signoff/rfft_lane.limits.toml"
design = "designs/rfft_lane.json"

[files]
synth = "build/rfft_lane/results/1_2_yosys.v"
odb = "build/rfft_lane/results/6_final.odb"
gds = "build/rfft_lane/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rfft_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfft_lane_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/mem/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/mem/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/mem/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
