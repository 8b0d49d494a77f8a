# Weywot-XBAR

Weywot-XBAR is the eight-port stream switching fabric of an HDBaseT matrix switch, built as one flat
ASAP7 block (`weywot_xbar`). Packets arrive as 64-bit words on credit links, are looked up by stream
identifier, cut into 64-byte cells, held in 17 virtual output queues per input and moved through an
8x8 crossbar that runs at twice the port rate on a 1.188 GHz core clock. An isochronous calendar
reserves crossbar slots for video streams. The block divides its clock by 2 and 4 internally, holds
10 SRAM macros, and sits in a 4:1 strip between the north and south link-port clusters.

![Placed design, cells coloured by unit](runs/placement.png)

The picture shows the placed design of run P8 (ingress blue, egress green, crossbar orange,
arbiter red, control purple, SRAMs dark grey, logic whose names synthesis flattened light grey).
It is drawn by flow/picture.py.

## Status

The design is not signed off. The RTL, testbench, constraints and the flow through placement are
closed; the clock tree stages are written and have run, and the tree database routes globally
without overflow, while timing repair after the tree, detailed routing, GDS and the full sign-off
run have not yet completed on the full design.
RTL freeze has not been declared. The S and P figures come from commit `ed16015`, whose RTL and
placement flow are unchanged since; the C, H and R figures come from the clock tree and routing
scripts of this commit, on the placed database of run P8. The records are in runs/.

| Target | Required | Measured | Run |
|---|---|---|---|
| Cell interval, worst output (`bench_cell_interval`) | 8.0 clk_div4 cycles or less | 8.00 | bench `test=workload` |
| Reserved latency, no contention (`bench_reserved_latency`) | 12 clk_div4 cycles or less | 12 unstripped; 16 with header strip (open) | bench `test=latency` |
| Full rate at EGRESS_DEPTH 6, 8 and 12 | 8.0 or less | 8.00 at each depth | `tests/depth_sweep` |
| Testbench | twelve runs, under 40 s | 12 pass, about 3 s of simulation | CI |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 19 of 20, 2 survivors argued | CI |
| Coverage | 90% of lines and branches | 98.1% lines, 97.5% branches | CI |
| Placed setup slack, slow corner, 5% OCV, uncertainties in | within about 5% of each period before the clock tree | -24.2 ps clk_core (2.9%), -74.7 ps clk_div2 (4.4%), +233.8 ps clk_div4 | P8 |
| Synthesized cells (sign-off `size`) | 150,000 or fewer | 169,674, of which 15,016 buffers and ties (open) | S3 |
| EGRESS_DEPTH | 6 to 12, nearest the planned size | 6 | S2 |
| Die and core | 4:1, 48% utilization at the floorplan | die 481.68 x 120.42 um, core 479.52 x 118.26 um (56,708 um2), 47.9% | P8 |
| Placed cells | about 50,000 planned | 174,010 (29,965 um2, 53% of the core) | P8 |
| Scan chains | 32, within 5% | 32 of 809 to 810 flops, 21 lockup latches | P8 |
| Scan shift through every chain | passes | pass on the placed and clock-tree databases | `tests/scan_shift` |
| SLVT share | 28% or less | 13.8% after placement | P8 |
| Clock insertion delay, slow corner, late arrival | 350 ps clk_core, 420 ps divided | mean 486, 510 and 511 ps, maximum 560, 568 and 572 ps (open) | C3, `tests/check_clocks` |
| Crossing arrivals, every register pair | within 80 ps | worst 78.4 (clk_core, clk_div2), 89.1 (clk_core, clk_div4) and 89.5 ps (clk_div2, clk_div4) at the slow corner (open) | C3, `tests/check_clocks` |
| Skew within a clock, slow corner | 80 ps or less | 101.1, 114.6 and 94.8 ps (open) | C3, `tests/check_clocks` |
| Global route overflow | none | 0 after 6 iterations, 1,798,763 um of wire, on the tree database before repair, with the double-width clock rule kept on the trunks; the same from flow/route.tcl without repair | R5, R6 |
| Setup and hold after the tree, functional mode, placement parasitics | 0 or more | -227.2 ps setup (clk_div4 to clk_div2) and -123.3 ps hold before repair (C3); repair on the C2 tree did not converge (H1) (open) | C3, H1 |
| Sign-off setup and hold, IR drop, DRC, LVS | see specification 1.1 | not run: no routed database yet | |

## Closed and open

Closed:

- Specification, interface, integration notes and review table (doc/).
- Full-size RTL of every unit with the 10 macros; the testbench passes all twelve runs, and mutants
  and coverage pass their bars in CI. Two mutants survive with written reasons (specification 9.3).
- The reference model (model/) and the Murphi models of the credit link and the ingress pipeline
  (murphi/, `make model`).
- The four-state Icarus run (`tests/four_state`): no control output unknown after reset.
- The scan shift simulation (`tests/scan_shift`), and the proof that every scan enable follows
  `scan_en` (`tests/check_scan_enable`), which the functional-mode false path into SI rests on.
- Constraints for the `func` and `shift` modes, checked by `signoff run --early` in CI.
- Floorplan, power grid, taps, scan swap and stitching, and placement by the project's own scripts.
- Clock tree stages: the tree from the root cells of `xbar_clkgen` with the RAM clock pins joined to
  its leaves, and the root balance of the three trees (runs/clock_tree.rst).

Open (signoff/pending lists each with its figure and cause):

- The clock script fails on the balanced tree: insertion delay is 560 to 572 ps at most against
  350 ps and 420 ps, skew inside each clock is 95 to 115 ps against 80 ps, and the worst crossing
  pairs are 89 ps apart against 80 ps (placement parasitics, slow corner). Three tree variants have
  been tried (runs C2 to C4). The trees separate at the clock mux, so each crossing
  carries about 45 ps of derate on clock path that its ends do not share.
- Timing repair after the tree does not converge at this size: a bounded setup repair had not ended
  its first pass after 20 minutes, and hold repair of the 8,551 failing endpoints spent 40 minutes
  restoring moves that hurt setup (runs/clock_tree.rst). Setup and hold are therefore not closed.
- Detailed routing, GDS and the full sign-off run have not been reached, so every check that needs
  them stands open. The tree database now routes globally without overflow (run R5) once the
  double-width clock rule, which had crowded the west zone on the roots of the 128 counter trees, is
  kept on the trunks alone; the flow's route stage has run on it only without repair (R6).
- Reserved latency of a header-stripped stream is 16 clk_div4 cycles against 12. A stripped cell
  ends on the first word of the next link cell, which a legal sender may delay, so the cell waits for
  it (specification 4). Unstripped streams meet 12.
- The synthesized design is far above the planned 50,000 cells and above the sign-off size limit.
  Most of it is the eight queue managers and the egress buffers (specification 5.8).
- The match is prepared in one clk_div2 cycle and completed in the next, rather than in a single
  cycle, and idle ports have no clock gate on their divided branches.
- Four of the fourteen Murphi counterexamples stand against the design as built (specification
  9.1): a short up-level pulse, an abort that names only its queue, a head dropped in the grant
  cycle, and the model's own cell layout, which differs from the RTL's.
- The alignment stretch is tested with the links idle only; during traffic it can lose or repeat
  one link transfer whatever the block does (integration notes).
- The scan shift simulation and the clock script have run only on the placed and tree databases,
  with placement parasitics.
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
| `make test` | The test command, about 40 minutes (synthesis takes 13): lock, design, bench, coverage and mutants, the flow through placement without timing repair with its constraint, macro and supply checks, `signoff run --early` in both modes, the floorplan, scan and SLVT check, and the scan enable check, each with its stored bad case. `.ci/run` calls it. |
| `make bench` | The twelve testbench runs through `signoff`. |
| `make depth` | The bench's figures at EGRESS_DEPTH 6, 8 and 12. |
| `make four-state` | The four-state Icarus run: no control output unknown after reset. |
| `make model` | The Murphi models (outside CI). |
| `make place` | Synthesis, floorplan, grid, taps, scan, clock gates and placement with timing repair, each stage saved as a database under build/flow. |
| `make clock_tree`, `make clock_balance`, `make cts` | The clock trees, the root balance of the three trees, and hold repair after the tree. |
| `make route`, `make final`, `make gds` | Global routing, fillers and detailed routing, and the GDS streamed from the final DEF. |
| `make scan-shift` | The shift simulation through every chain of the final database. |
| `openroad -python flow/congestion_picture.py DB REPORT PNG` | The congestion map of a global route report, as in runs/congestion.png. |
| `make scan-enable` | The check that every scan flop's SE follows `scan_en`. |
| `make clocks` | The clock script: skew, insertion delay and crossing arrivals per clock and corner. |
| `make signoff` | The full sign-off run on the layout. |

build/ is a working folder and is never committed.
