# Hand-off views of the final layout: abstract, netlist, pin order, scan chains and layout
# SPEF, Liberty and the standalone constraints follow in sessions of their own, one per corner.
source [file dirname [info script]]/config.tcl
set_thread_count 2

set views_db $build_dir/6_final.odb
if {[info exists env(VIEWS_DB)]} {
    set views_db [file normalize $env(VIEWS_DB)]
}
set out_dir $build_dir/views
if {[info exists env(VIEWS_OUT)]} {
    set out_dir [file normalize $env(VIEWS_OUT)]
}
file mkdir $out_dir

proc elapsed {view start} {
    puts [format "view %s: %.1f s" $view [expr {([clock milliseconds] - $start) / 1000.0}]]
}

read_views
read_db $views_db
set block [ord::get_db_block]
if {![design_is_routed]} {
    error "$views_db is not routed"
}

# Abstract
# Every routing layer carries the block's own wires or grid, so the top routes nothing over it
# and each used layer is covered whole, with notches at the edge pins.
source [file dirname [info script]]/views_lef.tcl
set start [clock milliseconds]
write_block_abstract $block $out_dir/$design.lef
elapsed lef $start

# Netlist
# Taps, fill and decap have supply pins only and are left out. Antenna diodes stay: they load
# signal nets, and the SPEF names their pins.
set start [clock milliseconds]
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set logical 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set logical 1
            }
        }
        if {!$logical} {
            lappend physical_only [$master getName]
        }
    }
}
set dropped {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $physical_only} {
        dict incr dropped $master
    }
}
dict for {master count} $dropped {
    puts "view netlist: $count $master left out"
}
write_verilog -remove_cells $physical_only $out_dir/$design.v
elapsed netlist $start

# Pin order
source [file dirname [info script]]/views_pins.tcl
set start [clock milliseconds]
write_pin_order $block $out_dir/${design}_pins.csv $views_db
elapsed pins $start

# Scan chains, with the clocks of the shift constraints
set start [clock milliseconds]
read_sdc $root/constraints/shift.sdc
source [file dirname [info script]]/views_scan.tcl
elapsed scan $start

# Constraints of the timing model
# The model must not count a port's driving cell into its arcs, since the top's own drivers and
# clock tree take that place. Its copy of the constraints drops every driving cell.
set model_dir [file dirname $out_dir]/views_model
file mkdir $model_dir
foreach sdc {func.sdc common.sdc} {
    set channel [open $root/constraints/$sdc]
    set text [read $channel]
    close $channel
    regsub -all -line {^\s*set_driving_cell\M.*$} $text "" text
    if {[string match *set_driving_cell* $text]} {
        error "$sdc: a driving cell is set in a form that the model copy does not remove"
    }
    set channel [open $model_dir/$sdc w]
    puts -nonewline $channel $text
    close $channel
}

# Layout
set start [clock milliseconds]
set gds [file rootname $views_db].gds
if {![file exists $gds]} {
    error "no layout beside the database ($gds)"
}
file copy -force $gds $out_dir/$design.gds
elapsed gds $start
