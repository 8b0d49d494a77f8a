.. ---------------------------------------------------------------------------
.. runs.rst : table of the runs that decided something
.. ---------------------------------------------------------------------------

========================
Weywot-XBAR run table
========================

Each run that decided something is listed below. Slack is the worst setup slack at the slow corner
in ps, with placement parasitics; hold is the worst hold slack, at the slow corner for P runs and at
either corner from C runs on. P runs have ideal clocks, and C runs propagated clocks in functional
mode (func.sdc) before any repair. Overflow and DRC count stay empty until global and detailed
routing complete. The records are runs/synthesis.rst (S runs), runs/placement.rst (P runs),
runs/clock_tree.rst (C and H runs) and runs/routing.rst (R runs).

=====  =============  ==============  ========  ========  ========  =========  ========  =====  =========================
Run    Stage reached  Cells           clk_core  clk_div2  clk_div4  TNS (ns)   Hold      DRC    Area (um2)
=====  =============  ==============  ========  ========  ========  =========  ========  =====  =========================
S2     synthesis      183,365         .         .         .         .          .         .      28,151 (cells and SRAMs)
P1     placement      188,888         -1124.3   -861.4    +204.7    -5,100     +8.6      .      31,436 (53%)
P2     placement      178,749         -431.6    -188.1    +628.9    -242       .         .      .
P3     placement      177,378         -204.7    -416.5    +552.8    -576       .         .      .
P4     placement      177,983         -314.5    -429.9    +490.0    -419       .         .      .
P5     placement      178,440         -285.7    -367.1    +440.9    -158       .         .      .
P6     placement      177,618         -208.7    -301.5    +483.8    -51        .         .      .
P7     placement      178,794         -221.8    -305.4    +446.9    -102       .         .      .
S3     synthesis      169,674         .         .         .         .          .         .      27,057 (cells and SRAMs)
P8     placement      174,010         -24.2     -74.7     +233.8    -7.7       +8.6      .      29,965 (53%)
C1     clock tree     180,210         .         .         .         .          .         .      .
C2     root balance   180,207         -123.4    -218.9    .         -217.8     -202.8    .      .
H1     repair         stopped         .         .         .         .          .         .      .
C3     root balance   177,054         -134.2    -227.2    .         -184.8     -123.3    .      .
C4     root balance   176,884         .         .         .         .          .         .      .
R1     global route   stopped         .         .         .         .          .         .      .
R2     global route   stopped         .         .         .         .          .         .      .
R3     global route   7,612 overflow  .         .         .         .          .         .      .
R4a    global route   5,096 overflow  .         .         .         .          .         .      .
R4b    global route   4,375 overflow  .         .         .         .          .         .      .
R5     global route   0 overflow      .         .         .         .          .         .      .
R6     global route   0 overflow      .         .         .         -339.5     -152.4    .      .
C5     root balance   .               -69.2     -127.5    +255.6    -51.8      -81.7     .      .
H2     repair         5,474 buffers   .         .         .         .          +5.0      .      +1.3%
H3     repair         73 buffers      .         0.0       .         0.0        .         .      .
R7     detail route   0 overflow      .         -284.6    .         -163.8     -147.6    0      .
R8     global route   0 overflow      -56.0     -152.7    +255.7    -47.0      -28.5     .      .
R9     repair         102 buffers     .         +0.1      .         0.0        .         .      .
R10    detail route   1,859 buffers   -1.4      -29.2     +258.2    -0.6       -20.1     0      +0.4%
S4     synthesis      151,246         .         .         .         .          .         .      25,631 (cells and SRAMs)
P9     placement      155,315         -18.5     -109.6    +230.7    -4.2       +8.5      .      28,391 (50%)
P10    placement      155,705         -148.3    -177.6    +206.5    -159.5     +8.4      .      28,289 (50%)
R11    global route   0 overflow      .         -14.4     .         -0.1       +2.0      .      .
P11    placement      157,761         -3.3      +25.0     +236.1    -0.016     +8.5      .      28,655 (51%)
P12    placement      156,812         -50.6     -77.8     +252.5    -10.2      +8.6      .      28,787 (51%)
P13    placement      163,828         -25.2     0.0       +40.7     -0.035     +8.5      .      29,557 (52%)
C6     root balance   .               .         .         .         .          .         .      .
H4     repair         6,357 buffers   .         0.0       .         0.0        +0.6      .      +1.5%
P14    placement      163,832         -4.4      -5.2      +50.9     -0.020     +8.5      .      29,563 (52%)
C7     root balance   .               .         .         .         .          .         .      .
H5     repair         1,901 buffers   .         0.0       .         0.0        +5.1      .      .
D1     detail route   stopped         .         .         .         .          .         .      .
D2     detail route   stopped         .         .         .         .          .         .      .
D3     detail route   stopped         .         .         .         .          .         .      .
D4     detail route   stopped         .         .         .         .          .         .      .
D5     detail route   stopped         .         .         .         .          .         .      .
P15    placement      164,023         -3.1      +12.2     +71.1     -0.007     +8.6      .      .
C8     root balance   .               .         .         .         .          .         .      .
H6     repair         2,275 buffers   .         -3.7      .         .          +5.0      .      .
R13    global route   0 overflow      .         +0.4      .         0.0        +1.2      .      .
R13    detail route   1,450,727 um    .         .         .         .          -15.6     0      .
E1     ECO round      201 buffers     .         -284.6    .         -163.8     -96.7     4      .
D6     detail route   stopped         .         .         .         .          .         .      .
D8     detail route   stopped         .         .         .         .          .         .      .
E2     ECO round      stopped         .         .         .         .          .         .      .
E3     ECO round      84 buffers      .         .         .         .          -3.5      0      .
P16    placement      .               -12.1     -5.3      +49.6     -0.052     +8.5      .      31,110
H7     repair         .               -97.7     .         .         -3.04      +4.9      .      .
R14    global route   0 overflow      -125.6    .         .         -1.61      +8.9      .      .
R14    detail route   1,479,126 um    -140.9    .         .         -0.873     +10.4     0      .
P17    placement      .               -5.4      +26.3     +11.9     -0.010     +8.5      .      29,920
C9     clock tree     .               -1275.5   -6.5      -23.0     -40.41     -49.6     .      .
H8     repair         .               +0.2      .         .         0.0        +5.0      .      .
R15    global route   0 overflow      0.0       .         .         0.0        +19.9     .      .
R15    detail route   1,472,009 um    -11.9     -34.9     -1.9      -0.357     +11.8     0      .
R16    global route   0 overflow      +0.1      .         .         0.0        +19.7     .      .
R16    detail route   1,481,558 um    -12.2     -38.2     +58.8     -0.203     +13.3     0      .
R17    global route   0 overflow      -2.0      .         .         -0.002     -4.9      .      .
P18    placement      168,257         -7.1      +26.3     +11.9     -0.013     +8.7      .      29,933 (53%)
R18    global route   0 overflow      0.0       .         .         0.0        -3.0      .      .
R18    detail route   1,466,187 um    -6.9      -47.3     -1.0      -0.456     -9.3      0      .
R19    detail route   1,467,557 um    .         .         .         -0.211     .         0      .
R19    ECO            1,466,745 um    +1.5      +1.8      +9.1      0.0        +4.1      0      .
R19    trim           1,466,900 um    +1.5      +1.0      +9.3      0.0        +7.6      0      .
R20    ECO            .               -21.5     .         .         .          +2.5      0      .
R20    trim           1,466,647 um    +3.7      +5.6      +9.1      0.0        +8.2      0      .
P19    placement      167,968         -2.5      -7.3      -5.6      -0.018     +8.8      .      29,892 (53%)
R21    detail route   1,464,264 um    .         .         .         .          .         0      .
R21    ECO            1,464,590 um    +1.1      .         .         .          -25.5     0      .
R21    trim           .               +3.7      .         .         0.0        +0.8      0      .
R21    sign-off       1,464,808 um    +3.7      .         .         0.0        +0.8      0      25,611 (56%)
P20    placement      .               -40.6     -24.5     -3.3      -0.154     .         .      .
R22    detail route   1,472,131 um    .         .         .         .          .         0      .
R22    ECO            .               +0.9      .         .         0.0        +3.0      0      .
P21    placement      164,563         -5.4      +9.8      -6.4      -0.022     +9.0      .      30,135 (53%)
R23    detail route   1,507,544 um    .         .         .         .          .         0      .
R24    detail route   1,507,544 um    .         .         .         .          .         0      .
R24    ECO            1,505,346 um    0.0       .         .         0.0        +3.0      0      .
R24    trim           1,505,643 um    -1.2      .         .         -0.001     +3.0      0      .
=====  =============  ==============  ========  ========  ========  =========  ========  =====  =========================

Cells of C runs are the legalizer's count, taps included. C1 was not timed per clock; C1's latencies are in its record. For C runs the clk_core and
clk_div2 columns give the worst setup slack of paths captured by that clock. H1, R1 and R2 were
stopped without a result, and C4 was worse than C3 and was not timed. For R3 and R4 the cells
column gives the overflow of the router's first solution, before its extra iterations. R6 is timed
with global-route parasitics and the flow's constraints, both modes and corners at once; its worst
setup slack is -366.7 ps and was not split by clock. P1 placed a later netlist of 186,693
cells than S2. P2 to P7 stop after ``repair_design`` without timing repair or detailed placement, and their hold
was not read. S3 and P8 come from ``make place`` on commit ed16015. From C5 on, timing is read in
functional mode with one corner loaded to a session: setup at the slow corner, and hold as the worse
of the two corners. C5, H2 and H3 use placement parasitics, and R8 and R9 global-route parasitics. R9 repaired setup
at the slow corner alone on the R8 database. H2
repaired hold at the fast corner alone on C5, and H3 setup at the slow corner alone after it. R7 is
the full sign-off run on the detail-routed GDS of the builder tree without timing repair; its setup
figure is the worst functional path at the slow corner (captured on ``clk_div2``), its TNS that
of those paths, its hold the
worst of both modes and all corners, and its DRC count the router's. A dot marks a figure that the
run did not produce.

R10 is the route stage's repair one corner to a session on the R8 database, detail-routed and timed
on extracted parasitics with the project's own scripts (hold at the fast corner); its cells column counts the buffers added by the three repair sessions (102 setup, 1,730
hold, 27 setup) and the slew repair's 380 are not in it. S4 and P9 map the RTL of P8 with one ABC
pass and place it in the frozen outline with the denser M8 grid (synthesis and placement flow of
commit 3cd7b7c); P10 adds the one-cycle match of the branch ``one-cycle-match`` (commit a3ee49d).
Their hold is the worst at the slow corner with ideal clocks, and their area the legalizer's with
the utilization that the placer reports.
R11 carries P9 through the tree, the repair after it and the route stage (commit 3cd7b7c); its
figures are global-route estimates one corner to a session, with setup captured on ``clk_div2``.
P11 places the RTL of commit 70ef129 (registered stall timeout, queue manager pop) with the flow of
P9. P12 places the one-cycle match (specification 5.3) on the RTL before P11, with the same flow.
P13 places the whole RTL of commit d7ad38b (P11, P12, the protocol fixes and the idle-port gates)
with the same flow.
C6 builds and balances the trees on P13 (runs/clock_tree.rst) and was not timed before repair. H4 is
the repair after the tree on C6, one corner to a session (setup at the slow corner, hold at the
fast one, placement parasitics).
P14 places the RTL of commit 217dcda (one gate above every divided register) with the flow of that
commit, C7 builds the single trunk and the region branches on P14 with the flow of commit a808773,
and H5 is the repair after that tree, one corner to a session with placement parasitics.
D1 to D8 probe the detailed router's memory on the R11 database at 4 threads (runs/routing.rst,
section 11). Each was stopped inside the first pass, once its memory trend was clear or when the
machine's free memory ran low, and D4 to D6 and D8 ran the final stage of the current flow. D7
checked the stepped schedule on the flow scripts' gcd example and is not listed.
P15 places the RTL of this line with the one-gate clock structure, the link rule for stripped cells
and the broadcast token, C8 builds the repeated trunk with taps under every column on it
(runs/clock_tree.rst, section 12), and H6 is the repair after that tree, one corner to a session.
E1 is one bounded round of the ECO stage on the final database of R7 (201 hold buffers at the fast
corner), timed on extracted parasitics one corner to a session by the stage's own session; its hold
is the worse of the two corners (slow) and its DRC count the router's four shorts (runs/routing.rst).
R13 carries C8 and H6 through the route stage of commit 8be2da4 (runs/routing.rst, section 14); its
figures are global-route estimates one corner to a session, the setup slack that of the last session.
The detail-routed R13 is timed on extracted parasitics by the ECO stage's report sessions: setup
-34.1 ps at the slow corner (12 endpoints, worst of the three clocks, not split), functional hold
-15.6 ps at the fast corner, and shift-mode hold -47.2 ps (runs/routing.rst, section 14).
E2 and E3 are trial rounds of the ECO stage on copies of R13's final database (runs/routing.rst,
section 16): E2, hold in shift mode at the fast corner, was stopped inside its route, and E3, hold in
functional mode at the fast corner, gives the fast-corner hold after the round and the router's
count. P16, H7 and R14 are the stages of ``make signoff`` from an empty build on the RTL and flow of
commit 84dcc50 (runs/routing.rst, section 17). Their worst setup slack is a clock gate check on
``clk_core`` (the enable of a region gate of a divided clock), so it stands in the ``clk_core``
column; P16's area is the placer's, H7's hold is that of the last repair session at the fast corner,
and R14's detail-route figures are the ECO stage's first session on extracted parasitics (slow
corner, functional mode).
P17, C9, H8 and R15 carry the RTL of commit ab141d9 (phase registers in each gate group) through
the flow of commit 496b34d (runs/routing.rst, section 18). C9 is timed with the flow's constraints
rather than func.sdc, before any repair, and its ``clk_core`` slack is that of the clock
generator's gate enables on their unbuffered net. R15's detail-route figures are extracted, one
corner to a session, split by clock. R15 left one register off the clock tree and is not a valid
layout; R16 repeats its stages from the tree on with the fix.
R16 repeats R15 from the tree on with the fix (runs/routing.rst, section 19); its detail-route
figures are extracted like R15's.

R17 repeats R16 from the tree on with the trunk's runs on rows of their own and the trunk routed
globally first (runs/routing.rst, section 20); its figures are a fresh session's on the route
database's global-route parasitics at the slow corner, and it was not detail-routed. P18 places the
same netlist with every port buffer moved to its pin, and R18 carries it through R17's tree and
route stages; R18's hold is the fast corner's, in a session of its own.
R18's detail route was built again from an empty build on a new machine (runs/routing.rst,
section 22); its figures are extracted, one corner and mode to a session, before the ECO stage, split
by clock at the slow corner, with the fast corner's functional hold.
R19 is R18's flow with the calendar RAM's own grid, built from an empty build by ``make signoff``
from a clean clone (runs/routing.rst, section 23). Its detail-route row is the ECO stage's first
session on the extracted database, setup -36.9 ps at the slow corner, not split by clock; its ECO
row is the report sessions' on the extracted result of the stage, split by clock at the slow
corner, with the fast corner's functional hold; the router's own count is in the DRC column.
R19's trim row is the trim stage's result (runs/routing.rst, section 24) as sign-off timed it in its
full run (runs/signoff.rst, section 7): setup at the slow corner split by clock, the fast corner's
functional hold, and the sign-off record's wire length.
R20 is R19's detail-routed database through the ECO and trim stages of commit 317c2a3, two
whole-die routes in place of four (runs/routing.rst, section 25). Its ECO row is the trim stage's
first session on the ECO database's extracted parasitics, setup at the slow corner not split by
clock and the fast corner's functional hold; its trim row is sign-off's full run (runs/signoff.rst,
section 8), which ended with SIGNOFF PASS.
P19 and R21 are the stages of ``make signoff`` from an empty build in a clean clone of commit
9634014, the RTL of commit ebed1b8 through the flow of R20 (runs/routing.rst, section 26). R21's
ECO row is the trim stage's first sessions on the ECO database's extracted parasitics, setup at the
slow corner not split by clock and the worst hold of either mode at the fast corner (shift); its
trim row is the trim stage's report sessions on its extracted result, setup at the slow corner not
split by clock and the worst hold of both modes and corners (shift mode, fast corner). Its sign-off row is the
full run on commit 20c4090 (runs/signoff.rst, section 9), which ended with SIGNOFF PASS, with the
sign-off record's wire length and cell area.
P20 and R22 are the stages of ``make signoff`` on the RTL of commit 5e59820 from an empty build in
a clean clone (runs/routing.rst, section 27). P20 is the flow's own placement report, which gives
no cell count or hold figure. R22's ECO row is the ECO stage's last sessions, setup at the slow
corner not split by clock and the worst hold of both modes at the fast corner (shift), before the
stage's own route; R22 was stopped before its trim stage and has no sign-off.
P21 and R23 are the stages of ``make signoff`` on the current RTL, commit 05fd78d (runs/routing.rst,
section 28); P21 is the flow's own placement report.
R24 is ``make signoff`` on the same RTL from an empty build (runs/routing.rst, section 29); its
placement repeated P21 exactly. Its ECO row is the stage's last sessions before its route, setup
at the slow corner not split by clock and the worst hold of both modes at the fast corner (shift);
its trim row is the second round's report sessions on its extracted result, which also count 10
slew pins at the slow corner.
