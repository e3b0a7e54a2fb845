NQE ports and registers
=======================

The NVMe emulation queue engine (NQE) sits between one host PCIe port of the
DPU and its back end. This document gives what you see at its ports: signals,
packet formats, registers, the rules on host memory structures and the outcome
wherever two requests meet on one resource. Every stream is valid/ready, and a
transfer takes place in a cycle in which both are high. Bit 0 is the least
significant bit, and multi-byte fields in host memory are little-endian.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk``
     - in
     - 
     - Core clock, 900 MHz (1.111 ns), enters at the south-west corner
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``db_clk``
     - in
     - 
     - Doorbell clock, 1.0 GHz, asynchronous to ``clk``. Either clock can run at any frequency up to its rated one, at any ratio to the other.
   * - ``db_rst_n``
     - in
     - async
     - Doorbell reset, active low
   * - ``db_valid``, ``db_ready``, ``db_data[63:0]``
     - in, out, in
     - ``db_clk``
     - Doorbell words from the PCIe controller
   * - ``m_axi_ar*``
     - out (``arready`` in)
     - ``clk``
     - AXI4 read address: ``araddr[63:0]``, ``arid[4:0]``, ``arlen[7:0]``, ``arsize[2:0]``, ``arburst[1:0]``
   * - ``m_axi_r*``
     - in (``rready`` out)
     - ``clk``
     - AXI4 read data: ``rdata[255:0]``, ``rid[4:0]``, ``rresp[1:0]``, ``rlast``
   * - ``m_axi_aw*``
     - out (``awready`` in)
     - ``clk``
     - AXI4 write address: ``awaddr[63:0]``, ``awid[4:0]``, ``awlen[7:0]``, ``awsize[2:0]``, ``awburst[1:0]``
   * - ``m_axi_w*``
     - out (``wready`` in)
     - ``clk``
     - AXI4 write data: ``wdata[127:0]``, ``wstrb[15:0]``, ``wlast``
   * - ``m_axi_b*``
     - in (``bready`` out)
     - ``clk``
     - AXI4 write response: ``bid[4:0]``, ``bresp[1:0]``
   * - ``st_valid``, ``st_ready``, ``st_data[63:0]``
     - in, out, in
     - ``clk``
     - Status stream from the back end: completions, walk requests and configuration
   * - ``ch_valid``, ``ch_ready``, ``ch_data[191:0]``
     - out, in, out
     - ``clk``
     - Command headers, configuration replies and events to the back end
   * - ``dd_valid``, ``dd_ready``, ``dd_data[127:0]``
     - out, in, out
     - ``clk``
     - Data descriptors to the DMA engine
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, in, out
     - ``clk``
     - Scan shift enable and the 16 chains. Hold ``scan_en`` low in functional mode.

The AXI signals that would be constant are not ports. The DPU interconnect ties
them as follows: ``arlock``/``awlock`` 0, ``arcache``/``awcache`` 0011b,
``arprot``/``awprot`` 000b, ``arqos``/``awqos`` 0.

Resets
------

Both resets are asserted asynchronously and released synchronously inside the
engine, each through its own synchronizer.

Either reset holds both sides of the doorbell FIFO. Each reset also reaches
the other clock domain through a reset synchronizer there. While the doorbell
side is held, ``db_ready`` is low and the write pointer and its synchronized
copy of the read pointer are zero. While the core side is held, the core
reads no word and the read pointer and its synchronized copy of the write
pointer are zero. After ``rst_n`` rises the core resumes two ``clk`` cycles
later, its reads from the FIFO two ``clk`` cycles after that, and the
doorbell side, with ``db_ready``, four ``db_clk`` cycles after the core
resumes. After ``db_rst_n`` rises the doorbell side resumes four ``db_clk``
cycles later, and the core side reads again four ``clk`` cycles after the
second ``db_clk`` edge. Each of these steps passes a synchronizer and can
take one cycle more. Words taken meanwhile wait in the FIFO. Hold a reset for at least four cycles of its own clock, so
that the other clock has an edge inside it. Leave at least eight ``db_clk``
cycles between the end of one ``db_rst_n`` reset and the start of the next.
If ``rst_n`` and ``db_rst_n`` overlap, whether a *doorbell words lost* event is
sent is free, and each side resumes when the later of the two resets alone
would let it resume.

``rst_n`` alone resets the whole core domain. Every queue becomes invalid, the
configuration registers return to their reset values, all slots and AXI read
IDs are free and no MSI-X message is pending. ``db_ready`` falls within three
``db_clk`` cycles after ``rst_n`` falls. Doorbell words not yet applied, in
the FIFO or waiting for their queue contexts, are lost, and no event reports
them, because every queue is gone. Events not yet sent are dropped too. After
``rst_n`` rises the core clears all 256 rows of both context SRAMs, which
takes 256 cycles. Doorbells and context accesses (CTX_CMD), with the
configuration words behind them, wait meanwhile. Other register accesses are
answered.

``db_rst_n`` alone resets the doorbell domain. The core side sees it through
a two-flop synchronizer and reads no word from the FIFO after the second
rising ``clk`` edge that follows the fall of ``db_rst_n``, or the third if the
synchronizer resolves late. In the next cycle it takes the synchronized write
pointer minus the read pointer as the number of words that were written but
not read, zeroes both pointers and reports the number with a *doorbell words
lost* event. The event is sent at every such reset, with a count of zero if
nothing was lost. The count never counts too many but can miss words written
within the synchronizer delay before the reset. Queue contexts and traffic in
the core are not affected, and words already read from the FIFO are still
applied.

From the first ``clk`` edge after ``rst_n`` falls and while it stays low,
``st_ready``, ``m_axi_rready`` and ``m_axi_bready`` are low and
``ch_valid``, ``dd_valid``, ``m_axi_arvalid``, ``m_axi_awvalid`` and
``m_axi_wvalid`` are low. ``st_ready`` rises no earlier than the first cycle
in which the core can take a word, so a word offered in the first cycle after
``rst_n`` rises waits until it is accepted and is never lost.

The engine does not finish AXI transactions across its own reset. The DPU
must isolate this AXI port while ``rst_n`` is low and complete or discard every
open transaction at the interconnect before ``rst_n`` is released. Read data or
write responses for transactions issued before the reset must never reach the
port afterwards, and an address accepted without its write data must be
discarded by the interconnect.

Doorbells
---------

A doorbell word is the PCIe controller's decode of a host write to the NVMe
doorbell registers (doorbell stride 4 bytes).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:32]``
     - Register offset in bytes
   * - ``[31:0]``
     - Written value

Offset ``1000h + 8y`` is the tail doorbell of submission queue (SQ) y and
``1004h + 8y`` the head doorbell of completion queue (CQ) y, for y from 0 to
255. A word is invalid, dropped and reported by an *invalid doorbell* event
when its offset lies outside ``1000h`` to ``17FCh`` or is not a multiple of 4,
when its queue is not valid, or when its value is larger than the queue size
minus one. Every word is judged on its own when it is applied, so each
invalid word raises its own event and valid words are never merged. Valid
doorbells to one queue take effect in the order of arrival.

Up to eight words wait in the core for the context of their queue. While
eight wait, the word behind them is held, and once the doorbell FIFO has
filled behind it ``db_ready`` falls, outside any reset. A waiting word is
applied within 19 ``clk`` cycles while ``ch_ready`` is high and no other
source of the header stream asks, and within 147 cycles when every source
asks, because an invalid word needs room for its event. While ``ch_ready``
stays low with three events owed, no word is applied and ``db_ready`` can
stay low for as long (*NQE specification*, Context pipeline).

A word is judged against its queue's context as it stands when the word is
applied. A word that waits while its queue is deleted is therefore reported
as invalid, and one that waits while its queue is created is applied to the
new queue if its value fits it.

Status stream
-------------

Each ``st_data`` word carries its type in ``[63:60]``.

.. list-table::
   :header-rows: 1

   * - Type
     - Word
     - Fields
   * - 1h
     - Completion
     - ``[59:53]`` slot, ``[52:38]`` status, ``[37:32]`` zero, ``[31:0]`` DW0
   * - 2h
     - Configuration write
     - ``[59:52]`` tag, ``[51:48]`` zero, ``[47:32]`` register address, ``[31:0]`` data
   * - 3h
     - Configuration read
     - ``[59:52]`` tag, ``[51:48]`` zero, ``[47:32]`` register address, ``[31:0]`` zero
   * - 4h
     - Walk request
     - ``[59:53]`` slot, ``[52:32]`` zero, ``[31:0]`` data length in bytes

A word of any other type is dropped and reported by a *bad status word* event.
Fields marked zero are ignored, so a word with ones in them is taken as if
they were zero.
The 15-bit status is the CQE's status field without the phase tag: bits
``[7:0]`` status code, ``[10:8]`` status code type, ``[12:11]`` command retry
delay, ``[13]`` more and ``[14]`` do not retry.

Each word type has a queue of its own after the input register, so the two
completions that wait for the poster hold no configuration word or walk
request. Completions are accepted at one per cycle at most, and a completion
for a full CQ is parked in its slot. A status word waits at most 120 cycles
for ``st_ready``, plus 20 for each parked completion that is retried
meanwhile, while ``ch_ready``, ``dd_ready`` and the AXI write channels
keep up. Only a head doorbell of a CQ that has parked completions, or a
completion on its way to being parked, starts a retry of that CQ, besides
the end of a pass that leaves completions of its CQ parked (Completions and
interrupts). The poster
takes no completion while a retry is set up or while it looks up a parked
slot. While it retries a CQ's parked completions and no other CQ's retry
waits, new completions for that CQ are parked and retried in the same pass.
Other completions that must be parked are parked between the slots that the
pass looks up. With a host that frees CQ entries as fast as they are posted,
one pass can retry every parked completion of the CQ while no other retry
waits. A completion that then waits at the input holds
every word behind it, configuration words and walk requests included. While ``ch_ready``, ``dd_ready`` or an AXI write channel is held,
the words behind it wait as long, and completions behind a configuration
word whose reply waits for ``ch_ready`` wait too.

Walk requests have a queue of two words of their own. A walk request waits
there for a free walker, and while a third one waits at the input every later
word waits with it. A walk request that has waited 64 cycles goes ahead of the
walks of new commands, so that a stream of commands cannot hold it.

Command headers, replies and events
-----------------------------------

Each ``ch_data`` word carries its type in ``[191:188]``. The three kinds share
the output in round-robin order.

.. list-table:: Command header (type 1h)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[187:181]``
     - Slot
   * - ``[180:173]``
     - SQ identifier
   * - ``[172:157]``
     - Command identifier (CID)
   * - ``[156:149]``
     - Opcode
   * - ``[148:147]``
     - PRP or SGL for data transfer (PSDT)
   * - ``[146:145]``
     - Fused operation (FUSE)
   * - ``[144:128]``
     - Zero
   * - ``[127:96]``
     - Namespace identifier (NSID)
   * - ``[95:64]``
     - Command dword 10
   * - ``[63:32]``
     - Command dword 11
   * - ``[31:0]``
     - Command dword 12

One header leaves for every SQE fetched without error, in fetch order per SQ.
The whole SQE can be read back from its slot (see *Slot read*).

.. list-table:: Configuration reply (type 2h)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[187:180]``
     - Tag of the request
   * - ``[179:176]``
     - Result: 0 done, 1 unknown register address
   * - ``[175:128]``
     - Zero
   * - ``[127:0]``
     - Read data (a register in ``[31:0]``, a context row or 16 bytes of a slot in full); zero for writes

Each configuration write or read gets exactly one reply, and replies leave in
the order of their requests.

.. list-table:: Event (type 3h)
   :header-rows: 1

   * - Code ``[187:184]``
     - Event
     - Information ``[63:0]`` (``[183:64]`` zero)
   * - 1h
     - Invalid doorbell
     - The doorbell word
   * - 2h
     - Doorbell words lost
     - ``[3:0]`` number of words lost at a ``db_rst_n`` reset
   * - 3h
     - SQE fetch error
     - ``[7:0]`` SQ identifier, ``[14:8]`` first slot, ``[15]`` two SQEs, ``[17:16]`` ``rresp``, ``[43:32]`` index of the first SQE
   * - 4h
     - Write error (fatal)
     - ``[63:0]`` the write address of a CQE or MSI-X write whose ``bresp`` was not OKAY, or, for an MSI-X table read that failed, the address of the entry (table base + 16 x vector)
   * - 5h
     - Bad status word
     - The status word

Data descriptors
----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[127:124]``
     - Kind: 1h data, 2h bit bucket, 3h error
   * - ``[123:117]``
     - Slot
   * - ``[116]``
     - Last descriptor of the command
   * - ``[115:111]``
     - Zero
   * - ``[110:96]``
     - Status (error descriptors only, else zero)
   * - ``[95:64]``
     - Length in bytes (zero in error descriptors)
   * - ``[63:0]``
     - Host address (zero in bit bucket and error descriptors)

A data descriptor names a host memory range that the DMA engine reads or
writes, and a bit bucket descriptor a length of command data that is skipped.
Descriptors of one command leave in data order, and the last one has bit 116
set. Descriptors of different commands interleave. An error descriptor ends a
walk early, also has bit 116 set, and carries the NVMe status that the back
end should report.

Data pointers
-------------

A walk turns the data pointer of an SQE into descriptors that cover the
command's data length exactly.

For I/O Write (01h), Read (02h) and Compare (05h) on an I/O SQ, the length is
(NLB + 1) x 2^LBADS, where NLB is command dword 12 bits ``[15:0]`` and LBADS
is the namespace's LBA size register. Such a walk starts as soon as the SQE
has been moved into its slot. For every other command, and every admin
command, the walk starts only when a walk request for the slot arrives, with
its length. A walk of length zero produces no descriptor.

PRP (PSDT 00b):

- The first descriptor covers from PRP1 to the end of its 4 KiB page, or the
  whole length if that is less. PRP1 bits ``[1:0]`` are not checked.
- If the rest fits in one page, PRP2 is the address of that page and the second
  descriptor covers the rest.
- Otherwise PRP2 points to a PRP list (bits ``[2:0]`` zero). Each list entry is
  the address of one page and gives one descriptor of 4 KiB, or of the rest
  for the last. When more entries are needed than remain in a list page, the
  last entry of that page (offset FF8h) points to the next list page.
- PRP2 as a list pointer may lie anywhere in its page with bits ``[2:0]``
  zero. The list then starts at the pointer and its page holds the entries
  from there up to offset FF8h. The pointer to a next list page must be at
  offset 0 of its page.
- A page entry other than PRP1 or a pointer to a next list page with bits
  ``[11:0]`` not zero, or PRP2 as a list pointer with bits ``[2:0]`` not zero,
  ends the walk with status 0013h (PRP offset invalid). The descriptors before
  it are sent, and nothing is read at such a pointer.

SGL (PSDT 01b or 10b): SGL1 is the first descriptor. Descriptors are 16 bytes:
bytes 0 to 7 address, 8 to 11 length, 15 bits ``[7:4]`` type and ``[3:0]``
subtype (0h).

- Data block (type 0h): one data descriptor of its length. Bit bucket (1h):
  one bit bucket descriptor of its length.
- Segment (2h) and last segment (3h) point to a segment of length bytes, a
  multiple of 16 and at least 16, at an address with bits ``[2:0]`` zero. A
  segment may start at any such address, so its descriptors may straddle
  32-byte beats and a 4 KiB boundary. A segment descriptor is only valid as
  SGL1 or as the last descriptor of a segment. A last segment holds no segment
  descriptor.
- A descriptor of zero length gives a descriptor of zero length.
- Once the command length is reached, the descriptor in hand is cut to fit and
  is the last. Reads ahead of the walk can still fetch list data past that
  point, and past an entry that ends the walk with an error: the rest of the
  segment or list page in hand and, down the chain, the segments and list
  pages that valid pointers name, at most five chunks of a walk at a time.
  Nothing is read at a pointer that fails its checks.
- Errors end the walk: an unknown type or subtype, or a segment descriptor out
  of place, gives 0011h (SGL descriptor type invalid); a segment length that
  is zero or not a multiple of 16, a segment address with bits ``[2:0]`` not
  zero, or a list that ends before the length is reached, gives 000Fh (data
  SGL length invalid). The descriptors before the error are sent, and nothing
  is read at a segment that fails these checks.

A PSDT of 11b gives 0002h (invalid field in command), as does a length above
the maximum transfer size. The checks are made in this order: the mover's own
status (namespace), PSDT, maximum transfer size, then a zero length. A walk
whose length is not derived waits for its walk request even when it carries
an error status. A walk request for a slot that has no waiting walk is
dropped. An NSID of 0 or above 8 on a derived length gives
000Bh (invalid namespace or format). A failed read of list data (``rresp`` not
OKAY) gives 0004h (data transfer error).

Completions and interrupts
--------------------------

A completion word names the slot of a command that the back end has finished.
The engine first stops the slot's walk if one is running: the walker stops,
outstanding list reads are cancelled and every descriptor already queued for
the slot leaves on ``dd_``. It then builds the 16-byte CQE:

.. list-table::
   :header-rows: 1

   * - Dword
     - Content
   * - 0
     - DW0 of the completion word
   * - 1
     - Zero
   * - 2
     - ``[15:0]`` SQ head, ``[31:16]`` SQ identifier
   * - 3
     - ``[15:0]`` CID, ``[16]`` phase tag, ``[31:17]`` status

The SQ head is the SQ's returned head when the CQE is built: the index after
the last entry whose SQE read has returned and been moved into its slot,
counted in order. It never passes an entry whose read is outstanding, never
goes back from one CQE of the SQ to the next, and is the same for every CQE of
that SQ, whatever order its commands complete in. The move can trail the read
data by thousands of cycles while every walker is busy, because the walk of a
command whose length is derived must find a walker before the SQEs behind it
are moved. It always comes before the command header of the read's last entry
leaves, so a CQE reports at least the head that the command headers sent
before its completion word imply. Entries whose SQE read failed count as
returned: their commands are dropped, their slots freed, and the *SQE fetch
error* event reports them.

The CQE is written at CQ base + 16 x tail, the tail advances, and the phase
tag inverts each time the tail wraps to 0. A CQ is full when tail + 1 equals
head modulo its size. A completion for a full CQ, or for a CQ that already has
parked completions, is parked in its slot. A head doorbell for that CQ retries
the parked completions as long as the CQ has room. The
order in which parked completions of one CQ are posted is free. Deleting a CQ
discards its parked completions and frees their slots.

Retries of different CQs take turns. The poster looks for waiting retries
one group of 16 CQs at a time (CQs 0 to 15, 16 to 31 and so on). A visit to
a group takes each waiting CQ of the group at most once, lowest first, and
then moves on to the next group. While a pass runs, its own CQ does not count
as waiting. A retry that a head doorbell asks for therefore waits for the
pass under way and at most two passes of each other CQ, besides the parks
and the sweeps after CQ deletes, which go ahead of retries. A pass takes in new
completions of its own CQ only until another CQ's retry has waited for 20
cycles. From then on it looks up at most 128 more slots and posts at most one
CQE for each slot of its CQ, so it posts at most as many CQEs as its CQ has
commands outstanding. The completions that it leaves parked are retried by
another pass of the same CQ, which the pass asks for as it ends unless the CQ
is full.

After the CQE's write response, if the CQ's interrupt enable is set, the
engine reads the MSI-X table entry at table base + 16 x vector (dwords:
message address low, message address high, message data, vector control with
the mask in bit 0). Bits ``[31:1]`` of vector control are ignored. If the
entry is unmasked, it writes the message data to the message address. If it
is masked, it sets the vector's pending bit and sends nothing. A completion
for a vector whose message has been requested but not yet written is covered
by that message. An MSIX_UNMASK configuration write makes the engine read the
entry again and, if it is now unmasked and the pending bit is set, send the
message and clear the bit. Bits ``[1:0]`` of the message address, which PCIe
requires to be zero, are ignored: the message goes to the dword at address
bits ``[63:2]``.

.. list-table:: MSI-X outcomes
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Completion, entry unmasked
     - The message is written, and the vector's pending bit is cleared. Any
       message clears the bit, so a completion that finds the entry unmasked
       also clears a bit that an earlier completion set while it was masked.
   * - Completion, entry masked
     - No message. The pending bit is set.
   * - MSIX_UNMASK, entry unmasked and pending bit set
     - The message is written, and the pending bit is cleared.
   * - MSIX_UNMASK, entry masked or pending bit clear
     - No message. The pending bit is unchanged.
   * - Table read fails (``rresp`` not OKAY)
     - No message, and the pending bit is unchanged. A *write error* event
       gives the address of the entry.
   * - CQE write response not OKAY
     - A *write error* event gives the CQE's address. The CQ tail stays
       advanced, but the completion reads no table entry and sends no message.
   * - Message write response not OKAY
     - A *write error* event gives the message address. The message is not
       sent again, and the pending bit is not set.

A failed table read is not repeated for the completions that it covers,
which are those whose CQE write responses arrived before the engine started
the read: they get no message, and the event is their only report. A
completion of the vector whose write response arrives while the read is
outstanding gets a table read of its own once the failure is known. Past
that, the entry is read again only at the vector's next completion or at an
MSIX_UNMASK, which sends a message only if the pending bit is set.

The reply to an MSIX_UNMASK write leaves once the engine takes the request,
without waiting for its table read, so it does not show whether a message was
sent; the PBA registers do. A PBA bit shows the outcome of a table read of its
vector within 64 cycles of the read's last beat while the AXI write channels
are ready.

The slot is freed once the CQE's write response has arrived.

Slots and queue arbitration
---------------------------

The engine holds 128 command slots. The fetch unit takes a slot for each SQE.
An I/O SQ is only granted while more than 8 slots are free, so that the admin
SQ always finds a slot.

The arbiter grants SQ 0 (admin) first whenever it has entries, then the
urgent class, then high, medium and low priority by weighted round robin with
weights HPW + 1, MPW + 1 and LPW + 1, and round robin inside each class. A
queue has at most one grant in flight, and a grant fetches up to
min(2, 2^AB) SQEs. The weights count grants, not SQEs, so with AB of 1 or more
a class's share of commands can differ from its weight by the pairs it
fetches. When a turn ends, the next class in the order high, medium, low
that has SQs with entries takes it, also if each of them has a grant in
flight. A class keeps its turn and its remaining credit while any of its SQs
has entries, also while each of them has a grant in flight. Once it has
waited 16 cycles for one of them, the other two classes are granted in turn
meanwhile, without using up its credit or ending its turn. Round robin inside
a class starts from the queue after the last one granted in that class. Two SQEs are read together only from an even head, and a
read never crosses the end of the ring or a 4 KiB boundary.

AXI4 manager
------------

.. list-table::
   :header-rows: 1

   * - Read
     - ARADDR
     - ARLEN
   * - One or two SQEs
     - SQ base + 64 x head
     - 1 or 3
   * - PRP list or SGL segment chunk
     - Chunk start with bits ``[4:0]`` cleared
     - Up to 3, never across 4 KiB
   * - MSI-X table entry
     - Table base + 16 x vector, bits ``[4:0]`` cleared
     - 0

Reads use ARSIZE 5 (32 bytes), ARBURST INCR and IDs 0 to 31, with up to 32
outstanding. Data may return out of order between IDs and with beats of
different IDs interleaved. A chunk holds at most 128 bytes and ends at the
page end, so a PRP list chunk holds up to 16 entries and an SGL chunk up to 8
descriptors.

SQE reads go ahead of list reads and MSI-X table reads in the read queue,
which holds two reads in front of AR. While list reads are in flight, an SQE
read needs three free IDs. While an SQE read waits (at the read queue input
or in its input register), no MSI-X table read is taken, and while fewer
than four IDs are free the read queue also holds list reads back. It refuses
every list read that needs a fresh ID, including one that completes a split
descriptor. IDs then come free as the list reads in flight return and their
chunks are walked. A read that completes a split descriptor finds its two
IDs once the SQE read has gone.

The hold must not stop list reads for good when SQE reads keep arriving as
fast as IDs come free. After 256 cycles of hold the read queue therefore
yields. It takes no SQE read until one list read has issued, or for 16
cycles if none can, and then starts the count again. MSI-X table reads may
also go during the yield.

An SQE read of SQ 0 or of an urgent SQ raises ``m_axi_arvalid`` at most 218
cycles after the tail doorbell write, apart from the two cases given after
the steps, and at most 19 cycles after it on an idle engine. The bound assumes ``m_axi_arready`` high, a read latency of up
to 64 cycles to the last beat, and ``dd_ready`` and ``ch_ready`` high. It
also assumes that the SQ has its slot (more than 8 free for an I/O SQ) and
that the SQ context port takes the doorbell and the fetch at once (no
configuration access ahead of them, and no older doorbell words waiting for
their contexts, which can add up to 16 cycles). The steps are as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Doorbell write through the FIFO, decode and SQ context update to the ready flag
     - 9
   * - Ready flag to the grant taken by the fetch unit
     - 3
   * - Grant to the SQE read at the read queue input (context read and result)
     - 5
   * - Read queue input to ``m_axi_arvalid`` with three IDs free
     - 2
   * - Fetch unit busy with an earlier grant (at most two grants whose reads have not reached the read queue)
     - 3
   * - Wait for IDs: list reads in flight pass AR and return their last beat
     - 66
   * - Wait for IDs: five chunks walked (3 IDs for the first of up to three SQE reads, 1 for each further), 26 cycles each
     - 130

A walker finishes a chunk of at most 16 descriptors at one per cycle, takes
up to 8 cycles to change chunks, and a new walk can put 2 descriptors
between two chunks, so 26 cycles per chunk. Without list reads in flight an
SQE read needs one free ID, and the bound is 22 cycles.

Two cases add to the bound:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Case
     - Cycles added
   * - A chunk walked in the wait ends on the first half of a split descriptor and keeps its ID (at most 16 such chunks, the limit on kept first halves)
     - 26 each
   * - The hold yields in the wait (16 cycles of yield, then the read let through returns and is walked), at most once in 256 cycles of hold
     - 108 each

Split descriptors occur only in SGL segments that cross a 4 KiB boundary,
and the hold lasts 256 cycles only under a steady stream of SQE reads or
with split chunks in the wait, so neither case arises with PRP lists and a
short burst of doorbells.

Writes use AWID 0, AWLEN 0 and AWBURST INCR, with up to 8 outstanding. A CQE
is one 16-byte beat (AWSIZE 4, WSTRB FFFFh). An MSI-X message is one 4-byte
write (AWSIZE 2) to the message address with bits ``[1:0]`` cleared, with its
data and strobes in the lane of address bits ``[3:2]``. Address and data are
offered together. A write response other than OKAY raises a *write error*
event.

The rates hold with an AXI read latency of up to 64 cycles: one command every
4 cycles for commands without lists, spread over 16 SQs or more, with AB of 1
or more, and one descriptor per cycle while list data is on chip. From the last beat of a list
read at the port to the read request for the next list page or segment takes
at most 8 cycles without contention.

Walks that are open together end within a bound once the host stops ringing
doorbells. With N walks of C list chunk reads each, and a read latency of at
most L cycles to the last beat, every walk ends at most

  4N + 31NC / 6 + C(L + 14)

cycles after the last tail doorbell. The terms are added as if they did not
overlap. The first is the fetch of the N commands at 4 cycles each. The
second gives every chunk job 31 cycles of one of the six walkers: up to 8
SGL descriptors at one per cycle, up to 8 cycles to change chunks, and up to
15 cycles until walk control takes the job's end. The third is one walk
whose reads follow one another, each taking the read latency, 4 beats and 10
cycles from the last beat to the next request. An SGL segment that crosses a
4 KiB boundary costs two chunk reads. For 120 walks of eight such segments
(C = 16) and L = 40 the bound is 11,264 cycles. The bound assumes ``dd_ready``
high and no SQE reads after those of the N commands. It holds for L up to
64 cycles, where the walkers limit the drain. With longer reads the 32 read
IDs limit it instead, and the bound does not apply.

Walk control takes the ends of the walkers' jobs in turn, starting after the
walker taken last, so each end is taken at most 15 cycles after the walker
raises it. Before it, each other walker's end is taken at most once (5
cycles), and a save that waits for the walk-state port lets one job into a
free walker in each cycle that it waits. Only a taken end frees a walker, so
that adds at most 5 cycles for the walkers free at the start and 5 for the
ends taken before it.

Configuration registers
-----------------------

Registers are 32 bits wide at byte addresses.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 62

   * - Address
     - Name
     - Reset
     - Fields
   * - 0000h
     - CTRL
     - 0
     - ``[0]`` EN: fetching is enabled
   * - 0004h
     - ARB
     - 0
     - ``[2:0]`` AB, ``[15:8]`` LPW, ``[23:16]`` MPW, ``[31:24]`` HPW
   * - 0008h
     - MSIX_BASE_LO
     - 0
     - MSI-X table base ``[31:4]`` (bits ``[3:0]`` read as zero)
   * - 000Ch
     - MSIX_BASE_HI
     - 0
     - MSI-X table base ``[63:32]``
   * - 0010h
     - MDTS
     - 0
     - ``[4:0]`` maximum transfer size as a power of two in bytes, 0 for no limit
   * - 0020h + 4n
     - LBAF n (n = 0 to 7)
     - 9
     - ``[3:0]`` LBADS of namespace n + 1, 9 to 12
   * - 0040h to 004Ch
     - CTX_DATA0 to 3
     - 0
     - Context row bits ``[31:0]`` to ``[127:96]``
   * - 0050h
     - CTX_CMD
     - 
     - Write only. ``[7:0]`` queue, ``[8]`` 0 SQ or 1 CQ, ``[9]`` 1 writes the row from CTX_DATA, 0 reads it into CTX_DATA and the reply
   * - 0060h
     - MSIX_UNMASK
     - 
     - Write only. ``[7:0]`` vector whose table entry is read again
   * - 0080h + 4k
     - PBA k (k = 0 to 7)
     - 0
     - Read only. Pending bits of vectors 32k to 32k + 31
   * - 8000h + 64s + 16q
     - SLOT s, quarter q
     - 
     - Read only. Bytes 16q to 16q + 15 of the SQE copy in slot s, in reply data ``[127:0]``

Bits that the table does not name are ignored when written and read as zero.
The CTX_DATA registers hold all 32 bits. An LBADS field holds any value from
0 to 15 and lengths use it as written, although the table allows only 9 to 12.
A write to MDTS, an LBAF register or MSIX_BASE applies to every command whose
SQE is read after its reply and to every table read for a CQE write response
that arrives after it. Earlier ones can use either value.
A reply of result 1 leaves every register as it was:

.. list-table:: Accesses answered as unknown
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Reply
   * - Read of CTX_CMD or MSIX_UNMASK
     - Result 1, data zero
   * - Write of PBA or SLOT
     - Result 1, data zero
   * - Read or write at an address that the table does not list: 0014h to
       001Ch, 0054h to 005Ch, 0064h to 007Ch, 00A0h to 7FFCh, A000h and
       above, an address with bits ``[1:0]`` not zero, and a SLOT address
       with bits ``[3:0]`` not zero
     - Result 1, data zero

A context access waits until its row has no update in flight, and takes effect
at once. Doorbells, fetches and postings that reach the row later see the new
row. Writing a row with its valid bit clear deletes the queue. The host must
delete an SQ only when it has no command outstanding, and a CQ only when no
SQ uses it. A command is outstanding until the back end has sent its
completion.

.. list-table:: SQ context row
   :header-rows: 1

   * - Bits
     - Field
   * - ``[51:0]``
     - Base address bits ``[63:12]``
   * - ``[63:52]``
     - Size minus one (up to 4095)
   * - ``[75:64]``
     - Tail
   * - ``[87:76]``
     - Fetch head
   * - ``[95:88]``
     - CQ identifier
   * - ``[97:96]``
     - Class: 0 urgent, 1 high, 2 medium, 3 low (ignored for SQ 0)
   * - ``[98]``
     - Valid
   * - ``[127:99]``
     - Zero

.. list-table:: CQ context row
   :header-rows: 1

   * - Bits
     - Field
   * - ``[51:0]``
     - Base address bits ``[63:12]``
   * - ``[63:52]``
     - Size minus one (up to 4095)
   * - ``[75:64]``
     - Head
   * - ``[87:76]``
     - Tail
   * - ``[88]``
     - Phase tag of the next CQE
   * - ``[89]``
     - Interrupt enable
   * - ``[90]``
     - Valid
   * - ``[98:91]``
     - MSI-X vector
   * - ``[127:99]``
     - Zero

The bits marked zero in both rows should be written as zero. The engine keeps
them as written, returns them when the row is read and ignores them otherwise.

Create a queue by writing its row with head and tail zero, and for a CQ the
phase tag 1. The returned head of an SQ is set to zero when the SQ is created.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Tail doorbell and fetch on one SQ row
     - Applied one after the other. A fetch sees every doorbell applied before it, and a later doorbell is applied to the row that the fetch wrote.
   * - CQ head doorbell and poster on one CQ row
     - Applied one after the other. The full test uses the head as last written.
   * - Configuration access and traffic on one row
     - The access waits for the update in flight and is atomic. The order against a doorbell or posting that arrives in the same cycle is free.
   * - Doorbell for a queue being deleted
     - Applied if it reaches the row first, else reported as invalid.
   * - Doorbell for a queue being created
     - Reported as invalid if it reaches the row first, else applied to the new queue if its value fits it. A word rung before the create can therefore be applied without an event.
   * - Staging banks
     - Each read ID owns four staging rows. Readers share the banks by a fixed-priority arbiter, and no row is written while it is owned by an unread return.
   * - Slots
     - A slot belongs to one command from its fetch until its CQE's write response.
   * - AXI read IDs
     - The lowest free ID is taken, except that a walker may reuse the ID of the chunk that it has just read. An ID is free once its data has been read from staging, or at ``rlast`` if its walk was cancelled. Only the read for the next list page or segment may take the last free ID. A list read that is needed now, or that completes a split descriptor, needs two free IDs, and a list read ahead of need four (three when it reuses its own ID). SQE and MSI-X reads need three free IDs while list reads are in flight and one otherwise. First halves of split descriptors hold at most 16 IDs.
   * - Completion during a walk
     - The CQE waits until the walk has stopped and its descriptors have left.
   * - CQ full
     - The completion is parked and retried at the CQ's next head doorbell.
   * - Two completions for one vector
     - Covered by one message if the second arrives before the first message is written.
   * - MSIX_UNMASK and a table read of its vector
     - The unmask, and its reply, wait until the outstanding read has returned and any message from it has been handed to the write channel.
   * - Completion and a table read of its vector that is outstanding or has just returned
     - The completion is covered by that read or gets a table read of its own, which is free, so an unmask can give one message or two.
