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

Run R21, the RTL of commit `ebed1b8` laid out by `make signoff RECORD=1` from an empty build in a
clean clone of commit `9634014` (runs/routing.rst, section 26), is signed off: its full sign-off
run, made again on its own on commit `20c4090` after the first died with its session, ended with
**SIGNOFF PASS** in both modes at every corner (27 checks, runs/signoff.rst, section 9), and the
clock script, the views and the project's checks pass on it. The rows marked R21 below come from
that run. R21's RTL has both faults of the owed reservations that the current RTL mends: a lower
input paid with reservations that a higher input gained, and a paused lower packet holding a higher
reserved stream behind, each of which lets a stream within its reservations fall behind without
bound.

The RTL has changed since. Owed reservations are counted for each input and output. A packet that
takes or holds the output in an entry of another input that gains is charged for it, a count below 0
is kept while another input is owed, and an input gains only with a requested head and no cell or
continuing packet of its own on the output (specification 3.6, DR-70 to DR-80). The ingress reads
its cell arrays through a decoded cell number, with no change of function. The current RTL counts
146,683 logic cells and is not signed off. Run R24, `make signoff RECORD=1` from an empty build in a
clean clone (the current RTL through the flow of commit `3602812`, the trim stage's second round of
`4572caf`), routed it with no violation and wrote its GDS 5 h 30 min after the build began. Its
full sign-off run fails electrical (10 slew pins at the slow corner, up to 361 ps against 320) and
slack (setup -1.2 ps at one endpoint), and the clock script fails on `clk_core` insertion at the
slow corner (364.8 ps against 350); the views, the scan shift and the other project checks pass
(runs/routing.rst, section 29; runs/signoff.rst, section 10). The flow at this commit sizes the
drivers of such slew pins on the extracted parasitics and ends each trim round with a slow setup
session at a 6 ps margin; neither has yet run inside a stage. Run R23 of the same RTL stopped in
its trim stage (RSZ-0074, now caught) and its build was lost (section 28). The function rows come from the bench
at commit `489e5b5` unless the Run column says otherwise. Release 1.0 is not made.

| Target | Required | Measured | Run |
|---|---|---|---|
| Cell interval, worst output (`bench_cell_interval`) | 8.0 clk_div4 cycles or less | 8.00; 8.00 with broadcast cells | bench `test=workload`, `test=multicast` |
| Reserved latency, no contention (`bench_reserved_latency`) | 12 clk_div4 cycles or less | 12, with every input starting a packet in one cycle (unstripped 12, stripped 10) | bench `test=latency` |
| Full rate at EGRESS_DEPTH 6, 8 and 12 | 8.0 or less | 8.00 at each depth | `tests/depth_sweep` at `81fbd60` |
| Mutants | 85% of all, 70% of control | 96.7% of all, 95% of control (29 of 30, 19 of 20); the two survivors are equivalent in functional mode or rewritten before use (signoff/pending) | sign-off `mutants` at `489e5b5` |
| Coverage | 90% of lines and branches | 98.6% lines (1,974 of 2,002), 97.9% branches (760 of 776) | sign-off `coverage` at `489e5b5` |
| Synthesized cells (sign-off `size`) | 150,000 or fewer | 146,683 counted; 149,190 in R21 | sign-off `size` on R23's synthesis (`05fd78d`); R21 full run |
| Die | 4:1, frozen outline, at most 58,004 um2 | 481.68 x 120.42 um (58,003.9 um2), 56.1% utilization after routing | R21 full run |
| Scan chains | 32, within 5% | 32 chains of 839 to 840 flops, 19 lockup latches, shift passes | R21, `tests/scan_shift` |
| Clock insertion, slow corner | 350 ps clk_core, 420 ps divided | 345.8, 366.2 and 367.6 ps | R21, clock script |
| Skew within a clock | 80 ps or less | 39.9 to 53.9 ps | R21, clock script |
| Crossing arrivals | within 80 ps | 42.2 ps at most | R21, clock script |
| Clock slew, typical corner | 60 ps at every register clock pin | 48.8 ps at worst | R21 full run |
| Global route | no overflow | 0 overflow (M2 62.9% used) | R21 |
| Detailed route | no violation | 0 after six passes, 1,464,264 um, peak 41.9 GB; 0 after the ECO route (one restart on a pin without access point) and the trim route (three restarts) | R21 |
| Setup, sign-off | 0 or more | passes in both modes at every corner, worst +3.7 ps (functional, slow); an estimate on every path through an SRAM, whose only view is typical, derated by 10% (specification, 5.5) | R21 full run |
| Hold, sign-off | 0 or more | passes in both modes at every corner, worst +0.8 ps (shift, fast); an estimate on every path through an SRAM, as for setup | R21 full run |
| Slew and capacitance | Liberty's and the SDC's limits | pass at every corner (worst 319.8 ps against 320, 19.9 fF against 23.0) | R21 full run |
| DRC, LVS | clean | clean | R21 full run |
| Static IR drop | 2% or less | VDD 1.32%, VSS 1.32% | R21 full run |
| Power | reported | 114.2 mW on the workload | R21 full run |
| `make signoff` wall time | one session, 7 h at most, 6 h aim | 5 h 30 min from an empty build to the GDS in R24, and 2 h 45 min for R21's sign-off run alone at 8 jobs, so about 7 h 30 min for the target (over the bound; signoff/pending) | R24, R21 |

## Closed and open

Closed:

- Sign-off of run R21, the RTL of commit `ebed1b8`: SIGNOFF PASS in both modes at every corner,
  with the clock script, the views and the project's checks passing.
- The design repairs of DR-50 to DR-57 (a lost second cut, a calendar and multicast deadlock, lost
  deferred reservations, round robin that starved inputs, three checks that fired on legal input)
  and the reserved latency with eight lookups at once, each with its bench case, and the readings
  of the mended rules (DR-58 to DR-70).
- Owed reservations paid only to the input that gained them (DR-70), with the charge of
  continuation cells and the limits on gains that the reading of that rule asked for (DR-71 to
  DR-74, DR-76), and the charge of idle holds that keeps a lower input whose packets pause from
  holding a higher reserved stream behind (DR-75), with the two readings of that rule (DR-77 to
  DR-80), each with its bench case.
- Specification, interface, integration notes, the crossing account on R21 (doc/crossings.rst),
  the review table, the reference model and the Murphi models (`make model`).
- The latency account (doc/latency.rst), measured on the RTL and testbench of commit `f91c3cf`.
- Flow stages from synthesis to the GDS with the ECO and trim stages, the hand-off views and their
  check, and `make signoff`.

Open (signoff/pending lists each with its figure and cause):

- The current RTL is not signed off: run R24's sign-off run fails on setup (-1.2 ps) and slew (10
  pins) at the slow corner, and its clock script on `clk_core` insertion (364.8 ps against 350).
  Release 1.0 follows its sign-off.
- Owed reservations drain only at the output's unreserved rate (DR-59); a round-robin turn can pass
  to the next round beside an earlier stage's grant (specification 3.6).
- `make signoff` from an empty build takes about 7 h 30 min with the sign-off run (R24: 5 h 30 min
  to the GDS; R21: 2 h 45 min for sign-off at 8 jobs), over the 7 h bound.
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
| `make trim` | The same round on the ECO stage's own extracted parasitics, setup with a 6 ps margin in the setup session and in a last slow session in functional mode that takes back what the hold buffers cost, routed once, then timed in both modes at both corners; if a report session counts any setup, hold, slew or capacitance violator (flow/eco_clean.py), the four repair sessions run again on that route's parasitics and are routed once more. Writes build/flow/trim.odb, the final database. |
| `make views`, `make check-views` | The hand-off views from the final database (abstract, netlist, SPEF, a Liberty model per corner, the SDC of each mode, and a link to the GDS) under build/flow/views, and their read-back against the GDS, the floorplan rules and the block's own port timing, with its stored bad case (doc/integration.rst, section 7). |
| `make scan-shift` | The shift simulation through every chain of the final database. |
| `openroad -python flow/congestion_picture.py DB REPORT PNG` | The congestion map of a global route report, as in runs/congestion.png. |
| `$PYTHON_EXE flow/layout_picture.py GDS PNG` | M2 to M7 of a GDS, as in runs/routed.png. |
| `make scan-enable` | The check that every scan flop's SE follows `scan_en`. |
| `make clocks` | The clock script: skew, insertion delay and crossing arrivals per clock and corner. |
| `make signoff` | Every stage from an empty build/ to the GDS with the ECO and trim stages, then the full `signoff run` beside the views and the project's own checks, with each stage's wall time and peak memory in build/flow/stage_times.csv (`RECORD=1` renews runs/signoff.csv, `RELEASE=1` applies the release bars). |
| `python3 tests/late_abort` | The link_errors run on copies whose arbiter sees the aborts of cycle 5 in the match cycle (DR-21). |

build/ is a working folder and is never committed.
