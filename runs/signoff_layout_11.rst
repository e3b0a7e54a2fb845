Whole sign-off of run 23
========================

Layout run 23 is the layout of release 1.3: the RTL of layout run 22 with
the completion poster's per-CQ bitmaps for parked completions and retries
(``runs/park_retry.rst``), with the flow and the die and pins of run 22. Its
RTL and flow are those of 82ccf48. It was built from a clean checkout of
82ccf48 in a new folder beside the working copy, with ``build/`` linked to
an empty scratch folder and an empty home folder, by one command::

    env -i PATH=... HOME=<empty> FLOW_HOME=... PDK_ROOT=... PYTHON_EXE=... TMPDIR=/tmp \
        make signoff SIGNOFF_FLAGS="--record -j 8"

The command synthesized the RTL, laid out every stage to the GDS, wrote and
checked the hand-off views with the flow's IR maps, and then ran ``signoff
run signoff/nqe.toml --record -j 8`` and the project's own scripts. The
final DEF is byte for byte that of the working copy's build of layout run
23 (MD5 4b1a69f450bf259b1d3aae53f602633a). The command ran from 05:30 to
09:53 UTC (263 minutes), of which the faults check took the last 101. CI
(``.ci/run`` on a clean checkout of df947f0, which differs from 82ccf48 in
the documents only) ran beside it from 06:11 to 07:11 and passed, and a
function run (lock, design, bench, mutants and coverage) on a clean
checkout of 647c964 ran beside it for 50 minutes from about 07:33. The most memory in
use on the machine, sampled once a minute, was 46 GB of 47, with both of
them running.

The command ended with a failure, because ``make check-routed`` failed one
item (see Project scripts). The sign-off run itself passed.

Sign-off
--------

The lines that the run printed, in its order::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 62 s
    PASS  placement    4 of 4 items passed, 66 s
    PASS  structure    7 of 7 items passed, 96 s
    PASS  grid         7 of 7 items passed, 103 s
    PASS  design       14 of 14 items passed, 146 s
    PASS  crossings    10 of 10 items passed, 318 s
    PASS  frozen       8 of 8 items passed, 353 s
    PASS  lvs          7 of 7 items passed, 648 s
    PASS  electrical   13 of 13 items passed, 765 s
    PASS  parasitics   3 of 3 items passed, 768 s
    PASS  slack        45 of 45 items passed, 775 s
    PASS  corners      11 of 11 items passed, 775 s
    PASS  equiv        6 of 6 items passed, 1021 s
    PASS  rtl          7 of 7 items passed, 3372 s
    PASS  bench        16 of 16 items passed, 7581 s
    PASS  macros       19 of 19 items passed, 7588 s
    PASS  power        4 of 4 items passed, 7758 s
    PASS  coverage     3 of 3 items passed, 7892 s
    PASS  ir           2 of 2 items passed, 7946 s
    PASS  gatesim      24 of 24 items passed, 8092 s
    PASS  routing      6 of 6 items passed, 8103 s
    PASS  drc          3 of 3 items passed, 8270 s
    PASS  mutants      2 of 2 items passed, 8461 s
    PASS  exceptions   3 of 3 items passed, 8925 s
    PASS  clocks       16 of 16 items passed, 8926 s
    PASS  constrained  19 of 19 items passed, 8927 s
    PASS  sdc          23 of 23 items passed, 8927 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       10 of 10 items passed, 6075 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nqe: 30 passed; not applicable: antenna, rebuilt, levels, record

The verdict is SIGNOFF PASS. ``signoff/pending`` is empty, and the frozen
and lock checks were judged. Every fault patch failed the bench, and the
clean bench passed. ``wrr_turn_end`` failed ``test=arb_turn`` with 22
errors, the first being "low SQ 21 granted at cycle 46288, 4 cycles into
the turn of medium before medium waited 16 cycles".

The mutant check caught 30 of 30 mutants of the whole draw and 19 of 20 of
the control draw (one more of each proved equivalent). The survivor, number
90 of the control draw, loads the park engine's CQ register in every state
of the engine (``rtl/nqe_cpl.sv``, the load of ``park_retry_queue``). The
bench of 82ccf48 has no run that reaches a park waiting for the slot SRAM
while a lower entry turns to wait for its park. ``test=park_pass``, added
in 647c964, kills it, and the function run on 647c964 caught 30 of 30 and
20 of 20, 100% of the control draw by the main bench alone
(``runs/park_retry.rst``, Mutant check). That run is not part of this
record.

The run rewrote ``runs/signoff.csv``. Against the record of layout run 22:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 23
   * - Synthesized cells
     - 97,746
     - 99,454
   * - Setup slack, SS
     - +39.4 ps
     - +46.1 ps
   * - Hold slack, worst corner
     - +5.3 ps
     - +14.1 ps
   * - Power at the virus activity, TT
     - 82.1 mW
     - 83.1 mW
   * - Cell area
     - 19,957 um2
     - 20,563 um2
   * - Wire length
     - 1.213 m
     - 1.225 m

The bench figures are unchanged. Items of the run, quoted from its report:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup, func, SS / TT / FF
     - +46.1 / +169.4 / +215.8 ps; at SS ``u_walker.position[1]`` of walker 1 to its ``remaining[10]``
   * - Hold, func, SS / TT / FF
     - +28.8 / +23.2 / +14.1 ps; at FF ``u_db_rx`` entry 6 ``word_q[63]`` to the scan input of entry 3 ``word_q[58]``
   * - Setup and hold, shift, SS / FF
     - +842 ps (recovery from ``rst_n``) / +14.1 ps
   * - Port register skew, func, SS (``clk`` / ``db_clk``)
     - 13.6 / 2.9 ps, 0 of 1,052 and 0 of 523 registers over
   * - Clock pin slew, TT
     - 35.4 ps, 0 of 28,534 pins over (at most 60 ps)
   * - Frozen interface against release 1.0
     - ports, pins, pin order, outline, M8, M9, V7 and V8: 0 changes each
   * - Power at the virus activity, TT
     - 83.1 mW, of which the SRAMs 58.2 mW, clock 6.9 mW, leakage 1.7 mW
   * - IR drop at the virus power
     - VSS 9.93 mV (1.42%) at (259.4, 175.5) um, VDD 6.63 mV (0.95%), limit 2.4%
   * - Faults planted by ``tests/faults/``
     - 10 of 10 fail the bench; the clean bench passes
   * - Mutants, all / control
     - 30 of 30 / 19 of 20 (1 more of each proved equivalent); by the main bench alone 90% / 95%, release bars 85% / 70%
   * - Coverage, lines / branches
     - 98.3% / 97.1%
   * - LVS
     - 0 shorts, 0 of 132,378 nets open
   * - Equivalence with the synthesized netlist
     - 28,534 of 28,534 registers, 638 of 638 outputs, 2,070 of 2,070 macro inputs
   * - Synthesized cells
     - 99,454 standard cells (99,466 with the 12 SRAMs); 99,160 buffers and ties aside, against the size check's 100,000

Sign-off's bench check ran the bench's 12 runs on the RTL, and its gatesim
check ran them on the synthesized and the final netlist from three random
starts and from all ones. Every run gave the same figures: list turn 7
cycles, 1.000 descriptors per cycle, command interval 3.31 cycles, urgent
SQE read 39 cycles from doorbell to AR, list gap 334 cycles and 9,934
virus cycles, as in run 22.

Project scripts
---------------

The flow's IR maps ran before the sign-off run, with the hand-off views,
and passed, and the hand-off check passed on all 17 views::

    PASS ir_VDD               6.38 mV at the virus power, 7.98 mV (1.14% of 0.7 V) at 1.25 times it (at most 3%), 274380 pins
    PASS ir_VSS               10.58 mV at the virus power, 13.23 mV (1.89% of 0.7 V) at 1.25 times it (at most 3%), 274380 pins

After the sign-off run the same command ran the project's scripts on the
routed layout. All passed but the utilization item of ``make
check-routed``::

    FAIL utilization            62.9% of the core after placement (at most 62%)
    PASS slvt_share             7360 of 129720 cells (5.7%, at most 25%)
    PASS macro_halo             0 cells within 2.0 um of a macro
    PASS east_strip             0 cells east of the staging column, 4 staging banks
    PASS pin_sides              1083 pins
    PASS scan_chains            16 chains hold 28525 of 28525 scan flops
    PASS scan_balance           1782 to 1783 flops a chain
    PASS sinks                  28003 register and 12 SRAM clock pins on clk, 12 of 12 SRAMs clocked
    PASS insertion_delay        319.2 ps at u_cpl.message_addr[40]$_DFF_P_/CLK (at most 350 ps)
    PASS skew                   36.7 ps, 282.5 ps at u_cpl.found_cid[11]$_DFF_P_/CLK to 319.2 ps (at most 80 ps)
    SCAN FLUSH PASS
    RESET CHECK PASS
    RESET PHASE PASS: one lost-words event with the right count at every phase, with and without skew

The cells take 62.9% of the core on the routed layout, against 61.7% in
run 22 and the 62% that the check allows. The die is held from release 1.0,
so the start is 53.1% (52.6% in run 22). After placement the design takes
59.2%, which ``make check-floorplan`` passes in CI. The clock tree and the
repairs then add 3.7 points: 10,763 hold buffers after the tree against
9,508 in run 22, of which about 1,550 more feed the return path, whose RTL
did not change, and about 740 more the completion poster. Routing had no
overflow and the router no violations. The check stays at 62% and the item
stays open.

``scripts/rate_probe.sh`` on the RTL of 82ccf48, in the working copy:
1.000 descriptors per cycle and a list turn of 7 cycles at seeds 1 to 12
and 14 to 20, and 0.998 at seed 13, as on release 1.2.

Not in this run
---------------

``make release``, which runs the sign-off with the release bars against the
committed record, has not been run on release 1.3: at the run time above a
second whole run did not fit in the working session after this one.
``test=park_pass`` came after this run, so its bench, gatesim and faults
checks did not run it.
