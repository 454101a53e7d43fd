# Timing ECO on the routed design: extracted parasitics, repair in both modes, incremental route
source [file dirname [info script]]/config.tcl
set_thread_count $route_threads

read_views
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Extraction
# Each corner gets the kit's rules for its own process corner.
set rcx_rules(ss_100C_1v60) $env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rcx_rules(tt_025C_1v80) $env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
set rcx_rules(ff_n40C_1v95) $env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
proc extract_all {} {
    global corners rcx_rules build_dir
    foreach corner $corners {
        extract_parasitics -ext_model_file $rcx_rules($corner)
        write_spef $build_dir/eco_$corner.spef
    }
    foreach corner $corners {
        read_spef -corner $corner $build_dir/eco_$corner.spef
    }
}

proc slack_summary {label} {
    global slow_corner fast_corner
    puts [format "%s: setup ss %.3f, hold ss %.3f, hold ff %.3f" $label \
        [worst_slack -max -corner $slow_corner] [worst_slack -min -corner $slow_corner] \
        [worst_slack -min -corner $fast_corner]]
}

read_sdc $func_sdc
set_propagated_clock [all_clocks]
extract_all
slack_summary "func before"
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
slack_summary "shift before"

# Repair
# Cells already placed are locked, so only new and resized cells move in legalization. Fillers
# come out first to make room and go back after.
remove_fillers
global_route -start_incremental
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst
    }
}
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

read_sdc $func_sdc
set_propagated_clock [all_clocks]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $hold_margin

foreach inst $placed {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
    $inst setPlacementStatus PLACED
}

# Nets of changed cells lose their wires and are routed again
set touched [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched $net 1
        }
    }
}
puts "eco: [dict size $touched] nets to route again"
foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
filler_placement $fill_masters
global_connect
detailed_route -output_drc $build_dir/5_3_eco_drc.rpt -verbose 1
check_antennas -report_file $build_dir/5_3_eco_antenna.rpt

write_db $build_dir/5_3_eco.odb

read_sdc $func_sdc
set_propagated_clock [all_clocks]
extract_all
slack_summary "func after"
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
slack_summary "shift after"
