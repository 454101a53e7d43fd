# Global route on met1 to met4
source [file dirname [info script]]/config.tcl
set_thread_count $threads

read_views
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_estimate_wire_rc
set_dont_use $dont_use_cells

# Clock wiring
# Tree nets route on met3 and met4 under the default rule. A spacing rule on the tree nets
# stopped the router: each time it could not honour the rule it turned it off for one net and
# ran its overflow iterations again, and with the rule on every trunk net (616) or on the root
# nets alone it had not finished after 40 and 20 minutes.
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route
# The router's rip-up and reroute rounds stop as soon as no overflow is left. Capped at 10, the
# first route of full-10 ended with 283 units, on tiles over filter banks 1 and 2 where no layer
# has a track, and the detailed route left 390 of its 435 violations in two 30 um squares at those
# banks' corners; on the same tree database 31 rounds ended with none (runs/route-13.rst). Every
# route of the stage, the incremental ones and those inside the antenna repair, keeps the cap set
# here, and each prints its congestion report.
set grt_congestion_iterations 100
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
global_route -congestion_report_file $build_dir/5_1_grt_congestion.rpt -allow_congestion \
    -congestion_iterations $grt_congestion_iterations -verbose
estimate_parasitics -global_routing

# Timing repair on global-route parasitics
# Repair moves cells, so the nets that legalization touched are routed again. The route keeps some
# overflow, so the incremental router has to be allowed to end with it (GRT-0232 otherwise).
# One incremental route serves both repairs: each takes about 5 minutes here.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin \
    -max_wire_length $repair_max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -verbose \
    -congestion_iterations $grt_congestion_iterations \
    -congestion_report_file $build_dir/5_1_grt_congestion_repair.rpt

# Antennas
# Repaired here, before the detailed route, with jumpers and diodes; the diodes are legalized by
# the command, and its own incremental routes may end with the overflow that is left. After the
# detailed route a repair would cost a second detailed route of the whole design (runs/full-3.rst).
# On full-3's global route this took 2,659 violations to 11 in five rounds.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion

# Slew on the routes as laid
# Nets laid again by the incremental route and the antenna repair go round the full tiles beside
# row A, some for six times their length, so slew and hold are repaired once more on the routes
# as they are, and the antennas of the nets that this changes are repaired again (runs/slew-1.rst).
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
global_route -start_incremental -allow_congestion
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin \
    -max_wire_length $repair_max_wire_length
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -allow_congestion -verbose \
    -congestion_iterations $grt_congestion_iterations \
    -congestion_report_file $build_dir/5_1_grt_congestion_slew.rpt
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion

check_placement -verbose

write_db $build_dir/5_1_grt.odb

source [file dirname [info script]]/report.tcl
estimate_parasitics -global_routing
report_stage grt
