# Doorbell clock crossings

# clk and db_clk are asynchronous. Every path between them enters a
# synchronizer or is FIFO data qualified by a synchronized pointer, so each
# direction is bounded to one doorbell period and its hold check is dropped.
# This includes the assertion of each reset, which crosses through the reset
# synchronizer on the other side, whose output reaches only a two-flop
# synchronizer there. The one exception is a core reset stopping db_ready
# and the doorbell write pointer at once. A push caught on either side of
# that edge moves one bit of the Gray pointer, and its word is stored either
# way, so both outcomes are safe.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks db_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks db_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks db_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks db_clk]
