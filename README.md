# Fluorspar-NQE

The NVMe emulation queue engine (NQE) connects one host PCIe port of the DPU
to its back end. It takes doorbell writes, fetches submission queue entries
by priority over an AXI4 manager port, walks PRP lists and SGL segments into
data descriptors for the DMA engine, and posts completion queue entries and
MSI-X messages. It is one flat block in ASAP7 with a 900 MHz core clock, a
1.0 GHz doorbell clock, 256 submission and 256 completion queues, 128 command
slots, six walkers and twelve SRAM macros, on a 285 x 178 um die.

![Routed layout](runs/layout.png)

The picture shows the release layout (layout run 19) with its cells, SRAMs
and clock wiring (signal and supply wires left out), drawn by
`flow/picture.tcl` from the final DEF and scaled to 600 pixels.

## Sign-off status

**Release 1.0 is commit dfe70e1.** Its layout is layout run
19: the RTL of commit a90c6b7 and the flow of commit 45547e9. On clean
checkouts with an empty home folder:

- `make signoff` at 2ceba2d rebuilt every stage to the GDS and the hand-off
  views, ran the whole sign-off with `--record` and then the project's own
  scripts: **SIGNOFF PASS** (28 checks passed, 5 not applicable), and every
  script passed. The record it wrote to `runs/signoff.csv` is byte for byte
  the committed one.
- `make release` at dfe70e1, the commit that records that run, rebuilt the
  same layout and ran the sign-off with the release bars against the
  committed record: **SIGNOFF PASS** (29 checks passed, 5 not applicable).
- CI passed on dfe70e1.

The two runs are quoted in `runs/signoff_layout_7.rst`, and
`signoff/pending` is empty. The commits after dfe70e1 change only this
README and `runs/`. Release 1.0 carries one known fault against the
interface specification, the loss of doorbells in coalescing, listed first
under Open below.

The sign-off command is the installed `signoff` (version 1.6d), which the
project needs and does not contain. The synthesis, layout, simulation and
equivalence tools, their versions and the steps each one runs are in
`tools/README.rst`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Die area, aspect | 48,500 to 51,500 um2, 1.5 to 1.7 | 50,730 um2, 285 x 178 um (1.60) | floorplan, whole sign-off |
| Starting utilization | 52% | 52.1% (61.2% after placement and the tree) | floorplan, `scripts/check_floorplan.tcl` |
| Standard cells | about 50,000 (size check at most 100,000) | 95,974 synthesized with 6 walkers | whole sign-off, `runs/walker_count.rst` |
| Setup slack, func, SS 0.63 V 100 C | at least 0 | +34.3 ps | whole sign-off |
| Hold slack, func, SS / TT / FF | at least 0 | +31.9 / +22.2 / +13.3 ps | whole sign-off |
| Setup and hold slack, shift, SS / FF | at least 0 | +4,856 ps / +13.3 ps | whole sign-off |
| Port register skew, SS | 5% of the period (55.6 ps) | 16.8 ps | whole sign-off |
| Clock pin slew, TT | at most 60 ps | 37.5 ps | whole sign-off |
| Core clock insertion delay, SS | 350 ps | 321.5 ps at the latest sink | `scripts/check_clock.tcl` |
| Core clock skew, SS | 80 ps | 41.7 ps over registers and SRAM clock pins | `scripts/check_clock.tcl` |
| SLVT share | at most 25% of cells | 6.0% of the routed cells | `scripts/check_floorplan.tcl` on the routed design |
| Static IR drop at the virus power | at most 2.4% per rail | VSS 1.19% (8.3 mV), VDD 0.84% | whole sign-off |
| Static IR drop at 1.25 times the virus power | at most 3% per rail | VSS 1.56%, VDD 1.02% | flow's own analysis, `runs/ir_vss.png`, `runs/ir_vdd.png` |
| Routing overflow, router violations, DRC | none | 0, 0, 0 (105 of 522 windows) | layout, whole sign-off |
| Mutants caught, all / control (release bars: the main bench alone) | 26 of 30 / 14 of 20 | 27 / 20 by the main bench alone | release run |
| Coverage, lines / branches | at least 90% | 98.0% / 97.1% by the main bench alone | release run |

All rows come from layout run 19 (RTL a90c6b7, flow 45547e9). "Whole
sign-off" and the project's scripts mean the `make signoff` run at 2ceba2d,
and "release run" the `make release` run at dfe70e1; both gave the same
figures wherever both judge one (`runs/table.rst`,
`runs/signoff_layout_7.rst`).

Performance, from the bench on the RTL and from sign-off's runs of the same
bench on the final netlist of run 19 (its gatesim check, from three random
starts and from all ones, every start giving the same figure), both in the
whole sign-off of `make signoff` at 2ceba2d (`runs/signoff_layout_7.rst`):

| Figure | Target | RTL bench | Final netlist |
|---|---|---|---|
| List turn, last beat to next request (uncontended) | at most 8 cycles | 7 | 7 |
| Descriptors per cycle with list data on chip, seeds 1, 4 and 7 | at least 1.0 | 1.000 | 1.000 |
| Command interval without lists | at most 4.0 cycles | 3.34 | 3.34 |
| Urgent SQE read, doorbell to AR, under list traffic | at most 218 cycles (interface) | 36 | 36 |
| Longest gap without a list descriptor during an SQE stream | at most 526 cycles (bench) | 27 | 27 |
| Power-virus run | under 20,000 cycles | 11,443 | 11,443 |

## What is closed and what is open

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`) and the review table
  with a test or run for every finding of the plan's two reviews and of the
  review of the rate and class-order changes (`doc/design_review.rst`).
- Four Murphi models of the queue protocol, the context pipeline, the walks
  (now with an SQE read held against list reads) and the doorbell FIFO
  reset, each with fault variants that are seen to fail (`make model`,
  outside CI, about 11 minutes; it needs `rumur` from Debian's packages).
- The full-size RTL, one module per file, with six walkers set from the cell
  count. RTL freeze was declared at 7ee2178; every later change names the
  failing test, figure or review finding that asked for it (`doc/plan.rst`,
  RTL freeze).
- The bench (12 runs, 20 tests, with a reference model) asserts the list
  turn, the descriptor rate at three seeds and the command interval by
  itself, and times urgent SQE reads against the interface's bound; the
  directed extra bench (9 runs) also passes. The main bench alone passes the
  release bars for mutants and coverage. CI runs these checks.
- The outline sized for 52% at 1.6:1, the bumps centred at their 50 um pitch,
  no cells in the strip east of the staging column (AXI wires cross over
  it), an M8 and M9 mesh of 2.0 um straps every 6.25 um per rail with extra
  straps over the staging and walk-state SRAMs only, the designed clock tree,
  routing with no overflow and no router violations, and a repair on the
  extracted wires.
- The project's own scripts on the routed netlist: the clock check, the
  floorplan and SLVT check, a scan flush through all 16 chains, a four-state
  reset simulation and the flow's IR maps all pass, and each is seen to fail
  on a bad input.
- The hand-off views from `make handoff` (abstract LEF, Liberty at SS, TT and
  FF, SPEF, netlist, SDC of both modes, GDS, IR data per tile) with their own
  check, and the integration notes (`doc/integration.rst`).
- Release 1.0: SIGNOFF PASS from `make signoff` and from `make release`, each
  one command on a clean checkout, on the same layout, and CI on the release
  commit.

Open:

- Doorbell coalescing breaks the interface specification (Doorbell
  stream): while a word waits in the context pipeline's pending table, a
  later word to the same queue overwrites it, and only the later one is
  judged. An invalid tail followed by a valid one gets no invalid-doorbell
  event, and a valid tail followed by an invalid one is lost, so the queue's
  commands wait until the tail is rung again. `test=db_coalesce` fails on
  this RTL and on the final netlist of run 19 in all four of its cases, and
  stays out of the bench's runs as a listed miss
  (`scripts/db_coalesce_probe.sh`, `runs/doorbell_coalescing.rst`). A trial
  correction (one entry a word) passed the test and the bench but was not
  laid out.
- Descriptors per cycle reach 1.000 at the bench's three seeds and at 19 of
  the 20 seeds of `scripts/rate_probe.sh`; seed 11 gives 0.996. There a
  single walk, the last with list data on chip, crosses a chain pointer near
  the end of the measured window and takes about 7 cycles to change chunks,
  which no other walker covers. Three attempts were made (a sticky output
  grant with load-before-save, 18 of 20; a walker that continues in place,
  16 of 20, not kept; requests during the chunk and an earlier finish, 20 of
  20 before the read-queue hold for the class order, which cost seed 11).
  A probe of seeds 21 to 40 before the review fixes read 18 of 20.
- The class-order bound in the interface (218 cycles from doorbell to AR,
  plus 26 for each chunk ending on a first half and 108 for each yield of
  the hold) is loose against the 30 to 43 cycles measured; the tests for the
  review's two medium findings (`class_split`, `sqe_stream`) passed on the
  RTL before the fixes too, so they do not show those sequences. No test
  sets an MSI-X table read against an SQE read in the same cycle.
- Found by a probe outside the bench and not triaged: with four or more
  urgent SQs streaming, the bench reported a status word refused for 400
  cycles and a CQE whose SQ head lay outside the returned heads; and with
  about 100 open walks of split SGL segments, list reads fell to about 35 per
  1,000 cycles and the walks did not drain within 24,000 cycles. Both were
  seen on the RTL before the read-queue review fix. They may be faults of
  the RTL or limits of the bench.
- The end pick of walk control bounds a held save (13 cycles seen) but not
  every end (56 cycles seen in the virus run).
- The `park_stall` test holds completions to 120 cycles at the status port,
  a figure of the bench's own (twice the 59 measured), since the
  specification only says that completions are never refused for long.
- The flow's IR analysis warns that 6 SRAM VSS pins have metal that no wire
  or via joins to a source (at most 3.6% of a walk-state SRAM's pin); the
  drops count it as joined. Sign-off's grid check passes.
- A failed MSI-X table read is not repeated for the completions it covers,
  which get no message (the fatal write-error event reports it)
  (`doc/interface.rst`, Completions and interrupts).
- The block is about 96,000 cells against the plan's estimate of 50,000, so
  the planned size is corrected (`runs/walker_count.rst`); it stays under the
  size check's ceiling of 100,000 with 4% to spare.
- The GDS holds the kit's abstracts of the SRAM macros only, which have no
  drawn layout, and every figure that rests on their typical-only Liberty is
  an estimate, the SRAMs' share of the virus power among them.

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
sign-off with `--record`, so it rewrites `runs/signoff.csv`, and then the
project's own scripts; `make release` runs it with the release bars, which
compare the figures with the committed record. On this machine each took
about two hours and 27 GB at most, with five cores.

| Command | Result |
|---|---|
| `make place` | Synthesis and layout through placement repair, with scan |
| `make gds` | Clock tree, routing, fill and the GDS |
| `make handoff` | The views for the DPU top in `build/handoff`, checked (`doc/integration.rst`) |
| `make early`, `make eqcheck`, `make check-floorplan` | The checks that CI runs on the placed design |
| `make model` | The protocol models (outside CI, about 11 minutes) |
| `make signoff` | The whole sign-off run with `--record` and the project's own scripts |
| `make release` | The whole sign-off run with the release bars |
| `.ci/run` | What CI runs on every landing |
