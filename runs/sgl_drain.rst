Split SGL walk drain
====================

A probe before release 1.0 opened about 100 walks of SGL segments that
cross a 4 KiB boundary. List reads fell to about 35 per 1,000 cycles and the
walks did not drain within 24,000 cycles. The cause is in walk control, and
the RTL now takes returned chunks ahead of owed walks and takes job ends in
turn over the walkers.

Test
----

``test=sgl_drain`` rings 120 commands on four SQs while fetching is off, so
that 120 walks (every I/O slot) open together once it is on. Each walk is an
SGL of eight segments of one data block and a segment descriptor, each
segment placed across a page end, so every segment is read in two chunks and
the first keeps the first half of a split descriptor. Reads take the bench's
usual 4 to 40 cycles. The test counts list reads in each 1,000 cycles and
fails if any walk is open 11,264 cycles after the last doorbell, the drain
bound of *NQE ports and registers* (AXI4 manager) for 120 walks of 16 chunk
reads at 40 cycles. It runs at seeds 1 and 2 in the bench's run
``test=sgl,early_end,sgl_drain,sgl_drain:2``.

On the RTL of release 1.0 it fails at both seeds (the bench built as
sign-off builds it, seed 1)::

    [33620] sgl_drain: 1920 list reads, every walk must end within 11264 cycles of the last doorbell
    [35620] sgl_drain: 35 list reads in 1,000 cycles, 120 of 120 walks open
    [37620] sgl_drain: 34 list reads in 1,000 cycles, 120 of 120 walks open
    [44879] ERROR sgl drain: 69 of 120 walks still open 11264 cycles after the last doorbell

Cause
-----

A walk whose needed read is refused ends its job owed, and walk control
launches it again as a request job once ``free_two`` is high. ``free_two``
covers the count of free IDs and the SQE hold, but not the limit of 16 first
halves of split descriptors. With 120 split walks the first halves sit at
the limit, so nearly every owed walk asks for a read that starts a first
half and is refused again. Owed walks came ahead of returned chunks at a
free walker, so these retries took the walkers and the walk-state port (a
load and a save each), and the returned chunks that complete split
descriptors, whose jobs would free the first halves, waited for walkers.

A scratch copy of the release RTL with a monitor module gave these lines for
seed 1, some fields left out (``split_held``, ``free_count`` and the pick
from ``nqe_rdq``, where pick 6 is the turn, the rest from ``nqe_walk_ctl``;
kind 2 is an owed end and ``end_valid`` shows walker 5 first)::

    3001 launch_owed=1 slot=28 launch_chunk=0 ready=11 | list_turn_back=1 pick=3 tail_split=1 split_held=16 free_count=3 | end_take=0 end_pick=2 kind=2 end_hold=1 end_valid=110100
    3002 launch_owed=0 slot=29 launch_chunk=0 ready=11 | list_turn_back=0 pick=6 tail_split=1 split_held=16 free_count=3 | end_take=1 end_pick=2 kind=2 end_hold=0 end_valid=111100
    3003 launch_owed=1 slot=29 launch_chunk=0 ready=11 | list_turn_back=1 pick=0 tail_split=1 split_held=16 free_count=3 | end_take=0 end_pick=3 kind=2 end_hold=1 end_valid=111000
    3005 launch_owed=1 slot=31 launch_chunk=0 ready=11 | list_turn_back=1 pick=1 tail_split=1 split_held=16 free_count=3 | end_take=0 end_pick=3 kind=2 end_hold=1 end_valid=111000
    3019 launch_owed=1 slot=39 launch_chunk=0 ready=13 | list_turn_back=1 pick=2 tail_split=1 split_held=16 free_count=3 | end_take=0 end_pick=3 kind=2 end_hold=1 end_valid=111000

Every other cycle an owed walk is launched while 11 to 13 returned chunks
are ready, its walker is refused at the split limit, and the end pick takes
the owed ends of walkers 0 to 2. Over the first 6,000 cycles there were
2,336 owed launches against 242 chunk launches, 2,474 refusals at the split
limit (2,220 of them for owed walks), and the walk-state port was busy in
88% of the cycles.

The same lines show the end pick at fault as well. Ends were taken lowest
walker first, and walkers 3 to 5 waited with ``end_valid`` high while the
lower walkers ended owed jobs again and again. The ends of walkers 4 and 5
waited up to 227 cycles. A held save was tracked and kept the pick after
four cycles, but no other end was bounded.

Fix
---

- A free walker takes a returned chunk ahead of an owed walk. An owed walk
  goes only when no returned chunk waits, and a walk goes on in the same
  walker with its next chunk unless a new walk waits (an owed walk no longer
  stops it, since the freed walker would take the chunk anyway).
- Ends are taken in turn over the walkers, from the walker after the one
  taken last, and the kept pick of a held save is removed. Every end is
  taken within 15 cycles (*NQE ports and registers*, AXI4 manager).

Scratch variants were compared on 120 walks of 20 segments each. The
release RTL drained them in 36,211 cycles, the fair end pick alone in
41,289 (the owed retries then took the upper walkers too), the fair pick
with owed walks gated at the split limit in 14,017, the reorder alone in
11,426, and the change as made in 10,883 (bound 27,440). The patch ``tests/faults/owed_before_chunks.patch``
puts owed walks back ahead of returned chunks and keeps the new end pick. On
that tree the bench's run fails with 35 and 44 walks open at the bound, and
sign-off's fault check (``--only design,bench,faults``) reports it caught::

    pass owed_before_chunks: caught by bench:run/test=sgl,early_end,sgl_drain,sgl_drain_2: BENCH FAIL: 2 errors,
    first: sgl drain: 35 of 120 walks still open 11264 cycles after the last doorbell

Results
-------

Sign-off's bench check (``--only design,bench``) before the change (without
the new test) and after it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Bench runs
     - 12 of 12 pass
     - 12 of 12 pass
   * - List turn (cycles, at most 8)
     - 7
     - 7
   * - Descriptors per cycle with list data on chip (at least 1.0)
     - 1.000
     - 1.000
   * - Command interval (cycles, at most 4.0)
     - 3.34
     - 3.34
   * - Urgent SQE read, doorbell to AR (cycles, at most 218)
     - 36
     - 40
   * - Longest gap without a list descriptor (cycles, at most 526)
     - 27
     - 60
   * - Power-virus run (cycles)
     - 11,443
     - 10,018
   * - Simulation time of all runs (s, at most 40)
     - 17.4
     - 15.8 and 19.8 in two runs
   * - ``sgl_drain`` seeds 1 and 2, fewest list reads per 1,000 cycles
     - 34, 26
     - 307, 316
   * - ``sgl_drain`` seeds 1 and 2, last walk end after the last doorbell (cycles)
     - 69 and 59 walks open at 11,264
     - 4,578, 4,709
   * - Longest end wait, ``sgl_drain`` seed 1 and virus (cycles, scratch monitor)
     - 227, 27
     - 8, 9
   * - ``scripts/rate_probe.sh``, seeds at 1.000 of 20
     - 19 (seed 11 at 0.996)
     - 19 (seed 13 at 0.998)

The "before" drain figures come from the release RTL with the new bench.
The directed bench passes all 9 runs before and after, with the same cycle
counts.

Open
----

- The gap figure moved from 27 to 60 cycles and the urgent SQE read from 36
  to 40, both well inside their bounds. The simulator of ``tools/rtlsim.sh``
  gives a gap of 64 cycles before the change and 53 after, so the figure
  follows the run's order of events more than the change. The figures in
  ``runs/signoff.csv`` (virus cycles, gap, urgent read) must be recorded
  again.
- Synthesis, layout, equivalence, the gate-level runs, coverage and mutants
  were not run on the new RTL. A generic synthesis of ``nqe_walk_ctl`` alone
  gave 18 cells fewer than before.
- The walk model leaves the order of jobs and ends free, so it describes
  neither the launch order nor the end pick, and it was not changed or run.
- The drain bound holds for reads of up to 64 cycles. A copy of the test
  with 100 walks of 20 segments and reads of 100 to 200 cycles drained in
  27,935 cycles, but failed the bench's turn assertion once (11 cycles,
  judged uncontended), as it does on the release RTL. That is not triaged.
