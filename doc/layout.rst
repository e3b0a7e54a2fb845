NQE layout from clock tree to GDS
=================================

The NQE is laid out flat in a 285 x 178 um die. The stages up to placement
repair are described with the floorplan. This guide takes the placed
database through the clock tree, routing and extraction to the GDS, the
hand-off views and the static IR drop, and lists the project's own checks of
the result. Every stage is a Tcl script in ``flow/`` that reads the database
of the stage before and writes its own, so you can rerun any stage alone.
The tools that run each step are listed in ``tools/README.rst``.

Running the flow
----------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make route``
     - Synthesis through extraction: ``build/nqe/11_final.odb``, ``final.def``,
       ``final.v`` (without fill and taps) and ``final.spef``
   * - ``make global-route``
     - The global route and ``build/nqe/congestion.png``
   * - ``make gds``
     - ``build/nqe/nqe_top.gds`` and the merge report ``gds.txt``
   * - ``make handoff``
     - Abstract LEF, GDS, timing views at three corners, netlist, SPEF, the
       modes' SDC, drop tables and port timing in ``build/handoff``, checked
   * - ``make ir``
     - Power-virus activity, IR drop of each rail, its map and its table of
       tiles in ``build/nqe/ir``
   * - ``make check-clock check-routed scan-flush reset-sim``
     - The project's checks of the routed design

Each stage hashes its inputs, so a stage runs again only when the content of
an input changes. An edit of the RTL therefore reruns synthesis and every
stage after it.

Clock tree
----------

``clk`` enters at the south-west corner. A trunk of BUFx16f SLVT buffers,
one beside the pin and the others at most 150 um apart, runs north and then
east to the tap, the centre of all registers, which lies in the east half of
the die (about 168 um from the west edge). The trunk nets between its
buffers are routed on M6 and M7 at twice the width and spacing, and the
trunk is held by ``dont_touch`` so that the tree builder grows the tree from
the tap net. The tree is built of SLVT buffers from BUFx4f to BUFx16f, which
cuts the insertion delay by about a sixth against LVT for about 2% of the
cells. Branches behind the clock gates are balanced against the free ones.
Leaves aim at 45 ps of slew at the slow corner, which keeps the tree one
level shallower than the libraries' own aim of 37.5 ps.

The SRAM clock pins stay on ``clk`` and the tree builder balances them as
ordinary sinks of the register tree, so no SRAM clock passes a clock gate
and none needs a buffer of its own. ``db_clk`` gets its own small tree under
the north edge.

Clock estimates take M5's resistance (19 ohm/um), because the platform's
figure for clock wire (51 ohm/um) is that of the lower layers. After the
tree the stage sets ``clock_tree_built`` and reads the constraints again, so
that the port budgets count from the registers' mean clock arrival. It then
repairs setup, and hold at the slow and the fast corner together, with a
15 ps hold margin, and legalizes. The fakeram inputs need 50 ps of hold at
every corner, so most of the hold buffers sit in front of the SRAMs.

Every port other than a clock meets a buffer at the block's edge. The
placement repair inserts these buffers and then marks the nets between the
ports and their buffers dont_touch, because a later timing repair once
rebuilt logic onto an input's own net, past its buffer, which sign-off
refuses.

The layout is timed by ``constraints/nqe_flow.sdc``, which differs from the
functional constraints in three ways, all for the sake of shift mode:

* ``scan_en`` is free, so that the shift paths get hold repair. Its setup is
  dropped, since its budget in shift mode is 3.0 ns of the 10 ns period.
* ``db_clk`` takes the core clock's waveform, and hold between the two
  clocks is timed. In shift mode one tester clock drives both pins, and
  without this the doorbell side, on a tree of about 150 ps against the core
  clock's 330 ps, missed hold and removal into the core by up to 171 ps.
* Setup across the two clocks keeps the bound of one doorbell period.

The specification (*NQE specification*, Budgets) asks for 350 ps of
insertion delay and 80 ps of skew at the slow corner, over all core
registers and SRAM clock pins. ``scripts/check_clock.tcl`` measures both on
the extracted layout as the late arrival at each clock pin, with the 5% late
derate. See the run records in ``runs/`` for the figures.

Power grid over the SRAMs
-------------------------

The SRAMs bring their supplies as M4 stripes every 0.77 um. A macro grid
lays M5 straps of each rail every 1.08 um (0.216 um wide) over every SRAM,
with vias down to the stripes and up to the core's M6 straps. With only the
core's straps (one a rail every 5.4 um on M5 and M6), the staging banks sat
24 mV below their VSS rail at the virus power. The staging banks and the
walk-state SRAMs, whose virus power density is far above the die's average,
also get M6 straps every 1.08 um and M7 straps every 2.16 um at the core's
widths, with vias up to the M8 mesh. The slot and context SRAMs keep M6 and
M7 free for the signals over them. The grid's halo is 0.5 um, so that the
rows beside an SRAM keep the core's straps.

In a column of SRAMs the SRAMs stand 0.48 um apart, so the halo of the grid
below reaches 0.02 um into the SRAM above. pdngen keeps the straps of the
upper grid 0.072 um (the wide-metal spacing of M5 and M7) clear of that
halo, and they begin 0.092 um above the SRAM's lower edge. The SRAM's bottom
VSS stripe (0 to 0.096 um) then meets them over 4 nm, which leaves no room
for a via, and pdngen reports PDN-0110 for each of these straps. In release
1.0 this left one VSS stripe unjoined on six SRAMs, and the IR analysis
warned that it took that stripe as joined through the SRAM's own metal.

.. list-table::
   :header-rows: 1

   * - SRAM with the unjoined stripe
     - SRAM below
     - Stripe (y, um)
     - Straps over it
   * - ``u_return.u_stage.u_ram.u_stage_ram[0]``
     - ``u_stage_ram[1]``
     - 143.760
     - 7
   * - ``u_return.u_stage.u_ram.u_stage_ram[1]``
     - ``u_stage_ram[2]``
     - 109.680
     - 7
   * - ``u_return.u_stage.u_ram.u_stage_ram[2]``
     - ``u_stage_ram[3]``
     - 75.600
     - 7
   * - ``u_return.u_walk_ctl.u_wstate.u_wstate_ram[0]``
     - ``u_wstate_ram[1]``
     - 155.760
     - 15
   * - ``u_sqe_mover.u_slot.gen_bank[0].u_slot_ram``
     - ``gen_bank[1]``
     - 130.560
     - 30
   * - ``u_sqe_mover.u_slot.gen_bank[2].u_slot_ram``
     - ``gen_bank[3]``
     - 130.560
     - 30

All other stripes had their vias, among them every VDD stripe and every
stripe of the lowest SRAM of each column and of the context SRAMs. A halo of
0.4 um would join the six stripes, but the same trim sets where the M7
straps of the upper staging banks and walk-state SRAM begin, and it moved 20
M7 straps and 20 V7 vias to the mesh, which the top level expects as they
are in release 1.0. Instead, after pdngen, ``flow/pdn.tcl`` runs each strap
that ends on a stripe on over it to the SRAM's edge and gives it the same
M4-M5 via as its other stripes. That adds 96 pieces of M5 (0.216 by 0.092
um), all inside the upper SRAMs, and 96 vias, and leaves every other shape
of the grid as it was. The stage log still shows the PDN-0110 warnings, each
group followed by a line such as ``pdn: ran 7 straps over the VSS stripe at
y 143.760 of ...``. The stage then stops if any SRAM supply stripe is still
without a via.

The staging banks lie in the north-east, where the nearest VSS bumps are 35
to 45 um away while a VDD bump sits beside them, so VSS is the rail that
binds. With M8 and M9 straps every 12.5 um, the flow's map read 3.00% of
the supply there at 1.25 times the virus power (run 17), nearly all of it
in the mesh. The straps are 2.0 um wide, the widest those layers allow, and
now stand every 6.25 um for each rail, 1.125 um apart, which the wide-strap
spacing of 1.0 um allows (``runs/signoff_layout_5.rst``).

Routing
-------

Signals are routed on M2 to M7 and clocks on M4 to M7. Global routing keeps
10% of each layer's tracks in hand for the detailed router. The platform's
25% left 435 tracks over that reserve in the channels beside the staging
banks and in the descriptor logic. The global-route stage stops when an edge
needs more tracks than it has, and reports edges that only dip into the
reserve. It repairs setup and hold on the global routes before it hands over.

The detailed router runs on 8 threads. The stage stops when the router's own
check finds a violation after routing and antenna repair, so a finished
``10_route.odb`` has none. Before fill, the stage repairs timing and the
slew and capacitance limits on extracted wires, with a hold margin of 15
ps, and routes each change. A scan input's hold path and five long nets had
met on the global routes and missed at sign-off by a few picoseconds
without it (``runs/signoff_layout_4.rst``). ASAP7's technology LEF has no antenna rules, so
the antenna check reports nothing. The rows are then filled with decap and
filler cells of all three flavours. The kit has no metal fill rules, so no
metal fill is added.

Two points of the floorplan come from routing. Macros of one column stand
0.48 um apart, which leaves room for the wire into a pin at a macro's top
edge; abutted, the pins at the top of three SRAMs could not be reached
without a spacing violation. The ``clk`` pin sits on an M5 track, and its
net keeps the default rule, because a wide wire there reached past the die's
edge.

The final stage writes the database, the DEF and the netlist before it
extracts the parasitics, since extraction drops the router's patches.

GDS
---

``flow/gds_merge.py`` reads the final DEF with the kit's KLayout technology
and LEF files, named by full path, and takes each standard cell's layout
from the kit's GDS. The kit has no drawn layout for the fakeram SRAMs, so in
the GDS they are their LEF abstracts: outline and pin shapes on the pin
layers, with no drawn metal, no obstruction and no devices. The GDS is
therefore not a complete mask set. Routing over the SRAMs and the wires into
their pins are present, but the SRAMs' own metal is not. The merge stops if a
cell other than the SRAMs has no layout or if a via layer is empty, and
``build/nqe/gds.txt`` lists the shapes on each layer.

Hand-off views
--------------

``make handoff`` writes the views for the DPU top from ``11_final.odb`` in
``build/handoff`` and checks them. The timing view of each corner is
written in a session of its own, because with several corners loaded the
fast view would get the slow clock-to-output. The views take
``constraints/nqe_views.sdc``, the functional constraints without
``set_driving_cell``. A parent adds its own drivers, and a driving cell in
the view would be counted twice, so each session writes the constraints it
has read and stops if one of them drives an input. How to use each view is described in
*Integrating the NQE*.

.. list-table::
   :header-rows: 1

   * - File in ``build/handoff``
     - Contents
   * - ``nqe_top.lef``
     - Abstract with obstructions on M1 to M7 and the supply pins on M8 and M9
   * - ``nqe_top.gds``
     - The GDS of ``make gds``
   * - ``nqe_top_slow.lib``, ``nqe_top_typical.lib``, ``nqe_top_fast.lib``
     - Timing views at SS, TT and FF
   * - ``nqe_top_slow.spef``, ``nqe_top_typical.spef``, ``nqe_top_fast.spef``
     - Parasitics of each corner's session. The kit has one set of
       extraction rules, so all three hold the same values.
   * - ``nqe_top.v``
     - Netlist with the scan chains, without fill and taps
   * - ``nqe_top_func.sdc``, ``nqe_top_shift.sdc``
     - Each mode's constraints as the final design resolves them
   * - ``nqe_top_ir_VDD.csv``, ``nqe_top_ir_VSS.csv`` and ``.png``
     - Worst static drop in each 1 um tile at 1.25 times the virus power
   * - ``pins.csv``
     - Signal pins by edge, layer and port group
   * - ``port_timing.txt``
     - Port figures of the SS view beside the routed design's own worst
       port paths, and each view's clock insertion delay

The router's abstract blocks every layer in use over the whole die, the
kit's implant layers and M8 and M9 among them, and gives the supply pins
every shape of the grid from M1 up. ``scripts/abstract_lef.py`` keeps the
obstructions on M1 to M7, clipped to the outline, and the supply pins' M8
and M9 straps, and drops the vias that nothing uses then. The mode
constraints are written by ``write_sdc`` after ``constraints/nqe_func.sdc``
or ``nqe_shift.sdc`` is read on the final design, so each port budget names
its reference register and the file needs no helper to be read.

``make check-handoff`` (``scripts/check_handoff.tcl``, in OpenROAD) fails
when a view is missing or empty, a Liberty view does not read or has a pin
count other than the abstract's, the abstract does not read back or has its
supply or obstructions on other layers, a port lacks a pin, the netlist
does not link with the kit's views, a mode's constraints do not read
cleanly onto it, a SPEF is cut short, or a drop table has a bad row.
``make test-check-handoff`` builds two faulty sets of views with
``tests/cases/handoff_bad.py`` and passes only if the check fails on every
item.

IR drop
-------

The power-virus run of the bench (``+test=virus``) runs on the final
netlist with the kit's cell models, and its activity is dumped from 6.0 to
8.2 us, which is 2,000 core cycles of full traffic after the queues are set
up. The IR stage reads that activity and the extracted parasitics at the
typical corner (0.7 V), adds to each SRAM's own power for that
activity the specification's estimate of its power at full rate, and feeds each rail at the same bump points as
sign-off, on the M9 strap under each pad. The platform gives M8 and M9 no
resistance, so the stage sets the extraction rules' values (8.4 and 8.9
mohm per um of minimum-width wire).

Static drop is linear in the load current, so the drop at 1.25 times the
virus power is 1.25 times the drop that is analysed. ``scripts/ir_map.py``
draws each rail at that scale (``build/nqe/ir/VDD.png`` and ``VSS.png``),
writes the worst drop in each 1 um tile with the tile's corner
(``VDD.csv`` and ``VSS.csv``) and holds each rail to 3% of the supply
(21 mV). Hot spots are cleared in the flow's
scripts, with local straps and vias on M5 to M7 in ``flow/pdn.tcl`` and by
where ``flow/cts.tcl`` puts clock buffers, never by hand. Sign-off reads the
same points and SRAM estimates but its own activity of the whole run, which
gave about 9 mW more cell power than the window here, so its drop comes out
a little higher.

Checks
------

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Fails when
   * - ``check-clock``
     - ``scripts/check_clock.tcl``
     - A register or SRAM of ``clk`` has no arrival, or the insertion delay or
       skew at the slow corner exceeds its target
   * - ``check-routed``
     - ``scripts/check_floorplan.tcl`` on ``final.def``
     - SLVT cells exceed 25% of the cells, the utilization exceeds 62%, or a
       floorplan, pin, layer or scan rule is broken
   * - ``scan-flush``
     - ``scripts/scan_chains.py``, ``tests/bench/nqe_scan_flush_tb.sv``
     - A bit shifted through any of the 16 chains arrives wrong or unknown
   * - ``reset-sim``
     - ``tests/bench/nqe_reset_tb.sv``
     - A valid or ready output is unknown after the resets are released
   * - ``check-handoff``
     - ``scripts/check_handoff.tcl``
     - A hand-off view is missing, does not read back or holds the wrong
       layers (see Hand-off views)

The scan flush traces each chain in the netlist from ``scan_in`` to
``scan_out`` and counts its flops and inversions. Every SDFH flop passes its
bit on through QN, so a chain inverts once for each flop. The bench then
holds ``scan_en`` high, drives both clock pins from one 100 MHz clock and
shifts a different pseudo-random stream into each chain for the length of
the longest chain plus 64 cycles. Each bit that has passed the whole chain
must arrive after exactly as many cycles as the chain has flops, inverted
when the chain inverts.

The reset check runs the netlist from unknown register contents with both
clocks at their functional periods and idle inputs, holds both resets for 16
core cycles and then watches every valid and ready output for 200 cycles.

Each check has a ``test-`` target that builds a faulty input in
``tests/cases/`` and passes only if the check fails on it: a tree with a
register clocked straight from the pin and an SRAM without clock, a netlist
with one scan flop's enable tied low, a netlist whose ``ch_valid`` has lost
its driver, a floorplan with a third of its RVT cells in SLVT, and hand-off
views with one missing, some cut short and some on the wrong layers.

A failed item whose key stands in ``signoff/pending`` is printed as OPEN with
the reason from that file and fails nothing. The keys are the script's name
and the item, as ``check_clock.insertion_delay`` or ``ir_map.ir_VDD``. The
``test-`` targets ignore the file.
