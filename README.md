# Weywot-XBAR

Weywot-XBAR is the eight-port stream switching fabric of an HDBaseT matrix switch, built as one flat
ASAP7 block (`weywot_xbar`). Packets arrive as 64-bit words on credit links, are looked up by stream
identifier, cut into 64-byte cells, held in 17 virtual output queues per input and moved through an
8x8 crossbar that runs at twice the port rate on a 1.188 GHz core clock. An isochronous calendar
reserves crossbar slots for video streams. The block divides its clock by 2 and 4 internally, holds
10 SRAM macros, and sits in a 4:1 strip between the north and south link-port clusters.

![Routed design of run R16, M2 to M7](runs/routed_r16.png)

The picture shows M2 to M7 of the detail-routed GDS of run R16, the current RTL of commit `ab141d9`
before the ECO stage, streamed from its final DEF and drawn by flow/layout_picture.py; the light
blocks are the SRAMs, the regular vertical bars the supply straps.

## Status

The design is not signed off. The testbench, mutant and coverage figures below come from the CI run
of commit `496b34d` (runs through `signoff`), P17, H8 and R15 from the RTL of commit `ab141d9` and
the flow of commit `496b34d`, and R16 from the same RTL and placement with the tree stage of commit
`25f28d0`. The last full sign-off run judged R7, a routed GDS of an earlier RTL (commit `420f6fe`),
and ended with SIGNOFF FAIL (runs/signoff.rst).

Every group of clock gates now samples `div_align` and the divider's decode in phase registers of
its own (specification 2.2), so the gate enables no longer cross the strip from the west edge. The
repair after the tree converges (+0.2 ps, where R14's stopped at -97.7 ps), and before the ECO stage
the routed, extracted R16 misses setup by 38.2 ps on the arbiter's `clk_div2` paths, where R14
missed by 140.9 ps at the gate enables. The flow now repairs shift-mode hold after the tree and at
global route, which its own constraints had never timed, and R16's shift-mode hold before the ECO
stage is -8.4 ps at 30 endpoints, against -72.7 ps at 1,424 on R14. R15 met skew, crossings and the
divided clocks' insertion, but its tree left one register without a clock, a flow fault now caught
by the tree stage. R16 repeats it with the fix, but the global router took its trunk's east spine on
a longer path, so one column arrives about 50 ps late and R16 misses skew, insertion and the
crossings (runs/routing.rst, sections 18 and 19). R16's ECO stage was running when this was
written, so the current RTL has no final GDS and no full sign-off run.

| Target | Required | Measured | Run |
|---|---|---|---|
| Cell interval, worst output (`bench_cell_interval`) | 8.0 clk_div4 cycles or less | 8.00; 8.00 with broadcast cells | bench `test=workload`, `test=multicast` |
| Reserved latency, no contention (`bench_reserved_latency`) | 12 clk_div4 cycles or less | 12 (unstripped 12, stripped 11) | bench `test=latency` |
| Full rate at EGRESS_DEPTH 6, 8 and 12 | 8.0 or less | 8.00 at each depth | `tests/depth_sweep` |
| Mutants | 85% of all, 70% of control | 29 of 30 and 19 of 20, both survivors argued (specification 9.3) | CI on `496b34d` |
| Coverage | 90% of lines and branches | 98.4% lines, 97.9% branches | CI on `496b34d` |
| Synthesized cells (sign-off `size`) | 150,000 or fewer | 148,888 buffers and ties aside, 164,103 in all, 27,190 flops | `signoff --only size`, R15 netlist |
| Die | 4:1, frozen outline, at most 58,004 um2 | 481.68 x 120.42 um, 53% utilization after placement | P17 |
| Scan chains | 32, within 5% | 32 chains of 27,188 flops, 19 lockup latches | P17 |
| SLVT share | 28% or less | 17.3% after placement | P17 |
| Placed setup slack, slow corner | within about 5% before the tree | -5.4 ps clk_core, +26.3 ps clk_div2, +11.9 ps clk_div4 | P17 |
| Clock insertion, slow corner | 350 ps clk_core, 420 ps divided | 422.9, 432.7 and 430.6 ps (open); best 389.9, 398.2 and 401.2 ps on R15 | R16, R15 |
| Skew within a clock | 80 ps or less | 96.5 to 109.6 ps (open); 39.2 to 49.6 ps on R15 | R16, R15 |
| Crossing arrivals | within 80 ps | 108.0 ps at most (open); 39.5 ps on R15 | R16, R15 |
| Global route | no overflow | 0 overflow | R15, R16 |
| Setup, extracted, before any ECO round | 0 or more | -38.2 ps (slow, 18 endpoints) (open) | R16 |
| Detailed route | no violation | 0 after five passes, 1,481,558 um, 2,080,677 vias, peak 42.0 GB | R16 |
| Slew | Liberty's and the SDC's limits | 298 pins over at the slow corner before the ECO stage (open) | R16 |
| Hold, extracted, before any ECO round | 0 or more | -10.2 ps functional (fast, 107 endpoints), -8.4 ps shift (fast, 30) (open) | R16 |
| LVS, placement, grid, power (sign-off checks) | pass | not run on the current RTL; passed in a probe of R14 | R14 |
| DRC, IR drop, full sign-off | clean, met | not run on the current RTL; R7's full run failed slack, electrical, clocks and IR drop | R7 |

## Closed and open

Closed:

- Specification, interface, integration notes, the latency account (doc/latency.rst), the crossing
  account on the routed R13 (doc/crossings.rst) and the review table (doc/), with the reviews of the
  one-trunk clock structure (DR-31 to DR-34), the link rule for stripped cells (DR-25 to DR-30), the
  multicast token (DR-35 to DR-40) and the phase registers of each gate group (DR-42 to DR-49).
- Full-size RTL of every unit with the 10 macros. The testbench passes all twelve runs, and mutants
  and coverage pass their bars. The reserved latency holds with header strip (DR-18), the broadcast
  load keeps every output at full rate, and the abort of DR-21 has its run (`tests/late_abort`).
  `link_errors` cuts stripped packets inside the lending slot by every legal cause (DR-41).
- The reference model and the Murphi models (`make model`), which store cells as the block does
  and model the bound sender; 18 counterexamples fail as put back.
- Flow stages from synthesis to the GDS, the ECO stage (`make eco`), the hand-off views and their
  check (`make views`, `make check-views`), and `make signoff`, which runs the sign-off beside the
  views and the project's checks and logs each stage's time and memory.
- The gate enables: with a phase set in each gate group, repair after the tree converges and the
  phase gates' enables no longer fail (R15, R16).
- Shift-mode hold is repaired by the flow before routing, in sessions of that mode.
- Detailed routing within the machine: R15 and R16 routed the current RTL without a violation in
  67 and 73 minutes at a router peak of 41.0 and 42.0 GB, with no swap.

Open (signoff/pending lists each with its figure and cause):

- Setup and hold before the ECO stage on R16 (-38.2 ps setup, -10.2 ps functional and -8.4 ps shift
  hold), which the ECO stage repairs; its router leaves faults against held nets (3 and 8 in R15's
  rounds), and `div_align` to the far port groups misses by up to 12.2 ps (DR-44).
- Clock insertion, skew and crossings: R15 met skew, crossings and the divided clocks' insertion but
  missed `clk_core` insertion (389.9 ps against 350); R16 misses all three at one late column,
  because the global router took the trunk's east spine on a longer path. The trunk nets are not yet
  routed ahead of the rest.
- The ECO stage, the final GDS, DRC, LVS, IR drop, slew and the full sign-off run have not judged
  the current RTL. Slack, electrical, clocks and IR drop stand as R7 left them in sign-off.
- One hand-made change of the lending-cell fix (DR-41) passes every run: it moves a freed cell's
  credit within a slot, which the interface does not bound (specification 9.3).
- Multicast flows from three inputs to disjoint outputs reach one cell per 12 `clk_div4` cycles,
  because one new multicast packet starts per match (DR-37), and outputs on alternate slots lose a
  slot to a broadcast cell (DR-38).
- The views and their check have run on R7's database only.
- `make signoff` needs about 7 to 8 h against 7: R15 and R16 reached the end of the detailed route in
  about 2 h 10 min by stage, and the ECO rounds and the sign-off run, whose two constraint audits
  alone take over 1 h 30 min, add the rest; no run from an empty build has been made on the current
  RTL (runs/routing.rst, sections 16, 18 and 19).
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
| `make route`, `make final`, `make gds` | Global routing with slew repair and timing repair one corner to a session, detailed routing and fillers (peak 42.0 GB in R16), and the GDS streamed from the ECO stage's DEF. |
| `make eco` | Repair of the final database on extracted parasitics, one corner and mode to a session (setup and slew at the slow corner, hold at the fast corner, setup and hold in shift mode), each round routing only the changed nets, then timing of the result in both modes at both corners. Writes build/flow/eco.odb. |
| `make views`, `make check-views` | The hand-off views from the ECO stage's database (abstract, netlist, SPEF, a Liberty model per corner, the SDC of each mode, and a link to the GDS) under build/flow/views, and their read-back against the GDS, the floorplan rules and the block's own port timing, with its stored bad case (doc/integration.rst, section 7). |
| `make scan-shift` | The shift simulation through every chain of the ECO database. |
| `openroad -python flow/congestion_picture.py DB REPORT PNG` | The congestion map of a global route report, as in runs/congestion.png. |
| `$PYTHON_EXE flow/layout_picture.py GDS PNG` | M2 to M7 of a GDS, as in runs/routed.png. |
| `make scan-enable` | The check that every scan flop's SE follows `scan_en`. |
| `make clocks` | The clock script: skew, insertion delay and crossing arrivals per clock and corner. |
| `make signoff` | Every stage from an empty build/ to the GDS with the ECO stage, then the full `signoff run` beside the views and the project's own checks, with each stage's wall time and peak memory in build/flow/stage_times.csv (`RECORD=1` renews runs/signoff.csv). |
| `python3 tests/late_abort` | The link_errors run on copies whose arbiter sees the aborts of cycle 5 in the match cycle (DR-21). |

build/ is a working folder and is never committed.
