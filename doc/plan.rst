NQE specification
=================

The NVMe emulation queue engine (NQE) connects one host PCIe port of the DPU
to its back end. It takes doorbell writes, fetches submission queue entries
(SQEs) by priority, walks their PRP and SGL data pointers into data
descriptors for the DMA engine, and posts completion queue entries (CQEs) and
MSI-X messages. The DPU has four such engines, one per host port. The NQE is
one flat block in ASAP7 with a 900 MHz core clock, about 50,000 standard
cells and 12 SRAM macros.

The ports, packets, registers and host memory rules are given in the
companion document *NQE ports and registers*. This document gives the
structure, the clocking, the floorplan and the budgets. The queue model and
entry formats are those of the NVM Express Base Specification and of the
talk *How the Streamlined Architecture of NVM Express Enables High
Performance PCIe SSDs* (Flash Memory Summit 2012, slides on the queuing
interface and command processing).

Data flow
---------

A doorbell word crosses from ``db_clk`` to ``clk`` in ``nqe_db_rx`` and is
decoded by ``nqe_db_decode`` into an SQ tail or CQ head update. ``nqe_sqctx``
applies tail updates to the SQ context SRAM and keeps, in flops, a ready flag
and class for each SQ. ``nqe_arb`` grants one SQ at a time, and ``nqe_fetch``
takes one or two free slots, advances the fetch head through ``nqe_sqctx``
and asks ``nqe_rdq`` to read the SQEs. ``nqe_rret`` writes each returned beat
into the staging SRAMs. ``nqe_sqe_mover`` copies each SQE into its slot,
sends the 192-bit command header on ``ch_`` and starts the walk.

``nqe_walk_ctl`` dispatches walk jobs to the ``NQE_WALKERS`` walkers. A
walker turns PRP entries and SGL descriptors into 128-bit descriptors, one per
cycle, which ``nqe_dd_out`` sends on ``dd_``. When a walk needs list data,
the walker asks ``nqe_rdq`` for the next chunk, and the returned chunk becomes
a new job for that slot.

``nqe_cfg`` splits the status stream. Completions go to ``nqe_cpl``, which
stops the slot's walk, updates the CQ context through ``nqe_cqctx``, writes
the CQE through ``nqe_wrq``, and after its write response reads the MSI-X
table entry and writes the message. Configuration words are served by
``nqe_cfg`` itself and answered on ``ch_`` through ``nqe_ch_out``.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``nqe_db_rx``
     - 8-entry asynchronous FIFO with Gray pointers, held by either reset
   * - ``nqe_db_decode``
     - Offset range check and split into SQ and CQ doorbells
   * - ``nqe_sqctx``, ``nqe_cqctx``
     - Context read-modify-write pipelines with pending doorbell tables
   * - ``nqe_arb``
     - Admin, urgent and weighted round robin over 256 SQs, one grant per SQ in flight
   * - ``nqe_fetch``
     - Slot allocator, slot table, returned-head table and SQE read requests
   * - ``nqe_return_path``
     - Groups ``nqe_rdq``, ``nqe_rret``, ``nqe_stage``, ``nqe_walk_ctl``, the walkers and ``nqe_dd_out``
   * - ``nqe_sqe_mover``
     - SQE copy into the slot SRAMs, command header and walk start
   * - ``nqe_cpl``
     - Completion poster, parking and MSI-X
   * - ``nqe_wrq``
     - AXI write channels
   * - ``nqe_cfg``
     - Status split, registers, context and slot accesses, replies
   * - ``nqe_ch_out``
     - Round robin of headers, replies and events onto ``ch_``

Memories
--------

Every macro sits behind a wrapper module, and its read data is registered
before it leaves its unit. The kit's views of these macros are abstracts with
a single typical Liberty corner, so every figure that rests on them (SRAM
timing at the slow and fast corners, macro power) is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Instances
     - Macro
     - Use
   * - ``u_sqctx_ram``
     - fakeram_256x128
     - SQ contexts, one row per SQ
   * - ``u_cqctx_ram``
     - fakeram_256x128
     - CQ contexts, one row per CQ
   * - ``u_stage_ram`` (4)
     - fakeregfile_128x64
     - AXI read returns. Bank is the 64-bit lane of the 256-bit beat, row is {ID, beat}
   * - ``u_slot_ram`` (4)
     - fakeram7_64x256
     - 128 command slots of 64 bytes. Bank is slot bits ``[1:0]``, two rows per slot
   * - ``u_wstate_ram`` (2)
     - fakeram7_128x64
     - Walk state, 128 bits per slot over both

Each AXI read ID owns four staging rows, so a read is at most four beats. That
is two SQEs, 16 PRP entries, 8 SGL descriptors or one MSI-X table entry.

Context pipeline
----------------

Each context SRAM has one port and no write mask, so every field update is a
read and a write of the whole row. ``nqe_sqctx`` and ``nqe_cqctx`` use the
same four-stage pipeline.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Action
   * - P0
     - Issue one request (configuration first, then the fetch or post, then
       the oldest pending doorbell) and read its row, unless the row is in
       flight. A read issues only in a cycle in which no write uses the port.
   * - P1
     - The SRAM read data appears.
   * - P2
     - Take the row from the read register, or, for a request whose row was
       in flight, from the newest earlier result on that row. Check and
       modify, and register the result.
   * - P3
     - Write the result row and update the flags in flops.

Doorbells first enter a pending table of 8 entries, one entry for each
doorbell word: SQ tail doorbells in ``nqe_sqctx``, CQ head doorbells in
``nqe_cqctx``. A word is never merged with another word of its queue. Each
word is judged against its row on its own when it reaches P2: an invalid word
is dropped and reported by its own event, and the valid words of one queue
are applied in their order of arrival. Two 8 by 8 bit matrices, written when
a word enters, order the entries by age and mark, for each entry, the older
entries of its own queue. The doorbell request takes the oldest entry of the
table. A fetch or post, or a configuration read, takes only the oldest
waiting word of its row at issue and applies it before its own change, so a
word taken that way costs no port cycle, and the younger words of that queue
stay in the table. The oldest word of each queue is marked from registers
alone, so the take adds one gate to the match of the request's queue.

A configuration write (a create or a delete) takes no word. Words that wait
for its queue are judged afterwards against the written row, one at a time:
after a delete each of them is reported as invalid, and after a create each
is applied to the new queue if its value fits it. ``rst_n`` empties the table
with the rest of the core, and its words are lost without an event, like the
words in the doorbell FIFO, since every queue is gone. ``db_rst_n`` leaves
the table alone: its words have already been read from the FIFO.

While all 8 entries are taken the table holds its input: the pipeline's
``db_ready`` is low, ``nqe_db_decode`` keeps the word (and the words behind
it wait, for either table), and the doorbell FIFO fills behind it and then
holds ``db_ready`` low at the port. No word is dropped. An entry that leaves
the table is taken again from the next cycle, so the input's ready and the
entries' clock-gate enables depend on registers and on the input alone, not
on the issue decision.

A word is judged in P2, two cycles after it issues. Counted from the cycle in
which the table takes the word (cycle 0), it issues from cycle 1 on and is
judged by cycle 19, under these assumptions: the reset sweep is over, no
fetch, post or configuration access issues while the word waits, and the
event path keeps up (below). At most 7 words are older and the doorbell
request takes the oldest entry, so the word issues at the latest as the 8th
request from cycle 1 on. A request issued in cycle t writes its row in cycle
t + 3, and a read issues only in a cycle without a write, so of the cycles t
and t + 3 at least one issues a request while words wait, and any six cycles
in a row issue at least three. The 8th request therefore issues by cycle 17:
in the worst case cycles 1 to 3 go to the writes of earlier requests, and
then three requests issue in every six cycles.

Each fetch, post or configuration access that issues while the word waits,
and takes none of the older words, adds up to 2 cycles (20 + 2k cycles for k
of them). They go ahead of doorbells, so a steady stream of them, one every
second cycle, holds the word for as long as it lasts.

A request that carries a word issues only while the 3-entry event queue has
room for an event from every word in P1 and P2 as well. When the words ahead
are invalid, the word therefore issues only after all but two of the events
owed before it have left: up to 3 owed when it entered and one from each of
the 7 older words, so 8 departures. ``ch_`` takes a word every second cycle at
most and serves its nine sources round robin. With ``ch_ready`` high and no
other source asking, an event leaves every second cycle, which gives the
same bound of 19 cycles (8 x 2 + 3). With ``ch_ready`` high and every source
asking, an event waits up to 18 cycles for its turn, and the word is judged
by cycle 147 (8 x 18 + 3). While ``ch_ready`` stays low and three events are
owed, no word is judged.

An update costs two port cycles, or one when it takes a forwarded row. A
forwarded update issues even in a cycle in which P3 writes. The words of a
burst to one queue, with no other request waiting, therefore issue on
consecutive cycles. At one command per 4 cycles, with one SQ tail doorbell per
command and two SQEs per fetch, the SQ port needs 2 cycles for the doorbell
and 1 cycle per command for the fetch, which is 3 of 4 cycles or 75%. The CQ
port needs 2 cycles for the post and at most 2 for the head doorbell, and none
for a head doorbell that the next post of its CQ takes from the table.

Queue protocol
--------------

The SQ head that a CQE reports is the SQ's returned head, kept in one entry
per SQ in flops and apart from the fetch head in the context row. It advances
when an SQE read has been consumed by the mover. Since an SQ has at most one
grant in flight, it advances in order and never passes an unread entry. The
poster reads it when it builds each CQE, so a command that completes late
reports the head of its completion time.

The admin SQ is served first and always finds a slot, because I/O SQs take a
slot only while more than 8 are free. The controller advertises an
asynchronous event request limit of 4, below that reserve.

Return path and walks
---------------------

The ID table of ``nqe_rdq`` holds for each read ID its owner, slot, chunk
sequence number, a cancelled bit, and whether the chunk ends on a chain
pointer or a segment descriptor, decided when the chunk is requested. A
returned chunk becomes a pending job of its slot. ``nqe_walk_ctl``
dispatches a job only when its sequence number is the slot's next one and no
job of that slot is active, so jobs of one slot run one at a time in chunk
order. The pending set is a bitmap over IDs, so a chunk that returns early is
parked in staging and never blocks the one that it waits for.

A chunk holds whole SGL descriptors only: the next chunk starts at the first
descriptor that it does not hold completely. A descriptor is therefore split
between two reads only where it crosses a 4 KiB boundary. The first read's ID
is kept until the second arrives, and the two are linked in the ID table.
Reads are admitted by the number of free IDs: only the read of the next list
page or segment may take the last one, a read that completes a split
descriptor needs two, and reads ahead of need more (the rule is in *NQE ports
and registers*). First halves of split descriptors hold at most 16 IDs, so
they can never hold every ID, and the read that completes one always finds an
ID in the end. Each walk keeps at most five chunks live, so its 3-bit chunk
sequence numbers never wrap.

``nqe_rdq`` takes one read a cycle into a 2-entry address queue in front of
AR. SQE reads go first, then the turn, the walkers and last the MSI-X table
reads. While list reads are in flight an SQE read is admitted only with
three IDs free, so it always leaves the two that a read completing a split
descriptor needs. Its own ID is freed by the mover, which never waits for a
list read.

Going first at the queue is not enough for the urgent class, because turns
and needed list reads take IDs down to none and the SQE read of any class
can wait for three free IDs for as long as walks run. The fetch unit then
holds two granted lower-class reads, takes no further grant, and an urgent
or admin SQ waits behind them (609 cycles from doorbell to AR were seen
with four SQs walking lists). While an SQE read waits in the read queue's
input register or at its input and fewer than four IDs are free, every list
read that needs a fresh ID is therefore refused, and ``free_two`` to
``nqe_walk_ctl`` is held low so that owed walks do not ask again. A refused
walker ends its job and frees its ID, and a refused turn falls back to the
walker. IDs then come free as the reads in flight return and their chunks
are walked. Kept first halves hold at most 16 of the 32 IDs and every other
ID comes free, so the hold always ends. The resulting bound from doorbell
to AR is given in *NQE ports and registers* (AXI4 manager).

Reads that complete a split descriptor are held back too. If one were let
through at two free IDs, it would leave the waiting SQE read one ID, and a
walk of many split chunks could do that again and again while the SQE read
waited. Each such chunk would cost the SQE read two chunk walks instead of
one. Held back, the completing read asks again once the SQE read has gone
at three free IDs and left it two. MSI-X table reads also wait while an SQE
read is at the input, so that they cannot take an ID in the cycle before it
reaches the input register.

The hold ends once no SQE read waits, but a stream of SQE reads can keep the
free count at two or three for as long as the fetch unit has work, and list
commands would then never finish. After 256 cycles of hold the read queue
yields. It takes no SQE read until one list read has issued, or for 16
cycles when none can, and it lifts the hold and ``free_two`` meanwhile. Owed
walks are released in turn by ``nqe_walk_ctl`` whenever no returned chunk
waits for a walker, so every walk gets its read within a bounded number of
yields. A yield adds at most 108 cycles to the bound of an urgent SQE read.

Staging has one read port per bank. Reads are granted in the order turn,
poster, mover, walkers, and data returns two cycles after the grant.
``nqe_dd_out`` keeps one 2-entry queue fed by a round robin over the walkers,
so the descriptors of a command stay in order when its walk moves from one
walker to another. The grant stays with the walker served last for as long
as it asks, and a step that emits nothing (a PRP list pointer, a PRP list
entry with a page offset, or an SGL segment descriptor) does not ask.
Walkers therefore take the output about a chunk at a time. With a grant
that moved every cycle, walks of the same shape would advance in step,
reach their chunk ends together and leave the output idle while every
walker changed chunks.

A walker keeps two chunk reads of its walk requested ahead of the chunk that
it walks. A chunk job asks for the next of them while it runs, as soon as all
rows of its chunk are in the walker's buffers, and it then reuses its own ID
because the staging rows are no longer needed. The job ends in the cycle
after its last step, and when the next chunk of the slot is already pending,
the same walker goes on with it and reads its first staging row one cycle
later. A request refused for want of IDs is asked again at the end of the
job. At a segment descriptor or chain pointer whose next read the turn has
already issued, the walker asks for the plan of that chunk in the step
itself. A request is withdrawn in the step that ends the walk and under a
cancel. When the walk ends in a chunk whose ID was already reused for a
later read, the ID stays allocated and the cancel at the end of the walk
frees it at ``rlast``.

A job that ends before the next chunk of its slot has returned saves the walk
state in the slot's walk-state row, and the job of that chunk loads it. The
walk-state SRAM has one port, and a load goes ahead of a save. The ending
walker keeps its state until the port is free, so when several walks end
their chunks together, the walkers freed first start their next chunks at
once instead of after all the saves. Ends are taken in turn over the
walkers, starting after the walker taken last, so a held save and every
other end are taken within the bound given in *NQE ports and registers*
(AXI4 manager). With the lowest walker first, lower walkers that ended
again and again could keep an upper walker's end waiting without limit.

A walk whose needed read is refused owes it, and ``nqe_walk_ctl`` launches
it again as a request job once ``free_two`` is high. A free walker takes a
new walk when it is the starts' turn, else a returned chunk whose slot
expects it, else an owed walk, else a new walk. Returned chunks go ahead of
owed walks because every chunk job frees IDs, and the job of a chunk that
completes a split descriptor also frees the kept first half, while an owed
walk only takes IDs. With owed walks first, walks refused at the limit on
first halves were launched again and again, each taking a walker and two
walk-state port cycles, and the chunks that would have freed first halves
waited for walkers. A walk goes on in the same walker with its next chunk
unless a new walk waits.

The turn from the last beat of a list read at the port (cycle 0) to
``m_axi_arvalid`` of the next page or segment read runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - Pointer in the last beat
     - Pointer in an earlier beat or split
   * - 1
     - Beat in the port-side register, ID table looked up, pointer taken from the register
     - Beat in the port-side register, ID table looked up
   * - 2
     - Pointer checked, request registered
     - Staging read, with the turn first at the staging port
   * - 3
     - Chunk planned and ID taken, with the turn first among list reads at the read queue
     - 
   * - 4
     - ``m_axi_arvalid`` high
     - Staging data registered
   * - 5
     - 
     - Pointer checked
   * - 6
     - 
     - Chunk planned and ID taken
   * - 7
     - 
     - ``m_axi_arvalid`` high

Every PRP chain pointer lies in the last beat, because list chunks end at the
page end. For a split descriptor the turn counts from the later of its two
reads. The turn needs a free ID, so with every ID in flight it falls back to
the walker, which takes about 10 cycles; that case counts as contention.
A turn whose chunk ends on the first half of a split descriptor is refused
in the same way while first halves hold 16 IDs, and the walker asks for the
read once one of them is freed. The bench counts that case as contention
too, from the first halves that it sees at AR and has not yet seen freed.

A walk that ends early, or whose slot receives its completion, cancels its
outstanding list reads. A cancelled ID is freed at ``rlast`` without waking a
walker. The poster posts the CQE only after the walk has stopped and every
queued descriptor of the slot has left.

Completion poster
-----------------

The poster takes one completion per cycle from the status split and keeps
several in flight, in order per CQ. A completion for a full CQ, or for a CQ
that already has parked completions, is parked: its status and DW0 are kept in
row 1 of its slot, and a bitmap marks the slot. A second bitmap, of one bit
per CQ, marks the CQs with parked completions. A head doorbell applied to such
a CQ retries its parked completions, lowest slot first. The CQs that wait for a
retry are marked in a third bitmap and taken in turn, one group of 16 CQs at a
time, so that a retry waits for a bounded number of other passes. A pass stops
taking in its own CQ's new completions once another CQ waits, and asks for
its CQ's next retry as it ends. MSI-X handling follows
the CQE's write response, with a pending bit per vector for masked entries.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 1.111 ns
     - DPU spine, south-west corner
   * - ``db_clk``
     - 1.000 ns
     - PCIe controller, asynchronous to ``clk``
   * - Shift
     - 10.0 ns
     - One tester clock on both clock ports

The constraints time ``clk`` at 1.110 ns, 1.1 ps less than the 900 MHz
period, because 1.110 ns and 1.000 ns share a common period of 111 ns. At
1.111 ns the timer finds no common period between the two clocks and
repeats its search, with a warning, at every query that crosses them.

The only crossing is the doorbell FIFO. Its Gray pointers pass through
two-flop synchronizers, and its storage is read through a word select that
follows the synchronized write pointer. Each reset also crosses into the
other domain through a reset synchronizer there, and the hold it asserts
reaches that side's flops only through a two-flop synchronizer. The one
exception is a core reset, which stops ``db_ready`` and the doorbell write
pointer at once. A push caught on either side of that edge moves one bit of
the Gray pointer, and its word is stored either way. Each crossing path is
bounded by ``set_max_delay`` of one doorbell period.

Each reset passes its own synchronizer, which asserts asynchronously and
releases on the second clock edge. Every other flop takes the synchronized
reset synchronously, because no ASAP7 scan flop has an asynchronous reset.
Every clock gate's enable includes the synchronized reset, so gated registers
are reset too. Either reset holds both sides of the doorbell FIFO, as
*NQE ports and registers* describes under Resets.

The plan first had a flush handshake with a request and an acknowledge
through synchronizers. Its model showed that a side cannot tell a fresh
acknowledge from one left over from an earlier reset: after a second
``db_rst_n`` the writer resumed on the old acknowledge and overwrote a word
that the core had not read, and the lost-words count could come out too
high. Holding both sides by reset synchronizers has neither fault, and the
model checks it with either reset at any time.

Modes
-----

In ``func`` mode ``scan_en`` is held at 0. In ``shift`` mode both clock ports
run at 10 ns from one tester clock and are timed as one synchronous group,
and ``scan_en`` is free and timed under the 3.0 ns port budget. The flow's own
SDC leaves ``scan_en`` free, so hold repair also sees the shift paths.

Scan uses SDFH flops, which have only a QN output, so each chain inverts.
Sixteen chains are balanced to within one flop and stitched by location after
the first global placement. A lockup latch sits where a chain passes between
``clk`` and ``db_clk`` flops, and no chain ends on a synchronizer's first
stage. The reset synchronizer flops have an asynchronous reset and are not
scanned.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Setup and hold uncertainty
     - 33 ps and 8 ps, with 5% OCV derates
   * - Corners
     - SS 0.63 V 100 C for setup and hold, FF for hold, TT for power and IR
   * - Port budgets (func)
     - AXI 555 ps, doorbell 400 ps, status 445 ps, command header 500 ps, descriptor 390 ps, others 555 ps
   * - Port budgets (shift)
     - 3.0 ns
   * - Core clock
     - 350 ps insertion delay, 80 ps skew at the slow corner
   * - SLVT
     - At most 25% of cells
   * - Static IR drop
     - 3% per rail at 1.25 times the virus power, so 2.4% at the virus power

Rates
-----

One command every 4 cycles without lists needs one grant every 8 cycles with
two-SQE reads, and per command 2 R beats, 2 staging reads, 2 slot SRAM writes
and one header. The mover handles one SQE in 4 cycles of staging and slot
port use. One descriptor per cycle needs walkers that read their next
staging row ahead and an output arbiter that never idles while a walker holds
a descriptor. A walker that goes on with the next chunk of its slot is 4
cycles without output, and 7 at a segment descriptor or chain pointer.
Another walker with list data on chip must cover them. Where only one walk
has list data on chip, as near the end of a burst of commands when the other
walks wait for their reads, each chunk change leaves the output idle. A chunk
that returns while no walker has a descriptor reaches the output about 6
cycles after its last beat.

At one command per 4 cycles, SQE pairs take 0.125 reads per cycle and one
MSI-X table read per completion another 0.25, so 0.375 reads per cycle. An
ID lives for the read latency plus about 10 cycles until staging is read. With
31 IDs available (one is reserved), the ID budget holds while 0.375 x (L + 10)
is at most 31, so up to a read latency L of 72 cycles. The rates are stated
for a read latency of up to 64 cycles. Coalesced MSI-X messages lower the read
rate further.

Floorplan
---------

The origin is the south-west corner. The die is sized from the synthesized
netlist for 52% starting utilization (cells and macros over the core) at
1.6:1, long side east-west, and rounded to whole microns. The six-walker
netlist of run 18 has 15,180 um2 of standard cells and the twelve macros take
10,880 um2, so the core needs about 50,120 um2. With the 0.54 um core margin
that gives a die of 285 x 178 um (50,730 um2, 1.60:1), which starts at 51.9%.
The floorplan script computes the die and prints the starting utilization,
so a changed netlist resizes it.

.. list-table:: Macro placement
   :header-rows: 1
   :widths: 25 75

   * - Macros
     - Place
   * - Context SRAMs
     - West third, hanging from the north edge 30 um apart, pins facing each other across the arbiter and context logic
   * - Slot SRAMs
     - Centre, two columns of two abutted banks from the north edge, 18 um apart, pins facing the SQE mover between them
   * - Staging banks
     - One abutted column of four (134.4 um) from the north edge, 14 um inside the east edge, pins facing west
   * - Walk-state SRAMs
     - An abutted pair from the north edge, 15 um west of the staging column, pins facing east towards the walkers

Macros lie flush with the north core edge or leave channels of at least
14 um, so that every row gets taps, and soft blockages keep the channel mouths
clear. The gap between the east slot column and the walk-state pair (65 um)
takes the walkers and the walk control.

The strip between the staging column and the east edge holds no cells: a
hard blockage covers it and its rows are removed. Every AXI wire between an
east pin beside the column and its logic therefore crosses over the column
on M5 to M7, which the column leaves free, and no net runs round the column.
On the 300 x 200 um die of run 13, cells of the return path stood in a 28 um
strip there, and a clock leaf and a data net routed round the column to
reach them missed the slew limits.

.. list-table:: Pins per edge
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Use of the places on one layer
   * - East
     - AXI4
     - 590
     - 33%
   * - North
     - Doorbell, ``db_clk``, ``db_rst_n``
     - 68
     - 2%
   * - South
     - ``st_`` (west), ``ch_`` (centre), ``dd_`` (east)
     - 391
     - 14%
   * - West
     - ``clk`` (south-west corner), ``rst_n``, scan
     - 34
     - 2%

Pins on one edge take every second track of one layer (M4 on the east and
west edges, M5 on the north and south), away from the corners. The doorbell
pins sit between the two context SRAMs on the north edge, above
``nqe_db_rx``.

The bumps keep the DPU's 50 um pitch, VDD and VSS alternating, and the grid is
centred on the die so that every 16 um pad lies wholly inside it. On the
285 x 178 um die that is 6 x 4 bumps, 12 for each rail, with the first at
(17.5, 14) um from the origin. The DPU top places the block on its bump grid
with that offset.

The power grid has M1 rails, M5 and M6 straps over cells and macros, M7
straps, and an M8 and M9 mesh of 2.0 um straps every 6.25 um for each rail,
1.125 um apart, which the 1.0 um spacing of wide straps allows. That covers
32% of each layer per rail, about 1.25 ohm per square per rail at 0.4 ohm per
square. The mesh is placed from the bump offset, so that every
pad lies over one M9 strap of each rail, and the bumps are given to sign-off
as feed points on those straps. Every SRAM carries M5 straps of each rail
every 1.08 um over its M4 supply stripes. The staging banks and the
walk-state SRAMs, whose virus power density is far above the average, also
carry M6 straps every 1.08 um and M7 straps every 2.16 um.

Power and IR drop
-----------------

The power-virus run (``test=virus``) gives the activity. On the layout of
run 16 it drew 81 mW at the typical corner, 58 mW of it in the SRAMs (their
views are typical only, so this is an estimate). That is 116 mA per rail at
0.7 V and, on the 285 x 178 um die, 1.6 W/mm2 on average. The staging banks
draw 6.2 mW each (22 W/mm2 over the bank), the walk-state SRAMs 3.5 mW
(9.6 W/mm2), and the slot and context SRAMs 4.4 and 4.6 mW (2.8 and
3.2 W/mm2). The drop limit is 2.4% of 0.7 V at the virus power, 16.8 mV per
rail. The flow's own map is held to 3% at 1.25 times the virus power, which
is the same 16.8 mV at the virus power.

Treat the M8 and M9 mesh of one rail as a sheet of resistance R fed at points.
A bump of one rail serves about 4,200 um2 (a disk of radius 37 um) and 9.7 mA.
With the current drawn evenly and the feed spread over a 16 um pad, the drop
from the bump to the edge of its disk is about I R / 2 pi x (ln(37 / 8) - 0.5)
= 1.6 mA x R. The die's edges and corners, served from one side only, see
about twice that. A mesh of 16% per rail (R of 2.5 ohm per square) would
drop 4 to 8 mV, and on run 17 it left VSS at 16.8 mV at the virus power in
the north-east corner, where the top staging bank lies 45 um from the nearest
VSS bumps. At 32% per rail (R of 1.25 ohm per square) the mesh drops 2 to 4
mV, and the rest of the budget, over 12 mV, is left to the M7 to M1 stack
under the mesh and to the hot spots over the staging column and the
walk-state SRAMs, which get the extra straps. Run 18 read 10.4 mV on VSS and
6.0 mV on VDD at the virus power.

Protocol models
---------------

The queue protocol, the context pipeline, the walks and the doorbell FIFO
reset were model-checked in Murphi before their RTL was accepted (``make
model``; the models, their sizes and what they leave out are described in
``model/README.rst``). Each fault below was found as a counterexample, and
the rule after it is now part of this specification.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Counterexample
     - Rule
   * - A head stored per slot at fetch: a late completion reports a head
       behind an earlier CQE's, and the host passes an unread entry
     - The CQE reports the SQ's returned head, never a head stored at fetch
   * - The returned head read when a completion arrives: a parked
       completion retried later carries an older head than a CQE posted
       before it
     - The returned head is read in the step that takes the CQ tail, for
       first posts and for every retry
   * - A POST_FULL result handled after the head doorbell that frees the CQ:
       the retry finds nothing parked and the completion waits forever
     - A full result marks the completion parked before any later head
       doorbell of that CQ is handled, also in the same cycle
   * - A completion whose CQE write response arrives after its vector's
       message write was issued, counted as covered: the host never sees it
     - A completion is covered only while the message is requested and not
       yet issued as a write
   * - Three slots each hold a chunk ending on the first half of a split
       descriptor and take every ID
     - A read that completes a split descriptor always finds an ID (the
       admission rule of the return path)
   * - Chunks of one slot in a FIFO: a chunk that returned early blocks the
       one it waits for
     - The pending set is a bitmap over IDs
   * - The expected chunk number advanced at dispatch while a job of the
       slot still runs: the walk state loses a save
     - A job is dispatched only when no job of its slot is active
   * - A forwarded doorbell needs a write from two cycles back, beyond the
       P3 result register
     - Forwarding keeps the P3 result and the writes of the last two cycles,
       searched newest first
   * - A doorbell coalesced into a pending entry in the cycle that entry
       issues: the new value is lost
     - Release 1.0 kept the entry, with the new value, as the youngest
       entry. Since then no doorbell word is coalesced: every word takes a
       free entry of its own, and an entry that leaves the table is free
       from the next cycle, so the input's ready depends on registers only
       (the issue decision on it had put the doorbell ready path at 930
       ps). The model checks that every word stays in the table, in order,
       until a request takes it as the oldest word of its queue.
   * - The flush handshake of the doorbell FIFO: a stale acknowledge after a
       second reset, and a lost-words count too high
     - Either reset holds both sides through reset synchronizers, with no
       acknowledge
   * - No slot reserve, with the I/O CQ held full
     - An I/O grant of n SQEs needs at least n + 8 free slots

The models also fixed these choices: a request that needs a read waits while
P3 writes, and no lower request passes it; every request writes its row at
P3, an invalid doorbell too; the first read of a split descriptor keeps its ID
until the job of the second read has used it; a cancel drops the slot's list
reads not yet issued, and a cancelled chunk's last beat starts no turn; one
MSI-X message per vector is in flight at a time.

RTL freeze
----------

The RTL of commit 7ee2178, unchanged at ad25007, is frozen: the bench passes
all its runs, the mutant check passes and coverage reaches 97.7% of lines and
96.2% of branches. Every later RTL change needs a reason from a report, a
review or a failing test, given in its commit and its run record.

These changes came after the freeze, each for a failing test or a finding.
A row without a commit is not yet committed.

.. list-table::
   :header-rows: 1

   * - Commit
     - Reason
     - Change
   * - 95dbeff
     - ``test=list_rate`` measured 0.998 descriptors per cycle against 1.0
     - A walker asks for the descriptor output only when its next step emits
   * - 61e75de
     - The directed run ``test=msix_addr_low`` failed: an MSI-X write strobed bytes below its address
     - The message address drops bits ``[1:0]``, and a pointer to a next PRP list page must be page aligned (0013h otherwise)
   * - a90c6b7
     - ``test=list_rate`` reached 1.000 descriptors per cycle at 13 of 20 seeds: walks that shared the output cycle by cycle reached their chunk ends together, and walk-state saves held back the loads of waiting chunks
     - The descriptor output stays with the walker served last while it asks, a step that emits nothing does not ask, and a walk-state load goes ahead of a save
   * - a90c6b7
     - ``test=list_rate`` reached 1.000 descriptors per cycle at 18 of 20 seeds (0.999 at seeds 15 and 20): a walker took about 9 cycles to change chunks, of which 4 went on its chunk request and 2 on the end of its job
     - A chunk job requests its next chunk while it runs and ends in the cycle after its last step, and a step over a pointer whose next read the turn issued asks for its plan at once
   * - a90c6b7
     - Under list traffic an SQE read of the urgent class waited in the read queue behind list reads of lower classes
     - SQE reads go ahead of list reads in the read queue
   * - a90c6b7
     - ``test=class_order``: an urgent SQE read reached AR up to 609 cycles after its doorbell under list traffic
     - While an SQE read waits and fewer than four read IDs are free, list reads other than completing reads are refused and owed walks do not ask
   * - a90c6b7
     - Design review of the rate change, W5 and W6: a chunk job that reused its own ID and then ended the walk in the same chunk freed the ID while its read was outstanding, and a request wanted in the step that ended the walk was still issued
     - A reused ID is left to the cancel at the end of the walk, and a walker withdraws its chunk request in the step that ends the walk and under a cancel. The first held save keeps the end pick after four cycles, and a PRP list entry with a page offset does not ask for the output
   * - a90c6b7
     - Design review of the read-queue change: reads completing split descriptors could leave a waiting SQE read one ID again and again (Q6), a stream of SQE reads could hold list reads back for good (Q14), and an MSI-X table read could take an ID ahead of an SQE read at the input (Q9)
     - Under the hold every list read that needs a fresh ID is refused, the hold yields to one list read after 256 cycles, and MSI-X table reads wait while an SQE read is at the input
   * - 8fbdb23
     - ``test=urgent_stream``: with four and eight urgent SQs streaming commands under list walks, a walk request waited 1,045 cycles in walk control behind a stream of walk starts, and the status port refused the words behind it for 1,037 cycles
     - A walk request that has waited 64 cycles goes ahead of a held walk start of another slot, whose own walk start has then been taken
   * - 9cf35c0
     - ``test=sgl_drain``: with 120 walks of SGL segments across page ends, list reads fell to 34 and 26 per 1,000 cycles (seeds 1 and 2), and 69 and 59 walks were still open at the drain bound of 11,264 cycles. Walks refused at the limit on first halves were launched again ahead of the returned chunks whose jobs would free first halves
     - A free walker takes a returned chunk ahead of an owed walk, and a walk goes on in the same walker unless a new walk waits
   * - 9cf35c0
     - The end pick bounded only a held save (56 cycles for another end in the virus run), and under ``test=sgl_drain`` the ends of walkers 4 and 5 waited up to 227 cycles behind lower walkers
     - Ends are taken in turn over the walkers, and the held save no longer keeps the pick, so every end is taken within the bound of *NQE ports and registers* (AXI4 manager)
   * - 4031971
     - ``test=db_coalesce`` fails in its eight coalescing cases on release 1.0: coalescing overwrote waiting doorbell words, so an invalid tail followed by a valid one raised no invalid-doorbell event and a valid tail followed by an invalid one was lost (``runs/doorbell_coalescing.rst``)
     - The pending doorbell table of the context pipeline (SQ tails and CQ heads) gives every word an entry of its own, and a fetch, post or configuration read takes only the oldest waiting word of its queue
   * - a400a7e
     - ``test=list_response``: a list read was judged by the response of its earlier beats, so a good read could end a walk with 0004h after a failed read on its ID, and a failed last beat could give descriptors or a read at a pointer from failed data (``runs/interface_faults.rst``)
     - Every beat's response counts when a chunk is judged, and no turn read is issued after a failed read
   * - ac78cd8
     - ``test=stale_walk``: a walk request still queued when its command's completion arrived started a walk for the slot's next command with the old length
     - A queued walk request of a completed command is dropped in the status split
   * - f9c0f79
     - ``test=arb_burst`` and ``test=arb_burst_ratio``: with AB of 1 or more, medium and low took far more grants than their weights while the high class's queues were in flight
     - A weighted class keeps its turn while any of its queues has entries, in flight or not, and the other classes are granted once it has waited 16 cycles
   * - efb3337
     - The doorbell reset phase sweep: the assertion of ``db_rst_n`` reached the core's lost-words logic unsynchronized, so a reset at some phases against ``clk`` gave no *doorbell words lost* event or two
     - Each side takes the doorbell FIFO's hold through a two-flop synchronizer
   * - 1488bfd
     - ``test=arb_turn``: once the class in turn had spent its credit, the turn passed only to a class with a queue not in flight, so low was granted in medium's place (``runs/wrr_turn_end.rst``)
     - A turn passes by entries to the next class that has SQs with entries, without a grant if all of its queues are in flight
   * - 82ccf48
     - ``test=park_retry`` and ``test=park_retry_other``: with completions parked on several CQs that the host did not serve, ``st_ready`` stayed low for 296 to 1,535 cycles although no head doorbell retried a parked completion (``runs/park_retry.rst``)
     - One bit per CQ marks the CQs with parked completions and one the retries that head doorbells ask for, in place of the eight-CQ table and the four-CQ retry queue, a joined park queues no retry, and a retry pass parks waiting completions between its slot visits
   * - 657a483, 07d7954
     - ``test=retry_turn`` and ``test=retry_pass``: a CQ whose host had freed its entry got no completion while a lower CQ of its group was retried at each of its own head doorbells, or while one open-ended retry pass of another CQ went on (``runs/retry_turns.rst``)
     - A visit to a group of 16 CQs takes each waiting CQ once, the scan leaves out the CQ of the pass under way, and a pass takes in no new completions of its CQ once another CQ waits, then asks for the CQ's next retry
