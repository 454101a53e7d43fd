# clk_core tree built by hand, then the tree builder for the other clocks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
    [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}

# clk_core's pin is on the east edge in channel AB (floorplan.tcl)
set die [$block getDieArea]
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
if {$pin_x < double([$die xMax]) / $dbu - 1 || $pin_y < 760 || $pin_y > 1177} {
    error [format "clock tree: clk_core pin at (%.1f, %.1f), not on the east edge in channel AB" $pin_x $pin_y]
}

# Bands: the south band with row A's lower gaps, channel AB with the gaps' inner halves, and the north
proc band {y} {
    if {$y <= 560} {
        return S
    }
    if {$y < 1386} {
        return A
    }
    return N
}

# Hubs: name, place, and the express buffer that feeds it (P is the buffer at the pin)
set hubs {
    E 2780 969 P
    ME 2000 969 XME
    MW 1400 969 XMW
    W1 1000 969 XW1
    W2 500 969 XW2
    S3 2165 360 XS3
    S2 1407 360 XS2
    S1 650 360 XS1
    N2 1925 1400 XN2
    N1 890 1400 XN1
    GME 2100 969 XME
    GMW 1420 850 XGMW
    GS3 2165 480 XS3
}

# Express buffers: name, place, and the buffer that feeds it. Each one drives a single wire, from
# where it stands to the next buffers or to its hubs, so no stage carries another branch's wire.
set express {
    P 2795 969 port
    XME 2790 969 P
    XMW 2790 969 P
    XGMW 2790 969 P
    XS3 2790 969 P
    XN2 2790 969 P
    X1 2790 969 P
    XW1 1400 969 X1
    XW2 1400 969 X1
    XS1 1400 969 X1
    XN1 1400 969 X1
    XS2 1400 969 X1
}

# Hub of a zone by band and x: the first entry whose lower bound the zone reaches
# Clock gates (bands GA, GS, GN) have zones of their own, so that a balancing delay ahead of a
# zone root moves one kind of branch only.
set hub_rule {
    A 2300 E A 1700 ME A 1100 MW A 750 W1 A -1 W2
    S 1800 S3 S 1030 S2 S -1 S1
    N 1408 N2 N -1 N1
    GA 1850 GME GA -1 GMW
    GS 1800 GS3 GS -1 GMW
    GN -1 N1
}

proc hub_of {band x} {
    global hub_rule
    foreach {rule_band bound hub} $hub_rule {
        if {$rule_band eq $band && $x >= $bound} {
            return $hub
        }
    }
    error "clock tree: no hub for band $band at x $x"
}

# Cluster sizes
# A leaf drives at most 16 registers within 90 um, which keeps clock pin slew near 120 ps at tt
# on the global route. Zones far from the pin are smaller, so that their roots are fast.
set leaf_size 16
set leaf_diameter 90.0
set gate_leaf_size 12
set gate_leaf_diameter 100.0
set gate_driver_leaves 4
set zone_diameter 450.0
set gate_zone_diameter 500.0
set zone_size {E 12 ME 10 N2 10 S3 10 MW 8 GME 10 GMW 6 GS3 10}
set zone_size_default 6
set tree_master sky130_fd_sc_hd__clkbuf_16

proc clear_of_macros {x y} {
    global macro_boxes core_box
    set margin 6.0
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
            set options [list \
                [list [expr {$x0 - $margin}] $y [expr {$x - $x0 + $margin}]] \
                [list [expr {$x1 + $margin}] $y [expr {$x1 + $margin - $x}]] \
                [list $x [expr {$y0 - $margin}] [expr {$y - $y0 + $margin}]] \
                [list $x [expr {$y1 + $margin}] [expr {$y1 + $margin - $y}]]]
            lassign [lindex [lsort -real -index 2 $options] 0] x y
        }
    }
    lassign $core_box cx0 cy0 cx1 cy1
    return [list [expr {min(max($x, $cx0 + 2.0), $cx1 - 12.0)}] [expr {min(max($y, $cy0 + 2.0), $cy1 - 4.0)}]]
}

# Recursive bisection of {object x y weight} items into groups within a weight and a diameter
proc bisect {items size diameter} {
    set total 0.0
    set x0 1e9
    set x1 -1e9
    set y0 1e9
    set y1 -1e9
    foreach item $items {
        lassign $item object x y weight
        set total [expr {$total + $weight}]
        set x0 [expr {min($x0, $x)}]
        set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]
        set y1 [expr {max($y1, $y)}]
    }
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    if {[llength $items] <= 1 || ($total <= $size && max($dx, $dy) <= $diameter)} {
        return [list $items]
    }
    set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $items]
    set parts [expr {max(2, int(ceil($total / $size)))}]
    set share [expr {$total * ($parts / 2) / $parts}]
    set sum 0.0
    set count 0
    foreach item $sorted {
        set sum [expr {$sum + [lindex $item 3]}]
        incr count
        if {$sum >= $share} {
            break
        }
    }
    set count [expr {min(max($count, 1), [llength $sorted] - 1)}]
    return [concat [bisect [lrange $sorted 0 [expr {$count - 1}]] $size $diameter] \
        [bisect [lrange $sorted $count end] $size $diameter]]
}

proc centroid {items} {
    set sum_x 0.0
    set sum_y 0.0
    set sum_weight 0.0
    foreach item $items {
        lassign $item object x y weight
        set sum_x [expr {$sum_x + $x * $weight}]
        set sum_y [expr {$sum_y + $y * $weight}]
        set sum_weight [expr {$sum_weight + $weight}]
    }
    return [list [expr {$sum_x / $sum_weight}] [expr {$sum_y / $sum_weight}]]
}

proc pin_point {iterm} {
    global dbu
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A clock buffer and its output net
proc tree_buffer {name x y input net_name} {
    global block dbu tree_master
    lassign [clear_of_macros $x $y] x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $tree_master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block $net_name]
    $output setSigType CLOCK
    if {$input ne "NULL"} {
        [$inst findITerm A] connect $input
    }
    [$inst findITerm X] connect $output
    return $output
}

proc move_sinks {members net} {
    foreach member $members {
        set iterm [lindex $member 0]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
}

# Sinks: registers and SRAM clock pins, and the clock gates
# An SRAM clock pin weighs as much as three register clock pins.
set core_root [$block findNet clk_core]
set sinks {}
set gates {}
foreach iterm [$core_root getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    lassign [pin_point $iterm] x y
    if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [list $iterm $x $y 1.0]
    } else {
        lappend sinks [list $iterm $x $y 1.0]
    }
}
foreach iterm $core_macro_pins {
    lassign [pin_point $iterm] x y
    lappend sinks [list $iterm $x $y 3.0]
}

# Leaves by band, then into their hubs' zones
set zone_items {}
set leaves {}
foreach band {S A N} {
    set members {}
    foreach sink $sinks {
        if {[band [lindex $sink 2]] eq $band} {
            lappend members $sink
        }
    }
    foreach group [bisect $members $leaf_size $leaf_diameter] {
        lassign [centroid $group] x y
        lappend leaves $group
        dict lappend zone_items [hub_of $band $x] [list leaf:[expr {[llength $leaves] - 1}] $x $y 1.0]
    }
}
foreach gate $gates {
    lassign $gate iterm x y
    dict lappend zone_items [hub_of G[band $y] $x] [list gate:[[$iterm getInst] getName] $x $y 1.0]
}

# Gated branches
# The gate's registers spread over up to 700 um, which the gate itself drives too slowly. Its
# leaves go in sets of four, each set behind a buffer beside the gate.
set leaf_count 0
foreach gate $gates {
    set inst [[lindex $gate 0] getInst]
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        continue
    }
    set members {}
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [pin_point $iterm] x y
            lappend members [list $iterm $x $y 1.0]
        }
    }
    lassign [pin_point [$inst findITerm GCLK]] gate_x gate_y
    set groups [bisect $members $gate_leaf_size $gate_leaf_diameter]
    if {[llength $groups] == 1} {
        continue
    }
    set items {}
    foreach group $groups {
        lassign [centroid $group] x y
        lappend items [list $group $x $y 1.0]
    }
    set driver_count 0
    foreach part [bisect $items $gate_driver_leaves 1e9] {
        incr driver_count
        set feed [tree_buffer clkgate_${driver_count}_[$inst getName] $gate_x $gate_y $output \
            clknet_gate_${driver_count}_[$output getName]]
        foreach item $part {
            lassign $item group x y
            incr leaf_count
            set net [tree_buffer clkleaf_${leaf_count}_clk_core $x $y $feed clknet_leaf_${leaf_count}_[$output getName]]
            move_sinks $group $net
        }
    }
}

# Zones, each with its root at the hub
# Leaf nets carry their zone root's net name, which clock_balance.tcl takes as the branch.
set hub_loads {}
set hub_places {}
foreach {hub x y input} $hubs {
    dict set hub_places $hub [list $x $y]
}
set zone_count 0
dict for {hub items} $zone_items {
    set size $zone_size_default
    if {[dict exists $zone_size $hub]} {
        set size [dict get $zone_size $hub]
    }
    set diameter $zone_diameter
    if {[string match G* $hub]} {
        set diameter $gate_zone_diameter
    }
    lassign [dict get $hub_places $hub] hub_x hub_y
    foreach group [bisect $items $size $diameter] {
        incr zone_count
        set zone clkzone_${hub}_$zone_count
        set zone_net [tree_buffer $zone $hub_x $hub_y NULL ${zone}_net]
        dict lappend hub_loads $hub [[$block findInst $zone] findITerm A]
        foreach item $group {
            lassign $item object x y
            if {[string match leaf:* $object]} {
                incr leaf_count
                set net [tree_buffer clkleaf_${leaf_count}_clk_core $x $y $zone_net clknet_leaf_${leaf_count}_${zone}_net]
                move_sinks [lindex $leaves [string range $object 5 end]] $net
            } else {
                set clock_pin [[$block findInst [string range $object 5 end]] findITerm CLK]
                $clock_pin disconnect
                $clock_pin connect $zone_net
            }
        }
    }
}

# Express lines from the pin to the hubs
set express_nets [dict create port $core_root]
foreach {name x y input} $express {
    dict set express_nets $name [tree_buffer clkexpress_$name $x $y [dict get $express_nets $input] clkexpress_${name}_net]
}
foreach {hub x y input} $hubs {
    if {[dict exists $hub_loads $hub]} {
        foreach pin [dict get $hub_loads $hub] {
            $pin connect [dict get $express_nets $input]
        }
        puts [format "clock tree: hub %s at (%.0f, %.0f) on %s, %d zones" $hub $x $y $input [llength [dict get $hub_loads $hub]]]
    }
}
puts "clock tree: clk_core has $leaf_count leaves, $zone_count zones and [expr {[llength $express] / 4}] express buffers"

# The other clocks
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
    -apply_ndr none -clk_nets {clk_fab clk_can rx_clk0 rx_clk1}
