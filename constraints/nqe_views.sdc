# NQE timing views

# These are the functional constraints without the input drive. A view's
# arcs then start at its pins, and the parent adds its own drivers; a driving
# cell here would be counted twice.

set constraints_dir [file dirname [info script]]

# Core and doorbell clocks
# The core clock takes the 1110 ps of the functional constraints, which
# share a common period with the doorbell clock.
create_clock -name clk -period 1110 [get_ports clk]
create_clock -name db_clk -period 1000 [get_ports db_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/nqe_environment.sdc
source $constraints_dir/nqe_ports_func.sdc
source $constraints_dir/nqe_resets.sdc
source $constraints_dir/nqe_crossings.sdc
