Whole sign-off of run 20
========================

Layout run 20 is the layout of the release 1.1 RTL: the per-word doorbell
table, the two walk-control fixes, the die and pins of release 1.0 held
from the frozen start, the core clock at 1.110 ns and the six SRAM VSS
stripes joined. It was built from a clean checkout of 87063a3 in a new
folder with an empty home folder, by one command::

    env -i PATH=... HOME=<empty> FLOW_HOME=... PDK_ROOT=... make signoff

The command synthesized the RTL, laid out every stage to the GDS, wrote and
checked the hand-off views with the flow's IR maps (11 minutes, 12:16 to
12:27), and then ran ``signoff run signoff/nqe.toml --record -j 5`` and the
project's own scripts. CI ran beside it for 39 minutes, and other sign-off
runs of this session for most of it, so its times are those of a loaded
machine.

Constraints audits
------------------

With the core clock at 1.111 ns and the doorbell clock at 1.000 ns the
timer found no common period, and the func/SS audit of release 1.0 logged
over a thousand STA-1010 warnings. At 1.110 ns the two clocks share
111 ns, and the audits of this run logged none. The warnings were not what
made the audit slow: a search from one port took about 1.5 s on this
netlist with either period (81 ports, 117 s at 1.111 ns and 121 s at
1.110 ns, in a session of our own), and the shift-mode audit, which
never had the warning, takes as long as the functional one.

.. list-table:: Audit times (one thread each)
   :header-rows: 1

   * - Run
     - func/SS
     - shift/SS
   * - Release 1.0, ``make signoff`` at 2ceba2d
     - 27 min
     - 29 min
   * - Release 1.0 layout with the new constraints, ``--only sdc,constrained,exceptions -j 3``, loaded machine
     - 44 min
     - 47 min
   * - This run, loaded machine
     - 39 min
     - 36 min

The time-out of an audit is 60 minutes times ``patience``, now 3, so an
audit may take three hours before it fails.

Sign-off
--------

The run was stopped at the end of the working session, 2 h 35 min after it
started, while its faults check was building the six planted faults. By
then 29 checks had passed and 3 had nothing to judge. The faults and record
checks, the final verdict and the project's scripts did not finish, so
``runs/signoff.csv`` still holds the record of release 1.0. The lines that
the run printed, in its order::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 66 s
    PASS  design       14 of 14 items passed, 70 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 120 s
    PASS  placement    4 of 4 items passed, 206 s
    PASS  grid         7 of 7 items passed, 325 s
    PASS  crossings    10 of 10 items passed, 387 s
    PASS  frozen       8 of 8 items passed, 497 s
    PASS  lvs          7 of 7 items passed, 806 s
    PASS  equiv        6 of 6 items passed, 3722 s
    PASS  electrical   13 of 13 items passed, 4173 s
    PASS  parasitics   3 of 3 items passed, 4177 s
    PASS  slack        45 of 45 items passed, 4183 s
    PASS  corners      11 of 11 items passed, 4183 s
    PASS  bench        16 of 16 items passed, 4668 s
    PASS  power        4 of 4 items passed, 4857 s
    PASS  rtl          7 of 7 items passed, 5731 s
    PASS  exceptions   3 of 3 items passed, 6568 s
    PASS  constrained  19 of 19 items passed, 6569 s
    PASS  clocks       16 of 16 items passed, 6570 s
    PASS  sdc          23 of 23 items passed, 6571 s
    PASS  macros       19 of 19 items passed, 6833 s
    PASS  ir           2 of 2 items passed, 7094 s
    PASS  coverage     3 of 3 items passed, 7269 s
    PASS  routing      6 of 6 items passed, 7536 s
    PASS  gatesim      24 of 24 items passed, 8305 s
    PASS  drc          3 of 3 items passed, 8364 s
    PASS  mutants      2 of 2 items passed, 8672 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s

Items of the run, quoted from its report and from the checks' folders:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup, func, SS
     - +41.3 ps, ``u_walker.position[0]`` to ``u_walker.remaining[31]`` of walker 5
   * - Hold, func, SS / TT / FF
     - +36.8 / +23.6 / +14.1 ps, all on ``db_data[2]`` into the doorbell FIFO
   * - Setup and hold, shift, SS / FF
     - +4,630 ps (``scan_en``) / +14.1 ps
   * - Frozen interface against release 1.0
     - ports, pins, pin order, outline, M8, M9, V7 and V8: 0 changes each
   * - IR drop at the virus power (81.9 mW)
     - VSS 10.0 mV (1.43%), VDD 6.83 mV (0.98%), limit 2.4%
   * - Bench on the RTL and gatesim on both netlists
     - list turn 7, 1.000 descriptors per cycle, interval 3.31, urgent SQE read 39, list gap 334, virus 10,257 cycles
   * - Synthesized cells
     - 96,350, of which 28,103 registers

The flow's own maps at 1.25 times the virus power, from ``make ir`` in the
same command, read VDD 8.82 mV (1.26%) and VSS 13.26 mV (1.89%), with no
warning of unjoined SRAM pin metal (release 1.0: 1.02% and 1.56%, with the
warning on six VSS pins).

Project scripts
---------------

The project's scripts (``check-routed``, ``check-clock``, ``scan-flush``,
``reset-sim``) come after the sign-off run in ``make signoff`` and did not
run. Its ``make ir`` step ran before it, with the hand-off views, and
passed::

    PASS ir_VDD               7.06 mV at the virus power, 8.82 mV (1.26% of 0.7 V) at 1.25 times it (at most 3%), 271364 pins
    PASS ir_VSS               10.61 mV at the virus power, 13.26 mV (1.89% of 0.7 V) at 1.25 times it (at most 3%), 271364 pins

The hand-off check passed on all 17 views. The flow's own clock check of
the routed layout was not run for this record.

Not in this run
---------------

Two bench changes came after 87063a3, so this run did not judge them: the
scoreboard's count of first halves of split descriptors for the list turn
(6f92dd0), and ``test=db_cfg_read`` (e898dda), which catches a mutant that
this run's draw leaves to the main bench. With it the mutants check at
e898dda read 26 of 30 and 20 of 20 by the main bench alone (``--only
mutants``), against 25 of 30 at 87063a3. CI passed at 71b3307, which holds
both. ``make release`` has not been run.
