# Weywot-XBAR

Weywot-XBAR is the eight-port stream switching fabric of an HDBaseT matrix switch, built as one flat
ASAP7 block (`weywot_xbar`). Packets arrive as 64-bit words on credit links, are looked up by stream
identifier, cut into 64-byte cells, held in 17 virtual output queues per input and moved through an
8x8 crossbar that runs at twice the port rate on a 1.188 GHz core clock. An isochronous calendar
reserves crossbar slots for video streams. The block divides its clock by 2 and 4 internally, holds
10 SRAM macros, and sits in a 4:1 strip between the north and south link-port clusters.

![Routed design of run R20, M2 to M7](runs/routed_r20.png)

The picture shows M2 to M7 of run R20, the current RTL of commit `ab141d9` through the flow of
commit `d49b830` to its detailed route and the ECO and trim stages of commit `317c2a3`, streamed
from the trim stage's DEF and drawn by flow/layout_picture.py; the light blocks are the SRAMs, the
regular vertical bars the supply straps.

## Status

The full sign-off run on R20 ended with **SIGNOFF PASS** (27 checks passed, none open; runs/signoff.rst,
section 8). R20 is the current RTL of commit `ab141d9`, built from an empty build by `make signoff`
at commit `d49b830` to its detailed route (run R19), and taken on by `make signoff RECORD=1` at commit
`a0db6b3` in the same build folder through the ECO and trim stages of commit `317c2a3`, the GDS, the
sign-off run and the project's own checks, which all passed (runs/routing.rst, sections 23 and 25).
The figures below come from that run unless the Run column says otherwise. Release 1.0 is not
made: `make signoff` has not yet run in one go from a clean checkout and an empty build, and no
release run (`--release`) has judged R20. Testbench, mutant and coverage figures are those of the
sign-off run's own bench, coverage and mutant checks.

| Target | Required | Measured | Run |
|---|---|---|---|
| Cell interval, worst output (`bench_cell_interval`) | 8.0 clk_div4 cycles or less | 8.00; 8.00 with broadcast cells | R20 full run, bench `test=workload`, `test=multicast` |
| Reserved latency, no contention (`bench_reserved_latency`) | 12 clk_div4 cycles or less | 12 (unstripped 12, stripped 11) | R20 full run, bench `test=latency` |
| Full rate at EGRESS_DEPTH 6, 8 and 12 | 8.0 or less | 8.00 at each depth | `tests/depth_sweep` in R20's `make signoff` |
| Mutants | 85% of all, 70% of control | 96.7% of all, 95% of control (29 of 30, 19 of 20), both survivors argued (specification 9.3) | R20 full run |
| Coverage | 90% of lines and branches | 98.4% lines, 97.9% branches | R20 full run |
| Synthesized cells (sign-off `size`) | 150,000 or fewer | passes; 164,103 in all | R20 full run |
| Die | 4:1, frozen outline, at most 58,004 um2 | 481.68 x 120.42 um (58,003.9 um2), 53% utilization after placement | R20 full run, P18 |
| Scan chains | 32, within 5% | 32 chains of 849 to 850 flops, 19 lockup latches, shift passes | R20, `tests/scan_shift` |
| Clock insertion, slow corner | 350 ps clk_core, 420 ps divided | 349.9, 363.2 and 355.2 ps | R20, clock script |
| Skew within a clock | 80 ps or less | 29.9 to 46.6 ps | R20, clock script |
| Crossing arrivals | within 80 ps | 40.6 ps at most | R20, clock script |
| Clock slew, typical corner | 60 ps at every register clock pin | 45.5 ps at worst | R20 full run |
| Global route | no overflow | 0 overflow | R19 |
| Detailed route | no violation | 0 after six passes, 1,467,557 um, peak 40.5 GB; 0 after each ECO and trim route, 1,466,647 um | R19, R20 |
| Setup, sign-off | 0 or more | passes in both modes at every corner, worst +3.7 ps; an estimate on every path through an SRAM, whose only view is typical, derated by 10% (specification, 5.5) | R20 full run |
| Hold, sign-off | 0 or more | passes in both modes at every corner, worst +1.3 ps (shift, fast); an estimate on every path through an SRAM, as for setup | R20 full run |
| Slew and capacitance | Liberty's and the SDC's limits | pass at every corner (worst 318.6 ps, 21.24 fF) | R20 full run |
| DRC, LVS | clean | clean | R20 full run |
| Static IR drop | 2% or less | VDD 1.31%, VSS 1.31% | R20 full run |
| Power | reported | 111.4 mW on the workload | R20 full run |
| `make signoff` wall time | one session, 7 h at most, 6 h aim | 6 h 10 min by its stages, in two invocations on one build folder | R19, R20 |

## Closed and open

Closed:

- Sign-off of the current RTL: the full sign-off run on R20's routed GDS ended with SIGNOFF PASS in
  both modes at every corner (runs/signoff.rst, section 8).
- Specification, interface, integration notes, the latency account (doc/latency.rst), the crossing
  account on R20 (doc/crossings.rst) and the review table (doc/), with the reviews of the one-trunk
  clock structure (DR-31 to DR-34), the link rule for stripped cells (DR-25 to DR-30), the
  multicast token (DR-35 to DR-40) and the phase registers of each gate group (DR-42 to DR-49).
- Full-size RTL of every unit with the 10 macros. The testbench passes all twelve runs, and mutants
  and coverage pass their bars. The reserved latency holds with header strip (DR-18), the broadcast
  load keeps every output at full rate, and the abort of DR-21 has its run (`tests/late_abort`).
  `link_errors` cuts stripped packets inside the lending slot by every legal cause (DR-41).
- The reference model and the Murphi models (`make model`), which store cells as the block does
  and model the bound sender; 18 counterexamples fail as put back.
- Flow stages from synthesis to the GDS, the ECO stage (`make eco`) and the trim stage (`make
  trim`), two whole-die incremental routes with every net regular and a third only when the trim
  stage's report sessions count a violator; the hand-off views and their check (`make views`,
  `make check-views`, passed on R20), and `make signoff`, which runs the sign-off beside the views
  and the project's checks and logs each stage's time and memory.
- The clock structure: one `clk_core` trunk, routed first on rows of its own, and one gate above
  every divided register; it meets insertion, skew and crossings on R20 (tests/check_clocks) and
  sign-off's clock checks.
- Detailed routing within the machine: R19 routed the current RTL without a violation in 65 minutes
  at a peak of 40.5 GB, with no swap, and R20's ECO and trim routes peaked at 36.6 GB.

Open (signoff/pending lists each with its figure and cause):

- Release 1.0: `make signoff` from a clean checkout of a release commit and an empty build, in one
  run, and a release run (`--release`); by its stages `make signoff` takes 6 h 10 min, within the
  7 h bound and over the 6 h aim.
- `clk_core` reaches its latest register at 349.9 ps against 350 at the slow corner on R20: met,
  with 0.1 ps to spare, so a change of the tree's leaves can pass it.
- The ECO route's restart after DRT-1231 (a pin without access point) has not been seen to finish
  a route: no route of the committed flow has stopped so.
- One hand-made change of the lending-cell fix (DR-41) passes every run: it moves a freed cell's
  credit within a slot, which the interface does not bound (specification 9.3).
- Multicast flows from three inputs to disjoint outputs reach one cell per 12 `clk_div4` cycles,
  because one new multicast packet starts per match (DR-37), and outputs on alternate slots lose a
  slot to a broadcast cell (DR-38).
- Senders of stripped streams must keep the bound-sender rule, which the block's own transmitters
  do not keep (DR-26), and the alignment stretch can lose a link transfer during traffic
  (integration notes).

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
