.. ---------------------------------------------------------------------------
.. specification.rst : design specification of the stream switching fabric
.. ---------------------------------------------------------------------------

============================================================
Weywot-XBAR specification
============================================================

1. Design
=========

Weywot-XBAR switches video and data streams among the eight full-duplex link ports of an HDBaseT
matrix switch. It is one flat hard block in ASAP7, ``weywot_xbar``. Each chip has a single fabric,
placed between the clusters of link ports that line the north and south sides of the die.

Packets reach a port in 64-bit words over a link with credit flow control, clocked at 297 MHz. The
fabric reads the 8-bit stream identifier in the first word of a packet and looks it up in a table of
256 streams. It then divides the packet into 64-byte cells and stores them in virtual output queues.
An 8x8 crossbar, 32 bits wide on the 1.188 GHz core clock, moves one cell from every input in each
slot, at twice the rate of a port. A calendar of 32 slots sets aside crossbar slots for video
streams, and the slots it leaves free are matched round robin. A multicast cell reaches all of its
outputs in a single crossing. Each egress takes words at the crossbar rate and sends them at the
link rate.

Forwarding starts before a cell has fully arrived, which keeps a reserved stream within the latency
target. Once a packet has begun on an output, no other packet uses that output until it ends, so
packets never interleave on a link. An output that stops taking data is declared down after a
programmable time and its cells are discarded, so that it cannot hold up traffic to the other
outputs.

1.1 Targets
-----------

The block must meet the figures below at the slow corner, with hold met at the fast corner too.

======================================================================  =======================================================
Figure                                                                  Target
======================================================================  =======================================================
Cell interval of each output (testbench figure ``cell_interval``)       at most 8.0 ``clk_div4`` cycles
Latency of a reserved stream without contention (``reserved_latency``)  at most 12 ``clk_div4`` cycles, counted as in section 4
Skew within each functional clock                                       at most 80 ps
Insertion delay of ``clk_core``                                         at most 350 ps
Insertion delay of the divided clocks (from the ``clk_core`` pin)       at most 420 ps
Clock arrivals at a flop pair crossing between functional clocks        at most 80 ps apart
SLVT instances                                                          at most 28%
Static IR drop on each rail                                             at most 2%
Scan chains                                                             32, lengths within 5% of each other
Utilization at the floorplan                                            48% at sizing, then the outline frozen with the RTL
Cells of the synthesized netlist, buffers and ties aside                at most 150,000 (section 5.8)
======================================================================  =======================================================

2. Clocks and modes
===================

2.1 Clocks
----------

The clocks are listed below under their constraint names. ``clk_core`` and ``scan_clk`` enter at the
west edge, and the two divided clocks are made inside the block.

============  =======  =========  ===========  ===============  ==========================================================
Clock         Source   Frequency  Period (ps)  Setup unc. (ps)  Used by
============  =======  =========  ===========  ===============  ==========================================================
``clk_core``  pin      1.188 GHz  841.75       25.3             queue memory ports, stream table, crossbar
``clk_div2``  divider  594 MHz    1683.5       50.5             arbiter, calendar, queue managers, egress packing, control
``clk_div4``  divider  297 MHz    3367.0       101.0            link receivers and transmitters
``scan_clk``  pin      100 MHz    10000        300              every flop in shift mode
============  =======  =========  ===========  ===============  ==========================================================

Setup uncertainty is 3% of each period, and hold uncertainty is 10 ps for all clocks. Setup is
checked at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C). At every corner, cell and net
delays are derated by 5% early and late, and the SRAMs by 10%, since their only view is typical.
Every path between two functional clocks is timed as synchronous, and none is cut by a clock group
or a false path. A multicycle path appears only where the RTL loads the capturing register with an
enable, and the testbench then asserts the enable's timing.

2.2 Dividers
------------

A two-bit phase counter P in ``xbar_clkgen`` counts 0, 1, 2, 3 on ``clk_core``. It has no reset.
Its registers give one phase enable for each divided clock. The ``clk_div4`` enable is high for the
``clk_core`` edge at which P becomes 0, and the ``clk_div2`` enable for that edge and the one two
``clk_core`` cycles after it. ``scan_mode`` forces both enables high, which bypasses the dividers in
test (2.4).

No gate stands at the root. Every divided register sits behind exactly one integrated clock gate
(ICG) that takes ``clk_core`` from the tree, and the gate's enable is the phase enable of its clock
ANDed with the enables of its port and its unit, where the register has them. The gates are listed
below.

==========================================  =====  ==============================================
Gate                                        Count  Enable besides the phase
==========================================  =====  ==============================================
``xbar_clkgen`` phase gates                 2      none
port gates (``xbar_port_idle``, 2.6)        16     port awake or in local reset
egress buffer words                         80     port enable, word written
egress transmit data register               8      port enable, word sent
counter parts (``xbar_control``)            128    part changes, or reset of its port
==========================================  =====  ==============================================

The two phase gates and the port gates serve registers that spread over several clock regions, and
the layout copies each of them into every region that its registers occupy, with the same enable
(2.5). Every gate is named for its divided clock, and ``clk_div2`` and ``clk_div4`` are generated
clocks on all of these gate outputs, with ``-edges`` {1 2 5} and {1 2 9} of ``clk_core``, so a divided
clock is high for half a ``clk_core`` period. The ``clk_core`` registers of a region hang on a core
region buffer at the level of the gates. All three clocks therefore share the root and the trunk, and
the two ends of a crossing differ only in their gate or buffer and their local tree.

A gate samples its enable at every ``clk_core`` edge, so each enable has one ``clk_core`` period,
even where it comes from ``clk_div2`` or ``clk_div4`` logic. The enable is used only at the edges that
the phase passes, and there it equals the enable that a gate on the divided clock would have taken.

Each group of gates takes the phase from registers of its own (``xbar_phase_enable``): one set for
the two phase gates of ``xbar_clkgen``, one in each ``xbar_port_idle`` for that port's gates and the
unit gates behind them, and one for the counter gates of ``xbar_control``. Every set samples
``div_align`` and the counter's decode of P at the same ``clk_core`` edges as the counter's own
registers, so all sets hold the same values and give the same enables. The copies carry a keep
attribute, because synthesis would otherwise merge them. The paths into a set are register to
register in one period, or from ``div_align`` within its port budget, and may cross the strip. The
path from a set to its gates stays near the group, so a gate whose clock pin lies ahead of the
registers below it still has most of a period for it. The phase gates of ``xbar_clkgen`` serve
registers along the whole strip, so the layout places their set at the centre of the strip, and
its enables run at most half the strip to the gate copies. In test, ``scan_mode`` forces every
enable high, so the sets cannot be observed in capture and their faults are not covered.

The routed R14 had one set in ``xbar_clkgen`` at the west edge, whose clock branch was the latest of
the trunk, and its enables crossed the strip to the gates at the east end in the period. A gate's
clock pin lay about 180 ps ahead of the registers, and the gate enables missed their checks by up to
140.9 ps once extracted (runs/routing.rst, section 17).

Logic on ``clk_core`` works from a phase ``core_phase`` and a flag ``core_hold``. ``core_phase`` is
0 in the cycle that begins at a ``clk_div4`` edge and 2 in the cycle that begins at the ``clk_div2``
edge between two ``clk_div4`` edges. It is 1 and 3 in the cycles after those, and it holds at 3
until the next ``clk_div4`` edge. ``core_hold`` is high in the held cycles, which only an alignment
adds (2.3), and core schedules do nothing in them. Every domain therefore sees two ``clk_div2``
edges and four working ``clk_core`` cycles in each ``clk_div4`` period.

Apart from ``div_align`` and the counter's decode on their way to the gate groups, no phase signal
crosses the strip. Each ingress, each egress and each end of the crossbar rebuilds
``core_phase`` and ``core_hold`` in its own ``xbar_phase_local``, from two registers that toggle on
its own ``clk_div2`` and ``clk_div4`` branches and are compared on ``clk_core``. In reset the
rebuilt phase holds at 3.

2.3 Alignment
-------------

The chip clock controller marks its ``clk_div4`` rising edges with ``div_align`` so that the divided
clocks of the block and of its neighbours agree. A high level sampled at ``clk_core`` edge k
declares k to be a ``clk_div4`` rising edge of the chip. If ``core_phase`` reads 0 in the cycle
following k, the pulse agrees and nothing changes. Otherwise the block withholds the ``clk_div4``
edge that the old phase would give, restarts P so that its next ``clk_div4`` edge comes at k + 4,
and sets the sticky bit ``align_mismatch``. The ``clk_div4`` period in progress then lasts 5, 6 or 7
``clk_core`` cycles instead of 4. The ``clk_div2`` edge inside it still comes two cycles after its
start, and ``core_phase`` then holds at 3 until the new edge, so only the second ``clk_div2`` period
grows. Divided periods therefore never shorten.

The outcomes of the usual cases follow from that rule:

- Inside the block, an align during traffic loses or repeats no transfer, because every schedule
  counts working cycles. Latency in nanoseconds grows by the added cycles.
- At the ports, an align during traffic lengthens a divided period of the block but not the
  periods of a neighbour that already agreed, so for that period their edges no longer pair up. One
  transfer in each direction may then be lost or repeated on every link, and likewise on
  AXI4-Lite. This is a property of the interface and not a fault of the block, and the chip
  controller should move the phase only while the links and the control fabric are idle or in
  reset.
- Two aligns are handled one after the other. A second pulse that agrees with the first changes
  nothing. A level held high over several ``clk_core`` edges acts as one pulse at its last edge, and
  no ``clk_div4`` edge passes after the first edge at which it is high, until 4 ``clk_core`` cycles
  after the last.
- With no align the dividers keep the phase that the counter took at power-up. The block works and
  leaves reset, but its ``clk_div4`` matches the chip's only by chance, so link and AXI timing holds
  only after a pulse. A four-state simulation needs one pulse, since P starts unknown.
- An align during reset moves the phase in the same way, and the reset then ends on a ``clk_div4``
  edge of the new phase. The reset holds ``align_mismatch`` at 0.
- The phase registers of the gate groups (2.2) have no reset and power up independently, so before
  the first ``clk_core`` edge two groups may pass different edges. From the first edge on they agree,
  and the reset that follows power-up clears whatever the gated registers took in between.

2.4 Modes
---------

Two modes are timed. In ``func``, ``scan_mode`` and ``scan_en`` are held at 0 and the three
functional clocks run with the port budgets. In ``shift``, only ``scan_mode`` is held, at 1. A root
multiplexer then selects ``scan_clk``, ``scan_mode`` holds both phase enables high, and ``scan_en``
opens every gate during shift, so ``scan_clk`` is delivered to every flop over the functional tree and
the dividers are bypassed. ``scan_en`` is constrained as an input relative to ``scan_clk``. Every port
has an input or output delay in both modes. The flow's own constraints leave ``scan_mode`` and
``scan_en`` free, so that repair sees the paths of both modes.

2.5 Clock trees
---------------

All three clocks run on one tree. The clock multiplexer and the root buffer stand at the west end of
the centre line beside the clock pins. From the root buffer one trunk of BUFx16f runs east beside the
centre line, with a repeater at the first quarter of the strip and two buffers at the centre, each of
which drives the spine of one half to a column buffer in the middle of each 60 um column. The
trunk's runs keep to two rows between the M6 supply straps, which lie just north of the centre line:
the root net and the repeater's net run 1.9 um south of it, the two spines 3.8 um north of it, so no
two trunk nets share a row at any x. The trunk's nets are routed globally first, alone; the global
route of every other net then gets half of M6 along the trunk's runs, and the trunk's nets get the
guides of their own route back, which the detailed router follows. The route stage fails if a trunk
net's guides are more than 10% and 4 um longer than its pins need (``tests/check_trunk_route``).
With every trunk cell on the centre line, under the straps, run R16's global router took the
repeater's net and the east spine on stepped detours, and one column's registers arrived about
50 ps late; with the trunk rows alone, R17's first route stage still took the west spine 34 um
out of its way around the crossbar's buses on M6. Every
column buffer sees about 450 um of wire and three cells after the root buffer, and no run is longer
than about 120 um. A column buffer drives tap buffers, each at the centre of up to 12 branches that
lie together. A branch is one gate of 2.2, or for ``clk_core`` registers one core region buffer, and
each region (one column, north or south of the centre line) has its own copies of the phase gates
and of the port gates that serve it. A branch serves at most 120 registers, so a larger group is
cut into slabs, and the tree builder makes a local tree of one level under each branch, with
clusters of up to 24 registers within 40 um. Every trunk and tree cell is SLVT. The RAM clock pins
join the nearest leaf of their own clock after the local trees are built, because the builder would
give them a macro tree that arrives well ahead of the registers.

The trunk runs on M6 and turns on M7 under a wire rule of its own with twice the spacing. The width
table of both layers allows 0.032 um and then 0.16 um only, and the kit's extraction rules know one
width per layer, so a wide trunk shows no less resistance at sign-off than a minimum one (DR-31).
Every stage before global routing therefore times clock wires with M6's resistance and the
capacitance that extraction gives a minimum-width M6 wire (0.103 fF/um, against 0.176 fF/um in the
layer's estimate), and the repeaters keep each run short enough for it.

The insertion budget is split by segment below, in picoseconds at the slow corner with the late
derate. The measured figures are the means and worst cases of the clock script on the balanced tree
of run C8, before routing. The trunk segment runs from the root buffer to the branch inputs and so
holds the taps and the padding.

==============================  ==========  ====================  ================================
Segment                         Budget      C8, ``clk_core``      C8, divided clocks
==============================  ==========  ====================  ================================
root (multiplexer, buffer)      55          48.5                  48.5
trunk (run, spines, columns,    195         194.2                 179.7 and 184.2
taps, padding)
branch and local tree           100         49.7, at most 85.1    64.5 and 68.9, at most 95.2
total                           350         310.1 at most         322.3 and 318.2 at most
==============================  ==========  ====================  ================================

The divided clocks share the structure and so the ``clk_core`` budget, which leaves them 70 ps under
their own 420 ps limit. The trunk's mean and the branch's mean do not add up to the worst register,
which sits behind the latest branch. The padding step delays each branch whose mean register latency is more than
30 ps ahead of the latest branch with buffers at the branch input, so the latest branch sets the
insertion and the skew inside a clock stays under 80 ps. A crossing pairs two branches of the same
trunk, so its arrival difference is that of two branches and their local trees, and the root and
the trunk are common to both of its ends.

The global route's estimate times every wire with its layer's own capacitance (0.176 fF/um on M6),
and on it the same tree reads 405.0, 415.1 and 404.7 ps at most, with the trunk segment at 243.8 to
263.0 ps (run R13). Which of the two capacitances the trunk's wires have among their neighbours is
decided by the routed and extracted design. On the detail-routed R13, extracted with the kit's
rules, the trunk segment came to 216.2 to 233.4 ps and the latest registers to 366.1, 376.7 and
363.3 ps, with skew at most 59.0 ps and crossings at most 49.0 ps at both corners. The divided
clocks therefore meet their limit, and ``clk_core`` misses 350 ps by 16.1 ps, because its trunk
takes about 40 ps more than the segment budget.

2.6 Idle ports
--------------

Each port has two clock gates in its ``xbar_port_idle``, one on its branch of ``clk_div2`` and one on
its branch of ``clk_div4``, 16 port gates in all. The ingress and egress of the port run on the
gated branches, and the gates of the egress buffer words and of the transmit data register take the
port's enable into their own (2.2). A port is quiet in a
``clk_div4`` cycle when all of the conditions below hold.

========  ========================================================================================
Part      Condition
========  ========================================================================================
Links     ``rx<p>_peer_up`` and ``tx<p>_peer_up`` low, both links down at the port, and its own up
          levels high, so the port is out of reset
Ingress   all 32 cells free, no lookup outstanding or answered, no request to the arbiter, no
          abort, no cell being filled and no counter event
Output    output p down (3.9), so no packet owns it and the arbiter grants it nothing
Egress    buffer empty, no packet or cell open, transmitter idle, credit count 0, no discard
          period running (3.8) and no counter event
========  ========================================================================================

A port that has been quiet for 8 consecutive ``clk_div4`` cycles (two slots) at the last
``clk_div4`` edge of a slot is idle from the next slot boundary, and both of its gates are closed
from that boundary on. It stays idle until a slot ends in which either peer level was sampled high
in any cycle, and both gates open again at the boundary that follows. The gates change only at slot
boundaries, so the gated logic misses a whole number of slots, and the slot counters behind the
gates are still aligned with the arbiter and the crossbar when they open. These counters hold only
the cycle within a slot. The slot number, which names the calendar entry, is kept by the arbiter,
which is never gated. The peer levels at the deciding edge count as well, so a level sampled high
at that edge keeps the gates open. The local reset of the
port opens both gates in the cycle it rises, so the gated registers see a reset at the same edges as
the rest of the block.

The registers below stay on the ungated branches.

=====================================  ===============================================================
Registers                              Reason
=====================================  ===============================================================
idle decision (``xbar_port_idle``)     samples the peer levels and closes and opens the gates
local resets (``xbar_reset_local``)    must reach the gated registers
phase rebuild (``xbar_phase_local``)   the port's ``clk_core`` logic needs its phase in every cycle
settings on arrival                    a register write while the port is idle takes effect as usual
transmit up levels and credits         credits that the receiver sends as the link comes up are
                                       counted while the port wakes
=====================================  ===============================================================

While a port is idle nothing reaches its gated logic. Its receiver sends no credit, so a sender has
nothing to send, and a word sent without a credit is discarded as on any link that is down. Its
transmit credits are counted on the ungated branch. The arbiter grants nothing to an input without
requests or to an output that is down, so no select, beat or close reaches the port, and the stream
table answers no lookup because none is outstanding. The counters belong to the control unit, which
is not gated, and the port's counter events are all low when its gates close. ``STATUS`` shows both
links down and the output down, as for any port whose links are down. An assertion in the top level
checks in every run that no grant, select, beat, close or lookup answer reaches an idle port.

An idle port wakes with a delay. Its receiver first samples the sender's level at the boundary at
which the gates open, so ``rx<p>_credit`` starts 1 to 4 ``clk_div4`` cycles later than at a port
that was not idle. The transmitter's discard period of 3.8 and the ``tx_link_up`` bit of ``STATUS``
likewise start up to 4 ``clk_div4`` cycles later, so the output is offered to the arbiter again up
to one slot later than 3.8 gives. A peer level that is sampled high in only one cycle still wakes
the port, and the port then becomes idle again two to three slots after the level has fallen. An idle
port's registers stop, but the clock pins of its gates and of the delay buffers in front of them
still toggle at ``clk_core`` (DR-33).

In shift mode
``scan_en`` opens every port gate.

3. Units and data flow
======================

3.1 Units
---------

The RTL units are listed below. Kit cells and macros appear only inside the wrappers
``xbar_queue_ram``, ``xbar_table_ram``, ``xbar_calendar_ram``, ``xbar_clock_gate``,
``xbar_clock_mux``, ``xbar_clock_buffer`` and ``xbar_sync``.

=====================  =====  ================  ============================================================
Module                 Count  Clocks            Function
=====================  =====  ================  ============================================================
``xbar_clkgen``        1      root, core        root multiplexer and buffer, phase counter and enables,
                                                phase gates, alignment
``xbar_reset``         1      root, core        synchronizes ``rst_n`` and drives ``reset_release``
``xbar_reset_local``   47     core, div4        reset of one unit or register group, taken from
                                                ``reset_release`` beside its loads
``xbar_phase_enable``  10     core              phase enables of one group of clock gates, sampled beside
                                                the group
``xbar_phase_local``   32     all               ``core_phase`` and ``core_hold`` rebuilt from the unit's
                                                own divided clocks
``xbar_ingress``       8      div4, div2, core  receiver, receive credits, lookup request, cell forming, 17
                                                queues, queue memory port
``xbar_stream_table``  1      core              arbitration of the lookups of 8 ports and control, table
                                                RAM, sweep
``xbar_arbiter``       1      div2              calendar RAM, match, ownership, owed reservations,
                                                readiness and credit counts, down outputs
``xbar_crossbar``      1      core, div2        input registers, select registers, output multiplexers and
                                                registers
``xbar_egress``        8      core, div2, div4  beat packing, buffer, transmit credits, link transmitter
``xbar_control``       1      div2              AXI4-Lite slave, registers, counters, table and calendar
                                                access
``xbar_port_idle``     8      div4, div2, core  idle decision and the two clock gates of one port
=====================  =====  ================  ============================================================

The memories are listed below, with the sizes of the kit's abstracts.

=====================  ===================  =====  ============  ============  ===================================
Wrapper                Macro                Count  Clock         Size (um)     Contents
=====================  ===================  =====  ============  ============  ===================================
``xbar_queue_ram``     ``fakeram_256x64``   8      ``clk_core``  16.72 x 42.0  queue memory of one input, 32 cells
``xbar_table_ram``     ``fakeram7_256x32``  1      ``clk_core``  8.36 x 42.0   one entry per stream
``xbar_calendar_ram``  ``fakeram_32x46``    1      ``clk_div2``  6.08 x 11.2   one entry per slot, 32 bits used
=====================  ===================  =====  ============  ============  ===================================

A RAM's read data is valid only in the clock cycle after a read with its chip enable high, and no
logic samples it at any other time.

3.2 Cells, slots and reset
--------------------------

A 64-byte cell holds 8 link words, or 16 crossbar beats of 32 bits. A slot lasts 16 ``clk_core``
cycles (8 of ``clk_div2``, 4 of ``clk_div4``), and in each slot every input can send one cell across
the crossbar. Within a slot, cycle c = 4q + ``core_phase`` runs from 0 to 15, where the quarter q
counts ``clk_div4`` cycles. Slots are numbered 0 to 31, and the number indexes the calendar. Each
unit counts slots itself, and core counters advance only while ``core_hold`` is low. At full rate an
output carries a cell every 8 ``clk_div4`` cycles, or one cell in every second slot.

Only the ``rst_n`` synchronizer and the register ``reset_release`` behind it are shared. Every unit,
each end of the crossbar and each large register group of the control unit takes ``reset_release``
through its own ``xbar_reset_local``, which is two ``clk_core`` registers and a ``clk_div4``
register placed beside its loads. That register resets the unit's logic in all three domains,
because it changes only at an edge that the three clocks share. The copies have equal depth, so
every unit leaves reset on the same ``clk_div4`` edge, and every slot counter is then at slot 0.

3.3 Stream lookup
-----------------

The stream identifier is byte 0 of a packet's first word. As in the routing switches of the
Evolutionary Switched Serial Studio Interface (ESSSI), sections 3.3 and 3.4, it indexes a RAM whose
entry has one bit for each output and a bit that strips the header, and here also a traffic class.
The zone mask of the input then limits the outputs it may reach (Fibre Channel switching, section
11.2.4). The interface specification gives the entry fields in section 5 and the forwarding rules in
section 4.

``xbar_stream_table`` makes one RAM access per ``clk_core`` cycle. It serves the eight port
requesters round robin, and the control requester only in a cycle in which no port request is
pending. A port request therefore waits behind the other seven ports at most, and it is granted
within 8 ``clk_core`` cycles of its arrival. The four-phase handshake through the ``clk_div2``
registers of an ingress brings a port's next request to the table no sooner than 9 ``clk_core``
cycles after its grant, so the ports take at most 8 of any 9 consecutive cycles, and a control
request is granted within 9. Each requester has one request outstanding and drives it from a
register of its own domain, and the table takes every request into a register of its own on arrival.
The handshake has four phases (request up, done up, request down, done down), and the table holds
its result stable while done is high. A port keeps packets whose lookup has not yet returned on a
lookup-pending list, built like its queues, so that its link never waits inside its credits. After
reset a sweep writes 0 to all 256 entries, and lookups and control accesses wait until it ends.

3.4 Queues
----------

Each input has 17 queues. Every output has a reserved and a best-effort queue, and the stream's
traffic class picks between them. A single multicast queue takes packets with two or more
destinations. Queuing by output keeps a cell for a blocked output from holding up cells behind it
(head-of-line blocking, Fibre Channel switching, section 11.1.3). Head, tail and count of each
queue, the next-cell pointers and the free list are flops. A cell also carries its length (1 to 8
words), a first and a last flag, the empty count of its last word, its multicast set and its queue.

Crossbar cells are formed from the words that will be forwarded. Without header strip they match the
received link cells. With header strip the header word is not forwarded, so every crossbar cell of a
packet but the last carries 8 forwarded words, and each crossbar cell is exactly one link cell on
the transmit side. A stripped crossbar cell then takes the last 7 words of one received link cell
and the first word of the next.

The 32 cells of an input form one pool, limited per queue by the input's ``QUEUE_CAPS`` register. A
cell enters a queue only if the queue holds fewer cells than the cap of its kind. A best-effort or
multicast cell also needs at least as many free cells, besides itself, as the reserved queues still
lack to reach their minimum, summed over the 8 of them as max(0, ``min_reserved`` - count). A packet whose first cell is
refused is dropped whole, and one refused a later cell is cut (3.10). Caps of 32 or more never bind.
With ``min_reserved`` at 4 or more the minimum claims all 32 cells, and no best-effort or multicast
cell enters while the reserved queues are empty.

3.5 Queue memory and cut-through
--------------------------------

Each queue RAM is single-port on ``clk_core`` and serves four accesses per ``clk_div4`` cycle.
``core_phase`` assigns them as listed below.

==============  ================================================
``core_phase``  Access
==============  ================================================
0               write of the word taken at the ``clk_div4`` edge
1               read of an even word of the slot's cell
2               spare
3               read of an odd word of the slot's cell
==============  ================================================

Word w of cell c is at address {c, w}. Word w of the cell granted for a slot is read in slot cycle
2w + 1, so a cell is read in one slot, twice as fast as it arrives. A read repeats through any held
cycles, so that its data is still valid in the next working cycle.

Since the read outruns the arrival, a cell can leave before it is complete only if its slot starts
late enough (Fibre Channel switching, section 11.1.5). A head cell is therefore requested for a slot
only if, for every sender that keeps the link rule, each word is written before it is read. The
request that a match uses is registered in the ``clk_div4`` cycle two before the slot. A sender
cannot pause inside a link cell, so a head cell that is still being filled is requested only for a
slot that begins 5 or more ``clk_div4`` cycles after its first word was on the pins. Word 7 is then
written in cycle 8 and read in slot cycle 15, three ``clk_core`` cycles later. The rule applies to
every cell of a packet, not only to the first.

With header strip the last word of a crossbar cell is the first word of the next link cell. A sender
that is bound by a credit for that cell must send its first word in the cycle after the current
cell's last word (the link rule, interface specification, 3.2). The ingress takes one flag per link
cell, in the ``clk_div4`` cycle in which word 2 of the cell is in its input register, from its count
of credits outstanding. For a cell that keeps the link rule, that count holds the credits sent up
to and including the cycle 4 before the cell's last word, less the link cells started, which is
exactly what the rule counts. With the flag set, a
stripped head cell that is still being filled is requested under the rule above shifted by one
word, for a slot that begins 6 or more ``clk_div4`` cycles after the link cell's first word was on
the pins. The flag is visible from cycle 4, two cycles before such a slot. The last word is then
written in cycle 9 and read in slot cycle 15, three ``clk_core`` cycles later.

Without the flag the sender may pause before the next link cell for any time, and the head is
requested only once its packet has ended or the first word of its next link cell is being written. A
pause while the flag is set is a gap, which breaks the link rule, if the packet's lookup has set the
strip bit by the cycle in which the pause is judged (interface specification, 3.4). The packet is
cut, and if the crossbar cell that needs the missing word is already being read, the word reaches
the egress with its written bit at 0 and ends the packet there (3.8). A pause in any other packet
clears the flag and is left to ``STALL_TIMEOUT`` (3.10). An unstripped head never waits for the next
link cell, and a stripped packet whose lookup has not returned has no head in a queue, so after the
cleared flag its head is requested under the rule without the flag.

The last word of a stripped crossbar cell is read from the next cell of its packet. That cell
follows the head in its queue, or it is the head of the pending list at the dequeue, or it is
allocated later from the link. A pending head that is a first cell belongs to a new packet, which
the sender opened in place of the next link cell (an early sop). The word is then not read, and it
crosses with its written bit at 0, so the cut packet ends at the egress as above and never carries a
word of the new packet.

3.6 Arbiter
-----------

``xbar_arbiter`` matches inputs to outputs once per slot, in a single ``clk_div2`` cycle and from
registered inputs only. Each ingress registers its requests at the end of ``clk_div2`` cycle 4 of
slot N. In cycle 5 the arbiter qualifies them with the ownership and readiness that its registers
will hold in cycle 6, and with the calendar entries, owed reservations, token and priority diagonal,
none of which changes at that edge, and registers the qualified requests beside the match.
The match for slot N + 1 is computed from these registers in cycle 6, and its result is registered
at the end of cycle 6. A grant stays stable from cycle 7 of slot N through cycle 6 of slot N + 1.
Each ingress takes the granted head off its queue at the next ``clk_div2`` edge and reads it in
slot N + 1.

Cycle 6 is the last cycle that can hold the match, because the ingresses dequeue and the crossbar
takes its selects at the end of cycle 7. A match in cycle 5 would not shorten the latency of 4. It
would read the same requests, which the request rule of 3.5 takes in the ``clk_div4`` cycle two
before the slot, and its grants would wait one cycle longer for the boundary. An abort that arrives
in cycle 6 would then need a cancel of its own after the match. With the match in cycle 6, the
request wires across the strip and the qualification get a cycle of their own, and every later step
keeps its timing.

The calendar entry of a slot gives, for each output, a valid bit and the input reserved for it.
During slot N the arbiter reads the entry of slot N + 2, so that the match for slot N + 1 knows the
reservations of that slot and of the one after it. An output is reserved in a match for the lowest
input that it owes reservations to (see below), and otherwise for the input that the slot's entry
names. With ``calendar_enable`` at 0 no output is reserved and every slot is matched round
robin. An input gets at most one grant, from the first of the stages below that serves it:

1. Drain. A head that continues a packet which no longer holds its output, because the packet was
   aborted, ended early at the egress or lost a down output, is granted without a select, so the
   ingress frees the cell.
2. Reserved. Each input that an output is reserved for picks one cell. This is its multicast head
   if every output of the set is reserved for it, free and ready. Otherwise it is the oldest of its
   reserved unicast heads for the outputs reserved for it (``oldest_reserved`` if that output is one
   of them, else the lowest-numbered one), either a new packet on a free and ready output or the
   next cell of its own reserved packet on a ready output. The grant covers the outputs of that cell
   and no others. In a match that follows refusals of the token holder (stage 4) in the two
   matches before it, no other input starts a new packet here on an output of the holder's head by
   the slot's calendar entry. Owed reservations are served here whether or not the holder was
   refused.
3. Continuation. The next cell of a packet that holds its outputs, of either class or multicast, is
   granted when all of those outputs are ready.
4. Multicast token. A rotating token names an input. The first input at or after it whose head
   starts a multicast packet claims all outputs of that head if every one of them is free and
   ready, held off for no other input and without owed reservations, in the same match in which the
   head is first requested. Until it is served, that input keeps the token and no new packet starts
   on those outputs in the later stages. A holder that is not served in a match is refused, and in
   the next match its claim needs only free and ready outputs, which no hold-off or owed closure
   keeps from it. The reserved stage still goes first, with owed reservations always and with the
   slot's calendar entries until the holder has been refused in two consecutive matches. A holder
   that can claim takes no part in the wavefront stage of that
   match, even when the reserved stage then takes one of its outputs. Once it is served, the token
   moves to the input after it. One new multicast packet of the best-effort class
   therefore starts in each match at most, so multicast flows from three inputs to disjoint pairs of
   outputs reach one cell per 12 ``clk_div4`` cycles, not 8 (DR-37). While ``DOWN_TIMEOUT`` is 0 no
   output is ever marked down, and a holder whose set includes an output without credit keeps the
   token as long as that output holds none, together with the other outputs of its set (DR-36). A
   claim that an abort cancels in the match cycle would still move the token on, which cannot happen
   while aborts reach the arbiter in cycles 1 to 5 only (DR-39). The reference model passes over a
   holder that an earlier stage has taken and serves or refuses the next input instead, which the
   block does not (DR-40).
5. Wavefront. A wavefront arbiter over the 8x8 matrix of new unicast packets of both classes,
   wrapped, and with a priority diagonal that moves on at every match, pairs whatever inputs and
   outputs are left, under the round-robin rule below. If one input has a reserved and a
   best-effort head for the same output, the reserved head is taken.

All five stages are evaluated in cycle 6, and their order is one of priority only. An abort that
reaches the arbiter in cycle 6 cancels the grant of its input and the selects of that grant, because
the registered requests may name cells that the cut has freed. A grant cancelled this way neither
toggles the packet bit of its queue nor takes ownership of its outputs, because both follow the
grants and selects that remain after the cancel. An abort that arrives earlier has already released
its outputs in the ownership that the qualification reads. An ingress raises an abort one cycle
after the cut or flush that causes it, and these fall in cycles 0 to 4 only: link cuts of a packet
whose first cell has left the pending list and flushes in even cycles, with such a cut seen in
cycle 6 applied in cycle 0, and cap cuts in cycles 1 and 3, with a refusal in cycle 5 moved to
cycle 1. A link cut of a packet whose first cell is still on the lookup-pending list sends no abort
(3.10). In the block as built, aborts therefore reach the arbiter in
cycles 1 to 5, and the cancel in cycle 6 acts only if that timing changes. ``tests/late_abort``
tests the cancel on a copy whose arbiter sees the aborts of cycle 5 in cycle 6 (9.2). A multicast
cell crosses once to its whole set (Fibre Channel switching, section 11.2.3), so its outputs are
granted together or not at all.

A head dropped after the match would not be covered by that rule, and the ingress drops none. From
the request that the match uses, registered at the end of cycle 4, to the dequeue at the end of
cycle 7, it removes no head that the request names, so every grant finds its cell. A cut that
empties a queue in cycle 4 withholds that queue from the request, a cut of a moved packet seen in
cycle 6 is applied in cycle 0 of the next slot, a cut of a packet still on the pending list removes
no head (3.10), a head is flushed only in even cycles other than 6 and only when none
of its outputs is up, which leaves it out of the request, and a later cell that a cap would refuse
in cycle 5 waits for cycle 1 of the next slot. A grant whose head had gone would leave its outputs
owned by a packet that never uses them, so the ingress asserts at every dequeue that the granted
head is there.

Each queue of each input has a packet bit. The arbiter toggles it when it grants a first cell of
the queue, and the ingress when it takes that grant, which carries a first flag for this. The bit of
the packet that holds an output is kept with the output, and an abort carries the bit of the packet
it ends. An abort therefore frees only the outputs of its own packet, never those of an earlier
packet of the same queue that still holds outputs.

An output belongs to one input and queue from the grant of the first cell of a packet until its
final cell is across, the packet is cut, or the output goes down. A head that starts a packet needs
free outputs, and any other head needs the outputs its packet holds.

An input waits for output o, in the sense of the rules below, while its reserved queue for o has a
head that starts a packet and is requested in the match, while a reserved or multicast packet of it
holds o, or while its requested multicast head starts a packet whose set includes o and every
output of that set is either named for the input by the slot's entry or owed to it. A head that is
queued but not requested, such as a stripped head that waits for the first word of its next link
cell (3.5), does not make its input wait. Each input keeps, for each output o, a count of the
reservations of o that it could not use, less the cells that it sent on o beyond its own and the
entries of other inputs that its packets held o across. The input is owed reservations of o while
its count is above 0. The counts obey these rules at every match:

1. The input named for o by the slot's entry gains one owed reservation of o when it waits for o,
   has a requested head for o (a reserved head, or a multicast head whose live set includes o), is
   granted no cell on o in the match, has no reserved or multicast packet that continues on o (one
   that holds o with its next cell for o requested), and either o is owed to another input or the
   reserved stage grants it nothing. An input that the reserved stage serves on another of its
   reserved outputs in that match therefore gains one of o only when o is owed to another input, and
   a packet that pauses between link cells gains nothing at the entries it holds o across.
2. Output o is reserved for the lowest input that is owed reservations of o. That input pays one
   back for each cell that the reserved stage grants it on o in a match whose entry does not name it
   for o. Once an input no longer waits for o, its count of o is dropped if it is above 0, and if it
   is below 0 it is dropped in the first match in which no input is owed reservations of o.
3. A reserved or multicast packet takes one from its input's count of o in each match in which the
   entry names another input for o that gains one, or that stays at 32 only because of the limit,
   while a continuation cell of the packet is granted on o outside the reserved stage or still
   crosses from the match before, or while the packet holds o, o is ready and o took no cell in the
   match before. A count moves by one at most in a match, so a payment and a charge in one match
   take one together.
4. Counts stay between -32 and 32, and the counts of an output are cleared while
   ``calendar_enable`` is 0 or the output is down.
5. While any input is owed reservations of o, no new packet starts on o in the token or wavefront
   stage, except by the claim of a refused token holder.
6. While ``calendar_enable`` is 1, in the match for the slot before one whose entry names input i
   for o, no input other than i starts a new packet on o in the token or wavefront stage while i has
   a requested head that this reservation can serve: a reserved head for o that starts a packet, or
   a multicast head whose whole live set that entry names i for. The claim of a refused token
   holder is exempt.

A reserved input that finds its output held by a packet, unready, or owed to a lower input therefore
loses no reservation while its head stays requested. An input whose head is not requested in a
match, because the sender pauses between link cells, loses its owed reservations of that output
unless a packet of it holds the output. Its owed reservations are served at every match in which the
output is free and ready, ahead of the token and wavefront stages, and no other packet starts on the
output meanwhile, except the claim of a refused token holder. The sum of the positive counts of an
output grows by at most one per slot and only while the named input waits, so a packet that holds
the output for H slots adds at most H/2 to it under the densest calendar of the interface
specification (5.5), which puts reservations of one output two slots apart. Packets have no upper
length, so the cap comes from the pool instead. An input holds at most 32 cells, so it never has
more cells waiting for an output than a full count can serve.

A payment shrinks the sum of the positive counts of an output only in a match whose entry names no
waiting input for the output. A payment in a match whose entry names another waiting input moves the
reservation to that input, which gains one. Owed reservations therefore drain at the output's
unreserved rate, in the slots that no waiting input is named for and in which the output is ready,
and never on an output that its reservations keep fully busy. An output carries at most one cell in
every second slot, so a stream of full cells reserved every second slot (interface specification,
5.5) books it fully. Such a stream that falls behind, because a packet of several cells started
while the stream paused and held the output across its reservations, stays behind by those cells.

Each input is paid only the reservations that it gained, less the entries of other inputs that its
reserved and multicast packets took. A packet is charged for every entry of another waiting input
that its continuation cells take or that it holds idle while it pauses between link cells, so every
reservation that another input gains behind it is repaid from its own count. A cell that a payment
or the input's own entry grants is not charged in either of the two matches that it takes, because
the payment or the entry already counts it, and cells sent in slots that no entry names cost no
input a reservation and are not charged. A charge stays while the input waits for nothing only as
long as another input is owed reservations of the output, so its next gains repay it, and it is
dropped once those are paid. A lower input that sends more cells than its reservations, or whose
packets hold the output for longer than their cells take, therefore takes none of a higher input's.
Its extra first cells compete in the token and wavefront stages, which no owed output serves, its
own entries bring it nothing while its packet continues, and its later gains, including the one of
its own entry when that entry pays the higher input, repay the charges before it is owed again. A
stream that offers at most one cell per reservation therefore keeps up under best-effort load of any
packet length and beside a lower reserved input that sends more than its reservations or pauses
inside its packets, unless the reservations keep the output fully busy. A cell of such a stream
waits beyond its latency without contention (4) only while packets that started on the output before
the cell was waiting still hold it, while lower-numbered inputs are served the reservations owed to
them, and when a refused token holder takes the output. The holder takes a reservation that the
slot's entry names only after it has been refused in two consecutive matches and only while the
output has no owed reservations, and the reservation then becomes owed and is served at the next
match in which the output is free and ready. A back-to-back stream of best-effort multicast packets
over a reserved output therefore leaves the reserved stream its slots, because every new head of the
stream is a new holder, which the reserved stage goes ahead of. The link rules do not bound the
first of these waits, so no fixed worst latency can be given for such a stream. With reservations
every fourth slot, one 8-word packet per reservation and three inputs sending best-effort packets of
1 to 4 cells to the same output, the worst latency of the last quarter of the stream exceeds that of
the first quarter by at most one slot, which the testbench checks.

Rule 6 holds the output only for a head that the reservation can actually serve, so no stage ever
waits for a later one. The reserved stage needs only free and ready outputs, and so does a refused
token holder. Hold-offs, owed closures and the token act on the token and wavefront stages alone,
and a holder refused in two consecutive matches keeps other inputs from starting packets on its
outputs by calendar entries in the reserved stage. A refused holder therefore waits for the packets
that hold its outputs, which continue and end, for readiness, for the owed reservations of its
outputs, and for two matches at most for the calendar entries. Owed reservations drain at the
output's unreserved rate, so a holder waits as long as a reserved stream that keeps its head
requested books an output of its set fully. An owed output serves nothing but its reserved input
and the refused holder, and the inputs with owed reservations of one output are served lowest
first, so an input waits only for lower-numbered ones. Every chain of waits therefore ends at the
lowest input with owed reservations, which is served once the packets that hold its outputs end, at
the refused holder, or at such a packet.

A chain can also pass through the link. A stripped head waits for the first word of its next link
cell, that word waits for a credit, and the credit waits for a free cell of the same input, which
only a grant of another head of that input can give. The head is not requested meanwhile, so its
input does not wait for the output, gains and keeps no owed reservation, and holds no other input
off. The
input's other heads are then served as any other, and the chain ends when one of them is granted.
No reservation, hold-off or token therefore holds cells for good under any calendar that the
interface specification (5.5) allows.

The wavefront stage serves the inputs of each output in cyclic order from a pointer that the output
keeps, which reset sets to input 0. When the wavefront grants the output, the pointer moves to the
input after the one granted, except in a match in which the output is held for the reservation of
the next slot (rule 6), where only the reserved input can be granted. The wavefront meets the
requests for an output in a sequence that the priority diagonal sets, and the output sees a request
only when no input that requests it in this stage later in that sequence comes before it in the
cyclic order, counting only inputs that no earlier stage serves and that do not hold a claiming
token. The first request that the output meets is therefore that of the input whose turn comes
first, and the output goes to another input only when that one takes another output in the same
match.

While k inputs wait for an output and nothing else serves them, the output grants them one packet
each in the cyclic order of their numbers, so every one of them is served once in any k consecutive
grants, whatever the pattern in which the output is ready. An input that is held off keeps its
place, because no other input starts a packet on the output in that match and the reserved input's
grant leaves the pointer where it is.

The input at the pointer may be served by an earlier stage while it requests the output in the
wavefront, for example by the next cell of a packet on another output. If the output is free, ready,
without owed reservations and outside the token holder's set in that match, the wavefront starts no
packet on it and the pointer stays, once between two wavefront grants of the output. The input is
therefore still first in the next match, and it loses its turn only when an earlier stage serves it
again before the output's next wavefront grant, in a match in which the output goes to an input
after it. It then waits for the next round. An output that carries the cells of one packet from
every second slot, in the parity in which another output starts new packets, therefore no longer
keeps an input from the other output for good. Each round costs the output one idle match at most.
An output also stays idle in a match when every input that it sees takes another output in the
wavefront, and its pointer then stays where it is. The pointers and the masks come from registers and are formed beside
the reserved stage, so they meet the wavefront only at its request inputs.

Each grant charges every one of its outputs 8 words and one transmit credit, and so does a close,
because the closing word is a link cell of its own (3.8). The egress gives words back as they leave
its buffer, along with the words that a short cell or a closing word leaves unused, and it reports
the credits it holds. An output is ready for a slot when these counts meet the rule of 5.7.

3.7 Crossbar
------------

Each input drives its own bus of 32 data bits and 3 tag bits from ``clk_core`` registers in its
queue memory port. The bus carries beat b of the slot's cell during slot cycle b + 3, so beats 13 to
15 fall in cycles 0 to 2 of the next slot. Beat 2w carries bits 31:0 of word w and beat 2w + 1
carries bits 63:32. The tag bits are listed below.

====  ============  ============  ============
Beat  ``tag[2]``    ``tag[1]``    ``tag[0]``
====  ============  ============  ============
even  written       sop           eop
odd   ``empty[2]``  ``empty[1]``  ``empty[0]``
====  ============  ============  ============

The written bit is set when the queue RAM held the word at the time of the read. With the request
rule of 3.5 it is 0 only when a sender broke the link rule. Beats after the eop word of a cell carry
no meaning, and an idle input drives zeros.

The crossbar registers each bus once more beside its ingress, so beat b leaves the input register in
slot cycle b + 4. Each output has a select register {valid, input} beside its multiplexer. The
arbiter's select for slot N + 1 is taken into a ``clk_div2`` register there at the end of
``clk_div2`` cycle 7 of slot N, and it is loaded into the select register as slot cycle 3 of slot
N + 1 ends, so that it covers the beats of cycles 4 to 19. The 8:1 multiplexer feeds an output
register beside the egress, which sees beat b in slot cycle b + 5. Each end of the crossbar has its
own reset copy and phase, so only the beats run along the strip.

3.8 Egress
----------

The egress pairs the beats in ``clk_core`` registers and writes word w with its tags into its buffer
at the ``clk_div2`` edge that ends slot cycle 2w + 7. The buffer is built of flops and holds
``EGRESS_DEPTH`` words plus a fixed landing buffer of 4 words. ``EGRESS_DEPTH`` is a parameter of
the top level, and full rate holds at any value from 6 to 12. Its default is 6, the value in that
range that comes nearest the planned cell count, which gives 10 words of storage per egress. The
transmit register takes one word at each ``clk_div4`` edge while words remain. While the buffer is
empty, a word stored at a ``clk_div4`` edge is taken at that edge, so the first word of a cell is
taken at the edge that ends slot cycle 7.

Each crossbar cell is sent as one transmit link cell and spends one credit with its first word. The
egress counts the credits of its output and clears the count while the link is down. A word whose
written bit is 0 ends the packet. It is sent with eop, data 0 and empty 0, the rest of the packet is
discarded, and ``tx_truncated`` counts it. When the arbiter asks for a close, the egress ends the
open packet with a closing word, which has eop set, data 0 and empty 0. Every earlier cell of an
open packet holds 8 words, so the closing word always starts a link cell of its own and waits for a
credit. The arbiter asks for a close in place of a cell, for the first slot whose match follows the
abort and finds the output ready, and starts no new packet on the output in that match (3.6). For an
abort that reaches the arbiter in slot N the closing word is therefore stored as slot cycle 7 of
slot N + 1 ends if the output is ready in the match of slot N, and otherwise at the same point of a
later slot. It follows the last word of any cell already granted to the packet, and it is stored at
least one slot ahead of the next packet's first word, so the buffer always sends it first.

When its transmit link comes up, the egress discards whatever arrives for 4 slots (32 ``clk_div2``
cycles) before it offers the output to the arbiter again, because cells granted before the arbiter
saw the link fall can still arrive for about 2 slots. Credits that arrive meanwhile are counted.

3.9 Down outputs
----------------

An output is down while its transmit link is down and for the 4 slots after it comes up (3.8). It
is also down once its credit count (credits received and not yet spent) has stayed at zero for
``DOWN_TIMEOUT`` ``clk_div4`` cycles, whose reset value is one calendar period. It recovers at the
next slot boundary after a credit arrives while its link is up. The count of cycles without a credit
restarts whenever the transmit link is down, so an output whose link falls and comes back, an idle
port's included (2.6), starts again as a live output once its discard period ends. The arbiter sends ``output_down`` to
every ingress, each through a register of its own placed beside that ingress. Each ingress discards
and counts the cells queued for a down output, removes it from multicast sets at lookup and at the
queue head, and discards a multicast cell left with no output. The down state changes only at slot
boundaries, after the ingresses have taken the slot's grants. The arbiter frees the output and has
the egress close an open packet. Packets that lose a cell this way are cut (3.10).

3.10 Cut packets
----------------

Once the first cell of a packet is queued, the packet can no longer be dropped whole, because its
first cells may already have crossed. It is cut instead when a cap refuses one of its later cells,
when it loses a cell to a down output, when its receive link goes down, when a receive link error
ends it, or when no word of it arrives for ``STALL_TIMEOUT`` consecutive ``clk_div4`` cycles in
which a credit is outstanding. A sender that waits for a credit is therefore never cut. The ingress
then frees the cells of the packet that are still queued, discards whatever words of it arrive
before the next sop, and counts ``rx_truncated``. If a grant has already taken the packet's first
cell off its queue, the ingress also sends the arbiter an abort that names the queue and carries the
packet's bit (3.6). The arbiter frees every output the packet holds and has each of those egresses
close the packet. A packet whose first cell is still queued holds no output, so its cut sends no
abort, and a packet ahead of it in the same queue keeps its outputs and leaves whole.

The last three causes are link cuts, which the receive link makes: the link going down, a receive
error that ends the packet (a gap, an early sop or an overrun inside an open packet, interface
specification, 3.4) and ``STALL_TIMEOUT``. A link cut can also reach a packet whose first cell is
still on the lookup-pending list (3.3). That packet holds no queue entry and no output, so the cut
only marks its first cell and sends no abort. The marked cell keeps its place on the list and its
lookup is still made. In the ``clk_div2`` cycle that would have filed it, once the lookup has
returned, the cell is freed instead, and the packet's later cells on the list, however many, are
freed as each reaches its head. The ingress takes link cuts in the first ``clk_div2`` cycle of a
``clk_div4`` cycle and files cells in the second. A cut seen in the ``clk_div4`` cycle in which the
first cell would be filed therefore marks it, a cut seen in any later cycle finds the cell queued,
and no cell is filed after its packet was cut. Such a packet counts ``rx_truncated`` once, at the
cut, and neither ``rx_packet`` nor a drop counter. A gap, an early sop or an overrun also counts
``rx_link_error``.

A cut can also come while a stripped cell of the packet is being read. Its last word is word 0 of
the packet's next storage cell (3.5), which the cut would free with the rest of the packet. The
ingress keeps that storage cell until the slot boundary and frees it there behind the slot cell,
so no link cell can take it before the read in slot cycle 15, and its credit is offered up to one
slot later. A later cell refused by a cap or by the reserved minimum, and a flush behind a down
output, are handled in the same way. The crossbar cell therefore leaves with the word the sender
wrote, and the abort closes the packet after it.

4. Latency budget
=================

The target counts ``clk_div4`` cycles from the cycle in which a reserved packet's first forwarded
word is on the rx pins to the cycle in which that word is on the tx pins, with no other traffic for
the same input or output. With header strip the count starts at the word after the header. The path
of the first word of an unstripped packet is listed below, counted from the cycle in which it is on
the rx pins (cycle 0), where s is the cycle in which its slot starts.

======  ========================================================================
Cycle   Step
======  ========================================================================
0       first word on the rx pins
1       taken by the input register, written to the queue RAM at
        ``core_phase`` 0, lookup requested
3       lookup result back in the ingress, cell filed in its queue as the
        cycle ends, when the table serves the lookup at once and the cycle
        is not the last of its slot
4       request registered in the ingress, and copied beside the arbiter as the
        cycle ends
5       match for the slot that starts in cycle 6, grant registered halfway
        through the cycle
6       earliest slot start, one later than the rule of 3.5 alone allows
s       slot starts, word read in slot cycle 1
s + 1   at the egress in slot cycle 5, stored and taken by the transmit
        register as slot cycle 7 ends
s + 2   on the tx pins
======  ========================================================================

The transmit register takes a word on the edge that stores it when the egress buffer is empty (3.8),
so the first word of a cell leaves two cycles after its slot starts. A lookup that waits behind
those of the seven other ports (3.3) is granted up to 7 ``clk_core`` cycles later than one served at
once. A wait of up to 3 cycles still files the cell as cycle 3 ends, and a longer one as cycle 4
ends. Cells are filed only in the first three quarters of a slot, because the ingress takes the
slot's grant in the last ``clk_div2`` cycle, so a cell due in the last quarter is filed one cycle
later. A control access among the lookups delays none of them. The filing cycle and the slot that
the cell takes therefore depend on the slot quarter of cycle 0, as listed below.

==================  ==============  ==============  ==========  ================  =================================
Quarter of cycle 0  Filed, at once  Filed, waiting  Slot start  Latency, at once  Latency, waiting
==================  ==============  ==============  ==========  ================  =================================
0                   4               4               8           10                10
1                   3               4               7           9                 9
2                   3               4               6 or 10     8                 12 when it waits 4 cycles or more
3                   3               5               9           11                11
==================  ==============  ==============  ==========  ================  =================================

In quarter 1 a cell whose lookup waits 7 cycles is filed as cycle 4 ends, just in time for the
request of the slot in cycle 7, which is registered in cycle 5. In quarter 3 a cell filed as cycle 5
ends is in time for the slot in cycle 9, whose request is registered in cycle 7. In quarter 2 only
the first 4 lookups return in time for the slot in cycle 6, so when more than four ports start a
packet in that cycle, the others use the slot in cycle 10. The worst case is therefore 12 cycles,
which meets the target with no margin.

A stripped packet is counted from its first forwarded word, which is on the rx pins in cycle 1 when
the header is there in cycle 0. While its sender is bound by a credit (3.5), a stripped head cell is
requested for a slot that begins 6 or more cycles after the first word of its link cell, and the
first cell also waits for its lookup as above. Both limits allow a slot from cycle 6, so the slot
starts in cycle 6 to 10 and the first forwarded word reaches the tx pins in cycle 8 to 12. That is
7 to 11 cycles after it was on the rx pins, for a packet of any length, and at most 10 when the
lookup is served at once. A stripped multicast packet whose outputs are all reserved for its input
in the slot is counted in the same way (3.6).

A sender that is not bound may pause before the next link cell, so the head then waits for the end
of its packet or for the first word of that cell. The worst latency of each length of stripped
packet, counted from the first forwarded word with the lookup served at once, is listed below. L is
the length in words, header included, and the last column assumes that the next link cell follows
at once.

==============  =============  ====================================
Length L        Sender bound   Sender not bound
==============  =============  ====================================
2 to 3          10             10
4 to 8          10             L + 7, so 11 to 15
9 or more       10             15, more if the sender pauses
==============  =============  ====================================

A sender is not bound only if the receiver has sent it no credit for the next link cell by the
cycle in which word 2 of the current cell is registered. The receiver sends a credit in every cycle
in which it has a cell to promise, so this happens only while all 32 cells of the input are taken.
That needs a backlog behind an output that is slower than its input, which is contention or an
output without credits, and the target does not apply then. A stripped packet whose sender pauses
after its first link cell before the packet's lookup has returned (3.5) is handled as one whose
sender is not bound.

The figures of the latency budget were measured as listed below. The latency run of the testbench
sends one packet at a time in its first phases and, in its third, unstripped packets at all eight
inputs in one cycle, and it fails a stripped packet above 11 cycles and an unstripped one above 12.
A probe outside the testbench starts a reserved packet of 1 to 24 words (2 to 24 stripped) at
all eight inputs in the same cycle, each to its own output, which the calendar reserves for it in
every second slot, over 640 rounds that cover every quarter. Each probe run was repeated with a
table read from the control interface swept across the cycles of the lookups.

=========================================  ==========  ========  ====================================
Case                                       Unstripped  Stripped  Source
=========================================  ==========  ========  ====================================
one packet at a time                       11          10        bench ``test=latency``
eight inputs in one cycle, depth 6 and 12  12          11        bench (unstripped), probe
=========================================  ==========  ========  ====================================

5. Sizes and margins
====================

5.1 Usable time
---------------

The time left for logic and wire in one period at the slow corner is estimated below, with all
figures in picoseconds. The register overhead is that of the kit's LVT scan flop at SS, about 75 ps
from clock to output plus 25 ps of setup. The clock derate is 5% early and late on the part of the
two clock paths that they do not share, at most the branch and local tree of each end (about 120
ps) where both ends hang on the same trunk column, and up to the whole path below the root (about
300 ps) between the far ends of the strip. The 5% data derate is taken out last.

=========================  ======  ===========  ===================  =========  ===================
Path                       Period  Uncertainty  Clock derate         Registers  Logic and wire (ps)
=========================  ======  ===========  ===================  =========  ===================
within ``clk_core``        841.75  25.3         31                   100        about 650
within ``clk_div2``        1683.5  50.5         38                   100        about 1420
within ``clk_div4``        3367.0  101.0        38                   100        about 2980
between functional clocks  841.75  25.3         35, plus 80 arrival  100        about 570
=========================  ======  ===========  ===================  =========  ===================

A crossing between functional clocks is timed over one ``clk_core`` period. Its two clocks share the
root and the trunk down to the column where their branches part, so the derate covers only the
rest, and the allowed arrival difference comes on top. The figures in the table are those of the
earlier trees, whose clocks shared only their root, and so hold with margin. During an alignment a
divided period grows, which only adds setup margin.

5.2 Port budgets
----------------

Port delays count from the mean clock arrival at the registers, so insertion delay does not reduce
them. The time left inside the block, after the outside delay, uncertainty, register overhead and
derate, is listed below in picoseconds.

=============  ============  =============  =============  ==============
Ports          Clock         Outside delay  Inside, input  Inside, output
=============  ============  =============  =============  ==============
link           ``clk_div4``  1350           about 1800     about 1750
AXI4-Lite      ``clk_div2``  930            about 650      about 600
``div_align``  ``clk_core``  337 (40%)      about 430
=============  ============  =============  =============  ==============

The AXI budget is the tight one, so the control unit's boundary registers sit in the west zone
beside their pins. ``div_align`` is sampled by the clock generator next to the clock pins and by the
phase registers of each gate group (2.2), the farthest about 450 um east of the pin, so its
input budget must also cover that wire.

5.3 Match timing
----------------

The match has one ``clk_div2`` period, about 1420 ps of logic and wire (5.1). Its paths start at the
registers of 3.6 in the centre spine and at the abort registers of the ingresses, and they end at
the grant, select and close registers and at the owed counts, the token, the diagonal and the
round-robin state. The
qualification in cycle 5 takes every step out of the match that does not choose between requests:
the wires from the port columns, the ownership decode, the readiness and ownership masks and their
fanout, the input that the token serves, and the flags that tell whether the drain, reserved or
continuation stage or the token could serve an input. Each row of the wavefront then starts from a
registered busy flag, and each column from a registered mask that already holds readiness,
ownership, closes and the token's outputs.

In cycle 6 the reserved stage finds the oldest reserved head and the lowest reserved candidate side
by side and takes one output per input. The outputs it takes are ORed over the inputs and close
their columns of the wavefront. The drain, continuation and token stages only gate their registered
flags with the reserved take, so they settle beside it, and the merge of the stages is a priority
choice between flags that are already known. Only the row of the token holder waits for the claim.
The wavefront rotates its rows rather than its columns to move the priority diagonal, so the column
masks, which settle last, need no rotation, and the masks seed its free flags instead of gating
every request. The rows are rotated when they are registered in cycle 5.

Each grant and select register has two copies. The arbiter's own copy holds the result for the slot
and feeds the ownership. The copy that drives an ingress or the crossbar loads the match in cycle 6
and the arbiter's copy in every other cycle, so it connects to the spine through its input alone
and can be placed near the logic that it drives.

The worst paths of the netlist of the flow's synthesis are listed below, timed with the flow's
constraints, an ideal clock and no wire. Levels count the cells between the two flops, buffers
included.

=============================  ==============================================  ============  ======
Path                           Worst path                                      Arrival (ps)  Levels
=============================  ==============================================  ============  ======
match, cycle 6                 ``reserved_candidates`` to ``grant_output``     1125          30
qualification, cycle 5         ``owner_input`` to ``row_busy``                 923           24
grant to the ingress, cycle 7  ``grant_kind`` to the ingress's ``head_tag_q``  1098          34
=============================  ==============================================  ============  ======

The match thus takes 28 logic levels and 2 buffers, about 1050 ps after the flop's 75 ps from clock
to output, which leaves some 370 ps for wire. After placement of the whole RTL (run P13, slow
corner, before the clock tree) the match meets with 79.1 ps to spare, the qualification in cycle 5
with 36.8 ps (the row flags, fed from the ingress requests across the strip), and the grant
registers reach the ingresses with 130.7 ps. A greedy match, eight chained steps of some 8 levels
each, would need about 2.3 ns.

The token search adds to the strip-fed paths of the qualification cycle (DR-35). Placed on the whole
RTL (run P15, slow corner, ideal clocks), the token flag has 19.4 ps to spare, the column masks
42.5 ps and the row flags 12.2 ps.

5.4 Crossbar and select paths
-----------------------------

The crossbar path runs from an input register beside its ingress, along the strip and through the
8:1 multiplexer, to an output register beside the egress, in one ``clk_core`` period. After the
multiplexer, about 3 levels, some 540 ps remain for the bus wire and its repeaters along the macro
row. The arbiter's select reaches a ``clk_div2`` register beside each multiplexer in one
``clk_div2`` period, and the select register loads from it 4 ``clk_core`` cycles later, so neither
path needs a multicycle exception. Grants to the ingresses are used at the next ``clk_div2`` edge
and have one ``clk_div2`` period.

5.5 Queue RAM timing
--------------------

With the typical RAM view and its 10% derate, read data appears 240 ps after the clock and the
inputs need 55 ps of setup. A read then leaves about 500 ps for the word-half select and the wire to
the bus register, and a write or address about 630 ps from the register that drives it. These
figures are estimates, because the SRAMs have no slow-corner view. Each RAM input pin needs about 50
ps of hold, on about 690 pins in all.

5.6 Stream table rate
---------------------

The table gives 4 accesses per ``clk_div4`` cycle, which is 16 per slot. An input sends at most one
cell per slot and a packet has at least one cell, so forwarded packets need at most 8 lookups per
slot, half of what the table gives. The rest serves control accesses and bursts, which wait on the
lookup-pending lists under their credits. A packet dropped at lookup frees its cells without using a
slot, so ports that send only such packets can ask for more lookups than the table gives, and their
credits then slow them down. A port's handshake, with the registers on both sides of the strip,
takes about 3 ``clk_div4`` cycles, so a port alone can look up a packet about every third
``clk_div4`` cycle.

5.7 Egress depth and readiness
------------------------------

Word w of a cell lands in the egress buffer at the end of slot cycle 2w + 7, and the transmit
register takes one word at every ``clk_div4`` edge while words remain. Word 0 lands on a
``clk_div4`` edge and, while the buffer is empty, is taken at that edge, so a lone cell peaks at 4
words, which the landing buffer holds.

Let W be the words charged to an output and not yet taken by its transmit register, as counted for a
match. When the buffer is busy, words leave one per ``clk_div4`` cycle from two ``clk_div2`` cycles
before the slot, so 7 of the W words leave while the new cell lands and the buffer peaks at W + 1
words. An output is therefore ready for the slot when W is at most ``EGRESS_DEPTH`` + 3 and it holds
a credit that no earlier grant or close has claimed. A grant in slot N gives W = 7 at the match for
slot N + 1, and each further grant in consecutive slots adds 4. The cells an output can take in
consecutive slots, starting empty, are listed below.

================  ============  ==========================
``EGRESS_DEPTH``  Buffer words  Cells in consecutive slots
================  ============  ==========================
6                 10            2
8                 12            3
12                16            4
================  ============  ==========================

Two adjacent cells fit at every depth from 6 to 12, at depth 6 with two words to spare. Full rate
needs only one cell in every second slot, so an output that has lost a slot can make it up in the
next one, as long as cells are waiting for it.

Under a load that offers each output exactly one cell in every second slot, an output that stays
idle for a slot never makes it up, because no cell waits for the slot after. Every slot in which a
cell could cross must therefore be used. The broadcast case of the ``multicast`` run is such a load:
all 8 inputs send single cells to a rotating permutation of the outputs, and every fourth round is
one broadcast cell from input 0 while the other inputs pause. The broadcast head is requested in the
slot that the unicast cells of its round would have used, every output is then free and ready, and
the token stage serves it in that match (3.6). The figures below are the worst output's mean
``clk_div4`` cycles per cell in each case, from ``tests/depth_sweep`` on the RTL of commit
``e750bfd``.

================  =================  ===========================
``EGRESS_DEPTH``  ``cell_interval``  ``broadcast_cell_interval``
================  =================  ===========================
6                 8.00               8.00
8                 8.00               8.00
12                8.00               8.00
================  =================  ===========================

Depth plays no part in the broadcast case, because each output takes at most one cell in every
second slot there. Where half the outputs run on the other parity of slots, a broadcast cell under
the same load still costs them a slot, and a probe outside the testbench gave 8.11 at depths 6, 8
and 12 (DR-38, DR-13).

5.8 Logic size
--------------

The plan estimated about 50,000 cells for the block, and the limits set a ceiling of 100,000 cells,
twice that estimate. Sign-off allows the synthesized netlist 1.5 times the ceiling, 150,000 cells
with buffers and ties aside. The first synthesis of the full RTL in the flow gave about 183,500
cells, 25,700 of them flip-flops. A later synthesis, with ``EGRESS_DEPTH`` at 6 and the counters
built as two parts (interface specification, 4.2), gave about 169,500 cells, of which about 15,400
are buffers and ties, so about 154,600 counted against the limit.

The kit's flip-flop has only an inverted output, so the netlist carried about 11,600 inverters on
flop outputs, most of them feeding the hold multiplexer in front of another flop. The stock ABC
script of the flow runs five further rounds of balancing and resynthesis for delay after its first
mapping, and these kept those inverters and split the multiplexers into more cells. The flow now
maps once over structural choices (``&dch`` and ``&nf``) and then sizes as before. Run S4 gives
151,246 cells, 137,899 of them counted against the limit, and 25,894 flip-flops, with the same
registers and 7% less cell area. The RTL with the one-cycle match, the protocol fixes and the
idle-port gates gives 159,612 cells, 145,000 of them counted, and 27,094 flip-flops (the synthesis
of run P13). The planned and synthesized cells of each unit are listed
below. The synthesized figures come from a synthesis of each unit on its own with Yosys and ABC on
the kit's LVT cells, which counts about three quarters of the cells that the flow gives for the same
RTL.

=====================  =====  =====================  ===========================================
Unit                   Count  Planned cells, each    Synthesized cells, each
=====================  =====  =====================  ===========================================
``xbar_ingress``       8      2,800                  about 11,200, of which the queue manager
                                                     about 8,600
``xbar_egress``        8      1,500                  about 2,500 at ``EGRESS_DEPTH`` 6
``xbar_arbiter``       1      3,000                  about 9,900
``xbar_crossbar``      1      4,500                  about 3,700
``xbar_control``       1      4,000                  about 7,000
``xbar_stream_table``  1      900                    about 1,400
=====================  =====  =====================  ===========================================

The queue managers and the counters carry most of the cells. Each queue manager holds 1,138
flip-flops of list state for 17 queues, read through many 17-way and 32-way multiplexers, and the 64
counters of 32 bits hold about 2,000 flip-flops.

6. Floorplan
============

6.1 Outline
-----------

The die is a strip with a 4:1 aspect ratio and its long axis east-west. It was sized for 48%
utilization from the first synthesis, counting the cell area and the 6037 um2 of the ten macros, and
is frozen together with the RTL at 481.68 x 120.42 um (58,004.9 um2), with a core of 479.52 x
118.26 um (56,708 um2). Later netlists keep this outline. The netlist of run S4, mapped with a single
ABC pass (5.8), fills 44.9% of the core at the floorplan, and that of run P13 47.1%.
The macro row gives a lower bound. Each of the four port columns holds two queue RAMs back to back,
each with a 10 um channel on its pin edge, which is 53.4 um. With the centre spine and the west zone
at about 24 um each, the strip is at least 262 um long and so at least 65.5 um high.

6.2 Regions
-----------

The regions are listed below from west to east.

==============================  ============================================================
Region                          Contents
==============================  ============================================================
West zone, about 24 um wide     reset and clock generation next to the clock pins at
                                mid-height, control unit with its registers, scan ports
Columns 0 and 1                 north port p, south port p + 4 and their two queue RAMs, for
                                p = 0 and 1
Centre spine, about 24 um wide  arbiter, lookup arbiter, table RAM and calendar RAM
Columns 2 and 3                 as columns 0 and 1, for p = 2 and 3
==============================  ============================================================

In each column, the receiver and transmitter logic of the north port lies in a band along the north
edge beside its pins, and that of the south port along the south edge. The 8 queue RAMs form a row
at mid-height and stand upright (R0 or MY). The two RAMs of a column stand back to back with their
pin edges outward, and each faces its own channel of at least 10 um for its registers and hold
buffers. In the spine the calendar RAM stands above or below the table RAM, with both pin edges
facing the arbiter.

The crossbar buses cross the strip east-west on M6, above the macro row. The RAMs block only M1 to
M4, and the 8 buses of 35 bits take 280 of the 656 M6 tracks over the 42 um height of the row. Their
repeaters and registers are placed in the RAM channels. Each output multiplexer is placed on the
side of the macro row closest to its egress, north for outputs 0 to 3 and south for 4 to 7.

6.3 Pins
--------

The pins are placed as listed below. Signals route on M2 to M7, and M8 and M9 carry power only.

=====  =======================================================  ====  ======
Edge   Ports                                                    Pins  Layers
=====  =======================================================  ====  ======
North  link ports 0 to 3, west to east                          584   M5, M7
South  link ports 4 to 7, west to east                          584   M5, M7
West   ``clk_core``, ``div_align``, ``rst_n``, AXI4-Lite, scan  191   M4, M6
East   none                                                     0
=====  =======================================================  ====  ======

The 146 pins of a port lie within its own column. At the shortest outline that is about 0.37 um of
edge per pin, more than seven M5 tracks.

7. Power grid
=============

The grid layers are listed below.

======  ===========  ==========================================================
Layer   Direction    Use
======  ===========  ==========================================================
M1, M2  east-west    rails along the cell rows
M5      north-south  straps, which also cross the M4 supply stripes of the RAMs
M6      east-west    straps
M7      north-south  straps of 0.544 um
M8      east-west    straps of 1.6 um, at the M7 pitch of 10.8 um
M9      north-south  straps of 1.6 um, and the supply pins of the block
======  ===========  ==========================================================

Since M6 and M8 share the east-west direction, the M7 straps are the only link between the M8 and M9
mesh and the grid below. M8 carries no signals and is laid at the M7 pitch. At 21.6 um, the narrow
calendar RAM, which one M5 strap of each net crosses and no VSS strap above, had the worst static
drop of the block (run R7). The vias between straps use cut pitches that meet the kit's via spacing
rules. The platform gives M8 and M9 no resistance, so the flow sets it from the extraction rules
before any drop analysis.

The limit is a static drop of 2% on each rail, 14 mV at the nominal 0.7 V. The block is flat, so the
limit is not divided inside it. The SRAM powers used for the analysis are listed below.

===================  =====  ==========  =====================
Macro                Count  Power each  Current each at 0.7 V
===================  =====  ==========  =====================
``fakeram_256x64``   8      3 mW        4.3 mA
``fakeram7_256x32``  1      1 mW        1.4 mA
``fakeram_32x46``    1      1 mW        1.4 mA
===================  =====  ==========  =====================

The RAMs draw 26 mW together. The power of the logic comes from the activity of the sustained
workload run and is recorded with the first routed run.

8. Design for test
==================

Full scan uses 32 chains from ``scan_in[i]`` to ``scan_out[i]``, balanced in length as section 1.1
requires. At the floorplan the project's own script replaces the plain flops with SDFH scan flops,
and after global placement it stitches the chains by location. These scan flops have only an
inverted output, and the shift simulation allows for the inversions along each chain. Where a chain
crosses from one clock tree into another it gets a lockup latch (DLLx1). ``scan_out`` is tied low in
the RTL and connected by the stitching.

Flops have synchronous resets, because the kit's scan flops have no asynchronous reset. The only
asynchronous flops are the two of the ``rst_n`` synchronizer. They stay out of the chains, no chain
ends on the synchronizer's first stage, and their reset is held off while ``scan_mode`` is 1. Every
clock gate takes ``scan_en`` as its test enable, and ``scan_mode`` holds every phase enable high, so
all gates pass every ``scan_clk`` edge during shift and the enables of ports and units act in
capture. The RAMs are not in the chains. Shift runs at 100 MHz.

9. Verification
===============

9.1 Models
----------

A reference model written from this specification takes the input packets, the registers and the
tables, and gives the packets expected on each output, the counter values and the bounds of the
measured figures. The vector generator runs it for the built ``EGRESS_DEPTH`` and writes the
testbench vectors, and the testbench's scoreboard applies the same rules.

Two Murphi models check the link and queue protocol. ``make model`` builds them with Rumur, outside
CI, compiling the generated C with -O2 -mcx16, and a run fails unless it ends within five minutes
with no error found. The link model follows credits, cells, ownership, aborts and closes between the
senders, the fabric and the receivers, with either end entering and leaving reset. It is checked in
three sizes: one input and two outputs with three cells of two words, resets and header strip, the
same with down outputs and multicast traffic, and two inputs with two cells of one word. The second
size is run once with the model's own answer to a down output, which cuts a started multicast
packet, and once with the block's, which frees the output in the arbiter and drains the heads whose
packet then holds no output (3.6, 3.9). The link model checks that credits on an up link are
conserved and never exceed the free cells, that every cell is accounted for, that each stream uses
one queue, that an owned output belongs to a live packet, that every charged cell or closing word
keeps its transmit credit, that a storage cell lending its word to a stripped cell is held until
that word is read, that every transmit link cell but the last of a packet is full, and that the
fabric drains. The pipeline model steps the ingress one cycle at a time, with its write and read
schedule, the lookup, the credit line and the request rule of 3.5, driven by senders that pause
between link cells whenever the link rule lets them. It checks that no crossbar read precedes the
write of its word, that the borrowed word of a stripped cell comes from a storage cell still held by
the next link cell of its packet, that the ingress cuts no sender that keeps the link rule, and that
every packet leaves or is cut with all its cells freed. For each counterexample found while the
models were written, ``make -C murphi counterexamples`` puts the behaviour back and expects the
model to fail with the same message.

Both models store cells as the block does. Each received link cell takes a storage cell of its own,
header included, and a stripped crossbar cell is read from words 1 to 7 of its storage cell and word
0 of the next (3.4, 3.5), so every transmit link cell is one crossbar cell. They hold the design to
these decisions:

- Credits in flight when a link goes down are lost, and the receiver offers its free cells again
  when the link comes up. An up level that falls stays low for at least one round trip of the link,
  3 ``clk_div4`` cycles, also after the shortest ``rst_n`` pulse.
- Each port has one lookup outstanding.
- Each crossbar cell is sent as one transmit link cell and spends one credit. A stripped head cell
  is requested under the rule of 3.5, once its packet has ended, once the first word of its next
  link cell is being written, or once the flag shows that its sender is bound to send that word. The
  flag must be taken in the cycle of word 2. Taken at word 3 it binds a sender that the link rule
  leaves free, and taken at word 1 it lets the borrowed word be read one ``clk_core`` cycle before
  its write.
- A one-word link cell that follows a stripped one only lends its word to the cell ahead. It is
  never granted and is freed only after the read of that word, as ``xbar_ingress_voq`` does.
- A storage cell that lends its word to the cell being read stays held until that word is read,
  however its packet ends.
- An abort frees only the outputs of its own packet, which it names by the queue and the packet bit
  (3.6). It is sent only for a packet that has started, and the closing word it asks for follows
  the last cell that crossed and is charged a credit of its own.
- No head that the request of a match names leaves its queue before the dequeue of its grant (3.6).
  The link model allows such a drop, and then requires the grant to cross as an idle cell and, for a
  first cell, the packet to be aborted.

The five runs of ``make model`` end with no error within the limit (2.07, 3.03, 2.42 and 2.83
million states for the link runs and 0.97 million for the pipeline, 32 to 183 s each on two
threads), and *Weywot-XBAR protocol models* gives the figures, the slot bounds of the request rule
and the eighteen counterexamples with the bench case of each. The block answers sixteen of them as
the models do, and one, a down output left owned by a finished multicast packet, with the release
and drain of the fourth run. The last one stood against the block until the fix of DR-41:

- A cut freed every queued and pending cell of its packet at once, the cell that lends its word 0 to
  a stripped cell in its slot included. A cut seen in ``clk_div2`` cycle 6 is applied in cycle 0,
  and a later cell refused in cycle 5 is moved in cycle 1, so both fall inside the slot that reads
  the stripped cell, before its last word is read in slot cycle 15. The legal causes are a receive
  link that goes down, ``STALL_TIMEOUT`` after a grant delayed by contention, and the reserved
  minimum when it refuses the lending cell of a best-effort or multicast packet. When the input's
  free list held no other cell, a link cell that started within the slot could take the freed cell,
  and the stripped cell then crossed with another packet's first word as its last word. The block
  now holds the lending cell until the slot ends (3.10), as the link model does (check
  ``lent_cell_kept`` puts back the old behaviour). The ``link_errors`` run cuts a stripped packet
  in that slot by a gap, by a sender that goes down, by the reserved minimum and by
  ``STALL_TIMEOUT`` (9.3).

The models check the gap rule of bound senders as it stood before the strip bit decided it, so they
judge every pause of a bound sender, where the block judges only those of stripped packets
(interface specification, 3.4), and they do not model a pending head that is a first cell (3.5).
The link model issues a credit at any step once a cell is available, and the pipeline model in any
cycle, so neither bounds the cycle of a credit after a cell is freed (9.3).

9.2 Testbench runs
------------------

The self-checking testbench at the top level has the twelve runs below, each selected by the
plusarg ``test``. Every run checks the framing of each transmit link against the link rules, the
delivered packets and their order against the reference rules, every counter wherever the traffic
fixes its value, the credits of every receive link, and that every up level of the block stays low
for at least 3 ``clk_div4`` cycles after it falls. A sender fails the run once it holds more credits
than the 32 cells of its input, and at the end every sender must hold exactly 32 again within 400
``clk_div4`` cycles, so a credit that is lost or sent twice fails the run (9.3). The RTL assertions
stay on, among them that no egress buffer overflows, that no read overtakes the write of its word,
that no divided period is shorter than its nominal length and that nothing reaches an idle port
(2.6).

================  ========================================================================
Run               Cases
================  ========================================================================
``workload``      all 8 inputs at full rate with packets of 1 to 4 cells, prints
                  ``FIGURE cell_interval`` and gives the activity for power
``latency``       reserved streams on every input without contention, stripped and
                  unstripped, stripped packets of 4 to 9 words, stripped reserved
                  multicast, then a reserved stream beside a best-effort flood of its
                  output, then every input starting a reserved unstripped packet to
                  its own output in one cycle, in every slot quarter, prints
                  ``FIGURE reserved_latency`` over all of them and holds stripped
                  streams to 11 cycles and unstripped ones to 12 (4). Last, output 3
                  reserved for input 2 alone in every fourth slot, input 2 sending one
                  32-word packet every 64 cycles, beside best-effort packets of 1 to 4
                  cells from inputs 0, 1 and 4 with open caps from cycle 1200, whose
                  latency must not trend up and each of whose packets leaves within 87
                  cycles of its sop
``reserved_odd``  reservations on odd slots for a stream beside a flood from four inputs,
                  then a stream reserved every fourth slot beside best-effort packets of 1
                  to 4 cells, from input 2 to output 3 and again from input 6 to output 0,
                  whose worst latency in the last quarter may exceed that of the first
                  quarter by one slot at most. Then output 2 reserved for input 6 in slots
                  1, 9, 17 and 25 and for input 5 in slots 5, 13, 21 and 29 beside best-
                  effort packets of 1 to 4 cells from three inputs, input 6 sending one
                  packet for each reservation and input 5 two, in two rounds whose loads
                  start an odd number of slots apart, each packet of input 6 leaving
                  within 88 clk_div4 cycles of its sop. Then output 3 reserved for input 0
                  in slots 0 mod 8 and for input 2 in slots 4 mod 8, input 0 sending
                  4-cell packets back to back and input 2 one packet for each reservation,
                  whose latency must not trend up and each of whose packets leaves within
                  88 cycles. Then 32 phases with output 3 reserved for input 0 in every
                  fourth slot and for input 2 in slots 2 mod 8, input 0 sending 24-word or
                  16-word packets that pause 16 or 24 cycles after their first link cell
                  from 16 start offsets, each packet of input 2 leaving within 104 cycles.
                  Last, the same calendar on output 3 for inputs 5 and 6, on output 1 for
                  inputs 0 and 7 and on output 6 for inputs 2 and 4, with open caps, the
                  lower input sending one 16-word packet every 80 cycles that pauses 56
                  cycles after its first link cell and the higher input one 8-word packet
                  for each reservation, from three start offsets of the lower input that
                  lie 4, 5 and 7 cycles apart in the period of its entries. Each packet of
                  the higher input must leave within 168 cycles of its sop, and its sender
                  must never wait for a credit
``contention``    packets of several cells from four inputs for one output with a
                  reservation, header strip on packets of 1 to 33 words, senders bound by
                  a credit that pause between the link cells of stripped packets, header
                  strip from every input to its neighbour output, stripped packets
                  abandoned by a sop right after their first link cell on a busy output,
                  2 to 6 inputs with single-cell packets for one output with the
                  calendar off, each served once before any is served twice, an
                  input whose continuation cells to another output fall in the same
                  matches, whose single cell must leave within 79 cycles, a stripped
                  packet of 8k + 1 words from each input to its neighbour output while
                  another input holds that output, then after a pause of 40 cycles a
                  packet into the emptied queue, and output 3 fed with single cells by
                  inputs 0, 3 and 6 while its pointer stops at inputs 1, 4 and 7, which
                  continue packets to other outputs in the same matches, where every
                  output must carry its cells at 8 cycles per cell or less. Last,
                  output 3 reserved for input 2 in every fourth slot and for input 5 in
                  slots 2 mod 8, input 2 sending one 16-word packet every 80 cycles
                  that pauses 56 cycles after its first link cell and input 5 one
                  8-word packet for each reservation, each of which must leave within
                  168 cycles of its sop without a credit wait. Then, after 2,000 idle
                  cycles with the calendar on, which leave the owed counts uncleared,
                  input 2 alone is reserved every fourth slot beside best-effort
                  packets of 1 to 4 cells, and its stream must not trend up and each of
                  its packets must leave within 88 cycles
``multicast``     multicast sets after the zone masks, two outputs reserved for each of
                  four inputs in every slot with the oldest cell first, broadcast cells
                  under full unicast load, which prints ``FIGURE broadcast_cell_interval``
                  and fails above 8, a reserved multicast set beside a busy output, two
                  inputs that both keep a multicast head for one set, where neither may
                  get more than two packets in a row, three multicast heads of inputs
                  that the calendar names on alternate slots, which must leave within
                  120 cycles, and a multicast holder whose two outputs carry reserved
                  streams on alternate slots, whose packets and those queued behind it
                  must leave within 83 cycles, and a stream reserved every fourth and
                  every second slot beside a best-effort multicast flood of its output,
                  whose packets must leave within 35 and 27 cycles
``credits``       input credits exhausted inside stripped packets, an output down with
                  cells queued for it, multicast with a down output and waiting for one,
                  a cap that cuts a packet after its first cell, the closing word, a
                  flushed packet that never started, a cut on an input while it flushes
                  a down output, an input with every cell taken whose stripped reserved
                  head waits for a credit while its output is owed to it, after which
                  the output must serve other inputs again within 51 cycles
``link_errors``   gaps inside link cells, pauses after link cells while the sender is
                  bound, a packet cut short by a sop, a stray word, an overrun, a stall
                  cut by ``STALL_TIMEOUT`` after a wait for a credit between link cells,
                  gaps in packets queued behind others, a cut beside a stalled packet of
                  the same input, a cut after a continuation cell, aborts in cycles 1, 3
                  and 5 of a slot whose match grants a first cell of another queue of the
                  same input, unstripped packets that pause after a link cell while bound
                  and leave whole, a stripped pause before the packet's lookup has
                  returned, stripped pauses whose only spare credit came in cycle t - 4
                  (cut) and in t - 3 (whole), cuts of stripped packets while their head
                  reads the last word from the next storage cell, by a gap, by a sender
                  that goes down, by the reserved minimum (refusing the lending cell or
                  a later one) and by ``STALL_TIMEOUT``, on inputs with 2 to 4 free
                  cells (9.3), a gap in a packet queued behind a short stripped head,
                  two early sops in consecutive cycles with the first cut applied in
                  cycle 6, a cap refusal of a later packet behind a short stripped cell
``tables``        register map, strobes and responses, stream, zone mask and calendar
                  writes during traffic
``reset_core``    the shortest ``rst_n`` pulse with the links idle, ``rst_n`` alone during
                  traffic and an access in the first cycle after it, an align during
                  reset
``reset_axi``     ``s_axi_aresetn`` alone during traffic and an access in the first cycle
                  after it
``neighbour``     a sending and a receiving neighbour each resetting alone, an output down
                  with its link, both links of port 6 down in traffic until the port is
                  idle and then up, and every port idle at once after the traffic, each
                  woken with its first receive credit 1 to 4 cycles later than after the
                  sender reset alone, a transmit link that falls in the cycle after the
                  first word of a short cell
``align``         start without a pulse, two agreeing pulses during traffic, stretches of
                  1, 2 and 3 ``clk_core`` cycles with the links idle, a ``STATUS`` clear
                  of ``align_mismatch`` beside a disagreeing pulse
================  ========================================================================

The project script ``tests/depth_sweep`` builds the testbench with ``EGRESS_DEPTH`` at 6, 8 and 12,
with vectors made for each depth, and repeats the workload, latency, reserved_odd and multicast
runs. It records the cell interval and the latencies at each depth.

``tests/late_abort`` builds the testbench on three copies of the RTL whose arbiter sees every abort
of cycle 5 one cycle later, and runs link_errors on each. The abort of cycle 5 beside a first cell
of another queue then reaches the arbiter in the match cycle, and the copy prints each such case.
The copy as specified must pass and print the case. Two copies in which the cancelled grant still
toggles the packet bit or still takes its outputs must fail. Both faults leave the output of the
cancelled first cell held, so the packets behind it never arrive. With the link_errors run as it was
before that case was added, all three copies pass and the script fails. It takes about 4 minutes on
two threads.

``tests/four_state`` builds the RTL with Icarus, gives one ``div_align`` pulse while ``rst_n`` is
low, releases both resets and fails if any control output is unknown in the 256 ``clk_core`` cycles
that follow.

9.3 Coverage and mutants
------------------------

Together the runs must catch 26 of 30 drawn mutants over all modules and 14 of 20 in control logic,
and from RTL freeze they must reach 90% of the lines and branches. CI runs the mutant check on every
landing, together with the runs themselves. The runs catch 29 of 30 and 19 of 20, one more of the
20 being proved equivalent, and cover 98.6% of the lines (1914 of 1942) and 97.9% of the branches
(751 of 767), by the sign-off mutant and coverage checks on commit 2c0a943.

Three cases answer mutants that earlier runs let through. A cut on input 2 in the cycle in which
its queue manager flushes a cell for a down output (credits) catches a flush that ignores the cut.
A reserved multicast set of input 5 that leaves out a busy output 4 (multicast) catches a grant
that covers an output outside the set. A cut after a continuation cell at output 7
(link_errors) catches an output select that marks every cell as a first cell, because the abort
then no longer matches the packet bit that the output keeps. The packet keeps its header, so its
pause of 60 cycles while bound is not a gap, and ``STALL_TIMEOUT`` (40 cycles) cuts it. That mutant
is not in the current draw, so this catch has not been checked again.

Two more cases in the contention run answer the two mutants of the draw on commit ebed1b8 that
had no case. A stripped packet of 8k + 1 words ends on a link cell whose only word goes to the cell
ahead, so that cell is freed without crossing. When it waits behind its head and is the last cell
of its queue, the next packet filed into the emptied queue must still cross. A mutant of the
best-effort queue of input 5 for output 6 kept the zero-length flag of the freed cell for that
packet, which was then freed unsent. When the input at an output's pointer is busy in an earlier
stage and does not request the output, the output must not be held (3.6). A mutant of output 3 held
it whenever that input was also first on the priority diagonal, so the output lost a slot and fell
below full rate. Each case fails on its mutant, applied to the RTL and selected in the netlist of
that draw. With the mutant applied to the RTL the case also fails, and without it the run passes,
when its phase starts 1 to 35 ``clk_div4`` cycles later, which covers every slot alignment.

Two mutants survive in the draw on commit 2c0a943, the first and the third below,
and the second survived an earlier draw. In the first, the low-word valid flag of egress 7 inverts
at the end of each even-phase cycle. It is read only at even-phase edges, and in functional mode
the cycle after an even-phase cycle always rewrites it, because ``clk_div2`` edges are at least two
``clk_core`` cycles apart (2.3). The mutant is therefore equivalent in functional mode and differs
only with ``scan_mode`` high. In the second, the stream table repeats one lookup for port 2. The repeat is
granted only when no other port waits, and the port has taken its entry before the repeat returns,
so contents, order and counters never change. Only the timing of the next lookup moves by one
``clk_div2`` cycle, which this specification leaves free within the bounds of 3.3.

The third inverts the reset value of the flag of link 4 that says its packet's sop took a cell, which
the gap rule of the strip bit reads (3.5). The receive link is down for at least the first 3 cycles
after reset, while its up level is held low (interface specification, 3.3), and the flag is cleared
while the link is down, so the first cycle after reset rewrites it. No packet is open before then,
so no pause is judged on the inverted value, and the mutant is equivalent.

No drawn mutant falls in the hold of the lending cell (3.10), so the hold has cases of its own in
the link_errors run and changes made to it by hand. Each case cuts stripped packets to output 5 in
the slot in which the head reads its last word from the next storage cell, on an input whose pool
is held down to a few free cells, and each cut packet is followed at once by another packet that
waits for the cut's credits. The table below lists them with the holds that one run made, as
counted by a copy of ``xbar_ingress_voq`` that prints each hold and is not kept in the repository
(link_errors on commit c0b5651). A hold whose lending cell is still the pending head is the one
that needs the link written at the boundary.

==============================================================  ============  =====  =======
Cause of the cut in the slot of the head's read                 Input         Holds  Pending
                                                                (free cells)         head
==============================================================  ============  =====  =======
gap in the lending cell's link cell                             1 (2), 2 (4)  13     0
sender down once the fabric took the lending cell's first word  1 (2), 2 (4)  11     3
sender down, head delayed one slot by a cell of input 6         2 (4)         30     10
reserved minimum, lending cell refused in cycle 1 or 3          0 (2)         20     20
reserved minimum, refused in cycle 5 and moved in cycle 1       0 (2)         10     10
reserved minimum, three free cells in changing order            0 (3)         21     21
reserved minimum, later cell refused, lending cell queued       5 (3)         20     0
``STALL_TIMEOUT`` of 4 cycles, head delayed by contention       4 (3)         6      0
==============================================================  ============  =====  =======

The delayed link-down case and the refusal cases run in rounds of 37, 39 and 47 cycles, each behind
a packet of input 6 that holds output 5 for one or two cells, so the slot phase of the packets turns
through all four values. The testbench itself sees only the refusals, as stripped packets closed
after their head crossed (30, 21 and 20 of 40), and it fails a refusal phase that closes none. With
the hold taken out (a copy that frees the lending cell at once), ``lent_cell_kept`` fires in every
phase of the table. The scoreboard alone finds a wrong last word only in the gap case (2 packets). A
link that is down takes no word, and the credit that ``STALL_TIMEOUT`` needs keeps another free cell
ahead of the lending one. In the refusal cases the next packet's first word came after slot cycle 15
in that run.

Five changes to the hold were also made by hand in a copy of the RTL and run. Three are caught by
the assertions on the lists and on the cell count. The fourth leaves out the link from the slot
cell to the held cell at the boundary. That link is new only when the held cell is the pending
head and the head's cell left the free list with no cell linked behind it. Two free cells soon
point at each other, so it takes three or more free cells in changing order. The refusal case with
3 free cells makes it, and link_errors then fails with ``lists_consistent`` on input 0. The refusal
of a later cell while the lending cell is still queued covers the free that resumes a spliced
segment at the pending head.

The fifth change also holds a first cell of a new packet that is queued behind a stripped slot cell
whose packet ends in that cell, when a cut inside the slot frees it. Such a cell lends no word, and
3.10 frees it at the cut. A gap in a packet queued behind a short stripped head makes this case
twice in link_errors, and the change passes every run. It changes no word, counter or credit count,
and only moves the free of that cell, and with it one credit, to the slot boundary. Copies of the
block and of the change that print each credit of input 1 (link_errors on commit 4105340, not kept)
show the credit after each of the two frees coming 3 and 2 ``clk_div4`` cycles later with the
change, and the credit behind it one cycle later.

The change therefore breaks no rule that can be seen at the pins. The interface specification (3.2)
has the receiver send a credit in a cycle in which it has an available cell, and section 4 repeats
this, but neither document gives the cycle in which a cut frees its cells, counted from the word or
pause at the pins that causes it, nor the cycles from a free to ``rx<p>_credit``. A credit that
comes within the same slot is thus left free, by the models too (9.1), and the testbench holds no
bound that the documents do not give. To catch the change, the interface would need a rule of this
kind: a cell that a cut frees and that lends no word is credited within a stated number of
``clk_div4`` cycles of the event at the pins that causes the cut (the missing word of a gap, for
example), tight enough to tell a free at the cut from one at the next slot boundary. The testbench
could then follow the cells that a cut frees on a drained input and fail a credit that comes later.

What the testbench does check is the count of every receive link's credits (9.2). Two bad copies of
the receive link, each changing only input 1, were seen to fail it. A copy that leaves out the 41st
credit pulse while still counting it outstanding fails workload with ``rx1 ends with 31 of 32
credits``, and link_errors already where input 1 must hold 2 credits behind its held pool. A copy
that sends one extra pulse after the 41st fails both runs with ``rx1 holds 33 credits, more than its
32 cells`` (commit 4105340). A credit lost or sent twice shortly before a receive link goes down is
not seen, because both ends forget their credits when the link falls (interface specification,
3.3).

9.4 Scan shift
--------------

``tests/scan_shift`` traces each chain from ``scan_in`` to ``scan_out`` in the stitched database and
writes the chain description, with the order and inversion of every flop and lockup latch. It then
simulates the netlist written from the final database in Icarus, with ``scan_mode`` and ``scan_en``
high, shifts a different phase of an 11-bit LFSR sequence into each chain, and checks every
``scan_out`` from the chain length on and the state of every chain element against the description.
The flop and latch models change their outputs 20 ps after the clock edge, so that the zero-delay
clock tree cannot race. The script fails on an unknown output, a wrong length or polarity and any
element out of order. A swap of two neighbouring flops and a loop of one flop onto itself, both in
one chain, were seen to fail it (tests/cases). It checks connectivity, order and polarity, and
leaves shift timing to static timing analysis.

9.5 Clock script
----------------

``tests/check_clocks`` runs ``flow/clock_report.tcl`` once for each corner, in its own OpenROAD
session, with the functional constraints and propagated clocks, on extracted wires where the
database is routed and on placement estimates otherwise. For each functional clock it reports the
skew, from the earliest to the latest register clock pin with the RAM clock pins included, and the
insertion delay from the ``clk_core`` pin, mean and maximum, split into the clock mux, the root cell
and the tree below it. For every pair of registers whose data path crosses between two functional
clocks it reports the difference of the launch and capture arrivals. Arrivals are late arrivals,
with the 5% derate. The limits are the specification's (1.1): 80 ps of skew, 350 ps of insertion on
``clk_core`` and 420 ps on the divided clocks, and 80 ps between crossing arrivals. The lockup
latches, which drive only scan inputs and open on the falling edge, are left out of skew and
insertion, and crossing endpoints at SI pins, clock gate enables and ports are counted but not
judged. The script fails on a miss, a missing section, an unparsed line, a crash or a time-out, and
a copy of a tree database with 16 buffers in front of one register's clock pin was seen to fail it
(tests/cases).
