# Weywot-XBAR

Weywot-XBAR is the eight-port stream switching fabric of an HDBaseT matrix switch, built as one flat
ASAP7 block (`weywot_xbar`). Packets arrive as 64-bit words on credit links, are looked up by stream
identifier, cut into 64-byte cells, held in 17 virtual output queues per input and moved through an
8x8 crossbar that runs at twice the port rate on a 1.188 GHz core clock. An isochronous calendar
reserves crossbar slots for video streams. The block divides its clock by 2 and 4 internally, holds
10 SRAM macros, and sits in a 4:1 strip between the north and south link-port clusters.

![Routed design of run R14, M2 to M7](runs/routed_r14.png)

The picture shows M2 to M7 of the detail-routed GDS of run R14, the current RTL of commit `84dcc50`
before the ECO stage, streamed from its final DEF and drawn by flow/layout_picture.py; the light
blocks are the SRAMs, the regular vertical bars the supply straps.

## Status

The design is not signed off. The testbench, mutant and coverage figures below come from commit
`010515c` (runs through `signoff`), P15, C8 and R13 from the RTL and flow of commit `8be2da4`, and
P16 and R14 from `make signoff` from an empty build on the RTL and flow of commit `84dcc50`, the
current RTL. The last full sign-off run judged R7, a routed GDS of the earlier RTL of commit
`420f6fe`, and ended with SIGNOFF FAIL (runs/signoff.rst).

The RTL meets the reserved latency with header strip (11 `clk_div4` cycles stripped, 12
unstripped), under a link rule for senders that hold a credit, and every output keeps full rate
under a broadcast load. Every divided register sits behind exactly one clock gate on a single
`clk_core` trunk (specification 2.2, 2.5). `make signoff` carried the current RTL from an empty
build through a detailed route without a violation in 2 h 35 min (R14, router peak 41.7 GB, no
swap), and a sign-off probe passed LVS on its GDS. R14 misses setup by 140.9 ps on extracted
parasitics, at the enables of the region gates of the divided clocks (runs/routing.rst, section 17):
the gates' clock pins sit about 180 ps ahead of the registers while the phase enables start at the
latest branch and reach the centre over a repeater chain that turns back from the east. The ECO
stage routed its trial round on R13 without faults (E3). On R14 its first round outgrew the
machine's memory in a pass that the trials had not used; run again, the setup and functional hold
rounds finished with 11 and 1 router faults left, and the shift-mode rounds were still running
when this was written, so R14 has no GDS after the ECO stage and no full sign-off run.

| Target | Required | Measured | Run |
|---|---|---|---|
| Cell interval, worst output (`bench_cell_interval`) | 8.0 clk_div4 cycles or less | 8.00; 8.00 with broadcast cells | bench `test=workload`, `test=multicast` |
| Reserved latency, no contention (`bench_reserved_latency`) | 12 clk_div4 cycles or less | 12 (unstripped 12, stripped 11) | bench `test=latency` |
| Full rate at EGRESS_DEPTH 6, 8 and 12 | 8.0 or less | 8.00 at each depth | `tests/depth_sweep` |
| Mutants | 85% of all, 70% of control | 29 of 30 and 19 of 20, both survivors argued (specification 9.3) | `signoff --only mutants` on `010515c` |
| Coverage | 90% of lines and branches | 98.4% lines, 97.9% branches | `signoff --only coverage` on `010515c` |
| Synthesized cells (sign-off `size`) | 150,000 or fewer | 148,466 buffers and ties aside, 163,614 in all, 27,160 flops (own count) | R14 |
| Die | 4:1, frozen outline, at most 58,004 um2 | 481.68 x 120.42 um, 53% utilization after placement | P16 |
| Scan chains | 32, within 5% | 32 of 848 to 849 flops | P16 |
| SLVT share | 28% or less | 17.1% after placement | P16 |
| Placed setup slack, slow corner | within about 5% before the tree | -12.1 ps clk_core (a gate enable), -5.3 ps clk_div2, +49.6 ps clk_div4 | P16 |
| Clock insertion, slow corner | 350 ps clk_core, 420 ps divided | 411.1, 429.5 and 423.5 ps routed and extracted before the ECO stage (open); best 366.1, 376.7 and 363.3 ps on R13 | R14, R13 |
| Skew within a clock | 80 ps or less | 58.6 to 76.6 ps routed, both corners | R14 |
| Crossing arrivals | within 80 ps | 76.9 ps at most routed, both corners | R14 |
| Global route | no overflow | 0 overflow, 1,804,793 um | R14 |
| Setup, extracted, before any ECO round | 0 or more | -140.9 ps (slow, 44 endpoints, gate enables) (open) | R14 |
| Detailed route | no violation | 0 after five passes, 1,479,126 um, 2,053,632 vias, peak 41.7 GB | R14 |
| Slew | Liberty's and the SDC's limits | 580 pins over at the slow corner before the ECO stage (open) | R14 |
| Hold, extracted, before any ECO round | 0 or more | -7.7 ps functional (fast, 10 endpoints), -80.0 ps shift (slow, 253) (open) | R14 |
| LVS, placement, grid, power (sign-off checks) | pass | pass in a sign-off probe before the ECO stage | R14 |
| DRC, IR drop, full sign-off | clean, met | not run on the current RTL; R7's full run failed slack, electrical, clocks and IR drop | R7 |

## Closed and open

Closed:

- Specification, interface, integration notes, the latency account (doc/latency.rst), the crossing
  account on the routed R13 (doc/crossings.rst) and the review table (doc/), with the reviews of the
  one-trunk clock structure (DR-31 to DR-34), the link rule for stripped cells (DR-25 to DR-30) and
  the multicast token (DR-35 to DR-40).
- Full-size RTL of every unit with the 10 macros. The testbench passes all twelve runs, and mutants
  and coverage pass their bars. The reserved latency holds with header strip (DR-18), the broadcast
  load keeps every output at full rate, and the abort of DR-21 has its run (`tests/late_abort`).
  `link_errors` cuts stripped packets inside the lending slot by every legal cause (DR-41).
- The reference model and the Murphi models (`make model`), which store cells as the block does
  and model the bound sender; 18 counterexamples fail as put back.
- Flow stages from synthesis to the GDS, the ECO stage (`make eco`), the hand-off views and their
  check (`make views`, `make check-views`), and `make signoff`, which runs the sign-off beside the
  views and the project's checks and logs each stage's time and memory.
- The clock structure of one trunk and one gate above every divided register, which meets skew and
  crossings on the routed, extracted R13 and R14.
- Detailed routing within the machine: R14 routed the current RTL without a violation in 1 h 36 min
  at a peak of 41.7 GB, with no swap, and its GDS passed LVS in a sign-off probe.
- ECO routing within the machine: wires of other nets that cross a new cell are rerouted with new
  guides (trial E3 on R13 routed clean, where E1 left four M2 shorts).

Open (signoff/pending lists each with its figure and cause):

- Setup on the current RTL: R14 misses by 140.9 ps before the ECO stage, at the enables of the
  region gates of the divided clocks, which repair after the tree leaves at -97.7 ps. The fix needs
  a register or a repeated phase distribution in each region (runs/routing.rst, section 17).
- The ECO stage of R14 has finished two of its five rounds (11 and 1 router faults left), so R14
  has no final GDS, and DRC, IR drop, slew, hold, the clock checks and the full sign-off run have
  not judged the current RTL. Slack, electrical, clocks and IR drop stand as R7 left them in
  sign-off.
- Clock insertion: R14 misses on all three clocks at the slow corner (411.1 ps against 350, 429.5
  and 423.5 against 420), routed and extracted; R13 missed on `clk_core` alone (366.1 ps). Skew and
  crossings meet 80 ps on both.
- One hand-made change of the lending-cell fix (DR-41) passes every run: it moves a freed cell's
  credit within a slot, which the interface does not bound (specification 9.3).
- Multicast flows from three inputs to disjoint outputs reach one cell per 12 `clk_div4` cycles,
  because one new multicast packet starts per match (DR-37), and outputs on alternate slots lose a
  slot to a broadcast cell (DR-38).
- The views and their check have run on R7's database only.
- `make signoff` needs about 8 to 9 h against 7: R14 reached the detailed route in 2 h 35 min, and
  the ECO rounds and the sign-off run, whose two constraint audits alone take over 1 h 30 min, add
  the rest (runs/routing.rst, sections 16 and 17).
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
| `make route`, `make final`, `make gds` | Global routing with slew repair and timing repair one corner to a session, detailed routing and fillers (peak 41.7 GB in R14), and the GDS streamed from the ECO stage's DEF. |
| `make eco` | Repair of the final database on extracted parasitics, one corner and mode to a session (setup and slew at the slow corner, hold at the fast corner and in shift mode), each round routing only the changed nets, then timing of the result in both modes at both corners. Writes build/flow/eco.odb. |
| `make views`, `make check-views` | The hand-off views from the ECO stage's database (abstract, netlist, SPEF, a Liberty model per corner, the SDC of each mode, and a link to the GDS) under build/flow/views, and their read-back against the GDS, the floorplan rules and the block's own port timing, with its stored bad case (doc/integration.rst, section 7). |
| `make scan-shift` | The shift simulation through every chain of the ECO database. |
| `openroad -python flow/congestion_picture.py DB REPORT PNG` | The congestion map of a global route report, as in runs/congestion.png. |
| `$PYTHON_EXE flow/layout_picture.py GDS PNG` | M2 to M7 of a GDS, as in runs/routed.png. |
| `make scan-enable` | The check that every scan flop's SE follows `scan_en`. |
| `make clocks` | The clock script: skew, insertion delay and crossing arrivals per clock and corner. |
| `make signoff` | Every stage from an empty build/ to the GDS with the ECO stage, then the full `signoff run` beside the views and the project's own checks, with each stage's wall time and peak memory in build/flow/stage_times.csv (`RECORD=1` renews runs/signoff.csv). |
| `python3 tests/late_abort` | The link_errors run on copies whose arbiter sees the aborts of cycle 5 in the match cycle (DR-21). |

build/ is a working folder and is never committed.
