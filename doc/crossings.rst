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
figures on run R21 (the routing runs record, section 26): the RTL of commit ``ebed1b8`` through the
flow of commit ``9634014`` from an empty build to its detailed route and the ECO and trim stages,
detail-routed, repaired and routed again incrementally, extracted by OpenRCX with the kit's rules,
at the slow and the fast corner. The clock script ran as part of ``make signoff`` on that database.

The worst pairs are 41.3 ps at the slow corner and 42.2 ps at the fast corner, both within the
limit, and the skew inside each clock is 43.4 to 53.9 ps at the slow corner and 39.9 to 51.3 ps at
the fast corner. The same run meets the insertion limits: ``clk_core`` reaches its latest register
at 345.8 ps against 350, ``clk_div2`` at 366.2 and ``clk_div4`` at 367.6 ps against 420.

2. Classes
==========

The classes below group the pairs by launch and capture clock and by the units of the two
registers, taken from their instance names. The differences are the largest of each class, and the
pair named is the one that gives it at the slow corner. The table is written by
flow/crossing_table.py from the two reports of the clock script's run on R21.

====================  ==============================  ======  =========  =========  ====================================================================================================
Clocks                Units                           Pairs   Slow (ps)  Fast (ps)  Worst pair at the slow corner
====================  ==============================  ======  =========  =========  ====================================================================================================
clk_div4 to clk_core  ingress to ingress              2240    41.3       28.9       u_ingress4.link.word_eop to u_ingress4.memory.staged_eop
clk_core to clk_div4  egress to egress                2888    40.4       26.9       u_egress4.word_valid to u_egress4.tx_sop
clk_div4 to clk_div2  ingress to ingress              181000  38.7       36.1       u_ingress1.link.stall_due_q to u_ingress1.voq.head_tag_q[16][5]
clk_div2 to clk_div4  arbiter to egress               776     38.2       42.2       u_arbiter.egress_close[4] to u_egress4.tx_sop
clk_core to clk_div4  ingress to ingress              48      35.4       24.0       u_ingress4.memory.core_ready to u_ingress4.link.rx_up
clk_div2 to clk_core  ingress to ingress              1184    33.4       25.2       u_ingress4.voq.slot_next[4] to u_ingress4.memory.read_eop_q
clk_core to clk_div2  table to control                79      33.3       25.2       u_table.table_read_data[3] to u_control.s_axi_rdata[3]
clk_div2 to clk_core  control to table                42      32.7       24.5       u_control.table_address[6] to u_table.control_address[6]
clk_div4 to clk_div2  ingress to other                985     32.1       28.7       u_ingress5.link.stall_due_q to _296008_
clk_div2 to clk_core  ingress to table                72      31.8       30.9       u_ingress4.voq.lookup_stream[6] to u_table.stream[1][6]
clk_core to clk_div2  table to ingress                256     31.7       32.3       u_table.lookup_done[0] to u_ingress0.voq.lookup_state_q[1]
clk_div2 to clk_core  crossbar to crossbar            952     31.7       25.7       u_crossbar.g_input[0].u_phase_local.toggle_div2 to u_crossbar.g_input[0].beat_q[21]
clk_div2 to clk_core  ingress to other                240     31.6       18.8       u_ingress4.voq.slot_next[1] to _296057_
clk_div4 to clk_div2  egress to egress                920     31.2       22.6       u_egress2.up to u_egress2.quarantine[3]
clk_div2 to clk_div4  egress to idle                  680     31.1       22.5       u_egress2.quarantine[3] to u_idle2.settle[1]
clk_div2 to clk_div4  egress to egress                14912   30.9       25.2       u_egress4.g_entry[8].stored[68] to u_egress4.tx_sop
clk_div4 to clk_core  crossbar to crossbar            152     26.8       18.8       u_crossbar.g_output[1].u_reset_local.reset_local to u_crossbar.g_output[1].slot_quarter[0]
clk_div2 to clk_div4  ingress to idle                 1320    25.7       24.0       u_ingress7.voq.free_count[5] to u_idle7.settle[1]
clk_div2 to clk_div4  ingress to ingress              856     25.7       25.7       u_ingress0.voq.drop_request to u_ingress0.link.fill_cell[4]
clk_div4 to clk_div2  control to control              2750    24.5       21.3       u_control.g_reset[0].u_reset_local.reset_local to u_control.cap_best_effort[27]
clk_core to clk_div2  egress to egress                17152   23.4       15.9       u_egress4.word_valid to u_egress4.refunded[2]
clk_div4 to clk_div2  reset_arbiter to arbiter        1000    21.4       30.2       u_reset_arbiter.reset_local to u_arbiter.starve_count[47]
clk_core to clk_div4  table to idle                   40      20.9       23.3       u_table.lookup_done[5] to u_idle5.enable_div4
clk_core to clk_div2  clkgen to control               1       19.4       16.7       u_clkgen.align_mismatch to u_control.s_axi_rdata[0]
clk_core to clk_div4  crossbar to crossbar            16      18.8       16.3       u_crossbar.g_input[7].u_reset_local.carry_second to u_crossbar.g_input[7].u_reset_local.reset_local
clk_div2 to clk_core  egress to egress                880     18.2       14.4       u_egress7.u_phase_local.toggle_div2 to u_egress7.low_data[7]
clk_core to clk_div4  idle to idle                    8       17.1       11.7       u_idle6.u_reset_local.carry_second to u_idle6.u_reset_local.reset_local
clk_div4 to clk_core  egress to egress                48      16.3       12.1       u_egress7.u_reset_local.reset_local to u_egress7.low_valid
clk_div2 to clk_div4  control to ingress              128     15.9       14.2       u_control.stall_timeout[13] to u_ingress1.stall_timeout_q[13]
clk_core to clk_div4  reset_arbiter to reset_arbiter  1       15.7       10.5       u_reset_arbiter.carry_second to u_reset_arbiter.reset_local
clk_div4 to clk_div2  crossbar to crossbar            16      14.7       12.9       u_crossbar.g_output[1].u_reset_local.reset_local to u_crossbar.g_output[1].u_phase_local.toggle_div2
clk_core to clk_div4  control to control              4       14.6       6.0        u_control.g_reset[2].u_reset_local.carry_second to u_control.g_reset[2].u_reset_local.reset_local
clk_core to clk_div4  reset_clkgen to reset_clkgen    1       13.8       8.2        u_reset_clkgen.carry_second to u_reset_clkgen.reset_local
clk_div4 to clk_core  reset_table to table            47      13.6       9.3        u_reset_table.reset_local to u_table.lookup_done[0]
clk_div2 to clk_div4  arbiter to idle                 40      10.8       21.1       u_arbiter.output_down[2] to u_idle2.settle[1]
clk_div4 to clk_div2  idle to idle                    16      10.1       10.2       u_idle6.u_reset_local.reset_local to u_idle6.enable_div2
clk_div2 to clk_core  control to clkgen               1       6.9        3.3        u_control.align_clear to u_clkgen.align_mismatch
clk_core to clk_div4  reset_table to reset_table      1       2.4        4.5        u_reset_table.carry_second to u_reset_table.reset_local
clk_div4 to clk_core  reset_clkgen to clkgen          1       0.5        0.7        u_reset_clkgen.reset_local to u_clkgen.align_mismatch
====================  ==============================  ======  =========  =========  ====================================================================================================

The classes the hand-off names are found as follows:

- Ingress up to ``clk_core``: the ``clk_div4`` link logic and the ``clk_div2`` queue manager feed the
  queue memory port on ``clk_core`` inside each ingress (ingress to ingress, 41.3 and 33.4 ps at the
  slow corner, the first the worst class of the block), and the lookup requests reach the stream
  table (ingress to table, 31.8 ps).
- The arbiter's selects into the crossbar: the crossbar takes each select on ``clk_div2`` beside its
  output and loads it on ``clk_core`` there (specification 3.7), so the crossing lies inside the
  crossbar (crossbar to crossbar, 31.7 ps). No register pair runs from the arbiter to ``clk_core``.
- Egress down through ``clk_div2`` to ``clk_div4``: the beat packer on ``clk_core`` writes the
  ``clk_div2`` buffer words (egress to egress, 23.4 ps), those feed the ``clk_div4`` output and
  credit logic (30.9 ps), and the transmit register takes word 0 straight from ``clk_core`` (egress
  to egress, 40.4 ps). The arbiter's closes reach the transmit side on ``clk_div4`` (arbiter to
  egress, 38.2 ps, and 42.2 ps at the fast corner, the worst pair there).
- Control: the register block on ``clk_div2`` against the stream table on ``clk_core`` (32.7 and
  33.3 ps) and the ingress settings on ``clk_div4`` (15.9 ps).

3. Not covered
==============

Clock-gate enables, ports and scan data inputs are counted by the script but not judged (315 and
340 endpoints at the two crossings with ``clk_core``). The figures are those of the project's own
clock script; the sign-off run on the same database judges the crossings by its own check, and its
verdict is in the sign-off record.
