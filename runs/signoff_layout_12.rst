Whole sign-off of run 26
========================

Layout run 26 is the layout of the RTL that mends the retry fault of
release 1.3 (``runs/retry_turns.rst``), synthesized at high effort, with
the ports' nets held to their buffers through the repairs, and with the die
and pins of release 1.0. Its RTL and flow are those of abd4308. It was
built from a clean checkout of abd4308 in a new folder beside the working
copy, with ``build/`` linked to an empty scratch folder and an empty home
folder, by one command::

    env -i PATH=... HOME=<empty> FLOW_HOME=... PDK_ROOT=... PYTHON_EXE=... TMPDIR=/tmp \
        make signoff SIGNOFF_FLAGS="--record -j 8"

The command synthesized the RTL, laid out every stage to the GDS, wrote and
checked the hand-off views with the flow's IR maps, and then ran ``signoff
run signoff/nqe.toml --record -j 8``. The final DEF is byte for byte that
of the working copy's build of layout run 26 (MD5
c10a9d6dfab4dfbd4bdb028b4b9deafb). The command started at 19:13 UTC.
The layout, GDS, views and IR maps took about 10 minutes, and the sign-off
run started at about 19:23. A CI run on a clean checkout of 5256b10 ran
beside it from 19:18 to 20:52, a function run on d94bd48 from 20:58 to
about 22:10, a run of gatesim and faults on the working copy from 20:58
until it was stopped at about 21:37, and the project's own scripts in the
working copy. The most memory in use, sampled once a minute, was 35 GB of
47 until the faults check and a second CI run (from 22:32) ran together.

Sign-off
--------

The lines that the run had printed when it was stopped, in its order::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 75 s
    PASS  size         2 of 2 items passed, 83 s
    PASS  structure    7 of 7 items passed, 102 s
    PASS  grid         7 of 7 items passed, 117 s
    PASS  design       14 of 14 items passed, 143 s
    PASS  crossings    10 of 10 items passed, 359 s
    PASS  frozen       8 of 8 items passed, 404 s
    PASS  equiv        6 of 6 items passed, 618 s
    PASS  lvs          7 of 7 items passed, 723 s
    PASS  parasitics   3 of 3 items passed, 914 s
    PASS  electrical   13 of 13 items passed, 915 s
    PASS  slack        45 of 45 items passed, 927 s
    PASS  corners      11 of 11 items passed, 928 s
    PASS  power        4 of 4 items passed, 6908 s
    PASS  exceptions   3 of 3 items passed, 8834 s
    PASS  constrained  19 of 19 items passed, 8836 s
    PASS  clocks       16 of 16 items passed, 8837 s
    PASS  sdc          23 of 23 items passed, 8838 s
    PASS  ir           2 of 2 items passed, 9104 s
    ERROR coverage     1 of 2 items passed, 9111 s
    ERROR mutants      0 of 1 items passed, 9358 s
    FAIL  bench        15 of 16 items passed, 9378 s
    PASS  macros       19 of 19 items passed, 9460 s
    FAIL  gatesim      22 of 24 items passed, 9783 s
    PASS  routing      6 of 6 items passed, 9823 s
    PASS  drc          3 of 3 items passed, 9865 s
    PASS  rtl          7 of 7 items passed, 10019 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s

The faults check, which could not pass with the clean bench failing, was
still running at 23:03, when the memory in use reached 47 GB of 47 with a
CI run beside it. The run was stopped then, so it printed no verdict and
wrote neither ``report.json`` nor ``runs/signoff.csv``. The verdict would
have been SIGNOFF FAIL, since the bench failed. The failed items are the
run of the park tests alone: in the bench check, in gatesim on both
netlists from every start, and in coverage and mutants, which stop when a
run fails without a mutant. The other 11 runs of
the bench passed in each, and on both netlists they printed the figures of
release 1.3: list turn 7 cycles, 1.000 descriptors per cycle, command
interval 3.31 cycles, urgent SQE read 39 cycles, list gap 334 cycles and
9,934 virus cycles.

Items quoted from the check folders and from the quick check of the same
layout (``--only slack,electrical``, whose report gives the same slack and
hold as the timing reports of this run):

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup, func, SS / TT / FF
     - +20.2 / +168.3 / +215.0 ps; at SS ``u_core_rst_sync.sync_q2`` to ``u_db_rx.out_data[57]``
   * - Hold, func, SS / TT / FF
     - +25.2 / +19.9 / +11.5 ps
   * - Setup and hold, shift, SS / FF
     - +645 ps / +11.5 ps
   * - Electrical, SS
     - 0 pins over the slew or capacitance limit; 0 ports meet logic without a buffer
   * - IR drop at the virus power (sign-off's ``ir`` folder)
     - VDD 6.51 mV (0.93%), VSS 9.00 mV (1.29%), limit 2.4%
   * - Size
     - 99,799 cells, buffers and ties aside, against 100,000 (passed)


Bench race
----------

The bench check failed its run of the park tests, and with it every check
that reruns the bench. Under the sign-off's simulator, ``test=retry_turn``
lost head doorbells of CQ 2: a doorbell that fell due in the cycle of the
CQE was dropped when the host model had not yet taken the CQE, which that
simulator does a cycle later than the project's own simulator. With CQ 2 of
two entries no later CQE rang it again, CQ 2 stayed full, and the round
ended with "retry_turn round 0 did not drain within 4000 cycles: 40
commands open". The design did what the interface states: CQ 3's parked
completions were posted 85 and 75 cycles after its head doorbells while CQ
2 had taken 1 and 2 CQEs. ``test=retry_pass`` passed alone under the same
simulator, because its CQ 2 of eight entries is rung again by later CQEs.

d94bd48 holds a due head doorbell until the host model has taken the CQE.
The function checks of CI (lock, design, bench, mutants and coverage) were
then run on a clean checkout of d94bd48 (``make ci-function``) and passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench
     - 16 of 16 items; the run of the park tests passes
   * - Mutants, all / control
     - 30 of 30 / 19 of 20 (1 more of each proved equivalent); by the main bench alone 90% / 95%, release bars 85% / 70%
   * - Coverage, lines / branches
     - 98.5% / 97.5%; by the main bench alone 98.2% / 97.1%

The survivor, number 90 of the control draw, is the one that
``test=park_pass`` killed on the RTL of release 1.3: the load of
``park_retry_queue`` stuck on in every state of the park engine. The bench
no longer reaches the case on this RTL, and no better test was written.

Not in this run
---------------

Gatesim and faults have not run with the mended test, and no whole run has
passed on layout run 26, so it is not signed off. ``make release`` was not
run.

Project scripts
---------------

Once the sign-off run was stopped, the same command went on to the
project's scripts on the routed layout of the clean checkout. All passed
but the utilization item of ``make check-routed``::

    FAIL utilization            62.4% of the core after placement (at most 62%)
    PASS slvt_share             10315 of 126394 cells (8.2%, at most 25%)
    PASS scan_chains            16 chains hold 28544 of 28544 scan flops
    PASS scan_balance           1784 to 1784 flops a chain
    PASS sinks                  28022 register and 12 SRAM clock pins on clk, 12 of 12 SRAMs clocked
    PASS insertion_delay        323.5 ps at u_return.u_walk_ctl.ws_held_length[27]$_DFF_P_/CLK (at most 350 ps)
    PASS skew                   31.0 ps, 292.5 ps at u_fetch.g_head[69].head_q[0]$_SDFF_PP0_/CLK to 323.5 ps (at most 80 ps)
    SCAN FLUSH PASS
    RESET CHECK PASS
    RESET PHASE PASS: one lost-words event with the right count at every phase, with and without skew

The flow's IR maps, run before the sign-off with the hand-off views, read
7.81 mV on VDD and 11.49 mV on VSS at 1.25 times the virus power (1.12%
and 1.64%, at most 3%), and the hand-off check passed on all 17 views.
The cells take 62.4% of the core after routing, against 62.9% in run 23
and the 62% that the check allows. The item stays open.

``runs/layout.png`` and ``runs/placed.png`` (drawn by ``make picture`` and
scaled to 600 pixels) and ``runs/ir_vdd.png`` and ``runs/ir_vss.png`` (the
flow's maps at 1.25 times the virus power) now show layout run 26.
