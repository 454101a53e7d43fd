# Clock gate balancing after the tree is built

# Sinks are grouped by the net at the root of their branch: the clock itself, or a clock gate's
# output, whose tree nets carry its name after the tree builder's prefix.
proc branch_root {net_name} {
    regsub {^clknet_([0-9]+_)*_?(leaf_([0-9]+_)?)?} $net_name {} root
    return $root
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc branch_arrivals {clock} {
    set groups [dict create]
    foreach pin [all_registers -clock_pins -clock $clock] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            continue
        }
        dict lappend groups [branch_root [[$iterm getNet] getName]] $arrival
    }
    return $groups
}

# Buffers go one at a time ahead of the clock pin of each gate whose registers' median arrival is
# earlier than the ungated registers' (the largest branch) by more than the step.
proc balance_clock {clock buffer_cell step rounds} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inserted 0
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        set groups [branch_arrivals $clock]
        set reference ""
        dict for {root arrivals} $groups {
            if {$reference eq "" || [llength $arrivals] > [llength [dict get $groups $reference]]} {
                set reference $root
            }
        }
        if {$reference eq ""} {
            return $inserted
        }
        set target [median [dict get $groups $reference]]
        set delayed 0
        dict for {root arrivals} $groups {
            if {$root eq $reference || $target - [median $arrivals] < $step} {
                continue
            }
            set net [$block findNet $root]
            if {$net eq "NULL"} {
                continue
            }
            set gate NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set gate [$iterm getInst]
                }
            }
            if {$gate eq "NULL" || [$gate findITerm CLK] eq "NULL"} {
                continue
            }
            set name clkdelay_${clock}_$inserted
            lassign [$gate getLocation] x y
            insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [$gate getName]/CLK] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name $name -net_name ${name}_net
            incr inserted
            incr delayed
        }
        puts [format "clock_balance %s round %d: ungated median %.3f ns, %d gates delayed" \
            $clock $round $target $delayed]
        if {$delayed == 0} {
            break
        }
    }
    return $inserted
}

# Branch balance on global-route estimates
# Every branch (a zone's registers, or a clock gate's) is delayed with buffers ahead of its root
# until its median arrival is within a step of the latest branch's on the first route. The latest
# branch is taken among those of ten registers or more, but smaller ones are delayed too, since a
# few sparse zones in the north hold little more than SRAM clock pins. The count is rounded down,
# so that no branch is pushed past the latest one. Each round routes the whole block again, so the
# estimate includes the detours round the macro rows. The buffers go beside the branch's driver,
# so their short nets read the same on either estimate.
proc balance_routed {clock buffer_cell buffer_delay step rounds {target_branch ""}} {
    global layer_adjustment
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach {layer adjustment} $layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set inserted 0
    for {set round 0} {$round <= $rounds} {incr round} {
        global_route -allow_congestion -congestion_iterations 10
        estimate_parasitics -global_routing
        set groups [branch_arrivals $clock]
        set target 0.0
        set latest ""
        set all {}
        dict for {root arrivals} $groups {
            set middle [median $arrivals]
            if {[llength $arrivals] >= 10 && $middle > $target} {
                set target $middle
                set latest $root
            }
            lappend all {*}$arrivals
        }
        if {$target_branch ne "" && [dict exists $groups $target_branch]} {
            set target [median [dict get $groups $target_branch]]
            set latest $target_branch
        }
        if {$round == 0} {
            set goal $target
        }
        set all [lsort -real $all]
        puts [format "balance %s round %d: registers %.3f to %.3f ns, median %.3f, target %s at %.3f" \
            $clock $round [lindex $all 0] [lindex $all end] [median $all] $latest $target]
        dict for {root arrivals} $groups {
            set sorted [lsort -real $arrivals]
            puts [format "  branch %-60s %5d  %.3f %.3f %.3f" $root [llength $arrivals] \
                [lindex $sorted 0] [median $arrivals] [lindex $sorted end]]
        }
        if {$round == $rounds} {
            break
        }
        estimate_parasitics -placement
        set delayed 0
        dict for {root arrivals} $groups {
            set count [expr {int(($goal - [median $arrivals]) / $buffer_delay + 0.1)}]
            if {$goal - [median $arrivals] < $step || $count < 1} {
                continue
            }
            set net [$block findNet $root]
            if {$net eq "NULL"} {
                puts "balance: no net $root"
                continue
            }
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL"} {
                continue
            }
            set pin CLK
            if {[$driver findITerm CLK] eq "NULL"} {
                set pin A
            }
            lassign [$driver getLocation] x y
            for {set k 0} {$k < $count} {incr k} {
                set name clkdelay_${clock}_$inserted
                insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [$driver getName]/$pin] \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name $name -net_name ${name}_net
                incr inserted
            }
            incr delayed
        }
        detailed_placement
        puts [format "balance %s round %d: %d branches delayed, %d buffers so far" $clock $round $delayed $inserted]
        if {$delayed == 0} {
            break
        }
    }
    return $inserted
}
