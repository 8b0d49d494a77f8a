.. ---------------------------------------------------------------------------
.. interface.rst : ports, link protocol and registers of the fabric
.. ---------------------------------------------------------------------------

============================================================
Weywot-XBAR interface
============================================================

1. Boundary
===========

``weywot_xbar`` has eight full-duplex link ports on ``clk_div4``, an AXI4-Lite slave on
``clk_div2``, clock, reset and alignment inputs, and 32 scan chains. Port names carry the port
number p from 0 to 7 (``rx0_valid`` to ``rx7_data``), and every port is a scalar or a packed vector.
Every link input is captured by a ``clk_div4`` register at the edge of the block, and every link
output leaves from one. AXI outputs come from ``clk_div2`` registers. The top level has one
parameter, ``EGRESS_DEPTH``, which sets the egress buffer (6 by default, 6 to 12 allowed).
References such as (specification, 3.4) point to sections of the design specification.

2. Ports
========

2.1 Link receive
----------------

Each port p has the receive signals below. They are timed against the chip's ``clk_div4`` with an
outside delay of 1.35 ns in each direction.

=================  ===  =====  ============  ======================================================
Port               Dir  Width  Clock         Meaning
=================  ===  =====  ============  ======================================================
``rx<p>_valid``    in   1      ``clk_div4``  a word is present
``rx<p>_sop``      in   1      ``clk_div4``  first word of a packet
``rx<p>_eop``      in   1      ``clk_div4``  last word of a packet
``rx<p>_empty``    in   3      ``clk_div4``  bytes not used at the high end of the eop word
``rx<p>_data``     in   64     ``clk_div4``  the word, byte 0 in bits 7:0
``rx<p>_credit``   out  1      ``clk_div4``  one credit back to the sender in each cycle it is high
``rx<p>_up``       out  1      ``clk_div4``  high once this receiver has left reset
``rx<p>_peer_up``  in   1      ``clk_div4``  high once the sender has left reset
=================  ===  =====  ============  ======================================================

2.2 Link transmit
-----------------

Each port p has the transmit signals below, with the same timing as the receive signals.

=================  ===  =====  ============  =====================================================
Port               Dir  Width  Clock         Meaning
=================  ===  =====  ============  =====================================================
``tx<p>_valid``    out  1      ``clk_div4``  a word is present
``tx<p>_sop``      out  1      ``clk_div4``  first word of a packet
``tx<p>_eop``      out  1      ``clk_div4``  last word of a packet
``tx<p>_empty``    out  3      ``clk_div4``  bytes not used at the high end of the eop word
``tx<p>_data``     out  64     ``clk_div4``  the word, byte 0 in bits 7:0
``tx<p>_credit``   in   1      ``clk_div4``  one credit from the receiver in each cycle it is high
``tx<p>_up``       out  1      ``clk_div4``  high once this transmitter has left reset
``tx<p>_peer_up``  in   1      ``clk_div4``  high once the receiver has left reset
=================  ===  =====  ============  =====================================================

2.3 AXI4-Lite
-------------

The control slave has the signals below. They are timed against the chip's ``clk_div2`` with an
outside delay of 0.93 ns in each direction.

=================  ===  =====  ============  ========================================
Port               Dir  Width  Clock         Meaning
=================  ===  =====  ============  ========================================
``s_axi_aresetn``  in   1      ``clk_div2``  resets the slave's handshake, active low
``s_axi_awvalid``  in   1      ``clk_div2``  write address valid
``s_axi_awready``  out  1      ``clk_div2``  write address taken
``s_axi_awaddr``   in   16     ``clk_div2``  write byte address
``s_axi_awprot``   in   3      ``clk_div2``  ignored
``s_axi_wvalid``   in   1      ``clk_div2``  write data valid
``s_axi_wready``   out  1      ``clk_div2``  write data taken
``s_axi_wdata``    in   32     ``clk_div2``  write data
``s_axi_wstrb``    in   4      ``clk_div2``  byte strobes
``s_axi_bvalid``   out  1      ``clk_div2``  write response valid
``s_axi_bready``   in   1      ``clk_div2``  write response taken
``s_axi_bresp``    out  2      ``clk_div2``  OKAY (0) or SLVERR (2)
``s_axi_arvalid``  in   1      ``clk_div2``  read address valid
``s_axi_arready``  out  1      ``clk_div2``  read address taken
``s_axi_araddr``   in   16     ``clk_div2``  read byte address
``s_axi_arprot``   in   3      ``clk_div2``  ignored
``s_axi_rvalid``   out  1      ``clk_div2``  read data valid
``s_axi_rready``   in   1      ``clk_div2``  read data taken
``s_axi_rdata``    out  32     ``clk_div2``  read data
``s_axi_rresp``    out  2      ``clk_div2``  OKAY (0) or SLVERR (2)
=================  ===  =====  ============  ========================================

2.4 Clocks and reset
--------------------

The clock, reset and alignment inputs are listed below. ``div_align`` has 40% of the ``clk_core``
period as outside delay in function, and ``rst_n`` is asynchronous.

=============  ===  =====  ============  =====================================================================
Port           Dir  Width  Clock         Meaning
=============  ===  =====  ============  =====================================================================
``clk_core``   in   1                    core clock, 1.188 GHz from the chip PLL
``rst_n``      in   1      async         resets the fabric, active low (section 7.1)
``div_align``  in   1      ``clk_core``  high at a ``clk_core`` edge that is a ``clk_div4`` rising edge of the
                                         chip (section 8)
=============  ===  =====  ============  =====================================================================

2.5 Scan
--------

The scan ports are listed below. In shift mode they have 40% of the ``scan_clk`` period as outside
delay. In function they have 40% of the ``clk_div2`` period, because every chain starts and ends on
a ``clk_div2`` register.

=============  ===  =====  ============  ===============================================================
Port           Dir  Width  Clock         Meaning
=============  ===  =====  ============  ===============================================================
``scan_clk``   in   1                    shift clock, 100 MHz
``scan_mode``  in   1      static        1 in test, 0 in function, selects ``scan_clk`` and bypasses the
                                         dividers
``scan_en``    in   1      ``scan_clk``  1 shifts the chains
``scan_in``    in   32     ``scan_clk``  chain inputs
``scan_out``   out  32     ``scan_clk``  chain outputs
=============  ===  =====  ============  ===============================================================

3. Link protocol
================

Both directions follow the same rules, and the fabric's transmitters keep them as senders except
where 3.5 says otherwise. Every signal is sampled at ``clk_div4`` rising edges.

3.1 Words and packets
---------------------

A word is 64 bits with byte 0 in ``data[7:0]``. A packet runs from a word with sop to a word with
eop, and one word may carry both. On the eop word, empty (0 to 7) counts the unused bytes at the
top, ``data[63:64-8*empty]``. On other words empty is ignored. The stream identifier is
``data[7:0]`` of the sop word.

3.2 Link cells and credits
--------------------------

A packet is divided into link cells, each 8 words long counting from sop, and the last one ends at
eop. A sender needs one credit for each link cell and uses it up with the first word of that cell.
Each cycle in which the credit signal is high passes one credit. Together, the two rules below are
the link rule:

- Within a link cell valid stays high from its first word to its last.
- A sender that is bound by a credit sends the first word of the next link cell of a packet whose
  stream strips its header in the cycle after the last word of the current one. If that last word
  is on the pins in cycle t, the sender is bound when the credit line was high in more cycles up to
  and including cycle t - 4 than the link cells it has started since the link came up, the current
  one included.

A sender that is not bound may keep valid low between the link cells of a packet for any time, and
between packets every sender may. So may every sender between the link cells of a packet whose
stream keeps its header. The 4 cycles leave room for the sender's own registers from the credit
input to the word output. The fabric relies on the second rule to forward a stripped packet before
its next link cell arrives (specification, 3.5), and a sender that breaks it loses the packet (3.4).
A sender must therefore know which streams have the strip bit set in the stream table (5.6).

The receiver sends a credit in a cycle when the link is up and it has an available cell, where the
available cells are the free cells less the credits outstanding and less the cells held for link
cells in progress. Its outstanding count falls by one when each link cell's first word arrives, so
no more than 32 credits are ever outstanding. After reset, and whenever the link comes up, the
receiver sends one credit per cycle until every free cell is promised, which is 32 credits after
reset. At a port that is not idle, the first of them is on the pins two ``clk_div4`` cycles after the
first cycle in which ``rx<p>_peer_up`` is high there (level in cycle t, credit in cycle t + 2).

3.3 Up levels
-------------

Each end drives its up level high, from a ``clk_div4`` register, once it is out of reset, and
registers the other end's level at its boundary. A link is up in a cycle in which its own level and
the registered level of the other end are both high. While a link is down, these rules apply:

- The receiver sends no credit and forgets the credits it has sent. Words are discarded without an
  error count. A packet in progress is cut (specification, 3.10).
- The sender sets its credit count to zero and ignores arriving credits. A packet in progress is
  abandoned, and valid stays low.

Credits still travelling when a link drops are lost deliberately. When it comes up, the receiver
offers all its free cells again and the sender starts from zero, so the two ends agree without any
other exchange. The fabric's transmitter sends nothing for the first 4 slots (32 ``clk_div2``
cycles) after its link comes up, while it discards cells granted before the link fell, and it counts
the credits that arrive meanwhile. The ends may leave and enter reset in either order and at any
time.

An up level that falls must stay low for at least 3 ``clk_div4`` cycles, one round trip of the link
through the output register of one end and the boundary register of the other. Every word and
credit sent before the other end saw the fall then arrives while the link is down and is discarded.
The fabric holds its own ``rx<p>_up`` and ``tx<p>_up`` to this after every reset, the shortest
``rst_n`` pulse included (7.4), and a neighbour must do the same with ``rx<p>_peer_up`` and
``tx<p>_peer_up``. If a neighbour's level rises sooner, a credit that was on its way when the level
fell can be counted as fresh. A sender then holds one credit more than the fabric has promised, and
the link cell that spends it is an overrun (3.4), which counts ``rx_link_error`` and drops or cuts
its packet. A receiver that does so lets the fabric send a link cell for which it has no cell.

A port whose links are both down and which holds nothing becomes idle, and its clocks stop
(specification, 2.6). Its own up levels stay high. When either peer level rises, the port wakes at
the next slot boundary, so its receive link comes up, and ``rx<p>_credit`` starts, 1 to 4
``clk_div4`` cycles later than at a port that was not idle. Credits on ``tx<p>_credit`` are counted
from the first cycle in which the transmit link is up, and the transmitter's 4 slots without sending
may begin up to 4 ``clk_div4`` cycles late.

3.4 Receive errors
------------------

The receiver detects the errors below. Each error counts ``rx_link_error`` once for the port.

==========  =================================================  ========================================================
Error       Detected when                                      Outcome
==========  =================================================  ========================================================
gap         valid is low inside a link cell, or after a link   packet cut
            cell of an open packet whose lookup has set the
            strip bit while the sender is bound by a credit
            (3.2)
stray word  a word without sop arrives and no packet is open   word dropped, no credit spent
early sop   sop arrives while a packet is open                 open packet cut, new packet starts
overrun     a link cell starts while no credit is outstanding  packet dropped whole, or cut if its first cell is queued
==========  =================================================  ========================================================

A gap counts once however long valid stays low. A gap after a link cell is judged in the cycle
after the cell's last word, and a credit that arrives while valid is low does not make it one. The
remaining words of a packet that is cut or dropped are discarded, but they still spend their
credits and the link rules still apply to them, so a further gap, early sop or overrun among them
counts again. Words without sop that follow a cut packet, or one dropped whole once the drop is
decided, are discarded without a count until the next sop.

The strip bit is known at the link from the cycle after the packet's first cell is filed in its
queue. With the sop on the pins in cycle 0, the pause after the first link cell is judged in cycle
9, when word 8 would be in the input register, so the bit is in time if the first cell is filed by
the end of cycle 8. It is filed as cycle 3, 4 or 5 ends, even while the seven other ports and the
control interface use the table (specification, 4). A packet whose sop finds first cells of earlier
packets still waiting on the pending list of its port is filed later, because each of those cells
takes a lookup first, and it can miss cycle 8. A pause judged before the bit is known is not a gap.
The packet is then forwarded as for a sender that is not bound, and a pause longer than
``STALL_TIMEOUT`` still cuts it (specification, 3.10).

3.5 Transmitted packets
-----------------------

A packet leaves a transmit link word for word as it arrived, without its header word if its stream
strips the header, and with the same empty count on its last word. Each crossbar cell is one
transmit link cell. Packets never interleave on a link. Packets of one stream from one input keep
their order while the stream's destinations and class stay the same. Packets end early in three
ways:

- A word that its sender had not delivered in time, because the sender broke the link rule, is sent
  with eop, data 0 and empty 0, and nothing more of the packet follows.
- A packet cut at its input after it has begun on this link is ended by a closing word with eop,
  data 0 and empty 0. The closing word follows every word already granted to the packet and comes
  before the next packet's sop. It is always a link cell of its own and spends a credit.
- A packet whose transmit link goes down is abandoned without an eop. It counts in neither transmit
  counter.

The fabric keeps the first rule of 3.2 on its transmit links but not the second. A transmitted
packet can pause between link cells while the fabric holds a credit, because its next crossbar cell
may still be arriving at the input or waiting for a match, and a receiver of the fabric must accept
such a pause.

4. Forwarding and counters
==========================

4.1 Destinations
----------------

When a packet's lookup returns, its destination set is taken once as the entry's bitmap AND the
input's ``ZONE_MASK`` AND NOT the outputs that are down. The packet is then handled as follows:

- An empty set drops the packet whole. It counts ``rx_drop_down`` if only the down outputs emptied
  the set, and ``rx_drop_filter`` otherwise.
- A set of one output files the packet in that output's reserved queue if the class bit is 1, and in
  its best-effort queue if it is 0.
- A set of two or more outputs files the packet in the multicast queue, whatever its class.
- With the strip bit set, the header word is not forwarded and the next word becomes the first word,
  with sop. A stripped packet of one word forwards nothing and counts ``rx_drop_filter``.
- A packet whose first cell the queue cannot take (specification, 3.4) is dropped whole and counts
  ``rx_drop_cap``. One refused a later cell is cut.

Later, every cell queued for an output that is down is dropped and counts ``rx_drop_down``, and the
packets it belongs to are cut. A down output is taken out of the set of a multicast cell at the
queue head, and a cell left with no output is dropped in the same way.

4.2 Counters
------------

Each port has the eight 32-bit counters below, which wrap. The receive counters belong to input p
and the transmit counters to output p. Every event is counted.

=  ==================  =================================================================
k  Counter             Counts
=  ==================  =================================================================
0  ``rx_packet``       packets whose first cell enters a queue, including those cut or
                       dropped for a down output later
1  ``rx_drop_filter``  packets dropped whole by the bitmap and zone mask, and stripped
                       one-word packets
2  ``rx_drop_cap``     packets refused a cell by a cap or the reserved minimum, whether
                       dropped whole or cut
3  ``rx_drop_down``    packets dropped whole because only down outputs were left, and
                       each queued cell dropped for a down output
4  ``rx_link_error``   receive errors (3.4)
5  ``rx_truncated``    packets cut after their first cell entered a queue, or while they
                       waited for their lookup, once per packet, including a packet whose
                       queued cells are all dropped for a down output before any crossed
6  ``tx_packet``       packets sent in full, ending with their own eop
7  ``tx_truncated``    packets that began on the link and were ended early by an unwritten
                       word or a closing word (3.5)
=  ==================  =================================================================

The transmit counters count a packet when its eop word, or the word that ends it early, enters the
egress buffer, not when it leaves on the link. A packet whose transmit link falls after that word
was stored, and before it was sent, is therefore still counted in ``tx_packet`` or
``tx_truncated``. The testbench does not make this case.

Each counter is a 3-bit low part, which counts its own events, and a 29-bit high part, which takes
the carry of the low part when a rotation over the eight kinds visits it, one kind per ``clk_div2``
cycle. A ``COUNTER`` read is answered in the cycle in which the rotation reaches its kind k, 0 to 7
``clk_div2`` cycles later than another register read. It returns exactly the events that the control
unit sampled up to the ``clk_div2`` edge two edges before the one that raises ``s_axi_rvalid``.
Every event sampled before the read address was taken is therefore counted, and a read never
returns less than an earlier read of the same counter, wraps aside. The control unit samples a
receive error (3.4) at the fourth ``clk_div2`` edge after the start of the ``clk_div4`` cycle in which
the word or pause that causes it is on the rx pins. A read therefore counts every receive error whose
cycle on the pins began at least 6 ``clk_div2`` edges before the edge that raises ``s_axi_rvalid``.

5. Registers
============

5.1 Access
----------

The slave decodes a 16-bit byte address and 32-bit data. An address that is not a multiple of 4 is
outside the map. The slave has at most one write and one read in progress. Writes to registers apply
``s_axi_wstrb`` by byte. Writes to read-only registers and fields are ignored with OKAY. Bits that
are not listed read as 0 and ignore writes, except bits 31:10 of ``STREAM``, which are stored and
read back. Every register is reset by ``rst_n`` and by nothing else. The response is SLVERR in these
cases:

- An address outside the map. A read returns 0 and a write is ignored.
- A write to ``CALENDAR`` or ``STREAM`` with a strobe other than 4'hF. The write is not made.
- A write whose address and data are both taken when the ``rst_n`` reset takes effect (7.1). The
  write is not made.

The response to a register access is valid from the second ``clk_div2`` cycle after the cycle of its
handshake (handshake in cycle n, ``s_axi_rvalid`` or ``s_axi_bvalid`` first high in cycle n + 2), or
later while another access is being served. A ``COUNTER`` read also waits for its kind in the
counter rotation (4.2). Table and calendar accesses wait for the sweep after reset and then for a
free RAM cycle. The table serves the control interface in a cycle without a pending port lookup
(specification, 3.3), and the calendar RAM is free in every ``clk_div2`` cycle but the one in which
the arbiter reads it. A ``STREAM`` access is therefore answered at most 8 ``clk_div2`` cycles later
than a register access (reads and writes 4 while no port looks up, 4 to 8 while ports do), and a
``CALENDAR`` access at most 5 (reads 4 or 5, writes 3 or 4).

5.2 Map
-------

The register map is listed below. Reset values are hexadecimal unless marked.

=================  =======================  =============  ===========  =======================================================
Offset             Register                 Access         Reset        Function
=================  =======================  =============  ===========  =======================================================
0x0000             ``ID``                   RO             5758_0100    block identifier
0x0004             ``STATUS``               RO, bit 0 W1C  0            state of the fabric (5.3)
0x0008             ``CONTROL``              RW             0            bit 0 ``calendar_enable``, 1 serves the calendar's
                                                                        reservations
0x000C             ``DOWN_TIMEOUT``         RW             128 decimal  bits 15:0, time without credit, in ``clk_div4`` cycles,
                                                                        after which an output is down (0 disables)
0x0010             ``STALL_TIMEOUT``        RW             256 decimal  bits 15:0, time without a word while a credit is
                                                                        outstanding, in ``clk_div4`` cycles, after which an
                                                                        open packet is cut (0 disables)
0x0100 + 4p        ``ZONE_MASK[p]``         RW             FF           bits 7:0, bit o set lets input p reach output o
0x0200 + 4p        ``QUEUE_CAPS[p]``        RW             0210_1010    caps and reserved minimum of input p (5.4)
0x1000 + 4s        ``CALENDAR[s]``, s < 32  RW             0, swept     reservations of slot s (5.5)
0x2000 + 4i        ``STREAM[i]``, i < 256   RW             0, swept     entry of stream i (5.6)
0x3000 + 32p + 4k  ``COUNTER[p][k]``        RO             0            counter k of port p (4.2)
=================  =======================  =============  ===========  =======================================================

5.3 STATUS
----------

The fields of ``STATUS`` are listed below.

=====  ==================  ======  ==================================================
Bits   Field               Access  Meaning
=====  ==================  ======  ==================================================
0      ``align_mismatch``  W1C     an align pulse disagreed with the phase (sticky)
1      ``sweep_busy``      RO      the table or calendar sweep after reset is running
15:8   ``output_down``     RO      bit 8 + o, output o is down
23:16  ``tx_link_up``      RO      bit 16 + p, transmit link p is up (up to 4
                                   ``clk_div4`` cycles late at a port that wakes
                                   from idle, specification 2.6)
31:24  ``rx_link_up``      RO      bit 24 + p, receive link p is up
=====  ==================  ======  ==================================================

5.4 QUEUE_CAPS
--------------

The fields of ``QUEUE_CAPS[p]`` are listed below. Each cap applies to every queue of its kind at
input p, and the acceptance rule is given in the specification, section 3.4.

=====  ===================  =====  =======================================
Bits   Field                Reset  Meaning
=====  ===================  =====  =======================================
5:0    ``cap_reserved``     16     most cells in each reserved queue
13:8   ``cap_best_effort``  16     most cells in each best-effort queue
21:16  ``cap_multicast``    16     most cells in the multicast queue
29:24  ``min_reserved``     2      cells kept free for each reserved queue
=====  ===================  =====  =======================================

5.5 CALENDAR
------------

Bits 4o + 3 to 4o of ``CALENDAR[s]`` hold {valid, input[2:0]} for output o, and a valid field
reserves output o in slot s for that input. Slots count from the end of reset, and the calendar
repeats every 32 slots. Reservations take effect only while ``calendar_enable`` is 1. An output
delivers one cell every second slot, so software keeps the reservations of one output at least two
slots apart, which also limits them to 16 per period. The hardware does not check this (section 6).

5.6 STREAM
----------

The fields of ``STREAM[i]`` are listed below.

=====  ==========  =======================================
Bits   Field       Meaning
=====  ==========  =======================================
7:0    ``bitmap``  bit o set makes output o a destination
8      ``class``   1 for reserved video, 0 for best effort
9      ``strip``   1 removes the header word
31:10              stored and read back, no function
=====  ==========  =======================================

6. Requests that meet
=====================

The cases in which two requests can collide on the same address or resource are listed below with
their outcome. Where the order is free, either order can occur and both results are correct.

+----------------------------------------------+--------------------------------------------------------------------------+
| Requests                                     | Outcome                                                                  |
+==============================================+==========================================================================+
| AXI write and read presented in the same     | The write is served first, and the read returns the state after it. A    |
| cycle                                        | ``COUNTER`` read is answered in the cycle in which the rotation reaches  |
|                                              | its counter (4.2), even ahead of a write held with it. No write changes  |
|                                              | a counter, so the value is the same in either order.                     |
+----------------------------------------------+--------------------------------------------------------------------------+
| AXI write of ``STREAM[i]`` while a port      | Order free. The packet uses the old or the new entry, whole.             |
| looks up stream i                            |                                                                          |
+----------------------------------------------+--------------------------------------------------------------------------+
| ``STREAM`` rewritten while cells of that     | Queued cells keep the destinations, class and strip of their own lookup. |
| stream are queued                            |                                                                          |
+----------------------------------------------+--------------------------------------------------------------------------+
| AXI access to ``STREAM`` or ``CALENDAR``     | It waits for the end of the sweep, and the sweep never overwrites a      |
| during the sweep                             | write.                                                                   |
+----------------------------------------------+--------------------------------------------------------------------------+
| AXI write of ``CALENDAR[s]`` while the       | Order free. Slot s uses the old or the new entry in the current period,  |
| arbiter reads entry s                        | and the new one after it.                                                |
+----------------------------------------------+--------------------------------------------------------------------------+
| AXI transaction open when the ``rst_n``      | Kept. A write whose address and data are both taken is answered with     |
| reset takes effect                           | SLVERR and not applied, a read returns the value from before or after    |
|                                              | the reset, and a response already offered stays offered (7.1).           |
+----------------------------------------------+--------------------------------------------------------------------------+
| ``COUNTER`` read in a cycle in which it      | Order free. An event close to the read is counted in this read or in a   |
| counts                                       | later one (4.2).                                                         |
+----------------------------------------------+--------------------------------------------------------------------------+
| ``ZONE_MASK[p]`` write during a lookup at    | Order free. The packet uses the old or the new mask, and queued cells    |
| input p                                      | keep their destinations.                                                 |
+----------------------------------------------+--------------------------------------------------------------------------+
| ``QUEUE_CAPS[p]`` write while input p queues | Order free for that cell. Cells already queued stay, even above a new    |
| a cell                                       | cap.                                                                     |
+----------------------------------------------+--------------------------------------------------------------------------+
| ``CONTROL`` write while a match is made      | The match uses the old or the new ``calendar_enable``, whole.            |
+----------------------------------------------+--------------------------------------------------------------------------+
| ``DOWN_TIMEOUT`` or ``STALL_TIMEOUT`` write  | The running count is compared with the new value within two ``clk_div4`` |
| while a count runs                           | cycles of the write response.                                            |
+----------------------------------------------+--------------------------------------------------------------------------+
| ``align_mismatch`` cleared in the cycle in   | The clear of a ``STATUS`` write acts at one ``clk_core`` edge, the first |
| which a pulse sets it                        | after the ``clk_div2`` edge that raises ``s_axi_bvalid`` for the write.  |
|                                              | A pulse that disagrees and is sampled at that ``clk_div2`` edge or later |
|                                              | sets the bit at the edge of the clear or later, and the bit stays set. A |
|                                              | pulse sampled earlier is cleared by the write.                           |
+----------------------------------------------+--------------------------------------------------------------------------+
| Lookups from several ports and control in    | The ports are served round robin, and control only in a ``clk_core``     |
| one cycle                                    | cycle in which no port lookup is pending (specification, 3.3). A         |
|                                              | ``STREAM`` access is answered within the bound of section 5.1.           |
+----------------------------------------------+--------------------------------------------------------------------------+
| Reservations for one output less than two    | Not checked. Each is served when the output is ready (specification,     |
| slots apart                                  | 5.7). At an ``EGRESS_DEPTH`` below 9, a cell granted just before the     |
|                                              | pair can leave the second reservation unserved, and its cell waits for a |
|                                              | later slot. No cell is lost.                                             |
+----------------------------------------------+--------------------------------------------------------------------------+
| Several outputs reserved for one input in    | The input sends one cell (specification, 3.6). The other outputs go to   |
| one slot                                     | the later stages unless they are owed, and the input gains an owed       |
|                                              | reservation only of those that are owed to another input.                |
+----------------------------------------------+--------------------------------------------------------------------------+
| Reservation for an input with no reserved    | The output goes to the later stages.                                     |
| cell for that output                         |                                                                          |
+----------------------------------------------+--------------------------------------------------------------------------+
| Reservation for an output held by another    | If the reserved input waits with a new packet for that output, the       |
| packet                                       | reservation is owed to it. Owed reservations are served at every match   |
|                                              | in which the output is free and ready, ahead of the token and wavefront  |
|                                              | stages, and no other input starts a packet there meanwhile. A later      |
|                                              | calendar entry for the output adds to them and replaces none             |
|                                              | (specification, 3.6).                                                    |
+----------------------------------------------+--------------------------------------------------------------------------+
| Reservation and multicast token on one       | The reservation is served first. A holder refused in two matches in a    |
| output                                       | row may take a named reservation while the output has no owed            |
|                                              | reservations, and that reservation is then owed (specification, 3.6).    |
+----------------------------------------------+--------------------------------------------------------------------------+
| Reserved and best-effort cells of one input  | The reserved cell is taken. A cell of the packet that holds the output   |
| for one free output                          | always comes first.                                                      |
+----------------------------------------------+--------------------------------------------------------------------------+
| Abort and grant of the same queue in one     | The abort is applied first and the queue gets no grant. An abort that    |
| match                                        | arrives in the cycle of the match takes away every grant of its input in |
|                                              | that match. A cell granted in an earlier match still crosses, and the    |
|                                              | closing word follows it.                                                 |
+----------------------------------------------+--------------------------------------------------------------------------+
| Close and the first cell of a new packet on  | The closing word is sent before the new packet's sop.                    |
| one output                                   |                                                                          |
+----------------------------------------------+--------------------------------------------------------------------------+
| ``tx<p>_credit`` while the transmit link is  | Ignored. The count is 0 when the link comes up.                          |
| down                                         |                                                                          |
+----------------------------------------------+--------------------------------------------------------------------------+
| ``tx<p>_credit`` in the cycle in which a     | Both count.                                                              |
| credit is spent                              |                                                                          |
+----------------------------------------------+--------------------------------------------------------------------------+
| Word on ``rx<p>`` while the receive link is  | Discarded without an error count.                                        |
| down                                         |                                                                          |
+----------------------------------------------+--------------------------------------------------------------------------+
| Stray word soon after a packet that is       | Order free. It counts ``rx_link_error`` only if it arrives before the    |
| dropped whole                                | ingress has decided the drop (3.4).                                      |
+----------------------------------------------+--------------------------------------------------------------------------+
| Transmit link goes down with cells granted   | The egress discards them, and whatever arrives in the 4 slots after the  |
| or buffered                                  | link comes up. The open packet is abandoned (3.5).                       |
+----------------------------------------------+--------------------------------------------------------------------------+
| Multicast set that contains a down output at | The output is removed, and the others receive the packet.                |
| lookup                                       |                                                                          |
+----------------------------------------------+--------------------------------------------------------------------------+
| ``div_align`` in the cycle in which the      | The pulse is honoured, and the reset ends on an edge of the new phase.   |
| reset ends                                   |                                                                          |
+----------------------------------------------+--------------------------------------------------------------------------+

7. Reset
========

7.1 rst_n
---------

``rst_n`` is asynchronous and active low. It must stay low for at least 2 ``clk_div4`` cycles while
``clk_core`` runs. It resets all three clock domains: registers and counters, queues, link states
and credit counts, ownership, and through the sweep that follows, the stream table and the calendar.
It does not move the clock phase, and it does not reset the handshake of the AXI slave. The internal
reset takes effect within 2 ``clk_div4`` cycles of ``rst_n`` falling. It ends within 3 ``clk_div4``
cycles of ``rst_n`` rising. All units leave reset together, on a ``clk_core`` edge that coincides
with a ``clk_div4`` rising edge. Sweeps then write 0 to the 256 stream entries, which takes 256
``clk_core`` cycles, and to the 32 calendar entries, which takes 32 ``clk_div2`` cycles.
``sweep_busy`` is high until both end.

An AXI transaction open when the internal reset takes effect is kept and answered. While the reset
lasts the ready signals are low. A write whose address and data have both been taken is answered
with SLVERR and is not applied, and one still waiting for its address or data is taken after the
reset and served normally. A read taken before the reset takes effect returns the value from before
the reset or the one after it, and a table or calendar read waits for the sweep. A response already
offered stays offered until the master takes it.

7.2 s_axi_aresetn
-----------------

``s_axi_aresetn`` is active low and synchronous to ``clk_div2``. It resets only the slave's
handshake, and registers, tables, counters and traffic carry on. A write already applied stays, and
a transaction taken but not yet started is discarded. A held write can still start, and so be
applied, in the ``clk_div2`` cycle in which ``s_axi_aresetn`` is first sampled low, because the
slave starts transfers on a registered copy of the reset to keep the port's late arrival out of the
register decode. A table or calendar access that has started runs to its end, so a write is made,
but its response is dropped. No response is given for a transaction open when the reset is
asserted.

7.3 Ports during reset
----------------------

The ports behave as listed below while each reset is in effect, so a port never takes a transfer
while the logic it feeds is held in reset.

======================================================  ====================================  ==============================
Port                                                    During the ``rst_n`` reset            While ``s_axi_aresetn`` is low
======================================================  ====================================  ==============================
``rx<p>_credit``, ``rx<p>_up``                          low                                   unaffected
``tx<p>_valid``, ``tx<p>_up``                           low                                   unaffected
words on ``rx<p>``                                      ignored, the link is down             unaffected
``tx<p>_credit``                                        ignored, the link is down             unaffected
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``  low                                   low
``s_axi_bvalid``, ``s_axi_rvalid``                      held, or a write answered as in 7.1   low
``div_align``                                           honoured                              honoured
======================================================  ====================================  ==============================

7.4 First access after a reset
------------------------------

The first accesses after each reset behave as follows:

- After ``rst_n``, ``rx<p>_up`` and ``tx<p>_up`` are first high in the ``clk_div4`` cycle that
  begins three ``clk_div4`` edges after the edge at which the internal reset ends. That cycle is
  quarter 3 of slot 0 (specification, 3.2), so slot 0 can be found from the pins. The levels are
  therefore low for at least 3 cycles (3.3), and credits follow as soon as each link is up. An AXI access presented while the internal reset is still in effect waits with
  ready low, and one presented in the first ``clk_div2`` cycle after it is taken and served
  normally. A register access is answered at once, a ``COUNTER`` read as soon as the rotation
  reaches its kind. A table or calendar access is answered after its sweep, and the sweep never
  overwrites it.
- After ``s_axi_aresetn``, an access presented in the first ``clk_div2`` cycle in which
  ``s_axi_aresetn`` is high is taken and served normally.

8. Alignment
============

The effect of ``div_align`` on the phase is given in the specification, section 2.3. Its outcomes at
the ports are listed below.

+----------------------------------------+--------------------------------------------------------------------------------+
| Case                                   | Outcome                                                                        |
+========================================+================================================================================+
| Pulse that agrees with the phase       | Nothing changes.                                                               |
+----------------------------------------+--------------------------------------------------------------------------------+
| Pulse that disagrees, during traffic   | One ``clk_div4`` period grows by 1 to 3 ``clk_core`` cycles, and with it the   |
|                                        | second ``clk_div2`` period inside it. No transfer inside the block is lost or  |
|                                        | repeated, and ``align_mismatch`` is set. At the ports, the block's edges and   |
|                                        | those of neighbours that already agreed fall in different periods, so one      |
|                                        | transfer in each direction may be lost or repeated on every link and on        |
|                                        | AXI4-Lite. The chip controller should therefore align only while the links and |
|                                        | the control fabric are idle or in reset.                                       |
+----------------------------------------+--------------------------------------------------------------------------------+
| Two pulses                             | Each is handled alone. High on several consecutive ``clk_core`` edges counts   |
|                                        | as one pulse at the last edge, and no ``clk_div4`` edge passes after the first |
|                                        | edge at which it is high, until 4 ``clk_core`` cycles after the last.          |
+----------------------------------------+--------------------------------------------------------------------------------+
| No pulse                               | The phase is the one taken at power-up. The block works and leaves reset, and  |
|                                        | its ports are valid only if that phase happens to match the chip's.            |
+----------------------------------------+--------------------------------------------------------------------------------+
| Pulse during reset                     | The phase moves, the reset ends on an edge of the new phase, and               |
|                                        | ``align_mismatch`` stays 0.                                                    |
+----------------------------------------+--------------------------------------------------------------------------------+
