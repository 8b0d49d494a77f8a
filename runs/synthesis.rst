.. ---------------------------------------------------------------------------
.. synthesis.rst : first synthesis of the full RTL and the size it set
.. ---------------------------------------------------------------------------

====================================
Run S2: first synthesis of full RTL
====================================

1. Run
======

The flow's synthesis (``make -f flow/Makefile synth``, corner WC, LVT first with RVT and SLVT
allowed, empty adder map, ``-noabc`` in Yosys and one delay-driven ABC run) was taken on the first
RTL in which every unit was at full size, with ``EGRESS_DEPTH`` at 8. It took about six minutes.

The statistics report gave these lines::

   183365 2.82E+04 cells
    25682          DFFHQNx1
    16727          BUFx2
    16804          INVx1
   Chip area for module '\weywot_xbar': 28151.367580

2. Finding
==========

The block came out at about 183,000 cells and 25,700 flip-flops, against a plan of 50,000 cells
and a sign-off limit of 150,000 logic cells. Mapping the units one at a time gave the split below.

=====================  ==========  ============  ========================================
Unit                   Plan cells  Synthesized   Main cost
=====================  ==========  ============  ========================================
``xbar_ingress`` (8)   2,800 each  11,500 each   queue manager, 1,100 flops of list state
``xbar_egress`` (8)    1,500 each  3,100 each    12 buffer words of 70 bits
``xbar_control``       4,000       11,400        64 counters of 32 bits with 64 adders
``xbar_arbiter``       3,000       10,700        staged match, ownership, readiness counts
``xbar_crossbar``      4,500       5,000         as planned
=====================  ==========  ============  ========================================

An area-mapped ABC run of the same RTL (``ABC_AREA=1``) gave 184,547 cells, so the mapping script
is not the cause.

3. Action
=========

``EGRESS_DEPTH`` was set to 6, the value in the accepted range nearest the planned size, and the
planned size was corrected in the specification (section 5.8). The counters were rebuilt around one
shared adder per port, which took control from 11,000 to 7,000 cells. Together with the timing work
of runs P2 to P7 the synthesized count fell to 169,674 (run S3), which is still above the limit and
stands open in signoff/pending. The queue managers hold most of what is left, and no further
reduction was made without removing function.

4. Mapping script (S4)
======================

The S3 netlist held 15,129 inverters, 11,629 of them driven straight from the inverted output of a
``DFFHQNx1``, and about 9,800 of those fed the ``OA211x2`` and ``NAND2x1`` pairs that form the hold
multiplexer in front of a flop. The flow's ABC speed script maps once and then runs five rounds of
sum-of-products balancing, resynthesis and remapping for delay. Its period argument is not used by
that script, so logic on the divided clocks, with two and four times the period, is mapped for the
shortest delay too. ``-noabc`` only drops the generic ABC pass inside Yosys's ``synth``; the mapping
to the kit's cells runs either way.

Each candidate below is one full synthesis of the RTL of commit 4e376fd. Counted cells exclude
the macros, buffers and ties, as the sign-off size check does. Slack is the worst per clock at the
slow corner, with ideal clocks and no wire load, from OpenSTA on the synthesized netlist with the
flow's constraints.

===================================================  =======  =======  ========  ========  ========  ==========
Candidate                                            Counted  Total    clk_core  clk_div2  clk_div4  Area (um2)
===================================================  =======  =======  ========  ========  ========  ==========
Stock speed script (S3)                              154,648  169,664  +38.3     +254.8    +586.5    21,147
``ABC_AREA = 1``                                     157,769  170,860  +130.2    +218.1    +607.1    20,780
``SYNTH_ARGS`` empty                                 154,144  169,781  +15.3     +230.7    +586.5    21,163
Speed script with one balancing round                152,190  167,401  +35.5     +253.8    +586.5    20,888
Flop inversion moved to D, stock script              152,724  165,351  +47.7     +239.2    +630.9    20,667
One pass of ``&dch`` and ``&nf``, then sizing        137,899  151,246  +76.4     +243.0    +609.6    19,594
===================================================  =======  =======  ========  ========  ========  ==========

The single mapping pass was taken into the flow (flow/abc_map.script, loaded by flow/synth.tcl). It
removes 12,579 ``NAND2x1``, 10,061 ``OA211x2`` and 5,224 inverters and adds 12,391 ``AO21x1``, so
most hold multiplexers become one ``AO21x1`` on the flop's inverted output. Moving the inversion to
the flop's input would save another 4,400 cells, but the registers would then hold inverted values,
and it was not taken. The spread of ``clk_core`` endpoints under 200 ps of slack was about the same
(33 against 38). Sign-off's size check on the candidate netlist gave 1.379e+05 cells against 1.5e+05.

Run S4 is ``make place`` with this script on the RTL of commit 4e376fd (flow/abc_map.script, the
outline frozen at 481.68 x 120.42 um and the grid of specification 7): 151,246 cells, 137,899 of them
counted, 25,894 flip-flops and 45.2% of the core at the floorplan. Its placement is run P9 in
runs/placement.rst. Equivalence of the new mapping with the RTL was not checked outside sign-off,
whose ``equiv`` and ``rtl`` checks have not yet run on an S4 netlist.

5. Cell cost in the mapping (S5)
================================

The RTL of commit 26ebbe9, with owed reservations in the arbiter, maps with the S4 script to
169,779 cells, 154,598 of them counted, which is over the limit of 150,000. ``&nf`` chooses its
matches for delay and then recovers area, while the size check counts cells. In this kit a pair of
small cells often has the area of one complex cell (an ``OA22x2`` with an ``AND2x2`` against one
``OA221x2``, for example), and area recovery keeps the pair.
A fixed cost added to every cell in the library that ``&nf`` reads makes it take the single cell.
Every candidate below changes only the combinational mapping. The flops and the functions at their
inputs stay as they are.

Each candidate is the ABC step of the flow alone, with the flow's arguments, on the design as the
flow hands it to ABC (flops already mapped). Run that way, the S4 script gives the flow's netlist
exactly. Slack is measured as in section 4. Utilization is that of the floorplan check: cells and
macros (6,037 um2) over the frozen core of 56,708 um2.

============================================================  =======  =======  ========  ========  ========  ==========  ===========
Candidate                                                     Counted  Total    clk_core  clk_div2  clk_div4  Area (um2)  Utilization
============================================================  =======  =======  ========  ========  ========  ==========  ===========
S4 script                                                     154,598  169,779  +134.2    +240.4    -12.0     21,741      48.98%
``&nf -p`` (pin permutation)                                  154,598  169,779  +134.2    +240.4    -12.0     21,741      48.98%
``&nf -C 32 -F 8 -A 6`` (more cuts and recovery rounds)       153,005  168,721  +94.9     +277.4    -27.5     21,743      48.99%
``&dc2`` before ``&dch``                                      153,262  168,261  +43.6     +297.6    +14.4     21,639      48.80%
A second ``&dch`` and ``&nf`` round                           152,543  167,268  +58.8     +250.2    +13.1     21,587      48.71%
Both rounds with more cuts and recovery rounds                151,791  166,663  +31.6     +256.8    +7.7      21,487      48.54%
Multiplexers as ``AO22`` with one select inverter each        153,234  174,895  -7.1      -260.8    +57.5     22,530      50.38%
``buffer -N 20`` in the sizing                                154,598  164,171  +26.5     +240.3    -12.2     21,371      48.33%
Unit cell area (``read_lib -u``), true areas for sizing       146,860  164,377  +192.4    +272.1    +91.2     24,362      53.61%
Cell cost 0.05 um2                                            151,570  167,550  +108.2    +254.6    +60.9     22,134      49.68%
Cell cost 0.10 um2                                            149,272  165,143  +114.6    +253.7    +29.0     22,264      49.91%
Cell cost 0.15 um2 (S5)                                       148,700  164,535  +121.2    +260.1    +18.5     22,355      50.07%
Cell cost 0.20 um2                                            148,442  164,307  +81.2     +249.8    +38.5     22,326      50.02%
Cell cost 0.30 um2                                            148,417  164,389  -23.2     +260.8    -26.2     22,527      50.37%
Cell cost 0.15 um2 with more cuts and recovery rounds         147,887  164,386  +75.6     +247.5    +40.9     22,442      50.22%
============================================================  =======  =======  ========  ========  ========  ==========  ===========

Pin permutation gives the same netlist. The options that recover more area lower the count by 1,300
to 2,800 cells without more area, but each costs 40 to 100 ps on ``clk_core``. ABC maps against one
required time for every output, set by its longest path, so recovery is free to lengthen the short
``clk_core`` paths, and these figures vary by tens of picoseconds from one mapping to the next.
Multiplexers built on an inverted select of their own save only 1,364 cells, because the feedback
of a hold multiplexer still needs an inverter on the flop's output, and ABC does not buffer the
select inverters, which slows ``clk_div2``. A cost above 0.15 um2 saves few more cells and loses
``clk_core`` slack.
The worst ``clk_div4`` path of the S4 script and of S5 is the ``clk_core`` path from an egress's
``word_written`` flop to its ``credits`` count (``u_egress2`` and ``u_egress3``).

A cost of 0.15 um2 a cell was tried in the flow's ``make synth`` on that RTL. Against the S4
script it removes 5,789 ``AO21x1``, 3,361 inverters and 3,240 ``AND3x1`` and adds 3,261 ``OA221x2``
and 2,842 ``OAI21x1``, and sign-off's size check gave 148,700 counted cells and 164,535 in all, with
the registers of the S4 script. The cost raises the cell area by 614 um2 (2.8%), so the netlist
fills 50.07% of the core at the floorplan, over the 49% that the floorplan check allows, and no
candidate that saves 3,000 cells keeps the area. S5 was therefore not taken into the flow. The
arbiter was made smaller instead (owed reservations kept per output, a round-robin pointer per
output, the packet bit selected once per input), and the RTL of commit ``c8351e2`` counts 148,570
cells with the S4 script.
