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

# Macro rows, bottom up, each a list of macro boxes sorted by x
set rows {}
foreach box [lsort -real -index 1 $macro_boxes] {
    if {[llength $rows] > 0 && abs([lindex [lindex [lindex $rows end] 0] 1] - [lindex $box 1]) < 1.0} {
        lset rows end [lsort -real -index 0 [concat [lindex $rows end] [list $box]]]
    } else {
        lappend rows [list $box]
    }
}
if {[llength $rows] != 3 || [llength [lindex $rows 0]] != 4 || [llength [lindex $rows 1]] != 3} {
    error "clock tree: the trunk needs three macro rows, with 4 macros in row A and 3 in row B"
}

proc row_span {row} {
    set y0 1e9
    set y1 -1e9
    set x1 -1e9
    foreach box $row {
        lassign $box bx0 by0 bx1 by1
        set y0 [expr {min($y0, $by0)}]
        set y1 [expr {max($y1, $by1)}]
        set x1 [expr {max($x1, $bx1)}]
    }
    return [list $y0 $y1 $x1]
}

proc gap_middles {row} {
    set middles {}
    for {set i 0} {$i < [llength $row] - 1} {incr i} {
        lappend middles [expr {round(([lindex $row $i 2] + [lindex $row [expr {$i + 1}] 0]) / 2)}]
    }
    return $middles
}

lassign [row_span [lindex $rows 0]] row_a_bottom row_a_top row_a_east
lassign [row_span [lindex $rows 1]] row_b_bottom row_b_top
lassign [gap_middles [lindex $rows 0]] gap_a1 gap_a2 gap_a3
lassign [gap_middles [lindex $rows 1]] gap_b1 gap_b2

# clk_core's pin is on the east edge in channel AB (floorplan.tcl)
set die [$block getDieArea]
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
if {$pin_x < double([$die xMax]) / $dbu - 1 || $pin_y <= $row_a_top || $pin_y >= $row_b_bottom} {
    error [format "clock tree: clk_core pin at (%.1f, %.1f), not on the east edge in channel AB (y %.1f to %.1f)" \
        $pin_x $pin_y $row_a_top $row_b_bottom]
}

# Bands: the south band with row A's lower gaps, channel AB with the gaps' inner halves, and the north
set south_limit [expr {int(floor(($row_a_bottom + $row_a_top) / 2))}]
set north_limit [expr {int(floor(($row_b_bottom + $row_b_top) / 2))}]

proc band {y} {
    global south_limit north_limit
    if {$y <= $south_limit} {
        return S
    }
    if {$y < $north_limit} {
        return A
    }
    return N
}

# Places along the trunk
# The channel is free of macros from end to end, so its hubs and zone bounds are fractions of
# the core's width, set where they share the channel's sinks evenly. The south and north hubs
# stand in the middle of row A's and row B's gaps, and their zones meet half way between them.
lassign $core_box core_x0 core_y0 core_x1 core_y1
proc across {fraction} {
    global core_x0 core_x1
    return [expr {round($core_x0 + $fraction * ($core_x1 - $core_x0))}]
}

proc between {low high fraction} {
    return [expr {round($low + $fraction * ($high - $low))}]
}

set trunk_y [expr {round($pin_y)}]
set east_x [expr {round($row_a_east - 6.0)}]
set south_y [expr {round($row_a_bottom - 2.0)}]
set north_y [between $row_b_bottom $row_b_top 0.5332]
set gate_south_y [between $row_a_bottom $row_a_top 0.2971]
set gate_channel_y [between $row_a_top $row_b_bottom 0.2165]
set middle_west_x [across 0.4970]

# Hubs: name, place, and the express buffer that feeds it (P is the buffer at the pin)
set hubs [list \
    E $east_x $trunk_y P \
    ME [across 0.7116] $trunk_y XME \
    MW $middle_west_x $trunk_y XMW \
    W1 [across 0.3540] $trunk_y XW1 \
    W2 [across 0.1752] $trunk_y XW2 \
    S3 $gap_a3 $south_y XS3 \
    S2 $gap_a2 $south_y XS2 \
    S1 $gap_a1 $south_y XS1 \
    N2 $gap_b2 $north_y XN2 \
    N1 $gap_b1 $north_y XN1 \
    GME [across 0.7474] $trunk_y XME \
    GMW [across 0.5042] $gate_channel_y XGMW \
    GS3 $gap_a3 $gate_south_y XS3]

# Express buffers: name, place, and the buffer that feeds it. Each one drives a single wire, from
# where it stands to the next buffers or to its hubs, so no stage carries another branch's wire.
set pin_buffer_x [expr {$core_x1 - 12.0}]
set fanout_x [expr {$east_x + 10}]
set express [list \
    P $pin_buffer_x $trunk_y port \
    XME $fanout_x $trunk_y P \
    XMW $fanout_x $trunk_y P \
    XGMW $fanout_x $trunk_y P \
    XS3 $fanout_x $trunk_y P \
    XN2 $fanout_x $trunk_y P \
    X1 $fanout_x $trunk_y P \
    XW1 $middle_west_x $trunk_y X1 \
    XW2 $middle_west_x $trunk_y X1 \
    XS1 $middle_west_x $trunk_y X1 \
    XN1 $middle_west_x $trunk_y X1 \
    XS2 $middle_west_x $trunk_y X1]

# Every hub and express buffer must stand in the core and clear of the macros, since one that
# clear_of_macros pushes aside unbalances the trunk.
foreach {name x y input} [concat $hubs $express] {
    set inside [expr {$x >= $core_x0 + 2.0 && $x <= $core_x1 - 12.0 && $y >= $core_y0 + 2.0 && $y <= $core_y1 - 4.0}]
    foreach box $macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 - 6.0 && $x < $bx1 + 6.0 && $y > $by0 - 6.0 && $y < $by1 + 6.0} {
            set inside 0
        }
    }
    if {!$inside} {
        error [format "clock tree: trunk buffer %s at (%.1f, %.1f) falls outside the core or on a macro" $name $x $y]
    }
}

# Hub of a zone by band and x: the first entry whose lower bound the zone reaches
# Clock gates (bands GA, GS, GN) have zones of their own, so that a balancing delay ahead of a
# zone root moves one kind of branch only.
set south_east_bound [expr {round(($gap_a2 + $gap_a3) / 2.0)}]
set hub_rule [list \
    A [across 0.8189] E A [across 0.6044] ME A [across 0.3897] MW A [across 0.2646] W1 A -1 W2 \
    S $south_east_bound S3 S [expr {round(($gap_a1 + $gap_a2) / 2.0)}] S2 S -1 S1 \
    N [expr {round(($gap_b1 + $gap_b2) / 2.0)}] N2 N -1 N1 \
    GA [across 0.6580] GME GA -1 GMW \
    GS $south_east_bound GS3 GS -1 GMW \
    GN -1 N1]
puts "clock tree: bands cut at y $south_limit and $north_limit, trunk at y $trunk_y"
puts "clock tree: zone bounds $hub_rule"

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
