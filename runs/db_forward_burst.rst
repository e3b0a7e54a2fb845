Forwarded doorbell bursts
=========================

The mutants check of the sign-off left this mutant of the SQ context
pipeline alive, and no run of the main bench caught it::

    2,all,survived,,"rtl/nqe_ctx_pipe.sv:221: u_sqctx.u_pipe.db_source[0] stuck at 0 in
    'db_source != FROM_RAM', in the logic of u_sqctx.u_pipe.db_in_flight"

With bit 0 held low, ``db_in_flight`` follows ``db_source[1]`` alone. A
doorbell whose row is in P1 (``FROM_P3``) is then taken for a read of the
SRAM, so it waits while P3 writes, although it reads nothing. The rows from
the history registers are still seen as in flight, and every word is still
applied to the right row, so no functional check can fail. Only the rate
drops. In a burst to one SQ the fourth word stalls in the cycle in which the
first writes, and from then on the words issue every second cycle. The
design is left as it is, and the bench gets a test that times the burst.

Property and test
-----------------

*NQE specification* (Context pipeline) says that an update costs one port
cycle when it takes a forwarded row. It now also says, in one added
sentence, that a forwarded update issues even in a cycle in which P3 writes,
so the words of a burst to one queue, with no other request waiting, issue
on consecutive cycles. *NQE ports and registers* (AXI4 manager) gives 9
cycles from the doorbell write through the FIFO and decode to the SQ context
update.

``test=db_forward`` creates SQ 3 and CQ 3 of 16 entries and rings 32 words
back to back at the doorbell port, first to the SQ tail and then to the CQ
head: 31 words of value 0, which change nothing and start no fetch, and the
invalid value 40 last. The event of the last word shows at ``ch_`` that the
whole burst has been applied. The test counts the cycles from the first
word's acceptance at ``db_ready`` to that event and fails above 42 cycles: 9
for the first word, 1 for each of the 31 later words, and 2 because the test
samples both ports at ``clk`` edges. Commands on SQ 3 follow the bursts. The
test uses ports only, so it runs unchanged on the layout netlist, and it was
added to the run ``test=errors,db_burst,db_coalesce,db_cfg_read,db_forward``.

Results
-------

The mutant was applied by hand as a temporary edit of line 221. The edit
held bit 0 low only for ``DOORBELL_OFFSET`` 1000h, which is the SQ
instance, so the CQ instance stayed as designed. After the runs the edit was
reverted. On the mutant, with ``tools/rtlsim.sh`` settings (one thread,
seed 1)::

    [413] db_forward: SQ 3, 32 words applied in 70 cycles (bound 42), 6 db_clk cycles refused
    [413] ERROR db_forward: 32 words to SQ 3 took 70 cycles, bound 42 at one word per cycle
    [520] db_forward: CQ 3, 32 words applied in 41 cycles (bound 42), 0 db_clk cycles refused
    BENCH FAIL: 1 errors, first: db_forward: 32 words to SQ 3 took 70 cycles, bound 42 at one word per cycle

The same run without ``db_forward`` passes on the mutant, as in the
sign-off. The bench built with the sign-off's simulator command line also
read 70 cycles for the SQ and failed. On the design as it is::

    [384] db_forward: SQ 3, 32 words applied in 41 cycles (bound 42), 0 db_clk cycles refused
    [491] db_forward: CQ 3, 32 words applied in 41 cycles (bound 42), 0 db_clk cycles refused
    BENCH PASS

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - SQ burst
     - CQ burst
     - Verdict
   * - ``test=db_forward``
     - mutant (SQ only)
     - 70 cycles, 6 refused
     - 41 cycles
     - fail
   * - ``test=errors,db_burst,db_coalesce,db_cfg_read``
     - mutant (SQ only)
     - not run
     - not run
     - pass
   * - ``test=errors,db_burst,db_coalesce,db_cfg_read,db_forward``
     - mutant (SQ only)
     - 70 cycles
     - 41 cycles
     - fail
   * - ``test=errors,db_burst,db_coalesce,db_cfg_read,db_forward``
     - RTL
     - 41 cycles
     - 41 cycles
     - pass
   * - ``test=errors,db_burst,db_coalesce,db_cfg_read,db_forward``
     - layout netlist of the sign-off that drew the mutant, same RTL (``tools/gatesim.sh``)
     - 41 cycles
     - 41 cycles
     - pass

The sign-off's bench check (``--only bench``) on the design as it is ran
all 12 runs of the main bench and passed, with the run above at 41 cycles
for both bursts::

    PASS  bench        16 of 16 items passed, 1221 s

The time is 41 cycles at every seed tried (1 to 7) and at 20 start phases
of the burst against ``db_clk``. It does not move with the phase because the
test sees the first word's acceptance at the same ``clk`` edge at which the
FIFO's synchronizer takes the new write pointer. The test takes 0.5 s and the
whole run 2.0 s on one thread, and the gate-level run 7 s on two.

Not checked
-----------

The kill first rested on the hand-applied mutant above. The whole sign-off
of ``make signoff`` at cca1eb5 (``runs/signoff_layout_8.rst``) then drew the
same mutant and caught it, in the run with ``db_forward``::

    2,all,caught,"test=errors,db_burst,db_coalesce,db_cfg_read,db_forward","rtl/nqe_ctx_pipe.sv:221: u_sqctx.u_pipe.db_source[0] stuck at 0 ..."

and its gatesim check passed that run on both netlists from three random
starts and all ones. The bound leaves one cycle of slack over the measured
41. A change that adds two cycles or more to the doorbell path or to the
header stream fails the test, and must update the 9 cycles of *NQE ports
and registers* together with the bound. The burst words pass
through the FIFO at one per cycle and never fill the pending table on the
design as it is, so the test times a stream rather than eight words that
wait together in the table.
