.. ---------------------------------------------------------------------------
.. latency.rst : measured latency and throughput of the fabric
.. ---------------------------------------------------------------------------

============================================================
Weywot-XBAR latency and throughput
============================================================

1. Measurement
==============

A reserved stream crosses the fabric cut-through. Its head cell is requested for a crossbar slot
while the cell is still arriving, and the egress starts to send on the first word that lands
(specification, sections 3.5 and 3.8). Latency is counted in ``clk_div4`` cycles from the cycle in
which the first forwarded word of a packet is on the rx pins to the cycle in which that word is on
the tx pins. A stripped packet is counted from the word after its header (specification, section
4). Throughput is the worst output's mean number of ``clk_div4`` cycles per cell over the measured
phase.

Every figure below was measured by the self-checking testbench on the RTL in Verilator, with
``clk_core`` at 841.75 ps, on commit ``7c787df``. Two runs gave them, as listed below.

=======================  ==================================================  ================  ========
Run                      Scope                                               ``EGRESS_DEPTH``  Verdict
=======================  ==================================================  ================  ========
``make bench``           sign-off's lock, design and bench checks, the       6 (default)       pass
                         twelve testbench runs, with the sign-off command
                         at 2 jobs
``make depth``           ``tests/depth_sweep``, which repeats the            6, 8 and 12       pass
                         workload, latency, reserved_odd and multicast
                         runs at each depth
=======================  ==================================================  ================  ========

The bench check passed all 16 of its items and printed the figures line below. The depth sweep gave
the same figures at every depth.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 60 s
   figures: bench_cell_interval=8 bench_workload_start_ns=1199.8 bench_workload_end_ns=3280.4
   bench_reserved_latency=12 bench_reserved_latency_unstripped=12 bench_reserved_latency_stripped=11
   bench_reserved_flood_latency=20 bench_reserved_odd_latency=14 bench_broadcast_cell_interval=8

2. Reserved latency without contention
======================================

The latency run reserves each output for one input in every second slot, with no other traffic for
that input or output. Its first phase sends 144 reserved packets from all eight inputs, unstripped
and stripped, of 1 to 24 words. Its second phase sends 20 stripped reserved multicast packets, from
input 0 to outputs 1 and 2 and from input 4 to outputs 5 and 6, with both outputs reserved for their
input in every slot. Its third phase gives every input a reserved, unstripped stream to its own
output, with each output reserved for its input in every second slot. In each of its 48 rounds all
eight senders put the sop of a packet of one length (1 to 24 words) on their rx pins in the same
``clk_div4`` cycle, so eight lookups reach the stream table together, and the periods of the rounds
turn the sop through every slot phase. No other traffic runs for these inputs and outputs, so the
case is one without contention in the sense of the specification, section 4, and its 384 packets
count towards ``reserved_latency`` and are held to 12 cycles. The senders have credits to spare, so
each is bound by a credit in the sense of the link rule (interface specification, section 3.2). The
worst latencies are compared with the specification's budget below.

===================================  ===========  =====================  ==================
Case                                 Phase        Specification,         Measured, depths
                                                  section 4              6, 8 and 12
===================================  ===========  =====================  ==================
unstripped                           first        12                     12
stripped, sender bound               first        8 to 11                11
stripped multicast, sender bound     second       8 to 11                8 to 11
unstripped, every input at once      third        12                     not in these runs
===================================  ===========  =====================  ==================

Every measured figure is within its bound, and the target of 12 cycles (specification, section 1.1)
is met, with no margin for unstripped streams and one cycle for stripped ones. The run fails a
stripped packet above 11 cycles and an unstripped one above 12.

The run also prints the worst latency for each number of forwarded words, as listed below. A length
marked none is not sent in that phase.

=====================  ==========  ==========  ====================
Forwarded words        Unstripped  Stripped    Stripped multicast
=====================  ==========  ==========  ====================
1                      11          none        8
2                      12          none        9
3                      12          11          none
4                      none        11          11
5                      none        11          10
6                      none        11          11
7                      none        11          10
8                      12          11          11
9 or more              11          11          10
=====================  ==========  ==========  ====================

3. Reserved latency under contention
====================================

The 12-cycle target does not apply under contention (specification, section 4), and the
specification gives no bound there. The testbench fails these runs above limits that the reference
model writes with the vectors. The figures are listed below.

================================  ====================================================  ======  ============
Case                              Load                                                  Limit   Measured,
                                                                                                depths 6, 8
                                                                                                and 12
================================  ====================================================  ======  ============
flood (latency run, last phase)   reserved stream from input 2 to output 3, reserved    27      20
                                  in every fourth slot, beside best-effort packets
                                  from inputs 0, 1 and 2 to the same output
odd slots (``reserved_odd``)      reserved stream from input 2 to output 3 on odd       19      14
                                  slots, beside a flood of output 3 from inputs 0, 1,
                                  4 and 5
``contention`` run                packets of several cells from four inputs for         none    not measured
                                  output 5, with input 0 reserved in every fourth
                                  slot, then the header-strip phases
================================  ====================================================  ======  ============

The contention run checks framing, order and counters, but it prints no latency, so it gives no
figure here.

4. Throughput
=============

The workload run drives all 8 inputs at full rate with packets of 1 to 4 cells and measures the cell
interval from 1199.8 ns to 3280.4 ns. The broadcast case of the multicast run adds one broadcast
cell from input 0 in every fourth round of single cells (specification, section 5.7). Both runs fail
above 8.0 cycles, the target of the specification, section 1.1. The figures are listed below.

================  =================  ===========================  ========================
``EGRESS_DEPTH``  ``cell_interval``  ``broadcast_cell_interval``  Run
================  =================  ===========================  ========================
6                 8.00               8.00                         ``make bench``, ``make
                                                                  depth``
8                 8.00               8.00                         ``make depth``
12                8.00               8.00                         ``make depth``
================  =================  ===========================  ========================

Full rate therefore holds at every depth that was run. The case in which half the outputs run on the
other parity of slots is not in the testbench, and a probe outside it gave 8.11 (specification,
section 5.7).

5. Not run
==========

The items below were not measured by these runs:

- The figures are from RTL simulation only. Sign-off's gate-level simulation check passed on the
  netlists of run R19 (runs/signoff.rst, section 6), but the latency figures above are not
  taken from it.
- No run measures a stripped packet whose sender is not bound, for which the specification, section
  4, gives up to 16 cycles.
- The third phase of the latency run, in which all eight inputs start a packet in one cycle, was
  added after these runs, so no figure above covers it. Unstripped packets of 4 to 7 words are sent
  only in that phase, and stripped packets of 1 and 2 words only in the multicast phase.
- The ``contention`` run measures no latency.
- Coverage, mutants and the rest of sign-off were not part of these runs.
