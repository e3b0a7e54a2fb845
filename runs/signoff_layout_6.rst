The release layout
==================

Layout run 19 in ``runs/table.rst`` carries the RTL of a90c6b7: the walker
and read-queue changes for one descriptor per cycle at every seed and for
the class order at the AXI port, with the fixes of their design review
(``doc/design_review.rst``). The flow is that of run 18 with 15 ps of hold
kept after routing. The layout was rebuilt from a clean checkout of 45547e9
in a folder of its own, with an empty home folder, by ``make signoff``; the
flow is deterministic, and the synthesized netlist and the final DEF came
out bit for bit equal to those of the working copy.

That ``make signoff`` built every stage, the GDS and the hand-off views, and
ran the project's own scripts, which all passed. Its sign-off command had
been given ``--release`` and ``--record`` together, which the command
refuses::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The Makefile now gives ``--record`` to ``make signoff`` and the release bars
to ``make release``. The whole sign-off was then run with ``--record`` on the
same build, the command that ``make signoff`` now runs.

Whole run with ``--record``
---------------------------

``signoff run signoff/nqe.toml --record -j 5`` on that build took 133
minutes. Every check passed but one item of the IR group, which could not
run::

    ERROR ir           1 of 2 items passed, 5016 s
            error drop/VSS: power.sources: ['M9', 69.062, 6.0] lies on no wire of VSS
    figures: ... synth_cells=95974 die_area_um2=50730 ... power_mw=80.815 period_ns=1.111 setup_slack_ns=0.034303 hold_slack_ns=0.013264 ... die_aspect=1.6011
    SIGNOFF FAIL nqe (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bump feed points were generated from the floorplan on the assumption
that every M9 strap runs the core's full height. pdngen ends a rail's M9
straps at that rail's outermost M8 strap, and on this die the VSS straps
start at y = 8.3 um, inside the pads of the bottom bump row (y = 6 to 22
um), so three VSS points at y = 6 um lay on no metal. The feed points are
now taken from the power grid's DEF, and a point beyond its strap's end is
left out (60 VDD and 57 VSS points, commit acf336a). The layout is
unchanged. The IR group was then run again alone on the same build, with
``--record`` to add its figures to the record:

::

    PASS  ir           2 of 2 items passed, 2084 s
            note: static, with ideal supplies: VDD at the 60 points of power.sources; VSS at the 57 points of power.sources
    drop/VDD 0.83686 % (at most 2.4), 5.86 mV at clkbuf_leaf_160_clk_trunk_015389 (128.628, 177.39)
    drop/VSS 1.1879 % (at most 2.4), 8.31 mV at clkbuf_leaf_308_clk_trunk_015389 (249.696, 177.12)
    ERROR record       0 of 1 items passed, 0 s
            error run: the checks that ran gave no figure

The IR group records no figure, so ``--record`` added nothing, and the
record holds the figures of the whole run. The flow's own maps, run again
with the corrected points, read the same VDD 1.02% and VSS 1.56% at 1.25
times the virus power (``runs/ir_vss.png``, ``runs/ir_vdd.png``).

The whole run was not repeated with the corrected feed points, so no single
whole run of this layout has printed SIGNOFF PASS; the release run
(``make release``) was not run either.

.. list-table:: Figures of run 19
   :header-rows: 1

   * - Figure
     - Run 19
     - Limit
   * - Setup slack, func, SS
     - +34.3 ps
     - 0
   * - Hold slack, func, SS / TT / FF
     - +31.9 / +23.0 / +13.3 ps
     - 0
   * - Setup and hold slack, shift, SS / FF
     - +9,611 / +50.9 ps
     - 0
   * - Port register skew, SS (clk / db_clk)
     - 16.8 / 3.5 ps
     - 55.6 / 50 ps
   * - Clock pin slew, TT
     - 37.5 ps
     - 60 ps
   * - Clock insertion and skew, SS (project's check)
     - 321.5 ps, 41.7 ps
     - 350 ps, 80 ps
   * - Power at the virus activity, TT
     - 80.8 mW (58.2 mW in the SRAMs, an estimate)
     -
   * - Mutants, all / control, main bench alone
     - 27 of 30 / 20 of 20
     - 26 / 14
   * - Coverage, lines / branches, main bench alone
     - 98.0% / 97.1%
     - 90%
   * - Synthesized cells
     - 95,974
     - 100,000
   * - Die
     - 285 x 178 um, 50,730 um2, 1.60:1
     - 48,500 to 51,500 um2, 1.5 to 1.7

The bench figures on the RTL and on the final netlist (gatesim, three random
starts and all ones) were equal: list turn 7 cycles, 1.000 descriptors per
cycle at seeds 1, 4 and 7, command interval 3.34 cycles, urgent SQE read 36
cycles from doorbell to AR, longest list gap 27 cycles during the SQE
stream, and 11,443 cycles for the power-virus run.

The project's own scripts ran in the ``make signoff`` of the clean checkout
and passed: the routed floorplan check (61.2% utilization, 6.0% SLVT, no
cell east of the staging column), the clock check, the scan flush through
16 chains of 1,749 or 1,750 flops, the four-state reset check and the flow's
IR maps (VDD 1.02% and VSS 1.56% at 1.25 times the virus power).

The descriptor-rate probe (``scripts/rate_probe.sh 1 20``) on this RTL gave
1.000 at 19 seeds and 0.996 at seed 11, with a list turn of 7 cycles at
every seed.
