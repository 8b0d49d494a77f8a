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
``clk_core`` at 841.75 ps, on the RTL and testbench of commit ``ebed1b8``. The runs that gave them
are listed below.

=============================  =============================================  ================  ========
Run                            Scope                                          ``EGRESS_DEPTH``  Verdict
=============================  =============================================  ================  ========
``signoff run`` with           sign-off's design and bench checks, the        6 (default)       pass
``--only design,bench -j 2``   twelve testbench runs
``make depth``                 ``tests/depth_sweep``, which repeats the       6, 8 and 12       pass
                               workload, latency, reserved_odd and
                               multicast runs at each depth
probe                          a copy of the testbench, outside the           6                 pass
                               repository, that also records the slot
                               quarter of each measured packet's first
                               forwarded word, on the latency run
=============================  =============================================  ================  ========

The design check passed all 14 of its items and the bench check all 16, and the bench check printed
the figures line below. The twelve runs took 15.7 s of simulation together. The depth sweep gave
the same figures at every depth, and the latency run gave the same result in every phase at depths
6, 8 and 12.

.. code-block:: text

   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        16 of 16 items passed, 79 s
   figures: bench_cell_interval=8 bench_workload_start_ns=1199.8 bench_workload_end_ns=3277.1
   bench_reserved_latency=12 bench_reserved_latency_unstripped=12 bench_reserved_latency_stripped=10
   bench_reserved_flood_latency=19 bench_reserved_odd_latency=13 bench_broadcast_cell_interval=8

2. Reserved latency without contention
======================================

2.1 Phases
----------

The latency run measures reserved streams in three phases. In each of them no other traffic runs
for the inputs and outputs of the streams, so every case is one without contention in the sense of
the specification, section 4. The senders have credits to spare, so each is bound by a credit in
the sense of the link rule (interface specification, section 3.2).

The first phase sends 144 reserved packets, 18 from each input i to output i + 3 (mod 8), which is
reserved for it in every second slot. Each input sends one packet at a time, 8 unstripped and 10
stripped, of 1 to 24 forwarded words. The second phase sends 20 stripped reserved multicast packets
of 1 to 25 forwarded words, from input 0 to outputs 1 and 2 and from input 4 to outputs 5 and 6,
with both outputs reserved for their input in every slot.

In the third phase every input starts a reserved unstripped packet to its own output in one
``clk_div4`` cycle, in every slot quarter. Each output is reserved for its input in every second
slot. In each of 48 rounds all eight senders put the sop of a packet of one length on their rx pins
in the same cycle, so eight lookups reach the stream table together. The lengths are 1 to 12, 16,
17, 20 and 24 words, and the periods of the rounds place the sop in every slot quarter. The probe
counted 14 rounds in quarter 0, 11 in quarter 1, 10 in quarter 2 and 13 in quarter 3.

All 548 packets of the three phases count towards ``reserved_latency``. The run fails a stripped
packet above 11 cycles and an unstripped one above 12.

2.2 Results
-----------

The measured latencies are compared with the budget of the specification, section 4, in the table
below.

=================================  ======  =======  ==================  ==========
Case                               Phase   Packets  Specification,      Measured
                                                    section 4
=================================  ======  =======  ==================  ==========
unstripped                         first   64       8 to 12             8 to 11
stripped, sender bound             first   80       7 to 11             7 to 10
stripped multicast, sender bound   second  20       7 to 11             7 to 10
unstripped, every input at once    third   384      8 to 12             8 to 12
=================================  ======  =======  ==================  ==========

Every measured figure is within its budget, and the target of 12 cycles (specification, section
1.1) is met. Unstripped packets reach it with no margin in the third phase, and stripped packets
stay two cycles inside it.

The latency depends on the slot quarter of the cycle in which the first forwarded word is on the rx
pins. The probe gave the latencies by quarter listed below. Within a phase and class, every packet
of one quarter took the same number of cycles, apart from quarter 2 of the third phase.

=======  ==========  =================  ==================  ===================================
Quarter  Unstripped  Stripped, first    Unstripped, third   Unstripped, specification,
         first       and second phases  phase               section 4
=======  ==========  =================  ==================  ===================================
0        10          10                 10                  10
1        9           9                  9                   9
2        8           8                  8 and 12            8, or 12 when the lookup waits 4
                                                            cycles or more
3        11          7                  11                  11
=======  ==========  =================  ==================  ===================================

In each quarter-2 round of the third phase, inputs 0, 5, 6 and 7 took 8 cycles and inputs 1 to 4
took 12. Four lookups therefore returned in time for the slot that starts in cycle 6, and the other
four used the slot in cycle 10, as the specification derives in section 4. In the other quarters all
eight inputs took the latency of a lookup served at once. The header of a stripped packet is on the
pins one cycle before its first forwarded word, so a stripped packet whose first forwarded word is
in quarter q takes one cycle less than an unstripped packet of quarter q - 1.

The run also prints the worst latency for each number of forwarded words, as listed below. A length
marked none is not sent in that phase. The spread within a column follows the slot quarters that
the packets of each length met.

===============  ==========  ==========  ==================  ==================
Forwarded words  Unstripped  Stripped    Stripped multicast  Unstripped, every
                 (first)     (first)     (second)            input at once
                                                             (third)
===============  ==========  ==========  ==================  ==================
1                10          none        7                   10
2                11          none        8                   12
3                11          10          none                10
4                none        10          10                  11
5                none        10          9                   10
6                none        10          10                  11
7                none        10          9                   12
8                11          10          10                  11
9 or more        10          10          9                   12
===============  ==========  ==========  ==================  ==================

3. Reserved latency under contention
====================================

The 12-cycle target does not apply under contention (specification, section 4), and the
specification gives no bound there. The testbench fails these runs above limits that the reference
model writes with the vectors. The figures are listed below, and each was the same at depths 6, 8
and 12.

================================  ====================================================  ======  ============
Case                              Load                                                  Limit   Measured
================================  ====================================================  ======  ============
flood (latency run, last phase)   reserved stream from input 2 to output 3, reserved    27      19
                                  in every fourth slot, beside best-effort packets
                                  from inputs 0, 1 and 2 to the same output
odd slots (``reserved_odd``,      reserved stream from input 2 to output 3 on odd       19      13
first phase)                      slots, beside a flood of output 3 from inputs 0, 1,
                                  4 and 5
``contention`` run                packets of several cells from four inputs for         none    not measured
                                  output 5, with input 0 reserved in every fourth
                                  slot, then the header-strip phases
================================  ====================================================  ======  ============

The contention run checks framing, order and counters, but it prints no latency, so it gives no
figure here.

The second phase of the ``reserved_odd`` run reserves output 3 for input 2 in every fourth slot.
Input 2 sends 160 packets of 8 words, one for each reservation, while inputs 0, 1 and 4 keep
best-effort packets of 1 to 4 cells waiting for the same output. The run fails if the worst latency
of the last quarter of the stream's packets exceeds that of the first quarter by more than one
slot (4 cycles). This figure depends on the depth, as listed below.

================  ==============  =============
``EGRESS_DEPTH``  First quarter   Last quarter
================  ==============  =============
6                 43              42
8                 47              49
12                53              49
================  ==============  =============

4. Throughput
=============

The workload run drives all 8 inputs at full rate with packets of 1 to 4 cells and measures the cell
interval from 1199.8 ns to 3277.1 ns. The broadcast case of the multicast run adds one broadcast
cell from input 0 in every fourth round of single cells (specification, section 5.7). Both runs fail
above 8.0 cycles, the target of the specification, section 1.1. The figures are listed below.

================  =================  ===========================  ==================================
``EGRESS_DEPTH``  ``cell_interval``  ``broadcast_cell_interval``  Run
================  =================  ===========================  ==================================
6                 8.00               8.00                         ``signoff run``, ``make depth``
8                 8.00               8.00                         ``make depth``
12                8.00               8.00                         ``make depth``
================  =================  ===========================  ==================================

Full rate therefore holds at every depth that was run. The case in which half the outputs run on
the other parity of slots is not in the testbench and was not measured on this RTL (specification,
section 5.7).

5. Not run
==========

The items below were not measured by these runs:

- The figures are from RTL simulation only. Gate-level simulation, coverage, mutants, the lock check
  and the rest of sign-off were not part of these runs.
- No run measures a stripped packet whose sender is not bound (specification, section 4).
- The third phase sends unstripped packets only. Stripped packets with eight lookups at once, and a
  control access among the lookups, are not in the testbench, and the probe that the specification
  lists for them (section 4) was not repeated on this RTL.
- Unstripped packets of 4 to 7 words are sent only in the third phase, and stripped packets of 1
  and 2 words only in the multicast phase.
- The ``contention`` run measures no latency.
- The probe records the latency of each packet and the quarter of its first word, not the cycle in
  which its cell is filed, so the filing cycles of the specification's quarter table (section 4)
  were not observed.
- The reference model makes a cell eligible a fixed number of cycles after its first word, with no
  wait for the stream table, and gives 11 cycles for the latency run. The testbench holds the run to
  the target of 12, not to the model's figure.
