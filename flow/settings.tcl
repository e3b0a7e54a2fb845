# NQE layout settings

# Design and files
set top nqe_top
set build_dir build/nqe
set flow_sdc constraints/nqe_flow.sdc
set platform_dir $::env(PLATFORM_DIR)
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64}
set threads 8

# Corners by Liberty name
set corner_libraries {slow SS fast FF typical TT}

# Routing layers
# Signals stay on M2 to M7, under the specification's top layer; M8 and M9
# carry only the supply mesh.
set signal_layers M2-M7
set clock_layers M4-M7

# Cells kept out of the layout
# Fractional-drive cells crowd the lower metal, DFFHQx4 has no scan twin, and
# scan flops, clock gates and latches come only from the RTL or the scan steps.
set dont_use_cells {DFFHQx4* DFFLQ* SDF* ICG* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# Floorplan
# The die is sized from the synthesized netlist for the starting utilization
# (cells and macros over the core) at the aspect ratio, long side east-west,
# and rounded to whole microns.
set utilization_target 0.52
set die_aspect 1.6
set die_aspect_min 1.5
set die_aspect_max 1.7
set placed_utilization_limit 0.62
set core_margin 0.54
set site asap7sc7p5t
set row_height 0.27

# Macro groups, from west to east
# Gaps are edge to edge in um. Macros of a column stand stack_gap apart,
# which leaves room for the wire into a pin at the top edge and no row;
# every other gap is at least channel_min, so that every row piece beside a
# macro keeps its taps. The strip between the staging column and the east
# edge holds no cells. AXI wires cross over the column on M5 to M7 from the
# pins to the logic west of it, and no net runs round the column.
set channel_min 14.0
set stack_gap 0.48
set macro_pitch_y 0.048
set context_gap 30.0
set context_to_slot 16.0
set slot_gap 18.0
set walk_state_to_stage 15.0
set axi_strip 14.0
set mouth_depth 5.0

# Pins
# AXI on the east edge, doorbells on the north, streams on the south
# (status west, command headers centre, descriptors east), clock, reset
# and test on the west with clk at the south-west corner.
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_keepout 3.0
set pin_min_tracks 2

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_row_halo 2.0

# Bumps
# The bumps keep the 50 um pitch of the DPU top, VDD and VSS alternating.
# The grid is centred on the die, so that every 16 um pad lies wholly
# inside it.
set bump_pitch 50.0
set bump_pad 16.0
proc bump_grid {length} {
  set count [expr {int(($length - $::bump_pad) / $::bump_pitch) + 1}]
  list [expr {($length - ($count - 1) * $::bump_pitch) / 2.0}] $count
}

# Power grid
# Each rail takes 32% of M8 and of M9 (2.0 um, the widest strap those layers
# allow, every 6.25 um, which leaves the 1.0 um that wide straps need between
# them). At about 0.4 ohm per square on both layers that gives each rail an
# effective sheet resistance of 1.25 ohm per square. Straps every 12.5 um
# left VSS at 3.00% at 1.25 times the virus power in the north-east corner
# (run 17). The M9 straps of both rails pass under every bump pad.
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set mesh_width 2.0
set mesh_pitch 6.25
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114
set macro_grid_halo 0.5

# Extra macro straps
# Only the SRAMs whose virus power density is far above the die's average
# get their own M6 and M7 straps. On the layout of run 16 the staging banks
# drew 6.2 mW each (22 W/mm2) and the walk-state SRAMs 3.5 mW (9.6 W/mm2),
# against 4.4 and 4.6 mW (2.8 and 3.2 W/mm2) for the slot and context SRAMs
# and 1.6 W/mm2 on average. Every SRAM keeps its dense M5 straps.
set hot_macro_masters {fakeregfile_128x64 fakeram7_128x64}
set macro_m5_width 0.216
set macro_m5_pitch 1.08
set macro_m5_offset 1.0
set macro_m6_pitch 1.08
set macro_m6_offset 0.5
set macro_m7_pitch 2.16
set macro_m7_offset 0.5

# Scan
set scan_chains 16
set scan_flop_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_master DLLx1_ASAP7_75t_L
set sync_first_stage_pattern {*.sync_q1[[$]*}

# Global placement
set place_density 0.65
set place_seed 1

# Placement repair
set slvt_limit 0.25
set setup_margin 0

# Clock tree
# clk enters at the south-west corner. A trunk of large buffers on M6 and M7,
# at twice the width and spacing, carries it to the centre of the register
# mass, which lies in the east half, and a balanced tree with the SRAM clock
# pins among its sinks hangs from its tap. The platform estimates clock wire
# at 51 ohm/um, so estimates take M5 instead (19 ohm/um). The tree takes
# SLVT buffers, which cut its insertion delay by about a sixth for a few
# percent of the cells. Leaves aim at 45 ps of slew at the slow corner
# instead of the libraries' 37.5 ps, which saves a level of the tree. At 50
# ps, two registers beside the staging column saw 61 ps at the typical
# corner on the routed wires, against a limit of 60 ps.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_step 150.0
set trunk_layers M6-M7
set tree_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set tree_max_slew 45
set clock_wire_layer M5
set tree_max_skew 40
set insertion_target 350
set skew_target 80

# Timing repair after the tree
set hold_margin 15

# Routing
# Global routing keeps 10% of the tracks in hand for the detailed router.
# The platform's 25% left 435 tracks over capacity in the channels beside
# the staging banks and in the descriptor output logic, and layer shares
# that kept more on M2 still left a few.
set route_adjustments {M2-M7 0.10}
set route_threads 8

# Repair after routing
# The layout's extraction read 7 ps more hold slack than sign-off's on a
# scan input (run 13), and sign-off read 3.3 ps of hold on an AXI read data
# input where the layout's worst was 15.0 ps (run 18). The routed repair
# keeps 15 ps in hand.
set routed_hold_margin 15
set filler_cells {}
set decap_cells {}
foreach vt {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  foreach size {10 6 4 2 1} { lappend decap_cells DECAPx${size}_ASAP7_75t_$vt }
}

# Static IR drop
# The platform gives M8 and M9 no resistance. These values, per micron of
# minimum-width wire, are those of the extraction rules (about 0.34 and
# 0.36 ohm per square). The drop limit holds at 1.25 times the virus power,
# and static drop is linear in the load current.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set supply_voltage 0.7
set ir_power_scale 1.25
set ir_drop_limit 0.03
set bump_source_size 2.0
