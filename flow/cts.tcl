# Clock trees, then setup and hold repair on propagated clocks
source [file dirname [info script]]/config.tcl
set_thread_count $threads

read_views
read_db $build_dir/3_place.odb
read_sdc $func_sdc
set_estimate_wire_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM clock pins off their nets
# Left on, they share a tree with the clock gates that spans the macro rows, and the register tree
# is delayed to match it. clk_core's go into its own tree as leaf sinks, any others join a
# register leaf once the trees are built.
set block [ord::get_db_block]
set macro_clock_pins {}
set core_macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
        continue
    }
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            if {[[$iterm getNet] getName] eq "clk_core"} {
                lappend core_macro_pins $iterm
            } else {
                lappend macro_clock_pins [list $iterm [$iterm getNet]]
            }
            $iterm disconnect
        }
    }
}

# Trees
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
# clk_core's tree is built by hand in the channels and row gaps, and the tree builder does the
# other clocks. Its own trunk crossed the macro rows, which the global route then had to go round,
# and below hand-placed taps it added four levels of 0.45 ns each at ss.
source [file dirname [info script]]/clock_trunk.tcl

set_propagated_clock [all_clocks]

# Leaf nets of a tree: tree buffers are followed, clock gates are not
proc register_leaves {root} {
    global cts_root_buffer cts_buffers
    set tree_masters [concat $cts_root_buffer $cts_buffers]
    set register_pins {}
    foreach pin [all_registers -clock_pins] {
        dict set register_pins [sta::sta_to_db_pin $pin] 1
    }
    set leaves {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set driver NULL
        set registers 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[[$inst getMaster] getName] in $tree_masters} {
                set output [$inst findITerm X]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } elseif {[dict exists $register_pins $iterm]} {
                incr registers
            }
        }
        if {$registers > 0 && $driver ne "NULL"} {
            set points {}
            foreach iterm [$net getITerms] {
                set box [$iterm getBBox]
                lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend leaves [list $net $points [$driver getInst]]
        }
    }
    return $leaves
}

# SRAM clock pins onto the nearest leaf of their own tree
# The nearest leaf is the one with a pin closest to the SRAM's, and it also clocks the flops
# around the macro that read it. A pin further than a cluster's reach gets a clkbuf_16 of its own
# beside that leaf's buffer, so the long wire does not load the leaf's flops. The leaves of the
# sparse zones in the row gaps already run near 0.15 ns of slew at tt, so the reach is short.
# A pin further than 400 um gets its buffer at the macro instead: beside the leaf's buffer, the
# 769 um wire to the west pin of configuration bank 0 left 0.25 ns of slew at tt.
set cts_macro_reach 40.0
set cts_macro_far 400.0
set dbu [$block getDbUnitsPerMicron]
set leaves_of {}
set macro_buffers 0
foreach entry $macro_clock_pins {
    lassign $entry iterm root
    if {![dict exists $leaves_of $root]} {
        dict set leaves_of $root [register_leaves $root]
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best NULL
    set best_distance 0
    foreach leaf [dict get $leaves_of $root] {
        lassign $leaf net points driver
        foreach {x y} $points {
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
    }
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$best eq "NULL"} {
        error "cts: no register leaf on [$root getName] for $pin_name"
    }
    lassign $best net points driver
    if {$best_distance <= $cts_macro_reach * $dbu} {
        $iterm connect $net
        puts [format "cts: %s on %s, %.0f um away" $pin_name [$net getName] [expr {double($best_distance) / $dbu}]]
        continue
    }
    incr macro_buffers
    set name clkbuf_macro_${macro_buffers}_[$root getName]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] $name]
    set location [$driver getLocation]
    if {$best_distance > $cts_macro_far * $dbu} {
        set location [list $pin_x $pin_y]
    }
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    set output [odb::dbNet_create $block clknet_macro_${macro_buffers}_[$root getName]]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm X] connect $output
    $iterm connect $output
    set side beside
    if {$best_distance > $cts_macro_far * $dbu} {
        set side "at the macro, fed like"
    }
    puts [format "cts: %s on %s %s %s, %.0f um away" $pin_name $name $side [$driver getName] [expr {double($best_distance) / $dbu}]]
}

# Port nets
# The clock ports sit on the die's edge, up to 1,400 um from the root buffers at the sinks'
# centre. Unbuffered, clk_core's port net carried 0.37 pF and took 1.3 ns at ss. The repair's own
# length limit (2,235 um here) leaves it alone, so the limit is given: at 600 um, two repeaters
# cut clk_core's insertion at ss by 0.55 ns on placement estimates.
# It runs once the SRAM clock pins are on their leaves, whose search follows tree buffers only.
# clk_core's trunk is buffered already, so its port is taken off its net meanwhile: the repair
# would buffer the trunk again, and it stops on a dont_touch net rather than skipping it.
set clock_port [$block findBTerm clk_core]
set clock_port_net [$clock_port getNet]
$clock_port disconnect
estimate_parasitics -placement
repair_clock_nets -max_wire_length 600
$clock_port connect $clock_port_net
detailed_placement

# Gated branches
# The tree builder leaves the registers behind clock gates up to 0.6 ns earlier than the ungated
# ones at ss, which is most of the skew. Each early gate gets clock buffers ahead of its clock
# pin until its registers' median arrival is within one buffer delay of the ungated registers'.
# clk_core's branches are balanced on the global route's estimates instead, since placement's
# miss the detours round the macro rows. A clkbuf_2 ahead of a tap or a gate adds about 0.22 ns
# at ss.
source [file dirname [info script]]/clock_balance.tcl
estimate_parasitics -placement
foreach clock [all_clocks] {
    if {[get_name $clock] ne "clk_core"} {
        balance_clock [get_name $clock] sky130_fd_sc_hd__clkbuf_2 0.12 6
    }
}
detailed_placement
balance_routed clk_core sky130_fd_sc_hd__clkbuf_2 0.22 0.15 2
detailed_placement

# Slow sinks
# A leaf that the tree builder spreads over a few far sinks gives them a slow edge. On full-8,
# clk_can's clkbuf_leaf_38 drove the CAN reset synchronizer at (770, 470) um and a transmit
# register at (1019, 224) um from (858, 355) um: 0.20 ns at ss on placement estimates, and 155 ps
# at tt against sign-off's 150 on the route, where the next sinks of any tree read under 0.17 ns.
# Each group of sinks over the limit gets a clone of its leaf buffer among them, fed from the
# leaf buffer's input, so that it stays on the same tree level. The clones load that branch net
# further (on full-9 its other 18 leaves came 0.2 ns later on the route), so each branch that
# gets a clone is then split: a second driver, fed from the branch driver's own input, takes the
# far half of its loads. clk_core's hand-built tree keeps its balance and gets clones only.
set cts_sink_slew_limit 0.18
set cts_sink_group 50.0
proc split_slow_sinks {limit group} {
    global slow_corner cts_root_buffer cts_buffers
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tree_masters [concat $cts_root_buffer $cts_buffers]
    set slow {}
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max_rise]
        if {$slew > $limit} {
            set iterm [sta::sta_to_db_pin $pin]
            dict lappend slow [[$iterm getNet] getName] $iterm
            puts [format "cts: sink %s at %.3f ns" [get_full_name $pin] $slew]
        }
    }
    set clones 0
    dict for {net_name sinks} $slow {
        set net [$block findNet $net_name]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [[$driver getMaster] getName] ni $tree_masters} {
            puts "cts: $net_name has no tree buffer driving it, left as it is"
            continue
        }
        set input [[$driver findITerm A] getNet]
        lappend ::cloned_branches [$input getName]
        while {[llength $sinks] > 0} {
            set first [lindex $sinks 0]
            set box [$first getBBox]
            set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
            set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
            set members {}
            set rest {}
            foreach iterm $sinks {
                set box [$iterm getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {abs($x - $x0) + abs($y - $y0) <= $group * $dbu} {
                    lappend members [list $iterm $x $y]
                } else {
                    lappend rest $iterm
                }
            }
            set sinks $rest
            set sx 0
            set sy 0
            foreach member $members {
                set sx [expr {$sx + [lindex $member 1]}]
                set sy [expr {$sy + [lindex $member 2]}]
            }
            incr clones
            set name clkbuf_split_${clones}_[$driver getName]
            set buffer [odb::dbInst_create $block [$driver getMaster] $name]
            $buffer setLocation [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
            $buffer setPlacementStatus PLACED
            $buffer setSourceType TIMING
            set output [odb::dbNet_create $block clknet_split_${clones}_[$driver getName]]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $input
            [$buffer findITerm X] connect $output
            foreach member $members {
                [lindex $member 0] connect $output
            }
            puts "cts: $name takes [llength $members] sinks from $net_name"
        }
    }
    return $clones
}

proc centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_branch {name} {
    set block [ord::get_db_block]
    set branch [$block findNet $name]
    set driver NULL
    set loads {}
    foreach iterm [$branch getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lappend loads [list $iterm {*}[centre $iterm]]
        }
    }
    if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]] || [llength $loads] < 4} {
        puts "cts: $name is not a branch of the tree builder with four loads or more, left as it is"
        return 0
    }

    # Halves along the longer side of the loads' box
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis 2
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]} {
        set axis 1
    }
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    lassign [centre $driver] dx dy
    set far_distance -1
    foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
        set cx [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        set cy [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
        set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
        if {$distance > $far_distance} {
            set far_distance $distance
            set far [list $group $cx $cy]
        }
    }
    lassign $far group cx cy

    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_branch_[$driver getName]]
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    set output [odb::dbNet_create $block clknet_branch_$name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm X] connect $output
    foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $output
    }
    puts "cts: [$buffer getName] takes [llength $group] of [llength $loads] loads of $name"
    return 1
}
estimate_parasitics -placement
set cloned_branches {}
set clones [split_slow_sinks $cts_sink_slew_limit $cts_sink_group]
set splits 0
foreach name [lsort -unique $cloned_branches] {
    incr splits [split_branch $name]
}
detailed_placement

# Port budgets count from the mean arrival at the registers, which exists only now
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Repair
# The timer reads the clones' connections only after the constraints are read again.
estimate_parasitics -placement
set worst 0.0
foreach pin [all_registers -clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
}
puts [format "cts: %d leaf clones, %d branches split; worst sink slew %.3f ns at the slow corner on placement estimates" $clones $splits $worst]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_db $build_dir/4_cts.odb

source [file dirname [info script]]/report.tcl
report_stage cts
