# clk_core trunk round the macro rows, then the trees below its taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]

# clk_core's pin is on the east edge in channel AB (floorplan.tcl)
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set trunk_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
if {$pin_x < $die_x1 - 1 || $trunk_y < 760 || $trunk_y > 1177} {
    error [format "trunk: clk_core pin at (%.1f, %.1f), not on the east edge in channel AB" $pin_x $trunk_y]
}

# Trunk buffers keep the netlist source type: the tree builder skips a listed net whose driver
# is a clock buffer of its own (CTS-0105).
proc trunk_buffer {name master x y input} {
    global block dbu
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $output
}

# Zones: south band and lower row A gaps, channel AB with the gaps' inner halves, and the
# columns of row B and C gaps with channel BC and the north band
proc clock_zone {x y} {
    if {$y <= 560} {
        if {$x < 1030} {return S1}
        if {$x < 1785} {return S2}
        return S3
    }
    if {$y < 1386} {
        if {$x < 900} {return A1}
        if {$x < 1500} {return A2}
        if {$x < 2100} {return A3}
        return A4
    }
    if {$x < 1408} {return N1}
    return N2
}

# Clock gates by their own clusters, so that each gate tap is short
proc gate_group {x y} {
    if {$x < 1700} {return GW}
    if {$y < 600} {return GS}
    if {$x < 2150} {return GE1}
    return GE2
}

# Sinks by zone
set root [$block findNet clk_core]
set sinks {}
foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set zone [clock_zone $x $y]
    if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
        set group [gate_group $x $y]
    } else {
        set group R$zone
    }
    dict lappend sinks $group [list $iterm $x $y]
}

# Trunk
set big sky130_fd_sc_hd__clkbuf_16
set port_net $root
set p1 [trunk_buffer clktrunk_port $big 2700 $trunk_y $root]
set r [trunk_buffer clktrunk_root $big 1500 $trunk_y $p1]
set w [trunk_buffer clktrunk_west $big 850 $trunk_y $r]
set c [trunk_buffer clktrunk_centre $big 1400 640 $r]
set e [trunk_buffer clktrunk_east $big 2150 $trunk_y $r]
set nw [trunk_buffer clktrunk_gap_b1 $big 890 1300 $w]
set ne [trunk_buffer clktrunk_gap_b2 $big 1925 1300 $e]
set feed [dict create RA1 $w RA2 $w RS1 $w RN1 $nw RS2 $c GW $c RA3 $e RA4 $e GE1 $e GE2 $e RS3 $e GS $e RN2 $ne]

# Taps at their sinks' centroids
# N2's centroid falls on payload bank 0, so its tap goes into the row B gap at channel BC.
set tap_nets {}
dict for {group members} $sinks {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        lassign $member iterm x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    if {$group eq "RN2"} {
        set x 1925.0
        set y 1620.0
    }
    set master $big
    if {![dict exists $feed $group]} {
        error "trunk: no feed for $group"
    }
    set net [trunk_buffer clktap_$group $master $x $y [dict get $feed $group]]
    foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
    }
    if {[string index $group 0] eq "R"} {
        lappend tap_nets [$net getName]
    }
    puts [format "trunk: tap %s at (%.0f, %.0f), %d sinks" $group $x $y [llength $members]]
}

# Gate outputs get their own trees only when listed
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
        set output [$inst findITerm GCLK]
        if {[$output getNet] ne "NULL"} {
            lappend gated_nets [[$output getNet] getName]
        }
    }
}
puts "trunk: [llength $tap_nets] taps, [llength $gated_nets] gated nets"

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
    -apply_ndr none -clk_nets [join [concat clk_fab clk_can rx_clk0 rx_clk1 $tap_nets $gated_nets] " "]
