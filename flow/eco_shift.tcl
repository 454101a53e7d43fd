# Timing ECO, first step: extraction and scan shift hold repair on the routed design
source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/eco_common.tcl
set_thread_count $eco_threads

read_views
read_db $build_dir/5_route.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Extraction
# The SPEF files also serve the functional step that follows. Files newer than the routed
# database are kept, so that an extraction made from it elsewhere can be put in their place.
set extracted 1
foreach corner $corners {
    set spef $build_dir/5_3_eco_$corner.spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $build_dir/5_route.odb]} {
        set extracted 0
    }
}
if {$extracted} {
    puts "eco: SPEF files newer than 5_route.odb, not extracted again"
} else {
    extract_corners $build_dir/5_route.odb 5_3_eco
}
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_3_eco_$corner.spef
}
mark_time "extraction and parasitics"

# Scan shift constraints
# Each mode is timed and repaired in a session of its own. Both modes loaded as scenes of one
# session left repair_timing blind to the shift mode, and one SDC read over the other keeps the
# first one's exceptions. The parasitics go in first, since the port budgets take the mean clock
# arrival as the SDC is read.
set ::clock_tree_built 1
read_sdc $shift_sdc
slack_summary "shift before"
mark_time "slack"

# Repair
# Shift has 40 ns of setup slack to spare, so only hold is repaired here.
remove_fillers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion
set before [cell_states]
repair_timing -hold -hold_margin $hold_margin
mark_time "hold repair"
legalize_changes $before
# As in the global route stage, the rip-up rounds go on until no overflow is left (runs/route-13.rst).
global_route -end_incremental -allow_congestion -congestion_iterations 100 -verbose
mark_time "legalization and global route"
slack_summary "shift after repair"

write_db $build_dir/5_3_eco_shift.odb
