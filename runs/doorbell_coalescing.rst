Doorbell coalescing
===================

The interface specification (Doorbell stream) drops and reports an invalid
doorbell word, applies the valid words of one queue in their order of
arrival, and lets a later valid word be coalesced with an earlier one that
has not been applied. The context pipeline keeps one waiting value per queue
in its pending table, and a later word to the same queue overwrites it. The
value is judged against the queue's row only when it is applied, so the
coalesced pair is judged by the later word alone:

- an invalid tail followed by a valid one gets no invalid-doorbell event,
- a valid tail followed by an invalid one is lost with it, and the queue's
  commands wait until the host rings the tail again.

Head doorbells of completion queues pass through a table of the same design
and were not tested. A word waits in the table whenever the pipeline is busy with earlier words
or its event queue is full, so the loss does not need a full event queue.

Test
----

``test=db_coalesce`` in the main bench runs four cases on SQs 1 to 4 of 16
entries, with tail 40 as the invalid word and tail 2 as the valid one. Seven
tails to other queues just ahead of each pair keep the pair waiting. Cases
``ca`` and ``cb`` also hold the event stream not ready after filling the
event path with four invalid words. The test is not one of the bench's runs
in ``design.json``, since it fails on this RTL; ``scripts/db_coalesce_probe.sh``
runs it and exits non-zero while any case fails.

::

    case a   fail
      [1962] ERROR db_coalesce case a: invalid tail 40 of SQ 1 not reported
    case b   fail
      [3462] ERROR db_coalesce case b: valid tail 2 of SQ 2 lost, 0 of 2 commands fetched
    case ca  fail
      [5517] ERROR db_coalesce case ca: invalid tail 40 of SQ 3 not reported
    case cb  fail
      [7399] ERROR db_coalesce case cb: valid tail 2 of SQ 4 lost, 0 of 2 commands fetched
    db_coalesce_probe: 4 of 4 cases failing

The same test on the final netlist of layout run 19 (``tools/gatesim.sh``,
one run) ended in the same eight errors. The test refers to no signal
inside the engine, so the bench still builds against the netlist, and the
bench's twelve runs gave the same figures with it (sign-off's bench check:
16 of 16 items, list turn 7, 1.000 descriptors per cycle, interval 3.34,
11,443 virus cycles).

Correction, not applied
-----------------------

A trial change to the pending table, outside the repository, gave every
word its own entry and let a fetch or a configuration access take only the
oldest waiting word of its queue. With it, the four cases passed and the
twelve bench runs passed, with a command interval of 3.30 cycles and 2.6%
more virus cycles. It was not synthesized, laid out, model checked or
reviewed, and the release layout keeps the coalescing table, so this stays
open for the next RTL change.
