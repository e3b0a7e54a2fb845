# Sign-off limits of the NVMe emulation queue engine (level nqe, flat).
# These are the specification's targets. Paths, the modes' SDC files, the
# macros' models and the power sources belong in signoff/nqe.toml, which
# follows the implementation.

kind = "block"
kit = "asap7"

# Planned size. The size check allows 1.5 times this, 100,000 cells, which is
# twice the 50,000-cell estimate, since synthesis settings alone move the count
# by about half. The walker count is set so that the synthesized design comes
# nearest 50,000 cells.
cells = 66667

[limits]
# Static IR drop within 3% of the supply on each rail at 1.25 times the
# power-virus power. Static drop is linear in the load current, so this is
# 3% / 1.25 = 2.4% at the measured power-virus power.
ir_drop_pct = 2.4

[routing]
# Signals on M1 to M7; M8 and M9 carry only power from the bumps.
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Macro power at full rate (estimates), added to each instance.
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_64x256 = 1.8
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.fakeram7_128x64 = 0.9

[timing]
# Longest bound on a clock-domain crossing or an asynchronous input:
# one period of the faster clock (the doorbell clock, 1.0 GHz).
max_delay_ns = 1.0

# Functional mode: core clock 900 MHz, doorbell clock 1.0 GHz (asynchronous).
# Setup uncertainty 33 ps, hold 8 ps, at SS 0.63 V 100 C with OCV (hold also at FF).
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "db_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

# Scan shift mode: every clock at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Port budgets in functional mode. Each interface's figure holds for all of
# its ports, both directions (valid, data and ready alike).
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "db_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "st_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ch_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "dd_*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every other port in functional mode (clock, reset, scan): half the core period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift mode: 30% of the 10 ns shift period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency, from the testbench's FIGURE lines, over every run
# that prints them. Only the runs that measure a figure print it.
# Cycles per command in steady state, commands without lists.
[[goal]]
figure = "bench_max_cmd_interval_cycles"
max = 4.0

# Descriptors per cycle while list data is on chip.
[[goal]]
figure = "bench_min_list_desc_per_cycle"
min = 1.0

# Longest turn, without contention, from the last beat of a list read at the
# port to the request for the next page or segment at the port, in cycles.
[[goal]]
figure = "bench_max_list_turn_cycles"
max = 8

# Outline, from RTL freeze on. The die is a rectangle of about 1.6:1, long
# side east-west, at 52% starting utilization. The frozen RTL synthesizes to
# about 15,200 um2 of standard cells (six walkers, before scan), and the twelve
# macros take 10,900 um2, so 52% asks for about 50,200 um2 of core. The
# bounds allow the core margin and a few percent either way.
[[goal]]
figure = "die_area_um2"
min = 48500
max = 51500

# Long side east-west, about 1.6 times the short side.
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.5
max = 1.7
