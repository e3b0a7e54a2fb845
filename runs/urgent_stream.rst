Urgent SQ stream
================

A probe outside the bench ran four or more urgent SQs streaming commands and
reported a status word refused for 400 cycles and a CQE whose SQ head lay
outside the heads that the engine had returned. The probe was not kept.
``test=urgent_stream`` rebuilds its load. Sixteen long list commands on four
low-priority SQs keep the walkers busy, while the admin SQ and four urgent
SQs, then eight, are kept full for 3,000 cycles each. Every urgent command is
a Read, Write or Compare, whose length is derived, so its walk start needs a
walker. The list and admin commands each wait for a walk request from the
back end. The test runs at seeds 1 and 2 in the run
``test=order,sqe_stream,urgent_stream:1,urgent_stream:2``.

The refused status word is a fault of the RTL, and the SQ head was a limit
of the bench. Both are corrected.

Refused status word
-------------------

Walk control took a walk request only in a cycle without a held walk start,
and the mover offers the next walk start as soon as one is taken. While
urgent commands streamed, a walk start was held nearly all the time, so a
walk request could wait without limit. Walk requests share the status port
with completions and configuration words. Once walk control holds one and
its queue of two is full, the next walk request stays in the input register
and every word behind it is refused.

At seed 1 on the release RTL, the walk request of slot 20 (an admin command,
``4280000000000c00``) entered walk control in cycle 1332 and was taken in
cycle 2377. In those 1,045 cycles a walk start was held in 961, a walker was
free in 165 and free without a held walk start in 23, and 71 walk starts and
72 chunk jobs were launched. The walk request of slot 37 was offered from
cycle 1341 and taken in cycle 2378::

    [1740] ERROR status word 44a0000000000c00 refused for 400 cycles
    [3679] urgent_stream: 4 urgent SQs, 341 stream commands, 129 CQEs, 4 of 16 list walks done, longest refusal at the status port 1037 cycles
    [3679] ERROR urgent_stream: a status word was refused for 1037 cycles with 4 urgent SQs, above 120

At seed 2 the first word refused was a completion (``138000007640548e``),
held behind a walk request in the same way. Parked completions, full CQs and
MSI-X played no part. Through every refusal the poster was ready for a
completion, its parking engine was idle and its input queue was empty, while
the walk-request queue was full and a walk request waited at the input.

A walk request that has waited 64 cycles now goes ahead of a held walk start
of another slot (``rtl/nqe_walk_ctl.sv``, and the row in *NQE
specification*, RTL freeze). Passing is safe, because the request's own walk
start has then been taken. Walk starts arrive in order, and the back end
sends a walk request only after the command header, which follows the walk
start. The 64-cycle patience keeps the order
of walks wherever walk requests wait less, as in ``test=list_rate``, where
they waited at most 45 cycles and seeds 1 to 20 ran cycle for cycle as on the
release RTL in the simulator. A first version that let a walk request pass at once took
``test=list_rate`` seed 7 to 0.994 descriptors per cycle in the bench check,
and was dropped.

The interface gives no figure for "never refused for long", so the test
holds every status word to the 120 cycles that ``test=park_stall`` uses for
completions. ``tests/faults/walk_request_starved.patch`` turns the patience
off and restores the old behaviour. With it, sign-off's bench check fails the
joined run alone (15 of 16 items), with refusals of 1,171 to 1,332 cycles at
both seeds, and the virus run returns to the release's 11,443 cycles::

    [14954] ERROR status word 131c3700275735e5 refused for 400 cycles
    [17345] urgent_stream: 4 urgent SQs, 339 stream commands, 125 CQEs, 7 of 16 list walks done, longest refusal at the status port 1178 cycles

SQ head
-------

The returned head of an SQ advances when the mover has moved the SQEs of a
read into their slots (*NQE specification*, Queue protocol). The bench took
a read as moved 40 cycles after its last data beat, a figure of its own, and
expected each CQE to report at least every read that had returned 40 cycles
before its completion word was accepted (``on_st_accepted`` in
``tb/nqe_tb_scoreboard.sv``). Under this load the mover waits for a walker at
each walk start, and reads wait in staging for far longer.

At seed 2 on the release RTL, SQ 12 entries 6 and 7 were read with ID 20 (AR
in cycle 6372, last beat in cycle 6437). The completion of entry 5 (slot 20)
was accepted in cycle 6713, so the bench expected head 8. The poster read
SQ 12's returned head in its post result in cycle 6893, when it was still 6,
and wrote the CQE in cycle 6896. The mover took read ID 20 in cycle 7785 and
the head became 8 in cycle 7827, 1,390 cycles after the data::

    [6896] ERROR CQE of command 438 (SQ 12 CID 0005 entry 5 slot 20) reports SQ head 6, outside the returned heads 8 near completion and 8 now

Head 6 covered every entry then in its slot, passed no outstanding read and
was not behind an earlier CQE of SQ 12, so the CQE was correct. At seed 1
the longest time from last beat to head update was 1,428 cycles on the
release RTL and 3,922 cycles with the correction, whose walk requests now
take walkers that urgent walk starts used to get. *NQE ports and registers* (Completions and
interrupts) said only that the head covers entries whose SQE read has
returned. It now says that they must also have been moved into their slots,
that the move can trail the data by thousands of cycles, and what a CQE must
report at least.

The bench now takes its lower bound from the command headers. A read's SQEs
are in their slots once the header of its last entry has left, and earlier
reads are once the header of its first entry has left. A CQE must report at
least the head that the headers sent before its completion word imply, and
never less than the previous CQE of the same SQ. The check was seen to fail
on two scratch copies of the RTL. With the head table written one read
behind, ``test=urgent_stream`` and ``test=basic`` failed from their first
CQEs on. With the head read when the completion arrives, the fault that the
protocol model found, only the new rule catches it::

    [1560] ERROR CQE of command 56 (SQ 5 CID 0008 entry 8 slot 16) reports SQ head 10, outside 12 to 14 (10 moved at completion, 12 in the last CQE of the SQ)

Results
-------

Each test was run on the RTL by the simulator, with the longest refusal for
four and for eight urgent SQs.

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench
     - Seed 1, refusal
     - Seed 2, refusal
     - Head errors, seeds 1 and 2
     - Result
   * - Release
     - Release
     - 1,037 and 740
     - 568 and 1,116
     - 0 and 2
     - fail
   * - Corrected
     - Release
     - 70 and 60
     - 58 and 53
     - 17 and 16
     - fail
   * - Corrected
     - Corrected
     - 70 and 53
     - 55 and 45
     - 0 and 0
     - pass
   * - Corrected with the fault patch
     - Corrected
     - 1,037 and 740
     - 568 and 1,116
     - 0 and 0
     - fail

Over seeds 1 to 12 the longest refusal with the correction was 34 to 76
cycles. In sign-off's bench check the twelve runs pass (16 of 16 items), and
the test added 2.3 s to the joined run (1.53 s before, 3.88 s after), 17.1 s
for all runs. The test's own lines there::

    [17333] urgent_stream: 4 urgent SQs, 357 stream commands, 167 CQEs, 2 of 16 list walks done, longest refusal at the status port 58 cycles
    [22516] urgent_stream: 8 urgent SQs, 466 stream commands, 171 CQEs, 1 of 16 list walks done, longest refusal at the status port 45 cycles

.. list-table::
   :header-rows: 1

   * - Figure
     - Release RTL
     - Corrected RTL
   * - List turn
     - 7
     - 7
   * - Descriptors per cycle, seeds 1, 4 and 7
     - 1.000
     - 1.000
   * - Command interval
     - 3.34
     - 3.34
   * - Urgent SQE read, doorbell to AR
     - 36
     - 36
   * - Longest gap without a list descriptor
     - 27
     - 24
   * - Power-virus run, cycles
     - 11,443
     - 11,652

The directed bench passes its nine runs on the corrected RTL.

Not checked
-----------

The correction has not been synthesized, laid out or proved equivalent, and
the mutant and coverage checks were not run. Its 7-bit wait counter and slot
compare add to the launch decision of walk control, whose timing is unknown.
No protocol model covers walk starts against walk requests. The release
netlist of layout run 19 was not simulated with the new test. The cancel of
a completion still waits for a cycle without a held walk start or an ending
walker (up to 75 cycles seen), and the specification bounds neither that
wait nor the time from SQE read to command header of an urgent command,
which reached 3,922 cycles under this load.
