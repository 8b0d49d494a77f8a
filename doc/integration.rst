.. ---------------------------------------------------------------------------
.. integration.rst : integrating the fabric into the chip
.. ---------------------------------------------------------------------------

============================================================
Weywot-XBAR integration
============================================================

1. Placement
============

1.1 Outline and pins
--------------------

``weywot_xbar`` is one flat hard block, placed in the strip between the north and south clusters of
link ports. The die is 481.68 x 120.42 um with the long axis east-west, and the core is 479.52 x
118.26 um (specification, section 6.1). The outline is frozen together with the RTL. Link ports 0 to
3 have their pins on the north edge and ports 4 to 7 on the south edge, west to east, on M5 and M7.
Each port lies within its own column facing its neighbour, with its receive pins west of its
transmit pins. Clocks, alignment and reset have their pins at mid-height on the west edge, with
AXI4-Lite above them and scan below, on M4 and M6. The east edge has no pins. The specification,
section 6.3, gives the pin counts. The block uses M1 to M7 for its own signals and M8 and M9 for
power, so no chip signal may cross it.

1.2 Port budgets
----------------

The block's constraints give each port the outside delays below, counted from the mean clock arrival
at the block's own registers. The chip has that time for its wire and its neighbour's register, so
its clock must reach the neighbour's registers in step with the block's mean arrival. The
constraints drive every input from a ``BUFx2_ASAP7_75t_L`` and load every output with 4 fF
(AXI4-Lite outputs 8 fF).

=============================================  ============  ===================  ==============
Ports                                          Clock         Outside delay, func  Outside delay,
                                                                                  shift
=============================================  ============  ===================  ==============
link ``rx<p>_*`` and ``tx<p>_*``               ``clk_div4``  1350 ps in and out   4000 ps
AXI4-Lite ``s_axi_*``                          ``clk_div2``  930 ps in and out    4000 ps
``div_align``                                  ``clk_core``  336.7 ps             4000 ps
``scan_in``, ``scan_out``, ``scan_en``,        ``clk_div2``  673.4 ps             4000 ps
``scan_mode``
=============================================  ============  ===================  ==============

The minimum delay is 0 on every port, so the block must meet hold at its inputs with no delay
outside. In the last full sign-off run, on R20 (the sign-off record, section 8), hold passes in both
modes at every corner, at worst by 1.3 ps in shift mode at the fast corner. In shift mode every data port is timed against ``scan_clk``. ``rst_n`` is
asynchronous, and only its wire to the reset synchronizer is bounded, by two ``clk_core`` periods.

2. Clocks and alignment
=======================

2.1 Clock entry
---------------

``clk_core`` comes from the chip PLL at 1.188 GHz to the west edge. The clock multiplexer, which
selects ``scan_clk`` in shift mode, and the root buffer stand beside the clock pins, and one trunk
runs east from them on rows of its own between the M6 straps, beside the centre line, routed before
any other net (specification, section 2.5). The divided clocks are not
made by a divider register. A two-bit phase counter on ``clk_core`` gives one phase enable for each
divided clock, and every divided register sits behind one integrated clock gate on the ``clk_core``
tree whose enable includes that phase (specification, section 2.2). All three clocks therefore share
the pin, the root and the trunk, and the block drives no clock out. The link neighbours and the AXI
master must run on divided clocks of the chip that the clock controller aligns with the same pulse.
The chip's clock tree takes the block's insertion delay from the clock script on the final database
(``make clocks``), since the timing models have no clock tree path arcs (7.2).

2.2 Alignment
-------------

The clock controller drives ``div_align`` from a ``clk_core`` register, high for one ``clk_core``
cycle, so that the block samples it high at the ``clk_core`` edge that is a ``clk_div4`` rising edge
of the chip. The block samples it in the clock generator beside the clock pins and in the phase
registers of each group of clock gates along the strip, all within the budget of 1.2. At least one pulse should be sent while ``rst_n`` is low, so that the block leaves reset in
phase and ``align_mismatch`` reports only later slips. Further pulses may come later, and one that
agrees has no effect. One that disagrees withholds enables, so a single ``clk_div4`` period of the
block lasts 5, 6 or 7 ``clk_core`` cycles (specification, section 2.3), while the periods of
neighbours that already agreed stay as they were. One transfer in each direction may then be lost or repeated on every
link and on AXI4-Lite, so the clock controller should move the phase only while the links and the
control fabric are idle or in reset.

The ``div_align`` registers are port registers on ``clk_core``, and sign-off holds their clock
arrival to within 42.1 ps of the ``clk_core`` mean. On R20, whose full sign-off run passed, the
clocks check gives a ``clk_core`` port skew of 12.3 ps at the slow corner (the sign-off record,
section 8).

3. Links and reset order
========================

3.1 Links
---------

Each ``rx<p>_peer_up`` is connected to the up level of the neighbour's transmitter that drives
``rx<p>``, and each ``tx<p>_peer_up`` to the up level of the neighbour's receiver fed by ``tx<p>``.
The neighbour drives its up level and its credits from ``clk_div4`` registers and keeps the link
rules of the interface specification, section 3. The outside delay of the link ports assumes that
the neighbours abut the block.

A neighbour that sends streams whose table entry strips the header must be given that list, since
the bound-sender rule applies to their packets only. At a link cell whose last word is on the pins
in cycle t, the neighbour is bound when it has received more credits up to cycle t - 4 than the link
cells it has started since the link came up, that cell included. While it is bound, it must send the
first word of the next link cell of such a packet in the cycle after the last word of the current
one (interface specification, section 3.2). Other packets, and every packet of a neighbour that is
not bound, may pause between link cells. A neighbour that pauses while bound breaks the rule, and
once the packet's lookup has set the strip bit the block cuts the packet and counts
``rx_link_error`` (interface specification, section 3.4).

The block and each neighbour may enter and leave reset in any order and at any time. A link carries
traffic only while both up levels are high, and credits start again by themselves when it comes up.
A neighbour that resets during traffic ends the packets in progress on its link, and the block
counts them. An up level that falls must stay low for at least 3 ``clk_div4`` cycles, as the block's
own levels do (interface specification, section 3.3). A port whose two neighbours are both down
stops the clocks of its own logic after two quiet slots and wakes at the next slot boundary after
either up level rises, so its first credit comes up to 4 ``clk_div4`` cycles later than at a port
that was running.

3.2 Reset
---------

``rst_n`` resets the fabric and ``s_axi_aresetn`` only the handshake of the AXI4-Lite slave, so
neither covers the other. At power-up both must be low while ``clk_core`` runs, in either order, and
released in either order. The chip's reset controller provides the conditions below.

=================  ======================================================================
Signal             Condition
=================  ======================================================================
``clk_core``       running before ``rst_n`` falls and while it is low
``rst_n``          low for at least 2 ``clk_div4`` cycles, released at any time
``div_align``      at least one pulse while ``rst_n`` is low
``s_axi_aresetn``  synchronous to ``clk_div2``, low for at least one ``clk_div2`` cycle
``scan_mode``      0, because it holds the ``rst_n`` synchronizer out of reset (6)
=================  ======================================================================

The internal reset ends within 3 ``clk_div4`` cycles of ``rst_n`` rising, on a ``clk_div4`` edge,
and the up levels rise in the third ``clk_div4`` cycle after that. The sweeps of the stream table
and the calendar then take 256 ``clk_core`` and 32 ``clk_div2`` cycles, and ``sweep_busy`` is high
until both end. An AXI access may be presented at any time, since the slave holds it with ready low
until the reset ends and answers a table or calendar access after its sweep (interface
specification, sections 7.1 and 7.4).

4. Control
==========

The AXI4-Lite slave decodes a 16-bit byte address. The chip interconnect gives it a 64 KiB window at
any base aligned to 64 KiB and passes address bits 15:0. The registers lie at offsets 0x0000 to
0x30FF (interface specification, section 5.2), and the rest of the window answers with SLVERR. The
AXI outside delay is large because the control fabric lies across the die.

The control fabric may reset the slave with ``s_axi_aresetn`` without disturbing traffic. ``rst_n``
leaves the handshake alone, so a transaction open when the fabric is reset still gets its response.
A write caught by the reset is answered with SLVERR and is not applied, and a read is answered after
the reset (interface specification, section 7.1).

5. Power
========

The supply pins are the VDD and VSS straps on M9, which run north-south and repeat along the whole
strip. The chip grid connects to them from above. The block is flat, so the whole static drop limit
of 2% per rail (14 mV at 0.7 V) is used inside the block and is measured from these pins. The drop
of the chip grid up to the pins comes on top and must be budgeted at the chip level.

The latest measured drop is that of the full sign-off run on R20 (current RTL, M8 at the M7 pitch,
and a grid of its own over the calendar RAM with M5 straps at a fifth of the core pitch; the
sign-off runs record, section 8): 1.31% on VDD (9.16 mV) and 1.31% on VSS (9.18 mV), static, with
ideal supplies at the M9 pins. The block therefore uses about two thirds of the 2% share, and 0.69
points (about 4.8 mV) per rail are left for the chip grid above the pins if the chip holds the block
to the same 2%. R16, without the calendar RAM's grid, read 2.056% on VSS at that RAM. The R20 run
gave 111.4 mW on the workload, without glitch power.

6. Scan
=======

The block has 32 chains, from ``scan_in[i]`` to ``scan_out[i]``, with all scan pins on the west
edge. ``scan_clk`` runs at 100 MHz. ``scan_mode`` is held at 1 for every test operation and at 0 in
function, and ``scan_en`` selects shifting. The scan flops have an inverting output, so the polarity
of each chain follows from its stages, which the final netlist shows together with the order and
length of every chain. The SRAMs are not scanned, and the ``rst_n`` synchronizer is held out of
reset while ``scan_mode`` is 1.

7. Hand-off views
=================

``make views`` writes the views below from the final database into the ``views`` folder beside it
(``build/flow/views`` by default). The layout view is a link to the GDS that ``make gds`` streams,
and every timing view is written in an OpenROAD session that has only its own corner loaded.

=========================  ============================================================  ===================
File                       Contents                                                      Corner or mode
=========================  ============================================================  ===================
``weywot_xbar.gds``        layout of the block                                           none
``weywot_xbar.lef``        outline, signal and supply pins, obstructions                 none
``weywot_xbar.v``          final netlist with the scan chains stitched, without taps     none
                           and fillers
``weywot_xbar.spef``       parasitics extracted by OpenRCX with the kit's rules          slow and fast
``weywot_xbar_slow.lib``   timing model at 0.63 V and 100 C                              SS, ``func``
``weywot_xbar_fast.lib``   timing model at 0.77 V and 0 C                                FF, ``func``
``weywot_xbar_func.sdc``   function mode, with the three functional clocks               ``func``
``weywot_xbar_shift.sdc``  scan shift mode on ``scan_clk``                               ``shift``
=========================  ============================================================  ===================

7.1 Abstract
------------

The pins lie on the edges given in section 1, each as one shape on its layer, and the supply pins
are the VDD and VSS straps on M9. M1 to M8 are obstructed over the whole outline, M8 because it
carries the block's own straps. M9 has no obstruction, because its only shapes are the supply pins,
so the chip grid can land on them there. No chip wire may cross the block below M9.

7.2 Timing models
-----------------

The models describe the ``func`` mode. They are written from ``constraints/func.sdc`` with three
changes, all made by the Makefile. The driving cells are taken out, because the model writer counts
the driver of the clock port into every arc. The output loads are taken out, because the writer
tabulates the load itself, while a load that was set after the parasitics were read stays in its
delays and would be counted twice. The three functional clocks are defined on the ``clk_core`` port
(``constraints/clocks_model.sdc``) instead of on the outputs of the clock gates, because the writer
gives no arc against a clock that is defined on an inner pin. Each clock is stopped at the branches
of the other two, which are the gates named for a divided clock and the core region buffers, so
every register keeps its own clock and its latency from the ``clk_core`` pin.

Every arc is therefore related to ``clk_core``. A link port's arc counts from the ``clk_core`` edge
that starts a ``clk_div4`` cycle, and an AXI4-Lite port's arc from the edge that starts a
``clk_div2`` cycle. The arcs do not name the divided clock, so the chip constraints must give these
ports a multicycle of 4 and 2 ``clk_core`` periods (hold one period less). The models hold the clock
latency inside the block but no derate, clock uncertainty or port delay, so the chip applies its
own. The output arcs are tables of the total load on the port. ``scan_mode`` and ``scan_en`` have no
arcs, since they are held at 0 in this mode, and neither have the scan inputs, whose paths are false
here. Each ``scan_out`` port has the clock-to-output arc of the last register of its chain. VDD and
VSS appear as input pins without arcs. The ``clk_core`` pin has no clock tree path arcs, so the
chip's clock tree takes the block's insertion delay from the clock script (``make clocks``).

Paths through the SRAMs rest on their typical view with a 10% derate, so the timing of those paths
in the models is an estimate.

7.3 Parasitics
--------------

The kit has one set of extraction rules, so one SPEF serves both corners, as in the flow's own clock
report. It is extracted by OpenRCX with the platform's ``rcx_patterns.rules`` after the abstract and
the netlist are written.

7.4 Constraints
---------------

Each mode's SDC is the mode's constraints of the repository read on the final database and written
again by OpenSTA, so it sources no other file. The port budgets count from the mean clock arrival,
and each names the register nearest that mean on the extracted tree of the slow corner as its
reference pin. Times are in ps and loads in fF, the units of the kit's Liberty files.

7.5 Read-back check
-------------------

``make check-views`` reads the views back with ``tests/check_views``. The abstract is compared with
the GDS (outline, every pin shape and label, the M9 shapes) and with the netlist's ports, and its
pin edges and layers are judged by the floorplan rules of ``tests/check_floorplan.py``. Each mode's
SDC is read on the netlist view, where every name must be found, the mode's clocks must exist, and
only the other mode's clock port may lack an input delay. Each model is compared with the block's
own timing at its corner, on the same SPEF, with the clocks generated on the gate outputs as in
``constraints/func.sdc`` and the derates taken off. For the first, middle and last port of each
interface and direction, the setup and hold constraints must agree within 2 ps, and the
clock-to-output delays at the constraints' load within 5 ps or 1%. The model's nominal voltage and
temperature must be those of the kit's library of its corner. The check must fail on the bad case in
``tests/cases/bad_views.json``, which moves one pin to the east edge, changes one hold arc of the
fast model and names a missing register in the ``func`` SDC.

The check has passed, and failed on its bad case, on a copy of the final database of run R7, which
has the builder tree of the earlier RTL. On R16's database after two ECO rounds (current RTL) it
fails at one output, ``s_axi_rdata[15]``, whose model differs from the block by 7.1 ps at the slow
corner and 9.8 ps at the fast one, because its port buffer stood 198 um from the pin; its bad case
fails as it must. The placement now moves every port buffer to its pin, and on R19's database after
its ECO stage (the routing runs record, section 23) the check passes: 1,359 signal pins of the
abstract agree with the GDS and the netlist, and the 162 port arcs compared agree with the block
within 0.5 ps at both corners, while its bad case fails as it must. On R20, whose full sign-off
run ended with SIGNOFF PASS, the views were written again from its final database and the check
passed (``VIEWS PASS``). They become a release only with ``make signoff`` from a clean checkout of
the release commit.

The run records in ``runs/`` give the clock arrivals at the crossings, and the latency account
(Weywot-XBAR latency and throughput) gives the measured latency.
