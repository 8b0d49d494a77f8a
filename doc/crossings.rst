.. ---------------------------------------------------------------------------
.. crossings.rst : clock arrivals at the register pairs between clocks
.. ---------------------------------------------------------------------------

============================================================
Weywot-XBAR crossing arrivals
============================================================

1. Account
==========

Every path between two of the functional clocks is timed as synchronous, and the requirements allow
the two clock arrivals of each such register pair to differ by 80 ps at most. The clock script
(``make clocks``, tests/check_clocks) pairs every register that captures from another clock with
every register of the launching clock in its fan-in and compares their clock arrivals, each the
late arrival of the launching edge with the derates of the constraints. This account gives its
figures on run R19 after its trim stage (the routing runs record, section 24): the RTL of commit
``ab141d9`` through the flow of commit ``d49b830`` and the trim stage of commit ``4d07d79``,
detail-routed, repaired and routed again incrementally, extracted by OpenRCX with the kit's rules,
at the slow and the fast corner. The clock script ran as part of ``make signoff`` on that database.

The worst pairs are 40.6 ps at the slow corner and 32.8 ps at the fast corner, both within the
limit, and the skew inside each clock is 33.6 to 42.9 ps at the slow corner and 30.6 to 43.6 ps at
the fast corner. The same run meets the insertion limits: ``clk_core`` reaches its latest register
at 347.7 ps against 350, where the run before the trim stage read 353.4 ps at the clock pin of
``u_ingress5.memory.ram.memory``.

2. Classes
==========

The classes below group the pairs by launch and capture clock and by the units of the two
registers, taken from their instance names. The differences are the largest of each class, and the
pair named is the one that gives it at the slow corner. The table is written by
flow/crossing_table.py from the two reports of the clock script's run on R19 after its trim stage.

====================  ==============================  ======  =========  =========  ===================================================================================================
Clocks                Units                           Pairs   Slow (ps)  Fast (ps)  Worst pair at the slow corner
====================  ==============================  ======  =========  =========  ===================================================================================================
clk_core to clk_div2  egress to egress                17152   40.6       24.4       u_egress7.word_sop to u_egress7.write_index[2]
clk_div2 to clk_div4  egress to egress                7040    36.1       25.1       u_egress7.write_index[2] to u_egress7.cell_words[1]
clk_div2 to clk_div4  egress to idle                  680     35.5       22.7       u_egress7.write_index[2] to u_idle7.settle[1]
clk_div2 to clk_core  ingress to table                72      34.8       22.5       u_ingress7.voq.lookup_stream[0] to u_table.stream[1][24]
clk_div4 to clk_div2  ingress to ingress              181886  34.2       32.8       u_ingress7.link.word_data[3] to u_ingress7.voq.tag_q[15][3]
clk_div2 to clk_div4  ingress to ingress              856     33.2       23.9       u_ingress7.voq.free_count[3] to u_ingress7.link.rx_credit
clk_div2 to clk_div4  ingress to idle                 1320    32.5       22.0       u_ingress7.voq.event_rx_link_error to u_idle7.settle[1]
clk_div2 to clk_core  ingress to other                240     32.3       15.0       u_ingress6.u_phase_local.toggle_div2 to _296259_
clk_div4 to clk_div2  egress to egress                920     32.1       25.2       u_egress7.u_reset_local.reset_local to u_egress7.write_index[2]
clk_div2 to clk_core  ingress to ingress              1184    30.9       26.2       u_ingress3.voq.cycle_q[2] to u_ingress3.memory.ram.memory/clk
clk_div4 to clk_core  ingress to ingress              2240    29.2       21.6       u_ingress7.link.word_empty[2] to u_ingress7.memory.staged_empty[2]
clk_div4 to clk_div2  ingress to other                1000    28.4       25.4       u_ingress7.u_reset_voq.reset_local to _296241_
clk_div2 to clk_core  egress to egress                880     26.3       14.0       u_egress2.u_phase_local.toggle_div2 to u_egress2.word_empty[0]
clk_core to clk_div2  table to control                79      26.2       23.0       u_table.done[8] to u_control.s_axi_rvalid
clk_div2 to clk_core  control to table                42      25.5       24.6       u_control.table_address[5] to u_table.control_address[5]
clk_div4 to clk_div2  idle to idle                    16      25.3       15.4       u_idle0.enable_div4 to u_idle0.enable_div2
clk_core to clk_div4  table to idle                   40      23.7       16.2       u_table.lookup_done[0] to u_idle0.settle[2]
clk_div4 to clk_div2  reset_arbiter to arbiter        839     23.3       14.5       u_reset_arbiter.reset_local to u_arbiter.ingress_down[62]
clk_core to clk_div4  ingress to ingress              48      23.2       19.8       u_ingress4.u_reset_link.carry_second to u_ingress4.u_reset_link.reset_local
clk_core to clk_div2  table to ingress                256     22.3       19.1       u_table.lookup_entry[199] to u_ingress6.voq.entry_bitmap_q[7]
clk_div4 to clk_div2  control to control              2750    19.8       18.2       u_control.g_reset[0].u_reset_local.reset_local to u_control.s_axi_rvalid
clk_div2 to clk_core  crossbar to crossbar            952     16.8       24.0       u_crossbar.g_input[6].u_phase_local.toggle_div2 to u_crossbar.g_input[6].beat_q[26]
clk_div4 to clk_core  reset_table to table            48      15.5       17.7       u_reset_table.reset_local to u_table.in_flight[0]
clk_div4 to clk_core  crossbar to crossbar            152     15.3       12.8       u_crossbar.g_output[2].u_reset_local.reset_local to u_crossbar.g_output[2].valid_q
clk_div4 to clk_core  egress to egress                48      14.3       14.4       u_egress0.u_reset_local.reset_local to u_egress0.u_phase_local.phase_before[0]
clk_div4 to clk_core  reset_clkgen to clkgen          1       14.2       5.0        u_reset_clkgen.reset_local to u_clkgen.align_mismatch
clk_div2 to clk_div4  arbiter to idle                 40      14.2       23.1       u_arbiter.output_down[7] to u_idle7.settle[1]
clk_core to clk_div4  reset_clkgen to reset_clkgen    1       13.6       4.4        u_reset_clkgen.carry_second to u_reset_clkgen.reset_local
clk_core to clk_div4  control to control              4       12.8       9.0        u_control.g_reset[1].u_reset_local.carry_second to u_control.g_reset[1].u_reset_local.reset_local
clk_div2 to clk_div4  control to ingress              128     12.3       11.9       u_control.stall_timeout[10] to u_ingress1.stall_timeout_q[10]
clk_div4 to clk_div2  crossbar to crossbar            16      11.9       8.7        u_crossbar.g_input[1].u_reset_local.reset_local to u_crossbar.g_input[1].u_phase_local.toggle_div2
clk_core to clk_div4  egress to egress                8       11.1       14.0       u_egress0.u_reset_local.carry_second to u_egress0.u_reset_local.reset_local
clk_core to clk_div4  crossbar to crossbar            16      10.3       8.8        u_crossbar.g_input[3].u_reset_local.carry_second to u_crossbar.g_input[3].u_reset_local.reset_local
clk_core to clk_div4  idle to idle                    8       9.4        6.9        u_idle6.u_reset_local.carry_second to u_idle6.u_reset_local.reset_local
clk_core to clk_div2  clkgen to control               1       4.7        3.1        u_clkgen.align_mismatch to u_control.s_axi_rdata[0]
clk_core to clk_div4  reset_table to reset_table      1       3.0        6.7        u_reset_table.carry_second to u_reset_table.reset_local
clk_div2 to clk_core  control to clkgen               1       2.8        5.2        u_control.align_clear to u_clkgen.align_mismatch
clk_core to clk_div4  reset_arbiter to reset_arbiter  1       1.7        3.1        u_reset_arbiter.carry_second to u_reset_arbiter.reset_local
====================  ==============================  ======  =========  =========  ===================================================================================================

The classes the hand-off names are found as follows:

- Ingress up to ``clk_core``: the ``clk_div4`` link logic and the ``clk_div2`` queue manager feed the
  queue memory port on ``clk_core`` inside each ingress (ingress to ingress, 29.2 and 30.9 ps at the
  slow corner), and the lookup requests reach the stream table (ingress to table, 34.8 ps). The
  worst of the second, ``u_ingress3.voq.cycle_q[2]`` to the queue RAM's clock pin, ends at a RAM
  clock pin; the trim stage fed the leaf of ``u_ingress5``'s RAM one buffer higher, which took
  that RAM off the latest ``clk_core`` arrival of the block.
- The arbiter's selects into the crossbar: the crossbar takes each select on ``clk_div2`` beside its
  output and loads it on ``clk_core`` there (specification 3.7), so the crossing lies inside the
  crossbar (crossbar to crossbar, 16.8 ps). No register pair runs from the arbiter to ``clk_core``.
- Egress down through ``clk_div2`` to ``clk_div4``: the beat packer on ``clk_core`` writes the
  ``clk_div2`` buffer words (egress to egress, 40.6 ps, the worst class of the block), and those
  feed the ``clk_div4`` output and credit logic (36.1 ps).
- Control: the register block on ``clk_div2`` against the stream table on ``clk_core`` (25.5 and
  26.2 ps) and the ingress settings on ``clk_div4`` (12.3 ps).

3. Not covered
==============

Clock-gate enables, ports and scan data inputs are counted by the script but not judged (316 and
342 endpoints at the two crossings with ``clk_core``). The figures are those of the project's own
clock script; the sign-off run on the same database judges the crossings by its own check, and its
verdict is in the sign-off record.
