# NQE layout constraints

# These are the functional constraints with scan_en left free, so that
# placement and hold repair also see the shift paths and the scan enable tree.

set constraints_dir [file dirname [info script]]

# Core and doorbell clocks
# In shift mode one tester clock drives both pins, so every path between the
# two clocks needs hold there. The doorbell clock therefore takes the core
# clock's waveform here, and hold between the two is timed as in shift mode.
# Setup across them keeps the crossing bound below. Both take the 1110 ps
# at which the functional constraints time the core clock. Paths from
# db_clk to db_clk take 110 ps more setup uncertainty, which holds them to
# the doorbell clock's own 1.0 ns period. Without it, hold buffers on the reset
# synchronizer's output left db_ready 63 ps short at 1.0 ns (run 17).
create_clock -name clk -period 1110 [get_ports clk]
create_clock -name db_clk -period 1110 [get_ports db_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_uncertainty -setup 143 -from [get_clocks db_clk] -to [get_clocks db_clk]

source $constraints_dir/nqe_environment.sdc
source $constraints_dir/nqe_drive.sdc
source $constraints_dir/nqe_ports_func.sdc
source $constraints_dir/nqe_resets.sdc

# Doorbell clock crossings
# Each direction is bounded to one doorbell period, as in functional mode.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks db_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks db_clk]

# Scan enable
# scan_en switches only in shift mode, where its budget is 3.0 ns of the
# 10 ns tester period and both clock pins share one tester clock. Timed here
# at the core clock, its tree would seem to miss setup by far, also into the
# doorbell registers through the crossing bound, so only its hold is kept.
set_false_path -setup -from [get_ports scan_en]
