Whole sign-off of run 20
========================

Layout run 20 is the layout of release 1.1: the per-word doorbell table,
the two walk-control fixes, the die and pins of release 1.0 held from the
frozen start, the core clock at 1.110 ns and the six SRAM VSS stripes
joined. Its RTL and flow are those of 87063a3; the commits after it change
the bench, a probe script and the documents only. It was built
from a clean checkout of cca1eb5 in a new folder with an empty home folder,
by one command::

    env -i PATH=... HOME=<empty> FLOW_HOME=... PDK_ROOT=... make signoff

The command synthesized the RTL, laid out every stage to the GDS, wrote and
checked the hand-off views with the flow's IR maps, and then ran ``signoff
run signoff/nqe.toml --record -j 5`` and the project's own scripts. Its
first start stopped after 10 minutes in ``make ir``, because this machine
had no matplotlib for Python (``python3 -m pip install matplotlib``, as the
Building section of the README says). The same command was then started
again in the same folder and went on from the IR maps. The final DEF is
byte for byte that of the earlier builds of layout run 20 (MD5
a962cd70bc643f7cab5ca886f17227d7). The second start took 224 minutes
(19:11 to 22:55 UTC) and ended with exit code 0; the sign-off run in it
took 219 minutes. CI ran beside the first start and the first 24 minutes
of the second, and a layout build of the same commit for 18 minutes, so its
times are those of a loaded machine. The faults check, which builds the bench six times with a fault
patched in and once clean, ran last and alone for 67 minutes on few cores.

Constraints audits
------------------

With the core clock at 1.111 ns and the doorbell clock at 1.000 ns the
timer found no common period, and the func/SS audit of release 1.0 logged
over a thousand STA-1010 warnings. At 1.110 ns the two clocks share
111 ns, and the audits of layout run 20 logged none. The warnings were not what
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
   * - ``make signoff`` at 87063a3, loaded machine, stopped later
     - 39 min
     - 36 min
   * - This run, ``make signoff`` at cca1eb5, loaded machine
     - 32 min
     - 30 min

The time-out of an audit is 60 minutes times ``patience``, now 3, so an
audit may take three hours before it fails.

Sign-off
--------

The lines that the run printed, in its order::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 47 s
    PASS  design       14 of 14 items passed, 64 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 90 s
    PASS  placement    4 of 4 items passed, 212 s
    PASS  grid         7 of 7 items passed, 245 s
    PASS  frozen       8 of 8 items passed, 409 s
    PASS  lvs          7 of 7 items passed, 3184 s
    PASS  electrical   13 of 13 items passed, 3582 s
    PASS  parasitics   3 of 3 items passed, 3587 s
    PASS  slack        45 of 45 items passed, 3593 s
    PASS  corners      11 of 11 items passed, 3593 s
    PASS  crossings    10 of 10 items passed, 5244 s
    PASS  exceptions   3 of 3 items passed, 6868 s
    PASS  constrained  19 of 19 items passed, 6870 s
    PASS  clocks       16 of 16 items passed, 6870 s
    PASS  sdc          23 of 23 items passed, 6871 s
    PASS  bench        16 of 16 items passed, 7590 s
    PASS  equiv        6 of 6 items passed, 7600 s
    PASS  coverage     3 of 3 items passed, 7845 s
    PASS  macros       19 of 19 items passed, 8045 s
    PASS  power        4 of 4 items passed, 8068 s
    PASS  ir           2 of 2 items passed, 8397 s
    PASS  rtl          7 of 7 items passed, 8401 s
    PASS  routing      6 of 6 items passed, 8512 s
    PASS  gatesim      24 of 24 items passed, 8650 s
    PASS  drc          3 of 3 items passed, 8949 s
    PASS  mutants      2 of 2 items passed, 9087 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       6 of 6 items passed, 4006 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nqe: 30 passed; not applicable: antenna, rebuilt, levels, record

``signoff/pending`` is empty, and the frozen check was judged. The run
wrote ``runs/signoff.csv``, which replaces the record of release 1.0
(synthesized cells 96,338 against 95,974, setup +41.3 against +34.3 ps,
hold +14.1 against +13.3 ps, virus power 81.9 against 80.8 mW, period 1.110
against 1.111 ns; the bench figures as below).

Items of the run, quoted from its report:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup, func, SS / TT / FF
     - +41.3 / +165.9 / +212.8 ps; at SS ``u_walker.position[0]`` to ``u_walker.remaining[31]`` of walker 5
   * - Hold, func, SS / TT / FF
     - +36.8 / +23.6 / +14.1 ps; at FF ``db_data[2]`` into the doorbell FIFO
   * - Setup and hold, shift, SS / FF
     - +613 ps / +14.1 ps; at SS the 1 ns maximum delay from ``rst_n`` to ``u_core_rst_sync.sync_q2``
   * - Clock insertion delay, ``clk`` / ``db_clk``, SS
     - 289 / 111 ps
   * - Port register skew, func, SS (``clk`` / ``db_clk``)
     - 12.9 / 3.1 ps, 0 of 1,049 and 0 of 526 registers over
   * - Clock pin slew, TT
     - 36.6 ps, 0 of 28,104 pins over
   * - Frozen interface against release 1.0
     - ports, pins, pin order, outline, M8, M9, V7 and V8: 0 changes each
   * - IR drop at the virus power (81.9 mW)
     - VSS 10.0 mV (1.43%), VDD 6.83 mV (0.98%), limit 2.4%
   * - Faults planted by ``tests/faults/``
     - 6 of 6 fail the bench (``sqe_stream``, ``walk_request_starved``, ``owed_before_chunks``, ``class_split``, ``db_coalesce``, ``msix_meet``); the clean bench passes
   * - Mutants, all / control
     - 30 of 30 / 20 of 20 (1 more of each proved equivalent); by the main bench alone 90% / 100%, release bars 85% / 70%
   * - Coverage, lines / branches
     - 98.7% / 97.9%; by the main bench alone 98.5% / 97.6%
   * - LVS
     - 0 shorts, 0 of 127,237 nets open
   * - Equivalence with the synthesized netlist
     - 28,104 of 28,104 registers, 638 of 638 outputs, 2,070 of 2,070 macro inputs
   * - Synthesized cells
     - 96,338, of which 28,103 registers

The earlier text of this record and the README quoted +4,630 ps for shift
setup at SS, the slack of a ``scan_en`` path; the worst item of the slack
check is the +613 ps above, on the reset's maximum delay. The earlier text
also quoted 96,350 synthesized cells, the count with the 12 SRAM macros;
the size check counts the 96,338 standard cells of the same netlist.

Sign-off's bench check ran the bench's 12 runs (25 tests) on the RTL, and
its gatesim check ran them on the synthesized and the final netlist from
three random starts and from all ones. Every run gave the same figures:
list turn 7 cycles, 1.000 descriptors per cycle, command interval 3.31
cycles, urgent SQE read 39 cycles from doorbell to AR, list gap 334
cycles and 10,257 virus cycles.

Project scripts
---------------

The flow's IR maps ran before the sign-off run, with the hand-off views,
and passed; the hand-off check passed on all 17 views::

    PASS ir_VDD               7.06 mV at the virus power, 8.82 mV (1.26% of 0.7 V) at 1.25 times it (at most 3%), 271364 pins
    PASS ir_VSS               10.61 mV at the virus power, 13.26 mV (1.89% of 0.7 V) at 1.25 times it (at most 3%), 271364 pins

After the sign-off run the same command ran the project's scripts on the
routed layout, and each passed::

    PASS utilization            61.6% of the core after placement (at most 62%)
    PASS slvt_share             9925 of 124582 cells (8.0%, at most 25%)
    PASS macro_halo             0 cells within 2.0 um of a macro
    PASS east_strip             0 cells east of the staging column, 4 staging banks
    PASS pin_sides              1083 pins
    PASS scan_chains            16 chains hold 28095 of 28095 scan flops
    PASS scan_balance           1755 to 1756 flops a chain
    PASS sinks                  27571 register and 12 SRAM clock pins on clk, 12 of 12 SRAMs clocked
    PASS insertion_delay        327.4 ps at u_sqe_mover.first_nsid[18]$_DFF_P_/CLK (at most 350 ps)
    PASS skew                   30.5 ps, 296.8 ps at u_cpl.context_id[6][2]$_DFFE_PP_/CLK to 327.4 ps (at most 80 ps)
    SCAN FLUSH PASS
    RESET CHECK PASS

Earlier runs of this layout
---------------------------

``make signoff`` on a clean checkout of 87063a3 rebuilt the same layout
and was stopped at the end of its working session, 2 h 35 min into the
sign-off run, in its faults check, after 29 checks had passed and 3 had
nothing to judge. A later ``signoff run --only faults -j 2`` at 03c73de
failed one item, ``msix_meet``, because sign-off's Verilator run did not
meet the contested cycle at the one doorbell-clock phase the test then
used; the test now sweeps nine phases (``runs/msix_meet_phase.rst``), and
the faults check of the run above passed all six.

Not in this run
---------------

``make release``, which runs the sign-off with the release bars against the
committed record, has not been run on release 1.1: at the run times above
(about four hours) it did not fit in the working session after this run.
