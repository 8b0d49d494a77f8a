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
``clk_core`` at 841.75 ps, on the RTL and testbench of commit ``f91c3cf``. The runs that gave them
are listed below.

=============================  =============================================  ================  ========
Run                            Scope                                          ``EGRESS_DEPTH``  Verdict
=============================  =============================================  ================  ========
``signoff run`` with           sign-off's design and bench checks, the        6 (default)       pass
``--only design,bench -j 2``   twelve testbench runs
``make depth``                 ``tests/depth_sweep``, which repeats the       6, 8 and 12       pass
                               workload, latency, reserved_odd and
                               multicast runs at each depth
=============================  =============================================  ================  ========

The design check passed all 14 of its items and the bench check all 16, and the bench check printed
the figures line below. The depth sweep printed the same ``FIGURE`` lines at every depth, and the
latency run gave the same result in each of its first four phases at depths 6, 8 and 12. Every run
passed at every depth.

.. code-block:: text

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 59 s
           note: no run toggles the clock scan_clk
   figures: bench_cell_interval=8 bench_workload_start_ns=1199.8 bench_workload_end_ns=3277.1
   bench_reserved_latency=12 bench_reserved_latency_unstripped=12 bench_reserved_latency_stripped=10
   bench_reserved_flood_latency=19 bench_reserved_odd_latency=13 bench_broadcast_cell_interval=8

2. Reserved latency without contention
======================================

2.1 Phases
----------

The latency run measures reserved streams without contention in three phases. In each of them no
other traffic runs for the inputs and outputs of the streams, so every case is one without
contention in the sense of the specification, section 4. The senders have credits to spare, so each
is bound by a credit in the sense of the link rule (interface specification, section 3.2).

The first phase sends 144 reserved packets, 18 from each input i to output i + 3 (mod 8), which is
reserved for it in every second slot. Each input sends one packet at a time, 8 unstripped and 10
stripped, of 1 to 24 forwarded words. The second phase sends 20 stripped reserved multicast packets
of 1 to 25 forwarded words, from input 0 to outputs 1 and 2 and from input 4 to outputs 5 and 6,
with both outputs reserved for their input in every slot.

In the third phase every input starts a reserved unstripped packet to its own output in one
``clk_div4`` cycle, in every slot quarter. Each output is reserved for its input in every second
slot. In each of 48 rounds all eight senders put the sop of a packet of one length on their rx pins
in the same cycle, so eight lookups reach the stream table together. The lengths are 1 to 12, 16,
17, 20 and 24 words, and the periods of the rounds place the sop in every slot quarter.

All 548 packets of the three phases count towards ``reserved_latency``. The run fails a stripped
packet above 11 cycles and an unstripped one above 12.

2.2 Results
-----------

The run prints the worst latency of each phase and class, which is compared with the budget of the
specification, section 4, in the table below.

=================================  ======  =======  ==================  ==============
Case                               Phase   Packets  Specification,      Measured worst
                                                    section 4
=================================  ======  =======  ==================  ==============
unstripped                         first   64       8 to 12             11
stripped, sender bound             first   80       7 to 11             10
stripped multicast, sender bound   second  20       7 to 11             10
unstripped, every input at once    third   384      8 to 12             12
=================================  ======  =======  ==================  ==============

Every measured figure is within its budget, and the target of 12 cycles (specification, section
1.1) is met. Unstripped packets reach it with no margin in the third phase, and stripped packets
stay two cycles inside it.

The run also prints the worst latency for each number of forwarded words, as listed below. A length
marked none is not sent in that phase. The budget of a packet depends on the slot quarter of its
first forwarded word (specification, section 4), which the testbench does not print, so the
latency of each quarter and the best latency of each case were not measured.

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
flood (latency run)               reserved stream from input 2 to output 3, reserved    27      19
                                  in every fourth slot, beside best-effort packets
                                  from inputs 0, 1 and 2 to the same output
odd slots (``reserved_odd``,      reserved stream from input 2 to output 3 on odd       19      13
first phase)                      slots, beside a flood of output 3 from inputs 0, 1,
                                  4 and 5
``contention`` run, first         packets of several cells from four inputs for         none    not measured
phases                            output 5, with input 0 reserved in every fourth
                                  slot, then the header-strip phases
================================  ====================================================  ======  ============

The first phases of the contention run check framing, order and counters, but they print no
reserved latency, so they give no figure here. Its last phases are given at the end of this
section.

The second phase of the ``reserved_odd`` run reserves output 3 for input 2 in every fourth slot.
Input 2 sends 160 packets of 8 words, one for each reservation, while inputs 0, 1 and 4 keep
best-effort packets of 1 to 4 cells waiting for the same output. The run fails if the worst latency
of the last quarter of the stream's packets exceeds that of the first quarter by more than one
slot (4 cycles). The third phase runs the same load from input 6 to output 0 on stream 0xA8, with
inputs 1, 2 and 3 sending the best-effort packets. The figures at each depth are listed below, and
both streams gave the same figures.

================  ==============  =============
``EGRESS_DEPTH``  First quarter   Last quarter
================  ==============  =============
6                 45              40
8                 45              44
12                45              46
================  ==============  =============

The last phase of the latency run reserves output 3 for input 2 alone in every fourth slot. Input 2
sends 160 packets of 32 words on stream 0x78, one every 64 cycles and so one cell for each
reservation. From cycle 1200 on, inputs 0, 1 and 4 keep best-effort packets of 1 to 4 cells waiting
for output 3. The stream is held to the same trend limit, and each packet must have its last word
out within 87 cycles of its sop. The bound allows for five best-effort cells ahead of the head, the
12-cycle budget, one slot and the 31 words after the first. The figures are listed below.

================  ==============  =============  ================
``EGRESS_DEPTH``  First quarter   Last quarter   Sop to last word
================  ==============  =============  ================
6                 49              41             80
8                 49              40             81
12                53              49             84
================  ==============  =============  ================

The next phases of the ``reserved_odd`` run reserve one output for two inputs. In the first of them
output 2 is reserved for input 6 in slots 1 mod 8 and for input 5 in slots 5 mod 8. Input 6 sends
one 8-word packet for each reservation and input 5 two, beside best-effort packets of 1 to 4 cells
from three other inputs with open caps. The phase runs in two rounds whose best-effort loads start
525 slots apart, so that in one of them the output carries its cells in the reserved slots. Input 6
sends 32 packets on stream 0x80 in the first round and 32 on stream 0x82 in the second. In the phase
after it, output 3 is reserved for input 0 in slots 0 mod 8 and for input 2 in slots 4 mod 8. Input
0 sends 150 reserved packets of 4 cells back to back, and input 2 sends 40 packets of 8 words on
stream 0x91, one for each reservation. Every packet of streams 0x80 and 0x82 must have its last word
on the tx pins within 88 cycles of its sop, which allows for two best-effort packets of 4 cells and
two latencies of 12 cycles. These streams check no trend, because their latency repeats with the
pattern of the best-effort load, so the quarters of a 32-packet round would compare parts of one
period. Stream 0x91 is held to the trend limit above, and each of its packets to the same 88 cycles,
which allows for two of input 0's packets.

The next 32 phases reserve output 3 for input 0 in every fourth slot and for input 2 in slots 2 mod
8. Input 0 sends 20 packets that pause after their first link cell, of 24 words with a pause of 16
cycles or of 16 words with a pause of 24 cycles, and the start of its stream moves through 16
cycles from phase to phase. Input 2 sends 24 packets of 8 words on stream 0x99, one for each
reservation, and each must have its last word out within 104 cycles of its sop. The bound allows
for two of input 0's packets, each with its pause, and two latencies. These phases check no trend.

The last phases of the run reserve one output for a lower input in every fourth slot and for a
higher input in slots 2 mod 8, in three placements (output 3 for inputs 5 and 6, output 1 for
inputs 0 and 7, output 6 for inputs 2 and 4). The lower input sends 71 packets of 16 words that
pause 56 cycles after their first link cell, so each of them holds the output across entries of the
higher input. The higher input sends 176 packets of 8 words on stream 0x9B, 0x9D or 0x9F, one for
each reservation. Each of these packets must have its last word out within 168 cycles of its sop,
which allows for two of the lower input's packets with their pauses and two latencies, and its
sender must never wait for a credit.

The measured figures are listed below. A latency pair gives the worst latency of the first and of
the last quarter of the stream's packets. A sop-to-last-word figure is the worst packet of the
phase, or of all 32 phases for stream 0x99. No packet missed its bound at any depth.

===============================  ==================  ==========  ==========  ===========
Stream and figure                Limit               Depth 6     Depth 8     Depth 12
===============================  ==================  ==========  ==========  ===========
0x80 and 0x82, sop to last word  88                  54          54          78
0x91, first and last quarter     last at most        43 and 43   43 and 43   51 and 51
                                 first + 4
0x91, sop to last word           88                  50          50          58
0x99, sop to last word           104                 67          75          75
0x9B, sop to last word           168                 74          74          74
0x9D, sop to last word           168                 76          76          76
0x9F, sop to last word           168                 75          75          75
===============================  ==================  ==========  ==========  ===========

Each of the 32 phases of stream 0x99 sent 24 packets, and the worst of each phase lay between 35
and 67 cycles at depth 6 and between 39 and 75 at depths 8 and 12. The senders of streams 0x9B,
0x9D and 0x9F were never behind their plan at a sop.

The last phases of the contention run reserve output 3 for input 2 in every fourth slot and for
input 5 in slots 2 mod 8. Input 2 sends 24 packets of 16 words that pause 56 cycles after their
first link cell, and input 5 sends 60 packets of 8 words on stream 0xAD, one for each reservation,
with the 168-cycle bound and no credit wait, as in the phases above. After 2,000 idle cycles with
the calendar left on, so that the owed counts are kept, input 2 sends the load of the
``reserved_odd`` run's second phase on stream 0xA4, with inputs 0, 1 and 4 sending the best-effort
packets. That stream is held to the trend limit, and each of its packets to 88 cycles from sop to
last word, which allows for two best-effort packets of 4 cells and two latencies. The figures below
are from sign-off's bench check at depth 6. The sender of stream 0xAD was never behind its plan at a
sop.

===============================  ==================  ===========
Stream and figure                Limit               Depth 6
===============================  ==================  ===========
0xAD, sop to last word           168                 88
0xA4, first and last quarter     last at most        45 and 40
                                 first + 4
0xA4, sop to last word           88                  52
===============================  ==================  ===========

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

Full rate therefore holds at every depth that was run. The contention run also fails above 8.0
cycles per cell while output 3 is fed with single cells and its round-robin pointer stops at inputs
busy on other outputs, and its worst output took 8.00 cycles per cell at depth 6. The case in which
half the outputs run on the other parity of slots is not in the testbench and was not measured on
this RTL (specification, section 5.7).

5. Not run
==========

The items below were not measured by these runs:

- The figures are from RTL simulation only. Gate-level simulation, coverage, mutants, the lock check
  and the rest of sign-off were not part of these runs.
- No run measures a stripped packet whose sender is not bound (specification, section 4).
- The third phase sends unstripped packets only. Stripped packets with eight lookups at once, and a
  control access among the lookups, are not in the testbench, and the probe that the specification
  lists for them (section 4) was not run on this RTL.
- Unstripped packets of 4 to 7 words are sent only in the third phase, and stripped packets of 1
  and 2 words only in the multicast phase.
- The first phases of the ``contention`` run measure no reserved latency, and the depth sweep does
  not run the ``contention`` run, so its last phases were measured at depth 6 only.
- The testbench prints only the worst latency of each phase, class and length. The latency of each
  slot quarter, the best latency of each case and the filing cycles of the specification's quarter
  table (section 4) were not measured.
- The paused phases of the ``reserved_odd`` and ``contention`` runs print no latency for the higher
  stream (0x99, 0x9B, 0x9D, 0x9F and 0xAD), only the time from sop to last word. The packets of the
  pausing input in these phases, and of input 5 and of input 0 in the phases that share an output,
  are not measured.
- The reference model makes a cell eligible a fixed number of cycles after its first word, with no
  wait for the stream table, and gives 11 cycles for the latency run. The testbench holds the run to
  the target of 12, not to the model's figure.
