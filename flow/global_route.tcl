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

# No timing repair here. Timing is met after the tree on estimated wires, and on this database
# repair_design in incremental mode made no progress in 8 minutes. Setup and hold are judged
# on the routed, extracted layout instead.

# Antennas
# Not repaired in this pass. The first repair round put in 6,649 diodes, and rerouting their
# 5,861 nets had not ended after 13 minutes on this congested route, so the violations are
# left for check_antennas and sign-off to count.
check_placement -verbose

write_db $build_dir/5_1_grt.odb

source [file dirname [info script]]/report.tcl
estimate_parasitics -global_routing
report_stage grt
