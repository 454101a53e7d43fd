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
# Nets that the repair adds carry no parasitics until the final extraction (EST-0027), and a net
# that it splits keeps its old values, so the slack and slew printed after the repair are
# approximate on them. The wire values serve the hold repair's buffer spacing.
set_estimate_wire_rc
remove_fillers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion
mark_time "global route start"

set before [cell_states]

# Antennas are not repaired here. With a diode on each of full-14's 246 antenna nets (565 cells),
# the route of the stripped nets stayed at 544 violations from the 18th to the 23rd iteration, and
# the same repair on full-11 left 675 after 10 (runs/eco-4.rst, runs/route-13.rst). The route
# session still counts the nets over the rules.

# Slew is not repaired here either. The resizer's repair_design put a clkbuf_1 halfway along a net
# whose route came out at 0.18 pF, so that a path lost 0.77 ns at ss, and the route kept 2 shorts;
# a buffer beside the driver of each slow net left 12 shorts after 40 iterations at the a222oi_1
# cluster (runs/eco-4.rst, the second form kept as runs/eco-4-slew.patch).

# Clock skew and hold
# Setup is not repaired here: on full-3 it resized 6,176 cells and left 28% of the nets to route
# again (runs/eco-2.rst).
foreach clock $eco_skew_clocks {
    trim_early_subtrees $clock $eco_skew_target $eco_skew_margin
}
mark_time "clock skew"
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
