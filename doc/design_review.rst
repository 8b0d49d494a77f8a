.. ---------------------------------------------------------------------------
.. design_review.rst : review findings and the runs that cover them
.. ---------------------------------------------------------------------------

============================================================
Weywot-XBAR design review
============================================================

1. Method
=========

Before any design work, the first version of this specification (the plan) went to reviewers who had
taken no part in writing it and who read only the requirements and the plan. Each finding below is a
case that they worked through step by step and showed to fail. A second reading of the plan against
the requirements gave the cases DR-15 to DR-19, each of which was then tested on the design as
built. The clock gates of idle ports, the hold of the up levels and the packet bit of aborts were
later read in the same way, which gave DR-20 to DR-24, and so was the link rule that the fix of
DR-18 rests on, which gave DR-25 and DR-26. The request rule of stripped heads for bound senders was
read again in the same way, which gave DR-27 to DR-30, and the protocol models that keep one storage
cell per received link cell gave DR-41. The clock structure of one trunk with one gate above every
divided register replaced the plan's root gates and was read in the same way (DR-31 to DR-34), and
so was the change of the multicast token (DR-35 to DR-40) and the phase registers that each group
of clock gates holds since R15 (DR-42 to DR-49). A reading of the block against the interface and the requirements gave DR-50 to DR-57, and the
rules that mend them were read in the same way twice, which gave DR-58 to DR-66 and DR-67 to DR-70. The owed counts for each input and output that mend DR-70 were read in the same way twice, which gave DR-71 and DR-72 and, with the charge of continuation cells, DR-73 to DR-76. The charge of idle holds that mends DR-75 was read twice in the same way, which gave DR-77 to DR-80. Section numbers in the table refer to the
design specification.

A row is closed when its fix is part of the specification, and open when it still rests on a figure
that a run has to produce or leaves a target missed. The status column is updated as the covering
runs pass. Test names are the testbench runs (plusarg ``test=``), ``tests/depth_sweep`` repeats four
of them at ``EGRESS_DEPTH`` 6, 8 and 12, ``tests/late_abort`` repeats link_errors on a copy whose
arbiter sees the aborts of cycle 5 in cycle 6, and ``tests/four_state`` is the Icarus run after
reset.
CI is the ``signoff run --early`` and grid checks of every landing. Figures in the status column
are those of the testbench on the RTL and testbench of commit 85c6454. The run record ``runs/placement.rst`` gives the placed runs, ``runs/clock_tree.rst`` the clock tree runs and
``runs/routing.rst`` the global routing runs, and ``tests/check_clocks`` is the clock script.

2. Findings
===========

The findings are listed below with their fixes and covering runs.

+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| ID    | Severity | Failing case                           | Fix, or reason for none                | Covered by               | State  | Status      |
+=======+==========+========================================+========================================+==========================+========+=============+
| DR-01 | high     | Inputs 0 and 1 each have a three-cell  | Each output is held by one packet from | ``test=contention``,     | closed | pass        |
|       |          | packet for output 5. Round robin       | its first cell to its last, and every  | ``test=workload``        |        |             |
|       |          | alternates between them slot by slot,  | match stage respects that. A           |                          |        |             |
|       |          | and tx5 begins the second packet       | reservation that finds its output held |                          |        |             |
|       |          | before the first has ended.            | is deferred and served first once the  |                          |        |             |
|       |          | Reservations and multicast cells mix   | packet ends (3.6).                     |                          |        |             |
|       |          | packets in the same way.               |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-02 | high     | Readiness read from the egress         | Readiness is accounted when a grant is | ``test=workload``,       | closed | pass, 8.00  |
|       |          | buffer's own fill trails a landing     | made. Each grant charges 8 words and   | ``tests/depth_sweep``    |        |             |
|       |          | cell by one or two cycles. At depth 6  | one credit, words come back as they    |                          |        |             |
|       |          | the flag must turn away a cell of 8    | leave and credits as they arrive, and  |                          |        |             |
|       |          | words and take the next one 4 cycles   | the rule allows for the words that     |                          |        |             |
|       |          | later, which no fixed threshold can    | leave before the new cell lands (5.7). |                          |        |             |
|       |          | do, so the output falls to one cell in |                                        |                          |        |             |
|       |          | 12 cycles or overflows.                |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-03 | high     | Reserved video and best-effort         | Two queues per output, reserved and    | ``test=latency``,        | closed | pass, 19    |
|       |          | Ethernet from input 2 to output 3      | best effort (17 with the multicast     | ``test=reserved_odd``,   |        |             |
|       |          | share one queue. Reserved slots then   | queue), the calendar serving only the  | ``test=credits``         |        |             |
|       |          | carry Ethernet, the video misses its   | reserved ones, and a cap per queue     |                          |        |             |
|       |          | rate, the 32 cells fill up, and input  | with a reserved minimum (3.4).         |                          |        |             |
|       |          | 2 receives no more credits.            |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-04 | medium   | At depth 6 a cell in one slot rules    | The arbiter knows the next slot's      | ``test=reserved_odd``,   | closed | pass, 13    |
|       |          | out a cell in the next. A round-robin  | reservations. In the slot before a     | ``tests/depth_sweep``    |        |             |
|       |          | cell granted to output 3 in slot 0     | reservation, other inputs start no     |                          |        |             |
|       |          | leaves it unready for its reservation  | packet on the output while the         |                          |        |             |
|       |          | in slot 1, so every reservation on an  | reserved input waits with a new packet |                          |        |             |
|       |          | odd slot fails.                        | for it (3.6, 5.7). With the landing    |                          |        |             |
|       |          |                                        | buffer of DR-19, cells in two adjacent |                          |        |             |
|       |          |                                        | slots fit at every depth.              |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-05 | high     | Output 3 never receives a credit.      | A cap per queue, and an output left    | ``test=credits``,        | closed | pass        |
|       |          | Input 0's cells for it take all 32     | without credit for ``DOWN_TIMEOUT`` is | ``test=neighbour``       |        |             |
|       |          | cells, input 0 gets no more credits,   | declared down, leaves every multicast  |                          |        |             |
|       |          | and its traffic for the idle output 5  | set and has its queued cells dropped   |                          |        |             |
|       |          | halts as well. A multicast head for    | and counted (3.9).                     |                          |        |             |
|       |          | outputs 3 and 5 blocks the input       |                                        |                          |        |             |
|       |          | likewise.                              |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-06 | high     | When only ``div_align`` cleared the    | An agreeing pulse does nothing. A      | ``test=align``,          | closed | pass        |
|       |          | phase counter, a pulse in mid-count    | disagreeing one only holds back        | ``test=reset_core``,     |        |             |
|       |          | produced ``clk_div4`` periods of 842,  | divided edges, so periods can only     | ``tests/four_state``     |        |             |
|       |          | 1684 or 2525 ps, too short for the     | grow, and it sets a sticky bit. Since  |                          |        |             |
|       |          | one-cycle match and the port budgets.  | DR-16 the counter has no reset, and    |                          |        |             |
|       |          | Without any pulse the divided clocks   | the block leaves reset without a pulse |                          |        |             |
|       |          | stayed unknown and the block never     | (2.3).                                 |                          |        |             |
|       |          | left reset.                            |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-07 | high     | Slot 5 of the calendar reserves        | The reserved stage chooses one cell    | ``test=multicast``       | closed | pass        |
|       |          | outputs 0 and 1 for input 2, which has | per input, its multicast head if the   |                          |        |             |
|       |          | unicast cell A waiting for output 0    | whole set can go and else its oldest   |                          |        |             |
|       |          | and B for output 1. Both outputs are   | reserved unicast cell, and grants only |                          |        |             |
|       |          | granted to input 2, and A arrives at   | the outputs of that cell (3.6).        |                          |        |             |
|       |          | output 1, which is not one of its      |                                        |                          |        |             |
|       |          | destinations.                          |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-08 | high     | With data alone on the crossbar, a     | Every beat carries a 3-bit tag         | ``test=link_errors``,    | closed | pass        |
|       |          | cell sent cut-through whose eop falls  | (written, sop, eop, or empty). The     | ``test=contention``      |        |             |
|       |          | on word 7 with 4 empty bytes cannot    | egress ends a packet at an unwritten   |                          |        |             |
|       |          | show where it ends. A gap that the     | word with eop and zero data, the       |                          |        |             |
|       |          | sender leaves inside a cell forwards   | ingress drops the remainder, and each  |                          |        |             |
|       |          | an old word of an earlier packet.      | side counts it (3.7, 3.8).             |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-09 | medium   | In shift mode ``scan_en`` was held at  | Shift mode holds ``scan_mode`` alone.  | ``runs/placement.rst``   | closed | pass (CI)   |
|       |          | 1, which left its fanout untimed. Some | Every port is constrained in both      | (placed timing in both   |        |             |
|       |          | ports had delays in one mode only, and | modes, the flow leaves ``scan_mode``   | modes)                   |        |             |
|       |          | clock gates with a held test enable    | and ``scan_en`` free, and the          |                          |        |             |
|       |          | pass no edge in OpenSTA, so their      | ``clk_core`` root is a buffer rather   |                          |        |             |
|       |          | flops went untimed in the flow.        | than a gate (2.4).                     |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-10 | high     | Matching greedily, reservations first  | A parallel match in one ``clk_div2``   | ``runs/placement.rst``   | open   | pass (P13)  |
|       |          | and then round robin input by input,   | cycle. The requests are qualified with | (matcher paths at the    |        |             |
|       |          | chains 8 steps of about 8 levels each. | ownership and readiness and registered | slow corner)             |        |             |
|       |          | That is close to 2.3 ns at SS, while a | in the cycle before, the stages pick   |                          |        |             |
|       |          | ``clk_div2`` period leaves about 1.55  | side by side, and a wrapped 8x8        |                          |        |             |
|       |          | ns.                                    | wavefront pairs the rest. Each grant   |                          |        |             |
|       |          |                                        | and select register has a copy of its  |                          |        |             |
|       |          |                                        | own for its port (3.6, 5.3).           |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-11 | medium   | LVT root cells in front of a 300 ps    | SLVT root cells and tree buffers, the  | ``runs/clock_tree.rst``, | open   | fail (C3:   |
|       |          | tree, plus a trunk of 320 um from the  | trunk on M6, no gate under the         | ``tests/check_clocks``   |        | 560 to 572  |
|       |          | west edge, add up to some 370 ps of    | ``clk_core`` root, gating only at leaf |                          |        |             |
|       |          | ``clk_core`` insertion, over the 350   | registers, and a budget of about 40,   |                          |        | ps)         |
|       |          | ps limit.                              | 120 and 170 ps for root, trunk and     |                          |        |             |
|       |          |                                        | distribution (2.5).                    |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-12 | medium   | With straps only on M5, M6, M8 and M9, | M7 straps connect the M8 and M9 mesh   | ``runs/placement.rst``   | closed | pass (CI)   |
|       |          | the top mesh never touches the lower   | to the grid below, with via cut        | (grid at placement),     |        |             |
|       |          | grid, since M6 and M8 share one        | pitches and M8 and M9 resistances that | sign-off grid and drop   |        |             |
|       |          | direction. Neither the RAMs nor the    | the tools accept (7).                  | checks                   |        |             |
|       |          | cells then reach the M9 supply pins.   |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-13 | low      | At depth 6 the outputs settle onto     | The bench gave 8.11 at depths 6, 8 and | ``test=multicast``       | open   | pass, 8.00  |
|       |          | alternate slots. Under full unicast    | 12 alike, so depth was not the cause.  | (fails above 8),         |        | at 6, 8 and |
|       |          | load a broadcast cell then costs half  | The first broadcast cell was requested | ``tests/depth_sweep``    |        | 12          |
|       |          | the outputs a slot each, and the cell  | while the token named input 1, and     |                          |        |             |
|       |          | interval rises above 8.                | input 0 was served only at the next    |                          |        |             |
|       |          |                                        | match, after the token had stepped to  |                          |        |             |
|       |          |                                        | it, so every output lost that slot for |                          |        |             |
|       |          |                                        | good. The token now serves the first   |                          |        |             |
|       |          |                                        | input at or after it with a new        |                          |        |             |
|       |          |                                        | multicast head, in the match in which  |                          |        |             |
|       |          |                                        | the head is first requested (3.6). The |                          |        |             |
|       |          |                                        | landing buffer of DR-19 lets depth 6   |                          |        |             |
|       |          |                                        | take adjacent slots, and the figure at |                          |        |             |
|       |          |                                        | each depth is recorded (5.7).          |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-14 | low      | The trees separate at the root, so     | No change to the architecture. Each    | ``runs/placement.rst``   | open   | fail (H1:   |
|       |          | crossings have almost no common clock  | RAM pin edge has a channel of at least | (hold repair),           |        | 8,551 hold  |
|       |          | path, and some 690 RAM inputs each     | 10 um, and hold padding is planned at  | ``runs/clock_tree.rst``  |        | endpoints,  |
|       |          | need about 50 ps of hold. Thousands of | the crossings (5.5, 6.2).              | (crossing arrivals)      |        | repair      |
|       |          | hold buffers can result.               |                                        |                          |        | stalls)     |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-15 | high     | An ingress leaves reset and sends its  | Each end drives an up level, and a     | ``test=neighbour``,      | closed | pass        |
|       |          | 32 credits while the neighbour feeding | link is up only while both are high.   | ``test=reset_core``      |        |             |
|       |          | it is still in reset, so the credits   | While it is down the receiver forgets  |                          |        |             |
|       |          | are lost and the link never carries    | its credits, the sender clears its     |                          |        |             |
|       |          | traffic. A neighbour receiver that     | count, and both drop the packet in     |                          |        |             |
|       |          | resets mid-traffic comes back offering | progress. Credits are offered again    |                          |        |             |
|       |          | 32 cells while the egress still counts | when the link comes up (interface,     |                          |        |             |
|       |          | its old credits, and is overrun.       | 3.3).                                  |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-16 | high     | With the phase counter cleared by      | The phase counter has no reset. Only   | ``test=align``,          | closed | pass        |
|       |          | ``rst_n``, as DR-06 first had it, a    | ``div_align`` moves it, and only by    | ``test=reset_core``,     |        |             |
|       |          | reset asserted in mid-count gives a    | stretching a period. A four-state      | ``tests/four_state``     |        |             |
|       |          | ``clk_div4`` period of 1 to 3          | simulation applies one align pulse     |                          |        |             |
|       |          | ``clk_core`` cycles and leaves the     | (2.2, 2.3).                            |                          |        |             |
|       |          | block out of phase with its neighbours |                                        |                          |        |             |
|       |          | until the next align.                  |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-17 | high     | Input 1 sends a packet of 3 cells to   | Such a packet is cut. Its queued cells | ``test=credits``,        | closed | pass        |
|       |          | output 4. After the first cell has     | and later words are dropped,           | ``test=link_errors``,    |        |             |
|       |          | crossed, the third meets the cap, or   | ``rx_truncated`` counts it, and an     | ``test=neighbour``       |        |             |
|       |          | output 4 goes down, or the sender      | abort frees its outputs, whose         |                          |        |             |
|       |          | stops in mid-packet. The packet can be | egresses end it with a closing word.   |                          |        |             |
|       |          | neither dropped whole nor finished,    | ``STALL_TIMEOUT`` bounds a stopped     |                          |        |             |
|       |          | output 4 stays held, and tx4 never     | sender that holds a credit (3.10).     |                          |        |             |
|       |          | sees eop.                              |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-18 | high     | With header strip, cells cut from the  | Crossbar cells are formed from the     | ``test=latency``,        | closed | pass,       |
|       |          | received words hold only 7 forwarded   | forwarded words, so every one but the  | ``test=contention``,     |        | stripped    |
|       |          | words in the first cell. The transmit  | last holds 8 and is one transmit link  | ``test=credits``,        |        | latency 10, |
|       |          | side counts link cells of 8 from the   | cell (3.4). Its last word is the first | ``test=link_errors``     |        | unstripped  |
|       |          | forwarded sop, so its first link cell  | word of the next link cell. The link   |                          |        | 12          |
|       |          | needs a word of the second crossbar    | rule binds a sender that holds a       |                          |        |             |
|       |          | cell, which may come slots later, and  | credit to send that word at once       |                          |        |             |
|       |          | valid drops inside a transmit link     | (interface specification, 3.2), the    |                          |        |             |
|       |          | cell.                                  | ingress flags each link cell whose     |                          |        |             |
|       |          |                                        | sender is bound, and a stripped head   |                          |        |             |
|       |          |                                        | of such a cell is requested one word   |                          |        |             |
|       |          |                                        | later than an unstripped one (3.5).    |                          |        |             |
|       |          |                                        | Stripped reserved latency is then 11   |                          |        |             |
|       |          |                                        | cycles for every length (4). A pause   |                          |        |             |
|       |          |                                        | while bound is a gap that cuts the     |                          |        |             |
|       |          |                                        | packet, and a word read before it      |                          |        |             |
|       |          |                                        | arrives ends the packet at the egress. |                          |        |             |
|       |          |                                        | A head whose sender is not bound,      |                          |        |             |
|       |          |                                        | which needs all 32 cells of its input  |                          |        |             |
|       |          |                                        | taken, still waits for the next link   |                          |        |             |
|       |          |                                        | cell. A layout with one crossbar cell  |                          |        |             |
|       |          |                                        | per link cell was tried first and not  |                          |        |             |
|       |          |                                        | taken, because its review found an     |                          |        |             |
|       |          |                                        | output without credit stalling its     |                          |        |             |
|       |          |                                        | input, a receiver overrun and stripped |                          |        |             |
|       |          |                                        | multicast over the target.             |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-19 | medium   | At depth 6 two cells in adjacent slots | A fixed landing buffer of 4 words      | ``tests/depth_sweep``,   | closed | pass        |
|       |          | need more words than the buffer holds. | beyond ``EGRESS_DEPTH``. A lone cell   | ``test=reserved_odd``    |        |             |
|       |          | An output that took a round-robin cell | peaks at 5 words and two adjacent      |                          |        |             |
|       |          | cannot take its reservation in the     | cells at 9, within the 10 words at     |                          |        |             |
|       |          | next slot, and after any lost slot it  | depth 6 (3.8, 5.7).                    |                          |        |             |
|       |          | cannot catch up.                       |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-20 | medium   | Output p has timed out for want of     | The count of cycles without a credit   | ``test=neighbour`` (idle | closed | pass; no    |
|       |          | credits when both neighbours reset, so | and the down state are kept in the     | and wake of port 6 and   |        | case times  |
|       |          | the port goes idle. Its receiver then  | arbiter, which is not gated, from the  | of every port)           |        | out before  |
|       |          | comes up and sends its only credits    | egress's ungated credit count. The     |                          |        | idling      |
|       |          | while the gates are still closed. If   | count restarts while the link is down, |                          |        |             |
|       |          | recovery were an event seen by gated   | so the output is live again once its   |                          |        |             |
|       |          | logic, output p would stay down for    | discard period ends (2.6, 3.9).        |                          |        |             |
|       |          | good.                                  |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-21 | medium   | An abort reaches the arbiter in cycle  | The packet bit and the ownership       | ``test=link_errors``     | closed | pass; the   |
|       |          | 6 while a first cell of another queue  | follow the grants and selects that     | (aborts in cycles 1, 3   |        | cycle-6     |
|       |          | of the same input is granted. If the   | remain after the cancel (3.6). No      | and 5 beside a first     |        | case only   |
|       |          | cancelled grant still toggled the      | ingress raises an abort in cycle 6, so | cell of another queue),  |        | on the copy |
|       |          | arbiter's packet bit or took its       | the case cannot arise in the block as  | ``tests/late_abort``     |        |             |
|       |          | output, the two copies of the bit      | built. The bench makes the nearest     | (the same in cycle 6)    |        |             |
|       |          | would disagree and the output would    | case, an abort in cycle 5 beside a     |                          |        |             |
|       |          | stay owned by a packet that never      | first-cell grant of another queue of   |                          |        |             |
|       |          | started.                               | the same input, and a copy whose       |                          |        |             |
|       |          |                                        | arbiter sees that abort in cycle 6     |                          |        |             |
|       |          |                                        | makes the case itself. The copy        |                          |        |             |
|       |          |                                        | passes, and copies in which the        |                          |        |             |
|       |          |                                        | cancelled grant toggles the bit or     |                          |        |             |
|       |          |                                        | takes the output fail.                 |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-22 | low      | A peer level is high only at the edge  | The peer levels at the deciding edge   | ``test=neighbour``       | closed | pass        |
|       |          | that decides the close. If that sample | count toward quiet, so such a level    |                          |        |             |
|       |          | were ignored, the port would go idle   | keeps the gates open (2.6).            |                          |        |             |
|       |          | with its receiver holding a stale up   |                                        |                          |        |             |
|       |          | level and never wake.                  |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-23 | low      | At a port that wakes, credits are      | The lag is stated with the field       | none: no run reads       | closed | not run     |
|       |          | counted from the first cycle in which  | (interface specification, 5.3).        | ``STATUS`` during a wake |        |             |
|       |          | the link is up, but                    |                                        |                          |        |             |
|       |          | ``STATUS.tx_link_up`` rises up to 4    |                                        |                          |        |             |
|       |          | ``clk_div4`` cycles later, which the   |                                        |                          |        |             |
|       |          | register description did not say.      |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-24 | low      | A gated unit that kept a slot number   | Units behind the port gates keep only  | ``test=neighbour``       | closed | pass        |
|       |          | would come back behind the arbiter by  | the cycle within a slot, and the slot  |                          |        |             |
|       |          | the number of slots it missed.         | number is kept by the arbiter, which   |                          |        |             |
|       |          |                                        | is never gated (2.6).                  |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-25 | medium   | A sender that holds credits pauses     | A pause after a link cell is a gap     | ``test=link_errors``     | closed | pass        |
|       |          | between the link cells of an           | only for a bound sender of a packet    | (unstripped pauses while |        |             |
|       |          | unstripped packet, which the link rule | whose lookup has set the strip bit,    | bound)                   |        |             |
|       |          | allowed before the fix of DR-18. The   | because only a stripped head is        |                          |        |             |
|       |          | ingress counted a gap and cut the      | requested before its next link cell.   |                          |        |             |
|       |          | packet, although the packet did not    | Other packets keep the pause that the  |                          |        |             |
|       |          | need the rule.                         | plan allows and stay under             |                          |        |             |
|       |          |                                        | ``STALL_TIMEOUT``. Senders of stripped |                          |        |             |
|       |          |                                        | streams keep the added rule (interface |                          |        |             |
|       |          |                                        | specification, 3.2 and 3.4, and        |                          |        |             |
|       |          |                                        | DR-29).                                |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-26 | low      | The fabric's transmitter pauses        | None in the block, because an egress   | none: the bench's        | closed | not run     |
|       |          | between the link cells of a packet     | cannot hold a packet's later cells.    | receivers accept the     |        |             |
|       |          | while it holds a credit, when a        | The fabric's transmitters keep only    | pause                    |        |             |
|       |          | continuation cell still waits at its   | the rule inside a link cell, which the |                          |        |             |
|       |          | input or in the match. A receiver that | interface specification states (3.5),  |                          |        |             |
|       |          | relied on the link rule, as the        | so a receiver of the fabric must       |                          |        |             |
|       |          | fabric's own ingress does for stripped | accept the pause.                      |                          |        |             |
|       |          | streams, would cut the packet.         |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-27 | medium   | A bound sender ends a stripped packet  | A pending head lends its first word    | ``test=contention`` (sop | closed | pass        |
|       |          | with a sop right after its first link  | only when it is not a first cell.      | after a link cell while  |        |             |
|       |          | cell, and the head is granted in the   | Otherwise the last word is not read,   | bound)                   |        |             |
|       |          | slot after the sop. The sop's cell is  | crosses unwritten and ends the packet  |                          |        |             |
|       |          | then the pending head at the dequeue,  | with eop and data 0 (3.5).             |                          |        |             |
|       |          | and the slot cell read its header as   |                                        |                          |        |             |
|       |          | its last word, so output 3 sent the    |                                        |                          |        |             |
|       |          | header of another stream as word 8 of  |                                        |                          |        |             |
|       |          | the cut packet.                        |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-28 | low      | No run put a credit at the edge of the | None in the block. The latency run     | ``test=latency``,        | closed | pass, 2 at  |
|       |          | link rule, and stripped latency was    | holds stripped packets to the 11       | ``test=link_errors``     |        | t - 4 and 4 |
|       |          | held only to the target of 12. With    | cycles of 4, and a directed case       | (credit edge)            |        | at t - 3    |
|       |          | the flag taken one word late, a credit | leaves an input two free cells, so     |                          |        |             |
|       |          | in cycle t - 3 bound the sender and    | that the only spare credit lands in    |                          |        |             |
|       |          | the stripped latency rose to 12, yet   | cycle t - 4 of some pauses and in t -  |                          |        |             |
|       |          | every run passed.                      | 3 of others.                           |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-29 | medium   | An unstripped packet of 3 link cells   | The gap after a link cell is judged    | ``test=link_errors``     | closed | pass        |
|       |          | pauses for one cycle after link cell 1 | only for packets whose lookup has set  | (unstripped pauses while |        |             |
|       |          | while its sender holds 31 credits. The | the strip bit. The bit is known before | bound, stripped pause    |        |             |
|       |          | ingress counted a gap and cut it, and  | the first link cell ends unless the    | before the lookup)       |        |             |
|       |          | 8 of 8 such packets left truncated,    | lookup waits behind first cells of     |                          |        |             |
|       |          | although the plan's link rule allows   | earlier packets on the pending list. A |                          |        |             |
|       |          | the pause and the ingress has the      | pause judged before then is not a gap  |                          |        |             |
|       |          | strip bit from its own lookup.         | and clears the flag of the link cell,  |                          |        |             |
|       |          |                                        | so the head filed later waits for the  |                          |        |             |
|       |          |                                        | next link cell (interface              |                          |        |             |
|       |          |                                        | specification, 3.4, and 3.5).          |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-30 | low      | The request rule of bound senders      | The pipeline model carries the credit  | ``make model``           | closed | pass; CX16  |
|       |          | landed without its models. Section 9.1 | line and bound senders, rule breakers  |                          |        | found       |
|       |          | still held the models to a stripped    | included, and both models store cells  |                          |        |             |
|       |          | head granted only after its next link  | as the block does (9.1). Their check   |                          |        |             |
|       |          | cell began, and the pipeline model in  | of a lent storage cell found CX16      |                          |        |             |
|       |          | ``murphi/`` had no bound sender or     | (DR-41).                               |                          |        |             |
|       |          | early sop.                             |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-31 | high     | The trunk carried a 0.16 um rule and   | The rule only doubles the spacing, the | tests/check_clocks on    | open   | R13: 366.1  |
|       |          | every stage before extraction timed it | stages before global routing time      | the routed, extracted    |        | ps on       |
|       |          | at a fifth of M6's resistance, but the | clock wires at M6's resistance with    | design                   |        | clk_core,   |
|       |          | kit's extraction rules know one width  | the capacitance that extraction gives  |                          |        | skew and    |
|       |          | per layer: a 409 um test net extracted | a minimum M6 wire, and the trunk has a |                          |        | crossings   |
|       |          | to 5,021 ohm with the rule and 5,023   | repeater every 120 um or less (2.5).   |                          |        | met         |
|       |          | ohm without it. With extraction-like   |                                        |                          |        |             |
|       |          | clock wires the balanced C7 read 342.4 |                                        |                          |        |             |
|       |          | ps of clk_core insertion and -17.0 ps  |                                        |                          |        |             |
|       |          | of fast-corner hold.                   |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-32 | medium   | The phase enables cross the strip in   | The budget of about 640 ps is stated   | sign-off slack (gating   | open   | met after   |
|       |          | one clk_core period, launched at a     | (2.2), and repair after the tree and   | checks) on the routed    |        | repair at   |
|       |          | leaf and captured at a gate's branch   | at global route buffers these paths. A | design                   |        | placement   |
|       |          | input about 100 ps earlier in the      | placed, repeated spine for the phase   |                          |        | parasitics  |
|       |          | tree: before repair the enable of an   | enables was not built.                 |                          |        | (H5, H6)    |
|       |          | east-end egress word gate missed setup |                                        |                          |        |             |
|       |          | by 283.7 ps (C7).                      |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-33 | low      | An idle port keeps the CLK pins of its | Stated (2.6). Padding below the gates, | none: no power run holds | open   | not run     |
|       |          | 16 to 19 gates and their padding       | which would stop with the port, is not | ports idle               |        |             |
|       |          | buffers toggling at clk_core, where    | done, because it moves each gate's     |                          |        |             |
|       |          | the earlier tree stopped everything    | clock earlier and the enable paths of  |                          |        |             |
|       |          | below two gates on the divided clocks, | DR-32 would pay for it.                |                          |        |             |
|       |          | and the 128 counter gates now run at   |                                        |                          |        |             |
|       |          | clk_core.                              |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-34 | low      | The specification said that no phase   | Corrected (2.2, 2.5, the shift-mode    | review of this table     | closed | corrected   |
|       |          | signal crosses the strip, gave the     | constraint comment).                   |                          |        |             |
|       |          | trunk's cells and reach wrongly, and   |                                        |                          |        |             |
|       |          | the shift-mode constraints still spoke |                                        |                          |        |             |
|       |          | of root gates.                         |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-35 | high     | The multicast token search moved onto  | The placed run of the whole RTL (P15)  | placed timing (P15),     | open   | P15 +12.2   |
|       |          | the strip-fed qualification path: in a | meets it: token flag +19.4 ps, column  | sign-off slack on the    |        | ps at the q |
|       |          | standalone synthesis the arrival at    | masks +42.5 ps, row flags +12.2 ps at  | routed design            |        | ualificatio |
|       |          | the token flag rose from 545.1 to      | the slow corner (5.3).                 |                          |        | n           |
|       |          | 887.4 ps, against a cycle that had     |                                        |                          |        |             |
|       |          | 36.8 ps to spare in P13.               |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-36 | medium   | With DOWN_TIMEOUT at 0, which disables | Stated as the outcome of a disabled    | none in the bench; a     | closed | as          |
|       |          | the down state, a token holder whose   | timeout (3.6, interface register map): | probe outside the        |        | specified   |
|       |          | set holds an output without credit     | the down state is what keeps a blocked | project                  |        |             |
|       |          | keeps the token without bound, and     | output from stalling the others, and   |                          |        |             |
|       |          | multicast inputs and the other outputs | the block behaved so before the token  |                          |        |             |
|       |          | of its set stall with it (193 matches  | change too.                            |                          |        |             |
|       |          | in a probe).                           |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-37 | medium   | Only one new best-effort multicast     | None: the plan's arbiter serves one    | none in the bench; a     | open   | 12.00 in    |
|       |          | packet starts per match, so three      | multicast head per match through the   | probe outside the        |        | the probe   |
|       |          | inputs sending single-cell multicast   | token stage. The limit is stated (3.6) | project                  |        |             |
|       |          | to disjoint pairs of outputs get 12.00 | and listed as open.                    |                          |        |             |
|       |          | clk_div4 cycles per cell at depths 6,  |                                        |                          |        |             |
|       |          | 8 and 12 (two such inputs get 8.00).   |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-38 | low      | Outputs that run on alternate slots,   | DR-13 stays open for this case (5.7).  | none in the bench; a     | open   | 8.11 in the |
|       |          | with a broadcast every fourth round,   |                                        | probe outside the        |        | probe       |
|       |          | still give a broadcast cell interval   |                                        | project                  |        |             |
|       |          | of 8.11 at depths 6, 8 and 12, the     |                                        |                          |        |             |
|       |          | case DR-13 named, while the bench's    |                                        |                          |        |             |
|       |          | broadcast case keeps every output on   |                                        |                          |        |             |
|       |          | one slot parity.                       |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-39 | low      | A token claim whose grant an abort in  | None in the block, where the case      | tests/late_abort         | closed | latent      |
|       |          | the match cycle cancels still moves    | cannot arise (3.6); tests/late_abort   |                          |        |             |
|       |          | the token on, so the holder loses its  | makes it on a copy.                    |                          |        |             |
|       |          | turn. Aborts reach the arbiter only in |                                        |                          |        |             |
|       |          | cycles 1 to 5 in the block as built.   |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-40 | low      | The reference model passes over a      | The RTL and the specification (3.6)    | none                     | open   | model       |
|       |          | token holder that an earlier stage has | stand; the model's difference is       |                          |        | differs     |
|       |          | taken and serves the next input with a | stated, and the bench compares only    |                          |        |             |
|       |          | multicast head, while the RTL stops at | counts per phase, which it does not    |                          |        |             |
|       |          | the holder and serves no multicast in  | change.                                |                          |        |             |
|       |          | that match.                            |                                        |                          |        |             |
| DR-41 | medium   | A stripped head is granted at a slot   | Inside the slot, a cut, a refused cell | ``test=link_errors``     | closed | pass        |
|       |          | boundary while its next storage cell,  | or a flush leaves the lending cell out | (cuts in the head's slot |        |             |
|       |          | which lends it word 0, is still        | of its free, and the boundary frees it | by a gap, a sender going |        |             |
|       |          | pending or queued. A gap in that       | behind the slot cell after the read.   | down, the reserved       |        |             |
|       |          | cell's link cell cuts the packet in    | The cut packet forwards the whole      | minimum and              |        |             |
|       |          | clk_div2 cycle 0 of the slot, and the  | crossbar cell and is then closed       | ``STALL_TIMEOUT``, on    |        |             |
|       |          | cut freed the cell at once. With the   | (3.10). The assertion                  | inputs with 2 to 4 free  |        |             |
|       |          | input's pool drained, the next packet  | ``lent_cell_kept`` checks that no such | cells)                   |        |             |
|       |          | took it on the returned credit before  | cell is freed earlier.                 |                          |        |             |
|       |          | the read in slot cycle 15, and tx5     |                                        |                          |        |             |
|       |          | sent that packet's header as the       |                                        |                          |        |             |
|       |          | eighth word of the cut packet (2 of    |                                        |                          |        |             |
|       |          | 104 stripped packets).                 |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-42 | high     | The clock generator's own align_pulse, | keep on the clock generator's          | synthesis netlist:       | closed | present     |
|       |          | enable_div4 and enable_middle carried  | registers (2.2).                       | u_clkgen.align_pulse,    |        |             |
|       |          | no keep, so synthesis merged them into |                                        | enable_div4 and          |        |             |
|       |          | kept copies of the gate groups, and    |                                        | enable_middle are        |        |             |
|       |          | the counter took align_pulse from port |                                        | present beside the ten   |        |             |
|       |          | 7's copy at the east end, a path       |                                        | sets                     |        |             |
|       |          | across the strip and back in one       |                                        |                          |        |             |
|       |          | clk_core period.                       |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-43 | high     | The clock generator's two phase gates  | The tree stage places the set and its  | flow/cts_trunk.tcl;      | closed | met; worst  |
|       |          | are copied along the whole strip, and  | logic at the centre of the strip, so   | setup after the tree     |        | gate enable |
|       |          | all copies take their enable from one  | the enables run at most half of it     | (R15, R16) and extracted |        | a counter   |
|       |          | set, so its enables still cross up to  | (2.2).                                 | before the ECO stage     |        | gate, -11.9 |
|       |          | the whole strip into gate clock pins   |                                        | (R15, R16)               |        | and -8.1 ps |
|       |          | about 180 ps ahead of the registers.   |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-44 | medium   | div_align reaches ten port registers   | The budget of 5.2 is stated to cover   | extracted setup of the   | open   | -12.2 ps at |
|       |          | across the strip, where before it      | the wire; the paths are timed at both  | div_align samples before |        | port 6's    |
|       |          | reached one beside the pin. Its budget | corners and the clocks check judges    | the ECO stage (R15, R16) |        | set (R16)   |
|       |          | must cover about 450 um, all ten fall  | the registers.                         |                          |        |             |
|       |          | under the clocks check, and a miss at  |                                        |                          |        |             |
|       |          | one copy would put that group out of   |                                        |                          |        |             |
|       |          | phase with no flag.                    |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-45 | medium   | The counter's decode reaches the ten   | None in the RTL: the decode cannot     | extracted setup into the | closed | not among   |
|       |          | sets over the strip in one clk_core    | move a cycle earlier without sampling  | sets before the ECO      |        | the failing |
|       |          | period, and repair has built such nets | div_align earlier, which 2.3 does not  | stage (R15, R16)         |        | paths       |
|       |          | as one chain.                          | allow. The paths are timed.            |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-46 | medium   | Specification 2.2 and 5.2, the         | Texts corrected.                       | reading                  | closed | fixed       |
|       |          | integration notes and the module's     |                                        |                          |        |             |
|       |          | comment described one align register   |                                        |                          |        |             |
|       |          | beside the pins and enables that stay  |                                        |                          |        |             |
|       |          | inside a group's regions.              |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-47 | low      | The sets have no reset and power up    | 2.3 states it; the reset after power-  | a comparison of the old  | closed | stated      |
|       |          | independently, so before the first     | up clears the gated registers.         | and new clock generator  |        |             |
|       |          | clk_core edge two groups may pass      |                                        | with nine copies, with   |        |             |
|       |          | different edges.                       |                                        | random power-up states,  |        |             |
|       |          |                                        |                                        | matched from the second  |        |             |
|       |          |                                        |                                        | edge on                  |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-48 | low      | The control unit's set drove an unused | The output is left unconnected.        | lint                     | closed | fixed       |
|       |          | clk_div4 phase.                        |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-49 | low      | scan_mode forces every phase enable    | Accepted and stated in 2.2.            | none                     | open   | not covered |
|       |          | high, so the sets cannot be observed   |                                        |                          |        |             |
|       |          | in capture.                            |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-50 | high     | Two early sops at one input in         | A cut of a packet whose first cell is  | ``test=link_errors``     | closed | pass        |
|       |          | consecutive clk_div4 cycles, the first | still on the pending list only marks   |                          |        |             |
|       |          | cut applied in slot cycle 6: the       | that cell and is applied when it is    |                          |        |             |
|       |          | second cut raised the same single      | seen. Only the cut of a packet already |                          |        |             |
|       |          | event as the held one and was lost,    | moved waits for cycle 0 (3.6, 3.10).   |                          |        |             |
|       |          | the stripped first cell of the second  |                                        |                          |        |             |
|       |          | packet was filed, its first word was   |                                        |                          |        |             |
|       |          | never written, and its output stayed   |                                        |                          |        |             |
|       |          | owned for good, with every multicast   |                                        |                          |        |             |
|       |          | set through it.                        |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-51 | high     | The calendar names output A for input  | An output is held off only for a head  | ``test=multicast``       | closed | pass        |
|       |          | Y on even slots and B for Z on odd     | that the reservation can serve (3.6,   |                          |        |             |
|       |          | ones, and X, Y and Z send multicast    | rule 6).                               |                          |        |             |
|       |          | packets to {A, B}, {A, C} and {B, D}.  |                                        |                          |        |             |
|       |          | Y and Z held A and B off for heads     |                                        |                          |        |             |
|       |          | that the reserved stage can never      |                                        |                          |        |             |
|       |          | take, and X, holding the token, never  |                                        |                          |        |             |
|       |          | found both free.                       |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-52 | high     | A stream reserved every fourth slot    | Owed reservations replace the single   | ``test=reserved_odd``    | closed | pass        |
|       |          | beside best-effort packets of 1 to 4   | deferral, counted per output and       |                          |        |             |
|       |          | cells: a deferred reservation was      | served first once the output is free   |                          |        |             |
|       |          | replaced by the next calendar entry    | (3.6).                                 |                          |        |             |
|       |          | for the output before it was served,   |                                        |                          |        |             |
|       |          | so the stream fell behind without      |                                        |                          |        |             |
|       |          | bound.                                 |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-53 | high     | Two to six inputs with single-cell     | A round-robin pointer per output       | ``test=contention``      | closed | pass        |
|       |          | packets for one output, calendar off:  | orders the wavefront's requesters      |                          |        |             |
|       |          | the priority diagonal moved at every   | (3.6).                                 |                          |        |             |
|       |          | match, and the output, ready in every  |                                        |                          |        |             |
|       |          | second match, saw four of its          |                                        |                          |        |             |
|       |          | positions only, so some inputs were    |                                        |                          |        |             |
|       |          | never served.                          |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-54 | medium   | A transmit link that falls in the      | The charges of an output are held in   | ``test=neighbour``       | closed | pass        |
|       |          | cycle after the first word of a short  | the first cycle of its transmit link's |                          |        |             |
|       |          | cell: the charged words followed a     | fall.                                  |                          |        |             |
|       |          | refund one clk_div2 cycle old and      |                                        |                          |        |             |
|       |          | wrapped, and the accounting assertion  |                                        |                          |        |             |
|       |          | stopped the simulation.                |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-55 | medium   | A cap refusal of a later packet whose  | The pending head lends its word only   | ``test=link_errors``     | closed | pass        |
|       |          | cell heads the pending list when the   | when it continues the slot cell's      |                          |        |             |
|       |          | slot cell of an ended stripped packet  | packet (3.5).                          |                          |        |             |
|       |          | is dequeued: that cell was taken as    |                                        |                          |        |             |
|       |          | the lending cell, and lent_cell_kept   |                                        |                          |        |             |
|       |          | fired.                                 |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-56 | low      | A STATUS clear of align_mismatch       | The clear acts at one clk_core edge    | ``test=align``           | closed | pass        |
|       |          | beside a disagreeing pulse: the clear, | (interface specification, 6).          |                          |        |             |
|       |          | a clk_div2 register, acted at two      |                                        |                          |        |             |
|       |          | clk_core edges and erased a set made   |                                        |                          |        |             |
|       |          | at the second.                         |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-57 | medium   | All eight inputs start a reserved      | Ports are served round robin ahead of  | ``test=latency``         | closed | pass, 12    |
|       |          | packet in one cycle in slot quarter 2: | control, and the transmit register     |                          |        |             |
|       |          | the table serves one lookup per        | takes word 0 on the edge that lands    |                          |        |             |
|       |          | clk_core cycle, only four return in    | it, which gives back one cycle (3.3,   |                          |        |             |
|       |          | time for the slot, and the others take | 3.8, 4).                               |                          |        |             |
|       |          | 13 cycles.                             |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-58 | high     | The calendar reserves output 1 for     | A holder refused in two matches in a   | ``test=multicast``       | closed | pass        |
|       |          | input 1 in slots 0 mod 4 and output 2  | row may take a named reservation while |                          |        |             |
|       |          | for input 2 in slots 2 mod 4, each     | the output has no owed reservations,   |                          |        |             |
|       |          | stream using its reservations, and     | and the reservation it takes becomes   |                          |        |             |
|       |          | input 0 holds the token with a         | owed (3.6).                            |                          |        |             |
|       |          | multicast head for {1, 2}: in every    |                                        |                          |        |             |
|       |          | match one of the two outputs is owned  |                                        |                          |        |             |
|       |          | or reserved, so the holder and         |                                        |                          |        |             |
|       |          | everything behind the token waited for |                                        |                          |        |             |
|       |          | as long as the streams ran.            |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-59 | medium   | An output booked every second slot:    | None in the design, because a packet   | none                     | open   | not covered |
|       |          | its stream pauses, a best-effort       | is never broken on its output. 3.6     |                          |        |             |
|       |          | packet of many cells starts, and the   | states that owed reservations drain    |                          |        |             |
|       |          | stream stays behind by that packet's   | only at the output's unreserved rate.  |                          |        |             |
|       |          | cells for good, because the output has |                                        |                          |        |             |
|       |          | no unreserved slot to pay its owed     |                                        |                          |        |             |
|       |          | reservations back.                     |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-60 | medium   | The cell of a lookup that waits was    | The filing cycle is given by slot      | ``test=latency``, probe  | closed | stated      |
|       |          | said to be filed as cycle 4 or 5 ends, | quarter, as measured (4, interface     |                          |        |             |
|       |          | while the quarter-1 row of the budget  | specification 3.4).                    |                          |        |             |
|       |          | needs cycle 4.                         |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-61 | low      | Rule 1 of the owed reservations gave   | The named input gains one owed         | reading                  | closed | fixed       |
|       |          | two answers for an input named for two | reservation of the output owed to      |                          |        |             |
|       |          | outputs, one owed to another input,    | another input (3.6, interface          |                          |        |             |
|       |          | when the reserved stage serves it on   | specification 6).                      |                          |        |             |
|       |          | the other.                             |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-62 | low      | The reference model granted            | The model follows the order of 3.6.    | ``test=reserved_odd``,   | closed | fixed       |
|       |          | continuation cells ahead of the        | DR-40 stays the one difference.        | ``test=multicast``       |        |             |
|       |          | reserved stage, against the order of   |                                        |                          |        |             |
|       |          | 3.6.                                   |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-63 | medium   | The pending-cut rule left open the     | 3.10 states them: the marked cell's    | ``test=link_errors``,    | closed | stated      |
|       |          | fate of the marked cell, of the        | lookup is made and the cell is freed   | probe                    |        |             |
|       |          | packet's later pending cells and of a  | at the move that would file it, later  |                          |        |             |
|       |          | cut in the cycle in which the first    | pending cells are freed at the head, a |                          |        |             |
|       |          | cell is filed, and what a link cut is. | cut in the filing cycle marks the      |                          |        |             |
|       |          |                                        | cell, and a link cut is a gap, early   |                          |        |             |
|       |          |                                        | sop, overrun, link down or             |                          |        |             |
|       |          |                                        | STALL_TIMEOUT.                         |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-64 | low      | The hold-off rule did not say that     | Stated (3.6).                          | reading                  | closed | fixed       |
|       |          | hold-offs apply only while             |                                        |                          |        |             |
|       |          | calendar_enable is 1.                  |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-65 | low      | The take rule of 3.8 had no exception  | None needed: a close takes a slot of   | ``test=link_errors``,    | closed | stated      |
|       |          | for a closing word that is due when a  | its own, at least one slot before the  | probe                    |        |             |
|       |          | new cell lands on an empty buffer.     | next packet's first cell, so the       |                          |        |             |
|       |          |                                        | closing word leaves first. 3.8 states  |                          |        |             |
|       |          |                                        | it.                                    |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-66 | low      | The lookup bounds were restated        | Interface specification 5.1 and 6      | probe                    | closed | stated      |
|       |          | loosely outside 3.3, and a STREAM      | refer to 3.3, and 5.1 bounds a STREAM  |                          |        |             |
|       |          | access had no bound.                   | access.                                |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-67 | high     | A back-to-back best-effort multicast   | Owed and named reservations are served | ``test=multicast``       | closed | pass        |
|       |          | stream beside a stream reserved every  | ahead of a refused holder until it has |                          |        |             |
|       |          | fourth slot: each refused holder took  | been refused in two matches in a row   |                          |        |             |
|       |          | the reserved slot, so the reserved     | (3.6).                                 |                          |        |             |
|       |          | stream lost packets at its cap and     |                                        |                          |        |             |
|       |          | reached 474 cycles.                    |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-68 | high     | An input with all 32 cells taken whose | Owed gains, marks, the owed closure    | ``test=credits``         | closed | pass        |
|       |          | stripped reserved head waits for the   | and the hold-off count only heads that |                          |        |             |
|       |          | word of its next link cell, and so for | are requested in the match (3.6).      |                          |        |             |
|       |          | a credit: its mark closed the output   |                                        |                          |        |             |
|       |          | to every other packet for good.        |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-69 | high     | An input at an output's round-robin    | The output starts no wavefront packet  | ``test=contention``      | closed | pass        |
|       |          | pointer that an earlier stage serves   | in that match and keeps its pointer,   |                          |        |             |
|       |          | in the same matches lost its turn      | at most once between two of its        |                          |        |             |
|       |          | until its packet to another output     | wavefront grants (3.6).                |                          |        |             |
|       |          | ended, 500 slots in one case.          |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-70 | medium   | Two inputs reserved on one output in   | Each input keeps its own count for     | ``test=reserved_odd``    | closed | pass        |
|       |          | different slots both miss reservations | each output, and the output is         |                          |        |             |
|       |          | behind a long packet: with one owed    | reserved for its lowest owed input     |                          |        |             |
|       |          | count per output, the lower input took | only until that input's own count is   |                          |        |             |
|       |          | reservations that the higher one       | paid (3.6, rules 1 and 2).             |                          |        |             |
|       |          | gained, and the higher stream fell     |                                        |                          |        |             |
|       |          | behind without bound.                  |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-71 | high     | Output 3 is named for input 0 in slots | Continuation cells of reserved and     | ``test=reserved_odd``    | closed | pass        |
|       |          | 0 mod 8 and for input 2 in slots 4 mod | multicast packets granted outside the  |                          |        |             |
|       |          | 8. Input 0 sends 4-cell reserved       | input's own entry are charged to its   |                          |        |             |
|       |          | packets back to back and input 2 one   | count, down to -32, and only a count   |                          |        |             |
|       |          | cell per reservation. Input 0 gained a | above 0 is owed (3.6, rules 3 and 4).  |                          |        |             |
|       |          | reservation at each of its entries     |                                        |                          |        |             |
|       |          | while its own packet held the output,  |                                        |                          |        |             |
|       |          | started its next packet as payment,    |                                        |                          |        |             |
|       |          | and input 2 got no cell while input 0  |                                        |                          |        |             |
|       |          | kept sending.                          |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-72 | low      | A packet that holds its output and     | Stated (3.6). The continuation cells   | reading                  | closed | stated      |
|       |          | pauses between link cells keeps its    | that follow are charged to the count.  |                          |        |             |
|       |          | input waiting, so the input keeps its  |                                        |                          |        |             |
|       |          | count and gains at its entries, while  |                                        |                          |        |             |
|       |          | 3.6 said that a paused input loses its |                                        |                          |        |             |
|       |          | count.                                 |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-73 | high     | Output 3 is named for input 0 in every | A named input gains nothing in a match | ``test=reserved_odd``    | closed | pass        |
|       |          | fourth slot and for input 2 in slots 2 | in which a cell of it is granted on    |                          |        |             |
|       |          | mod 8. Input 0 sends 24-word packets   | the output (3.6, rule 1).              |                          |        |             |
|       |          | that pause 16 cycles after their first |                                        |                          |        |             |
|       |          | link cell, at its reserved rate. Its   |                                        |                          |        |             |
|       |          | continuation cell in its own slot used |                                        |                          |        |             |
|       |          | the reservation and still gained one,  |                                        |                          |        |             |
|       |          | the count held the output idle in a    |                                        |                          |        |             |
|       |          | later slot, and input 2, at one cell   |                                        |                          |        |             |
|       |          | per reservation, reached 495 to 519    |                                        |                          |        |             |
|       |          | cycles.                                |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-74 | high     | The same calendar, input 0 sending     | A named input gains only while it has  | ``test=reserved_odd``    | closed | pass        |
|       |          | 16-word packets that pause 24 cycles.  | a requested head for the output (3.6,  |                          |        |             |
|       |          | The packet gained at the entries that  | rule 1).                               |                          |        |             |
|       |          | it held the output across while        |                                        |                          |        |             |
|       |          | paused, and after its last cell the    |                                        |                          |        |             |
|       |          | banked count kept the output reserved  |                                        |                          |        |             |
|       |          | for input 0, which had nothing to      |                                        |                          |        |             |
|       |          | send.                                  |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-75 | high     | The same calendar, input 0 sending     | A reserved or multicast packet is      | ``test=reserved_odd``    | closed | pass        |
|       |          | 16-word packets that pause 56 cycles,  | charged one for each entry of another  |                          |        |             |
|       |          | two cells for five reservations. When  | input that gains while the packet      |                          |        |             |
|       |          | input 2 is paid in input 0's slot,     | holds the output idle or its           |                          |        |             |
|       |          | input 0 gains one, is served first as  | continuation cells take the entry, and |                          |        |             |
|       |          | the lower input in input 2's own slot, | a count below 0 is kept while another  |                          |        |             |
|       |          | and its packet holds the output across | input is owed, so the lower input      |                          |        |             |
|       |          | input 2's next entry: input 2 fell     | repays the entries that its holds cost |                          |        |             |
|       |          | behind without bound (1,939 cycles,    | (3.6, rules 2 and 3).                  |                          |        |             |
|       |          | 695 with DR-73 and DR-74 mended).      |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-76 | low      | 3.6 said that the counts of an output  | Stated for the sum of the positive     | reading                  | closed | stated      |
|       |          | grow by at most one per slot and only  | counts and for payments (3.6).         |                          |        |             |
|       |          | shrink in a match whose entry names no |                                        |                          |        |             |
|       |          | waiting input, which is false with     |                                        |                          |        |             |
|       |          | counts below 0.                        |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-77 | high     | Output 3 reserved for input 2 alone in | Charges fall only in a match whose     | ``test=latency``         | closed | pass        |
|       |          | every fourth slot, 32-word packets at  | entry names another input that gains,  |                          |        |             |
|       |          | one cell per reservation, best-effort  | for a continuation cell granted there  |                          |        |             |
|       |          | packets of 1 to 4 cells from three     | or still crossing from the match       |                          |        |             |
|       |          | inputs. With counts below 0 kept, the  | before, or for an idle hold, and the   |                          |        |             |
|       |          | charge of continuation cells in slots  | named input gains nothing while its    |                          |        |             |
|       |          | that name no input took input 2's      | own packet continues on the output     |                          |        |             |
|       |          | count to -32, so it was never owed     | (3.6, rules 1 and 3).                  |                          |        |             |
|       |          | again and its worst packet rose from   |                                        |                          |        |             |
|       |          | 74 to 106 cycles.                      |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-78 | high     | After a phase in which input 2 held    | A count below 0 is dropped once its    | ``test=contention``      | closed | pass        |
|       |          | output 3 idle across input 5's         | input waits for nothing and no input   |                          |        |             |
|       |          | entries, input 2's count stayed at -13 | is owed reservations of the output     |                          |        |             |
|       |          | through 2,000 idle cycles, and a later | (3.6, rule 2).                         |                          |        |             |
|       |          | stream of input 2 at one cell per      |                                        |                          |        |             |
|       |          | reservation beside best-effort load    |                                        |                          |        |             |
|       |          | repaid that debt with its own          |                                        |                          |        |             |
|       |          | reservations and missed an 88-cycle    |                                        |                          |        |             |
|       |          | bound.                                 |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-79 | low      | A packet that pauses right after a     | Stated (3.6). The payment or the entry | reading                  | closed | stated      |
|       |          | cell granted by a payment or by its    | already counts that cell, as a payment |                          |        |             |
|       |          | own entry is not charged in the match  | in another input's entry does.         |                          |        |             |
|       |          | that the cell still takes, although    |                                        |                          |        |             |
|       |          | the input named there gains. 46 such   |                                        |                          |        |             |
|       |          | gains in one 4,000-cycle probe, with   |                                        |                          |        |             |
|       |          | no effect on latency.                  |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
| DR-80 | low      | The reference model took two from an   | The model takes one per match. Stated  | reading                  | closed | stated      |
|       |          | owed input that was paid and charged   | in 3.6, rules 1 to 3.                  |                          |        |             |
|       |          | in one match, where the arbiter takes  |                                        |                          |        |             |
|       |          | one, and the rule text did not say     |                                        |                          |        |             |
|       |          | that a holder is charged when the      |                                        |                          |        |             |
|       |          | named input is held at 32 by the       |                                        |                          |        |             |
|       |          | limit, or that only reserved and       |                                        |                          |        |             |
|       |          | multicast packets count as continuing. |                                        |                          |        |             |
+-------+----------+----------------------------------------+----------------------------------------+--------------------------+--------+-------------+
