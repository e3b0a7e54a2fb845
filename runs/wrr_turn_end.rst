Weighted turn at the end of a turn
==================================

Release 1.2 let a class keep its turn while all of its queues with entries
had grants in flight, but only inside the turn. Once the class in turn had
spent its credit, the arbiter handed the turn to the next class only if that
class had a queue without a grant in flight. Otherwise the class after it,
or the class whose credit was spent, was granted with a new credit. With AB
of 1 or more the SQE mover needs about 8 cycles for a grant of two SQEs and
falls behind the grants, so with 12 SQs a class the medium class often had
every queue in flight when high's turn ended, and low was granted instead,
up to four times in a row.

The runs below are Poppy runs of the bench built as ``tools/rtlsim.sh``
builds it, seed 1.

Test
----

``test=arb_turn`` rings 12 SQs a class, each with 12 commands without data,
while CTRL.EN is 0, and then sets EN. SQE reads return after 10 cycles and
the back end completes each command within 3 cycles. The test replays the
grants (SQE reads at AR) while every class still has entries: the class in
turn takes its weight in grants and passes the turn on in the order high,
medium, low, and any other grant is a loan from the class in turn. A loan
must come at least 12 cycles after the lending class began its turn or took
its last grant, which is the 16 cycles of the interface less 4 for the read
that a loan can send sooner than an own grant.

.. list-table:: ``test=arb_turn``, loans that came before the class in turn had waited
   :header-rows: 1

   * - Case
     - Release 1.2 at b5fd759
     - Mended
   * - AB 1, weights 2:3:1
     - 10 of 59 loans, smallest gap 4 cycles
     - 0 of 69 loans, smallest gap 18 cycles
   * - AB 2, weights 1:2:1
     - 24 of 73 loans, smallest gap 4 cycles
     - 0 of 67 loans, smallest gap 18 cycles

Release 1.2 fails with 21 errors, the first being "low SQ 21 granted at
cycle 1291, 4 cycles into the turn of medium before medium waited 16
cycles". With the mend, weights 2:3:1 give high, medium and low 49, 72 and
24 grants of their own and 25, 1 and 43 loans over the 214 grants of the
window.

Mend
----

A turn now passes to the next class in order that has SQs with entries.
If that class has no queue without a grant in flight, the turn is handed
over without a grant. The class is then fresh, and its first grant loads its
credit. It waits for its queues like any class in turn, and after 16 cycles
the other two borrow grants. ``tests/faults/wrr_turn_end.patch`` restores
the old pass and fails ``test=arb_turn``. ``tests/faults/wrr_in_flight.patch``
still fails ``test=arb_burst``.

.. list-table:: Bench figures (Poppy, seed 1)
   :header-rows: 1

   * - Figure
     - Release 1.2 at b5fd759
     - Mended
   * - List turn (``test=list_rate:1``)
     - 7 cycles
     - 7 cycles
   * - Descriptors per cycle (``test=list_rate:1,list_rate:4,list_rate:7``)
     - 1.000
     - 1.000
   * - Command interval (``test=rate``)
     - 3.30 cycles
     - 3.34 cycles
   * - ``scripts/rate_probe.sh`` seeds 1 to 20
     - 19 at 1.000, seed 13 at 0.998
     - 19 at 1.000, seed 13 at 0.998
   * - Urgent SQE read, doorbell to AR (``test=arb,class_order,class_split``)
     - 50 cycles
     - 50 cycles
   * - Longest gap without a list descriptor (``test=order,sqe_stream,...``)
     - 333 cycles
     - 333 cycles
   * - Power-virus run
     - 10,116 cycles
     - 10,010 cycles

The command interval rose by 0.04 cycles, because a turn handed over
without a grant takes a pass of the arbiter's pipeline. It stays within the
4.0 cycles of the specification.

Unchecked
---------

The test measures loans at the SQE read, not at the arbiter, so it allows a
loan 12 cycles into a turn, not 16. No case with fewer than 12 SQs a class
or with urgent traffic beside the weighted classes was replayed.
