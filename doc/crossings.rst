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
figures on run R20 (the routing runs record, section 25): the RTL of commit ``ab141d9`` through the
flow of commit ``d49b830`` to its detailed route and the ECO and trim stages of commit ``317c2a3``,
detail-routed, repaired and routed again incrementally, extracted by OpenRCX with the kit's rules,
at the slow and the fast corner. The clock script ran as part of ``make signoff`` on that database,
whose full sign-off run ended with ``SIGNOFF PASS``.

The worst pairs are 40.6 ps at the slow corner and 32.6 ps at the fast corner, both within the
limit, and the skew inside each clock is 32.6 to 46.6 ps at the slow corner and 29.9 to 45.2 ps at
the fast corner. The same run meets the insertion limits: ``clk_core`` reaches its latest register
at 349.9 ps against 350, ``clk_div2`` at 363.2 and ``clk_div4`` at 355.2 ps against 420.

2. Classes
==========

The classes below group the pairs by launch and capture clock and by the units of the two
registers, taken from their instance names. The differences are the largest of each class, and the
pair named is the one that gives it at the slow corner. The table is written by
flow/crossing_table.py from the two reports of the clock script's run on R20.

====================  ==============================  ======  =========  =========  ===================================================================================================
Clocks                Units                           Pairs   Slow (ps)  Fast (ps)  Worst pair at the slow corner
====================  ==============================  ======  =========  =========  ===================================================================================================
clk_core to clk_div2  egress to egress                17152   40.6       24.4       u_egress7.word_sop to u_egress7.write_index[2]
clk_div4 to clk_div2  ingress to ingress              181886  39.7       32.6       u_ingress0.u_reset_link.reset_local to u_ingress0.oldest_reserved[1]
clk_div2 to clk_div4  egress to egress                7040    36.4       25.5       u_egress7.write_index[2] to u_egress7.cell_words[1]
clk_div2 to clk_div4  egress to idle                  680     35.3       22.5       u_egress7.write_index[2] to u_idle7.settle[1]
clk_div2 to clk_core  ingress to table                72      35.2       22.9       u_ingress7.voq.lookup_stream[0] to u_table.stream[1][24]
clk_div2 to clk_div4  ingress to ingress              856     33.5       26.7       u_ingress7.voq.free_count[3] to u_ingress7.link.rx_credit
clk_div4 to clk_div2  egress to egress                920     32.5       25.5       u_egress7.u_reset_local.reset_local to u_egress7.write_index[2]
clk_div2 to clk_div4  ingress to idle                 1320    32.4       21.9       u_ingress7.voq.event_rx_link_error to u_idle7.settle[1]
clk_div2 to clk_core  ingress to other                240     30.6       15.0       u_ingress6.u_phase_local.toggle_div2 to _296259_
clk_div2 to clk_core  ingress to ingress              1184    30.1       24.9       u_ingress3.voq.cycle_q[2] to u_ingress3.memory.ram.memory/clk
clk_div4 to clk_core  ingress to ingress              2240    29.2       22.0       u_ingress7.link.word_empty[2] to u_ingress7.memory.staged_empty[2]
clk_div4 to clk_div2  ingress to other                1000    28.9       28.5       u_ingress7.link.stall_due_q to _296241_
clk_core to clk_div2  table to control                79      25.6       22.3       u_table.done[8] to u_control.s_axi_rvalid
clk_div2 to clk_core  egress to egress                880     25.0       13.5       u_egress2.u_phase_local.toggle_div2 to u_egress2.word_empty[0]
clk_div2 to clk_core  control to table                42      24.7       24.4       u_control.table_address[5] to u_table.control_address[5]
clk_div4 to clk_div2  idle to idle                    16      24.5       14.8       u_idle0.enable_div4 to u_idle0.enable_div2
clk_core to clk_div2  table to ingress                256     23.5       22.2       u_table.lookup_done[7] to u_ingress7.voq.lookup_stream[4]
clk_core to clk_div4  table to idle                   40      23.1       15.3       u_table.lookup_done[0] to u_idle0.settle[2]
clk_core to clk_div4  ingress to ingress              48      23.0       19.7       u_ingress4.u_reset_link.carry_second to u_ingress4.u_reset_link.reset_local
clk_div4 to clk_div2  reset_arbiter to arbiter        839     21.6       14.4       u_reset_arbiter.reset_local to u_arbiter.ingress_down[62]
clk_div2 to clk_core  crossbar to crossbar            952     17.6       24.1       u_crossbar.g_input[6].u_phase_local.toggle_div2 to u_crossbar.g_input[6].beat_q[26]
clk_div4 to clk_core  crossbar to crossbar            152     15.1       14.2       u_crossbar.g_output[2].u_reset_local.reset_local to u_crossbar.g_output[2].valid_q
clk_div4 to clk_div2  control to control              2750    15.0       22.2       u_control.g_reset[3].u_reset_local.reset_local to u_control.g_port[5].g_kind[7].low_count[1]
clk_div2 to clk_div4  arbiter to idle                 40      14.9       22.9       u_arbiter.output_down[2] to u_idle2.settle[1]
clk_div4 to clk_core  reset_table to table            48      14.5       16.6       u_reset_table.reset_local to u_table.in_flight[0]
clk_div4 to clk_core  egress to egress                48      14.3       14.4       u_egress0.u_reset_local.reset_local to u_egress0.u_phase_local.phase_before[0]
clk_div4 to clk_core  reset_clkgen to clkgen          1       14.3       5.1        u_reset_clkgen.reset_local to u_clkgen.align_mismatch
clk_core to clk_div4  reset_clkgen to reset_clkgen    1       13.7       4.5        u_reset_clkgen.carry_second to u_reset_clkgen.reset_local
clk_div4 to clk_div2  crossbar to crossbar            16      13.1       9.4        u_crossbar.g_input[1].u_reset_local.reset_local to u_crossbar.g_input[1].u_phase_local.toggle_div2
clk_core to clk_div4  control to control              4       12.7       13.0       u_control.g_reset[1].u_reset_local.carry_second to u_control.g_reset[1].u_reset_local.reset_local
clk_div2 to clk_div4  control to ingress              128     12.3       11.9       u_control.stall_timeout[10] to u_ingress1.stall_timeout_q[10]
clk_core to clk_div4  egress to egress                8       11.1       14.2       u_egress0.u_reset_local.carry_second to u_egress0.u_reset_local.reset_local
clk_core to clk_div4  crossbar to crossbar            16      10.2       8.5        u_crossbar.g_input[3].u_reset_local.carry_second to u_crossbar.g_input[3].u_reset_local.reset_local
clk_core to clk_div4  idle to idle                    8       9.1        6.8        u_idle6.u_reset_local.carry_second to u_idle6.u_reset_local.reset_local
clk_core to clk_div2  clkgen to control               1       4.8        3.0        u_clkgen.align_mismatch to u_control.s_axi_rdata[0]
clk_core to clk_div4  reset_table to reset_table      1       2.9        6.6        u_reset_table.carry_second to u_reset_table.reset_local
clk_div2 to clk_core  control to clkgen               1       2.8        5.1        u_control.align_clear to u_clkgen.align_mismatch
clk_core to clk_div4  reset_arbiter to reset_arbiter  1       1.4        2.9        u_reset_arbiter.carry_second to u_reset_arbiter.reset_local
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
