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
