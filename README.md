# Weywot-XBAR

Weywot-XBAR is the eight-port stream switching fabric of an HDBaseT matrix switch, built as one flat
ASAP7 block (`weywot_xbar`). Packets arrive as 64-bit words on credit links, are looked up by stream
identifier, cut into 64-byte cells, held in 17 virtual output queues per input and moved through an
8x8 crossbar that runs at twice the port rate on a 1.188 GHz core clock. An isochronous calendar
reserves crossbar slots for video streams. The block divides its clock by 2 and 4 internally, holds
10 SRAM macros, and sits in a 4:1 strip between the north and south link-port clusters.

![Routed design, M2 to M7](runs/routed_r10.png)

The picture shows M2 to M7 of the routed GDS of run R10, drawn by flow/layout_picture.py. The light
blocks are the SRAMs, and the regular vertical bars are supply straps. runs/routed.png shows R7, the
layout that the full sign-off run judged.

## Status

The design is not signed off. The full sign-off run has completed on a detail-routed GDS of the full
design, in both modes at the slow, typical and fast corners (run R7, runs/signoff.rst), and ended
with SIGNOFF FAIL. Lock, design, bench, coverage, mutants, gatesim, equiv, rtl, structure,
crossings, placement, macros, grid, routing, power, drc, lvs, corners, parasitics, sdc, constrained
and exceptions pass. Size, slack, electrical, IR drop, clocks and the reserved-latency goal fail and
stand in signoff/pending with their figures. The verdict was FAIL rather than OPEN only because six
pending rows had been written before their checks reported; they have since been removed.

R7 is the builder tree routed without timing repair after the tree, and its figures are those of
the flow at commit `f988156`. The flow has since changed in four ways, none of them yet judged by a
full run. A trunk clock tree with timing repair one corner to a session after the tree and at
global route was detail-routed without violations (R10). On its extracted parasitics the project's
own timing and sign-off's slack check both give -29.2 ps of setup at the slow corner (68 endpoints)
and -20.1 ps of functional hold at the fast corner, against -284.6 and -121.8 ps for R7, and its
clock skew and crossing arrivals meet their limits. One ABC mapping pass brings the netlist to 137,899 cells against the size limit
of 150,000 (S4). M8 straps at the M7 pitch answer the IR drop at the calendar RAM. The floorplan keeps
the frozen outline rather than resizing the die from the netlist. The last three are carried to
global route without overflow in R11.

RTL freeze is declared at commit `420f6fe` (rtl/ has not changed since). The die is 481.68 x 120.42
um (58,004.9 um2), the core 479.52 x 118.26 um (56,708 um2), at 47.9% utilization at the floorplan
when frozen and 45.2% with the S4 netlist. From here an RTL change needs a reason from a report, a
review or a failing test, written in its commit. A one-cycle match of the arbiter, which the
requirement asks for, is kept on the branch `one-cycle-match`, because it misses by 153 ps after
placement (P10).

The S2, S3 and P8 figures come from commit `ed16015`. R7 was built by `make gds` at commit
`f988156` and judged by `signoff run` with the configuration of commit `9476e11`. C5, H2, H3 and R8
come from the flow of commit `99a164a`, R9 from a repair session on the database of R8, and R10 from
the route and final stages of commit `4e376fd` on the database of R8. S4, P9 and R11 come from the
flow of commit `3cd7b7c`, and P10 from the same flow on commit `a3ee49d` of the branch.
The records are in runs/.

| Target | Required | Measured | Run |
|---|---|---|---|
| Cell interval, worst output (`bench_cell_interval`) | 8.0 clk_div4 cycles or less | 8.00 | bench `test=workload`, R7 sign-off |
| Reserved latency, no contention (`bench_reserved_latency`) | 12 clk_div4 cycles or less | 12 unstripped; 16 with header strip (open) | bench `test=latency`, R7 sign-off |
| Full rate at EGRESS_DEPTH 6, 8 and 12 | 8.0 or less | 8.00 at each depth | `tests/depth_sweep` |
| Testbench | twelve runs, under 40 s | 12 pass, about 3 s of simulation | CI |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 19 of 20, 2 survivors argued | CI, R7 sign-off |
| Coverage | 90% of lines and branches | 98.1% lines, 97.5% branches | CI |
| Gate-level bench, equivalence, RTL match | pass | pass on the final netlist | R7 sign-off |
| Placed setup slack, slow corner, 5% OCV, uncertainties in | within about 5% of each period before the clock tree | -18.5 ps clk_core (2.2%), -109.6 ps clk_div2 (6.5%, open), +230.7 ps clk_div4 | P9 (P8: -24.2, -74.7, +233.8) |
| Synthesized cells (sign-off `size`) | 150,000 or fewer | 137,899 buffers and ties aside (S4, `signoff run --only size`); 154,650 in R7 (open there) | S4, R7 sign-off |
| EGRESS_DEPTH | 6 to 12, nearest the planned size | 6 | S2 |
| Die and core | 4:1, 48% utilization when sized, outline frozen with the RTL | die 481.68 x 120.42 um, core 479.52 x 118.26 um (56,708 um2); 47.9% (P8), 45.2% (P9) | P8, P9 |
| Placed cells | about 50,000 planned | 155,315 (45.2% of the core at the floorplan) | P9 |
| Scan chains | 32, within 5% | 32 of 809 to 810 flops, 21 lockup latches | P8 |
| Scan shift through every chain | passes | pass on the final database (850 shift cycles) | R7, R10, `tests/scan_shift` |
| SLVT share | 28% or less | 15.0% on the final database (26,507 of 177,060 cells), 14.2% after placement | R7, P9, `tests/check_floorplan.py` |
| Clock insertion delay, slow corner | 350 ps clk_core, 420 ps divided | 469, 476 and 454 ps at most (open) | C5, `tests/check_clocks` |
| Skew within a clock, slow corner | 80 ps or less | 40, 48 and 36 ps | C5, `tests/check_clocks` |
| Crossing arrivals, every register pair | within 80 ps | 50.8 ps at most | C5, `tests/check_clocks` |
| Clock script on the routed builder tree, slow corner | as above | insertion 569.3, 544.8 and 570.0 ps, skew 113.4, 119.5 and 102.7 ps, crossings up to 115.7 ps (open) | R7, `tests/check_clocks` |
| Clock script on the routed trunk tree, slow corner | as above | insertion 487.5, 460.1 and 454.3 ps at most (open), skew 76.7, 56.1 and 45.3 ps, crossings 73.3 ps at most | R10, `tests/check_clocks` |
| Clock slew and port-register skew (sign-off `clocks`) | 60 ps; 42.1 ps from the mean on clk_core | 621 clock pins over at the typical corner (worst 169.4 ps); `div_align` register 63.3 ps (open); 17 pins over at the typical corner by the project's own timing (R10) | R7 sign-off, R10 |
| Global route overflow | none | 0 (R7: 1,766,820 um; R8: 1,779,039 um; R11: 1,664,800 um) | R7, R8, R11 |
| Detailed route | no violation | 0 after seven passes, 1,430,577 um, 2,050,459 vias (R7); 0 after six passes, 1,445,449 um, 2,121,557 vias (R10) | R7, R10 |
| DRC and LVS of the GDS | clean | pass (DRC on 128 of 637 windows; LVS by metal trace) | R7 sign-off |
| Setup, functional mode, slow corner | 0 or more | -284.6 ps, 1,904 endpoints (R7, open); -29.2 ps, 68 endpoints (R10, open) | R7 sign-off, R10 sign-off slack check |
| Hold, both modes, every corner | 0 or more | -147.6 ps worst, shift mode (R7, open); -20.1 ps functional at the fast corner (77 endpoints) and -78.0 ps in shift mode at the scan inputs (R10, open) | R7 sign-off, R10 sign-off slack check |
| Slew | Liberty's and the SDC's limits | 1,026 pins over at the slow corner (R7, open); 315 (R10, open) | R7 sign-off, R10 sign-off electrical check |
| Static IR drop | 2% of the supply | 2.12% on VDD, 2.41% on VSS, worst at the calendar RAM (R7, open) | R7 sign-off |

## Closed and open

Closed:

- Specification, interface, integration notes and review table (doc/).
- Full-size RTL of every unit with the 10 macros; the testbench passes all twelve runs, and mutants
  and coverage pass their bars in CI. Two mutants survive with written reasons (specification 9.3).
  RTL freeze is declared at `420f6fe`.
- The reference model (model/) and the Murphi models of the credit link and the ingress pipeline
  (murphi/, `make model`).
- The four-state Icarus run (`tests/four_state`): no control output unknown after reset.
- The scan shift simulation (`tests/scan_shift`), which passes on the final database, and the proof
  that every scan enable follows `scan_en` (`tests/check_scan_enable`), which the functional-mode
  false path into SI rests on.
- Constraints for the `func` and `shift` modes: `signoff run --early` passes in CI, and sdc,
  constrained and exceptions pass on the routed design.
- Floorplan, power grid, taps, scan swap and stitching, and placement by the project's own scripts.
- Clock tree stages, the trunk tree that meets the skew and crossing limits at both corners (C5), and
  timing repair one corner to a session after the tree and at global route (H2, H3, R8, R10).
- Global routing without overflow, detailed routing without violations, fillers and the GDS (R7,
  R10), and the full sign-off run on R7 in both modes (runs/signoff.rst, runs/signoff.csv).
- Synthesized size within the limit (S4, 137,899 cells).

Open (signoff/pending lists each with its figure and cause):

- Setup and hold on a routed design. R7 misses setup by 284.6 ps and hold by up to 147.6 ps, since
  it had no timing repair after the tree. R10, built with the current tree and repair, misses setup
  by 29.2 ps (68 endpoints) and functional hold by 20.1 ps (77 endpoints, mostly queue RAM write
  data) in sign-off's slack check, and shift-mode hold by up to 78.0 ps at the scan inputs, whose
  shift budgets the flow's constraints never repair. The functional endpoints need an ECO stage on
  the routed database, which the flow does not have yet, and R10 has not been through a full run.
- Slew: 1,026 pins over the limit at the slow corner in R7, and 315 in R10 after slew repair on
  global-route estimates (worst 491.6 ps).
- Static IR drop on R7 is 2.12% on VDD and 2.41% on VSS against 2%, worst at the calendar RAM, which
  only one M5 strap of each net and no VSS M8 strap crossed. M8 now runs at the M7 pitch, which about
  halves the drop in a grid analysis of the placed design; no routed design with it has been judged.
- Clocks: the routed trunk tree (R10) meets skew and crossing limits but misses insertion at the
  slow corner (487.5, 460.1 and 454.3 ps against 350, 420 and 420) and on clk_core at the fast corner
  (356.4 ps, the table RAM's clock pin). In R7 the `div_align` register's clock is 63.3 ps from the
  mean against 42.1 ps, and 621 clock pins exceed the 60 ps clock slew at the typical corner; R10
  leaves 17 by the project's own timing.
- Placed setup after the single mapping pass is -109.6 ps on clk_div2 (6.5% of the period, P9),
  outside the 5% aim before the tree; repair after the tree closes it at placement parasitics, as for
  P8.
- The match is prepared in one clk_div2 cycle and completed in the next, rather than in a single
  cycle. The one-cycle version on the branch `one-cycle-match` passes the bench and mutants but
  misses by 153.3 ps after placement (P10). Idle ports have no clock gate on their divided branches.
- Reserved latency of a header-stripped stream is 16 clk_div4 cycles against 12. A stripped cell
  ends on the first word of the next link cell, which a legal sender may delay, so the cell waits for
  it (specification 4). Unstripped streams meet 12.
- Detailed routing needs about 80 GB of memory and swap together, and the final stage refuses to
  start on less. On this 48 GB machine it ran with swap added by hand.
- Four of the fourteen Murphi counterexamples stand against the design as built (specification
  9.1): a short up-level pulse, an abort that names only its queue, a head dropped in the grant
  cycle, and the model's own cell layout, which differs from the RTL's.
- The alignment stretch is tested with the links idle only; during traffic it can lose or repeat
  one link transfer whatever the block does (integration notes).
- The two flops of the `rst_n` synchronizer have no scan twin and stay out of the chains, although
  a comment in `xbar_reset` says that both stages shift; the chain stitcher's synchronizer pairing
  never applies, since no other flop is named as a synchronizer.

## Tools

The project needs, on the PATH: the `signoff` command (the project's sign-off: only its SIGNOFF PASS
counts as signed off), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform,
Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3, GNU make, and `rumur` for the models
(`make model`, outside CI).

## Use

| Command | What it does |
|---|---|
| `make test` | The test command, about 35 minutes: lock, design, bench, coverage and mutants, the flow through placement without timing repair with its constraint, macro and supply checks, `signoff run --early` in both modes, the floorplan, scan and SLVT check, and the scan enable check, each with its stored bad case. `.ci/run` calls it. |
| `make bench` | The twelve testbench runs through `signoff`. |
| `make depth` | The bench's figures at EGRESS_DEPTH 6, 8 and 12. |
| `make four-state` | The four-state Icarus run: no control output unknown after reset. |
| `make model` | The Murphi models (outside CI). |
| `make place` | Synthesis, floorplan, grid, taps, scan, clock gates and placement with timing repair, each stage saved as a database under build/flow. |
| `make clock_tree`, `make clock_balance`, `make cts` | The clock trees (`TREE=trunk` by default, `TREE=builder` for the tree builder's own), the balance of the three trees, and repair after the tree one corner to a session (`REPAIR_TIMING=0` skips it). |
| `make route`, `make final`, `make gds` | Global routing with slew repair and timing repair one corner to a session, detailed routing and fillers (80 GB of memory and swap), and the GDS streamed from the final DEF. |
| `make scan-shift` | The shift simulation through every chain of the final database. |
| `openroad -python flow/congestion_picture.py DB REPORT PNG` | The congestion map of a global route report, as in runs/congestion.png. |
| `$PYTHON_EXE flow/layout_picture.py GDS PNG` | M2 to M7 of a GDS, as in runs/routed.png. |
| `make scan-enable` | The check that every scan flop's SE follows `scan_en`. |
| `make clocks` | The clock script: skew, insertion delay and crossing arrivals per clock and corner. |
| `make signoff` | The full sign-off run on the layout. |

build/ is a working folder and is never committed.
