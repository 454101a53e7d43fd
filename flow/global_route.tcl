# Global route on met1 to met4, timing repair on its parasitics, antenna repair
source [file dirname [info script]]/config.tcl
set_thread_count $threads

read_views
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
set_dont_use $dont_use_cells

# Global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# A route with some overflow goes on to the detailed router, which reports what it cannot clear.
global_route -congestion_report_file $build_dir/5_1_grt_congestion.rpt -allow_congestion -congestion_iterations 15 -verbose
estimate_parasitics -global_routing

# Repair on global-route parasitics, rerouting only what the repair touched
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Antennas
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

write_db $build_dir/5_1_grt.odb

source [file dirname [info script]]/report.tcl
estimate_parasitics -global_routing
report_stage grt
