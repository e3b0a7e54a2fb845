Integrating the NQE
===================

The NQE is one flat, hardened block of the DPU, routed in ASAP7 on M1 to M7
with its own M8 and M9 supply mesh, and fed from the bumps directly above
it. You place it, connect its ports, land four rows of bumps on its mesh and
time it from the views that ``make handoff`` writes. Every figure in this
guide comes from layout run 26, the layout of the commit that holds it,
which has not been signed off whole (see the README), unless it says
otherwise, and the tables name where each one comes from. The outline, pins,
supply straps and bumps are those of release 1.0.

Outline and placement
---------------------

The block is 285 x 178 um. Its origin is the south-west corner of the die.
The core sits 0.54 um inside the west and south edges, 0.582 um inside the
east edge and 0.61 um inside the north edge, because the rows end on whole
sites and whole row heights. Place the block unrotated and unmirrored (R0).
A turned or mirrored block would lose its bumps, because the bumps sit on a
grid counted from the origin and the straps under them are not symmetric.

Pins
----

All 1,083 signal pins sit on the die edge, each 0.024 um wide and 0.084 um
deep, and are two tracks apart or more. Horizontal edges use M5 and vertical
edges use M4.

.. list-table:: Pins by edge (releases 1.0 to 1.3 and layout run 26)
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
     - 88.668 to 94.908
   * - South
     - M5
     - ``ch_*``
     - 194
     - 95.004 to 161.820
   * - South
     - M5
     - ``dd_*``
     - 130
     - 193.596 to 248.796
   * - East
     - M4
     - ``m_axi_*``
     - 590
     - 30.108 to 151.260, and ``m_axi_bid`` from 3.036 to 174.876
   * - North
     - M5
     - ``db_*``, ``db_clk``, ``db_rst_n``
     - 68
     - 25.308 to 44.220
   * - West
     - M4
     - ``rst_n``, ``scan_en``
     - 2
     - 72.348 (``rst_n``) and 38.172 (``scan_en``)
   * - West
     - M4
     - ``scan_out[15:0]``
     - 16
     - 74.460 to 76.188
   * - West
     - M4
     - ``scan_in[15:0]``
     - 16
     - 3.036 to 174.876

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
M8 and M9 over the whole outline, from (0, 0) to (285, 178) um of the
block, in your floorplan as well. Route no signal over the block on any
layer.

.. list-table:: Layers over the block
   :header-rows: 1

   * - Layers
     - Block's use
     - In the abstract
   * - M1 to M7
     - Cells, signal and clock routing, local supply straps
     - Obstruction over the whole outline
   * - M8 (horizontal), M9 (vertical)
     - Supply mesh, 2.0 um straps every 6.25 um for each rail, 1.125 um
       apart
     - VDD and VSS pin shapes

Bumps
-----

The bumps sit on a 50 um pitch at (17.5 + 50i, 14 + 50j) um from the
block's origin, with i from 0 to 5 and j from 0 to 3. That makes 24 in all,
12 for each rail, with VDD where i + j is even. Each pad is 16 um wide and
lies wholly inside the outline. The straps are placed from the bump grid so
that every pad covers one M9 strap of each rail. The VDD strap is centred a
quarter of the 6.25 um strap pitch (1.5625 um) west of the bump and the VSS
strap the same distance east of it, and the M8 straps lie the same way
below and above the bump's centre. Connect each bump to the strap of its
own rail alone, since the other rail's strap also lies under the pad.

.. list-table:: Rail of each bump and the M9 strap it lands on (releases 1.0 to 1.3 and layout run 26)
   :header-rows: 1
   :stub-columns: 1

   * - y (um)
     - x = 17.5
     - 67.5
     - 117.5
     - 167.5
     - 217.5
     - 267.5
   * - 164
     - VSS, 19.062
     - VDD, 65.938
     - VSS, 119.062
     - VDD, 165.938
     - VSS, 219.062
     - VDD, 265.938
   * - 114
     - VDD, 15.938
     - VSS, 69.062
     - VDD, 115.938
     - VSS, 169.062
     - VDD, 215.938
     - VSS, 269.062
   * - 64
     - VSS, 19.062
     - VDD, 65.938
     - VSS, 119.062
     - VDD, 165.938
     - VSS, 219.062
     - VDD, 265.938
   * - 14
     - VDD, 15.938
     - VSS, 69.062
     - VDD, 115.938
     - VSS, 169.062
     - VDD, 215.938
     - VSS, 269.062

Each cell gives the bump's rail and the centre x of the M9 strap that the
bump lands on, in um, as ``signoff/nqe.bumps.toml`` rounds it. A VDD bump
at (x, y) lands on the M9 strap centred at x - 1.5625 um, and a VSS bump on
the strap centred at x + 1.5625 um. Under the row of bumps at y = 14 um the
VDD M8 strap is centred at y = 12.4375 um and the VSS M8 strap at
y = 15.5625 um, and every row above repeats this 50 um further north.
Sign-off feeds each rail at five points 4 um apart along that M9 strap
under each pad (``signoff/nqe.bumps.toml``, written by
``flow/bump_sources.tcl`` from the floorplan).

Power and IR drop
-----------------

.. list-table:: Power and drop (layout run 26)
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
     - Source
   * - Power at the virus activity, TT 0.7 V, drawn from VDD to VSS
     - 83.1 mW
     - 83.1 mW
     - sign-off run of layout run 23 (the run of layout run 26 wrote no
       report)
   * - Current per rail at the virus power
     - 119 mA
     - 119 mA
     - virus power / 0.7 V
   * - Current per rail at 1.25 times the virus power
     - 148 mA
     - 148 mA
     -
   * - Block's drop at the virus power, worst rail
     - 6.51 mV (0.93%)
     - 9.00 mV (1.29%)
     - sign-off run of layout run 26
   * - Block's drop at 1.25 times the virus power
     - 7.81 mV (1.12%)
     - 11.49 mV (1.64%)
     - ``make ir``
   * - Limit at 1.25 times the virus power
     - 21.0 mV (3%)
     - 21.0 mV (3%)
     - *NQE specification*, Budgets
   * - Left to the top at 1.25 times the virus power
     - 13.19 mV (1.88%)
     - 9.51 mV (1.36%)
     - limit less the block's drop

The drop limit holds from the supply at the bump to the cell, and the drop
of the top's grid, bumps and package adds to the block's. At 1.25 times the
virus power your levels may therefore drop 13.2 mV on VDD and 9.5 mV on
VSS at the bumps over this block. At the virus power itself sign-off holds
the block to 2.4% (16.8 mV) on each rail.

Sign-off reads 9.00 mV (1.29%) on VSS and 6.51 mV (0.93%) on VDD at the
virus power, which leaves 7.8 mV and 10.3 mV of its 16.8 mV to your levels.

The SRAMs drew 58.2 mW of the 83.1 mW in layout run 23. Their views are
typical only, and sign-off adds the specification's figures at full rate to
what the views give, so this share, and the drop that rests on it, is an
estimate.

VSS binds in the north-east, over and between the walk-state SRAMs and the
staging banks. Its worst tile in the flow's map of layout run 26, at
(249, 177) um, lies under the north edge at the top staging bank. The drop tables ``nqe_top_ir_VDD.csv`` and
``nqe_top_ir_VSS.csv`` give the worst drop in each 1 um tile, at 1.25 times
the virus power, and the pictures of the same name show it.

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
     - North edge, 43.932 um from the west, M5
     - Its own small tree under the north edge
   * - Both, shift mode
     - 10.0 ns
     - One tester clock on both pins
     - As above

Balance your clock against the block's insertion delay, which the timing
views carry as the clock tree path of each clock pin. The figures below are
those of the views at 0 ps of slew at the pin (``port_timing.txt``).

.. list-table:: Insertion delay in the views (layout run 26)
   :header-rows: 1

   * - Corner
     - ``clk`` min / max
     - ``db_clk`` min / max
   * - SS 0.63 V 100 C
     - 250.8 / 298.4 ps
     - 96.1 / 114.4 ps
   * - TT 0.70 V 25 C
     - 195.9 / 230.9 ps
     - 72.9 / 86.1 ps
   * - FF 0.77 V 0 C
     - 164.3 / 196.9 ps
     - 60.4 / 71.9 ps

With the 5% late derate the block's own clock check (``make check-clock``,
layout run 26) reads 323.5 ps at its latest sink and 31.0 ps of skew at SS,
against 350 ps and 80 ps in the specification. Views written before routing
show a different latency. Balance only against views from the routed block.

Resets
------

``rst_n`` and ``db_rst_n`` are asserted asynchronously and released through
a synchronizer of their own inside the block. You need not release them in
step with a clock. Hold each reset for at least four cycles of its own
clock, and leave at least eight ``db_clk`` cycles between the end of one
``db_rst_n`` reset and the start of the next. Either reset holds both sides
of the doorbell FIFO. After ``rst_n`` rises the core resumes two ``clk``
cycles later, its reads from the FIFO two ``clk`` cycles after that, and the
doorbell side, with ``db_ready``, four ``db_clk`` cycles after the core
resumes. After ``db_rst_n`` rises the doorbell side resumes four ``db_clk``
cycles later, and the core side reads again four ``clk`` cycles after the
second ``db_clk`` edge. Each of these steps passes a synchronizer and can
take one cycle more. Words taken meanwhile wait in the FIFO. If the two resets overlap, whether a *doorbell
words lost* event is sent is free, and each side resumes when the later of
the two resets alone would let it resume.

.. list-table:: One reset alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - Resets the core. Every queue becomes invalid, and the doorbell
       words not yet read are lost without an event. ``db_ready`` falls
       within three ``db_clk`` cycles. After release the core clears both
       context SRAMs for 256 cycles. Doorbells and context accesses
       (CTX_CMD), with the configuration words behind them, wait meanwhile,
       and other register accesses are answered.
   * - ``db_rst_n``
     - Resets the doorbell side. The core stops reading the FIFO within
       three ``clk`` cycles and reports the words lost with a *doorbell
       words lost* event, sent at every such reset. Queues and traffic in
       the core are not affected.

From the first ``clk`` edge after ``rst_n`` falls and while it stays low,
every valid output and the ready outputs ``st_ready``, ``m_axi_rready`` and
``m_axi_bready`` are low. The block does not finish AXI transactions across
its reset. Isolate its AXI port while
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
balanced to 1,784 flops each in layout run 26 (28,544 scan flops).
The reset synchronizer flops are not scanned. Each flop passes its bit on through QN, and a chain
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
     - ``clk`` 1.110 ns (1.111 ns rounded down to share a common period
       with ``db_clk``), ``db_clk`` 1.000 ns, asynchronous, crossings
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

.. list-table:: SS view against the block's own report (layout run 26, ps)
   :header-rows: 1

   * - Ports
     - Setup, view / report
     - Hold, view / report
     - Clock to output max, view / report
     - Clock to output min, view / report
   * - ``m_axi_*``
     - 177.0 / 177.2
     - 199.1 / 182.0
     - 684.2 / 724.4
     - 412.1 / 391.9
   * - ``db_*``
     - 210.3 / 210.3
     - 54.7 / 66.3
     - 453.1 / 475.9
     - 282.7 / 268.9
   * - ``st_*``
     - 63.1 / 63.1
     - 211.2 / 205.2
     - 803.4 / 851.1
     - 457.5 / 440.7
   * - ``ch_*``
     - -77.9 / -77.9
     - 181.4 / 162.0
     - 713.5 / 748.6
     - 404.2 / 384.3
   * - ``dd_*``
     - 148.9 / 148.8
     - 123.2 / 115.1
     - 797.5 / 836.6
     - 409.1 / 389.2

The setup figures agree to within 0.2 ps. The views carry no on-chip
variation. Their latest clock-to-output lies 23 to 48 ps below the report's
and their earliest 14 to 20 ps above it, which is the report's 5% late and
early derate. Apply the same derate to the block's arcs when you time the
top with the views. The views' hold figures lie 6 to 19 ps above the
report's, except on ``db_*``, where the view asks 11.6 ps less than the
report (54.7 against 66.3 ps). Keep at least 12 ps of extra hold margin on
``db_valid`` and ``db_data`` at the top.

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
From the routed database of layout run 19, the release 1.0 layout, the
whole target took about 7 minutes. The views took about a minute of it, and the
rest went to the power-virus simulation and the drop analysis behind the
drop tables.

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
     - 7
     - 7
   * - Descriptors per cycle, list data on chip
     - at least 1.0
     - ``test=list_rate`` at seeds 1, 4 and 7
     - 1.000
     - 1.000
   * - Command interval, commands without lists
     - at most 4.0 cycles
     - ``test=rate``
     - 3.31
     - 3.31

The RTL figures come from the bench check of the function run on d94bd48
(``runs/signoff_layout_12.rst``). The netlist figures come from the gatesim
check of the whole run of layout run 26, which ran the bench on the
synthesized and the final netlist from three random starts and from all
ones. The runs that print these figures passed there and every start gave
the same figures, while the run of the park tests failed on a race in a
test that was mended later.

Outside the bench's three seeds, the rate reaches 1.000 at 19 of 20 seeds
of ``scripts/rate_probe.sh`` on the RTL of layout run 26 (0.998 at seed 13,
run on 07d7954, whose RTL is that of abd4308).

Changes from release 1.3
------------------------

Layout run 26 keeps the interface of releases 1.0 to 1.3: the outline, every
port, pin shape and pin order, the M8 and M9 supply straps with their vias,
and the bumps. Sign-off's frozen check compares them with the start that
``scripts/frozen_start.py`` wrote from the release 1.0 layout
(``signoff/nqe_release_1_0.def``), and the floorplan takes the die and the
pins from it. Everything inside the outline was laid out again from the new
netlist (layout run 26), so the views change as below. Take the new views
and the figures of this section. Setup and hold are the views' own
requirements at the pins, at 0 ps of slew and 5 fF of load, and clock to
output is the views' delay from the clock pin.

.. list-table:: Port timing of the views, release 1.3 (layout run 23) and layout run 26, ps
   :header-rows: 1

   * - Ports
     - Figure
     - SS 1.3
     - SS run 26
     - FF 1.3
     - FF run 26
   * - ``m_axi_*``
     - Setup
     - 171.4
     - 177.0
     - 42.3
     - 46.0
   * - ``m_axi_*``
     - Hold
     - 178.4
     - 199.1
     - 140.0
     - 149.9
   * - ``m_axi_*``
     - Clock to output max
     - 676.2
     - 684.2
     - 395.1
     - 393.5
   * - ``m_axi_*``
     - Clock to output min
     - 392.3
     - 412.1
     - 241.6
     - 251.4
   * - ``db_*``
     - Setup
     - 201.7
     - 210.3
     - 91.6
     - 90.2
   * - ``db_*``
     - Hold
     - 36.9
     - 54.7
     - 30.7
     - 40.2
   * - ``db_*``
     - Clock to output max
     - 593.4
     - 453.1
     - 296.4
     - 234.6
   * - ``db_*``
     - Clock to output min
     - 271.8
     - 282.7
     - 150.7
     - 157.7
   * - ``st_*``
     - Setup
     - 59.0
     - 63.1
     - -11.2
     - -11.4
   * - ``st_*``
     - Hold
     - 187.4
     - 211.2
     - 140.0
     - 150.2
   * - ``st_*``
     - Clock to output max
     - 719.6
     - 803.4
     - 421.7
     - 450.8
   * - ``st_*``
     - Clock to output min
     - 463.7
     - 457.5
     - 277.2
     - 273.2
   * - ``ch_*``
     - Setup
     - -39.9
     - -77.9
     - -70.9
     - -82.3
   * - ``ch_*``
     - Hold
     - 139.8
     - 181.4
     - 130.2
     - 143.1
   * - ``ch_*``
     - Clock to output max
     - 707.0
     - 713.5
     - 412.2
     - 396.1
   * - ``ch_*``
     - Clock to output min
     - 393.5
     - 404.2
     - 238.5
     - 244.6
   * - ``dd_*``
     - Setup
     - 114.3
     - 148.9
     - 15.0
     - 29.4
   * - ``dd_*``
     - Hold
     - 141.8
     - 123.2
     - 128.2
     - 117.3
   * - ``dd_*``
     - Clock to output max
     - 590.5
     - 797.5
     - 324.1
     - 421.3
   * - ``dd_*``
     - Clock to output min
     - 402.2
     - 409.1
     - 243.2
     - 246.3

.. list-table:: Clock insertion delay of the views, min / max, ps
   :header-rows: 1

   * - Clock
     - SS 1.3
     - SS run 26
     - FF 1.3
     - FF run 26
   * - ``clk``
     - 245.6 / 294.4
     - 250.8 / 298.4
     - 163.5 / 196.9
     - 164.3 / 196.9
   * - ``db_clk``
     - 96.9 / 113.3
     - 96.1 / 114.4
     - 58.3 / 74.5
     - 60.4 / 71.9

.. list-table:: Power and drop
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Layout run 26
   * - Power at the virus activity, TT 0.7 V
     - 83.1 mW
     - not read
   * - Flow's drop at 1.25 times the virus power, VDD / VSS
     - 7.98 / 13.23 mV (1.14 / 1.89%)
     - 7.81 / 11.49 mV (1.12 / 1.64%)

The hold that the views ask on ``db_*`` is now 11.6 ps below the block's
own report at SS (1.1 ps in release 1.3), so keep 12 ps of extra hold
margin on ``db_valid`` and ``db_data`` (Timing at the ports).

This fault of release 1.3 is gone (``runs/retry_turns.rst``):

- A CQ whose host had freed its entry got no completion while a lower CQ of
  its group of 16 was retried at each of its own head doorbells, or while
  one retry pass of another CQ went on taking that CQ's new completions.
  Retries of different CQs now take turns, and a pass stops taking in its
  CQ's new completions once another CQ's retry has waited 20 cycles. The
  interface states how long a retry can wait behind other CQs (*NQE ports
  and registers*, Completions and interrupts). That statement is the one
  new rule since release 1.3.

Known faults
------------

A failed MSI-X table read is not repeated for the completions it covers,
which get no message. The fatal write-error event reports it
(*NQE ports and registers*, Completions and interrupts).
