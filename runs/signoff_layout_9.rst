Whole sign-off of run 21
========================

Layout run 21 is the layout of release 1.2: the RTL of release 1.1 with the
four interface faults mended (``runs/interface_faults.rst``), with the flow
and the die and pins of release 1.1. Its RTL and flow are those of 125cb4e;
the next commit, 7fc2d64, changes the documents and run records only. It
was built from a clean checkout of 7fc2d64 in a new folder beside the
working copy, with ``build/`` linked to an empty scratch folder and an empty
home folder, by one command::

    env -i PATH=... HOME=<empty> FLOW_HOME=... PDK_ROOT=... make signoff

The command synthesized the RTL, laid out every stage to the GDS, wrote and
checked the hand-off views with the flow's IR maps, and then ran ``signoff
run signoff/nqe.toml --record -j 5`` and the project's own scripts. The
final DEF is byte for byte that of the other builds of layout run 21 (MD5
e2871440f62c8a856d8c2c1c2d7d67b1). The command ran from 14:12 to 18:45 UTC
(273 minutes): 6.5 minutes for synthesis, layout, GDS, views and IR maps,
266 minutes for the sign-off run and about 6 for the project's scripts. CI
(``.ci/run`` on another clean checkout of 7fc2d64) ran beside it from 15:51
to 16:41 and passed. The faults check, which builds the bench once for each
of the nine fault patches and once clean, ran last for 98 minutes, most of
it in single-threaded compiles of the bench.

Sign-off
--------

The lines that the run printed, in its order::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 26 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 51 s
    PASS  placement    4 of 4 items passed, 130 s
    PASS  design       14 of 14 items passed, 160 s
    PASS  crossings    10 of 10 items passed, 206 s
    PASS  frozen       8 of 8 items passed, 241 s
    PASS  lvs          7 of 7 items passed, 468 s
    PASS  grid         7 of 7 items passed, 2452 s
    PASS  electrical   13 of 13 items passed, 2657 s
    PASS  parasitics   3 of 3 items passed, 2659 s
    PASS  slack        45 of 45 items passed, 2665 s
    PASS  corners      11 of 11 items passed, 2665 s
    PASS  equiv        6 of 6 items passed, 2671 s
    PASS  rtl          7 of 7 items passed, 3117 s
    PASS  bench        16 of 16 items passed, 6700 s
    PASS  power        4 of 4 items passed, 7060 s
    PASS  ir           2 of 2 items passed, 8262 s
    PASS  coverage     3 of 3 items passed, 8281 s
    PASS  macros       19 of 19 items passed, 8443 s
    PASS  routing      6 of 6 items passed, 9015 s
    PASS  gatesim      24 of 24 items passed, 9385 s
    PASS  exceptions   3 of 3 items passed, 9420 s
    PASS  constrained  19 of 19 items passed, 9421 s
    PASS  clocks       16 of 16 items passed, 9421 s
    PASS  sdc          23 of 23 items passed, 9422 s
    PASS  drc          3 of 3 items passed, 9691 s
    PASS  mutants      2 of 2 items passed, 9877 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    ERROR faults       8 of 9 items passed, 5863 s
            error wrr_in_flight: tests/faults/wrr_in_flight.patch must say in its first lines that it is a deliberate test bug
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL nqe (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record

The verdict is SIGNOFF FAIL, on one item of the faults check: the fault
patch ``tests/faults/wrr_in_flight.patch`` began with the diff itself, and
the faults check requires a patch to say in its first lines that it is a
deliberate test bug. The check therefore did not apply that patch, and the
run is not a sign-off of release 1.2. The other eight patches each failed
the bench, the clean bench passed, and every other check passed or had
nothing to judge. ``signoff/pending`` is empty, and the frozen and lock
checks were judged. The patch now opens with that line (c161cef); the RTL,
the bench, the constraints and the layout are unchanged by it.

The faults check alone was then run on a clean checkout of c161cef
(``signoff run signoff/nqe.toml --only faults -j 10``, 18:55 to 20:04 UTC)
and passed 9 of 9 items::

    PASS  faults       9 of 9 items passed, 4170 s
    SIGNOFF PARTIAL nqe (not signed off): 1 passed; not run: ...

``wrr_in_flight`` failed the bench in ``test=arb_burst`` (with AB 1,
weights 256:1:1 and 12 SQs a class, low got 46 grants against 67 high), as
it must. A ``--only`` run ends PARTIAL, so this does not sign off release
1.2: the whole run on one commit is still owed.

The run wrote ``runs/signoff.csv``, which replaces the record of release
1.1 (synthesized cells 97,493 against 96,338, setup +44.8 against +41.3 ps,
hold +12.5 against +14.1 ps, virus power 82.3 against 81.9 mW, virus run
10,252 against 10,257 cycles; the other bench figures unchanged).

Items of the run, quoted from its report:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup, func, SS / TT / FF
     - +44.8 / +167.7 / +213.8 ps; at SS ``u_walker.buffer_busy[1]`` of walker 1 to ``u_walk_ctl.job_info[0]``
   * - Hold, func, SS / TT / FF
     - +34.3 / +23.4 / +12.5 ps; at FF ``m_axi_rvalid`` to ``u_rret.beat_valid``
   * - Setup and hold, shift, SS / FF
     - +841 ps (recovery from ``rst_n``) / +12.5 ps
   * - Port register skew, func, SS (``clk`` / ``db_clk``)
     - 12.7 / 3.8 ps, 0 of 1,049 and 0 of 523 registers over
   * - Clock pin slew, TT
     - 42.2 ps, 0 of 28,121 pins over (at most 60 ps)
   * - Frozen interface against release 1.0
     - ports, pins, pin order, outline, M8, M9, V7 and V8: 0 changes each
   * - Power at the virus activity, TT
     - 82.3 mW, of which the SRAMs 58.2 mW, clock 6.8 mW, leakage 1.8 mW
   * - IR drop at the virus power
     - VSS 10.4 mV (1.48%), VDD 6.65 mV (0.95%), limit 2.4%
   * - Faults planted by ``tests/faults/``
     - 8 of 9 fail the bench (``walk_request_starved``, ``class_split``, ``sqe_stream``, ``owed_before_chunks``, ``db_coalesce``, ``msix_meet``, ``stale_walk_request``, ``list_response``); ``wrr_in_flight`` not applied (above); the clean bench passes
   * - Mutants, all / control
     - 30 of 30 / 20 of 20 (1 more of each proved equivalent); by the main bench alone 90% / 100%, release bars 85% / 70%
   * - Coverage, lines / branches
     - 98.7% / 97.8%; by the main bench alone 98.5% / 97.5%
   * - LVS
     - 0 shorts, 0 of 127,184 nets open
   * - Equivalence with the synthesized netlist
     - 28,120 of 28,120 registers, 638 of 638 outputs, 2,070 of 2,070 macro inputs
   * - Synthesized cells
     - 97,493 standard cells (97,505 with the 12 SRAMs); 97,245 buffers and ties aside, against the size check's 100,000

Sign-off's bench check ran the bench's 12 runs on the RTL, and its gatesim
check ran them on the synthesized and the final netlist from three random
starts and from all ones. Every run gave the same figures: list turn 7
cycles, 1.000 descriptors per cycle, command interval 3.31 cycles, urgent
SQE read 39 cycles from doorbell to AR, list gap 334 cycles and 10,252
virus cycles.

Project scripts
---------------

The flow's IR maps ran before the sign-off run, with the hand-off views,
and passed; the hand-off check passed on all 17 views::

    PASS ir_VDD               7.06 mV at the virus power, 8.83 mV (1.26% of 0.7 V) at 1.25 times it (at most 3%), 270719 pins
    PASS ir_VSS               11.27 mV at the virus power, 14.08 mV (2.01% of 0.7 V) at 1.25 times it (at most 3%), 270719 pins

After the sign-off run the same command ran the project's scripts on the
routed layout, and each passed::

    PASS utilization            61.7% of the core after placement (at most 62%)
    PASS slvt_share             10597 of 124498 cells (8.5%, at most 25%)
    PASS macro_halo             0 cells within 2.0 um of a macro
    PASS east_strip             0 cells east of the staging column, 4 staging banks
    PASS pin_sides              1083 pins
    PASS scan_chains            16 chains hold 28112 of 28112 scan flops
    PASS scan_balance           1757 to 1757 flops a chain
    PASS sinks                  27590 register and 12 SRAM clock pins on clk, 12 of 12 SRAMs clocked
    PASS insertion_delay        325.4 ps at u_return.u_walk_ctl.job_state[52]$_DFF_P_/CLK (at most 350 ps)
    PASS skew                   34.5 ps, 290.9 ps at u_cpl.gen_entry[2].cid[5]$_DFF_P_/CLK to 325.4 ps (at most 80 ps)
    SCAN FLUSH PASS
    RESET CHECK PASS
    RESET PHASE PASS: one lost-words event with the right count at every phase, with and without skew

``scripts/rate_probe.sh`` on the same RTL, in the working copy: 1.000
descriptors per cycle and a list turn of 7 cycles at seeds 1 to 12 and 14
to 20, and 0.998 at seed 13.

Not in this run
---------------

``make release``, which runs the sign-off with the release bars against the
committed record, has not been run on release 1.2, and no whole sign-off
run has passed on release 1.2: at the run time above (about four and a half
hours) a second whole run did not fit in the working session after this one.
