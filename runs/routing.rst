.. ---------------------------------------------------------------------------
.. routing.rst : global routing runs R1 to R6
.. ---------------------------------------------------------------------------

====================================
Runs R1 to R6: global routing
====================================

1. Setting
==========

Every run routes a balanced tree database before any repair, R1 that of run C2 and the others that
of run C3, with signals on M2 to M7, a capacity reduction of 25% on every layer and 45% on M2, and
pin access computed first. The resources left for routing were::

   Layer     Direction    Resources     Resources    Reduction (%)
   M2         Horizontal    1779571        911578          48.78%
   M3         Vertical      2412139       1791536          25.73%
   M4         Horizontal    1857191       1380235          25.68%
   M5         Vertical      1881407       1386610          26.30%
   M6         Horizontal    1395291        946470          32.17%
   M7         Vertical      1412060        953700          32.46%

2. Flow stage (R1) and a longer attempt (R2)
============================================

R1 is flow/route.tcl as it stood then, with timing repair off, at 4 threads, with the clock nets
that drive no register on M6 and M7 and the tree builder's double-width rule on the root net of
every tree. The first routing left overflow, and the router's extra iterations ran all 50 without
removing it. It then dropped the rule on 51 clock nets to gain space and started again::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_control.g_port\[5\].g_kind\[6\].high_clock

It was stopped after 70 minutes, in the 18th iteration of the second round, without a database. R2
routed C3 without the constraints and with 10 iterations a round, allowing congestion, and was
stopped after 65 minutes in its fourth round.

3. Where the overflow lies (R3, R4)
===================================

R3 routes C3 once, with no extra iterations, so that the router reports the overflow of its first
solution and writes its congestion report. runs/congestion_first.png maps the congested routing
cells (flow/congestion_picture.py; SRAMs grey, darker red for more overflow)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              911576        547616           60.07%             5 /  0 / 503
   M4             1380235        617794           44.76%             7 /  0 / 3887
   M6              946470        292769           30.93%             8 /  2 / 1681
   M7              953700         25346            2.66%             2 / 13 / 1541
   Total          7370127       2459649           33.37%            22 / 15 / 7612

Only a third of the tracks are used, so the overflow is local. It lies in two places. In the west
zone the control unit's 128 counter clock gates each head a tree whose root net carries the double
rule, and 1,960 of the 3,006 congested cells name one of those nets. In the centre, the routes that
cross the stream table and calendar RAMs, whose obstructions cover M2 to M4, are given M4 over them.

R4 repeats R3 with the constraints read and the double rule kept only on the nets under the clock
mux and the three root cells (482 nets cleared). With the trunk on M6 and M7 (R4a) or on M4 to M7
(R4b) the overflow was:

=====  ==============  =====  =====  =====  =====  =====
Run    Clock layers    M2     M4     M6     M7     Total
=====  ==============  =====  =====  =====  =====  =====
R3     none read       503    3,887  1,681  1,541  7,612
R4a    M6 and M7       344    3,554  874    323    5,096
R4b    M4 to M7        398    3,545  430    1      4,375
=====  ==============  =====  =====  =====  =====  =====

The west zone is clear in R4a (runs/congestion.png). 3,724 of the remaining 4,472 overflow units lie
over the centre RAMs, on M4, where the RAMs leave no track; the router must lift these routes to M6,
which is 30% used. flow/route.tcl now clears the rule on all clock nets but those four.

4. Full iterations without the double rule (R5)
===============================================

R5 is R4a with the router's extra iterations allowed. Without the double rule on the gated trees the
router removed all overflow in six iterations, in under five minutes::

   [INFO GRT-0102] Start extra iteration 6/50
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              911576        572158           62.77%             0 /  0 /  0
   M4             1380235        593899           43.03%             0 /  0 /  0
   M6              946470        280935           29.68%             0 /  0 /  0
   M7              953700         28374            2.98%             0 /  0 /  0
   Total          7370127       2486756           33.74%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1798763 um
   [INFO GRT-0303] Global routing runtime = 00:04:44

The routes over the centre RAMs moved to M6 or around the RAMs. R5 wrote no database, since it was
run to judge the cause.

5. Flow stage on the tree database (R6)
=======================================

R6 is flow/route.tcl as committed, on the C3 database with timing repair off (``REPAIR_TIMING=0``)
at 4 threads. It gave the same routes as R5, with no overflow after six iterations and the same
1,798,763 um of wire, and saved its database. With global-route parasitics and the flow's
constraints (both modes at once, both corners) the timing before any repair is::

   route: before repair
   worst slack max -366.7
   worst slack min -152.4
   tns max -339504.7

6. Result
=========

The tree database routes globally without overflow once the double rule is kept on the trunks
alone, which flow/route.tcl now does. The flow's route stage has run on it only without repair (R6), and detailed routing, the GDS and the full sign-off run have not been reached. The repair after
the tree (runs/clock_tree.rst) is the step that stands in the way, and the hold buffers it adds
will take some of the tracks that R5 leaves free (M2 is 63% used).
