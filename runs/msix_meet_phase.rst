MSI-X table read against an SQE read, across doorbell-clock phases
=================================================================

``test=msix_meet`` holds an MSI-X table read at the read queue's input
behind two SQE reads while AR is low, rings another SQ and raises AR one
cycle later in each trial. Once the SQE read has reached the queue's input,
it must reach AR ahead of the table read (review finding Q9). The planted
fault ``tests/faults/msix_meet.patch`` lets the table read take the place
while the SQE read is at the input.

Cause
-----

Sign-off's faults check, run alone on 03c73de (``--only faults -j 2``),
failed on this fault: with the fix taken out, no run of the bench failed
in sign-off's simulator, while the team's simulator failed the trial in
which AR rose 18 cycles after the ring::

    FAIL  faults       5 of 6 items passed, 4852 s
            fail msix_meet: no item of bench went from pass to fail

The cycle in which the rung SQE read reaches the queue's input depends on
the phase of ``db_clk`` at the ring, because the doorbell crosses into the
core clock through a synchronizer. The two simulators order the two clocks'
edges differently by a fraction of a period, so in sign-off's simulator the
trial at 18 cycles met an SQE read that was already past the input, and the
trial at 17 cycles one that had not yet reached it. One sweep of nine
trials met the contested cycle only at some phases.

Fix
---

The sweep is repeated with the ring delayed by one to eight further
``clk`` cycles. Each cycle moves the ring by a ninth of a ``db_clk``
period (1.111 ns against 1.000 ns), so the nine sweeps cover the period.
The SQE read alone is timed at the same nine delays, so the window in which
the bench judges the order still starts only where the SQE read must be at
the input. The repeated sweeps cover AR rising 17 to 20 cycles after the
ring, around that window. The run has 41 trials and grows from about 9,000
to 26,000 cycles.

Results
-------

Both simulators, seed 1, ``+period_ns=1.111`` as in sign-off. Sign-off's
simulator was built by hand with the command lines of its bench check.

.. list-table::
   :header-rows: 1

   * - Simulator
     - RTL
     - One sweep
     - Nine sweeps
   * - Team simulator
     - as designed
     - pass
     - pass, 33 of 41 trials with both reads pending
   * - Team simulator
     - fault planted
     - fail (trial at 18 cycles)
     - fail
   * - Sign-off's simulator
     - as designed
     - pass
     - pass, 32 of 41 trials with both reads pending
   * - Sign-off's simulator
     - fault planted
     - pass
     - fail, 8 errors

With the fault in sign-off's simulator the first sweep still passes, and
the later ones fail::

    [10697] AR raised 18 cycles after the ring (shift 1): SQE read at AR 3 cycles after the rise, table read 2
    [10697] ERROR msix meet: table read at AR ahead of an SQE read rung 18 cycles before AR rose

The whole faults check has not yet been run with this change; it runs in
the next whole sign-off.
