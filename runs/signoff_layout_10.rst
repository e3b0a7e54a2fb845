Whole sign-off of run 22
========================

Layout run 22 is the layout of release 1.2: the RTL of layout run 21 with
the weighted turn passed by entries (``runs/wrr_turn_end.rst``), with the
flow and the die and pins of run 21. Its RTL and flow are those of 1488bfd.
The next commit, 3168349, changes the interface and the integration notes
only. It was built from a clean checkout of 3168349 in a new folder beside
the working copy, with ``build/`` linked to an empty scratch folder and an
empty home folder, by one command::

    env -i PATH=... HOME=<empty> FLOW_HOME=... PDK_ROOT=... PYTHON_EXE=... \
        make signoff SIGNOFF_FLAGS="--record -j 8"

The command synthesized the RTL, laid out every stage to the GDS, wrote and
checked the hand-off views with the flow's IR maps, and then ran ``signoff
run signoff/nqe.toml --record -j 8`` and the project's own scripts. Eight
jobs in place of the Makefile's five only change how many checks run side
by side. The final DEF is byte for byte that of the working copy's build of
layout run 22 (MD5 25a45486497c4ddbccdd5adae0bd0bf5). The command ran from
22:58 to 03:10 UTC (252 minutes): about 6 minutes for synthesis, layout,
GDS, views and IR maps, about 242 for the sign-off run and 4 for the
project's scripts. The faults check, which builds the bench once for each
of the ten fault patches and once clean, ran last for 109 minutes. CI
(``.ci/run`` on another clean checkout of 3168349) ran beside it from 23:18
to 00:10 and passed. The most memory in use on the machine, sampled once a
minute, was 32 GB, with CI running.

Sign-off
--------

The lines that the run printed, in its order::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 54 s
    PASS  size         2 of 2 items passed, 59 s
    PASS  structure    7 of 7 items passed, 76 s
    PASS  grid         7 of 7 items passed, 83 s
    PASS  design       14 of 14 items passed, 190 s
    PASS  crossings    10 of 10 items passed, 275 s
    PASS  frozen       8 of 8 items passed, 324 s
    PASS  equiv        6 of 6 items passed, 503 s
    PASS  lvs          7 of 7 items passed, 608 s
    PASS  parasitics   3 of 3 items passed, 818 s
    PASS  electrical   13 of 13 items passed, 818 s
    PASS  slack        45 of 45 items passed, 826 s
    PASS  corners      11 of 11 items passed, 826 s
    PASS  rtl          7 of 7 items passed, 5311 s
    PASS  exceptions   3 of 3 items passed, 6450 s
    PASS  constrained  19 of 19 items passed, 6451 s
    PASS  clocks       16 of 16 items passed, 6451 s
    PASS  sdc          23 of 23 items passed, 6452 s
    PASS  bench        16 of 16 items passed, 6976 s
    PASS  macros       19 of 19 items passed, 6989 s
    PASS  power        4 of 4 items passed, 7201 s
    PASS  coverage     3 of 3 items passed, 7210 s
    PASS  ir           2 of 2 items passed, 7507 s
    PASS  gatesim      24 of 24 items passed, 7588 s
    PASS  routing      6 of 6 items passed, 7653 s
    PASS  drc          3 of 3 items passed, 7756 s
    PASS  mutants      2 of 2 items passed, 7896 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       10 of 10 items passed, 6535 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nqe: 30 passed; not applicable: antenna, rebuilt, levels, record

The verdict is SIGNOFF PASS. ``signoff/pending`` is empty, and the frozen
and lock checks were judged. Every fault patch failed the bench, and the
clean bench passed. ``wrr_turn_end`` failed ``test=arb_turn`` with 22
errors, the first being "low SQ 21 granted at cycle 46288, 4 cycles into
the turn of medium before medium waited 16 cycles", and ``wrr_in_flight``
failed ``test=arb_burst`` (with weights 256:1:1 and 12 SQs a class, medium
got 44 grants against 66 high).

The run rewrote ``runs/signoff.csv``. Against the record of layout run 21:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 22
   * - Synthesized cells
     - 97,493
     - 97,746
   * - Setup slack, SS
     - +44.8 ps
     - +39.4 ps
   * - Hold slack, worst corner
     - +12.5 ps
     - +5.3 ps
   * - Power at the virus activity, TT
     - 82.3 mW
     - 82.1 mW
   * - Power-virus run
     - 10,252 cycles
     - 9,934 cycles
   * - Wire length
     - 1.222 m
     - 1.213 m

The other bench figures are unchanged. Items of the run, quoted from its
report:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup, func, SS / TT / FF
     - +39.4 / +169.1 / +214.8 ps; at SS ``u_walker.remaining[0]`` of walker 2 to its ``mdts_fail``
   * - Hold, func, SS / TT / FF
     - +33.8 / +20.5 / +5.3 ps; at FF ``m_axi_rdata[96]`` to ``u_rret.beat_data[96]``
   * - Setup and hold, shift, SS / FF
     - +651 ps (recovery from ``rst_n``) / +5.3 ps
   * - Port register skew, func, SS (``clk`` / ``db_clk``)
     - 9.2 / 3.2 ps, 0 of 1,050 and 0 of 523 registers over
   * - Clock pin slew, TT
     - 39.9 ps, 0 of 28,125 pins over (at most 60 ps)
   * - Frozen interface against release 1.0
     - ports, pins, pin order, outline, M8, M9, V7 and V8: 0 changes each
   * - Power at the virus activity, TT
     - 82.1 mW, of which the SRAMs 58.2 mW, clock 6.6 mW, leakage 1.8 mW
   * - IR drop at the virus power
     - VSS 8.97 mV (1.28%) at (249.7, 177.1) um, VDD 6.19 mV (0.88%), limit 2.4%
   * - Faults planted by ``tests/faults/``
     - 10 of 10 fail the bench; the clean bench passes
   * - Mutants, all / control
     - 30 of 30 / 20 of 20 (1 more of each proved equivalent); by the main bench alone 90% / 100%, release bars 85% / 70%
   * - Coverage, lines / branches
     - 98.6% / 97.7%; by the main bench alone 98.3% / 97.3%
   * - LVS
     - 0 shorts, 0 of 127,525 nets open
   * - Equivalence with the synthesized netlist
     - 28,125 of 28,125 registers, 638 of 638 outputs, 2,070 of 2,070 macro inputs
   * - Synthesized cells
     - 97,746 standard cells (97,758 with the 12 SRAMs); 97,418 buffers and ties aside, against the size check's 100,000

Sign-off's bench check ran the bench's 12 runs on the RTL, and its gatesim
check ran them on the synthesized and the final netlist from three random
starts and from all ones. Every run gave the same figures: list turn 7
cycles, 1.000 descriptors per cycle, command interval 3.31 cycles, urgent
SQE read 39 cycles from doorbell to AR, list gap 334 cycles and 9,934
virus cycles.

Project scripts
---------------

The flow's IR maps ran before the sign-off run, with the hand-off views,
and passed, and the hand-off check passed on all 17 views::

    PASS ir_VDD               6.26 mV at the virus power, 7.82 mV (1.12% of 0.7 V) at 1.25 times it (at most 3%), 270020 pins
    PASS ir_VSS               9.23 mV at the virus power, 11.54 mV (1.65% of 0.7 V) at 1.25 times it (at most 3%), 270020 pins

After the sign-off run the same command ran the project's scripts on the
routed layout, and each passed::

    PASS utilization            61.7% of the core after placement (at most 62%)
    PASS slvt_share             10658 of 124867 cells (8.5%, at most 25%)
    PASS macro_halo             0 cells within 2.0 um of a macro
    PASS east_strip             0 cells east of the staging column, 4 staging banks
    PASS pin_sides              1083 pins
    PASS scan_chains            16 chains hold 28116 of 28116 scan flops
    PASS scan_balance           1757 to 1758 flops a chain
    PASS sinks                  27594 register and 12 SRAM clock pins on clk, 12 of 12 SRAMs clocked
    PASS insertion_delay        322.8 ps at u_return.g_walker[3].u_walker.buffer0[42]$_DFF_P_/CLK (at most 350 ps)
    PASS skew                   29.8 ps, 293.0 ps at u_sqe_mover.gen_record[0].value[340]$_DFF_P_/CLK to 322.8 ps (at most 80 ps)
    SCAN FLUSH PASS
    RESET CHECK PASS
    RESET PHASE PASS: one lost-words event with the right count at every phase, with and without skew

``scripts/rate_probe.sh`` on the RTL of 1488bfd, in the working copy:
1.000 descriptors per cycle and a list turn of 7 cycles at seeds 1 to 12
and 14 to 20, and 0.998 at seed 13, as on the RTL of run 21.

Not in this run
---------------

``make release``, which runs the sign-off with the release bars against the
committed record, has not been run on release 1.2: at the run time above
(over four hours) a second whole run did not fit in the working session
after this one.
