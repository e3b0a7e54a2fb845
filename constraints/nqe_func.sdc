# NQE functional mode

set constraints_dir [file dirname [info script]]

# Core and doorbell clocks
# The core clock is timed at 1110 ps, 1.1 ps under the 900 MHz period, so
# that it shares a common period of 111 ns with the doorbell clock. At
# 1111 ps the timer finds no common period within its search and warns
# (STA-1010) at every query between the two clocks.
create_clock -name clk -period 1110 [get_ports clk]
create_clock -name db_clk -period 1000 [get_ports db_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/nqe_environment.sdc
source $constraints_dir/nqe_drive.sdc
source $constraints_dir/nqe_ports_func.sdc
source $constraints_dir/nqe_resets.sdc
source $constraints_dir/nqe_crossings.sdc
