The new outline
===============

Runs 17 and 18 in ``runs/table.rst`` lay the block out on a die sized for
52% starting utilization at 1.6:1, in place of the 300 x 200 um die that the
50 um bump grid had imposed. Both use the RTL of run 16.

Outline and bumps
-----------------

The floorplan script sizes the die from the synthesized netlist. Run 17's
netlist (15,151 um2 of cells, 10,879 um2 of macros) gave 284 x 178 um; run 18's
constraints made synthesis a little larger (15,180 um2), and the die became
285 x 178 um (50,730 um2, 1.60:1, 51.9% at the start, 61% after placement).
The bumps keep the 50 um pitch, VDD and VSS alternating, in a 6 x 4 grid
centred on the die, so the first pad is at (17.5, 14) um and every pad lies
wholly inside it.

::

    floorplan: die 285 x 178 um (50730 um2, 1.60:1), starting utilization 51.9% (target 52%)
    floorplan: 6 x 4 bumps from (17.5, 14.0) um
    floorplan: no cells east of the staging column, 270.42 to 284.42 um above 41.52 um
    taps: 504 row pieces and 1008 taps removed under a hard blockage

Nets round the staging column
-----------------------------

On run 13, cells of the return path stood in the 28 um strip between the
staging column and the east edge, and a clock leaf and a data net from the
west side of the column routed round it to reach them (61.2 ps clock slew
against 60 ps at TT, 321.4 ps data slew against 320 ps at SS). The strip is
now 14 um wide, a hard blockage covers it, and its rows and taps are
removed, so no cell stands east of the column. Each AXI wire from a pin
beside the column crosses over the column on M5 to M7 to the logic west of
it. The project's floorplan check counts the cells in the strip
(``east_strip``: 0 cells on runs 17 and 18) and fails on a layout with one
cell moved there. Only the staging banks and the walk-state SRAMs keep M6 and
M7 straps of their own; the slot and context SRAMs, whose virus power
density is near the average, keep only their M5 straps.

Run 17
------

``signoff run --only slack,electrical`` on run 17 passed the electrical
checks and failed one setup endpoint::

    fail output_setup/func/SS: -0.06339 ns (at least 0), u_db_rst_sync.sync_q2$_DFF_PN0_/QN to db_ready

The path runs from the doorbell reset synchronizer through eight hold
buffers to ``db_ready``. The layout's constraints give ``db_clk`` the core
clock's 1.111 ns waveform, so that hold between the two clocks is timed as
in shift mode, and the hold repair put those buffers on the synchronizer's
output, ahead of the branch to the core side, where the path looked 37 ps
clear. Paths from ``db_clk`` to ``db_clk`` now take 111 ps more setup
uncertainty in the layout's constraints, which holds them to the doorbell
clock's own 1.0 ns period.

The flow's IR map at 1.25 times the virus power read VDD 2.07% and VSS
3.00% (limit 3%). The worst VSS drop lay over the top staging bank, 45 um
from the nearest VSS bumps, with a VDD bump right above it. The drop was
spread over the north-east corner (16.5 mV on every cell there against 16.8
mV at the bank), so the mesh and not the local straps set it. The M8 and M9
straps now stand every 6.25 um for each rail, 1.125 um apart, in place of
every 12.5 um.

Run 18
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 18
     - Limit
   * - Sign-off setup, func SS
     - -63.4 ps (``db_ready``)
     - +35.2 ps
     - 0
   * - Sign-off hold, worst corner
     - +7.8 ps
     - +3.3 ps (FF, ``m_axi_rdata[92]``)
     - 0
   * - Electrical (slew, capacitance)
     - pass
     - pass
     -
   * - Clock insertion, project's check
     - 311.3 ps
     - 323.1 ps
     - 350 ps
   * - Clock skew, project's check
     - 34.6 ps
     - 32.4 ps
     - 80 ps
   * - VSS drop at 1.25 times the virus power
     - 3.00%
     - 1.85%
     - 3%
   * - VDD drop at 1.25 times the virus power
     - 2.07%
     - 1.06%
     - 3%

The whole sign-off was not run on runs 17 and 18: the RTL changes of the
rate and class-order work come after them.
