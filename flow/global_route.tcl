# Global route on met1 to met4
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

# Clock wiring
# Tree nets route on met3 and met4 under the default rule. A spacing rule on the tree nets
# stopped the router: each time it could not honour the rule it turned it off for one net and
# ran its overflow iterations again, and with the rule on every trunk net (616) or on the root
# nets alone it had not finished after 40 and 20 minutes.
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -congestion_report_file $build_dir/5_1_grt_congestion.rpt -allow_congestion -congestion_iterations 10 -verbose
estimate_parasitics -global_routing

# No timing repair here. On this route repair_design in incremental mode made no progress in
# 6 minutes (its first pass over 64,033 nets), as on the first full pass, so setup and hold are
# judged on the routed, extracted layout, which the ECO stage (make eco) repairs in both modes.

# Antennas
# Not repaired in this pass. repair_antennas found 2,408 violations, put in 957 jumpers and 7,036
# diodes, and the reroute of their nets had not ended after 12 minutes, as on the first full
# pass, so the violations are left for check_antennas and sign-off to count.
check_placement -verbose

write_db $build_dir/5_1_grt.odb

source [file dirname [info script]]/report.tcl
estimate_parasitics -global_routing
report_stage grt
