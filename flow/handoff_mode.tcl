# Constraints of one mode for the final design

set mode $::env(VIEW_MODE)
set stage_input build/nqe/11_final.odb
set stage_sdc constraints/nqe_$mode.sdc
set load_corners slow
set ::clock_tree_built 1
source flow/load.tcl
set_thread_count $::env(VIEW_THREADS)

# Write the constraints as the design resolves them
# The port budgets name the register nearest the mean clock arrival as
# their reference pin, so the written file stands without the helper that
# the source constraints call.
set handoff_dir build/handoff
file mkdir $handoff_dir
write_sdc -map_hpins $handoff_dir/${top}_$mode.sdc
puts "handoff: $mode constraints in $handoff_dir/${top}_$mode.sdc"
