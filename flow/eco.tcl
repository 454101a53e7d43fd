# ECO, second step: antenna, slew and hold repair on extracted parasitics, incremental and detailed route
source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/eco_common.tcl
set_thread_count $eco_threads

read_views
read_db $build_dir/5_3_eco_shift.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Parasitics from the routed design
# Nets that the shift step touched keep their old values until the final extraction.
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_3_eco_$corner.spef
}

# Functional constraints
# The test controls are held low, as in sign-off, because the shift step has already repaired
# the scan paths under their own constraints.
set ::clock_tree_built 1
set env(HOLD_TEST_CONTROLS) 1
read_sdc $func_sdc
slack_summary "func before"
mark_time "reading and slack"

# Repair inside an incremental global route
# Nets that the repair adds or changes carry no parasitics until the final extraction (EST-0027),
# so the slack printed after the repair is optimistic on them. The wire values serve the
# resizer's buffer spacing, which stops with RSZ-0089 without them.
set_estimate_wire_rc
remove_fillers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion
mark_time "global route start"

set before [cell_states]

# Antennas
# repair_antennas judges a net by its detailed wires only while every net still has them, so it
# runs ahead of the other repairs. It strips the wires of each net that gets a diode, and the
# route sessions route that net again from its old guides.
set routed_before [routed_net_count]
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin $eco_antenna_margin
set routed_after [routed_net_count]
puts "eco: $routed_after of $routed_before routed nets keep their wires after the antenna repair"
if {$routed_after < 0.9 * $routed_before} {
    error "eco: the antenna repair stripped the detailed wires"
}
mark_time "antenna repair"

# Slew, capacitance and hold
# The resizer's own wire length limit left 2.8 mm nets from the DMA pass-through registers to the
# east edge with 3.7 ns of slew at ss, so the limit is given. Setup is not repaired here: on full-3
# it resized 6,176 cells and left 28% of the nets to route again (runs/eco-2.rst).
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin \
    -max_wire_length $eco_max_wire_length
mark_time "repair_design"
repair_timing -hold -hold_margin $hold_margin
mark_time "hold repair"

legalize_changes $before
mark_time "legalization"
# As in the global route stage, the rip-up rounds go on until no overflow is left (runs/route-13.rst).
global_route -end_incremental -allow_congestion -congestion_iterations 100 -verbose
mark_time "incremental global route"
slack_summary "func after repair"

# Database for the route sessions
write_db $build_dir/5_3_eco_grt.odb

# Detailed route, antenna check and fill
route_eco $build_dir/5_3_eco_grt.odb $build_dir/5_3_eco.odb
mark_time "route sessions"

# Parasitics from the new route
extract_corners $build_dir/5_3_eco.odb 5_3_eco_routed
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_3_eco_routed_$corner.spef
}
mark_time "extraction"
slack_summary "func after"
