Age matrix checks
=================

The context pipeline orders the words of its pending table with two 8 by 8
matrices. ``pending_older[a][b]`` is set when entry ``a`` is older than entry
``b``, and ``pending_ahead[a][b]`` when ``a`` is also a word of ``b``'s queue.
Both are written when a word enters, and neither is cleared when a word
leaves, so only the bits between valid entries carry meaning. The review of
the doorbell table (*Design review*, D8) found that nothing checked them. The
testbench checker ``nqe_tb_age_check`` (``tb/nqe_tb_age_check.sv``) now does,
without any change to the RTL.

Checker
-------

A ``bind`` in the checker's file places one instance in every
``nqe_ctx_pipe``, so both tables are checked (``u_sqctx.u_pipe`` and
``u_cqctx.u_pipe``). The checker keeps its own arrival count for each entry,
written when ``allocate`` takes it. From the first reset on it checks the
following on every rising clock edge, on the values of the cycle that ends
there. Unless noted, ``a`` and ``b`` are two different valid entries.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule
     - Why it must hold
   * - ``older[a][a]`` and ``ahead[a][a]`` are clear, valid or free
     - A word clears its own row on entry and sets only the other entries'
       bits in its column
   * - Exactly one of ``older[a][b]`` and ``older[b][a]`` is set
     - The later word sets the earlier one's bit and clears its own
   * - ``older[a][b]`` is set exactly when ``a`` arrived first
     - The order is the order of arrival, which also makes it transitive
   * - ``ahead[a][b]`` implies ``older[a][b]`` and equal queue IDs
     - ``ahead`` is written only from the match of the entering word's queue
   * - ``older[a][b]`` with equal queue IDs implies ``ahead[a][b]``
     - Every older word of the same queue was valid when ``b`` entered
   * - ``oldest`` is exactly one entry while any is valid, none when the
       table is empty, and that entry arrived first
     - The doorbell request takes the oldest word
   * - The ``oldest`` entry is also marked in ``pending_first``
     - The oldest word of the table is the oldest of its queue
   * - ``pending_first[a]`` is set exactly when no valid word of ``a``'s
       queue is older, at most once per queue, never on a free entry
     - A fetch, post or configuration read takes only the oldest word of
       its queue
   * - ``allocate`` is at most one free entry, ``remove`` at most one valid
       entry, and neither is unknown
     - One word enters and one leaves per cycle at most

A firing goes through ``report_error`` of the testbench package, so it
counts toward the run's errors and the run ends in ``BENCH FAIL``. Each
message names the table's instance. At the end of a run each checker prints
how much it saw, for example::

    age check nqe_tb.dut.u_sqctx.u_pipe.u_age_check: 18634 cycles, 481 words, at most 8 entries and 3 of one queue
    age check nqe_tb.dut.u_cqctx.u_pipe.u_age_check: 18634 cycles, 644 words, at most 8 entries and 3 of one queue

Where it runs
-------------

The checker's file is listed in ``tb/files.f`` and in the bench files of
``design.json``, after the AXI4 checker.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Build
     - Checker
     - Note
   * - Main testbench on the RTL in the simulator (the probe scripts and
       any run of ``tb/files.f`` with ``rtl/files.f``)
     - both tables
     -
   * - Sign-off's bench check, all twelve runs
     - both tables
     - Verilator build of sign-off
   * - Sign-off's coverage and mutant checks
     - both tables
     - same bench on the RTL, not run here
   * - Sign-off's gate-level and activity runs
     - none
     - the RTL is compiled beside the netlist, but the netlist's
       ``nqe_top`` is the one placed, so ``nqe_ctx_pipe`` has no instance
       and the bind places nothing
   * - IR-drop activity run of the layout netlist (``make ir``)
     - none
     - no RTL is compiled, and the simulator only warns that the bind's
       target is missing
   * - Directed testbench (``nqe_directed_tb``)
     - none
     - it has its own error count and does not list the file

The two netlist cases were tried before the change went in, each with the
first line of the layout netlist's ``nqe_top`` as a stub in front of the
bench. Sign-off's Verilator flags built it without an error (lint only,
303 s), and the simulator elaborated the ``make ir`` file list with the one
warning.

Failures on planted edits
-------------------------

Each edit of ``rtl/nqe_ctx_pipe.sv`` was made by hand, run with
``test=basic`` in the simulator and reverted, and the RTL is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Edit
     - With the checker
     - Without it
   * - ``pending_ahead[other][entry] <= pending_valid[other]`` (words of
       other queues marked ahead)
     - ``BENCH FAIL``, 31 errors, first at cycle 528
     - ``BENCH PASS``
   * - Row of an entering word not cleared in ``pending_older``
     - ``BENCH FAIL``, first at cycle 528
     - ``BENCH PASS``

With the first edit the run printed::

    [528] ERROR pending table nqe_tb.dut.u_sqctx.u_pipe.u_age_check: first[0] is 0 for queue 0
    [528] ERROR pending table nqe_tb.dut.u_sqctx.u_pipe.u_age_check: ahead[1][0] set with older 1, queues 3 and 0
    [529] ERROR pending table nqe_tb.dut.u_sqctx.u_pipe.u_age_check: ahead[0][2] set with older 1, queues 0 and 3
    [533] stopping after 20 errors
    BENCH FAIL: 31 errors, first: pending table nqe_tb.dut.u_sqctx.u_pipe.u_age_check: first[0] is 0 for queue 0

and with the second::

    [528] ERROR pending table nqe_tb.dut.u_sqctx.u_pipe.u_age_check: oldest 00000011 is not one entry (valid 00000011)
    [528] ERROR pending table nqe_tb.dut.u_sqctx.u_pipe.u_age_check: oldest is entry 0 but entry 1 came first
    [528] ERROR pending table nqe_tb.dut.u_sqctx.u_pipe.u_age_check: entries 0 and 1: older[0][1] 1, older[1][0] 1

Without the checker, the port-level checks of ``test=basic`` passed on both
edits. The other runs were not tried on them.

Clean runs
----------

All twelve runs of the main testbench pass in the simulator with the
checker, each on two cores, in 24.1 s together against 20.9 s without it.
The closing lines show what each table reached.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Run
     - Result
     - SQ table (words, most entries, most of one queue)
     - CQ table (words, most entries, most of one queue)
   * - ``test=basic``
     - pass
     - 120, 8, 4
     - 118, 2, 2
   * - ``test=prp``
     - pass
     - 124, 7, 3
     - 134, 1, 1
   * - ``test=sgl,early_end,sgl_drain,sgl_drain:2``
     - pass
     - 438, 8, 4
     - 714, 1, 1
   * - ``test=errors,db_burst,db_coalesce,db_cfg_read,db_forward``
     - pass
     - 481, 8, 3
     - 644, 8, 3
   * - ``test=arb,class_order,class_split``
     - pass
     - 272, 8, 3
     - 782, 1, 1
   * - ``test=cqfull,park_join,park_stall``
     - pass
     - 112, 4, 2
     - 419, 4, 2
   * - ``test=msix,msix_meet``
     - pass
     - 169, 8, 4
     - 169, 2, 2
   * - ``test=reset``
     - pass
     - 575, 8, 4
     - 686, 2, 1
   * - ``test=order,sqe_stream,urgent_stream:1,urgent_stream:2``
     - pass
     - 2069, 8, 4
     - 2234, 3, 3
   * - ``test=rate``
     - pass
     - 700, 8, 7
     - 700, 8, 3
   * - ``test=list_rate:1,list_rate:4,list_rate:7``
     - pass
     - 21, 1, 1
     - 87, 1, 1
   * - ``test=virus``
     - pass
     - 640, 6, 3
     - 640, 2, 1

Sign-off's bench check (``signoff run signoff/nqe.toml --only bench -j 2``,
pinned to two cores) built the checker into its own bench, and every one of
its twelve logs holds both closing lines and ``BENCH PASS``. It passed in
1,614 s, nearly all of it the build, with the same figures as before the
change::

    PASS  bench        16 of 16 items passed, 1614 s
    figures: bench_urgent_sqe_ar_cycles=39 bench_list_gap_cycles=334 bench_cmd_interval_cycles=3.31 bench_list_desc_per_cycle=1 bench_list_turn_cycles=7 bench_cycles=10257

Its closing counts differ from the simulator's in several runs (18,733
against 18,634 cycles in the doorbell run, and 1,983 against 2,069 SQ words
in ``test=order,sqe_stream,urgent_stream:1,urgent_stream:2``). The two
builds do not run cycle for cycle alike, and the cause was not looked into. Coverage, mutants, gate-level runs and the planted faults
of sign-off were not run for this change.

Limits
------

The checker sees only the matrices and the signals derived from them. It
does not check that the word taken by a request carries the right value,
which the scoreboard does at the ports. Its arrival count follows the RTL's
own ``allocate``, so it checks the order the matrices keep, not which free
entry a word takes. The CQ table holds at most 2 words in ``test=basic``, and the
full table and deep queues are reached only in the doorbell runs. The
checker arms at the first reset it sees, and a run that never resets checks
nothing, which its closing line shows as 0 cycles. The directed testbench
and every netlist run go without it.
