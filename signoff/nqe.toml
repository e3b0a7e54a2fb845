# Sign-off of the NVMe emulation queue engine (flat block)

include = ["signoff/nqe.limits.toml", "signoff/nqe.bumps.toml"]
design = "design.json"

# Each constraints audit runs on one thread and searches paths port by port
# over 1,083 ports, and one such search takes about 1.5 s on this netlist.
# An audit took 27 minutes here, against a 60-minute time-out, and over 60
# minutes on a slower machine, so every time-out is tripled.
patience = 3

[files]
synth = "build/synth/nqe_top.v"
def = "build/nqe/final.def"
gds = "build/nqe/nqe_top.gds"

# The power-virus run gives the activity for power and IR drop.
[power]
workload = "test=virus"

# The DPU top floorplans with the abstract of release 1.0, so the outline,
# the ports, their pin shapes and order, and the supply straps on M8 and M9
# with their vias stay as that release drew them.
[frozen]
start = "signoff/nqe_release_1_0.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the interface to the DPU top is held at release 1.0 (integration notes, Abstract)"

# Functional mode holds scan_en low; shift mode times the chains, the scan
# enable and the clock gates' test enables at the tester clock.
[[mode]]
name = "func"
sdc = ["constraints/nqe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nqe_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/nqe_sram_report_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/nqe_sram_report_pkg.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/nqe_sram_report_pkg.sv", "tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/nqe_sram_report_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after placement; scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from clk to db_clk registers"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
         "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
         "m_axi_arsize", "m_axi_arburst", "m_axi_awid", "m_axi_awlen", "m_axi_awburst", "m_axi_wlast"]
reason = "reads are 32-byte aligned INCR bursts of at most four 32-byte beats, and every write is one INCR beat with ID 0 (NQE ports and registers, AXI4 manager)"

[[allow]]
what = "unread_input"
names = ["m_axi_bid"]
reason = "every write uses ID 0, so the write response's ID carries nothing (NQE ports and registers, AXI4 manager)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "db_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "db_rst_n"]
modes = ["shift"]
reason = "the resets are held inactive by the tester while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_db_rx.read_gray", "u_db_rx.write_gray"]
gated_by = ["u_db_rx.u_hold_sync.sync_q2", "u_db_rx.u_db_hold_sync.sync_q2"]
reason = "Gray-coded doorbell FIFO pointers, each through its own two-flop synchronizer, which its side's synchronized hold clears"

[[crossing]]
scheme = "reset"
from = ["u_core_rst_sync.sync_q2", "u_db_rst_sync.sync_q2"]
modes = ["func"]
reason = "each side's synchronized reset enters the doorbell FIFO's reset synchronizer on the other side, which asserts at once and releases on its second edge; its output reaches that side's flops only through a two-flop synchronizer, except that a core reset stops db_ready and the doorbell write pointer at once, where a push caught either way moves one bit of the Gray pointer and its word is stored either way"

[[crossing]]
scheme = "qualified"
from = ["u_db_rx.g_entry[*].word_q"]
to = ["u_db_rx.out_data"]
reason = "doorbell FIFO words, captured through the read pointer's word select only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "other"
from = ["u_db_rx.read_gray", "u_db_rx.write_gray", "u_core_rst_sync.sync_q2", "u_db_rst_sync.sync_q2", "u_db_rx.g_entry[*].word_q"]
modes = ["shift"]
reason = "one tester clock drives both clock pins in shift mode, so these paths are synchronous there and timed by the shift constraints"

[[extra_bench]]
top = "nqe_directed_tb"
files = ["tb/models/nqe_sram_report_pkg.sv", "tb/models/fakeram_256x128.sv", "tb/models/fakeram7_64x256.sv", "tb/models/fakeram7_128x64.sv", "tb/models/fakeregfile_128x64.sv", "tb/models/ICGx1_ASAP7_75t_R.sv", "tb/directed/nqe_directed_pkg.sv", "tb/directed/nqe_directed_axi.sv", "tb/directed/nqe_directed_tb.sv"]
plusargs = ["+test=arb_range", "+test=arb_all", "+test=two_slot", "+test=park", "+test=db_race",
            "+test=reg_bits", "+test=ptr_align", "+test=msix_errors", "+test=msix_addr_low"]

# Owed walks ahead of returned chunks, so the split-walk drain misses its bound
[[fault]]
patch = "tests/faults/owed_before_chunks.patch"
fails = "bench"

# Walk requests never overdue, so a stream of walk starts holds the status port
[[fault]]
patch = "tests/faults/walk_request_starved.patch"
fails = "bench"

# Doorbell words coalesced in the pending table as in release 1.0
[[fault]]
patch = "tests/faults/db_coalesce.patch"
fails = "bench"

# Split-descriptor reads exempt from the hold, so a waiting SQE read loses IDs (Q6)
[[fault]]
patch = "tests/faults/class_split.patch"
fails = "bench"

# The hold never yields, so a stream of SQE reads starves list reads (Q14)
[[fault]]
patch = "tests/faults/sqe_stream.patch"
fails = "bench"

# MSI-X table reads not held behind an SQE read at the read queue's input (Q9)
[[fault]]
patch = "tests/faults/msix_meet.patch"
fails = "bench"

# Queued walk requests outlive their command's completion and start the slot's next walk
[[fault]]
patch = "tests/faults/stale_walk_request.patch"
fails = "bench"

# A weighted class loses its turn while all its queues with entries are in flight
[[fault]]
patch = "tests/faults/wrr_in_flight.patch"
fails = "bench"

# A list chunk and its turn judged by the response kept before the read's last beat
[[fault]]
patch = "tests/faults/list_response.patch"
fails = "bench"

# A turn passes only to a class with a free queue, so a class whose queues are all in flight is skipped
[[fault]]
patch = "tests/faults/wrr_turn_end.patch"
fails = "bench"
