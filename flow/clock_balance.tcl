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
