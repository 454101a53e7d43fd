# Timing ECO, first step: extraction and scan shift hold repair on the routed design
source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/eco_common.tcl
set_thread_count $route_threads

read_views
read_db $build_dir/5_route.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Extraction
# Each corner gets the kit's rules for its own process corner. The SPEF files also serve the
# functional step that follows.
set rules_dir $env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rules} {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $build_dir/5_3_eco_$corner.spef
}
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_3_eco_$corner.spef
}

# Scan shift constraints
# Each mode is timed and repaired in a session of its own. Both modes loaded as scenes of one
# session left repair_timing blind to the shift mode, and one SDC read over the other keeps the
# first one's exceptions. The parasitics go in first, since the port budgets take the mean clock
# arrival as the SDC is read.
set ::clock_tree_built 1
read_sdc $shift_sdc
slack_summary "shift before"

# Repair
# Shift has 40 ns of setup slack to spare, so only hold is repaired here.
remove_fillers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion
set before [cell_states]
repair_timing -hold -hold_margin $hold_margin
legalize_changes $before
global_route -end_incremental -allow_congestion
slack_summary "shift after repair"

write_db $build_dir/5_3_eco_shift.odb
