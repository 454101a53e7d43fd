# Global route on met1 to met4, timing repair on its parasitics in both modes, antenna repair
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
# Tree nets route on met3 and met4. The root nets, which carry the longest runs, get double
# spacing against coupling. With the rule on every net that drives a tree buffer (616 nets), the
# router spent its iterations turning the rule off net by net and had not finished after 40
# minutes, so the lower levels keep the default rule.
set_routing_layers -signal $signal_layers -clock $clock_layers
create_ndr -name clock_spacing -spacing {met3 0.6 met4 0.6} -width {met3 0.3 met4 0.3}
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_0_* [$net getName]]} {
        continue
    }
    assign_ndr -ndr clock_spacing -net [$net getName]
    incr trunk_nets
}
puts "clock nets under the spacing rule: $trunk_nets"

# Global route
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -congestion_report_file $build_dir/5_1_grt_congestion.rpt -allow_congestion -congestion_iterations 10 -verbose
estimate_parasitics -global_routing

# Repair on routed parasitics
# Functional mode first, then hold in shift mode, whose clocks are all in phase. The functional
# constraints are read again at the end for the reports.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_grt_congestion_repair.rpt

read_sdc $shift_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_grt_congestion_shift.rpt
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Antennas
# The SRAM views carry antenna gate area, so nets into the macros are checked too.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

write_db $build_dir/5_1_grt.odb

source [file dirname [info script]]/report.tcl
estimate_parasitics -global_routing
report_stage grt
