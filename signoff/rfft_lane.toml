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

# crossings between clk_if and clk_core, and the raw resets
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.overflow_toggle", "u_fifo.read_gray", "u_fifo.write_gray"]
reason = "the link FIFO's Gray pointers and its overflow toggle, each through a two-flop cell_sync into the other clock"

[[crossing]]
scheme = "reset"
from = ["rst_if_n"]
to = ["u_if_reset_sync.stage1", "u_if_reset_sync.stage2"]
modes = ["func"]
reason = "the raw link reset asserts asynchronously and is released through its own synchronizer on clk_if"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_if_reset_sync.stage1", "u_if_reset_sync.stage2"]
modes = ["func"]
reason = "the raw core reset asserts asynchronously and is released through the synchronizers of both clocks"

[[crossing]]
scheme = "reset"
from = ["u_if_reset_sync.stage2"]
modes = ["func"]
reason = "the link side's synchronized reset clears the FIFO's write side, whose state reaches clk_core only through the pointer synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].data_q"]
to = ["word_first", "word_second"]
reason = "FIFO words, read on clk_core only below the write pointer that crossed through its synchronizer, so an entry is stable when read"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].marker_q"]
to = ["u_control.sts_head_marker", "u_control.sts_ready", "u_fifo.head_marker", "u_fifo.next_marker"]
reason = "FIFO marker bits, read on clk_core only below the synchronized write pointer, like the words"

# the lane driven on its own ports, for commands that the top's sequencer never issues
[[extra_bench]]
top = "rfft_lane_tb"
files = ["tb/lane/rfft_lane_tb.sv"]
plusargs = ["+test=taps +seed=1", "+test=taps +seed=2"]
