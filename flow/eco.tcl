# Timing ECO, second step: functional repair on extracted parasitics, incremental route
source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/eco_common.tcl
set_thread_count $route_threads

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

# Repair
# Nets that the repair adds or changes carry no parasitics until the final extraction (EST-0027),
# so the slack printed after the repair is optimistic on them.
remove_fillers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion
set before [cell_states]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
legalize_changes $before
global_route -end_incremental -allow_congestion
slack_summary "func after repair"

# Fill and detailed route
# Capped so that the stage ends within a session. The router starts from the routed design, so its
# iterations work on the changed nets and on what the route stage left.
filler_placement $fill_masters
global_connect
check_placement -verbose
detailed_route -output_drc $build_dir/5_3_eco_drc.rpt -droute_end_iter 6 -verbose 1

# Antennas
# Rerouted nets can break the antenna rules again. Diodes need room, so the fill comes out for
# each round and goes back before the router runs.
for {set round 1} {$round <= 2} {incr round} {
    if {[check_antennas] == 0} {
        break
    }
    remove_fillers
    repair_antennas -iterations 5
    filler_placement $fill_masters
    global_connect
    check_placement -verbose
    detailed_route -output_drc $build_dir/5_3_eco_drc.rpt -droute_end_iter 3 -verbose 1
}
check_antennas -report_file $build_dir/5_3_eco_antenna.rpt

write_db $build_dir/5_3_eco.odb

# Parasitics from the new route
set rules_dir $env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rules} {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $build_dir/5_3_eco_routed_$corner.spef
}
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_3_eco_routed_$corner.spef
}
slack_summary "func after"
