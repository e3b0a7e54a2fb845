Retries that wait behind another CQ
===================================

Release 1.3 could leave a CQ whose host had freed its entry without a
completion for as long as another CQ's retries went on. Two parts of the
completion poster's retry bookkeeping did it:

* The scan for waiting retries took the lowest waiting CQ of a group of 16.
  A lower CQ that a head doorbell asked for again during each of its own
  passes was taken again at every return to idle, ahead of a higher CQ of
  the same group.
* A pass took in every completion that it parked for its own CQ, and ended
  only when no slot was left or the CQ was full. While the host freed that
  CQ's entries in time, the pass never ended, and no other retry was taken,
  since a retry is taken only when the engine is idle.

The runs below are simulator runs of the bench built as ``tools/rtlsim.sh``
builds it, at seed 1. "Release 1.3" is the RTL of 82ccf48 with the bench of
7739851.

Tests
-----

Each round of ``test=retry_turn`` and ``test=retry_pass`` parks two
completions on a CQ of two entries (CQ 3, or CQ 20 of another group of 16)
and a stream's completions on CQ 2. The host then serves CQ 2, writing its
head 2 to 6 cycles after each CQE and submitting one more command for each,
and frees the other CQ's entry 10 to 60 cycles later, and again 10 cycles
after each of its CQEs. SQE reads return after 2 to 8 cycles, the back end
completes each command within 3 cycles, and every ready stays high. The
stream runs 10,000 cycles. ``test=retry_turn`` keeps 40 commands
outstanding on CQ 2 (two entries) over two rounds, ``test=retry_pass`` 100
over SQs 2, 40, 41 and 42 on CQ 2 (eight entries) in one round.

From each head doorbell that frees an entry of the other CQ while it holds
parked completions to its next CQE, CQ 2 may take at most 3 x N + 8 CQEs,
N being CQ 2's outstanding commands (128 and 308), because the retry waits
for the pass under way and at most two more passes of CQ 2, each posting at
most N CQEs (*NQE ports and registers*, Completions and interrupts). Both
parked completions must also be posted before the stream stops.

.. list-table:: Most CQEs of CQ 2 while the other CQ's retry waited, and the wait
   :header-rows: 1

   * - Test, round
     - Release 1.3
     - Mended
   * - ``test=retry_turn``, round 0
     - 408 CQEs, 9,983 cycles, posted after the stream stopped
     - 10 CQEs, 221 cycles
   * - ``test=retry_turn``, round 1
     - 247 CQEs, 5,681 cycles
     - 7 CQEs, 192 cycles
   * - ``test=retry_pass``, round 0
     - 653 CQEs, 11,516 cycles, posted after the stream stopped
     - 100 CQEs, 1,831 cycles

Release 1.3 fails both tests, the first error of ``test=retry_turn`` being
"retry_turn round 0: CQ 3's parked completions not all posted while CQ 2's
stream ran (0 of 2 posted, CQ 2 took 409 CQEs)". The first version of the
tests ran streams of 30,000 cycles in four and three rounds, some 230,000
cycles in all, which is more than the bench's other runs together, so the
streams were cut to 10,000 cycles, which still shows the fault in every
round.

Under the sign-off's simulator, which orders the bench's processes
differently, the first version of ``test=retry_turn`` lost head doorbells
of CQ 2 that fell due before the host model had taken the CQE, so CQ 2
stayed full and the run did not drain (``runs/signoff_layout_12.rst``,
Bench race). d94bd48 holds a due head doorbell until the host model has
taken the CQE. The figures above are those of the mended test, which gives
the same counts in the project's simulator.

Mend
----

The scan now stays on a group of 16 CQs until it has taken each of the
group's waiting CQs once, lowest first, and then moves on. While a pass
runs, the scan leaves the pass's own CQ out, so it moves past a group whose
only waiting CQ is that one and finds any other CQ that waits within 16
cycles. Once the scan shows another waiting CQ, the pass takes in no more
slots of its own CQ. It ends after the slots it holds, keeps the CQ marked
as parked, and asks for the CQ's next retry as it ends unless the CQ is
full. The end of such a pass shares the retry bitmap's one write port with
head doorbells, so it waits for a cycle without one.

A first version kept a pointer per group to the CQ taken last and started
the next take after it. It took 64 registers, and synthesis at its default
effort then gave 100,226 logic cells, over the size limit of 100,000
(release 1.3: 99,172). The visit that takes each CQ once needs 16
registers. Synthesis at the default effort drew 100,226 cells for that
version too, because a build moves by some 2% with any edit of the RTL, so
synthesis now runs at high effort: 99,811 logic cells.

.. list-table:: Figures that the mend must not slow (simulator, seed 1 unless stated)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Mended
   * - List turn (cycles)
     - 7
     - 7
   * - Descriptors per cycle, seeds 1, 4 and 7
     - 1.000
     - 1.000
   * - Command interval (cycles)
     - 3.34
     - 3.34
   * - ``scripts/rate_probe.sh``, seeds 1 to 20
     - 1.000 at 19, 0.998 at seed 13
     - 1.000 at 19, 0.998 at seed 13

The simulator's command interval is 3.34 cycles on both, where sign-off's
bench, which runs the same bench in Verilator, read 3.31 for release 1.3.
The status stream's bound is asserted by the bench only where no head
doorbell retries, in ``test=park_stall``, ``test=park_retry`` and
``test=park_retry_other``, which pass on the mended RTL.

Unchecked
---------

No test measures a retry's wait with more than one other CQ retrying, nor
the two passes of a CQ of the same group that the bound allows. The bound
of 20 cycles before a pass stops taking in its CQ's completions follows
from the scan's 16 groups and two register stages and is not asserted.
