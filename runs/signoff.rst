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
