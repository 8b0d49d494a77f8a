.. ---------------------------------------------------------------------------
.. routing.rst : routing runs R1 to R11 and the ECO round E1
.. ---------------------------------------------------------------------------

===================================================
Runs R1 to R13, D1 to D8 and E1: routing and ECO
===================================================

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

6. Flow to the GDS on the builder tree (R7)
===========================================

R7 is the flow's stages after the tree as committed at f988156, on the C3 database, with
``REPAIR_TIMING=0``: ``make cts`` then ran ``repair_design`` alone (one slew fault, two buffers),
``make route`` routed globally without overflow (1,766,820 um, 3 min 25 s), and ``make final``
ran the detailed router at 12 threads. The first two attempts stopped at once, because the filler
list held only LVT fillers (DPL-0050) and the router no longer takes layer limits as options
(DRT-0509). The third, with fillers placed ahead of the router, was stopped by the machine's
out-of-memory killer in its first pass at 20% and 37.6 GB. Fillers now go in after routing, but
the fourth attempt grew just as fast, so the fault lay with the router's own memory and not with
the fillers. 64 GB of swap were added to the machine for the run; it peaked at 47.5 GB resident
with about 32 GB more swapped out. The router converged in seven passes::

   Pass    Violations    Elapsed
   0           53,903    27 min
   1            7,771    50 min
   2            5,260    23 min
   3              139    10 min
   4                3    27 s
   5 to 7     2, 2, 0    under a minute

It took 1 h 51 min (15 h 44 min of processor time), left 1,430,577 um of wire and 2,050,459 vias,
and ``check_antennas`` found nothing (ASAP7 states no antenna rule). 871,860 fillers went in
afterwards, and ``make gds`` streamed the GDS (304 MB). runs/routed.png shows M2 to M7 of the
GDS (flow/layout_picture.py). The stage was then made to stop at once on a machine with less than
80 GB of memory and swap together, until section 11 found the cause. Sign-off of R7 is in
runs/signoff.rst.

7. Trunk tree and one-corner repair to global route (R8)
========================================================

R8 runs the flow as it now stands (trunk tree, repair one corner to a session) from the placed
database of P8 to global route, at 4 threads. The tree and its balance reproduced run C5, with mean
latencies of 441.2, 450.1 and 439.9 ps at the slow corner. The repair after the tree then closed at
placement parasitics::

   Step                       Before (setup / hold, ps)   After          Changes
   hold, fast corner          +263.6 / -81.7              +266.6 / +0.3  5,474 hold buffers
   setup, slow corner         -122.9 / +16.2              -0.4 / +13.4   68 buffers, 192 resized
   hold again, fast corner    +266.6 / -10.5              . / +5.0       69 hold buffers

Global routing then left no overflow, with 1,779,039 um of wire, and ``repair_design`` on the routed
estimates mended 191 slew faults with 380 buffers. Timed in functional mode with global-route
parasitics and one corner to a session, the design gives:

============  ================================  ================================
Corner        Setup: worst (ps), endpoints      Hold: worst (ps), endpoints
============  ================================  ================================
slow          -152.7, 1,118                     -13.5, 31
fast          +192.5, 0                         -28.5, 900
============  ================================  ================================

against -338.0 ps setup and -133.4 ps hold for R7 at the same stage (both corners in one session).
The worst setup paths are still the ingress link into the queue manager's head tags (``clk_div4`` to
``clk_div2``), which the repair at placement had just closed; the routed estimates add about 150 ps
to them. R8 has not been detail-routed. Repair at the route stage, one corner to a session, or a
register stage on that path, is the next step.

8. Setup repair at global route, slow corner alone (R9)
=======================================================

R9 loaded the R8 route database with the slow corner alone and the flow's constraints, and ran
``repair_timing -setup`` on global-route parasitics. It took 8 minutes, removed 5 buffers, inserted
102, resized 338 cells and swapped 44 pin pairs, and left no failing setup endpoint in that estimate
(+0.1 ps), with hold at the slow corner unchanged at -13.5 ps. R9 ran in a scratch session without
legalization or an incremental global route, so its figure is an estimate, and the fast-corner hold
repair that must follow it was not run. It shows that the route stage can close setup one corner to
a session, which flow/route.tcl does not yet do.

9. Repair at global route, one corner to a session, and detailed route (R10)
============================================================================

R10 runs the route stage of commit 4e376fd on the clock-tree database of R8, at 4 threads. After
global routing and slew repair (the R8 route database), flow/route_repair.tcl repairs timing on
global-route parasitics in three sessions of one corner each, each ending with legalization and an
incremental global route::

   Step                              Before (setup / hold, ps)   After            Changes
   setup, slow corner                -152.7 / -13.5              -15.8 / -12.3    102 buffers, 338 resized, 3 cloned
   hold, fast corner                 +190.2 / -28.2              +190.1 / -5.1    1,730 hold buffers
   setup and hold, slow corner       -54.3 / +13.5               -0.3 / +13.5     27 buffers, 102 resized, 3 cloned

Each repair met its own goal inside the session (+0.1 ps setup, +3.0 ps hold against a 3 ps margin),
and legalization and the incremental route then took back 5 to 16 ps. The hold buffers at the fast
corner cost 54 ps of setup at the slow corner, which the last session recovered. At the end, timed
one corner to a session on global-route parasitics, one setup endpoint misses by 0.3 ps at the slow
corner and three hold endpoints by up to 5.1 ps at the fast corner (``u_table.control_write_data``
and two write pins of one queue RAM), and hold at the slow corner has 13.5 ps to spare.

R10 was then detail-routed with ``make final`` at 8 threads, beside other runs and with swap in use.
The router converged in six passes (39,464, 7,184, 4,853, 110, 2 and 0 violations) in 3 hours 5
minutes, with a peak of 44.1 GB resident, 1,445,449 um of wire and 2,121,557 vias. Fillers (845,223)
followed, and the GDS was streamed with the flow's ``make gds`` commands (runs/routed_r10.png).

The routed database was extracted with the kit's rules (``tests/check_clocks``) and timed with
func.sdc one corner to a session, in OpenROAD. These are the project's own figures, not sign-off's:

=======  ====================================  ====================================  ==============
Corner   Setup: worst (ps), endpoints          Hold: worst (ps), endpoints           Clock pins
                                                                                     over 60 ps
=======  ====================================  ====================================  ==============
slow     -29.2, 68 (0.64 ns in all)            +4.7, 0                               118
typical  +149.7, 0                             -0.4, 2                               17
fast     +194.7, 0                             -20.1, 83                             10
=======  ====================================  ====================================  ==============

The worst setup paths end at the arbiter's staged selects (``clk_div2``, -29.2 ps) and one queue
memory tag (``clk_core``, -1.4 ps), about 30 ps worse than the global-route estimate. The worst hold
paths are queue RAM write data at the fast corner (-20.1 ps) and link data at the input registers
(-6.8 ps). Against R7 (setup -284.6 ps, hold -147.6 ps, 621 clock pins over 60 ps at the typical
corner, all from sign-off) the trunk tree and the repair one corner to a session remove nearly all
of the miss; what is left needs an ECO stage on the routed database.

The clock script on the extracted database gives the figures below (ps, slow corner, fast corner
in parentheses). Skew and crossing arrivals meet their limits of 80 ps, and insertion delay does
not:

==========  ===============  ==============  ===================  ==========================
Clock       Registers        Skew            Insertion, mean/max  Crossing arrivals, worst
==========  ===============  ==============  ===================  ==========================
clk_core    4,917            76.7 (63.0)     443.9 / 487.5        59.8 to clk_div2,
                                             (321.5 / 356.4)      73.3 to clk_div4
clk_div2    19,068           56.1 (55.4)     434.7 / 460.1        44.3 to clk_div4
                                             (307.6 / 330.7)
clk_div4    1,919            45.3 (36.9)     429.3 / 454.3
                                             (309.1 / 329.7)
==========  ===============  ==============  ===================  ==========================

The largest insertion on ``clk_core`` is the table RAM's clock pin (487.5 ps), and the root cells
and mux take 37 ps before the gates. The scan shift simulation passes on the final database (32
chains, 809 to 810 flops, 21 lockup latches, 850 cycles), and the floorplan check passes with 14.7%
SLVT (27,294 of 185,617 instances).

10. Current flow from synthesis to global route (R11)
=====================================================

R11 carries the placed S4 netlist of P9 (one ABC mapping pass, frozen outline, M8 at the M7 pitch)
through the trunk tree, the repair after the tree and the route stage of commit 3cd7b7c, at 4
threads for the tree and repair stages. The three trees balanced to mean latencies of 442.7, 455.0
and 443.6 ps at the slow corner with 101 tap delay buffers. The repair after the tree took setup at
the slow corner from -166.8 to -1.3 ps (146 buffers, 423 resized) and fast-corner hold from -67.3 to
+5.0 ps (5,160 and 66 hold buffers). Global routing then left no overflow with 1,664,800 um of wire
(M2 61% used, M3 44%, M4 40%), and slew repair mended 96 nets with 163 buffers.

The route-stage repair, one corner to a session on global-route parasitics, gave::

   Step                              Before (setup / hold, ps)   After            Changes
   setup, slow corner                -107.4 / +7.0               -8.0 / +7.0      107 buffers, 263 resized
   hold, fast corner                 +278.1 / -17.4              +278.0 / +2.0    633 hold buffers
   setup and hold, slow corner       -8.0 / +13.0                -14.4 / +13.0    30 buffers, 77 resized

At the end 17 setup endpoints miss by up to 14.4 ps (135 ps in all) at the slow corner, and hold is
met at both corners in that estimate, with the fast corner read before the last session. As in R10,
each repair reached its goal inside its session, and legalization with the incremental route took
part of it back. Detailed routing of R11 was started later at 8 threads (the final stage of the
same flow) and stopped in its second pass, at 43 GB resident with 40 GB swapped out, to free memory
for the placement runs P11 to P13, whose RTL replaces that of R11. R11 therefore stays at global
route, and the grid with M8 at the M7 pitch has still not been judged on a routed design.

11. Memory of the detailed router (D1 to D8)
=============================================

Detailed routing of R7, R10 and R11 needed 44 to 47 GB resident, more than the shared 48 GB machine
can give one run, and R7 and R11 ran into swap. The router reports its memory at each step, and
every run grows the same way. Pin access, guides and track assignment together end below 7 GB, and
the growth comes in the first search and repair pass, before any violation is counted (R10, 8
threads)::

   [INFO DRT-0267] cpu time = 00:00:02, elapsed time = 00:00:02, memory = 6712.22 (MB), peak = 6711.05 (MB)
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:02:06, memory = 20197.23 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:05:05, memory = 34350.01 (MB).
       Completing 30% with 11124 violations.
       elapsed time = 00:08:16, memory = 38779.60 (MB).

The global router's grid has gcells of 0.57 um (845 by 211), and the router's passes work on
regions of 7 by 7 gcells, so one pass has 3,751 workers in four interleaved sets of 900 to 976. The
router takes up to 1,024 workers as a batch and writes a batch back only when all of its workers
have finished, and each finished worker keeps its region with a margin of 2 um in memory until
then. One batch is therefore a whole set, a quarter of the die, and the violation count changes only
at 30, 60, 80 and 100%, where the sets end. From the start of the pass to 10% the memory grew by
14.3 GB at 12 threads (R7), 13.6 GB at 8 threads (R11) and 13.5 GB at 4 threads (D1), about 36 MB
for each finished worker, so the thread count does not set the peak. Nor do pin access (under 4 GB),
the 2.1 million guides (0.7 GB) or the violation markers, which appear only at the end of a batch.
Pin access gave the RAM pins on M4 1,287 access points, all valid, and left no pin without one. The
double-width rule stays on four clock nets only and was not varied.

The runs below test these findings on the R11 database at 4 threads, each stopped once its trend
was clear. Memory is the resident size sampled every 5 s; times are elapsed from the start of the
first pass, on a machine shared with other runs.

====  ===========================================  =====  =====  ==========  =====  ============
Run   Setting                                      Start  10%    Time to     20%    Highest (GB)
                                                   (GB)   (GB)   10% (m:s)   (GB)
====  ===========================================  =====  =====  ==========  =====  ============
R11   router defaults, 8 threads                   6.1    19.7   2:20        33.5   45.1
D1    router defaults                              5.5    18.9   4:41        .      22.3 at 13%
D2    first pass on workers of 14 gcells           5.6    12.2   6:11        19.2   22.4
D3    one allocator arena (MALLOC_ARENA_MAX=1)     4.2    17.7   12:50       .      17.9 at 10%
====  ===========================================  =====  =====  ==========  =====  ============

D1 was stopped when the machine's free memory fell below 6 GB. D2 ran the first pass alone with 976
workers of 14 by 14 gcells (8 um), 248 to a batch. Each held about 70 MB, twice as much as a worker
of 7 gcells but a quarter as many, because the 2 um margin weighs less on a larger region. Its memory
rose to 22.3 GB at the end of the first batch and stayed there for 8 minutes into the second, since
the next batch reuses what the first freed. The first batch left 7,194 violations on 25% of the die,
against 10,177 on 26% in R12. D3 grew by the same 13.5 GB to 10% as D1, so the memory is held by the
router and not by the allocator, and a single arena made pin access seven times slower (2 min 36 s
against 22 s).

flow/detail.tcl now drives the router one pass at a time (``detailed_route -single_step_dr``) with
the router's own schedule of 65 passes, except that every pass that reroutes every net runs on
workers of 14 gcells. The first three passes are of that kind, and later ones (passes 17, 25, 33, 41,
49 and 57 of the schedule, on 7, 5 or 3 gcells in the router's own) only if violations remain. The stage stops at the first pass that leaves
no violation, as the router does. The router's own growth of the worker size after congested
passes is not available one pass at a time and is left out. The 80 GB guard of the final stage is
removed. The router keeps its pinned 12 threads, since its memory does not grow with them.

D4, D5, D6 and D8 ran the final stage as committed (flow/detail.tcl) on the same database at 4
threads. The machine's free memory fell below 4 GB while other runs grew, and the stage was stopped
each time, D4 at 22% of its first pass, D5 at 55% and D6 at 25%. D8 was ended from outside at 35%
(signal 15), with a peak of 22.9 GB by ``/usr/bin/time -v``. Up to there all four repeated D2 (D5)::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:05:52, memory = 12263.16 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:12:32, memory = 19272.91 (MB).
       Completing 30% with 7194 violations.
       elapsed time = 00:17:18, memory = 22351.30 (MB).
       Completing 40% with 7194 violations.
       elapsed time = 00:23:28, memory = 22372.36 (MB).
       Completing 50% with 7194 violations.
       elapsed time = 00:29:54, memory = 23191.00 (MB).

D5 held 24.1 GB at most, rising by about 1 GB a batch after the first, as the routed wires add up and
freed memory stays with the process. Its first half took 6,910 s of processor time, which puts the
whole pass near 3 h 50 min against 4 h 27 min for R11 and 4 h 38 min for R10, so the larger workers
cost no time.

The stepped schedule was run to the end once, in D7, on the global route of the flow scripts' small
gcd example, to check that the loop stops at the first clean pass and that ``drt::step_end`` writes
the routes back. It did, with 53, 15, 9 and 0 violations in four passes, against 63, 9, 8 and 0 for
the router's own schedule on the same database, and the same 758 um of wire. At that size every
pass fits in one batch, so D7 says nothing about memory.

The figures before and after the change are listed below.

====================================  =======================  ==============================
Figure                                Before (R10 / R11)       After (D2, D5)
====================================  =======================  ==============================
Resident memory, first pass           44.1 / 45.1 GB           24.1 GB at 55% (D5)
Violations after the first batch      11,124 / 10,177          7,194 (D2, D5)
Violations after the first pass       60,665 / 55,426          not reached
Processor time, first pass            4 h 38 min / 4 h 27 min  about 3 h 50 min (D5, estimate)
Whole detailed route                  3 h 5 min at 8 threads   not run
====================================  =======================  ==============================

A full detailed route with the new schedule is expected to hold about 26 GB: D5's 24.1 GB, a further
gigabyte for the last batch of the first pass, and about 1 GB more at 12 threads than at 4 (R7
against D1). R7 took 1 h 51 min at 12 threads with 15 h 44 min of processor time, and R10 16 h, so
with a first pass that costs no more the route should take about 2 hours at 12 threads, and less if
the first passes leave fewer violations, as the first batch suggests. Neither figure is proven: no
run on this design has completed the first pass with the new schedule or reached a later pass, and
the violations, wire length and timing of a route with it are not known. Coarser gcells at
global routing would enlarge every worker in the same way but change the global route, and were not
tried.
=======
12. ECO round on the routed database (E1)
=========================================

E1 runs the ECO stage of commit 951bc5d (flow/eco.tcl, flow/eco_route.py, flow/eco_extract.tcl) on a
copy of the final database of R7, whose misses are large. It is one bounded round: hold repair at the fast
corner in functional mode, stopped after 200 buffers (``ECO_HOLD_BUFFERS=200``), at 4 threads.
The commands were::

   BUILD=$B ECO_STAGE=final openroad -exit -no_init flow/eco_extract.tcl
   BUILD=$B CORNER=fast ECO_MODE=func ECO_REPAIR=hold ECO_INPUT=final ECO_OUTPUT=eco_r1 \
     ECO_HOLD_BUFFERS=200 openroad -exit -no_init flow/eco.tcl
   BUILD=$B ECO_OUTPUT=eco_r1 openroad -exit -no_init -python flow/eco_route.py
   BUILD=$B ECO_STAGE=eco_r1 openroad -exit -no_init flow/eco_extract.tcl
   BUILD=$B CORNER=... ECO_MODE=func ECO_REPAIR=none ECO_INPUT=... openroad -exit -no_init flow/eco.tcl

The session read the SPEF extracted with the kit's rules (1,884,730 resistors, 2,701,353
coupling capacitors, 95 s to extract), then the constraints, and the repair placed 201 buffers::

   [INFO RSZ-0046] Found 2201 endpoints with hold violations.
       final |       0 |     201 |            0 |    +0.0% | -78.936 | -48477.820 | u_ingress5.memory.ram.memory/wd_in[48]
   [INFO RSZ-0032] Inserted 201 hold buffers.
   eco: 201 cells added, 201 cells new, resized or moved
   eco: 402 nets changed, 0 wires removed

Only the new cells moved in legalization (largest move 19.9 um). The resizer had already taken
the wires off the 201 nets whose loads it split, so no wire was left to remove.

The first detailed route ran the router on the whole database in place. Although only 402 nets
had no wire, its first pass grew to 44 GB resident within five minutes and was stopped, because it
would have taken the machine's memory from the other runs. The router works through every region
of the die whatever it has to route, as in R7, whose full route peaked at 47.5 GB. flow/eco_route.py
therefore makes every net that keeps its wire special for the route, with a copy of its shapes as
special wiring, and gives each its own wire and guides back afterwards. Two faults of the router
followed and are handled there: guides left on special nets stop it (DRT-0218), and a table of
access points that holds the first route's points beside new cells without any crashes its
write-back (SIGSEGV in ``dbITerm::setAccessPoint``), so the table is cleared and recomputed. The
route then held 177,156 nets with 3,995,087 shapes::

   eco_route: 177156 nets held with 3995087 shapes after 88 s
   eco_route: pin access of 207 masters cleared
   [INFO DRT-0157] Number of guides:     2466
   [INFO DRT-0199]   Number of violations = 71.      (pass 0)
   [INFO DRT-0199]   Number of violations = 10.      (pass 1)
   [INFO DRT-0199]   Number of violations = 6.       (pass 2)
   [INFO DRT-0199]   Number of violations = 4.       (passes 3 to 16)
   [INFO DRT-0267] cpu time = 00:34:56, elapsed time = 00:09:31, memory = 10484.51 (MB), peak = 11110.50 (MB)
   eco_route: 4 violations left, 4 of the nets in them held
   [INFO DPL-0001] Placed 871362 filler instances.

It laid 1,553 um of wire and 2,277 vias for the 402 nets, and ``check_antennas`` found nothing.
The round took 5 min 30 s for the repair session (3 to 4 min of it reading the SPEF and the
constraints), 13 min 27 s for the route session and 1 min 34 s for the extraction, at a peak of
11.4 GB.

The four faults that are left are M2 shorts, each between a hold buffer's output net and a held
net whose M2 wire passes over the buffer's pin, which the router may not move::

   violation type: Short
           srcs: net:_057769_ net:net4434
           bbox = (157.6750, 19.7460) - (157.8470, 19.7640) on Layer M2

Two ways of handing such a held net back to a second route were tried, with its own guides and
with one guide a layer over its pins, and both stopped with ``[ERROR DRT-0218] Guide is not
connected to design`` for those nets, since the recomputed access points no longer lie in their
guides. The stage now routes once, counts the faults and names the held nets in them, and the
round is not DRC-clean.

The database before and after the round was timed by flow/eco.tcl with ``ECO_REPAIR=none``,
functional mode, one corner to a session, each on its own extracted SPEF:

=======================================  =====================  =====================
Figure                                   R7 final database      After E1
=======================================  =====================  =====================
Hold, fast corner: worst (ps), failing   -98.3, 1,842           -81.6, 1,840
Hold, slow corner: worst (ps), failing   -121.8, 711            -96.7, 699
Setup, slow corner: worst (ps), failing  -284.6, 1,904          -284.6, 1,905
Setup TNS, slow corner (ps)              -163,800.8             -163,783.7
Setup, fast corner: worst (ps)           +282.1                 +282.1
Slew faults, slow corner                 1,026                  1,026
Router's violations                      0                      4 (M2 shorts)
=======================================  =====================  =====================

The figures of the R7 database equal those of sign-off's run on R7 (setup -284.6 ps at 1,904
endpoints and -163.8 ns, functional hold -121.8 ps, 1,026 slew faults), so the session times the
design as sign-off does. The 201 buffers went to the worst endpoints, queue RAM write data of
ingress 5 first, several to an endpoint, which is why the worst hold rose by 16.7 ps while the
number of failing endpoints hardly fell. The buffers cost no setup slack at the slow corner.

What failed or was not run:

- The round is not DRC-clean: the four M2 shorts above stand in the database, and the GDS was not
  streamed from it, so neither sign-off's DRC nor LVS has judged it.
- Only one bounded round was run, in functional mode at the fast corner. Setup and slew repair at
  the slow corner, hold in shift mode at the scan inputs, and the full ``make eco`` sequence of
  five rounds were not run, on R7 or on any other database.
- The new nets are timed without wire inside the repair session (-78.9 ps there against -81.6 ps
  once routed and extracted), which the 5 ps hold margin is meant to cover.
- The stage's timing is its own, not sign-off's. No sign-off run has read an ECO database.

13. Result
==========

The builder tree of C3 was carried to a detail-routed GDS without timing repair (R7), which the
full sign-off run judged (runs/signoff.rst). The trunk tree of C5 with repair one corner to a session
closes timing at placement parasitics and routes globally without overflow (R8), but misses setup
by 152.7 ps on global-route parasitics. The detailed router's first pass now holds about 24 GB in
place of 45 GB (D2, D5), but no detailed route has yet completed with the new schedule. The ECO stage
repairs a routed database on its extracted parasitics and routes only the changed nets in about 11
GB (E1), but its first round left four shorts against wires that it holds in place.

14. Global route of the one-trunk tree (R13)
=============================================

R13 carries P15 and the trees of C8 through the repair after the tree (H6) and the route stage of
commit 8be2da4, at 8 threads. Global routing left no overflow with 1,793,997 um of wire::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              906836        565886           62.40%             0 /  0 /  0
   M3             1791536        848037           47.34%             0 /  0 /  0
   M4             1380235        597588           43.30%             0 /  0 /  0
   M5             1386610        186757           13.47%             0 /  0 /  0
   M6              946470        267211           28.23%             0 /  0 /  0
   M7              952068         26741            2.81%             0 /  0 /  0

On the global-route estimate, which takes each layer's own capacitance (0.176 fF/um on M6), the
trunk came out about 70 ps slower than the tree stage's estimate, and setup at the slow corner read
-156.8 ps before repair. The route stage's repair, one corner to a session, gave::

   Step                              Before (setup / hold, ps)   After            Changes
   setup, slow corner                -156.8 / -0.7               -3.4 / -2.0      26 buffers, 140 resized
   hold, fast corner                 +254.1 / -21.3              +254.1 / +1.2    642 hold buffers
   setup and hold, slow corner       -3.4 / +20.7                +0.4 / +20.7     1 buffer, 13 resized

No endpoint fails at either corner on the global-route estimate after the last session. The clock
script on the globally routed database (parasitics ``global_route``) gave::

   slow  clk_core  skew 59.5  insertion mean 369.5  max 405.0  root 51.7  trunk 263.0
         clk_div2  skew 69.5  insertion mean 371.5  max 415.1  root 51.7  trunk 243.8
         clk_div4  skew 57.8  insertion mean 372.1  max 404.7  root 51.7  trunk 249.2
         crossings worst 61.5 (core-div2), 39.8 (core-div4), 55.0 (div2-div4)
   fast  clk_core  skew 59.0  insertion max 302.7
         crossings worst 51.4
   MISS slow clk_core: insertion 405.0 ps over 350.0 (u_ingress7.memory.ram.memory/clk)
   CLOCKS FAIL

Skew and crossings stay inside 80 ps at both corners, and the divided clocks inside 420 ps, but
``clk_core`` misses 350 ps by 55 ps on this estimate, against 310.1 ps on the tree stage's. The two
estimates differ mainly in the capacitance of the trunk's wires (0.103 against 0.176 fF/um), and
extraction decides between them.

Detailed routing of R13 ran the final stage of commit 1281764 (the router schedule of section 11)
at 12 threads on a machine with no other large job, and ended with no violation after eight passes
in 1 h 35 min (5,702 s for the whole stage with fillers and antenna check)::

   Pass                        Workers   Violations after   Elapsed
   0 (reroute every net)       14 gcells 41,959             28 min 44 s
   1 (reroute every net)       14 gcells 7,595              26 min 33 s
   2 (reroute every net)       14 gcells 7,023              22 min 52 s
   3 (search near markers)     7 gcells  173                10 min 21 s
   4 to 7                      7 gcells  5, 1, 1, 0         under 1 min each
   detail: 0 violations after routing
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 852983 filler instances.

The route has 1,450,727 um of wire (M2 281,834, M3 501,967, M4 385,739, M5 107,815, M6 159,453, M7
13,916) and 1,982,859 vias. The router reported a peak of 40,664 MB, and the stage log
(flow/timed.py) 39.7 GiB for the largest process, inside the machine's 48 GB: the 40 GB swap file
that an earlier session had added saw 616 kB of use and has since been removed. The second pass over
every net gained little (7,595 to 7,023), and the search passes near the markers did the rest.

The clock script on the routed database, extracted by OpenRCX with the kit's rules, gave::

   slow  clk_core  skew 49.5  insertion mean 335.0  max 366.1  root 48.6  trunk 233.4
         clk_div2  skew 59.0  insertion mean 338.5  max 376.7  root 48.6  trunk 216.2
         clk_div4  skew 45.7  insertion mean 338.2  max 363.3  root 48.6  trunk 220.8
         crossings worst 47.1 (core-div2), 36.1 (core-div4), 45.8 (div2-div4)
   fast  clk_core  skew 49.4  insertion max 272.3
         clk_div2  skew 55.9  insertion max 272.6
         clk_div4  skew 47.8  insertion max 267.7
         crossings worst 49.0
   MISS slow clk_core: insertion 366.1 ps over 350.0 (u_ingress7.memory.ram.memory/clk)

Skew, crossings and the divided clocks' insertion are met at both corners, and ``clk_core``
insertion misses 350 ps by 16.1 ps at the slow corner, at a queue RAM's clock pin. The extracted
trunk segment (216.2 to 233.4 ps) lies between the tree stage's estimate (179.7 to 194.2 ps) and the
global route's (243.8 to 263.0 ps), so the trunk's wires extract with more capacitance than the
isolated test wire. Against the earlier structures the latest ``clk_core`` register came 121 ps
earlier than on R10 (487.5 ps) and 168 ps earlier than in C6 (534.0 ps, placement estimate).

The ECO stage's report sessions (flow/eco.tcl with no repair), one corner and mode to a session on
the extracted parasitics, gave the timing that the ECO stage would start from::

   Mode   Corner  Setup (ps), failing   Hold (ps), failing   Slew violators
   func   slow    -34.1, 12             +18.5, 0             288
   func   fast    +260.1, 0             -15.6, 14            4
   shift  slow    +354.7, 0             -47.2, 115           288
   shift  fast    +1836.8, 0            -39.7, 997           4

These are the misses that the ECO stage exists for; it has not been run on R13, and no GDS of R13 has
been through DRC, LVS or a sign-off run.

15. Stage times
===============

The stages of P15, C8 and R13 ran at their pinned thread counts on a machine shared with other jobs
until detailed routing, which ran mostly alone. The times below come from the databases' write times
and, for the detailed route, from the stage log of flow/timed.py.

==========================================  =======  ==========================================
Stage                                       Threads  Wall time
==========================================  =======  ==========================================
synthesis                                   1        12 min
floorplan, grid, taps, scan swap, gates     8        4 min 30 s
placement with timing repair                8        12 min
clock tree and padding                      8        9 min (third build of C8)
repair after the tree, three sessions       8        20 min
global route and its repair sessions        8        34 min
detailed route, antennas, fillers           12       1 h 35 min
GDS from the final DEF                      1        1 min
==========================================  =======  ==========================================

The stages to the GDS took about 3 h 10 min. ``make signoff`` adds the ECO stage, whose five rounds
each hold a repair session, an incremental route and an extraction (about 20 min a round at 4
threads in E1), the views (about 20 min at 2 threads), the full sign-off run, which took about
3.5 h on R7, and the project's own checks (about 40 min). It therefore needs about 9 to 10 h, over
the 7 h that one session allows: the ECO rounds and the sign-off run set the length, and neither has
been shortened yet. ``make signoff`` has not been run from an empty build.

16. ECO trials on R13 (E2, E3)
==============================

Two trial rounds ran the ECO stage of commit b615067 on a copy of R13's final database and its
extracted SPEF, at 4 threads on a machine shared with the flow run of section 17. E2 was hold repair in
shift mode at the fast corner, E3 hold repair in functional mode at the fast corner::

   BUILD=$B CORNER=fast ECO_MODE=shift ECO_REPAIR=hold ECO_INPUT=final ECO_OUTPUT=eco_t1 \
     openroad -exit -no_init flow/eco.tcl
   BUILD=$B ECO_OUTPUT=eco_t1 openroad -exit -no_init -python flow/eco_route.py

The route session now treats the held nets in two ways. A net whose M1 or M2 wire, or a V1 or V2
via, lies over a new, resized or moved cell loses its wire and gets new guides from an incremental
global route in the same session, so it is routed again with the changed nets; clock nets and
nets under dont_touch keep their wires. Every other net keeps its wire as special wiring, as in E1.
The router is driven one pass at a time with the full route's schedule (flow/drt_passes.tcl), whose
first pass works on 14-gcell workers; the trial first ran the two rip-up-all passes after it as
well, which the stage now leaves out.

================================  =========================  =========================
Figure                            E2 (shift, fast)           E3 (functional, fast)
================================  =========================  =========================
Endpoints under the 5 ps margin   4,234 (worst -39.7 ps)     82 (worst -15.6 ps)       
Hold buffers inserted             4,178                      84
Changed nets, held nets rerouted  8,724, 5,402               180, 183
Repair session                    8 min 39 s                 4 min 53 s
First routing pass                stopped at 90%, 26.4 GB    531 violations, 7 min 30 s
Route session                     stopped                    24 min 8 s, 0 violations
Peak resident memory              27.3 GB when stopped       16.5 GB
Hold after the round (fast)       .                          -3.5 ps, 4 endpoints
================================  =========================  =========================

E3 ended with no router violation, where E1 left four M2 shorts against held wires, and
check_antennas found nothing. E2 was stopped by a memory guard at 90% of its first pass, when the
route stage of section 17 started beside it; its first pass had held 25.5 to 27.3 GB for 20 minutes,
so a round of that size fits the machine only when it runs alone, as it does in ``make eco``. The
repair session of E3 read +5.0 ps of hold with the 5 ps margin and the extracted round -3.5 ps at
four queue RAM write data pins of ingress 7: new nets are timed without wire, and a net that a new
buffer splits keeps the parasitics of the whole routed net until it is extracted again. The hold
margin of the ECO rounds is now 10 ps.

What was not run: no trial round repaired setup or slew, E2 has no routed result, and neither trial
was streamed to a GDS or judged by sign-off.

The sign-off run's timing checks were also timed on R13 (``signoff run ... --only exceptions``,
4 jobs, stopped once the figures below were seen). Each corner's extraction took about 2 minutes,
the six timing sessions (two modes at three corners) 5 to 7 minutes each, one after another, and
the constraint audit of the functional mode 50 minutes on one core, after which the audit of
shift mode ran for over 30 minutes before the run was stopped. The two audits, which run one after
the other, therefore take over an hour and a half of any full run on this design, and R7's full
run ended its constraint checks 2 h 50 min in.

17. make signoff from an empty build (R14)
==========================================

R14 is ``make signoff RECORD=1`` from an empty build/ on a clean clone. It started at commit 532403f
and was moved to later commits while it ran, each time only between stages and only with files that
no finished stage reads; every stage that ran used the files of commit 84dcc50 (the RTL of the
current line, with the ingress fixes of DR-27 to DR-30 and DR-41). The ECO stage stopped in its
first round at RSZ-0089, since its sessions set no wire resistance for the resizer's buffering;
the fix is in commit 84dcc50 and the target was started again, which took every finished stage as
up to date. The flow ran beside the trials of section 16 and a sign-off probe until the detailed
route, which ran alone.

==========================================  =======  ===========  =============
Stage                                       Threads  Wall time    Peak memory
==========================================  =======  ===========  =============
synthesis                                   1        3 min 38 s   0.9 GB
floorplan, grid, taps                       8        2 min 55 s   2.2 GB
scan swap, gates, placement with repair     8        7 min 23 s   2.4 GB
clock tree                                  8        1 min 28 s   2.0 GB
padding of the branches                     8        3 min 15 s   2.3 GB
repair after the tree, three sessions       8        40 min 42 s  2.7 GB
global route and its repair sessions        8        1 h 13 min   14.0 GB
detailed route, antennas, fillers           12       1 h 36 min   40.7 GB
==========================================  =======  ===========  =============

The repair after the tree and at global route took twice as long as on R13 (20 and 34 minutes),
partly because they shared the machine with the trials and the probe, and partly because setup
repair after the tree did not converge (below). The detailed route took five passes, 91 minutes
of routing: the three passes on 14-gcell workers took 27.9, 26.7 and 24.5 minutes and left 42,773,
7,913 and 7,458 violations, and the first marker pass 11.3 minutes for 264. The router's peak was
41.7 GB (40.7 GB by flow/timed.py), with no swap, and the route laid 1,479,126 um of wire and
2,053,632 vias with no antenna violation.

Synthesis gave 163,614 cells, 148,466 without buffers and ties (27,160 flops), against 145,159 on
P15's netlist; the ingress fixes account for the difference. The global route had no overflow
(1,804,793 um, M2 at 62.5% of its resource).

Setup after the tree is not met. The clock gate checks at the region gates of the divided clocks
miss, and repair after the tree stopped at -97.7 ps (RSZ-0062), where R13 reached -3.7 ps. At
global route the worst is -125.6 ps (slow corner, 94 endpoints, -1.61 ns in all), and 80 of the 94
are the enable pins of phase, port and unit gates::

   u_idle7.u_gate_div4.u_icg_r3_1/ENA      1099.8  1225.4  -125.6 (VIOLATED)
   u_idle0.u_gate_div2.u_icg_r3_1/ENA      1096.3  1180.1   -83.8 (VIOLATED)
   u_idle4.u_gate_div2.u_icg_r3_0/ENA      1104.4  1182.3   -77.8 (VIOLATED)
   u_clkgen.u_gate_div4.u_icg_r3_0/ENA     1109.8  1171.9   -62.0 (VIOLATED)

Two causes add up on these paths. A gate's clock pin sits above its local tree, about 180 ps
ahead of the registers, while the phase enables start at ``align_pulse``, a register of the west
column whose branch is the latest of the trunk (481.1 ps on the global-route estimate against
302.1 ps at the centre gate ``u_clkgen.u_gate_div4.u_icg_r3_0``). And the phase net is one chain of
repeaters from the west edge eastward, from which the gate copies branch near its far end: the
path to ``u_clkgen.u_gate_div4.u_icg_r3_0`` at x = 230 um runs east to x = 394 um and back, 607 ps
from ``align_pulse`` to the pin. Where a port's enable gate combines the phase with the port's own
enable, that gate sits at the port (``_293748_`` for port 7 at x = 450 um), so its copy at the
centre gets the phase after a second crossing (315 ps slew at its pin, 79.7 ps of setup time).
``align_pulse`` is the port register of ``div_align`` and must stay near the mean arrival, so it
cannot move to an early branch. The fix needs the phase enables to reach each region from a
register of that region, one ``clk_core`` cycle after the west counter sets them, or a phase
distribution with its own repeaters on the upper layers and one combining gate per region copy;
both change the tree stage or the RTL, and neither has been made.

On extracted parasitics of the final database, the ECO stage's first session read::

   eco: final, extracted
   worst slack max -140.9
   worst slack min 10.4
   tns max -873.1
   setup violators 44
   slew violators 580

The first setup round then repaired 142 slew faults (143 buffers) and resized 22 cells, and read
-56.0 ps at 20 endpoints in its session (RSZ-0062 again, on the same gate enables). Its route
rerouted the 336 changed nets and 333 held nets over the moved cells; the first pass left 1,589
faults at a peak of 22.5 GB, but the stage then ran the first marker pass on 7-gcell workers
directly, as E3 had not, and that pass grew to 46.9 GB in under three minutes and was killed by
the kernel. The round has not been completed. The stage now keeps the full route's two rip-up-all
passes on 14-gcell workers ahead of the marker passes, as in E3, and ``make signoff`` was started
again from the ECO stage; no ECO round of R14 has finished at the time of writing, so R14 has no
GDS after the ECO stage and no full sign-off run.

A sign-off probe judged R14's final database before the ECO stage, with a GDS streamed from its
DEF as the gds stage does (``signoff run ... -j 2 --only lock,drc,lvs,...``, on commit 9ed9b8e).
LVS passed (7 of 7, metal and vias traced to the cells' pins, since the kit has no LVS deck) and
power passed (3 of 3). A memory guard stopped the probe when the ECO route above took the machine's
memory, before its DRC, routing, IR drop and timing checks had reported.

runs/routed_r14.png shows M2 to M7 of R14's detail-routed GDS before the ECO stage (the probe's GDS,
streamed from the final DEF), drawn by flow/layout_picture.py.
