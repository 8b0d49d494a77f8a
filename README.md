# Weywot-XBAR

Weywot-XBAR is the eight-port stream switching fabric of an HDBaseT matrix switch, built as one flat
ASAP7 block (`weywot_xbar`). Packets arrive as 64-bit words on credit links, are looked up by stream
identifier, cut into 64-byte cells, held in 17 virtual output queues per input and moved through an
8x8 crossbar that runs at twice the port rate on a 1.188 GHz core clock. An isochronous calendar
reserves crossbar slots for video streams. The block divides its clock by 2 and 4 internally, holds
10 SRAM macros, and sits in a 4:1 strip between the north and south link-port clusters.

![Routed design of run R21, M2 to M7](runs/routed_r21.png)

The picture shows M2 to M7 of run R21, the RTL of commit `ebed1b8` through the flow of commit
`9634014` from an empty build to its trim stage, streamed from the trim stage's DEF and drawn by
flow/layout_picture.py; the light blocks are the SRAMs, the regular vertical bars the supply straps.

## Status

The RTL has changed since the last layout. The arbiter now keeps owed reservations per output,
serves reservations ahead of a refused multicast token holder and orders its round robin with a
pointer per output; the ingress applies a cut of a packet whose first cell is still pending when it
is seen; the stream table serves the ports round robin ahead of control, and the transmit register
takes word 0 on the edge that lands it, so eight lookups at once meet the 12-cycle reserved latency.
On the RTL of commit `ebed1b8` the testbench passes all twelve runs, with a case for each mend
(doc/design_review.rst, DR-50 to DR-70), and sign-off's size check counts 149,190 logic cells.
That RTL is laid out as run R21, built by `make signoff RECORD=1` from an empty build in a clean
clone of commit `9634014` (runs/routing.rst, section 26): no global-route overflow, no fault after
the detailed route or the ECO and trim routes, and the trim stage's four report sessions pass in
both modes at both corners (worst setup +3.7 ps at the slow corner, hold +0.8 ps in shift mode at
the fast corner). The full sign-off run of R21, the clock script and the project's checks had not
ended when this commit was made, so R21 is not signed off. The sign-off rows below still come from
run R20, the RTL of commit `ab141d9`, whose full sign-off run ended with **SIGNOFF PASS** (27
checks, runs/signoff.rst, section 8), and they are not figures of the current RTL. The function
rows come from the bench at commit `ebed1b8` unless the Run column says otherwise. Release 1.0 is
not made.

| Target | Required | Measured | Run |
|---|---|---|---|
| Cell interval, worst output (`bench_cell_interval`) | 8.0 clk_div4 cycles or less | 8.00; 8.00 with broadcast cells | bench `test=workload`, `test=multicast` at `ebed1b8` |
| Reserved latency, no contention (`bench_reserved_latency`) | 12 clk_div4 cycles or less | 12, with every input starting a packet in one cycle (unstripped 12, stripped 10) | bench `test=latency` at `ebed1b8` |
| Full rate at EGRESS_DEPTH 6, 8 and 12 | 8.0 or less | 8.00 at each depth | `tests/depth_sweep` at `ebed1b8` |
| Mutants | 85% of all, 70% of control | 96.7% of all, 95% of control (29 of 30, 19 of 20); the two survivors are equivalent in functional mode or rewritten before use (signoff/pending) | sign-off `mutants` at `2c0a943` |
| Coverage | 90% of lines and branches | 98.6% lines, 97.9% branches | sign-off `coverage` at `2c0a943` |
| Synthesized cells (sign-off `size`) | 150,000 or fewer | 149,190 counted (RTL of the arbiter's second-review rules); 148,570 at `c8351e2` | sign-off `size`, no layout |
| Die | 4:1, frozen outline, at most 58,004 um2 | 481.68 x 120.42 um (58,003.9 um2), 53% utilization after placement | R20 full run, P18 |
| Scan chains | 32, within 5% | 32 chains of 849 to 850 flops, 19 lockup latches, shift passes | R20, `tests/scan_shift` |
| Clock insertion, slow corner | 350 ps clk_core, 420 ps divided | 349.9, 363.2 and 355.2 ps | R20, clock script |
| Skew within a clock | 80 ps or less | 29.9 to 46.6 ps | R20, clock script |
| Crossing arrivals | within 80 ps | 40.6 ps at most | R20, clock script |
| Clock slew, typical corner | 60 ps at every register clock pin | 45.5 ps at worst | R20 full run |
| Global route | no overflow | 0 overflow (M2 62.9% used) | R21 |
| Detailed route | no violation | 0 after six passes, 1,464,264 um, peak 41.9 GB; 0 after the ECO route (one restart on a pin without access point) and the trim route (three restarts) | R21 |
| Setup, sign-off | 0 or more | passes in both modes at every corner, worst +3.7 ps; an estimate on every path through an SRAM, whose only view is typical, derated by 10% (specification, 5.5) | R20 full run |
| Hold, sign-off | 0 or more | passes in both modes at every corner, worst +1.3 ps (shift, fast); an estimate on every path through an SRAM, as for setup | R20 full run |
| Slew and capacitance | Liberty's and the SDC's limits | pass at every corner (worst 318.6 ps, 21.24 fF) | R20 full run |
| DRC, LVS | clean | clean | R20 full run |
| Static IR drop | 2% or less | VDD 1.31%, VSS 1.31% | R20 full run |
| Power | reported | 111.4 mW on the workload | R20 full run |
| `make signoff` wall time | one session, 7 h at most, 6 h aim | 5 h 19 min from an empty build to the GDS in one run, about 7 h 20 min with sign-off (over the bound; signoff/pending) | R21 |

## Closed and open

Closed:

- Sign-off of the RTL of commit `ab141d9` (R20): SIGNOFF PASS in both modes at every corner.
- The design repairs of DR-50 to DR-57 (a lost second cut, a calendar and multicast deadlock, lost
  deferred reservations, round robin that starved inputs, three checks that fired on legal input)
  and the reserved latency with eight lookups at once, each with its bench case, and the two
  readings of the mended rules (DR-58 to DR-70).
- Specification, interface, integration notes, the crossing account on R20 (doc/crossings.rst),
  the review table, the reference model and the Murphi models (`make model`).
- The latency account (doc/latency.rst), measured on the RTL and testbench of commit `ebed1b8`.
- Flow stages from synthesis to the GDS with the ECO and trim stages, the hand-off views and their
  check, and `make signoff`.

Open (signoff/pending lists each with its figure and cause):

- The full sign-off of R21 in both modes, the clock script and the project's checks: not ended
  when this commit was made. Release 1.0 follows it.
- Owed reservations are counted per output, so two reserved inputs on one output share them; they
  drain only at the output's unreserved rate; a round-robin turn can pass to the next round beside
  an earlier stage's grant (specification 3.6).
- `make signoff` from an empty build took 5 h 19 min to the GDS in R21, so with sign-off about
  7 h 20 min, over the 7 h bound; the ECO and trim routes needed four restarts on pins without
  access point, three of them in the trim route, which is the most that one route allows.
- The lending-cell hand-made change (DR-41), multicast rates (DR-37, DR-38) and the bound-sender
  rule (DR-26).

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
| `make clock_tree`, `make clock_balance`, `make cts` | The one-trunk clock tree with its region gates and local trees, the padding of its branches, and repair after the tree one corner to a session (`REPAIR_TIMING=0` skips it). |
| `make route`, `make final`, `make gds` | Global routing with slew repair and timing repair one corner to a session, detailed routing and fillers (peak 40.5 GB in R19), and the GDS streamed from the trim stage's DEF. |
| `make eco` | Repair of the final database on its extracted parasitics, one corner and mode to a session, the sessions chained on one database: register clock pins over 50 ps of clock slew at the typical corner get sibling leaf buffers, a leaf within 3 ps of its insertion limit at the slow corner is fed one buffer higher, then setup and slew at the slow corner, hold at the fast corner in both modes, and setup and hold at the slow corner in shift and functional mode; every change is routed in one incremental route with every net regular (started again with the net unrouted if the router stops on a pin without access point). Writes build/flow/eco.odb. |
| `make trim` | The same round on the ECO stage's own extracted parasitics, setup with a 3 ps margin, routed once, then timed in both modes at both corners; if a report session counts any setup, hold, slew or capacitance violator (flow/eco_clean.py), the three repair sessions run again on that route's parasitics and are routed once more. Writes build/flow/trim.odb, the final database. |
| `make views`, `make check-views` | The hand-off views from the final database (abstract, netlist, SPEF, a Liberty model per corner, the SDC of each mode, and a link to the GDS) under build/flow/views, and their read-back against the GDS, the floorplan rules and the block's own port timing, with its stored bad case (doc/integration.rst, section 7). |
| `make scan-shift` | The shift simulation through every chain of the final database. |
| `openroad -python flow/congestion_picture.py DB REPORT PNG` | The congestion map of a global route report, as in runs/congestion.png. |
| `$PYTHON_EXE flow/layout_picture.py GDS PNG` | M2 to M7 of a GDS, as in runs/routed.png. |
| `make scan-enable` | The check that every scan flop's SE follows `scan_en`. |
| `make clocks` | The clock script: skew, insertion delay and crossing arrivals per clock and corner. |
| `make signoff` | Every stage from an empty build/ to the GDS with the ECO and trim stages, then the full `signoff run` beside the views and the project's own checks, with each stage's wall time and peak memory in build/flow/stage_times.csv (`RECORD=1` renews runs/signoff.csv, `RELEASE=1` applies the release bars). |
| `python3 tests/late_abort` | The link_errors run on copies whose arbiter sees the aborts of cycle 5 in the match cycle (DR-21). |

build/ is a working folder and is never committed.
