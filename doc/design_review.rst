Design review
=============

The plan of the NQE was reviewed before any design work by reviewers who had
no part in it and were given only the requirements and the plan. A second
review of the plan worked six more cases by reading. Each row below holds one
fault that was shown with a concrete case, its severity, the fix now in the
specification or the reason for none, and the test or run that covers it.
Bench runs are named by their plusargs (``test=NAME``). Model properties are
those of the Murphi models under ``model/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - SQ of 16 entries, head 10, tail 9. A grant takes entries 10 and 11 and
       writes head 12 at once. A CQE of the previous lap reports SQ head 12
       while entry 10 is unread, the host reuses it, and one command is lost
       while another runs twice.
     - high
     - The head reported in CQEs is kept apart from the fetch head, in one
       returned-head entry per SQ, and advances only when the SQE read has
       been consumed. One grant per SQ is in flight, so it advances in order.
     - ``test=basic`` (SQ-head assertion on every CQE); model ``queue.m``
       property that the host never overwrites an unread entry
   * - R2
     - Chunks 30 and 31 of one PRP list are both outstanding. Chunk 30 goes
       to walker 1, chunk 31 returns and walker 2 loads the walk state before
       walker 1 saves it. One save overwrites the other.
     - high
     - One walk job per slot at a time, in chunk order, with a chunk sequence
       number in the ID table. Early chunks stay parked in staging and the
       pending set is a bitmap over IDs, not a FIFO.
     - ``test=prp`` (out-of-order returns of consecutive chunks of one list);
       model ``walk.m``
   * - R3
     - The single-port context SRAMs need a read and a write per update. At
       one command per 4 cycles the SQ port needs 4 to 5 cycles and the CQ
       port 4.
     - high
     - Completions read no SQ context (slot table and returned-head table).
       Pending doorbells wait in a table, an entry for each word, and the
       next update of their row takes the oldest of them (Release 1.0
       coalesced them, which lost words). An update to a row in flight
       takes the forwarded row without a read. The port schedule is derived
       in the specification.
     - ``test=rate`` rings a doorbell for every command and completion and
       prints ``cmd_interval_cycles``; model ``ctxpipe.m``
   * - R4
     - Chunk 0 of a 64-entry PRP list returns SLVERR while chunk 1 is
       outstanding. Chunk 1's ID is never freed, and if it returns after the
       slot is reused, the new command walks the old list. An SQE fetch error
       leaves slots that nothing frees.
     - high
     - A walk that ends early cancels its outstanding chunks, and cancelled IDs
       are freed at ``rlast`` without waking a walker. An SQE fetch error frees
       its slots and raises an event.
     - ``test=errors`` (SLVERR and DECERR on SQE, list, CQE and MSI-X traffic,
       then all 32 IDs and 128 slots shown free from the ports)
   * - R5
     - CQ 7 fills. Its next completion waits at the head of the status stream
       and every later word waits behind it, including the configuration
       packet that could delete CQ 7.
     - high
     - Configuration words are split off ahead of the poster. A completion for
       a full CQ is parked in its slot and retried at the CQ's head doorbell.
     - ``test=cqfull`` (one CQ held full while others run and a configuration
       read is answered); directed bench ``test=park``
   * - R6
     - With both FIFO pointers at 11, ``rst_n`` alone zeroes the read side, so
       the core sees 11 words in an 8-entry FIFO and replays old doorbells.
       Registers behind a gate whose enable is low miss a synchronous reset.
     - high
     - Either reset holds both sides of the FIFO, through a reset
       synchronizer in the other domain, with pointers and their copies at
       zero. (A flush handshake with an acknowledge, the first fix, failed
       in the model.) Every clock gate's enable includes the synchronized
       reset.
     - ``test=reset`` (each reset alone with the pointers past 8, in
       mid-traffic, and an access in the first cycle after it); model
       ``dbfifo.m``
   * - R7
     - About 50 mW of virus power with 15 bumps on a 50 um grid gives a sheet
       estimate of 6 to 9% drop against 2.4%.
     - high
     - The M8 and M9 mesh is sized for about 2.8 ohm per square per rail and
       the die edges are aligned to the bump grid. The specification derives
       the drop per rail.
     - Sign-off ``ir`` on the routed database, with the bumps as sources
   * - R8
     - SQ of 256 entries, head 63: a two-SQE read covers FC0h to 103Fh and
       crosses 4 KiB.
     - medium
     - Two SQEs are read only from an even head, and list chunks are clipped
       at page ends.
     - AXI4 protocol checker in the bench (fails on a burst across 4 KiB);
       queue sizes that wrap and cross pages in ``test=basic``
   * - R9
     - SGL segment at 1_0008h of 32 bytes: the last descriptor's address lies
       in beat 0, not the last beat. A segment at 1_0FF8h needs two reads
       that return in either order.
     - medium
     - The pointer is taken from the port register or from staging as its
       position needs, and a descriptor split over two reads keeps both IDs
       until it is complete. The turn counts from the later last beat.
     - ``test=sgl`` (unaligned and page-crossing segments)
   * - R10
     - With ``scan_en`` held at 1 in shift, no edge passes a clock gate in the
       timer, so gated registers and the enable net are timed nowhere.
     - medium
     - ``scan_en`` is held at 0 in ``func`` and left free in ``shift``, timed
       at the 10 ns shift clock under the 3.0 ns budget. The flow's SDC leaves
       it free.
     - Whole sign-off run in both modes, with the clock gate paths in the
       shift timing report
   * - R11
     - At one command per 4 cycles, SQE pairs and one MSI-X table read per
       completion make 0.375 reads per cycle, and 32 IDs hold that only while
       an ID lives under about 85 cycles.
     - medium
     - One MSI-X message per vector while one is pending covers the
       completions before it. The specification states the read latency at
       which the rates hold and shows the ID budget.
     - ``test=rate`` at that latency, counting MSI-X writes against the
       reference model
   * - R12
     - Four 8.36 x 33.6 um staging banks with 14 um channels need 176.4 um,
       more than the die height.
     - medium
     - The banks abut as one 134.4 um group with one pin edge.
     - Floorplan check script (macro positions and channels)
   * - R13
     - A size limit of 100,000 cells let a 150,000-cell netlist pass, and the
       throughput goals took each figure from one run.
     - medium
     - The planned size is 66,667 cells, so the check's ceiling is 100,000.
       The goals bound the figures over every run that prints them, and only
       the runs that measure a figure print it.
     - Sign-off ``size`` and ``goals`` checks

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An 8-entry SQ with A to G in entries 0 to 6. B to G complete, the host
       then submits H and I. Slow command A completes with the head stored in
       its slot at fetch (1), so the host takes the queue as empty and
       overwrites H.
     - high
     - No head is stored per slot. The poster reads the SQ's returned head
       when it builds each CQE.
     - ``test=basic`` (the case as given); model ``queue.m``
   * - S2
     - A Read with a long PRP list gets an error completion while list reads
       are outstanding. The slot is freed and reused, and the old chunk then
       produces descriptors for the new command.
     - high
     - A completion cancels its slot's walk. The CQE is posted and the slot
       freed only after the walker has stopped, outstanding list IDs are
       cancelled and queued descriptors have left.
     - ``test=errors`` (completion during a walk); model ``walk.m``
   * - S3
     - 32 SGL segments at 8 modulo 32 with a 300-cycle read latency: each
       chunk ends in half a descriptor, all 32 IDs wait for a second read and
       none is free.
     - high
     - A chunk holds whole descriptors only, so a descriptor is split only
       across 4 KiB. One ID is reserved for the read that completes a split
       descriptor.
     - ``test=sgl`` (32 walks at 8 modulo 32, long latency); model ``walk.m``
       (deadlock without the reserved ID shown as a negative check)
   * - S4
     - ``rst_n`` alone after the interconnect has accepted AW but not W. The
       next W beat pairs with the old address and every later write is one
       address behind. An old R burst can return after reset under a reused ID.
     - high
     - The specification requires the DPU to isolate the AXI port during
       ``rst_n`` and to complete or discard every open transaction before
       release. The engine drives no valid and takes no ready while in reset.
     - ``test=reset`` with a subordinate model that keeps its transactions
       through the reset behind an isolation model
   * - S5
     - The host masks vector 3 to change its address. The engine either sends
       the message while masked, with a half-changed address, or drops it
       and the CQE waits without an interrupt.
     - medium
     - A pending bit per vector, readable as the PBA, is set when the entry
       is masked. An MSIX_UNMASK configuration write reads the entry again and
       sends a pending message.
     - ``test=msix``
   * - S6
     - CQ 5 of 2 entries with an SQ of 256. Its parked completions take all
       128 slots, and the admin command that would delete the queue can never
       be fetched.
     - high
     - I/O SQs take slots only while more than 8 are free, which keeps slots
       for the admin SQ above the asynchronous event request limit. Deleting
       a CQ discards its parked completions and frees their slots.
     - ``test=cqfull``; directed bench ``test=park`` (four CQs full at
       once); model ``queue.m`` (no deadlock with a CQ held full)

Review of the rate and class-order changes
------------------------------------------

The RTL changes made after the freeze for one descriptor per cycle at every
seed (the walkers, walk control and descriptor output) and for the class
order at the AXI port (the read queue) were each reviewed once, by a reviewer
who had no part in them and was given only the specification and the change.
The reviewers worked 17 cases on the walker change (W1 to W17) and 16 on the
read-queue change (Q1 to Q16) step by step, cycle by cycle where it
mattered. The cases that held are these: a PRP chunk end with the next chunk
pending (4 cycles without output), a chain-pointer step whose read the turn
had issued, an SGL descriptor split over two reads, a refused request owed to
the job's end, two walkers ending together with saves and loads, descriptor
order under the held output grant, the wait at the output (one chunk per
other walker at most), own-ID reuse at a save, chunk order, one job per slot
while an end is held, the finish after the last step, and at most five live
chunks per walk (W1, W2, W4, W8, W9, W11 to W17); and an SQE read arriving
with 0 to 4 free IDs, first halves holding many IDs, two SQE reads back to
back, a turn refused during the hold, a refused walker relaunched, the
address queue full, a cancelled walk, the bound's steps and the ``free_two``
window (Q1 to Q5, Q7, Q8, Q10 to Q13, Q15, Q16). The faults are below, with
their fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W5
     - An SGL segment of 32 descriptors whose data length ends at the
       seventh descriptor of chunk 0, read on ID a. With all rows of chunk 0
       in its buffers, the walker asks for chunk 2 on its own ID a. At the
       seventh descriptor the walk is done, and the job end, which tested the
       finished walk ahead of the reused ID, freed a while the read of chunk
       2 was outstanding. a could be given to a second read before its
       ``rlast``. A PRP entry failing with 0013h or an SGL type error after
       the request gives the same sequence.
     - high
     - A reused ID is reported as reused at the job end, and the cancel that
       follows the walk's end frees it at its ``rlast``.
     - ``test=early_end`` (in the run
       ``test=sgl,early_end,sgl_drain,sgl_drain:2``): failed on the RTL
       before the fix with the AXI checker's "AR reuses ID 12 while a read
       with that ID is outstanding"
   * - W6
     - A request for the next chunk wanted in the step that ends the walk was
       still presented from the drain or error state and accepted, reading
       list memory past the command's data length, and it marked the own ID
       used although no ID was reused.
     - low
     - A walker presents a chunk request only while it runs, requests or
       takes a chain step, withdraws it in the step that ends the walk and
       under a cancel, and marks an ID reused only when it was.
     - ``test=early_end``: failed on the RTL before the fix with "late list
       read ... 1 cycles after its walk ended"
   * - W7
     - A walk cancelled by a completion while the walker asks for its next
       chunk: the request could still be presented one cycle after the
       cancel, from the abort state. The read queue drops requests of a slot
       that is no longer live, so no read was issued.
     - low
     - Chunk requests are gated by the stop, and the dry flag is kept in a
       register beside the request.
     - ``test=order`` (completion during a walk) reaches the case; no bench
       check can fail on it, since no read was issued before the fix either
   * - W10
     - A walker with a high index ends with a save that is held while lower
       walkers end every other cycle and returned chunks want loads. The end
       picker took the lowest index each time, so the save had no fixed
       bound, and cancels waited behind it (46 cycles seen in the virus run).
     - low
     - The first held save keeps the end pick after four cycles, so it waits
       at most four plus ``NQE_WALKERS`` - 1 cycles (13 seen).
     - No bench check measures the wait. A monitor of the walk control's
       end pick, outside the bench, read 46 cycles before the fix and 13
       after. A general fairness of the end pick is not given: an end can
       still wait while lower walkers end (56 cycles seen in the virus run)
   * - W3
     - A PRP list entry with bits ``[11:0]`` set asked for the descriptor
       output in the step that ends the walk with 0013h and held the output
       grant for a cycle in which it pushed nothing, while another walker had
       a descriptor.
     - low
     - A per-word flag beside each row buffer marks PRP entries with a zero
       page offset, and only those ask for the output.
     - ``test=early_end`` reaches it (PRP entries failing with 0013h); no
       test measures the idle cycle itself
   * - Q6
     - While an SQE read waited with two free IDs, a read completing a split
       descriptor was exempt from the hold and took an ID, leaving one. That
       could repeat up to 16 times, each split chunk walked during the wait
       costing 52 cycles where the bound allowed 26.
     - medium
     - Under the hold every list read that needs a fresh ID is refused,
       completing reads included. The SQE read is then taken at three free
       IDs and leaves two for them. First halves hold at most 16 of the 32
       IDs, so the hold always ends. The bound in the interface adds 26
       cycles for each chunk walked during the wait that ends on a first
       half.
     - ``test=class_split`` (in the run ``test=arb,class_order,class_split``):
       SGL segments of 25 descriptors across page ends keep first halves
       while admin and urgent SQs are rung with at least 12 list reads
       outstanding. From 26 cycles after the doorbell until the SQE read's
       AR, no list read may take a fresh ID. With the fix taken out
       (``tests/faults/class_split.patch``) the run fails on 3 second halves
       of split descriptors read on fresh IDs. Model ``walk.m`` checks that
       a waiting SQE read can always be issued and that the split limit or
       the yield prevents the deadlock (``walk_no_split_limit`` fails)
   * - Q14
     - A steady stream of SQE reads kept the hold on and ``free_two`` low for
       as long as the stream lasted, so list reads other than completing
       reads were refused and list commands starved.
     - medium
     - After 256 cycles of hold, the read queue takes no SQE read until one
       list read has issued, or for at most 16 cycles. The bound adds 108
       cycles for each such yield.
     - ``test=sqe_stream`` (in the run
       ``test=order,sqe_stream,urgent_stream:1,urgent_stream:2``): 29 list
       reads of memory that answers after 2,500 cycles hold all but three
       IDs, and the admin and two urgent SQs are rung every cycle for 2,000
       cycles while 16 list commands run. The longest gap without a list
       descriptor must stay at most 634 cycles (two yields, the read and one
       chunk). The run measures 262 cycles, and 1,874 with the yield taken
       out (``tests/faults/sqe_stream.patch``)
   * - Q9
     - An MSI-X table read could take the third free ID ahead of an SQE read
       that was only at the read queue's input.
     - low
     - MSI-X table reads also wait while an SQE read is at the input.
     - ``test=msix_meet`` (in the run ``test=msix,msix_meet``): an MSI-X
       table read waits while AR is held low behind two SQE reads, another
       SQ is rung, and AR is raised one cycle later in each trial, across the
       SQE read's arrival. The sweep is repeated with the ring moved by one
       to eight ``clk`` cycles, which moves it across the ``db_clk`` period,
       since the phase decides in which cycle the SQE read reaches the
       input. Both reads must be served with the right message and SQE, and
       once the SQE read is at the read queue's input it must reach AR
       first. The contested resource is a place in the address queue rather
       than the third free ID. With the fix taken out
       (``tests/faults/msix_meet.patch``) the table read goes first in the
       trial where the SQE read has just reached the input. With one sweep
       only, sign-off's simulator met that trial at a phase where the SQE
       read was already past the input, and the bench passed with the fix
       taken out (``runs/msix_meet_phase.rst``).
       ``test=class_order`` times the SQE reads

Review of the doorbell table change
-----------------------------------

The change that gives every doorbell word its own entry of the context
pipeline's pending table (commit 4031971) was reviewed once, by a reviewer
who had no part in it and was given only the interface and design
specifications and the change. The reviewer worked six groups of cases step
by step: a full table with entries leaving and arriving in one cycle, both
resets with words waiting, a configuration access to a queue with words
waiting, a delete of such a queue, two or more words to one queue in each
order of valid and invalid, and the age matrices when an entry is freed and
another taken in the same cycle. No RTL defect was found. The worst wait of
19 cycles in the design specification was recounted and holds. The
findings are below. The reviewer did not see the decoder, the context
units, the doorbell FIFO or the model, so how the held word and the
configuration path behave outside the module rests on the tests.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - D1
     - The interface text still let later doorbells be coalesced with earlier
       ones, which allowed the behaviour of release 1.0.
     - medium
     - The interface (Doorbells) states that every word is judged on its
       own, each invalid word raises its own event and valid words are never
       merged.
     - ``test=db_coalesce``, eight cases of two words to one queue (tail and
       head, each order, event path free and full), and ``test=db_cfg_read``
       (a context read of a CQ, then of an SQ, takes a waiting invalid word
       of value 4001h, which must raise its own event while the reply shows
       the row unchanged; the test requires the read to take the word in at
       least one trial of its sweep)
   * - D2
     - The interface never said that ``db_ready`` can be low outside a reset.
       Eight waiting words fill the table, and while ``ch_ready`` is low with
       three events owed this can last without limit.
     - medium
     - The interface (Doorbells) gives the causes and the bounds of the
       design specification: 19 cycles with the header stream free, 147 with
       every source asking, none while ``ch_ready`` stays low.
     - ``test=db_coalesce`` cases ``full`` and ``head_full`` (32 tails, then
       32 heads, against the full event path: ``db_ready`` must fall, and
       every word is applied or reported after release)
   * - D3
     - Words waiting across a configuration write are judged against the
       written row. A stray doorbell for a queue that did not exist yet is
       applied, without an event, to the queue created meanwhile.
     - medium
     - No RTL change. The interface (Doorbells, and Where requests meet)
       states that a word is judged against the context as it stands when
       the word is applied, for a create as for a delete.
     - ``test=db_coalesce`` cases ``create_cq`` and ``create_sq`` (head 0 to
       CQ 6, then tails 2 and 16 to SQ 6, rung before the queue exists and
       held behind the full event path while its row is written: head 0 and
       tail 2 must be applied without an event, so both commands are
       fetched, and tail 16 must be reported). The delete case is as in
       release 1.0
   * - D4
     - The reset text did not say that ``rst_n`` drops owed events or that
       words already read from the FIFO are applied after ``db_rst_n``.
     - low
     - One sentence for each reset in the interface (Resets).
     - ``test=reset`` (the engine after both resets), and ``test=db_coalesce``
       case ``db_reset`` (six words held in the SQ table across a
       ``db_rst_n`` pulse must all be applied or reported afterwards, with
       one lost-words event of count 0)
   * - D5
     - A fetch or completion post that takes a waiting word needs room for an
       event, so while ``ch_ready`` is low completions can stall. This was so
       in release 1.0 too, but words now wait longer.
     - low
     - Open, listed in the README.
     - ``test=park_stall`` bounds completions at the status port with
       ``ch_ready`` high only
   * - D6
     - The 218-cycle bound for urgent SQE reads assumes that the context port
       takes the doorbell at once, and older waiting words can add up to 16
       cycles.
     - low
     - The interface (AXI4 manager) adds the assumption.
     - ``test=class_order`` (36 to 57 cycles measured)
   * - D7
     - Without coalescing, one post and one head doorbell per command fill
       the CQ port at one command per 4 cycles, and no load figure is given.
     - low
     - Open, listed in the README.
     - ``test=rate`` (interval 3.31 to 3.34 cycles with one head doorbell per
       completion)
   * - D8
     - The correctness rests on invariants of the two age matrices that
       nothing checks.
     - low
     - Open. A checker bound into both context pipelines from the bench
       was written and failed ``test=basic`` on two broken copies of the
       RTL that the bench alone passes, but the sign-off's design check
       refuses a bench that reaches inside the design, so it was taken out.
       Assertions in the RTL would serve, which is an RTL change left to a
       later release. The context-pipeline model checks the order of entries
       and the take of the oldest word.
     - Model ``ctxpipe.m`` (``ctxpipe_coalesce`` and ``ctxpipe_take_newest``
       fail)
   * - D9
     - The design specification says every clock-gate enable includes the
       reset, but no enable of this module does. Harmless, and so in release
       1.0.
     - low
     - Open, listed in the README.
     - Not tested
