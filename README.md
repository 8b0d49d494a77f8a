# Weywot-XBAR

Weywot-XBAR is the eight-port stream switching fabric of an HDBaseT matrix switch, built as one flat
ASAP7 block (`weywot_xbar`). Packets arrive as 64-bit words on credit links, are looked up by stream
identifier, cut into 64-byte cells, held in 17 virtual output queues per input and moved through an
8x8 crossbar that runs at twice the port rate on a 1.188 GHz core clock. An isochronous calendar
reserves crossbar slots for video streams. The block divides its clock by 2 and 4 internally, holds
10 SRAM macros, and sits in a 4:1 strip between the north and south link-port clusters.

![Routed design of run R19 after the trim stage, M2 to M7](runs/routed_r19_trim.png)

The picture shows M2 to M7 of run R19, the current RTL of commit `ab141d9` through the flow of
commit `d49b830` and the trim stage of commit `4d07d79`, streamed from the trim stage's DEF and
drawn by flow/layout_picture.py; the light blocks are the SRAMs, the regular vertical bars the
supply straps.

## Status

The design is not signed off. The last full sign-off runs judged R19, the current RTL of commit
`ab141d9` through the flow of commit `d49b830` and the trim stage of commit `4d07d79` (a last ECO
round on the ECO stage's own parasitics, with clock leaves re-driven for slew and insertion), whose
second route ran by hand with the router settings of commit `8508b97` (runs/routing.rst, section
24). Both runs took 2 h 20 min and ended with SIGNOFF FAIL (runs/signoff.rst, section 7): 24 checks
passed in the recorded run, among them slack in both modes at every corner, the clock checks, DRC,
LVS, IR drop, routing, gate-level simulation, equivalence, the constraint audit and the goals; one
pin is 0.05 fF over the capacitance limit at the fast corner (open), and slack and clocks failed only
on open-list rows that had nothing left under them, now removed. The release run failed on the same
items, with every other check passing under the release bars. The project's clock script and the
hand-off views' check pass on that database. Testbench, mutant and coverage figures come from the CI
run of commit `a8668cf`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Cell interval, worst output (`bench_cell_interval`) | 8.0 clk_div4 cycles or less | 8.00; 8.00 with broadcast cells | R19 trim full run, bench `test=workload`, `test=multicast` |
| Reserved latency, no contention (`bench_reserved_latency`) | 12 clk_div4 cycles or less | 12 (unstripped 12, stripped 11) | R19 trim full run, bench `test=latency` |
| Full rate at EGRESS_DEPTH 6, 8 and 12 | 8.0 or less | 8.00 at each depth | `tests/depth_sweep` |
| Mutants | 85% of all, 70% of control | 29 of 30 and 19 of 20, both survivors argued (specification 9.3) | CI on `a8668cf` |
| Coverage | 90% of lines and branches | 98.4% lines, 97.9% branches | CI on `a8668cf` |
| Synthesized cells (sign-off `size`) | 150,000 or fewer | passes; 164,103 in all | R19 trim full run |
| Die | 4:1, frozen outline, at most 58,004 um2 | 481.68 x 120.42 um (58,003.9 um2), 53% utilization after placement | R19 trim full run, P18 |
| Scan chains | 32, within 5% | 32 chains of 27,188 flops, 19 lockup latches | R18 |
| Clock insertion, slow corner | 350 ps clk_core, 420 ps divided | 347.7, 359.4 and 353.3 ps | R19 after trim, clock script |
| Skew within a clock | 80 ps or less | 30.6 to 43.6 ps | R19 after trim, clock script |
| Crossing arrivals | within 80 ps | 40.6 ps at most | R19 after trim, clock script |
| Clock slew, typical corner | 60 ps at every register clock pin | passes at every pin (R19 before trim: 22 over, worst 85.9 ps) | R19 trim full run |
| Global route | no overflow | 0 overflow | R19 |
| Detailed route | no violation | 0 after six passes, 1,467,557 um, peak 40.5 GB; 0 after each ECO and trim route, 1,466,900 um | R19 |
| Setup, sign-off | 0 or more | passes in both modes at every corner, worst +1.0 ps | R19 trim full run |
| Hold, sign-off | 0 or more | passes in both modes at every corner, worst +3.0 ps (shift, fast) | R19 trim full run |
| Slew and capacitance | Liberty's and the SDC's limits | slew passes; one pin at 23.09 fF against 23.04 at the fast corner (open) | R19 trim full run |
| DRC, LVS | clean | clean | R19 trim full run |
| Static IR drop | 2% or less | VDD 1.31%, VSS 1.31% | R19 trim full run |
| Power | reported | 111.4 mW on the workload | R19 trim full run |

## Closed and open

Closed:

- Specification, interface, integration notes, the latency account (doc/latency.rst), the crossing
  account on R19 after its ECO stage (doc/crossings.rst) and the review table (doc/), with the reviews of the
  one-trunk clock structure (DR-31 to DR-34), the link rule for stripped cells (DR-25 to DR-30), the
  multicast token (DR-35 to DR-40) and the phase registers of each gate group (DR-42 to DR-49).
- Full-size RTL of every unit with the 10 macros. The testbench passes all twelve runs, and mutants
  and coverage pass their bars. The reserved latency holds with header strip (DR-18), the broadcast
  load keeps every output at full rate, and the abort of DR-21 has its run (`tests/late_abort`).
  `link_errors` cuts stripped packets inside the lending slot by every legal cause (DR-41).
- The reference model and the Murphi models (`make model`), which store cells as the block does
  and model the bound sender; 18 counterexamples fail as put back.
- Flow stages from synthesis to the GDS, the ECO stage (`make eco`) and the trim stage (`make
  trim`), whose routers keep every net regular and ended each of R19's routes with no fault, the
  hand-off views and their check (`make
  views`, `make check-views`, passed on R19 after the trim stage), and `make signoff`,
  which runs the sign-off beside the views and the project's checks and logs each stage's time and
  memory.
- The clock structure: one `clk_core` trunk, routed first on rows of its own, and one gate above
  every divided register; it meets insertion, skew and crossings on R19 after the trim stage
  (tests/check_clocks), and sign-off's clock checks, clock slew at the typical corner included.
- Setup and hold in both modes at every corner, slew, DRC, LVS, routing and static IR drop on R19
  after the trim stage (sign-off's own checks, runs/signoff.rst, section 7).
- Detailed routing within the machine: R19 routed the current RTL without a violation in 65 minutes
  at a peak of 40.5 GB, with no swap, and its ECO and trim routes peaked at 36 GB.

Open (signoff/pending lists each with its figure and cause):

- Sign-off of R19 after the trim stage: one pin is 0.05 fF over the capacitance limit at the fast
  corner (23.09 fF against 23.04), on a net that the flow repaired at the slow corner only; the ECO
  sessions now keep a 6% capacitance margin (commit `53068fb`), which no full run has judged yet.
- One hand-made change of the lending-cell fix (DR-41) passes every run: it moves a freed cell's
  credit within a slot, which the interface does not bound (specification 9.3).
- Multicast flows from three inputs to disjoint outputs reach one cell per 12 `clk_div4` cycles,
  because one new multicast packet starts per match (DR-37), and outputs on alternate slots lose a
  slot to a broadcast cell (DR-38).
- `make signoff` has not gone from an empty build to the verdict in one run: R19's ECO and trim
  stages were changed while it waited and ran partly by hand in the same clone; by its parts it
  takes about 7 h, over the 6 h aim (runs/routing.rst, section 24).
- Release 1.0: no run of `make signoff` from a clean checkout of a release commit yet, and no
  release run without an open item.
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
| `make eco` | Repair of the final database on extracted parasitics, one corner and mode to a session: setup and slew at the slow corner, routed and extracted at once, then hold at the fast corner in both modes and setup and hold at the slow corner in shift and functional mode on the edited database, routed in one incremental route with every net regular; then timing of the result in both modes at both corners. Writes build/flow/eco.odb. |
| `make trim` | The last ECO round, timed on the ECO stage's own extracted parasitics: register clock pins over 50 ps of clock slew at the typical corner get sibling leaf buffers beside them, a leaf within 3 ps of its insertion limit at the slow corner is fed one buffer higher, then slew and setup are repaired at the slow corner and hold at the fast corner in both modes, and every change is routed in one incremental route; the three repair sessions then run again on that route's own parasitics and are routed once more; then timing of the result in both modes at both corners. Writes build/flow/trim.odb, the final database. |
| `make views`, `make check-views` | The hand-off views from the final database (abstract, netlist, SPEF, a Liberty model per corner, the SDC of each mode, and a link to the GDS) under build/flow/views, and their read-back against the GDS, the floorplan rules and the block's own port timing, with its stored bad case (doc/integration.rst, section 7). |
| `make scan-shift` | The shift simulation through every chain of the final database. |
| `openroad -python flow/congestion_picture.py DB REPORT PNG` | The congestion map of a global route report, as in runs/congestion.png. |
| `$PYTHON_EXE flow/layout_picture.py GDS PNG` | M2 to M7 of a GDS, as in runs/routed.png. |
| `make scan-enable` | The check that every scan flop's SE follows `scan_en`. |
| `make clocks` | The clock script: skew, insertion delay and crossing arrivals per clock and corner. |
| `make signoff` | Every stage from an empty build/ to the GDS with the ECO and trim stages, then the full `signoff run` beside the views and the project's own checks, with each stage's wall time and peak memory in build/flow/stage_times.csv (`RECORD=1` renews runs/signoff.csv, `RELEASE=1` applies the release bars). |
| `python3 tests/late_abort` | The link_errors run on copies whose arbiter sees the aborts of cycle 5 in the match cycle (DR-21). |

build/ is a working folder and is never committed.
