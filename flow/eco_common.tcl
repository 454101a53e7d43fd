# Slack summary and cell bookkeeping shared by both ECO steps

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
    set stripped 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr stripped
        }
    }
    puts "eco: cells [join $count { }]; [dict size $touched] nets touched, $stripped of them lose their wires"
}
