Layout runs
===========

Each row is one run of the layout from the placed database on. WNS and TNS
are setup at the slow corner and hold is the worst hold slack of both
corners, all from the last stage reached (placement estimates at the clock
tree, global routes at global route, extracted wires after routing).
Overflow counts the tracks that global routing needs beyond what an edge
has, its reserve left aside (25% in run 3, 10% after). From run 4 on, edges
that only dip into the reserve are not counted; the change column gives
them where there were many. DRC is the detailed router's count. Area is the utilization of the core
by cells, taps and macros, fill aside.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Change
   * - 1
     - 100,738 cells
     - Clock tree
     - -416.7
     - -509.3
     - +0.9
     - 
     - 
     - 56.8%
     - Trees built on the tap net and on each gated net (``-clk_nets``): gated
       branches unbalanced, 296 ps of register skew, 24,806 hold buffers
   * - 2
     - 100,738 cells
     - Clock tree
     - -56.3
     - -8.8
     - +1.9
     - 
     - 
     - 54.8%
     - Tree grown from the tap of a ``dont_touch`` trunk, balanced; SRAMs on
       the nearest leaf nets, up to 200 ps late; scan enable taken out of setup
       in the flow's constraints
   * - 3
     - 100,738 cells
     - Global route
     - -31.3
     - -2.2
     - +8.1
     - 435
     - 
     - 54.5%
     - A buffer of its own for each SRAM, balanced against the registers
   * - 4
     - 100,738 cells
     - Detailed route
     - -21.1
     - -1.1
     - +8.1
     - 0
     - 7
     - 54.4%
     - Routing reserve 10%; router left spacing faults at three stacked SRAM
       pins and the ``clk`` pin off its track; filler cells of one flavour only
   * - 5
     - 94,710 cells
     - Final
     - -0.7
     - -0.001
     - +6.6
     - 0
     - 0
     - 51.0%
     - New RTL; stacked SRAMs 0.48 um apart, ``clk`` pin on an M5 track,
       fillers of all three flavours
   * - 6
     - 94,261 cells
     - Final
     - +19.6
     - 0
     - +3.3
     - 0
     - 0
     - 51.0%
     - Trunk buffers 150 um apart (three in place of four), SRAM buffers moved
       up only where that brings them nearer the registers' mean
   * - 7
     - 95,996 cells
     - Final
     - +13.0
     - 0
     - +8.6
     - 0
     - 0
     - 51.6%
     - Hold margin 15 ps; each SRAM buffer fed from its leaf net or up to three
       levels above, whichever is nearest the registers' mean. Signed off in
       ``runs/signoff_layout_1.rst``
   * - 8
     - 93,864 cells
     - Final
     - +6.2
     - 0
     - +7.3
     - 0
     - 0
     - 51.4%
     - ``db_clk`` on the core clock's waveform in the layout's constraints, hold
       timed across the two clocks; M5 straps over every SRAM every 1.08 um.
       IR drop on VSS 18.9 mV (2.69%) by the flow's own analysis
   * - 9
     - 93,864 cells
     - Final
     - +23.5
     - 0
     - +5.4
     - 0
     - 0
     - 51.7%
     - Macro grid with M6 and M7 straps over every SRAM too; SRAM clock
       buffers beside their leaf buffers; 78 edges dip into the routing
       reserve by one track. IR drop on VSS 16.3 mV (2.32%) by the flow's own
       analysis; clock insertion 385.0 ps, skew 78.1 ps
   * - 10
     - 93,864 cells
     - Final
     - +35.0
     - 0
     - +7.8
     - 0
     - 0
     - 52.0%
     - M8 and M9 straps 2.0 um wide. IR drop on VSS 14.7 mV (2.10%) at
       sign-off; clock insertion 410.8 ps and skew 116.7 ps, the slot SRAMs
       60 ps after the registers' mean on the routed wires; sign-off's clocks
       group fails on port skew (56.8 ps) and leaf slew (72 ps at TT). Signed
       off in part in ``runs/signoff_layout_3.rst``
   * - 11
     - 94,128 cells
     - Final
     - +16.7
     - 0
     - +2.8
     - 0
     - 0
     - 51%
     - SRAM clock pins left on ``clk`` as sinks of the register tree, trunk
       tap at the centre of all registers, leaves at 50 ps of slew: clock
       insertion 332.0 ps and skew 40.8 ps. Sign-off in part found hold 4.2 ps
       short on a scan input at FF and five nets 11 ps over the slew limit
       (``runs/signoff_layout_4.rst``)
   * - 12
     - 95,050 cells
     - Final
     - +21.4
     - 0
     - +15.2
     - 0
     - 0
     - 52%
     - Repair on the extracted wires after routing, 10 ps hold margin;
       walkers ask for the output only when their next step emits. Clock
       insertion 329.5 ps, skew 35.7 ps; sign-off's slack and electrical
       groups pass
   * - 13
     - 94,383 cells
     - Final
     - +12.0
     - 0
     - +10.6
     - 0
     - 0
     - 52%
     - MSI-X address bits [1:0] cleared, chained PRP pointers checked for
       page offset. Whole sign-off in ``runs/signoff_layout_4.rst``
   * - 14
     - 94,383 cells
     - Final
     - +15.0
     - 0
     - +10.3
     - 0
     - 0
     - 52%
     - Repairs on the global routes and after routing keep 10% of the slew
       and capacitance limits in hand: four pins of one net still read 321.5
       ps against 320 ps. The net runs around the staging column, from a
       buffer on its west side to loads on its east side. Not kept
   * - 15
     - 94,383 cells
     - Final
     - +15.0
     - 0
     - +10.3
     - 0
     - 0
     - 52%
     - As run 14, with more repair rounds that keep any gain: the fourth
       round was undone and the same four pins stay over. Not kept
   * - 16
     - 94,383 cells
     - Final
     - +10.2
     - 0
     - +14.6
     - 0
     - 0
     - 52%
     - Run 13 with leaves at 45 ps of slew in place of 50 ps: clock insertion
       326.2 ps, skew 39.3 ps, and no slew violation in the layout's own
       report. Whole sign-off in ``runs/signoff_layout_4.rst``
   * - 17
     - 94,383 cells
     - Final
     - +16.7
     - 0
     - +10.1
     - 0
     - 0
     - 61%
     - New outline: 284 x 178 um at 52.0% starting utilization, bumps
       centred (17, 14), no cells east of the staging column, M6 and M7
       straps over the staging banks and walk-state SRAMs only. Sign-off:
       ``db_ready`` 63 ps short at SS, and the flow's map read VSS at 3.00%
       at 1.25 times the virus power (``runs/signoff_layout_5.rst``)
   * - 18
     - 94,951 cells
     - Final
     - +27.2
     - 0
     - +15.0
     - 0
     - 0
     - 61%
     - Run 17 with the doorbell domain held to its 1.0 ns period in the
       layout's constraints and the M8 and M9 straps every 6.25 um: die
       285 x 178 um, sign-off slack and electrical pass (setup +35.2 ps, hold
       +3.3 ps), VSS 1.85% and VDD 1.06% at 1.25 times the virus power
   * - 19
     - 95,986 cells
     - Final
     - +28.9
     - 0
     - +15.1
     - 0
     - 0
     - 61%
     - The RTL of a90c6b7 (rate and class-order changes with their review
       fixes) and 15 ps of hold kept after routing. The release layout,
       rebuilt from a clean checkout of 45547e9 and signed off whole
       (``runs/signoff_layout_6.rst``)
   * - 20
     - 96,350 cells
     - Final
     - +36.3
     - 0
     - +15.0
     - 0
     - 0
     - 62%
     - The RTL of release 1.1 (per-word doorbell table, walk-control
       fixes), the die and pins of release 1.0 held from the frozen start,
       the core clock at 1.110 ns and the six SRAM VSS stripes joined. The
       first try sized the die from the netlist (286 x 178 um) and failed
       the frozen check; held at 285 x 178 um it starts at 52.2%. Sign-off
       slack, electrical and frozen pass (setup +41.3 ps, hold +14.1 ps),
       flow's map VSS 1.89% and VDD 1.26% at 1.25 times the virus power,
       signed off whole by ``make signoff`` on a clean checkout of
       cca1eb5, which holds the RTL and flow of 87063a3
       (``runs/signoff_layout_8.rst``)
   * - 21
     - 97,505 cells
     - Final
     - +32.0
     - 0
     - +15.0
     - 0
     - 0
     - 62%
     - The RTL of release 1.2 (list read responses judged with their last
       beat, stale walk requests dropped, weighted classes keep their turn
       while their queues are in flight, the doorbell FIFO's hold
       synchronized on each side), with the flow and the die and pins of
       release 1.1 (52.5% at the start). Sign-off slack and electrical pass
       on the first build (setup +44.8 ps, hold +12.5 ps at FF). The whole
       sign-off run of ``make signoff`` on a clean checkout of 7fc2d64,
       which holds the RTL and flow of 125cb4e, passed every check but one
       item of the faults check, a fault patch without its opening line
       (``runs/signoff_layout_9.rst``)
   * - 22
     - 97,758 cells
     - Final
     - +34.5
     - 0
     - +15.4
     - 0
     - 0
     - 62%
     - The RTL of release 1.2 with the weighted turn passed by entries, so
       a class whose queues are all in flight still takes its turn
       (``runs/wrr_turn_end.rst``), with the flow, die and pins of run 21
       (52.5% at the start). Sign-off slack and electrical pass on the
       first build (setup +39.4 ps, hold +5.3 ps), flow's map VSS 1.65% and
       VDD 1.12% at 1.25 times the virus power. Signed off whole (SIGNOFF
       PASS) by ``make signoff`` on a clean checkout of 3168349, which holds
       the RTL and flow of 1488bfd (``runs/signoff_layout_10.rst``)
   * - 23
     - 99,466 cells
     - Final
     - +27.9
     - 0
     - +15.3
     - 0
     - 0
     - 62.9%
     - The RTL of release 1.3, whose completion poster keeps one bit per CQ
       for parked completions and for the retries that head doorbells ask
       for (``runs/park_retry.rst``), with the flow, die and pins of run 22
       (53.1% at the start). Sign-off slack and electrical pass on the first
       build (setup +46.1 ps, hold +14.1 ps), flow's map VSS 1.89% and VDD
       1.14% at 1.25 times the virus power. The cells take 62.9% of the core
       after routing, above the 62% of ``make check-routed``, which fails that
       item. Signed off whole (SIGNOFF PASS) by ``make signoff`` on a clean
       checkout of 82ccf48 (``runs/signoff_layout_11.rst``)
   * - 24
     - 100,593 cells
     - Final
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - The RTL of 657a483, the first mend of the retry wait, with a pointer
       per group of 16 CQs to the CQ taken last (``runs/retry_turns.rst``).
       Its netlist had 100,266 logic cells, over the size limit of 100,000,
       so the run was stopped in its last step and its figures were not read
   * - 25
     - 100,090 cells
     - Final
     - +15.8
     - 0
     - +15.1
     - 0
     - 0
     - 62.7%
     - The RTL of 07d7954, whose visit to a group takes each waiting CQ once,
       synthesized at high effort (99,811 logic cells). Sign-off slack passes
       (setup +27.7 ps, hold +13.8 ps), but electrical fails one item: timing
       repair rebuilt logic onto the net of input ``m_axi_arready``, past its
       buffer
   * - 26
     - 100,090 cells
     - Final
     - +7.1
     - 0
     - +15.1
     - 0
     - 0
     - 62.4%
     - Run 25 with the nets between the ports and their buffers dont_touch from
       the placement repair on (4028ebd). Sign-off slack and electrical pass
       (setup +20.2 ps, hold +11.5 ps). ``make check-routed`` reads 62.4% and
       fails its utilization item, as in run 23. The whole sign-off by
       ``make signoff`` on a clean checkout of abd4308 passed every check of
       the layout and failed the bench, gatesim, coverage and mutants on a race in
       ``test=retry_turn``, which d94bd48 mends; it was stopped in its faults
       check (``runs/signoff_layout_12.rst``)
