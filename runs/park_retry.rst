Retry passes that post nothing
==============================

Release 1.2 held the status stream for hundreds of cycles when completions
were parked on several CQs that the host did not serve, although no head
doorbell retried a parked completion. Three things in the completion poster
added up:

* After each park of a completion that joined its CQ's parked completions,
  the engine queued a retry of that CQ. The retry queue held four CQs, and a
  fifth started a pass over every parked completion of every CQ.
* The poster kept a table of eight CQs with parked completions. Past eight,
  every head doorbell of any CQ started a pass that looked up every parked
  slot, about 3 cycles a slot.
* A pass took no park, so completions that waited to be parked filled the
  eight entries, and ``st_ready`` stayed low until the pass ended.

The runs below are Poppy runs of the bench built as ``tools/rtlsim.sh``
builds it. "Release 1.2" is the RTL of 3168349 with the bench of 82ccf48.

Tests
-----

``test=park_retry`` gives CQs 2 to 13 two entries each and holds their heads.
Each SQ, of a random class, takes five commands without data, and the twelve
tail doorbells are rung back to back, three times over. SQE reads return after
4 to 30 cycles and the back end completes each command 0 to 40 cycles after
its header. ``test=park_retry_other`` does the same for CQs 2 to 17 in eight
rounds, 40 to 100 cycles apart, while SQ 1 sends four commands a round to
CQ 1, whose head the host writes after each CQE. In both tests no head
doorbell of a CQ with parked completions arrives while the status port is
timed, so a status word must wait at most 120 cycles for ``st_ready``. Each
held CQ must also take exactly one CQE before its head is released.

.. list-table:: Longest wait of a status word for ``st_ready`` (cycles), seeds 1 to 6
   :header-rows: 1

   * - Test
     - Release 1.2
     - Mended
   * - ``test=park_retry``
     - 344, 475, 296, 370, 539, 483
     - 0, 1, 0, 0, 0, 0
   * - ``test=park_retry_other``
     - 914, 1477, 1534, 517, 1535, 637
     - 0, 0, 0, 0, 0, 0

Release 1.2 fails both tests on every seed, the first error of seed 1 being
"park_retry: a status word waited 344 cycles for st_ready with no head
doorbell of a CQ with parked completions". On some seeds a CQ with room and
nothing parked also took no CQE, because the retry of every parked completion
left the CQ in the table and its next completion was parked.

Mend
----

One bit per CQ now marks the CQs with parked completions, and one bit per CQ
the retries that head doorbells asked for. The engine looks for retries a
group of 16 CQs at a time and moves to the next group after each take. A
head doorbell retries a CQ only if its bit is set or a completion of that CQ
is on its way to being parked. A joined park queues no retry, and a joined
completion whose CQ was cleared before its park is posted again. A pass takes
a waiting park between two slot visits and adds a slot of its own CQ to the
slots left to visit. Intake pauses only for the slot lookup, the set-up of a
retry and the read of its parked result. Each bitmap has one write port, so
the engine waits out the cycle of a CQ delete in G_PARK and G_END.

A probe that is not part of the bench released the heads of CQs 2 to 17 of
``test=park_retry_other`` one every 30 cycles, with three commands on SQ 1
and one on each of the next three held SQs at each release, so that passes
ran while completions of full CQs waited to be parked. The longest wait at
``st_ready`` was 0 cycles on seeds 1 to 6. Release 1.2 gave 898 to 1,454
cycles in the same probe.

.. list-table:: Figures that the mend must not slow (Poppy, seed 1 unless stated)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Mended
   * - List turn (``test=list_rate:1``)
     - 7 cycles
     - 7 cycles
   * - Descriptors per cycle (``test=list_rate:1,list_rate:4,list_rate:7``)
     - 1.000
     - 1.000
   * - Command interval (``test=rate``)
     - 3.34 cycles
     - 3.34 cycles
   * - ``scripts/rate_probe.sh`` seeds 1 to 20
     - 19 at 1.000, seed 13 at 0.998
     - 19 at 1.000, seed 13 at 0.998
   * - ``test=park_stall``, longest wait at the status port
     - 58 cycles
     - 58 cycles
   * - Synthesized cells, buffers and ties aside
     - 97,418
     - 99,160

The two bitmaps cost 1,742 cells, which leaves 840 cells below the size
check's 100,000 (sign-off's size check of runs 22 and 23). A first version with a second write port on each bitmap
and a round-robin search over all 256 CQs came to 101,530 cells and was not
laid out.

Mutant check
------------

Sign-off's mutant check on 82ccf48 (``runs/signoff_layout_11.rst``) left one
control mutant alive by the main bench: the park engine's CQ register loaded
in every state instead of in G_IDLE and G_FIND only. While a park waits for
the slot SRAM, the register then takes the CQ of a lower entry that has just
turned to wait for its park, so a completion that joins a CQ during that
CQ's own retry pass is left out of the pass, the CQ's bit is cleared, and no
head doorbell retries it again. ``test=park_pass`` fills CQs 2 to 5, parks
two completions on each, rings their four head doorbells at once and
completes twelve held commands for each CQ while the passes run and eight
SQs stream SQE fetches with AB 3. Every completion of a round must have its
CQE within 4,000 cycles. The test passes on the RTL at seeds 1 to 24 and
fails on the mutant at 23 of them, seed 1 included ("park_pass: command 76
(SQ 2 CID 0019 entry 25 slot 33) has no CQE after the head doorbell of CQ
2"). With it, the mutant check on 647c964 caught 30 of 30 and 20 of 20
mutants, and the control draw by the main bench alone rose from 95% to
100%.

Not checked
-----------

No bench test asserts the status-stream bound while head doorbells retry
parked completions. ``test=park_pass`` runs such passes while completions of
other full CQs wait, but checks only that every completion is posted, so the
per-retry term of the bound rests on the probe above and on the state count.
Within a group of 16 CQs the lowest CQ with a pending retry is taken first,
so a CQ can wait behind others of its group that are retried on every turn.
The main bench does not reach these branches of the new code (sign-off's
coverage check on 647c964): the cycle that G_PARK and G_END wait out for a
CQ delete, and the joined completion whose CQ is cleared before its park and
is posted again. They are reasoned from the RTL only.
