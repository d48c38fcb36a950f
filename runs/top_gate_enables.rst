Enables of the gates below the regional gates
=============================================

``scripts/clock_check`` traces the enable of every clock gate of the top that is not a regional
gate or a copy of one: the banks' slot and stage gates, the drain's stall and buffer gates, the
register file's field and data gates, and the tree stage's copies of them (``local_gate_*``). For
each it lists the registers that the enable comes from, the longest chain of cells in front of the
pin, and the enable's setup and hold slack at SS and FF in func mode; it fails on an enable that
reaches a port, an open pin or a cell other than a register, or on a negative or missing slack.
The specification's limit of four gates of decode binds the regional gates' enables, which come
from the sequencer; the gates below them are listed with their depth only.

A net that case analysis holds constant in the mode starts nothing: in func mode ``test_mode`` is
0, and the reset synchronizers' bypass (``rst_sync_n = stage2 | test_mode``) then passes only the
synchronizer's register. Before this rule, the first trace of the register file's field gates
found ``test_mode`` in all 208 of their enables, through the table reset (``table_clear``).

Run on release 1.5's routed top (commit aae349a, ``6_final.odb`` and ``6_final.spef`` of that
release, the lane's release 1.5 views), ``--modes func``: 273 gates, every one from registers, with
setup and hold met at SS and FF (``PASS slow func second gate enables`` and ``PASS fast func second
gate enables``). Worst of each group, in ps:

========================================================  =====  ================  ==========  ========  =======  ========  =======
Gates                                                     Count  Enable registers  Gates deep  Setup SS  Hold SS  Setup FF  Hold FF
========================================================  =====  ================  ==========  ========  =======  ========  =======
``g_bank[*].u_bank/g_slot[*].u_slot_gate``                32     1                 3           469.9     142.3    706.7     80.9
``g_bank[*].u_bank/u_stage_high_gate``                    8      1                 3           520.0     181.9    734.6     70.9
``g_bank[*].u_bank/u_stage_low_gate``                     8      1                 1           573.6     236.8    766.3     113.5
``u_drain/g_buffer[*].u_buffer_gate``                     3      1                 3           525.6     259.4    734.0     133.8
``u_drain/g_stall[*].u_stage_gate``                       8      1                 6           318.9     268.3    554.8     150.6
``u_regs/g_access_data[*].g_byte[*].u_lk/u_clock_gate``   16     22                18          463.4     248.0    655.8     122.1
``u_regs/g_access_data[*].g_byte[*].u_win/u_clock_gate``  16     22                20          507.9     203.2    702.6     103.2
``u_regs/g_prof[*].u_len256/u_clock_gate``                8      19                19          399.1     292.2    617.9     151.4
``u_regs/g_prof[*].u_npts_high/u_clock_gate``             8      19                19          400.2     282.3    619.4     124.8
``u_regs/g_prof[*].u_npts_low/u_clock_gate``              8      19                19          398.1     207.8    618.1     96.3
``u_regs/g_prof[*].u_ratio_high/u_clock_gate``            8      19                19          470.9     268.3    644.9     145.0
``u_regs/g_prof[*].u_ratio_low/u_clock_gate``             8      19                19          472.2     266.3    645.6     164.6
``u_regs/g_prof[*].u_scale/u_clock_gate``                 8      19                19          392.1     242.9    615.7     116.7
``u_regs/g_seq[*].u_last/u_clock_gate``                   64     19                20          420.1     233.7    628.2     119.7
``u_regs/g_seq[*].u_profile/u_clock_gate``                64     19                20          423.6     229.0    631.7     135.9
``u_regs/u_lk_data_gate``                                 1      2                 3           497.3     282.5    689.4     181.4
``local_gate_*``                                          5      1                 6           373.4     323.5    603.8     177.8
========================================================  =====  ================  ==========  ========  =======  ========  =======

Release 1.7 (commit 7465cb3, runs/release.rst) is the first release whose clock check ran this
trace: 274 gates (one more ``local_gate_*`` copy than on release 1.5), every one from registers,
with setup and hold met at SS and FF. Worst of each group, in ps, from that run's report:

========================================================  =====  ================  ==========  ========  =======  ========  =======
Gates                                                     Count  Enable registers  Gates deep  Setup SS  Hold SS  Setup FF  Hold FF
========================================================  =====  ================  ==========  ========  =======  ========  =======
``g_bank[*].u_bank/g_slot[*].u_slot_gate``                32     1                 3           583.1     150.4    758.3     77.6
``g_bank[*].u_bank/u_stage_high_gate``                    8      1                 1           535.7     187.7    752.2     88.1
``g_bank[*].u_bank/u_stage_low_gate``                     8      1                 2           579.8     217.6    775.8     113.3
``u_drain/g_buffer[*].u_buffer_gate``                     3      1                 3           576.3     253.9    763.7     132.2
``u_drain/g_stall[*].u_stage_gate``                       8      1                 6           395.2     266.0    617.5     145.0
``u_regs/g_access_data[*].g_byte[*].u_lk/u_clock_gate``   16     22                19          472.0     244.6    661.5     124.1
``u_regs/g_access_data[*].g_byte[*].u_win/u_clock_gate``  16     22                21          510.9     203.8    703.4     100.9
``u_regs/g_prof[*].u_len256/u_clock_gate``                8      19                20          402.6     289.3    622.4     141.3
``u_regs/g_prof[*].u_npts_high/u_clock_gate``             8      19                20          403.5     263.1    623.5     115.9
``u_regs/g_prof[*].u_npts_low/u_clock_gate``              8      19                20          400.7     192.7    622.1     88.4
``u_regs/g_prof[*].u_ratio_high/u_clock_gate``            8      19                20          487.3     267.7    654.9     141.8
``u_regs/g_prof[*].u_ratio_low/u_clock_gate``             8      19                20          489.5     266.2    656.4     164.0
``u_regs/g_prof[*].u_scale/u_clock_gate``                 8      19                20          396.8     238.6    620.9     114.2
``u_regs/g_seq[*].u_last/u_clock_gate``                   64     19                21          423.7     231.3    632.0     113.6
``u_regs/g_seq[*].u_profile/u_clock_gate``                64     19                21          426.0     225.4    634.0     132.2
``u_regs/u_lk_data_gate``                                 1      2                 3           566.2     224.4    748.4     135.0
``local_gate_*``                                          6      1                 6           402.0     237.5    635.8     123.1
========================================================  =====  ================  ==========  ========  =======  ========  =======

The register file's field gates decode the AXI4-Lite write address and strobes in up to 20 cells
(buffers counted), on clk_cfg, with at least 392 ps of setup slack at SS.

The bad input ``tests/cases/clock_check_bad_second`` rewires the enable of
``u_drain/g_stall[0].u_stage_gate/u_icg`` to a buffer from the ``axil_wvalid`` port; on the same
database the check exits with status 1 and prints::

    FAIL slow func second gate enable u_drain/g_stall[0].u_stage_gate/u_icg: enable comes from port axil_wvalid
    FAIL slow func second gate enable u_drain/g_stall[0].u_stage_gate/u_icg: setup slack -6.3 ps
