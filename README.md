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

The design is not signed off. The RTL, testbench, constraints and the flow through placement are in
place; clock trees, routing, GDS and the full sign-off run are not yet written. RTL freeze has not
been declared. Figures below come from commit `ed16015`; the records are in runs/.

| Target | Required | Measured | Run |
|---|---|---|---|
| Cell interval, worst output (`bench_cell_interval`) | 8.0 clk_div4 cycles or less | 8.00 | bench `test=workload` |
| Reserved latency, no contention (`bench_reserved_latency`) | 12 clk_div4 cycles or less | 12 unstripped; 16 with header strip (open) | bench `test=latency` |
| Full rate at EGRESS_DEPTH 6, 8 and 12 | 8.0 or less | 8.00 at each depth | `tests/depth_sweep` |
| Testbench | twelve runs, under 40 s | 12 pass, about 4 s | CI |
| Mutants | 26 of 30 and 14 of 20 caught | pass, 7 survivors listed | CI |
| Coverage | 90% of lines and branches | pass | CI |
| Placed setup slack, slow corner, 5% OCV, uncertainties in | within about 5% of each period before the clock tree | -24.2 ps clk_core (2.9%), -74.7 ps clk_div2 (4.4%), +233.8 ps clk_div4 | P8 |
| Placed hold, slow corner, ideal clocks | 0 or more | +8.6 ps | P8 |
| Synthesized cells (sign-off `size`) | 150,000 or fewer, buffers and ties aside | 169,674, of which 15,016 buffers and ties (open) | S3 |
| EGRESS_DEPTH | 6 to 12, nearest the planned size | 6 | S2 |
| Die and core | 4:1, 48% utilization at the floorplan | die 481.68 x 120.42 um, core 479.52 x 118.26 um (56,708 um2), 47.9% | P8 |
| Placed cells | about 50,000 planned | 174,010 (29,965 um2, 53% of the core) | P8 |
| Scan chains | 32, within 5% | 32, lengths differ by one flop, 21 lockup latches | P8 |
| SLVT share | 28% or less | 13.8% after placement | P8 |
| Skew, insertion delay, crossing arrivals, IR drop | see specification 1.1 | not run: no clock tree or routing yet | |

## Closed and open

Closed:

- Specification, interface, integration notes and review table (doc/).
- Full-size RTL of every unit with the 10 macros; the testbench passes all twelve runs, and mutants
  and coverage pass their bars in CI.
- The reference model (model/) and the Murphi models of the credit link and the ingress pipeline
  (murphi/, `make model`).
- The four-state Icarus run (`tests/four_state`): no control output unknown after reset.
- Constraints for the `func` and `shift` modes, checked by `signoff run --early` in CI.
- Floorplan, power grid, taps, scan swap and stitching, and placement by the project's own scripts.

Open (signoff/pending lists each with its figure and cause):

- Reserved latency of a header-stripped stream is 16 clk_div4 cycles against 12. A stripped cell
  ends on the first word of the next link cell, which a legal sender may delay, so the cell waits for
  it (specification 4). Unstripped streams meet 12.
- The synthesized design is far above the planned 50,000 cells and above the sign-off size limit.
  Most of it is the eight queue managers and the egress buffers (specification 5.8).
- The match is prepared in one clk_div2 cycle and completed in the next, rather than in a single
  cycle, and idle ports have no clock gate on their divided branches.
- Placed slack is still negative on clk_core and clk_div2 (run P8), within 5% of each period.
- Seven mutants survive in the passing draw. Each was run against all twelve runs with no change at
  the ports (stream table `done[2]`, ingress 7 flush count, ingress 0 tail bit, egress 7
  `low_valid`, ingress 5 `head_zero_q`, ingress 3 queue reset, arbiter abort kind), and no stimulus
  that shows them has been found yet.
- Four of the fourteen Murphi counterexamples stand against the design as built (specification
  9.1): a short up-level pulse, an abort that names only its queue, a head dropped in the grant
  cycle, and the model's own cell layout, which differs from the RTL's.
- Clock trees, routing, GDS, the full sign-off run, the scan shift simulation and the clock script
  are not yet written, so every check that needs the routed database stands open.
- The alignment stretch is tested with the links idle only; during traffic it can lose or repeat
  one link transfer whatever the block does (integration notes).

## Tools

The project needs, on the PATH: the `signoff` command (the project's sign-off: only its SIGNOFF PASS
counts as signed off), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform,
Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3, GNU make, and `rumur` for the models
(`make model`, outside CI).

## Use

| Command | What it does |
|---|---|
| `make test` | The test command, about 40 minutes (synthesis takes 13): lock, design, bench, coverage and mutants, the flow through placement without timing repair with its constraint, macro and supply checks, `signoff run --early` in both modes, and the floorplan and scan check. `.ci/run` calls it. |
| `make bench` | The twelve testbench runs through `signoff`. |
| `make depth` | The bench's figures at EGRESS_DEPTH 6, 8 and 12. |
| `make four-state` | The four-state Icarus run: no control output unknown after reset. |
| `make model` | The Murphi models (outside CI). |
| `make place` | Synthesis, floorplan, grid, taps, scan, clock gates and placement with timing repair, each stage saved as a database under build/flow. |
| `make signoff` | The full sign-off run on the layout. |

build/ is a working folder and is never committed.
