# Fluorspar-NQE

The NVMe emulation queue engine (NQE) connects one host PCIe port of the DPU
to its back end. It takes doorbell writes, fetches submission queue entries
by priority over an AXI4 manager port, walks PRP lists and SGL segments into
data descriptors for the DMA engine, and posts completion queue entries and
MSI-X messages. It is one flat block in ASAP7 with a 900 MHz core clock, a
1.0 GHz doorbell clock, 256 submission and 256 completion queues, 128 command
slots, six walkers and twelve SRAM macros.

![Routed layout](runs/layout.png)

The picture shows the routed layout of run 16 with its cells, SRAMs and
clock wiring (signal and supply wires left out), drawn by
`flow/picture.tcl` from the final DEF and scaled to 600 pixels.

The whole sign-off run on the layout of run 16 (`runs/table.rst`) gave
**SIGNOFF PASS** (28 checks passed), and the project's own scripts passed
on the same layout. The run is recorded in `runs/signoff.csv` and
`runs/signoff_layout_4.rst`; the RTL is that of commit 61e75de and the flow
that of commit 764d98a.
`signoff/pending` is empty. Every figure below comes from that layout
unless the table says otherwise. The weaknesses that no check fails are
listed under Open.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Standard cells | about 50,000 (size check at most 100,000) | 94,371 synthesized with 6 walkers | whole sign-off, `runs/walker_count.rst` |
| Setup slack, func, SS 0.63 V 100 C | at least 0 | +16.0 ps | whole sign-off |
| Hold slack, SS / TT / FF, both modes | at least 0 | +31.5 / +22.9 / +14.1 ps | whole sign-off |
| Setup slack, shift, SS | at least 0 | +646.6 ps | whole sign-off |
| Port register skew | 5% of the period (55.6 ps) | 24.9 ps | whole sign-off |
| Clock pin slew, TT | at most 60 ps | 36.1 ps | whole sign-off |
| Core clock insertion delay, SS | 350 ps | 326.2 ps at the latest sink | `scripts/check_clock.tcl` |
| Core clock skew, SS | 80 ps | 39.3 ps over registers and SRAM clock pins | `scripts/check_clock.tcl` |
| SLVT share | at most 25% of cells | 7.4% of the routed cells | `scripts/check_floorplan.tcl` on the routed design |
| Static IR drop at the virus power | at most 2.4% per rail | 2.11% (14.8 mV), worst rail | whole sign-off |
| Static IR drop at 1.25 times the virus power | at most 3% per rail | VSS 2.65%, VDD 1.76% | flow's own analysis, `runs/ir_vss.png`, `runs/ir_vdd.png` |
| Router violations, DRC | none | 0, 0 | whole sign-off |
| Starting utilization | 52% | 43.8% on the 300 x 200 um die (open, see `doc/plan.rst`, Floorplan) | floorplan |
| Command interval, no lists | at most 4.0 cycles | 3.36 | bench `test=rate` |
| Descriptors per cycle, list data on chip | at least 1.0 | 1.000 at the bench's seed (see below) | bench `test=list_rate` |
| List turn, last beat to next request | at most 8 cycles | 7 | bench `test=list_rate` |
| Power-virus run | under 20,000 cycles | 12,451 cycles | bench `test=virus` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 / 18 | whole sign-off |
| Coverage, lines / branches | at least 90% | 97.9% / 96.9% | whole sign-off |

## What is closed and what is open

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`) and the review table
  with a test or run for every finding of both reviews
  (`doc/design_review.rst`).
- Four Murphi models of the queue protocol, the context pipeline, the walks
  and the doorbell FIFO reset, each with fault variants that are seen to fail
  (`make model`, outside CI). Their counterexamples changed the design, most
  of all the doorbell FIFO reset.
- The full-size RTL, one module per file, with six walkers set from the cell
  count. RTL freeze was declared at 7ee2178 (`doc/plan.rst`, RTL freeze);
  three later changes each name the failing test or figure that asked for
  them (commits 95dbeff and 61e75de).
- The bench (12 runs with a reference model) and a directed extra bench (9
  runs), all passing; mutants 29 of 30 and 18 of 20; coverage 97.9% of lines
  and 96.9% of branches. CI runs these checks.
- Constraints by mode, the flow from synthesis to GDS with scan (16 chains
  balanced to within one flop), the designed clock tree with the SRAM clock
  pins balanced in the register tree, an M8 and M9 mesh fed from the bumps
  with extra straps over every SRAM, routing with no overflow and no router
  violations, a repair on the extracted wires, and the early sign-off,
  equivalence and floorplan checks that CI runs.
- The project's own scripts on the routed netlist: the clock check, the
  floorplan and SLVT check, a scan flush through all 16 chains and a
  four-state simulation in which no control output is unknown after reset
  all pass, and each is seen to fail on a bad input.
- A whole sign-off run in both modes at the slow, typical and fast corners,
  recorded in `runs/signoff.csv`, with SIGNOFF PASS.

Open (each stands in `signoff/pending` or below):

- The strip between the staging column and the east edge holds
  return-path cells whose nets can run around the column. On run 13 two such
  nets missed the clock and data slew limits by 1.2 and 1.4 ps
  (`runs/signoff_layout_4.rst`); run 16 passes, but the cause stays.
- Descriptors per cycle reach 1.000 at the bench's seed, but not at every
  seed: of ten seeds of `test=list_rate`, six reach 1.000. When several walks
  reach the ends of their chunks together, the walk-state SRAM's single port
  delays their next launches, and in those cycles no walker holds a
  descriptor. Overlapping that turnaround would change the walker protocol
  that the walk model checked.
- Three mutants survive and have no test that kills them yet: one bit of
  the in-flight row check of the SQ context pipeline (`rtl/nqe_ctx_pipe.sv`)
  stuck at 0, and the two parked-queue matches of the completion poster
  (`rtl/nqe_cpl.sv`), which decide when a completion is parked and when
  parked completions are retried.
- The block is about 94,400 cells against the plan's estimate of 50,000, so
  the planned size is corrected (`runs/walker_count.rst`); it stays under the
  size check's ceiling of 100,000 with little margin.
- On the 50 um bump grid no die meets both the 1.6:1 shape and 52% starting
  utilization; the die is 300 x 200 um and starts at 43.8%.
- Under heavy list traffic, an SQE read can wait behind list reads in the read
  queue, so a higher-ranked SQ's commands reach the AXI port later than a
  lower-ranked SQ's granted just before; the arbiter's own order holds.
- A failed MSI-X table read is not repeated for the completions it covers,
  which get no message (the fatal write-error event reports it). Whether a
  second completion a few cycles behind gets its own read depends on when
  its write response arrives (`doc/interface.rst`, Completions and
  interrupts).
- The GDS holds the kit's abstracts of the SRAM macros only, which have no
  drawn layout, and every figure that rests on their typical-only Liberty is
  an estimate, the SRAMs' 58.3 mW of the 80.5 mW virus power among them.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | The specification: units, memories, context pipeline, walks, clocks, floorplan, budgets, power and the model findings |
| `doc/interface.rst` | Ports, packets, registers, host memory rules and the outcome where requests meet |
| `doc/design_review.rst` | The review findings with their fixes and the test or run that covers each |
| `doc/integration.rst` | How to place, supply, clock and time the block in the DPU top, and the hand-off views |
| `model/README.rst` | The Murphi models of the protocols |
| `runs/` | The table of layout runs and a record of each run that decided something |
| `tools/README.rst` | The tools, their versions and which one runs each step |

## Building

You need the sign-off command `signoff`, the synthesis, layout, simulation
and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout,
Verilator and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. The IR maps of `make ir` and `make signoff` also need
Python's NumPy and matplotlib (`python3 -m pip install matplotlib`). Make
`build/` a link to a scratch folder first. `make signoff` runs the whole
sign-off with the release bars and `--record`, so it rewrites
`runs/signoff.csv`; set `SIGNOFF_FLAGS=-j5` to compare with the record
instead.

| Command | Result |
|---|---|
| `make place` | Synthesis and layout through placement repair, with scan |
| `make gds` | Clock tree, routing, fill and the GDS |
| `make handoff` | The views for the DPU top in `build/handoff`, checked (`doc/integration.rst`) |
| `make early`, `make eqcheck`, `make check-floorplan` | The checks that CI runs on the placed design |
| `make model` | The protocol models (outside CI, about 11 minutes) |
| `make signoff` | The whole sign-off run and the project's own scripts |
| `.ci/run` | What CI runs on every landing |
