# Fluorspar-NQE

The NVMe emulation queue engine (NQE) connects one host PCIe port of the DPU
to its back end. It takes doorbell writes, fetches submission queue entries
by priority over an AXI4 manager port, walks PRP lists and SGL segments into
data descriptors for the DMA engine, and posts completion queue entries and
MSI-X messages. It is one flat block in ASAP7 with a 900 MHz core clock, a
1.0 GHz doorbell clock, 256 submission and 256 completion queues, 128 command
slots, six walkers and twelve SRAM macros, on a 285 x 178 um die.

![Routed layout](runs/layout.png)

The picture shows layout run 23, the layout of release 1.3, with its cells,
SRAMs and clock wiring (signal and supply wires left out), drawn by
`flow/picture.tcl` from the final DEF and scaled to 600 pixels.

## Sign-off status

**Release 1.3 is the commit that holds this README.** Its layout is layout run 23: the RTL
and flow of commit 82ccf48, which the later commits leave unchanged (they
add `test=park_pass` to the bench and change the documents and run records). `make signoff`, one command on
a clean checkout of 82ccf48 with an empty home folder, rebuilt every stage
to the GDS and the hand-off views and ran the whole sign-off with
`--record` and the project's scripts: SIGNOFF PASS, with 30 checks passed and 4 with nothing to judge
(`runs/signoff_layout_11.rst`). Every project script passed but one item
of `make check-routed`: the cells take 62.9% of the core after routing,
above its 62%, so the command ended with a failure. CI passed on a clean
checkout of df947f0, and the function checks of CI (bench, mutants,
coverage) on 647c964, which adds `test=park_pass`. The run's figures are the record `runs/signoff.csv`.
`make release` has not been run on release 1.3. To rebuild it, check out
its commit in a new clone, link `build/` to an empty scratch folder and run
`make signoff`. Layout run 23 was laid out from the new netlist, so no ECO
or metal-change script belongs to it, and none is in the tree.

Release 1.3 keeps the interface of releases 1.0 to 1.2 (outline, ports,
pins, pin order and the M8 and M9 supply wiring, held by the frozen check)
and mends one fault of release 1.2 against *NQE ports and registers*,
Status stream (`runs/park_retry.rst`). With completions parked on several
CQs that the host did not serve, `st_ready` could stay low for hundreds of
cycles although no head doorbell retried a parked completion. The
completion poster now keeps one bit per CQ for the CQs with parked
completions and one for the retries that head doorbells asked for, so only
such a head doorbell starts a retry, and it parks new completions between
the slots of a retry pass. `test=park_retry` and `test=park_retry_other`
fail on the RTL of release 1.2 (waits of 296 to 1,535 cycles at seeds 1 to
6) and pass on release 1.3 (at most 1 cycle). The list turn, the descriptor
rate, the command interval and the rate probe are as on release 1.2. The
integration notes list what changed for the DPU top (`doc/integration.rst`,
Changes from release 1.2).

**Release 1.2 is commit 10f56f9.** Its layout is layout run 22 (RTL and
flow of 1488bfd), signed off by `make signoff` on a clean checkout of
3168349 (`runs/signoff_layout_10.rst`). It carries the fault above. It
mended four faults of release 1.1 (`runs/interface_faults.rst`,
`runs/wrr_turn_end.rst`): list reads judged by every beat's response, a
stale walk request dropped with its command, weighted turns passed by
entries, and the doorbell FIFO's hold synchronized on each side.
**Release 1.1 is commit d226ee7**. Its layout is layout run 20 (RTL and
flow of 87063a3), signed off by `make signoff` on a clean checkout
(`runs/signoff_layout_8.rst`). **Release 1.0 is commit dfe70e1**, layout
run 19, signed off by `make signoff` and `make release` on clean checkouts
(`runs/signoff_layout_7.rst`). To rebuild any of them, check out its commit
in a new clone, link `build/` to an empty scratch folder and run `make
signoff`.

The sign-off command is the installed `signoff` (version 1.6d), which the
project needs and does not contain. The synthesis, layout, simulation and
equivalence tools, their versions and the steps each one runs are in
`tools/README.rst`.

| Target | Specification | Measured (layout run 23) | Source |
|---|---|---|---|
| Die area, aspect | 48,500 to 51,500 um2, 1.5 to 1.7 | 50,730 um2, 285 x 178 um (1.60), held from release 1.0 | floorplan, frozen check |
| Starting utilization | 52% | 53.1% on the die of release 1.0 (62.9% after routing, above the 62% of `make check-routed`) | floorplan |
| Standard cells | about 50,000 (size check at most 100,000) | 99,454 synthesized with 6 walkers (99,466 with the 12 SRAMs); 99,160 by the size check | synthesis, size check |
| Setup slack, func, SS 0.63 V 100 C | at least 0 | +46.1 ps | whole sign-off |
| Hold slack, func, SS / TT / FF | at least 0 | +28.8 / +23.2 / +14.1 ps | whole sign-off |
| Setup and hold slack, shift, SS / FF | at least 0 | +842 ps / +14.1 ps | whole sign-off |
| Static IR drop at the virus power | at most 2.4% per rail | VSS 1.42% (9.93 mV), VDD 0.95% (6.63 mV) | whole sign-off |
| Static IR drop at 1.25 times the virus power | at most 3% per rail | VSS 1.89% (13.23 mV), VDD 1.14% (7.98 mV) | flow's own analysis (`make ir`) |
| Power at the virus activity, TT | none (estimate) | 83.1 mW | whole sign-off |
| Routing overflow, router violations | none | 0, 0 | layout |
| Interface held against release 1.0 | outline, ports, pins, pin order, M8/M9 and their vias | 8 of 8 items unchanged | frozen check |
| Mutants caught, all / control, main bench alone (release bar 85% / 70%) | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20 (27 of 30 / 19 of 20 by the main bench alone); 30 / 20 and 27 / 20 with `test=park_pass` (647c964) | whole sign-off |
| Descriptors per cycle, `scripts/rate_probe.sh` seeds 1 to 20 | 1.000 | 1.000 at 19 seeds, 0.998 at seed 13 | RTL of release 1.3 (82ccf48) |

The sign-off rows come from the whole sign-off run of `make signoff` at
82ccf48 (`runs/signoff_layout_11.rst`), which also quotes the clock checks,
port skew, clock slew, coverage and the bench's performance figures.

Performance, from the bench on the RTL (sign-off's bench check) and from
sign-off's runs of the same bench on the final netlist of layout run 23
(its gatesim check, three random starts and all ones, every start giving
the same figure), both in the whole sign-off run of `make signoff` at
82ccf48:

| Figure | Target | RTL bench | Final netlist |
|---|---|---|---|
| List turn, last beat to next request (uncontended) | at most 8 cycles | 7 | 7 |
| Descriptors per cycle with list data on chip, seeds 1, 4 and 7 | at least 1.0 | 1.000 | 1.000 |
| Command interval without lists | at most 4.0 cycles | 3.31 | 3.31 |
| Urgent SQE read, doorbell to AR, under list traffic | at most 218 cycles (interface) | 39 | 39 |
| Longest gap without a list descriptor while SQE reads stream | at most 634 cycles (bench) | 334 | 334 |
| Power-virus run | under 20,000 cycles | 9,934 | 9,934 |

## What is closed and what is open

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`) and the review table
  with a test or run for every finding of the plan's two reviews, of the
  review of the rate and class-order changes and of the review of the
  doorbell table change (`doc/design_review.rst`).
- Four Murphi models of the queue protocol, the context pipeline (with
  entries per doorbell word), the walks and the doorbell FIFO reset, each
  with fault variants that are seen to fail (`make model`, outside CI,
  about 11 minutes with two threads; it needs `rumur` from Debian's
  packages).
- The full-size RTL, one module per file, with six walkers set from the cell
  count. RTL freeze was declared at 7ee2178; every later change names the
  failing test, figure or review finding that asked for it (`doc/plan.rst`,
  RTL freeze).
- The bench (12 runs, 34 tests, with a reference model) asserts the list
  turn, the descriptor rate at three seeds and the command interval by
  itself, times urgent SQE reads against the interface's bound, and bounds
  the drain of open walks and every refusal at the status port. The tests
  of the review findings Q6, Q9 and Q14, of the three faults of release
  1.0, of the three RTL faults of release 1.1 that the bench can show
  (`runs/interface_faults.rst`) and of the turn pass of release 1.2
  (`test=arb_turn`, `runs/wrr_turn_end.rst`) each fail with their fault
  planted by a patch in `tests/faults/`. The tests of the status-stream
  fault of release 1.2 (`test=park_retry`, `test=park_retry_other`,
  `runs/park_retry.rst`) fail on the RTL of release 1.2; that fault has no
  patch, because its mend replaces the poster's retry bookkeeping whole.
  `test=park_pass` kills the one mutant of the mended poster that the main
  bench had left alive. These ten patches are the `[[fault]]` entries
  of sign-off, whose faults check must see each fail the bench and the
  clean bench pass. The directed extra bench (9 runs) also passes. CI runs
  these checks, the faults check aside.
- The doorbell reset phase sweep (`make reset-phase`): one *doorbell words
  lost* event with the right count at each of 111 phases of `db_rst_n`
  against `clk`, with and without 40 ps of skew between the branches of the
  FIFO's hold, and a failing run on a copy with the hold unsynchronized
  (`make test-reset-phase`), both in CI.
- The outline and pins of release 1.0, the bumps centred at their 50 um
  pitch, no cells in the strip east of the staging column, an M8 and M9
  mesh of 2.0 um straps every 6.25 um per rail with extra straps over the
  staging and walk-state SRAMs only, the designed clock tree, routing with
  no overflow and no router violations, and a repair on the extracted wires.
- The project's own scripts on the routed netlist: the clock check, the
  floorplan and SLVT check, a scan flush through all 16 chains, a four-state
  reset simulation and the flow's IR maps, each seen to fail on a bad input.
- The hand-off views from `make handoff` with their own check, and the
  integration notes with what changed from release 1.0
  (`doc/integration.rst`).
- `scripts/rate_probe.sh` over its 20 seeds on the RTL of release 1.3
  (82ccf48): 1.000 descriptors per cycle at 19 seeds and 0.998 at seed 13,
  with a list turn of 7 cycles at every seed, as on releases 1.1 and 1.2. Release 1.0 also reached 19
  of 20 (0.996 at seed 11, which now reads 1.000).
- Release 1.3: SIGNOFF PASS from `make signoff` with `--record` on a clean
  checkout of 82ccf48, with every project script passing but the
  utilization item of `make check-routed` (`runs/signoff_layout_11.rst`).
- Release 1.2: SIGNOFF PASS from `make signoff` with `--record` on a clean
  checkout of 3168349, with the project's scripts passing on the same
  layout and CI passing on that commit (`runs/signoff_layout_10.rst`).
- Release 1.1: SIGNOFF PASS from `make signoff` with `--record` on a clean
  checkout of cca1eb5, with the project's scripts passing on the same
  layout and CI passing on that commit.
- Release 1.0: SIGNOFF PASS from `make signoff` and from `make release`, each
  one command on a clean checkout, on the same layout, and CI on the release
  commit.

Open:

- `make release` has not been run on release 1.3 (nor on releases 1.1 and
  1.2). At the run times of this machine (about four hours for `make
  signoff`) it did not fit in the working session after the record was
  made, so no second run has compared its figures with the committed
  record. The `--record` run's own figures meet the release bars (mutants 90% and 95%, coverage 98.3% and 97.1%,
  by the main bench alone).
- The routed layout of release 1.3 fills 62.9% of the core, above the 62%
  of `make check-routed`, whose item fails. The die is held from release
  1.0, the start is 53.1%, placement ends at 59.2%, and the tree and hold
  repair add 3.7 points (1,255 more hold buffers than in run 22, most of
  them in the unchanged return path). Routing is clean. No attempt to
  lower it was made; the check was not relaxed.
- Limits of the release 1.2 mends (`runs/interface_faults.rst`,
  Unchecked): the reset phase sweep splits the hold's branches by name, so
  after the mend, where the core's hold has one load, its skew runs only
  shift the phase; a synchronizer that resolves late is modelled only as a
  phase shift, and no skew is put on the doorbell side's hold. The figures
  for the resume after a reset and the eight-cycle spacing of two
  `db_rst_n` resets (seven measured) come from zero-delay simulation. The
  stale-request mend does not cover a back end that sends a walk request
  after its command's completion, which the interface does not allow.
  Lending grants after 16 cycles lets medium and low take grants in
  `test=arb_burst` with 12 SQs a class once most high SQs have run dry (26
  and 25 over the whole run, counted before the turn-pass mend), which the
  test's window leaves out. `test=arb_turn` times loans at the SQE read,
  so it allows a loan 12 cycles into a turn rather than 16, and it does
  not check that loans alternate between the other two classes
  (`runs/wrr_turn_end.rst`).
- The status stream's bound in the interface, 120 cycles plus 20 for each
  parked completion that head doorbells retry meanwhile, is asserted by the
  bench only where no head doorbell retries (`test=park_stall`,
  `test=park_retry`, `test=park_retry_other`). With retries it rests on
  the count of the park engine's states (15 cycles a retry uncontended)
  and on simulation probes that are not in the repository: on release 1.2,
  at most 731 cycles over 48 retries and single retries of up to 19 cycles
  while the slot RAM and the context pipeline served other accesses; on
  release 1.3, no refusal at `st_ready` while the heads of 16 CQs with
  parked completions were released one by one with completions of full CQs
  waiting (`runs/park_retry.rst`). `test=park_pass` runs such passes but
  checks only that every completion is posted. The contention term is not
  bounded by analysis. The main bench does not reach the cycle that the
  mended poster waits out for a CQ delete, nor a joined completion whose CQ
  is cleared before its park.
- The poster looks for CQs to retry a group of 16 CQs at a time in turn,
  and takes the lowest CQ of a group first, so a CQ can wait behind others
  of its group that head doorbells ask for on every turn. No test measures
  how long.
- The PBA bound of 64 cycles in the interface rests on a simulation probe
  that is not in the repository (at most 55 cycles measured, on the RTL of
  release 1.1), and no bench test asserts it.
- Descriptors per cycle reach 1.000 at the bench's three seeds and at 19 of
  the 20 seeds of `scripts/rate_probe.sh`; seed 13 gives 0.998. Three
  attempts on release 1.0 were made (a sticky output grant with
  load-before-save, 18 of 20; a walker that continues in place, 16 of 20,
  not kept; requests during the chunk and an earlier finish, 20 of 20
  before the read-queue hold for the class order).
- The class-order bound in the interface (218 cycles from doorbell to AR,
  plus 26 for each chunk ending on a first half and 108 for each yield of
  the hold) is loose against the 36 to 57 cycles measured.
- The review of the doorbell table change left four findings open (D5 in
  part, D7 to D9 in `doc/design_review.rst`): a completion that takes a
  waiting word needs event credit, so completions can stall while
  `ch_ready` is low; the CQ port load without coalescing is not stated;
  nothing in the RTL runs checks the table's age matrices; and the
  specification's rule that clock-gate enables include the reset does not
  hold in the context pipeline. A checker of the age matrices, bound into
  the context pipelines from the bench, failed on two broken copies of the
  RTL, but sign-off's design check refuses a bench that reaches inside the
  design, so it was taken out; assertions in the RTL would serve.
- While `test=db_coalesce` held `ch_ready` low, a create of several
  configuration writes was not taken, because the engine takes the next
  configuration access only after the previous reply has left. A
  configuration word held this way also holds `st_ready` low for the
  completions behind it, as the interface states (Status stream), but no
  test covers that effect on completions (`runs/db_table_cases.rst`).
- Under the overload of `test=urgent_stream` an urgent command waits up to
  3,922 cycles from its SQE read to its command header, because list
  commands' walk requests now take walkers. The interface gives no bound
  for this. Cancelling a completion's walk still waits for a cycle without
  a held walk start (up to 75 cycles seen, within the bench's 120).
- A probe with 100 walks of 20 segments and reads of 100 to 200 cycles
  failed the bench's list-turn assertion once (11 cycles), on release 1.0
  and 1.1 alike. The trace showed a limit of the bench: the turn's read was
  refused because first halves of split descriptors held 16 IDs, which the
  bench could not see, so it judged the turn uncontended. The bench now
  counts first halves from AR and counts such turns as contended. The
  drain bound of the interface holds only for reads of up to 64 cycles.
- The timing checks of `class_split` rest on an SQE read reaching the read
  queue within 20 cycles of its doorbell, and `sqe_stream` on exactly 29
  held read IDs, both reasoned from the ports. `msix_meet` contests a place
  in the address queue rather than the third free read ID of finding Q9.
- A failed MSI-X table read is not repeated for the completions it covers,
  which get no message (the fatal write-error event reports it)
  (`doc/interface.rst`, Completions and interrupts).
- `test=db_forward` bounds a 32-word doorbell burst at 42 cycles against
  41 measured, so one added cycle on the doorbell path passes unseen
  (`runs/db_forward_burst.rst`).
- The block is about 99,000 cells against the plan's estimate of 50,000, so
  the planned size is corrected (`runs/walker_count.rst`). The two per-CQ
  bitmaps of release 1.3 took it to 99,172 synthesized cells, buffers and
  ties aside, 828 below the size check's ceiling of 100,000.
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
compare the figures with the committed record. Both run the sign-off on
five cores (`-j 5`) and need up to 27 GB; `SIGNOFF_FLAGS="--record -j 8"`
runs eight checks side by side. For release 1.0 on this machine
`make signoff` took 130 minutes and `make release` 140. Each constraints
audit runs on one thread for 27 to 45 minutes, and sign-off's time-outs
are tripled for slower machines (`patience = 3`). For release 1.1 (layout
run 20) `make signoff` took about 235 minutes: 10 for synthesis, layout
and the hand-off views, in a first start that then stopped for want of
matplotlib, and 224 in a second start for the IR maps, the sign-off run
(219) and the project's scripts, with CI and a layout build beside it for
part of the time. Its faults check, which runs last on few cores, took 67
minutes (`runs/signoff_layout_8.rst`). `make release` was not timed on
release 1.1. For release 1.2 (layout run 22) on this machine `make signoff
SIGNOFF_FLAGS="--record -j 8"` took 252 minutes: about 6 for synthesis, layout, GDS, the hand-off views
and the IR maps, 242 for the sign-off run, of which the faults check took
the last 109, and 4 for the project's scripts, with CI beside it for 52
minutes and at most 32 GB in use (`runs/signoff_layout_10.rst`).
CI alone took 50 minutes. For release 1.3 (layout run 23) the same command took 263 minutes, of
which the faults check took the last 101, with CI and a function run
beside it and at most 46 GB in use (`runs/signoff_layout_11.rst`). CI
alone took 60 minutes.

| Command | Result |
|---|---|
| `make place` | Synthesis and layout through placement repair, with scan |
| `make gds` | Clock tree, routing, fill and the GDS |
| `make handoff` | The views for the DPU top in `build/handoff`, checked (`doc/integration.rst`) |
| `make early`, `make eqcheck`, `make check-floorplan` | The checks that CI runs on the placed design |
| `make model` | The protocol models (outside CI, about 11 minutes with two threads) |
| `make frozen-start` | The start of the frozen check, from a build of release 1.0 (`FROZEN_FROM=` its final DEF) |
| `make signoff` | The whole sign-off run with `--record` and the project's own scripts |
| `make release` | The whole sign-off run with the release bars |
| `.ci/run` | What CI runs on every landing |
