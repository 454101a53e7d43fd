# Slack summary, extraction, clock skew repair, cell bookkeeping and detailed route shared by the
# ECO steps
source [file dirname [info script]]/fill.tcl

# Threads
# Pinned, since the route's result depends on the count; 4 is the count of the trial that set
# the stage's settings (runs/eco-4.rst).
set eco_threads 4

# Clock skew: the target of every domain, and the margin that a slowed subtree keeps inside it
set eco_skew_clocks {clk_core clk_fab clk_can rx_clk0 rx_clk1}
set eco_skew_target 0.7
set eco_skew_margin 0.1

# Detailed route
# The cap is the route stage's: on full-14 the last violations went only after 28 iterations.
set eco_route_iterations 40
set eco_route_attempts 6

# Wall time of each step
set mark_time_last [clock seconds]
proc mark_time {label} {
    global mark_time_last
    set now [clock seconds]
    puts "eco: $label took [expr {$now - $mark_time_last}] s"
    set mark_time_last $now
}

# Extract a database at every corner, each with the kit's rules for its process corner. Each
# corner is extracted in an openroad session of its own, the three side by side.
proc extract_corners {database prefix} {
    global build_dir corners env
    set rules_dir $env(PDK_ROOT)/sky130A/libs.tech/openlane
    set model(ss_100C_1v60) max
    set model(tt_025C_1v80) nom
    set model(ff_n40C_1v95) min
    set jobs {}
    foreach corner $corners {
        set script $build_dir/${prefix}_$corner.tcl
        set channel [open $script w]
        puts $channel "read_db $database"
        puts $channel "define_process_corner -ext_model_index 0 $corner"
        puts $channel "extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$model($corner).calibre"
        puts $channel "write_spef $build_dir/${prefix}_$corner.spef"
        close $channel
        file delete $build_dir/${prefix}_$corner.spef
        lappend jobs $corner [open "|[list [info nameofexecutable] -no_init -no_splash -threads 1 \
            -exit $script >& $build_dir/${prefix}_$corner.log]" w]
    }
    set failed {}
    foreach {corner job} $jobs {
        if {[catch {close $job}] || ![file exists $build_dir/${prefix}_$corner.spef]} {
            lappend failed $build_dir/${prefix}_$corner.log
        } else {
            puts "eco: extracted $corner into ${prefix}_$corner.spef"
        }
    }
    if {[llength $failed] > 0} {
        error "eco: extraction failed, see [join $failed {, }]"
    }
}

# Worst slack and failing endpoints per corner, for the mode whose SDC is loaded
proc slack_summary {label} {
    global corners
    set lines {}
    foreach corner $corners {
        set line "eco: $label $corner"
        foreach {kind name} {max setup min hold} {
            set worst [find_timing_paths -path_delay $kind -corner $corner -sort_by_slack \
                -group_path_count 1 -endpoint_path_count 1]
            if {[llength $worst] == 0} {
                append line " $name no_paths"
                continue
            }
            set wns [get_property [lindex $worst 0] slack]
            set failing [find_timing_paths -path_delay $kind -corner $corner \
                -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
            set tns 0.0
            foreach path $failing {
                set tns [expr {$tns + [get_property $path slack]}]
            }
            append line [format " %s %.3f tns %.2f failing %d" $name $wns $tns [llength $failing]]
        }
        puts $line
        lappend lines $line
    }
    return $lines
}

# Master, location, orientation and signal nets of every instance, by name
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set states [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
    }
    return $states
}

# Legalize what the repair changed and strip the wires of every net that it touched
proc legalize_changes {before} {
    set block [ord::get_db_block]

    # Unchanged cells are locked, so only new and resized cells move in legalization.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
                && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # A net is touched when a cell on it was added, removed, resized or moved, or when one of its
    # pins was connected to another net. Other nets of a cell whose pins were only reconnected keep
    # their wires, since those may be clock or scan enable nets.
    set after [cell_states]
    set touched [dict create]
    set count [dict create added 0 removed 0 resized 0 moved 0 reconnected 0]
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            dict incr count added
            foreach {pin net} [lindex $state 3] {
                dict set touched $net 1
            }
            continue
        }
        set old_state [dict get $before $name]
        if {$old_state eq $state} {
            continue
        }
        if {[lrange $old_state 0 2] ne [lrange $state 0 2]} {
            dict incr count [expr {[lindex $old_state 0] ne [lindex $state 0] ? "resized" : "moved"}]
            foreach {pin net} [concat [lindex $old_state 3] [lindex $state 3]] {
                dict set touched $net 1
            }
            continue
        }
        dict incr count reconnected
        set old_pins [lindex $old_state 3]
        set new_pins [lindex $state 3]
        foreach pin [lsort -unique [concat [dict keys $old_pins] [dict keys $new_pins]]] {
            set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
            set new_net [expr {[dict exists $new_pins $pin] ? [dict get $new_pins $pin] : ""}]
            if {$old_net ne $new_net} {
                foreach net [list $old_net $new_net] {
                    if {$net ne ""} {
                        dict set touched $net 1
                    }
                }
            }
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            dict incr count removed
            foreach {pin net} [lindex $state 3] {
                dict set touched $net 1
            }
        }
    }
    # The resizer already drops the wires of the nets whose pins it moves, so most touched nets
    # arrive here without wires.
    set stripped 0
    set unrouted 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr stripped
        }
        incr unrouted
    }
    puts "eco: cells [join $count { }]; [dict size $touched] nets touched, $unrouted left\
        without wires ($stripped stripped here)"
}

# Detailed route of an ECO database, each attempt in an openroad session of its own
#
# The router counts a net that has wires when it reads the database as routed, and its first
# three iterations leave such nets alone. Their global-route guides must go, though: track
# assignment would lay new wires over the old ones, which ended the first iteration on full-3
# with tens of thousands of shorts.
#
# DRT-1231 (a pin without an access point) stops the router on nets that the ECO did not touch.
# Such a pin straddles a worker boundary, with its old wire on one side and every access point of
# the new session on the other. On full-3 each one was RESET_B of an sdfrtp_1 flop, so the nets
# on reset and set pins lose their wires from the start and are routed again from their old
# guides. Any other net that DRT-1231 names loses its wires as well, and the route starts again
# in a fresh session, because a retry in the same session kept the half-routed state of the
# stopped one and ended with 7,294 violations. An attempt that ends with violations left is
# treated the same way: the nets in its markers that still had old wires lose them, and the route
# starts again.
proc route_eco {database output} {
    global build_dir root eco_route_attempts
    set block [ord::get_db_block]

    set strip {}
    foreach net [$block getNets] {
        if {[$net getWire] eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
                lappend strip [$net getName]
                break
            }
        }
    }

    set script $build_dir/5_3_eco_route.tcl
    for {set attempt 1} {$attempt <= $eco_route_attempts} {incr attempt} {
        set channel [open $script w]
        puts $channel [list source $root/flow/config.tcl]
        puts $channel [list source $root/flow/eco_common.tcl]
        puts $channel [list route_session $database $strip $output]
        close $channel
        set log $build_dir/5_3_eco_route_$attempt.log
        file delete $output
        puts "eco: route attempt $attempt, [llength $strip] untouched nets lose their wires,\
            log in [file tail $log]"
        set failed [catch {exec [info nameofexecutable] -no_init -no_splash -exit $script >& $log}]
        set channel [open $log]
        set text [read $channel]
        close $channel
        foreach line [split $text \n] {
            if {[string match "eco: *" $line]} {
                puts $line
            }
        }
        if {!$failed && [file exists $output]} {
            set counts [regexp -all -inline {Number of violations = (\d+)} $text]
            set left [lindex $counts end]
            puts "eco: route attempt $attempt ended with $left violations"
            if {$left eq "" || $left == 0 || $attempt == $eco_route_attempts} {
                return
            }
            # Violations left: the nets in the markers that still had their old wires lose them,
            # and the route starts again, so that the router can lay them round the new ones.
            set channel [open $build_dir/5_3_eco_drc.rpt]
            set report [read $channel]
            close $channel
            set found {}
            foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
                set net [$block findNet $name]
                if {$net ne "NULL" && [$net getWire] ne "NULL" && $name ni $strip && $name ni $found} {
                    lappend found $name
                }
            }
            if {[llength $found] == 0} {
                puts "eco: no net in the markers had old wires, so the route is not started again"
                return
            }
            puts "eco: after attempt $attempt, [llength $found] nets in the markers lose their wires: $found"
            set strip [concat $strip $found]
            continue
        }

        set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
        if {[llength $pins] == 0} {
            error "eco: detailed route failed, see $log"
        }
        set found {}
        foreach {line pin} $pins {
            set split [string last / $pin]
            set term [string range $pin [expr {$split + 1}] end]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst ne "NULL"} {
                set net [[$inst findITerm $term] getNet]
            } elseif {[$block findBTerm $term] ne "NULL"} {
                set net [[$block findBTerm $term] getNet]
            } else {
                error "eco: pin $pin of DRT-1231 not found"
            }
            if {[$net getName] in $found} {
                continue
            }
            if {[$net getWire] eq "NULL" || [$net getName] in $strip} {
                error "eco: DRT-1231 at pin $pin, whose net [$net getName] has no old wires, see $log"
            }
            lappend found [$net getName]
            puts "eco: route attempt $attempt stopped at pin $pin, net [$net getName] loses its wires"
        }
        set strip [concat $strip $found]
    }
    error "eco: detailed route stopped with DRT-1231 in each of $eco_route_attempts attempts"
}

# One route attempt, then the antenna check, fill and power connections
proc route_session {database strip output} {
    global build_dir eco_threads signal_layers clock_layers eco_route_iterations fill_masters
    set_thread_count $eco_threads
    read_db $database
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set block [ord::get_db_block]

    foreach name $strip {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set cleared 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            $net clearGuides
            incr cleared
        }
    }
    puts "eco: $cleared nets keep their wires and lose their guides"
    mark_time "reading"

    detailed_route -output_drc $build_dir/5_3_eco_drc.rpt -droute_end_iter $eco_route_iterations \
        -verbose 1
    mark_time "detailed route"

    set antenna_nets [check_antennas -report_file $build_dir/5_3_eco_antenna.rpt]
    puts "eco: $antenna_nets nets over the antenna rules"
    mark_time "antenna check"

    fill_padded_sites
    filler_placement $fill_masters
    global_connect
    check_placement -verbose
    write_db $output
    mark_time "fill"
}

# Clock skew on the routed tree
# On the extracted parasitics one corner's skew can exceed the target where a small branch comes
# out earlier than the rest of its domain (on full-14, the twelve registers below one clock gate
# of a CAN queue entry, 2.722 to 2.766 ns at ss against a latest sink at 3.467 ns). A subtree whose
# sinks all arrive earlier than the latest sink less the target is slowed by stepping its top
# buffer down in drive strength, one size at a time, until its earliest sink lies inside the
# target less the margin, and never past the latest sink less the margin. The arrivals are the
# latest over the loaded corners, the slow corner's. Only buffers change size, so the tree's
# logic is the same, and the nets on both sides of a resized buffer are routed again.
set clock_buffer_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}

# Clock pins of the registers and SRAMs of a clock, by name, with their arrivals
proc clock_sink_arrivals {clock} {
    set pins [all_registers -clock $clock -clock_pins]
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_sram_*"] \
            -filter "name =~ clk*"] {
        if {[lsearch -exact [get_name [get_property $pin clocks]] $clock] >= 0} {
            lappend pins $pin
        }
    }
    set arrivals [dict create]
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && [string is double $arrival]} {
            dict set arrivals [get_full_name $pin] $arrival
        }
    }
    return $arrivals
}

proc iterm_name {iterm} {
    return [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# Sink pins below an instance of the tree, through buffers and clock gates
proc subtree_sinks {inst arrivals} {
    set found {}
    set queue [list $inst]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach output [$current getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach iterm [[$output getNet] getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set name [iterm_name $iterm]
                if {[dict exists $arrivals $name]} {
                    lappend found $name
                } elseif {![dict exists $seen [[$iterm getInst] getName]]} {
                    dict set seen [[$iterm getInst] getName] 1
                    lappend queue [$iterm getInst]
                }
            }
        }
    }
    return $found
}

proc clock_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            return [$candidate getInst]
        }
    }
    return NULL
}

proc arrival_range {names} {
    set low 1e9
    set high -1e9
    foreach name $names {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    return [list $low $high]
}

proc trim_early_subtrees {clock target margin} {
    global clock_buffer_sizes
    set block [ord::get_db_block]
    set arrivals [clock_sink_arrivals $clock]
    if {[dict size $arrivals] == 0} {
        error "eco: no timed sinks on $clock"
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set early [dict create]
    dict for {name arrival} $arrivals {
        if {$arrival < $latest - $target} {
            dict set early $name $arrival
        }
    }
    puts [format "eco: %s skew %.3f ns, %d sinks earlier than the latest (%.3f ns) less %.3f" $clock \
        [expr {$latest - [tcl::mathfunc::min {*}[dict values $arrivals]]}] [dict size $early] $latest $target]

    # Top of each early subtree: climb buffers while every sink below is early
    set tops [dict create]
    foreach name [dict keys $early] {
        set inst [clock_driver [sta::sta_to_db_pin [get_pins $name]]]
        set top NULL
        while {$inst ne "NULL" && [[$inst getMaster] getName] in $clock_buffer_sizes} {
            set below [subtree_sinks $inst $arrivals]
            set all_early 1
            foreach sink $below {
                if {![dict exists $early $sink]} {
                    set all_early 0
                    break
                }
            }
            if {!$all_early} {
                break
            }
            set top $inst
            set inst [clock_driver [$inst findITerm A]]
        }
        if {$top eq "NULL"} {
            puts "eco: $clock sink $name has no buffer whose subtree is early alone"
            continue
        }
        dict set tops [$top getName] 1
    }

    set trimmed 0
    foreach top_name [dict keys $tops] {
        set top [$block findInst $top_name]
        set below [subtree_sinks $top $arrivals]
        set original [[$top getMaster] getName]
        set size [lsearch -exact $clock_buffer_sizes $original]
        lassign [arrival_range $below] low high
        set line [format "eco: %s subtree of %s (%s, %d sinks) %.3f to %.3f" $clock $top_name $original \
            [llength $below] $low $high]
        while {$low < $latest - $target + $margin && $size < [llength $clock_buffer_sizes] - 1} {
            incr size
            replace_cell [get_cells [$top getName]] [lindex $clock_buffer_sizes $size]
            lassign [arrival_range $below] low high
            append line [format ", %s %.3f to %.3f" [lindex $clock_buffer_sizes $size] $low $high]
            if {$high > $latest - $margin} {
                incr size -1
                replace_cell [get_cells [$top getName]] [lindex $clock_buffer_sizes $size]
                lassign [arrival_range $below] low high
                append line ", back one size"
                break
            }
        }
        puts $line
        if {[[$top getMaster] getName] ne $original} {
            incr trimmed
        }
    }
    set arrivals [clock_sink_arrivals $clock]
    puts [format "eco: %s skew after %.3f ns, %d buffers resized" $clock \
        [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}] $trimmed]
    return $trimmed
}
