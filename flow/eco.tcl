# Timing ECO, second step: functional repair on extracted parasitics, incremental route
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

# Repair
# Nets that the repair adds or changes carry no parasitics until the final extraction (EST-0027),
# so the slack printed after the repair is optimistic on them. The wire values serve the
# resizer's buffer spacing, which stops with RSZ-0089 without them.
set_estimate_wire_rc
remove_fillers
set before [cell_states]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
legalize_changes $before

# Guides for the stripped nets
# A full global route keeps the wires and takes half a minute here. The incremental one took
# 30 minutes for the 18,107 stripped nets of full-3. The guide file gives a net its guides back
# when it loses its wires later.
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations 10
write_guides $build_dir/5_3_eco.guide
slack_summary "func after repair"

# Detailed route
# The fill stays out until the antenna rounds are done, because diodes need room.
eco_detailed_route 6 $build_dir/5_3_eco.guide

# Antennas
# Rerouted nets can break the antenna rules again. A diode is wired only when its net is routed
# again, so every net that gets one loses its wires, and one repair pass goes with each route.
set diode_master sky130_fd_sc_hd__diode_2
for {set round 1} {$round <= 2} {incr round} {
    if {[check_antennas] == 0} {
        break
    }
    set diodes_before {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $diode_master} {
            dict set diodes_before [$inst getName] 1
        }
    }
    read_guides $build_dir/5_3_eco.guide
    repair_antennas $diode_master -iterations 1 -allow_congestion
    set diode_nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $diode_master && ![dict exists $diodes_before [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set diode_nets [$net getName] $net
                }
            }
        }
    }
    dict for {name net} $diode_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: antenna round $round, [dict size $diode_nets] nets get new diodes and lose their wires"
    eco_detailed_route 3 $build_dir/5_3_eco.guide
}
check_antennas -report_file $build_dir/5_3_eco_antenna.rpt

# Fill
filler_placement $fill_masters
global_connect
check_placement -verbose

write_db $build_dir/5_3_eco.odb

# Parasitics from the new route
extract_corners $build_dir/5_3_eco.odb 5_3_eco_routed
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_3_eco_routed_$corner.spef
}
slack_summary "func after"
