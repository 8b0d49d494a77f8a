.. ---------------------------------------------------------------------------
.. signoff.rst : full sign-off run on the routed builder tree (R7)
.. ---------------------------------------------------------------------------

==============================================
Run R7: full sign-off on the detail-routed GDS
==============================================

1. Setting
==========

``signoff run signoff/weywot_xbar.toml -j 8 --record`` ran on the final database, netlist and GDS of
run R7 (runs/routing.rst) in both modes, ``func`` and ``shift``, at the slow, typical and fast
corners, with the configuration of commit 9476e11. It took 3 hours 26 minutes and ended with
``SIGNOFF FAIL``. R7 is the builder tree of run C3 routed without timing repair after the tree, so
its timing shows the tree and the constraints as they stand, with nothing mended. An earlier full run
on the same layout (configuration of commit e1b5811) was stopped after two hours, before the
constraint audit had ended; its results agreed with this run wherever both reported.

runs/signoff.csv holds the figures that ``--record`` wrote at the end of the run (a file written by
the ``signoff`` command, not by the project).

2. Results
==========

The checks that passed are listed first, with what they left out:

=============  ============================================================================
Check          Result
=============  ============================================================================
lock           pass
design         pass, 14 items
bench          pass, 16 items
coverage       pass
mutants        pass (survivors 9 and 95, argued in specification 9.3)
gatesim        pass on the synthesized and final netlists
equiv          pass, final netlist equal to the synthesized one (scan_en = 0)
rtl            pass
structure      pass
crossings      pass
placement      pass
grid           pass
power          pass, 91.6 mW on the workload, without glitch power
drc            pass on 128 of the die's 637 windows; 68,932 markers in 16 rules that stock
               blocks break too are not judged
lvs            pass by metal trace (the kit has no LVS deck; the SRAMs are black boxes)
parasitics     pass
corners        pass
macros         pass
routing        pass (nets with a non-default rule held to the LEF's spacing)
sdc            pass
constrained    pass
exceptions     pass; the functional-mode false path into SI rests on the project's own proof
               (tests/check_scan_enable)
=============  ============================================================================

Six checks failed, each on an item that signoff/pending holds open:

=============  ============================================================================
Check          Result
=============  ============================================================================
size           154,650 cells without buffers and ties, against 150,000
slack          setup -284.6 ps in ``func`` at the slow corner, 1,904 of 26,805 endpoints;
               hold -121.8, -93.3 and -98.3 ps in ``func`` and -147.6, -123.6 and -113.8 ps
               in ``shift`` at the slow, typical and fast corners
electrical     slew over 320 ps at 1,026 pins at the slow corner (worst 563.7 ps), 82 at the
               typical and 1 at the fast; one output at 25.9 fF against 23.04 fF
ir             static drop 2.12% on VDD (14.9 mV) and 2.41% on VSS (16.8 mV) against 2%, worst at
               the calendar RAM in the centre of the strip
clocks         the ``div_align`` port register's clock arrives 63.3 ps from the ``clk_core`` mean
               against 42.1 ps; 621 of 25,915 register clock pins exceed the 60 ps clock slew at
               the typical corner in both modes (worst 169.4 ps)
goals          reserved latency 16 ``clk_div4`` cycles against 12 (header-stripped streams)
=============  ============================================================================

The verdict was FAIL rather than OPEN because six pending rows (macros, routing, sdc, constrained,
exceptions and record) had been written while those checks had no result, and a row under which
nothing fails is itself a failure. Those rows were removed after the run. Frozen, antenna, rebuilt,
levels and faults had nothing to judge.

The worst path of each clock group is listed below (slack in ps)::

   func   SS  setup  clk_core  u_ingress3.link.word_sop -> u_ingress3.memory.ram.memory              -136.6
   func   SS  setup  clk_div2  u_ingress6.link.link_up -> u_ingress6.voq.head_tag_q[0][4]            -284.6
   func   SS  setup  clk_div4  u_egress2.departed[3] -> scan_lockup_7_16                             +246.4
   func   SS  hold   clk_core  div_align -> u_clkgen.align_pulse                                      -121.8
   func   SS  hold   clk_div2  s_axi_araddr[14] -> u_control.read_address[14]                          -37.1
   func   SS  hold   clk_div4  rx2_data[35] -> u_ingress2.link.word_data[35]                         -113.2
   func   FF  hold   clk_core  u_ingress5.link.word_data[48] -> u_ingress5.memory.ram.memory wd_in    -98.3
   shift  SS  setup  scan_clk  scan_en -> u_ingress2.memory.count_q[1][2]                            +461.5
   shift  SS  hold   scan_clk  rx2_data[35] -> u_ingress2.link.word_data[35]                         -147.6

The setup path is the ingress link into the queue manager's head tags, from ``clk_div4`` to
``clk_div2``, which has been the worst path since placement. The hold misses are input ports whose
budgets are measured from the mean clock arrival, and RAM write data, which needs the RAMs' own hold
time. No repair ran after the tree, so neither kind was mended, and slew was not repaired on the
routed estimates either. The clock slew misses lie on leaf nets of the builder tree; the trunk tree
that the flow now builds has not been through a full run.

3. Run time
===========

The constraint audit behind sdc, constrained and exceptions took 40 to 60 minutes for each mode on
the routed database, against six minutes for both modes on the placed one in CI, and ran after the
timing and electrical checks. IR drop, routing and the audit together set the run's length.

4. Timing checks on R10
=======================

``signoff run --only slack,clocks,electrical`` ran on the final database and GDS of run R10 (the
trunk tree with repair one corner to a session after the tree and at global route, detail-routed
without violations; runs/routing.rst), with the configuration of commit f37c998 and its own output
folder. It is not a full run. Slack and electrical reported as follows:

=============  ============================================================================
Check          Result
=============  ============================================================================
slack          setup -29.2 ps in ``func`` at the slow corner, 68 of 26,805 endpoints (0.64 ns
               in all), at the arbiter's staged selects; hold -20.1 ps in ``func`` at the fast
               corner, 77 endpoints, at queue RAM write data; hold in ``shift`` -78.0, -50.9
               and -38.2 ps at the slow, typical and fast corners (112, 187 and 721
               endpoints), worst from the scan inputs into the first flop of each chain;
               setup in ``shift`` and hold in ``func`` at the slow and typical corners pass
electrical     slew over 320 ps at 315 pins at the slow corner (worst 491.6 ps), 14 at the
               typical and 1 at the fast; capacitance passes
=============  ============================================================================

Against R7 the functional misses fall from -284.6 ps to -29.2 ps in setup and from -121.8 ps to
-20.1 ps in hold, in line with the project's own timing of R10. The shift-mode hold misses are new
in kind: the flow repairs hold with its own constraints, in which the scan inputs are timed against
their chains' functional clocks, so the shift-mode budgets against ``scan_clk`` at the scan inputs
were never repaired. The clocks check waits for the constraint audit, which had not ended when
these records were written, and has no result for R10.

5. Full run on R16 after two ECO rounds
=======================================

``signoff run signoff/weywot_xbar.toml -j 8 --record`` ran on R16 (the current RTL, the one-trunk
tree, detail-routed; runs/routing.rst, sections 19 and 21), with the database of its ECO hold round
(``eco_hold``) as the final database and its GDS streamed as the gds stage streams it, with the
configuration of commit e6a0954. It took 2 hours 34 minutes (9,266 s) and ended with
``SIGNOFF FAIL``: 21 checks passed, routing, drc and lvs failed, and slack, electrical, clocks and
ir stayed open under their pending rows. runs/signoff.csv holds the figures that ``--record`` wrote
at the end of this run (a file written by the ``signoff`` command, not by the project); it replaces
those of R7.

=============  ============================================================================
Check          Result
=============  ============================================================================
slack          setup -0.9 ps in ``func`` at the slow corner, 3 of 28,264 endpoints, worst
               ``u_arbiter.drain[3]`` to ``u_arbiter.grant_kind[0]``; hold in ``shift``
               -7.9 ps at the typical corner (1 endpoint) and -24.8 ps at the fast corner
               (13 endpoints, worst ``u_ingress3.min_reserved_q[2]`` to the scan input of
               ``u_egress1.g_entry[0].stored[9]``); functional hold passes at every corner
electrical     slew over 320 ps at 36 pins at the slow corner, 12 at the typical and 12 at
               the fast (worst 363.9 ps at ``wire4108/A``): test-enable pins of the clock
               gates' copies behind two repair repeaters that drive 14 to 17 of them over
               about 130 um (``u_clkgen.u_gate_div2.u_icg_r4_0_5/SE`` 361.4 ps), six output
               port buffers placed up to 200 um from their pins, and one trunk buffer input
               (``clktrunk_p7/A`` 324.8 ps); capacitance passes
drc            68 markers in the 128 windows that the deck judges: 16 M2.S.6 and 52 M3.S.6
               (corner-to-corner spacing), 66 of them at nets that the ECO rounds rerouted
lvs            one short, ``clknet_3_1_0_u_egress4.clk_div2_r1_0_1`` to ``net13650`` on M2 at
               (68.58, 25.60), a fault that the hold round's router left
ir             static drop on VSS 2.056% (14.4 mV) against 2%, worst at the calendar RAM
               (257.02, 60.05); VDD passes
routing        4 of its 10 items failed
clocks         12 of its 16 items open
power          111.2 mW on the workload, without glitch power
=============  ============================================================================

The run's output folder was lost with the machine before the failing items of routing and clocks
had been read, so this record does not name them; the next full run on a routed layout gives them
again. The bench figures of this run are those of the current RTL: cell interval 8 and broadcast
cell interval 8 ``clk_div4`` cycles, reserved latency 12 (11 stripped, 12 unstripped). Cell area
was 25,710.8 um2 in a die of 58,003.9 um2, wire length 1,480,900 um.

Setup and functional hold are within a picosecond of closure after two ECO rounds; the shift-mode
hold misses are those that the third round was repairing when it was killed (runs/routing.rst,
section 21), and the project's own timing of ``eco_hold`` read the same -24.816 ps at the same 13
endpoints. The drc and lvs faults come from the ECO rounds' router, which sees every net that keeps
its wire as special wiring; R7's layout, routed once with no ECO round, had neither.

6. Full run on R19 after its ECO stage
======================================

``signoff run signoff/weywot_xbar.toml -j 8 --record`` ran inside ``make signoff RECORD=1`` on R19
(the current RTL through the flow of commit d49b830; runs/routing.rst, section 23), with the ECO
stage's database, the GDS streamed from its DEF, and the configuration and open list of commit
d49b830, from 22:34 UTC. It took 2 hours 10 minutes (7,803 s) and ended with ``SIGNOFF FAIL``: 20
checks passed, slack, clocks and electrical stayed open under their rows of the open list, and
routing, ir, drc and lvs failed only on the item that an open-list row with nothing left under it
is itself a failure. Those four rows had been written for R16's faults (section 5), which R19 no
longer has, and were removed after the run. runs/signoff.csv holds the figures that ``--record``
wrote at the end of this run (a file written by the ``signoff`` command, not by the project); it
replaces those of R16. Levels, faults and record had nothing to judge.

=============  ============================================================================
Check          Result
=============  ============================================================================
slack          38 of 39 items pass: setup passes in both modes at every corner, and
               functional hold at every corner; shift-mode hold at the fast corner misses
               by 1.1 ps at 2 of 82,982 endpoints, the scan inputs of
               ``u_ingress4.memory.count_q[16][3]`` and ``[28][3]``, as the project's own
               timing of the same database read
electrical     11 of 13 items pass: one pin over the 320 ps slew limit at the slow corner in
               both modes, ``_213227_/A2`` at 320.6 ps; capacitance passes
drc            every rule passes in the 128 windows that the deck judges; the check fails
               only on its own item that the open list's ``weywot_xbar:drc`` row, written
               for R16's markers, has nothing left under it
lvs            every item passes but the same one: the open list's ``weywot_xbar:lvs`` row,
               written for R16's short, has nothing left under it
clocks         14 of 16 items pass; clock slew at the typical corner is over 60 ps at 22 of
               27,209 register clock pins in both modes, worst 85.9 ps at
               ``u_arbiter.orphan_reserved[0][22]``, on the leaf net
               ``clknet_3_3_0_clock_div2_r4_1_0`` (a BUFx12f driving 15 registers of the
               arbiter at the north-east corner of the calendar RAM, whose own grid now covers
               M5 over the RAM and its halo)
ir             static drop 1.33% on VDD (9.32 mV) and 1.31% on VSS (9.18 mV) against 2%: the
               check fails only on its own item that the open list's ``weywot_xbar:ir`` row,
               written for R16's 2.056%, has nothing left under it
routing        every item of the router's checker and the trace passes (opens, shorts, wires
               inside the die); the check fails only on the open list's ``weywot_xbar:routing``
               row, written for R16, which has nothing left under it
goals          pass: reserved latency 12 ``clk_div4`` cycles (11 stripped, 12 unstripped),
               cell interval 8 and broadcast cell interval 8
power          111.4 mW on the workload, without glitch power
sdc,           pass; the constraint audit took about 75 minutes of the run's length; the
constrained,   exceptions check lists the multicycle paths of the functional constraints
exceptions,    for the project's proof or assertion, as in earlier runs
macros
gatesim,       pass on the current RTL's netlists
equiv, rtl
grid,          pass
placement,
parasitics,
corners,
power
=============  ============================================================================

R16's held-net ECO router left 68 corner-spacing markers and a short; R19's ECO routes, which keep
every net regular, leave none that the deck or the trace finds, and the calendar RAM's own grid
takes the worst static drop from 2.056% to 1.33%. Cell area was 25,567 um2 in a die of 58,003.9
um2, wire length 1,466,750 um, setup slack +1.5 ps and hold slack -1.1 ps in the figures that
``--record`` wrote. What remains open is 1.1 ps of shift-mode hold at two scan inputs, one pin 0.6
ps over the slew limit, and 22 register clock pins over the 60 ps clock slew at the typical corner.

7. Full runs on R19 after its trim stage
========================================

``signoff run signoff/weywot_xbar.toml -j 8 --record`` ran inside ``make signoff RECORD=1`` on R19
after the trim stage (runs/routing.rst, section 24), with the trim stage's database, the GDS
streamed from its DEF and the configuration and open list of commit 4d07d79, from 04:28 UTC. Beside
it, ``signoff run signoff/weywot_xbar.toml -j 6 --release --out build/signoff_release`` judged the
same files under the release bars. Each took 2 hours 20 minutes (8,387 s and 8,416 s, the second at
a peak of 18.1 GB).

The recorded run ended with ``SIGNOFF FAIL``: 24 checks passed, electrical stayed open under its
row, and slack and clocks failed only on the item that an open-list row with nothing left under it
is itself a failure; those rows, written for R19 before the trim stage (section 6), were removed
after the run. The release run ended with ``SIGNOFF FAIL`` on the same three checks, electrical as a
failure, since an open item fails under the release bars; every other check, mutants and bench
included, passed under them.

=============  ============================================================================
Check          Result
=============  ============================================================================
electrical     capacitance at the fast corner in both modes: one pin over, ``_271563_/Y`` at
               23.09 fF against 23.04 (the same net reads 22.25 fF at the slow corner, where
               the flow repaired slew and capacitance); slew passes at every corner, where
               section 6 had one pin at 320.6 ps
slack          every item passes: setup +1.0 ps (slow, functional), hold +3.0 ps (fast, shift
               mode); section 6 had shift-mode hold -1.1 ps at two scan inputs
clocks         every item passes: clock slew at the typical corner at every register clock
               pin within 60 ps (section 6: 22 pins over, worst 85.9 ps), port skew and tree
ir             static drop 1.31% on VDD (9.15 mV) and 1.31% on VSS (9.18 mV) against 2%
drc, lvs,      pass
routing
goals          pass: reserved latency 12 ``clk_div4`` cycles (11 stripped, 12 unstripped),
               cell interval 8 and broadcast cell interval 8
power          111.4 mW on the workload
other checks   design, size, bench, structure, coverage, placement, gatesim, equiv, mutants,
               rtl, crossings, grid, parasitics, corners, macros, exceptions, constrained and
               sdc pass
=============  ============================================================================

Cell area was 25,577 um2 in a die of 58,003.9 um2, wire length 1,466,900 um, setup slack +1.0 ps
and hold slack +3.0 ps in the figures that ``--record`` wrote to runs/signoff.csv (a file written
by the ``signoff`` command, not by the project), which replace those of section 6. What remains
open is 0.05 fF of capacitance at one pin at the fast corner, which the ECO sessions' capacitance
margin of commit 53068fb targets and no full run has yet judged.

8. Full run on R20: SIGNOFF PASS
================================

R20 is R19's detail-routed database (runs/routing.rst, section 23) through the ECO and trim stages
of commit 317c2a3, two whole-die routes in place of four (runs/routing.rst, section 25).
``signoff run signoff/weywot_xbar.toml -j 8 --record`` ran inside ``make signoff RECORD=1`` at
commit a0db6b3, with the trim stage's database, the GDS streamed from its DEF and that commit's
configuration and open list, from 14:02 UTC, alone on the machine but for the project's checks
beside it. It took 2 hours 2 minutes (7,348 s, peak 17.5 GB) and ended with
``SIGNOFF PASS weywot_xbar: 27 passed``; lock, frozen, antenna, rebuilt, levels, faults and record
had nothing to judge (lock: the clone had no locked copy beside it to compare; ``signoff lock``
passes in the project).

=============  ============================================================================
Check          Result
=============  ============================================================================
slack          39 of 39 items: setup +3.7 ps (slow, functional, ``clk_core``; ``clk_div2``
               +5.6, ``clk_div4`` +9.1), hold +1.3 ps (fast, shift mode, a scan input) and
               +8.2 ps in functional mode (fast, the calendar RAM's write data)
electrical     13 of 13: no slew or capacitance pin over at any corner; worst capacitance
               21.24 fF against 23.04 at the fast corner, where section 7 had 23.09 fF at
               one pin; worst slew 318.6 ps against 320 at the slow corner
clocks         16 of 16: clock slew at the typical corner 45.5 ps at worst against 60 at
               27,209 register clock pins; port skew 12.3, 13.7 and 23.8 ps at the slow
               corner against 42.1, 84.2 and 168.4 (``clk_core``, ``clk_div2``, ``clk_div4``)
ir             static drop 1.308% on VDD (9.16 mV) and 1.312% on VSS (9.18 mV) against 2%
drc, lvs,      pass; the router's checker and the trace find no fault
routing
goals          reserved latency 12 ``clk_div4`` cycles (11 stripped, 12 unstripped), cell
               interval 8 and broadcast cell interval 8
power          111.4 mW on the workload, without glitch power
other checks   design, size, bench, structure, coverage, placement, gatesim, equiv, mutants,
               rtl, crossings, grid, parasitics, corners, macros, exceptions, constrained and
               sdc pass
=============  ============================================================================

Cell area was 25,580 um2 in a die of 58,003.9 um2 and wire length 1,466,647 um in the figures that
``--record`` wrote to runs/signoff.csv (a file written by the ``signoff`` command, not by the
project), which replace those of section 7. The constraint audit took 35 minutes for each mode,
one after the other, and IR drop ran beside it in this run, where in section 7, beside a second
sign-off run, it waited for the audit. No release run (``--release``) was made on R20: the release
run belongs to ``make signoff`` from a clean checkout of the release commit, from an empty build.

9. Full run on R21: SIGNOFF PASS
================================

``signoff run signoff/weywot_xbar.toml -j 8 --record`` first ran inside ``make signoff RECORD=1``
on R21 (runs/routing.rst, section 26) in a clean clone of commit 9634014 from 19:38 UTC, and died
with the session before it ended, with routing, drc, macros, goals, faults and record still
running. It then ran on its own in the same clone and build, checked out at commit 20c4090, from
23:24 UTC. That commit differs from 9634014 in the RTL only by the text of four arbiter statements
(commit 0b03f7d, no change of logic), which the run's equiv and rtl checks compare with R21's
netlists, and otherwise in documents and testbench cases. The run took 2 h 45 min (9,885 s, peak
18.4 GB) and ended with ``SIGNOFF PASS``: 27 checks passed, and lock, frozen, antenna, rebuilt,
levels, faults and record had nothing to judge. The record check wrote runs/signoff.csv. Beside it,
the project's four-state, depth and late-abort checks passed on the same checkout.

The figures are listed below. R21 holds the RTL of commit ebed1b8, before the owed counts for each
input and output and the decoded cell reads of the ingress, so they are not figures of the current
RTL.

=============  ============================================================================
Check          R21, full run on commit 20c4090
=============  ============================================================================
size           149,190 logic cells (150,000 allowed), 26,858 registers
bench, rtl,    pass; gatesim 24 of 24, mutants 29 of 30 and 19 of 20 (two equivalent
gatesim,       survivors), coverage 98.6% of lines and 97.9% of branches
mutants
slack          39 of 39; setup +3.7 ps (functional, slow), hold +0.8 ps (shift, fast), +7.6 ps
               (functional, fast)
electrical     13 of 13; worst slew 319.8 ps against 320, worst capacitance 19.9 fF against
               23.0
clocks         16 of 16; clock slew 48.8 ps, skew 59.6 ps, port skew 36.0 ps
ir             VDD and VSS 1.32% (9.2 mV), against 2%
power          114.2 mW on the workload
drc, lvs,      pass; no violation in the windows that the deck judges, no short and none of
routing        180,692 nets open, every item of the router's checker
=============  ============================================================================

The constraint audit behind exceptions, constrained, clocks and sdc ran from about 3,740 s to
8,970 s, one mode after the other, and the routing check, which runs the router's checker over
strips of the die, ended last at 9,852 s. Those two set the run's length.

10. Full run on R24: SIGNOFF FAIL
=================================

``signoff run signoff/weywot_xbar.toml -j 12 --record`` ran inside ``make signoff RECORD=1`` on R24
(runs/routing.rst, section 29), the current RTL, in a clean clone at commit 4572caf, from 23:49 UTC,
beside the views and the project's checks. By 01:30 UTC it had failed two checks, which the trim
stage's own report sessions had foretold:

- electrical: 10 slew pins over the limit at the slow corner in both modes, worst ``_284997_/B2``
  at 361 ps against 320;
- slack: setup -1.2 ps at the slow corner in functional mode, one endpoint of 28,486, from
  ``u_arbiter.output_down[6]`` to ``u_arbiter.turn_hold[6]``.

Size, structure, design, bench, coverage, equiv, gatesim, mutants (the two equivalent survivors
as before), drc, placement, rtl, crossings, parasitics, corners, grid, power and lvs had passed, and
lock, rebuilt, frozen and antenna had nothing to judge. The routing, IR drop, clock and constraint
checks were still running when this record was written. R24 is not signed off; runs/signoff.csv
stays the record of R21's run.
