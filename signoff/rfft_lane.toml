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

# port budgets of the lane, from the top's share of each path (top flop to lane flop across a channel)
[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.02, 0.45]

[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 1.15]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.02, 0.45]

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
