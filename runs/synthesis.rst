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
