include = ["signoff/rfft_top.limits.toml", "signoff/rfft_top.feeds.toml"]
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

[[coverage.exclude]]
module = "lane_fft_twiddle_rom"
text = ["6'd37: word", "6'd43: word", "6'd53: word", "6'd59: word"]
reason = "The rotations after stages 3 and 6 address the table with the low six bits of a product of a 5-bit and a 3-bit count field (times 8 after stage 6), and no such product leaves 37, 43, 53 or 59 there, so these four entries are never read."

[[coverage.exclude]]
module = "top_sequencer"
text = ["default: begin"]
reason = "The state register resets to S_IDLE and is only ever assigned one of the six named states, so the two unused codes of its three bits never occur."

[[coverage.exclude]]
module = "lane_control"
text = ["if (npts <= 10'd1) begin"]
reason = "A start with a pop carries the profile's input points M, which the interface limits to 2 to 1023. The clear and the drop start without a pop."

[[coverage.exclude]]
module = "top_bank"
text = ["if (full_drop) begin", "if (push && frame_writing && cut_short) begin"]
reason = "The sequencer starts every frame at a multiple of its length in points, so each real frame reaches its bank whole before the next first sample and no frame is cut short. A complete frame has waited for the read of the word 256 steps below each of its words, so at most two frames are queued when a first sample arrives and the queue of four never fills."

# crossings: the raw resets and the scan path into each lane's clk_if chain
[[crossing]]
scheme = "reset"
from = ["rst_if_n"]
to = ["u_clocking.u_if_reset_sync.stage1", "u_clocking.u_if_reset_sync.stage2"]
modes = ["func"]
reason = "the raw link reset asserts asynchronously and is released through its own synchronizer on clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clocking.u_core_reset_sync.stage1", "u_clocking.u_core_reset_sync.stage2"]
modes = ["func"]
reason = "the raw core reset asserts asynchronously and is released through its own synchronizer on clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_clocking.u_cfg_reset_sync.stage1"]
modes = ["func"]
reason = "rst_cfg_n is synchronized to clk_core in both directions before the rst_cfg_n sequence acts on it"

[[crossing]]
scheme = "other"
from = ["g_lane[*].u_lockup.u_latch", "scan_in"]
to = ["g_lane[*].u_lane.scan_in"]
reason = "scan data only: with scan_en low the lanes ignore scan_in, and in shift mode clk_scan drives both lane roots, with the lock-up latch between the clk_core chains and the clk_if chain"

[[crossing]]
scheme = "other"
from = ["rst_if_n", "rst_core_n"]
to = ["g_lane[*].u_lane.rst_if_n", "g_lane[*].u_lane.rst_core_n"]
reason = "the raw resets reach each lane, which releases them through its own synchronizers (the lane's own sign-off lists those)"

[[allow]]
what = "latch"
names = ["g_lane[*].u_lockup.u_latch", "scan_lockup_0"]
reason = "lock-up latches of the scan chains: one between each lane's clk_core chains and its clk_if chain, and one where chain 8 passes from one clock tree to the other"

[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp", "out_tag[14]"]
reason = "the register interface always answers OKAY, and out_tag[21:14] carries the first bin 2j, which is always even"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]", "axil_awprot", "axil_arprot"]
reason = "registers are 32 bits wide at word addresses, so the two low address bits are not decoded, and the protection bits are accepted and ignored"
