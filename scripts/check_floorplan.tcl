# Floorplan and scan targets on a placed database
#   CHECK_DB=build/sennar_gfw/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl
# The last line printed is CHECK_FLOORPLAN PASS or CHECK_FLOORPLAN FAIL (exit 1).

source [file dirname [info script]]/../flow/config.tcl

# A miss listed in signoff/pending under floorplan_ITEM is printed as pending and still reported,
# but does not fail the check, as sign-off treats its own pending rows.
set pending_items {}
set pending_file [file dirname [info script]]/../signoff/pending
if {[file exists $pending_file]} {
    set channel [open $pending_file r]
    foreach line [split [read $channel] \n] {
        if {[regexp {^floorplan_(\S+)\s} $line -> item]} {
            lappend pending_items $item
        }
    }
    close $channel
}
set failures 0
set pending 0
proc verdict {ok item detail} {
    global failures pending pending_items
    if {$ok} {
        puts "pass  $item: $detail"
    } elseif {$item in $pending_items} {
        puts "PENDING  $item: $detail"
        incr pending
        global pending_seen
        dict set pending_seen $item 1
    } else {
        puts "FAIL  $item: $detail"
        incr failures
    }
}
set pending_seen {}
proc finish {} {
    global failures pending pending_items pending_seen
    foreach item $pending_items {
        if {![dict exists $pending_seen $item]} {
            puts "FAIL  pending: signoff/pending lists floorplan_$item, which no longer fails"
            incr failures
        }
    }
    if {$failures == 0} {
        puts "CHECK_FLOORPLAN PASS ($pending pending)"
        exit 0
    }
    puts "CHECK_FLOORPLAN FAIL ($failures)"
    exit 1
}

if {![info exists env(CHECK_DB)] || ![file exists $env(CHECK_DB)]} {
    verdict 0 database "no placed database (set CHECK_DB)"
    finish
}
if {![file exists $func_sdc]} {
    verdict 0 constraints "no $func_sdc"
    finish
}
read_views
read_db $env(CHECK_DB)
read_sdc $func_sdc
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# Utilization of the macro-free core
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set free_area [expr {[$core dx] * [$core dy] / $dbu / $dbu - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
# The specification's target, whatever the flow sized the core for
set target 44.0
verdict [expr {abs($utilization - $target) <= 4.0}] utilization \
    [format "%.1f%% of the macro-free core (%.0f of %.0f um2), target %.0f%% +/- 4" $utilization $cell_area $free_area $target]
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict [expr {$aspect >= 1.2 && $aspect <= 1.4}] outline [format "core %.1f x %.1f um, %.2f:1" \
    [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $aspect]

# Macros: roles, rows, orientations
proc role_of {inst} {
    global filter_pattern config_pattern state_pattern payload_pattern
    set name [$inst getName]
    set numbers [regexp -all -inline {\d+} $name]
    set bank [lindex $numbers end]
    if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8" && [regexp -nocase -- $filter_pattern $name]} {
        return [list filter $bank]
    }
    foreach role {config state payload} {
        if {[regexp -nocase -- [set ${role}_pattern] $name]} {
            return [list $role $bank]
        }
    }
    return [list unknown $bank]
}
set expected_orient [dict create \
    filter [dict get $row_orientation a] state [dict get $row_orientation b] \
    payload,0 [dict get $row_orientation b] config [dict get $row_orientation c] \
    payload,1 [dict get $row_orientation c]]
verdict [expr {[llength $macros] == 10}] macro_count "[llength $macros] macros"
foreach inst $macros {
    lassign [role_of $inst] role bank
    set box [$inst getBBox]
    set place($role,$bank) $box
    set orient [$inst getOrient]
    if {[dict exists $expected_orient $role,$bank]} {
        set want [dict get $expected_orient $role,$bank]
    } elseif {[dict exists $expected_orient $role]} {
        set want [dict get $expected_orient $role]
    } else {
        set want none
    }
    verdict [expr {$orient eq $want}] orientation "[$inst getName] ($role $bank) is $orient, expected $want"
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] macro_fixed "[$inst getName] [$inst getPlacementStatus]"
    set west [expr {([$box xMin] - [$core xMin]) / $dbu}]
    set east [expr {([$core xMax] - [$box xMax]) / $dbu}]
    verdict [expr {$west >= $side_strip - 0.01 || $west == 0}] side_strip [format "%s west %.2f um" [$inst getName] $west]
    verdict [expr {$east >= $side_strip - 0.01 || $east == 0}] side_strip [format "%s east %.2f um" [$inst getName] $east]
}

# Rows: filter banks lowest, then state and payload 0, then configuration and payload 1,
# configuration b straight above state b
if {[info exists place(filter,3)] && [info exists place(state,1)] && [info exists place(config,1)] \
        && [info exists place(payload,1)] && [info exists place(payload,0)]} {
    foreach bank {0 1} {
        set state $place(state,$bank)
        set config $place(config,$bank)
        verdict [expr {[$config xMin] == [$state xMin] && [$config yMin] > [$state yMax]}] row_c_above_row_b \
            "config $bank over state $bank"
        verdict [expr {[$state yMin] > [$place(filter,0) yMax]}] row_b_above_row_a "state $bank over the filter banks"
    }
    verdict [expr {[$place(payload,0) xMin] > [$place(state,1) xMax] && [$place(payload,1) xMin] > [$place(config,1) xMax]}] \
        payload_east "payload banks east of their rows"
    verdict [expr {[$place(payload,1) yMin] > [$place(payload,0) yMax]}] payload_rows "payload 1 over payload 0"
} else {
    verdict 0 roles "not every macro role was found: [array names place]"
}

# Gaps between macros of one row, and a soft blockage over both mouths of each
set gaps 0
set mouths 0
foreach a $macros {
    set box_a [$a getBBox]
    set nearest {}
    foreach b $macros {
        set box_b [$b getBBox]
        if {[$box_b xMin] > [$box_a xMax] && [$box_b yMin] < [$box_a yMax] && [$box_b yMax] > [$box_a yMin]} {
            if {$nearest eq {} || [$box_b xMin] < [$nearest xMin]} {
                set nearest $box_b
            }
        }
    }
    if {$nearest eq {}} {
        continue
    }
    incr gaps
    set gap [expr {([$nearest xMin] - [$box_a xMax]) / $dbu}]
    verdict [expr {$gap >= 40.0}] macro_gap [format "%s: %.1f um to its east neighbour" [$a getName] $gap]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && [$box xMin] >= [$box_a xMax] && [$box xMax] <= [$nearest xMin]
                && ([$box yMax] == [$box_a yMin] || [$box yMin] == [$box_a yMax])} {
            incr mouths
        }
    }
}
verdict [expr {$gaps == 7 && $mouths >= 2 * $gaps}] gap_mouths "$gaps gaps, $mouths soft blockages over their mouths"

# Halos: no row within the halo of a macro
set intruders 0
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach inst $macros {
        set m [$inst getBBox]
        if {[$box xMax] > [$m xMin] - $halo && [$box xMin] < [$m xMax] + $halo
                && [$box yMax] > [$m yMin] - $halo && [$box yMin] < [$m yMax] + $halo} {
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] macro_halo "$intruders rows inside a $macro_halo um halo"

# Pin sides
proc side_of {bterm} {
    global die dbu
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set margin [expr {round(2 * $dbu)}]
    if {$y >= [$die yMax] - $margin} {
        return [list north $x $y [[$box getTechLayer] getName]]
    } elseif {$y <= [$die yMin] + $margin} {
        return [list south $x $y [[$box getTechLayer] getName]]
    } elseif {$x <= [$die xMin] + $margin} {
        return [list west $x $y [[$box getTechLayer] getName]]
    } elseif {$x >= [$die xMax] - $margin} {
        return [list east $x $y [[$box getTechLayer] getName]]
    }
    return [list inside $x $y [[$box getTechLayer] getName]]
}

set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set row_a_bottom [$place(filter,0) yMin]
set row_a_top [$place(filter,0) yMax]
set row_b_bottom [$place(state,0) yMin]
set bad_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[llength [$bterm getBPins]] == 0} {
        verdict 0 pin "$name has no pin"
        continue
    }
    lassign [side_of $bterm] side x y layer
    if {($side in {north south} && $layer ne $pin_layer_vertical) || ($side in {west east} && $layer ne $pin_layer_horizontal)} {
        lappend bad_layers $name
    }
    set group {}
    set want {}
    switch -glob -- $name {
        ahb_* {set group ahb; set ok [expr {$side eq "north" && $x < $middle_x}]; set want "north, west half"}
        sw_* {set group switch; set ok [expr {$side eq "north" && $x > $middle_x}]; set want "north, east half"}
        scan_* - test_mode - rst_n - clk_fab {set group test_and_fabric; set ok [expr {$side eq "north"}]; set want north}
        clk_core {set group core_clock; set ok [expr {$side eq "east" && $y > $row_a_top && $y < $row_b_bottom}]; set want "east, channel AB"}
        can_q* - clk_can - rx_clk* - eth* {set group ethernet_and_q; set ok [expr {$side eq "south"}]; set want south}
        can_rx_* - can_tx_* {set group can; set ok [expr {$side eq "south"}]; set want south}
        dma_w_in* {set group dma_eastbound; set ok [expr {$side eq "west" && $y < $row_a_bottom}]; set want "west, south band"}
        dma_e_out* {set group dma_eastbound; set ok [expr {$side eq "east" && $y < $row_a_bottom}]; set want "east, south band"}
        dma_w_out* {set group dma_westbound; set ok [expr {$side eq "west" && $y > $row_a_top && $y < $row_b_bottom}]; set want "west, channel AB"}
        dma_e_in* {set group dma_westbound; set ok [expr {$side eq "east" && $y > $row_a_top && $y < $row_b_bottom}]; set want "east, channel AB"}
        default {set group other; set ok 0; set want "a known interface"}
    }
    if {!$ok} {
        verdict 0 pin_side "$name is $side, expected $want"
    }
    dict lappend group_pins $group $name
    if {[regexp {^can_(rx|tx)_(data|last|valid|ready)\[(\d+)\]$} $name -> direction kind bit]} {
        set channel [expr {$kind eq "data" ? $bit / 32 : $bit}]
        dict lappend channel_x $channel $x
    }
    if {[string match eth* $name]} {
        lappend ethernet_x $x
    }
}
foreach {group names} $group_pins {
    verdict [expr {$group ne "other"}] pin_group "$group: [llength $names] pins checked for their side"
}
verdict [expr {[llength $bad_layers] == 0}] pin_layers "[llength $bad_layers] pins off met2 (north, south) or met3 (west, east) [lrange $bad_layers 0 4]"

# CAN channels in order along the south edge, Ethernet between channels 3 and 4
set previous -1
set ordered 1
for {set k 0} {$k < 8} {incr k} {
    set xs [lsort -integer [dict get $channel_x $k]]
    if {[lindex $xs 0] <= $previous} {
        set ordered 0
    }
    set previous [lindex $xs end]
    set span($k) [list [lindex $xs 0] [lindex $xs end]]
}
verdict $ordered can_order "CAN channels 0 to 7 in separate, ascending stretches of the south edge"
set ethernet_x [lsort -integer $ethernet_x]
verdict [expr {[lindex $ethernet_x 0] > [lindex $span(3) 1] && [lindex $ethernet_x end] < [lindex $span(4) 0]}] \
    ethernet_middle "Ethernet pins between CAN channels 3 and 4"

# Routing layers set in the flow
proc layer_number {name} {
    return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}
set top_allowed [layer_number met4]
foreach {what range} [list signal $signal_layers clock $clock_layers] {
    lassign [split $range -] bottom top
    verdict [expr {[layer_number $top] <= $top_allowed}] routing_layers "$what routing $range"
}
foreach {layer adjustment} $layer_adjustment {
    verdict [expr {[layer_number $layer] <= $top_allowed}] routing_adjustment "$layer adjusted by $adjustment"
}
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_allowed} {
                incr high_pins
            }
        }
    }
}
verdict [expr {$high_pins == 0}] signal_pin_layers "$high_pins signal pin shapes above met4"
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} {
            continue
        }
        if {[[$shape getTechLayer] getRoutingLevel] > $top_allowed} {
            incr high_wires
        }
    }
}
verdict [expr {$high_wires == 0}] signal_wire_layers "$high_wires signal wire shapes above met4"

# Scan chains: traced from scan_in[k] through buffers to each SCD, one domain a chain
set domain_of [dict create]
foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    foreach cell [all_registers -clock $clock_name -cells] {
        dict lappend domain_of [[sta::sta_to_db_inst $cell] getName] $clock_name
    }
}
proc next_stage {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend found $iterm
        } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
            set output [$inst findITerm X]
            if {[$output getNet] ne "NULL"} {
                set found [concat $found [next_stage [$output getNet]]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found $bterm
        }
    }
    return $found
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
set chained 0
set chains 0
for {set k 0} {$k < $scan_chains} {incr k} {
    set bterm [$block findBTerm "scan_in\[$k\]"]
    if {$bterm eq "NULL"} {
        verdict 0 scan_chain "no port scan_in\[$k\]"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set domains {}
    set last {}
    set ending {}
    while {1} {
        set next [next_stage $net]
        if {[llength $next] != 1} {
            set ending "[llength $next] shift loads after [expr {$last eq {} ? "scan_in\[$k\]" : [$last getName]}]"
            break
        }
        set next [lindex $next 0]
        if {[string match *dbBTerm* $next]} {
            set ending [$next getName]
            break
        }
        set last [$next getInst]
        incr length
        set name [$last getName]
        set domains [lsort -unique [concat $domains [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : "none"}]]]
        set net [[$last findITerm Q] getNet]
        if {$net eq "NULL" || $length > 100000} {
            set ending "an open Q"
            break
        }
    }
    set ok [expr {$ending eq "scan_out\[$k\]" && [llength $domains] == 1 && $domains ne "none"}]
    set tail_ok [expr {$last ne {} && ![regexp -- $sync_first_stage [$last getName]]}]
    verdict $ok scan_chain "chain $k: $length flops, domains {$domains}, ends at $ending"
    verdict $tail_ok scan_tail "chain $k ends on [expr {$last eq {} ? "nothing" : [$last getName]}]"
    if {$ok} {
        incr chains
    }
    incr chained $length
}
verdict [expr {$chains == $scan_chains}] scan_chain_count "$chains of $scan_chains chains complete"
verdict [expr {$chained == $scan_flops}] scan_coverage "$chained of $scan_flops scan flops on a chain"

finish
