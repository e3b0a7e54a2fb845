Integrating the NQE
===================

The NQE is one flat, hardened block of the DPU, routed in ASAP7 on M1 to M7
with its own M8 and M9 supply mesh, and fed from the bumps directly above
it. You place it, connect its ports, land four rows of bumps on its mesh and
time it from the views that ``make handoff`` writes. Every figure in this
guide comes from layout run 16 (the 300 x 200 um die of *Layout runs*)
unless it says otherwise, and the tables name where each one comes from.

Outline and placement
---------------------

The block is 300 x 200 um. Its origin is the south-west corner of the die,
and the core sits 0.54 um inside every edge. Place it unrotated and
unmirrored (R0). A turned or mirrored block would lose its bumps, because
the bumps sit on a grid counted from the origin and the straps under them
are not symmetric.

Pins
----

All 1,083 signal pins sit on the die edge, each 0.024 um wide and 0.084 um
deep, and are two tracks apart or more. Horizontal edges use M5 and vertical
edges use M4.

.. list-table:: Pins by edge (run 16)
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span along the edge (um)
   * - South
     - M5
     - ``clk``
     - 1
     - 4.044
   * - South
     - M5
     - ``st_*``
     - 66
     - 93.756 to 99.996
   * - South
     - M5
     - ``ch_*``
     - 194
     - 104.124 to 175.452
   * - South
     - M5
     - ``dd_*``
     - 130
     - 219.228 to 251.004
   * - East
     - M4
     - ``m_axi_*``
     - 590
     - 29.052 to 149.628, and ``m_axi_bid`` from 3.036 to 196.956
   * - North
     - M5
     - ``db_*``, ``db_clk``, ``db_rst_n``
     - 68
     - 37.788 to 44.220
   * - West
     - M4
     - ``rst_n``, ``scan_en``
     - 2
     - 56.892 and 64.956
   * - West
     - M4
     - ``scan_out[15:0]``
     - 16
     - 99.420 to 101.052
   * - West
     - M4
     - ``scan_in[15:0]``
     - 16
     - 3.036 to 196.956

Spans are measured from the origin, west to east on the horizontal edges
and south to north on the vertical ones. The pin placer chose the order
within each group, and the bits of a bus are not in index order. Take every
pin's place from ``nqe_top.lef``. ``pins.csv`` gives the span of each bus
and each single pin. ``m_axi_bid`` is not read, since every write uses ID
0, and its pins are spread along the whole east edge.

Routing over the block
----------------------

The block routes signals on M2 to M7 and clocks on M4 to M7, and the
abstract blocks M1 to M7 over the whole outline. M8 and M9 carry only the
block's supply mesh, which the abstract gives as the VDD and VSS pins. The
abstract leaves the gaps between the straps open. Put a routing blockage on
M8 and M9 over the block in your floorplan as well. Route no signal over
the block on any layer.

.. list-table:: Layers over the block
   :header-rows: 1

   * - Layers
     - Block's use
     - In the abstract
   * - M1 to M7
     - Cells, signal and clock routing, local supply straps
     - Obstruction over the whole outline
   * - M8 (horizontal), M9 (vertical)
     - Supply mesh, 2.0 um straps every 12.5 um for each rail, 4.25 um
       apart
     - VDD and VSS pin shapes

Bumps
-----

The bumps sit on a 50 um pitch at (25 + 50i, 25 + 50j) um from the block's
origin, 24 in all, 12 for each rail, with VDD where i + j is even. Each pad
is 16 um wide. The M9 straps are placed so that every pad covers one M9
strap of each rail, the VDD strap centred 3.125 um west of the bump and the
VSS strap 3.125 um east of it, and the same holds for the M8 straps below
and above the bump's centre. Connect each bump to the strap of its own rail
alone, since the other rail's strap also lies under the pad.

.. list-table:: Rail of each bump (run 16)
   :header-rows: 1
   :stub-columns: 1

   * - y (um)
     - x = 25
     - 75
     - 125
     - 175
     - 225
     - 275
   * - 175
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 125
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 75
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 25
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

A VDD bump at (x, y) lands on the M9 strap centred at x - 3.125 um, and a
VSS bump on the strap centred at x + 3.125 um. Sign-off feeds each rail at
five points 4 um apart along that strap under each pad
(``signoff/nqe.bumps.toml``, written by ``flow/bump_sources.tcl`` from the
floorplan).

Power and IR drop
-----------------

.. list-table:: Power and drop (run 16)
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
     - Source
   * - Power at the virus activity, TT 0.7 V, drawn from VDD to VSS
     - 81.0 mW
     - 81.0 mW
     - whole sign-off (*Sign-off of the rebuilt clock tree*, Whole sign-off
       of run 16)
   * - Current per rail at the virus power
     - 116 mA
     - 116 mA
     - 81.0 mW / 0.7 V
   * - Current per rail at 1.25 times the virus power
     - 145 mA
     - 145 mA
     - 
   * - Block's drop at the virus power, worst rail
     - 
     - 14.8 mV (2.11%)
     - whole sign-off
   * - Block's drop at 1.25 times the virus power
     - 12.32 mV (1.76%)
     - 18.56 mV (2.65%)
     - ``make ir``
   * - Limit at 1.25 times the virus power
     - 21.0 mV (3%)
     - 21.0 mV (3%)
     - *NQE specification*, Budgets
   * - Left to the top at 1.25 times the virus power
     - 8.68 mV (1.24%)
     - 2.44 mV (0.35%)
     - limit less the block's drop

The drop limit holds from the supply at the bump to the cell, and the drop
of the top's grid, bumps and package adds to the block's. At 1.25 times the
virus power your levels may therefore drop 8.7 mV on VDD and 2.4 mV on VSS
at the bumps over this block. At the virus power itself sign-off holds the
block to 2.4% (16.8 mV), of which its worst rail, VSS, takes 14.8 mV and
leaves 2.0 mV. About 58 mW of the virus power is the SRAMs' power, an
estimate from their typical-only views and the specification's figures at
full rate.

VSS binds in the north-east, under the staging banks and walk-state SRAMs,
where the nearest VSS bumps are 50 to 60 um away. The drop tables
``nqe_top_ir_VDD.csv`` and ``nqe_top_ir_VSS.csv`` give the worst drop in
each 1 um tile, at 1.25 times the virus power, and the pictures of the same
name show it.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Pin
     - Period
     - Entry
     - Tree
   * - ``clk``
     - 1.111 ns
     - South edge, 4.044 um from the south-west corner, M5
     - SLVT trunk north and east to the centre of the registers, then a
       balanced tree with the SRAM clock pins among its sinks
   * - ``db_clk``
     - 1.000 ns, asynchronous to ``clk``
     - North edge, 44.220 um from the west, M5
     - Its own small tree under the north edge
   * - Both, shift mode
     - 10.0 ns
     - One tester clock on both pins
     - As above

Balance your clock against the block's insertion delay, which the timing
views carry as the clock tree path of each clock pin. The figures below are
those of the views at 0 ps of slew at the pin (``port_timing.txt``).

.. list-table:: Insertion delay in the views (run 16)
   :header-rows: 1

   * - Corner
     - ``clk`` min / max
     - ``db_clk`` min / max
   * - SS 0.63 V 100 C
     - 250.4 / 301.0 ps
     - 102.3 / 125.3 ps
   * - TT 0.70 V 25 C
     - 192.2 / 236.5 ps
     - 77.6 / 94.6 ps
   * - FF 0.77 V 0 C
     - 161.1 / 206.0 ps
     - 63.9 / 78.3 ps

With the 5% late derate the block's own clock check reads 326.2 ps at its
latest sink and 39.3 ps of skew at SS, against 350 ps and 80 ps in the
specification. Views written before routing show a different latency. Balance
only against views from the routed block.

Resets
------

``rst_n`` and ``db_rst_n`` are asserted asynchronously and released through
a synchronizer of their own inside the block. You need not release them in
step with a clock. Hold each reset for at least four cycles of its own
clock. Either reset holds both sides of the doorbell FIFO, and each side
resumes two of its own clock edges after the last reset that holds it ends.

.. list-table:: One reset alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - Resets the core. Every queue becomes invalid, and the doorbell
       words not yet read are lost without an event. ``db_ready`` falls
       within three ``db_clk`` cycles and rises again two ``db_clk`` cycles
       after release. After release the core clears both context SRAMs for
       256 cycles, and doorbells and configuration words wait meanwhile.
   * - ``db_rst_n``
     - Resets the doorbell side. The core stops reading the FIFO within
       three ``clk`` cycles and reports the words lost with a *doorbell
       words lost* event, sent at every such reset. Queues and traffic in
       the core are not affected.

While ``rst_n`` is low, every valid output and the ready outputs
``st_ready``, ``m_axi_rready`` and ``m_axi_bready`` are low. The block does
not finish AXI transactions across its reset. Isolate its AXI port while
``rst_n`` is low, and complete or discard every open transaction at the
interconnect before you release it. No read data or write response of an
earlier transaction may reach the port afterwards, and an address accepted
without its write data must be discarded. In the first cycle after release
you may offer a status word at once, because ``st_ready`` rises no earlier
than the first cycle in which the core can take it. The rules are given in
full in *NQE ports and registers*, Resets.

Scan
----

The block has 16 scan chains of SDFH flops, stitched by location and
balanced to 1,747 or 1,748 flops each in run 16. The reset synchronizer
flops are not scanned. Each flop passes its bit on through QN, and a chain
therefore inverts once for each flop. One lockup latch (``scan_lockup_*``, a DLLx1)
sits where a chain passes from ``clk`` registers to ``db_clk`` registers.

.. list-table:: Scan ports
   :header-rows: 1

   * - Port
     - Use
   * - ``scan_en``
     - Shift enable. Hold it low in functional mode.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - Chain inputs and outputs, bit n for chain n
   * - ``clk``, ``db_clk``
     - Both driven by one 100 MHz tester clock while the chains shift

Keep ``rst_n`` and ``db_rst_n`` inactive while the chains shift. The block
has two modes, each with its own constraints in the hand-off views.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Constraints
     - Clocks
     - Ports
   * - func
     - ``nqe_top_func.sdc``
     - ``clk`` 1.111 ns, ``db_clk`` 1.000 ns, asynchronous, crossings
       bounded to 1.0 ns
     - ``scan_en`` held at 0, budgets by interface
   * - shift
     - ``nqe_top_shift.sdc``
     - Both at 10 ns as one synchronous group
     - Every port 3.0 ns, ``scan_en`` free

Timing at the ports
-------------------

.. list-table:: Port budgets in functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay outside the block (max / min)
   * - ``m_axi_*``
     - ``clk``
     - 555 / 0 ps
   * - ``db_valid``, ``db_data``, ``db_ready``
     - ``db_clk``
     - 400 / 0 ps
   * - ``st_*``
     - ``clk``
     - 445 / 0 ps
   * - ``ch_*``
     - ``clk``
     - 500 / 0 ps
   * - ``dd_*``
     - ``clk``
     - 390 / 0 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 555 / 0 ps
   * - ``rst_n``, ``db_rst_n``
     - none
     - at most 1.0 ns into the synchronizers, no hold

A budget is the part of the period that your side of the port takes. It
counts from the mean clock arrival at the block's own registers, and it
holds when your registers at the other end are clocked at the same time as
the block's.
Every port is loaded with 5 fF in the block's constraints. The block is
timed with 33 ps of setup and 8 ps of hold uncertainty, 5% on-chip
variation on every cell and net, and 10% on the SRAMs. Setup and hold are
signed off at SS 0.63 V 100 C, hold also at TT and FF, and power and IR
drop at TT.

``port_timing.txt`` lists, for each port group, the worst setup, hold and
clock-to-output of the SS view beside the same figures taken from the
block's own worst paths on the routed database.

.. list-table:: SS view against the block's own report (run 16, ps)
   :header-rows: 1

   * - Ports
     - Setup, view / report
     - Hold, view / report
     - Clock to output max, view / report
     - Clock to output min, view / report
   * - ``m_axi_*``
     - 175.1 / 172.1
     - 175.0 / 152.3
     - 726.7 / 762.5
     - 415.7 / 395.3
   * - ``db_*``
     - 312.4 / 312.5
     - 70.3 / 76.6
     - 622.1 / 652.7
     - 436.6 / 415.2
   * - ``st_*``
     - 155.9 / 155.9
     - 174.4 / 160.3
     - 797.7 / 846.4
     - 473.0 / 460.5
   * - ``ch_*``
     - -31.0 / -31.0
     - 134.0 / 112.2
     - 698.1 / 732.7
     - 399.7 / 380.0
   * - ``dd_*``
     - 144.8 / 144.8
     - 126.5 / 109.5
     - 813.7 / 853.8
     - 408.2 / 388.1

The setup figures agree. The views carry no on-chip variation. Their
latest clock-to-output lies 31 to 49 ps below the report's and their
earliest 12 to 21 ps above it, which is the report's 5% late and early
derate. Apply the same derate to the block's arcs when you time the top
with the views. The views' hold figures lie up to 23 ps above the report's,
except on ``db_*``, where they lie 6 ps below.

Hand-off views
--------------

``make handoff`` writes every view from the final routed database into
``build/handoff`` and then checks them (``make check-handoff``). The timing
view of each corner is written in a session in which only that corner is
loaded, because with several corners loaded the fast view would get the
slow corner's clock-to-output and hide hold misses at the top. The views
are timed with ``constraints/nqe_views.sdc``, the functional constraints
without a driving cell on the inputs, because your own drivers would
otherwise be counted twice. Each session stops if any input has one.
From the routed database of run 16 the whole target took 9 minutes on 4
threads. The views took under 2 minutes of it, and the rest went to the
power-virus simulation and the drop analysis behind the drop tables.

.. list-table::
   :header-rows: 1

   * - File
     - Made by
     - Use
     - Not for
   * - ``nqe_top.lef``
     - The router's abstract, cut by ``scripts/abstract_lef.py`` to
       obstructions on M1 to M7 and supply pins on M8 and M9
     - Floorplan and routing of the top
     - Antenna checks (the kit has no antenna rules)
   * - ``nqe_top.gds``
     - ``make gds``, the final DEF merged with the kit's cell layouts
     - Merge into the top's GDS
     - A mask set: the SRAMs are their LEF abstracts, with no drawn metal
       or devices
   * - ``nqe_top_slow.lib``, ``nqe_top_typical.lib``, ``nqe_top_fast.lib``
     - ``write_timing_model``, one corner a session
     - Timing the top at SS, TT and FF
     - Power, which the views do not carry. Paths of exceptions with
       ``-through`` or ``-to`` are left out, which can make the views
       tighter than the block.
   * - ``nqe_top.v``
     - The final netlist with its scan chains, without fill and taps
     - Flat timing with the SPEF, gate-level simulation, scan test
     - 
   * - ``nqe_top_slow.spef``, ``nqe_top_typical.spef``, ``nqe_top_fast.spef``
     - Extraction of the routed database in each corner's session
     - Flat timing of the top with the netlist
     - Corner spread of the wires: the kit has one set of extraction rules,
       and the three files hold the same values
   * - ``nqe_top_func.sdc``, ``nqe_top_shift.sdc``
     - ``write_sdc`` after the mode's constraints are read on the final
       design
     - Flat timing of the block inside the top, in each mode
     - A new layout: the budgets name a reference register of this layout
   * - ``nqe_top_ir_VDD.csv``, ``nqe_top_ir_VSS.csv`` and their pictures
     - ``make ir``
     - The block's share of the drop, tile by tile
     - Dynamic drop
   * - ``pins.csv``
     - ``scripts/abstract_lef.py``
     - The table of pins by edge
     - 
   * - ``port_timing.txt``
     - ``scripts/port_timing.py``
     - Port figures of the SS view beside the block's own report, and the
       insertion delay of each view
     - 

The SRAM views have a typical corner only. Every SRAM figure at SS and FF
in the timing views is therefore an estimate, covered by the 10% derate,
and so is the SRAM power.

Performance
-----------

.. list-table:: Performance figures
   :header-rows: 1

   * - Figure
     - Target
     - Bench run
     - RTL bench
     - Netlist simulation
   * - List turn, last beat to next list request
     - at most 8 cycles
     - ``test=list_rate``
     - 7 (whole sign-off of layout run 16)
     - to be filled, final netlist of the layout run named with it
   * - Descriptors per cycle, list data on chip
     - at least 1.0
     - ``test=list_rate``
     - 1.000 at the bench's seed (whole sign-off of layout run 16)
     - to be filled, final netlist of the layout run named with it
   * - Command interval, commands without lists
     - at most 4.0 cycles
     - ``test=rate``
     - 3.36 (whole sign-off of layout run 16)
     - to be filled, final netlist of the layout run named with it

The RTL figures are those that the whole sign-off recorded in
``runs/signoff.csv``. The descriptor rate reaches 1.000 at the bench's seed
but at only six of ten seeds (*Fluorspar-NQE*, What is closed and what is
open).
