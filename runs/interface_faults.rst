Four interface faults of release 1.1
====================================

Four faults of the RTL of release 1.1 were found against *NQE ports and
registers*. Each is mended at its cause, and each has a test of the bench
(or, for the doorbell reset, a check of its own) that fails on the RTL of
release 1.1 and passes on the mended RTL, and a fault patch under
``tests/faults`` that the faults check of sign-off applies to the mended RTL.
The runs below are Poppy runs of the bench built as ``tools/rtlsim.sh``
builds it, seed 1, unless they say otherwise.

List read responses
-------------------

*Data pointers* says that a failed read of list data gives 0004h and that
only that read fails. Walk control took a chunk's response from the
per-ID response register in the cycle in which it launched the chunk, which
for a returning chunk is the cycle of its last beat, one cycle before that
beat's response reached the register. A chunk was therefore judged by its
earlier beats, and a one-beat read by the previous read on the same ID. The
turn, which reads the pointer to the next list page or segment from the
chunk's last beat, did not look at the response at all, and a zero pointer
from a failed beat passes the pointer checks.

``test=list_response`` gives a failed read on an ID and then a good
one-beat list read on it (after a failed list read, SQE read and MSI-X table
read), a four-beat PRP list read whose last beat alone fails, a list page
whose pointer to the next page comes from a failed beat (last beat, then
every beat, with zero data), an SGL segment whose last beat fails, and a
split SGL descriptor with one of its two reads failed. On the RTL of
release 1.1::

    [545] ERROR descriptor 1 of command 0 (SQ 1 CID 0000 entry 0 slot 0) is kind 3 slot 0 last 1 status 0004 length 0 address 0000000000000000, expected kind 1 slot 0 last 0 status 0000 length 4096 ...
    [1486] ERROR descriptor 1 of command 6 ... is kind 1 ... length 4096 ..., expected kind 3 ... status 0004
    [2035] ERROR read at 0000000000000000 (ARLEN 3) of memory that holds no list of any command
    [2687] ERROR descriptor 0 of command 9 ... is kind 1 ... length 355 ..., expected kind 3 ... status 0004

The return path now passes each ID's response on with the beat in its port
register merged in, while SQE and table returns, which are taken later, keep
reading the registered response. The turn carries an error flag down its
pipeline, set when the chunk's read or its split partner's read failed, and
issues no read when it is set, so the walker ends the walk with 0004h and
no pointer from a failed read is followed. The merge adds a 2-bit mux on
the response path into the launch register, and the turn's flag is taken
in parallel with its row selection. ``tests/faults/list_response.patch``
restores the old response path and the unguarded turn.

Stale walk requests
-------------------

*NQE ports and registers* drops a walk request for a slot that has no
waiting walk, and a slot belongs to one command until its CQE's write
response. Walk requests wait in a two-word queue in front of walk control,
and a completion of the slot dropped only a request already in walk
control's input register. A request still in the queue outlived its
command, and when the slot's next command waited for its walk the stale
request started it with the old length.

``test=stale_walk`` holds all six walkers on PRP list walks with
``dd_ready`` low, takes a walk request just before its command's
completion, and then fetches the slot's next command, once holding its walk
request and once sending it at once. On the RTL of release 1.1::

    [2799] ERROR descriptor for command 129 (SQ 0 CID 0009 entry 9 slot 127) before its walk started: kind 1 slot 127 last 0 status 0000 length 1760 ...
    [2878] ERROR descriptor 15 of command 128 ... last 0 ... length 4096 ..., expected ... last 1 ... length 2976

Each queued walk request now carries a dead flag, set when a completion for
its slot leaves the status input register. A dead word is never offered to
walk control and leaves the queue on its own, one per cycle, so it no
longer holds the status stream either. A live request cannot be marked,
because the next command's request can only follow that command's header,
which follows the earlier command's CQE. ``tests/faults/stale_walk_request.patch``
turns the flag off.

Weighted round robin with arbitration burst
-------------------------------------------

With AB of 1 or more a grant fetches two SQEs, the SQE mover needs about 8
cycles a grant and falls behind the grants, and a queue is not eligible
while its grant is in flight. A class kept its turn only while it had an
eligible queue, so the turn passed to medium and low whenever all of the
high class's queues were in flight, and the class later started again with
full credit.

``test=arb_burst`` sets AB 1 and weights 256:1:1 with 12 SQs a class, then
AB 3 with 24 SQs a class, and ``test=arb_burst_ratio`` weights 4:2:1 with 12
SQs a class. Each SQ holds 24 commands without data, rung while CTRL.EN is
0, and the tests count grants (SQE reads at AR) while every SQ still has
entries. Medium and low must stay within twice their weight of their share
of the high grants.

.. list-table:: Grants while every SQ had entries, high / medium / low
   :header-rows: 1

   * - Case
     - Release 1.1
     - Mended
   * - 256:1:1, AB 1, 12 SQs a class
     - 156 / 52 / 51
     - 107 / 0 / 0
   * - 256:1:1, AB 3, 24 SQs a class
     - 143 / 16 / 17
     - 144 / 0 / 0
   * - 4:2:1, AB 1, 12 SQs a class
     - 67 / 56 / 36
     - 83 / 40 / 20

A class now keeps its turn and its credit while any of its queues has
entries, in flight or not. Keeping the turn alone idles the engine where the
class in turn has one or two queues: in a scratch run with one high SQ at a
read latency of 60 cycles the command interval rose from 3.57 to 5.11
cycles. So once the class in turn has waited 16 cycles for one of its own
queues, the other two classes are granted in turn meanwhile, without using
its credit or ending its turn. With that the same case gave 3.46 cycles.
``tests/faults/wrr_in_flight.patch`` restores the old turn rule.

Doorbell reset
--------------

For ``db_rst_n`` alone the *doorbell words lost* event is sent at every
such reset and never counts too many. The core side's hold of the doorbell
FIFO is asserted through the asynchronous clear of a reset synchronizer, so
it rises at any moment against ``clk``, and it was plain data to several
``clk`` flops at once: the lost-words logic, the read pointer, the pop and
the reset of the write pointer's synchronizer. Where a ``clk`` edge fell
between its arrivals at two of them they disagreed, and an event was lost
or sent twice. No zero-delay simulation shows it.

``make reset-phase`` simulates the doorbell receiver with the top's reset
synchronizers, four words in the FIFO, and sweeps the fall of ``db_rst_n``
over 111 phases 10 ps apart against ``clk``, once without skew, once with
the lost-words branch of the hold 40 ps late and once with the other
branches 40 ps late. Every phase must give one event with a count of 4. On
the RTL of release 1.1::

    PHASE 1080 ps: events 0, counts -, words out 1, WRONG     (also 1090, 1100)
    reset_phase: lost_late failed: RESET PHASE FAIL: 3 of 111 phases wrong
    PHASE 1080 ps: events 2, counts 4,4, words out 1, WRONG   (also 1090, 1100)
    reset_phase: other_late failed: RESET PHASE FAIL: 3 of 111 phases wrong

The hold now reaches every ``clk`` flop through a two-flop synchronizer
without an asynchronous clear, and the count is taken at the first cycle of
the synchronized hold from the pointers that the same signal clears. The
doorbell side does the same with its own hold, and keeps the asynchronous
hold only for ``db_ready`` and the push, so that no word is taken once a
reset has begun. The write pointer is kept in Gray code alone, so a push
that meets the hold at an edge moves one bit and either outcome is
consistent. The crossing reason in the constraints now holds for every
path, with the core reset's stop of ``db_ready`` as its stated exception.
``make test-reset-phase`` runs the sweep on a copy whose lost-words logic
takes the hold before its synchronizer, and must see it fail.

The synchronizers add two cycles of each clock to the resume after a reset
(*NQE ports and registers*, Resets). A zero-delay sweep of two ``db_rst_n``
resets found 7 ``db_clk`` cycles between them to be the least at which each
gives its own event and no word is lost under a count of 0, so the interface
asks for eight.

Figures
-------

.. list-table:: Bench figures (Poppy, seed 1)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Mended
   * - List turn (``test=list_rate:1``)
     - 7 cycles
     - 7 cycles
   * - Descriptors per cycle (``test=list_rate:1,list_rate:4,list_rate:7``)
     - 1.000
     - 1.000
   * - Command interval (``test=rate``)
     - 3.30 cycles
     - 3.30 cycles
   * - ``scripts/rate_probe.sh`` seeds 1 to 20
     - 19 at 1.000, seed 13 at 0.998
     - 19 at 1.000, seed 13 at 0.998
   * - Urgent SQE read, doorbell to AR (``test=arb,class_order,class_split``)
     - 54 cycles
     - 50 cycles
   * - Longest gap without a list descriptor (``test=order,sqe_stream,...``)
     - 333 cycles
     - 333 cycles
   * - Power-virus run
     - 10,318 cycles
     - 10,116 cycles

Unchecked
---------

The phase sweep splits the hold's branches by name, so after the mend, where
the core's hold has one load, its skew runs only shift the phase, and a
synchronizer that resolves late is modelled only as a phase shift. No skew
is put on the branches of the doorbell side's hold. The stale-request
mend does not cover a back end that sends a walk request after its
command's completion, which the interface does not allow. The lending of
grants after 16 cycles lets medium and low take grants in the window of
``test=arb_burst`` with 12 SQs a class once most high SQs have run dry (26
and 25 grants over the whole run, against 52 and 52 before), which the
test's window leaves out.
