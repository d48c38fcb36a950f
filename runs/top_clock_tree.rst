Top clock tree
==============

Three trials of the top's clock-tree stage on the placed top (commit 450f08b), with views of the
lane written from its own clock-tree database. Latencies are at SS with the constraints' 5% late
derate and clock wires estimated on M5.

Stock tree builder
------------------

With the lane pins as macro sinks of clk_core and clk_cfg defined on the divider's mux, the tree
builder balanced every register against the lanes' internal latency and against clk_cfg, which
passes the divider register and the mux::

    Clock clk_core
     427.15         network latency g_lane[0].u_lane/clk_core
            1537.26 network latency u_axil/reg_read_word[9]$_DFFE_PP_/CLK
    Clock clk_cfg
    2422.18 2812.93 latency

It put 20 delay buffers in series at the root of the register tree. Hold repair then started at
-1,360 ps on 6,532 endpoints and was stopped. The lane gates, each an ICGx2 driving the lane's
17 fF clock pin and its status registers, passed a 468 ps edge.

Trunk by script
---------------

The lane gates and the divider now leave the tree builder (flow/rfft_top/clock.tcl), and a
script builds the trunk after the tree (flow/rfft_top/trunk.tcl): ten BUFx12 from the clock mux
to a split in the trunk channel at y = 112 um and three levels of an H-tree to the gates under the
lanes, ICGx5 in place of ICGx2 at the lane gates, and the divider on the trunk's first buffer. Delay
buffers then go on the earlier side until the lanes' flip-flops (pin arrival plus the mid latency
of the lane view's clock-tree arcs) and the top's flip-flops agree.

Two faults showed. The timer's pin arrivals in the two-corner session of the flow read about
300 ps above a slow-corner session, so the match now uses the constraints' own per-corner arrival
measure. The tree builder had cloned the clk_cfg mux and moved the clk_cfg_out port's buffer to
the clone, so the forwarded clock had no path from its master (STA-1062) and every AXI4-Lite input
missed hold by about 500 ps. The clone is merged back after the tree.

Result
------

===============================  =================  ==========================================
Figure (SS, mid latency)         Value              Note
===============================  =================  ==========================================
top clk_core flip-flops          720 ps             tree builder's own balance of the gates
lane flip-flops                  716 ps             two delay buffers on the trunk root
clk_cfg flip-flops               708 ps             two delay buffers before the divider
lane-pin arrival (late)          484 to 503 ps      spread 18.7 ps
AXI4-Lite input hold (FF)        -7.3 ps            before hold repair
===============================  =================  ==========================================

Every clock gets one insertion of about 720 ps against the specification's 595 ps. The trunk
(about 320 ps to the gates) and the lane's tree (about 250 ps mid at SS) take 570 ps between them,
and the tree builder's balance of the top's gated branches sets the rest. This stays open and is
listed in signoff/pending.
