Doorbell coalescing
===================

The interface specification (Doorbell stream) drops and reports an invalid
doorbell word, applies the valid words of one queue in their order of
arrival, and lets a later valid word be coalesced with an earlier one that
has not been applied. The context pipeline of Release 1.0 keeps one waiting
value per queue in its pending table, and a later word to the same queue
overwrites it. The value is judged against the queue's row only when it is
applied, so the coalesced pair is judged by the later word alone:

- an invalid tail followed by a valid one gets no invalid-doorbell event,
- a valid tail followed by an invalid one is lost with it, and the queue's
  commands wait until the host rings the tail again.

Head doorbells of completion queues pass through a table of the same design
and lose words the same way. A valid head followed by an invalid one leaves
the completions that are parked for room waiting until the host rings the
head again. A word waits in the table whenever the pipeline is busy with
earlier words or its event queue is full, so the loss does not need a full
event queue.

Test
----

``test=db_coalesce`` in the main bench runs nine cases. The four tail cases
use SQs 1 to 4 of 16 entries, with tail 40 as the invalid word and tail 2 as
the valid one. Seven tails to other queues just ahead of each pair keep the
pair waiting. The four head cases use CQs 40 to 43 of 4 entries, each fed by
the SQ of the same number. Three CQEs have been read by the host but not
released and two completions are parked, and then head 40 (invalid) and
head 3 (valid) are rung behind seven heads to other CQs. The valid head must
get both parked completions posted. Cases ``ca``, ``cb``, ``head_ca`` and
``head_cb`` also hold the event stream not ready after filling the event
path with four invalid words.

.. list-table::
   :header-rows: 1

   * - Case
     - Queue
     - Pair, in order of arrival
     - Event path
   * - ``a``
     - SQ 1
     - invalid tail, valid tail
     - free
   * - ``b``
     - SQ 2
     - valid tail, invalid tail
     - free
   * - ``ca``
     - SQ 3
     - invalid tail, valid tail
     - full
   * - ``cb``
     - SQ 4
     - valid tail, invalid tail
     - full
   * - ``head_a``
     - CQ 40
     - invalid head, valid head
     - free
   * - ``head_b``
     - CQ 41
     - valid head, invalid head
     - free
   * - ``head_ca``
     - CQ 42
     - invalid head, valid head
     - full
   * - ``head_cb``
     - CQ 43
     - valid head, invalid head
     - full

The last case, ``full``, holds the event stream not ready with the event
path full, so that no doorbell can be applied, and then rings 32 tails back
to back: three rising tails to each of SQs 16 to 23, each followed by an
invalid tail to the SQ eight above it. The engine must refuse words at
``db_ready``, and once the events leave, all 24 commands must be fetched and
the eight invalid tails reported in order. The bench counts the
``db_clk`` cycles in which a word was offered and refused. This case
checks the table's back-pressure, not coalescing, and passes on this RTL.

The test runs in the bench's run ``test=errors,db_burst,db_coalesce`` of
``design.json``, so that run fails on this RTL.
``scripts/db_coalesce_probe.sh`` runs the test alone and lists each case
with its errors, and exits non-zero while any case fails. On this RTL every
coalescing case fails:

::

    case a        fail
      [2397] ERROR db_coalesce case a: invalid tail 40 of SQ 1 not reported
    case b        fail
      [3897] ERROR db_coalesce case b: valid tail 2 of SQ 2 lost, 0 of 2 commands fetched
    case ca       fail
      [5971] ERROR db_coalesce case ca: invalid tail 40 of SQ 3 not reported
    case cb       fail
      [7853] ERROR db_coalesce case cb: valid tail 2 of SQ 4 lost, 0 of 2 commands fetched
    case head_a   fail
      [9796] ERROR db_coalesce case head_a: invalid head 40 of CQ 40 not reported
    case head_b   fail
      [11646] ERROR db_coalesce case head_b: valid head 3 of CQ 41 lost, 0 of 2 parked completions posted
    case head_ca  fail
      [13900] ERROR db_coalesce case head_ca: invalid head 40 of CQ 42 not reported
    case head_cb  fail
      [16111] ERROR db_coalesce case head_cb: valid head 3 of CQ 43 lost, 0 of 2 parked completions posted
    case full     pass
    db_coalesce_probe: 8 of 9 cases failing

Each failing case also reports that it did not drain within 1,500 cycles
(the missing event or the waiting commands). In the ``full`` case the
engine took 26 of the 32 words, since the table merges the tails of one SQ,
and refused words for 306 ``db_clk`` cycles. The case fails when
``db_ready`` is tied high in a copy of the pipeline, which then drops the
words that find the table full, and when a copy with one entry a word takes
the youngest waiting word first.

The four tail cases, as they were before the head and table cases were
added, were also run on the final netlist of layout run 19
(``tools/gatesim.sh``, one run) and ended in the same eight errors. The
test refers to no signal inside the engine, so the bench still builds
against the netlist, and the bench's twelve runs, without this test, gave
the same figures with it (sign-off's bench check: 16 of 16 items, list turn
7, 1.000 descriptors per cycle, interval 3.34, 11,443 virus cycles).

Correction
----------

The trial change above, made again in the RTL (commit 4031971), gives every
word its own entry of the 8-entry table, lets a fetch, post or
configuration read take only the oldest waiting word of its queue, and
holds the doorbell input while the table is full. It serves the SQ tail and
CQ head tables alike. The design specification (Context pipeline) gives the
table's size, the full table and the worst wait of a word. On the corrected
RTL all nine cases pass, and the test runs in the bench's run
``test=errors,db_burst,db_coalesce``.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
   * - Tail cases ``a``, ``b``, ``ca``, ``cb``
     - fail
     - pass
   * - Head cases ``head_a``, ``head_b``, ``head_ca``, ``head_cb``
     - fail
     - pass
   * - Case ``full``
     - pass (26 of 32 words taken at once, words refused for 306 cycles)
     - pass (18 of 32, refused for 315 cycles)
   * - ``tests/faults/db_coalesce.patch`` planted by sign-off's faults check
     - n/a
     - the bench fails

The context-pipeline model now has entries per word, and its fault variant
``ctxpipe_coalesce``, the 1.0 overwrite, fails (``model/README.rst``). The
change was reviewed once from the specification and the change alone
(*Design review*, Review of the doorbell table change), with no RTL defect
found. The new cases were run here on the RTL only. Sign-off's gatesim
check runs the whole bench, this run included, on the final netlist of
layout run 20.
