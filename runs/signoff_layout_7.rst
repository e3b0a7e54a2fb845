Release sign-off of run 19
==========================

Layout run 19 (RTL a90c6b7, flow 45547e9) was built again from a clean
checkout of 2ceba2d, which holds the corrected bump feed points, in a new
folder with an empty home folder. One command did everything::

    env -i PATH=... HOME=<empty> FLOW_HOME=... PDK_ROOT=... make signoff

It synthesized the RTL, laid out every stage to the GDS, wrote and checked
the hand-off views, ran ``signoff run signoff/nqe.toml --record -j 5`` and
then the project's own scripts. The whole command took 130 minutes, of
which the sign-off run took 112, and it ended with exit code 0.

Sign-off
--------

::

    PASS  crossings    10 of 10 items passed, 1339 s
    PASS  lvs          7 of 7 items passed, 1512 s
    PASS  equiv        6 of 6 items passed, 1953 s
    PASS  slack        45 of 45 items passed, 3749 s
    PASS  ir           2 of 2 items passed, 4571 s
    PASS  gatesim      24 of 24 items passed, 4896 s
    PASS  drc          3 of 3 items passed, 6191 s
    PASS  mutants      2 of 2 items passed, 6703 s
    PASS  clocks       16 of 16 items passed, 6749 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=95974 die_area_um2=50730 ... power_mw=80.815 period_ns=1.111 setup_slack_ns=0.034303 hold_slack_ns=0.013264 ... die_aspect=1.6011
    SIGNOFF PASS nqe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures that the run wrote to ``runs/signoff.csv`` are byte for byte
those of the record already committed from the earlier whole run of the
same layout (``runs/signoff_layout_6.rst``), so the file did not change. The
IR group, which stopped in that earlier run, passed with the feed points
taken from the grid's DEF::

    drop/VDD 0.83686 % (at most 2.4), 5.86 mV at clkbuf_leaf_160_clk_trunk_015389 (128.628, 177.39)
    drop/VSS 1.1879 % (at most 2.4), 8.31 mV at clkbuf_leaf_308_clk_trunk_015389 (249.696, 177.12)

Other items of the run, quoted from its report:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup, func, SS
     - +34.3 ps, ``m_axi_awready`` to ``u_wrq.outstanding[2]``
   * - Hold, func, SS / TT / FF
     - +31.9 / +22.2 / +13.3 ps
   * - Setup and hold, shift, SS / FF
     - +4,856 ps / +13.3 ps
   * - Port register skew, func, SS (clk / db_clk)
     - 16.8 / 3.5 ps, 0 of 1,052 and 0 of 526 registers over
   * - Clock pin slew, TT
     - 37.5 ps, 0 of 27,995 pins over
   * - Mutants, all / control (main and extra bench)
     - 30 of 30 / 20 of 20
   * - Coverage, lines / branches (main and extra bench)
     - 98.2% / 97.4%
   * - LVS
     - 0 shorts, 0 of 124,359 nets open
   * - Equivalence with the synthesized netlist
     - 27,995 of 27,995 registers, 638 of 638 outputs

The shift-mode figures are the check's own items. The record of the
earlier run (``runs/signoff_layout_6.rst``) and the README quoted +9,611 ps
and +50.9 ps for shift setup and hold, which are the first paths of the
shift reports (``timing/shift/SS/setup.rpt`` and ``timing/shift/FF/hold.rpt``)
and not the worst. The worst shift setup path runs from a lockup latch
(``scan_lockup_0_0``) at SS, and the worst shift hold path is the same
``db_data[13]`` input path as in functional mode.

Project scripts
---------------

The same command then ran the project's scripts on the routed layout, and
each passed::

    PASS east_strip             0 cells east of the staging column, 4 staging banks
    PASS scan_chains            16 chains hold 27986 of 27986 scan flops
    PASS insertion_delay        321.5 ps at u_return.u_rdq.g_entry[14].payload[10]$_DFF_P_/CLK (at most 350 ps)
    PASS skew                   41.7 ps, 279.8 ps at u_return.u_rdq.poster_free_id[3]$_DFF_P_/CLK to 321.5 ps (at most 80 ps)
    SCAN FLUSH PASS
    RESET CHECK PASS
    PASS ir_VDD 35728 tiles, worst 7.12 mV
    PASS ir_VSS 35759 tiles, worst 10.89 mV

The flow's IR maps at 1.25 times the virus power read VDD 1.02% and VSS
1.56% of 0.7 V.

Sign-off's gatesim check ran the bench's runs on the synthesized and on the
final netlist from three random starts and from all ones. Every run printed
the same figures as the RTL bench: list turn 7 cycles, 1.000 descriptors per
cycle, command interval 3.34 cycles, urgent SQE read 36 cycles, list gap 27
cycles and 11,443 virus cycles.

Release run
-----------

The commit that records the run above, dfe70e1, is the release commit. It
was cloned again into a new folder and ``make release`` was run there as
one command with an empty home folder. The command rebuilt every stage to
the GDS and the hand-off views and ran ``signoff run signoff/nqe.toml
--release -j 5``, which judges the release bars (the main bench alone for
mutants and coverage) and compares the figures with the committed record.
It took 140 minutes, with CI running beside it for the first 34, and ended
with exit code 0::

    PASS  ir           2 of 2 items passed, 5763 s
    PASS  gatesim      24 of 24 items passed, 6206 s
    PASS  drc          3 of 3 items passed, 7115 s
    PASS  clocks       16 of 16 items passed, 7511 s
    PASS  mutants      2 of 2 items passed, 7553 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS nqe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Release bars
   :header-rows: 1

   * - Item
     - Release run
     - Bar
   * - Mutants, all, main bench alone
     - 27 of 30 (90%)
     - 85%
   * - Mutants, control, main bench alone
     - 20 of 20
     - 70%
   * - Coverage, lines, main bench alone
     - 98.0% (2,874 of 2,933)
     - 90%
   * - Coverage, branches, main bench alone
     - 97.1% (1,394 of 1,435)
     - 90%
   * - Record
     - every figure equal to ``runs/signoff.csv``
     - within 2%

The timing, IR, DRC, LVS and clock items gave the same figures as the
record run. CI (``.ci/run`` on a clean clone with an empty home folder)
passed on dfe70e1 in 34 minutes.
