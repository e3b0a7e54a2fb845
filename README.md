# Fluorspar-NQE

The NVMe emulation queue engine (NQE) connects one host PCIe port of the DPU
to its back end. It takes doorbell writes, fetches submission queue entries
by priority over an AXI4 manager port, walks PRP lists and SGL segments into
data descriptors for the DMA engine, and posts completion queue entries and
MSI-X messages. It is one flat block in ASAP7 with a 900 MHz core clock, a
1.0 GHz doorbell clock, 256 submission and 256 completion queues, 128 command
slots, six walkers and twelve SRAM macros, on a 285 x 178 um die.

![Routed layout](runs/layout.png)

The picture shows layout run 26, the layout of this commit, with its cells,
SRAMs and clock wiring (signal and supply wires left out), drawn by
`flow/picture.tcl` from the final DEF and scaled to 600 pixels.

## Sign-off status

**The commit that holds this README is not signed off.** It carries the
mend of a fault of release 1.3 (below) and its layout, layout run 26: the
RTL and flow of commit abd4308, which the later commits leave unchanged
(they mend a race in a new test, add the run records and change the
documents). `make signoff`, one command on a clean checkout of abd4308 with
an empty home folder, rebuilt every stage to the GDS and the hand-off views
and started the whole sign-off with `--record -j 8`
(`runs/signoff_layout_12.rst`). Every check of the layout passed in it,
slack, electrical, power, IR drop, DRC, LVS, equivalence, the RTL check and
the frozen interface among them. The bench failed, and so did gatesim,
coverage and mutants, which run it: under the sign-off's simulator `test=retry_turn`
lost head doorbells of its host model, a race in the test, so its run did
not drain. The run was stopped in its faults check, which could not
have passed, when the machine's memory ran full with a CI run beside it,
so it wrote no report and no record, and `runs/signoff.csv` still holds the record of layout run 23.
The project's scripts then ran in the same command and passed, but for
the utilization item of `make check-routed` (62.4% after routing, above
its 62%).
d94bd48 mends the test. On a clean checkout of d94bd48 the function checks
of CI (lock, design, bench, mutants and coverage) pass in a run of their
own, but gatesim and faults have not run with the mended test. CI passed
on a clean checkout of 42a32a2, which differs from this commit in the
documents only, in 75 minutes. No single
run has signed off layout run 26, so the last signed-off layout is still
layout run 23 of release 1.3 (RTL and flow of 82ccf48), whose RTL carries
the fault that this commit mends. To rebuild layout run 26, check out this
commit in a new clone, link `build/` to an empty scratch folder and run
`make signoff`. Layout run 26 was laid out from the new netlist, so no ECO
or metal-change script belongs to it, and none is in the tree.

This commit keeps the interface of releases 1.0 to 1.3 (outline, ports,
pins, pin order and the M8 and M9 supply wiring, held by the frozen check)
and mends one fault of release 1.3 against *NQE ports and registers*,
Completions and interrupts (`runs/retry_turns.rst`). A CQ whose host had
freed its entry got no completion for as long as a lower CQ of its group of
16 was retried at each of its own head doorbells, or as long as one retry
pass of another CQ went on taking that CQ's new completions. Retries of
different CQs now take turns, and the interface states the bound: a retry
waits for the pass under way and at most two passes of each other CQ, and a
pass stops taking in its CQ's new completions once another CQ's retry has
waited 20 cycles. `test=retry_turn` and `test=retry_pass` fail on the RTL
of release 1.3 (CQ 2 took 247 to 653 CQEs while the freed CQ waited) and
pass on this commit (at most 100). Synthesis now runs at high effort, which
keeps the cell count under the size limit, and the layout holds each port's
net to its buffer through the repairs. The list turn, the descriptor rate,
the command interval and the rate probe are as on release 1.3. The
integration notes list what changed for the DPU top (`doc/integration.rst`,
Changes from release 1.3).

**Release 1.3 is commit 4e4c5e3.** Its layout is layout run 23 (RTL and
flow of 82ccf48), signed off by `make signoff` on a clean checkout of
82ccf48 (`runs/signoff_layout_11.rst`). It carries the fault above. It
mended a fault of release 1.2 at the status stream (`runs/park_retry.rst`):
with completions parked on several CQs that the host did not serve,
`st_ready` could stay low for hundreds of cycles although no head doorbell
retried a parked completion.

**Release 1.2 is commit 10f56f9.** Its layout is layout run 22 (RTL and
flow of 1488bfd), signed off by `make signoff` on a clean checkout of
3168349 (`runs/signoff_layout_10.rst`). It carries the status-stream fault that release 1.3 mended. It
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

| Target | Specification | Measured (layout run 26) | Source |
|---|---|---|---|
| Die area, aspect | 48,500 to 51,500 um2, 1.5 to 1.7 | 50,730 um2, 285 x 178 um (1.60), held from release 1.0 | floorplan, frozen check |
| Starting utilization | 52% | 53.1% on the die of release 1.0 (62.4% after routing, above the 62% of `make check-routed`) | floorplan |
| Standard cells | about 50,000 (size check at most 100,000) | 100,078 synthesized with 6 walkers (100,090 with the 12 SRAMs); 99,799 by the size check | synthesis, size check |
| Setup slack, func, SS 0.63 V 100 C | at least 0 | +20.2 ps | sign-off |
| Hold slack, func, SS / TT / FF | at least 0 | +25.2 / +19.9 / +11.5 ps | sign-off |
| Setup and hold slack, shift, SS / FF | at least 0 | +645 ps / +11.5 ps | sign-off |
| Static IR drop at the virus power | at most 2.4% per rail | VSS 1.29% (9.00 mV), VDD 0.93% (6.51 mV) | sign-off |
| Static IR drop at 1.25 times the virus power | at most 3% per rail | VSS 1.64% (11.49 mV), VDD 1.12% (7.81 mV) | flow's own analysis (`make ir`) |
| Power at the virus activity, TT | none (estimate) | not read (the run ended before its report) | sign-off |
| Routing overflow, router violations | none | 0, 0 | layout |
| Interface held against release 1.0 | outline, ports, pins, pin order, M8/M9 and their vias | 8 of 8 items unchanged | frozen check |
| Mutants caught, all / control (release bar 85% / 70% by the main bench alone) | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20 (27 of 30 / 19 of 20 by the main bench alone) | function checks on d94bd48 |
| Descriptors per cycle, `scripts/rate_probe.sh` seeds 1 to 20 | 1.000 | 1.000 at 19 seeds, 0.998 at seed 13 | RTL of layout run 26 (07d7954) |

The sign-off rows come from the whole sign-off run of `make signoff` at
abd4308 (`runs/signoff_layout_12.rst`), in which the checks of the layout
passed and those that run the bench failed on a race in a new test. The
quick check of the same layout (`--only slack,electrical`) gave the same
slack figures.

Performance, from the bench on the RTL (the bench check of the function
run on d94bd48) and from the runs of the bench on the synthesized and final
netlists of layout run 26 (the gatesim check of the whole run at abd4308,
three random starts and all ones, every start giving the same figure; the
runs that print these figures passed there):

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
- The bench (12 runs, 36 tests, with a reference model) asserts the list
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
  bench had left alive. The tests of the retry fault of release 1.3
  (`test=retry_turn`, `test=retry_pass`, `runs/retry_turns.rst`) fail on
  the RTL of release 1.3 and have no patch either, because that fault lies
  in how the retry scan and the pass were built, not in one line. These ten patches are the `[[fault]]` entries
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
- `scripts/rate_probe.sh` over its 20 seeds on the RTL of layout run 26
  (07d7954): 1.000 descriptors per cycle at 19 seeds and 0.998 at seed 13,
  with a list turn of 7 cycles at every seed, as on releases 1.1 to 1.3. Release 1.0 also reached 19
  of 20 (0.996 at seed 11, which now reads 1.000).
- The retry fault of release 1.3 (`runs/retry_turns.rst`): the interface
  states how long a retry waits behind other CQs, and `test=retry_turn` and
  `test=retry_pass` fail on the RTL of release 1.3 and pass on this commit.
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

- Layout run 26 is not signed off whole (see Sign-off status). Its whole
  run failed the bench, gatesim, coverage and mutants on the race in
  `test=retry_turn` and was stopped in its faults check. With the mended test, the function
  checks pass, and gatesim and faults have not been run.
- Mutant 90 of the control draw survives on the RTL of layout run 26: the
  load of the park engine's CQ register (`park_retry_queue`) stuck on in
  every state. `test=park_pass` killed it on the RTL of release 1.3 but no
  longer reaches the case, and no better test has been written yet. The
  mutant check still passes (19 of 20, 95% by the main bench alone).
- `make release` has not been run on layout run 26, nor on releases 1.1 to
  1.3. At the run times of this machine (about four hours for `make
  signoff`) it did not fit in the working session after the record was
  made, so no second run has compared its figures with the committed
  record.
- The routed layout of layout run 26 fills 62.4% of the core, above the
  62% of `make check-routed`, whose item fails (62.9% in release 1.3). The
  die is held from release 1.0 and the start is 53.1%. Routing is clean. No
  attempt to lower it was made; the check was not relaxed.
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
  parked completion that is retried meanwhile, is asserted by the
  bench only where no head doorbell retries (`test=park_stall`,
  `test=park_retry`, `test=park_retry_other`). With retries it rests on
  the count of the park engine's states (15 cycles a retry uncontended)
  and on simulation probes that are not in the repository: on release 1.2,
  at most 731 cycles over 48 retries and single retries of up to 19 cycles
  while the slot RAM and the context pipeline served other accesses; on
  release 1.3, no refusal at `st_ready` while the heads of 16 CQs with
  parked completions were released one by one with completions of full CQs
  waiting (`runs/park_retry.rst`). `test=park_pass` runs such passes but
  checks only that every completion is posted. The passes of layout run 26's RTL
  that a pass asks for as it ends come under the same bound and were not
  probed. The contention term is not bounded by analysis. The main bench does not reach the cycle that the
  mended poster waits out for a CQ delete, nor a joined completion whose CQ
  is cleared before its park.
- The bound on a retry's wait behind other CQs is tested with one other CQ
  retrying (`test=retry_turn`, `test=retry_pass`). No test has several CQs
  retrying at once, nor reaches the two passes of a CQ of the same group
  that the bound allows, and the 20 cycles after which a pass stops taking
  in its CQ's completions rest on the scan's structure (16 groups and two
  register stages), with no assertion (`runs/retry_turns.rst`).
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
- The block is about 100,000 cells against the plan's estimate of 50,000,
  so the planned size is corrected (`runs/walker_count.rst`). Layout run 26
  synthesizes to 99,799 cells by the size check, buffers and ties aside,
  201 below its ceiling of 100,000. A build at the default effort
  moves by some 2% with any edit of the RTL and came to 100,226 for the
  same RTL, so synthesis runs at high effort (`tools/README.rst`).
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
alone took 60 minutes. For layout run 26 the same command spent about 10
minutes on synthesis, layout, GDS, the views and the IR maps, and its
sign-off run had reached every check but faults after about 167 minutes.
It was stopped 53 minutes into its faults check, when CI and the faults
check together filled the 47 GB of memory (`runs/signoff_layout_12.rst`). Building the bench in
the sign-off's simulator took 38 to 110 minutes of that, depending on the
load.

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
