Doorbell table cases
====================

The context pipeline keeps waiting doorbell words in a pending table of
8 entries, one entry per word, for SQ tails in ``nqe_sqctx`` and CQ heads in
``nqe_cqctx``. The review of that table (*Design review*, Review of the
doorbell table change) left three of its rules untested. A word that waits
while its queue is created is judged against the new row (D3), words in the
table at ``db_rst_n`` are kept and applied afterwards (D4), and the full
case had been run on the SQ table only. Four cases were added to
``test=db_coalesce`` for them, written from *NQE ports and registers*
(Doorbells, Where requests meet, Resets) and *NQE specification* (Context
pipeline).

Test
----

Each case holds its words in the table by stalling the event path, as the
earlier cases ``ca`` and ``full`` do. With ``ch_ready`` held low, four
invalid words to queue 200 leave three events owed, and no later word of
that table is judged until ``ch_ready`` rises. Every case uses port-level
stimulus and checks only.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Case
     - Words held
     - Must hold after the events leave
   * - ``create_cq``
     - Head 0 to CQ 6, which does not exist yet, while CQ 6 is created
     - No invalid-doorbell event for the head
   * - ``create_sq``
     - Tail 2 and tail 16 to SQ 6 of 16 entries, which does not exist yet,
       while SQ 6 is created
     - Tail 2 is applied without an event, so both commands are fetched,
       and tail 16 is reported
   * - ``db_reset``
     - Tails 1 and 2 to SQ 24, tail 2 to SQs 25 to 27 and an invalid tail
       40 to SQ 28, across a ``db_rst_n`` pulse of 6 ``db_clk`` cycles
     - All eight commands are fetched, tail 40 is reported, and the reset
       raises exactly one lost-words event, of count 0
   * - ``head_full``
     - 32 heads back to back. CQs 48 to 55 of 4 entries each get heads 1, 2
       and 3 and then an invalid head 40 to a CQ that does not exist. Each
       CQ holds three unreleased CQEs and three parked completions
     - ``db_ready`` falls, each CQ posts all three parked completions, and
       every invalid head is reported

The engine takes the next configuration access only once the reply of the
previous one has left, and that reply also waits for ``ch_ready``. In the
create cases the new row is therefore loaded into CTX_DATA before the event
path is stalled, so that the create is a single CTX_CMD write that the
engine takes while the words wait. When the row is not loaded first, the
CTX_CMD write waits behind the data writes and the words reach the row
before it, and both create cases fail (``CTX_CMD for CQ 6 not taken with the
event path full``). This matches the first outcome of *Where requests meet*
for a queue being created.

In ``db_reset`` the count of 0 shows that the words had left the doorbell
FIFO before the reset, and the case also fails if any of SQs 24 to 27 is
fetched before the pulse. In ``head_full`` head 3 frees all three entries of
a CQ, so a lost head 3 leaves one completion parked.

Failures on planted faults
--------------------------

Each case was seen to fail on a hand edit of the context pipeline
(``rtl/nqe_ctx_pipe.sv``), one edit at a time. Each edit was reverted after
its run, and the RTL is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Edit
     - Behaviour planted
     - Cases failing
   * - ``cfg_take = |cfg_match`` (a write takes the oldest word of its queue)
     - The word is judged against the old, invalid row
     - ``create_cq``, ``create_sq``
   * - ``pending_valid`` also cleared by the doorbell reset as the core sees it
     - ``db_rst_n`` empties the table
     - ``db_reset``
   * - ``db_ready`` tied high in the CQ pipeline only
     - A word that finds the CQ table full is dropped
     - ``head_ca``, ``head_cb``, ``head_full``

The bench as run by ``scripts/db_coalesce_probe.sh`` printed, with the
first edit::

    [6236] ERROR invalid doorbell event for 0000103400000000, expected none
    [6298] ERROR db_coalesce case create_cq: head 0 rung before CQ 6 was created reported as invalid
    [6476] ERROR invalid doorbell event for 0000103000000002, expected 0000103000000010
    [8465] ERROR db_coalesce case create_sq: tail 2 rung before SQ 6 was created reported as invalid
    [8465] ERROR db_coalesce case create_sq: 0 of the 2 commands of SQ 6 fetched

with the second::

    [8755] ERROR db_coalesce case db_reset did not drain within 2000 cycles: 8 commands open
    [8755] ERROR db_coalesce case db_reset: SQ 24 fetched 0 of its 2 commands after the doorbell reset
    [8755] ERROR db_coalesce case db_reset: invalid tail 40 of SQ 28 not reported after the doorbell reset

and with the third::

    [10442] db_coalesce case head_full: 32 of 32 words taken, 0 db_clk cycles refused, 0 words waiting
    [10442] ERROR db_coalesce case head_full: all 32 words taken with the event path full, db_ready never fell
    [13442] ERROR db_coalesce case head_full: CQ 50 posted 0 of its 3 parked completions
    [13442] ERROR db_coalesce case head_full: invalid doorbell 000011d400000028 not reported

On the RTL as it stands all 13 cases pass::

    [6225] db_coalesce case create_cq: CTX_CMD for CQ 6 taken at cycle 6174, 0 invalid doorbell events so far
    [6298] db_coalesce: case create_cq pass
    [6465] db_coalesce case create_sq: CTX_CMD for SQ 6 taken at cycle 6414, 0 invalid doorbell events so far
    [6622] db_coalesce: case create_sq pass
    [6755] db_coalesce case db_reset: db_rst_n pulsed for 6 db_clk cycles with the words waiting
    [6955] db_coalesce: case db_reset pass
    [7656] db_coalesce case head_full: 18 of 32 words taken, 314 db_clk cycles refused, 13 words waiting
    [8180] db_coalesce: case head_full pass

.. list-table::
   :header-rows: 1

   * - Check
     - Planted fault
     - RTL as it stands
   * - ``create_cq``, ``create_sq``
     - fail (word reported as invalid, commands not fetched)
     - pass
   * - ``db_reset``
     - fail (8 commands and the invalid tail lost)
     - pass
   * - ``head_full``
     - fail (``db_ready`` never fell, 6 of 8 CQs left with parked completions)
     - pass (18 of 32 words taken, refused for 314 cycles)
   * - Sign-off's bench check, 12 runs
     - not run
     - pass, 16 of 16 items

The probe runs ``test=db_coalesce`` alone in the simulator in about 1.3 s.
Sign-off's bench check (``signoff run signoff/nqe.toml --only bench -j 2``)
builds the bench and runs ``test=errors,db_burst,db_coalesce,db_cfg_read``
with the other eleven runs. It passed in 1,273 s, nearly all of it the build
on a loaded machine, with 14.2 s of simulation for the twelve runs and
the same figures as before the change::

    PASS  bench        16 of 16 items passed, 1273 s
    figures: bench_urgent_sqe_ar_cycles=39 bench_list_gap_cycles=334 bench_cmd_interval_cycles=3.31 bench_list_desc_per_cycle=1 bench_list_turn_cycles=7 bench_cycles=10257

In that build the new cases ran as in the probe, for example
``[15030] db_coalesce case head_full: 18 of 32 words taken, 315 db_clk
cycles refused, 13 words waiting``.

Limits
------

The old cases ``head_ca`` and ``head_cb`` already fill the CQ table, because
seven filler heads and the pair wait behind the four words that stall the
event path, which is one word more than the table holds. The planted drop
fails them too. ``head_full`` adds 32 words against the full table and checks
that ``db_ready`` falls at the port.

Head 0 in ``create_cq`` changes nothing when it is applied, so that case shows
only that the word raises no event, and a head dropped without an event would
pass it. Any other head value would place the head of a new CQ ahead of its
tail, which no host does. The apply itself is shown by ``create_sq``.

``db_reset`` holds words in the SQ table only. The CQ table is the same
module with the same reset. A word held by the decoder in front of a full
table at ``db_rst_n`` is not tested. Coverage, mutants, gatesim and the
planted faults of sign-off were not run for this change.
