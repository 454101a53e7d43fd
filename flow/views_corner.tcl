# SPEF and Liberty timing model of one corner, in a session with that corner alone
source [file dirname [info script]]/config.tcl
set_thread_count 2

set corner $env(VIEWS_CORNER)
set views_db $build_dir/6_final.odb
if {[info exists env(VIEWS_DB)]} {
    set views_db [file normalize $env(VIEWS_DB)]
}
set out_dir $build_dir/views
if {[info exists env(VIEWS_OUT)]} {
    set out_dir [file normalize $env(VIEWS_OUT)]
}
set model_sdc [file dirname $out_dir]/views_model/func.sdc
set corners [list $corner]
read_views
read_db $views_db

# Parasitics
# The slow corner takes the maximum RC rules, the fast one the minimum, as at sign-off. The
# OpenRCX rules are the kit's calibre-derived set, and the via resistances come from the
# technology LEF.
set rc_corner(ss_100C_1v60) max
set rc_corner(tt_025C_1v80) nom
set rc_corner(ff_n40C_1v95) min
set rc $rc_corner($corner)
set spef $out_dir/${design}_$corner.spef
set start [clock milliseconds]
if {![design_is_routed]} {
    error "$views_db is not routed, so it has no parasitics to extract"
}
define_process_corner -ext_model_index 0 $rc
extract_parasitics -ext_model_file $env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
write_spef $spef
puts [format "view spef %s (%s RC): %.1f s" $corner $rc [expr {([clock milliseconds] - $start) / 1000.0}]]

# Timing model constraints
# The SPEF is read again after the constraints. Once the SDC has asked for the mean clock
# arrival, the timer keeps each net's reduced model, and only a fresh read lets set_load reach it.
set start [clock milliseconds]
read_spef $spef
set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $spef
set_propagated_clock [all_clocks]

# Every loaded net must be annotated in full. Tie cells' unused outputs and unread inputs have
# no load and no wire, so they are left out. A net named like an instance loses its inner nodes
# here, because the reader takes NAME:NODE for a pin of that instance.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> unannotated drivers partial]} {
    error "parasitic annotation not reported"
}
set missing {}
foreach name [string trim $drivers] {
    set driver [get_pins -quiet $name]
    if {[llength $driver] > 0} {
        set net [get_nets -quiet -of_objects $driver]
    } else {
        set net [get_nets -quiet $name]
    }
    if {[llength $net] > 0 && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend missing $name
    }
}
puts [format "view spef %s: %d drivers unannotated, %d of them on a loaded net, %d annotated in part" $corner \
    $unannotated [llength $missing] $partial]
if {[llength $missing] > 0 || $partial > 0} {
    error "$spef: [llength $missing] loaded nets unannotated (first [lrange $missing 0 4]), $partial in part"
}

# Arcs through the SRAM macros
# The macros have a typical view only, so a model arc whose paths start or end at a macro pin is
# an estimate at every corner. Clock ports are left out, since their arcs in the model are the
# tree's latency to the flops.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set sram_ports {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports || [get_property $port direction] ni {input output}} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
        set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach cell $cells {
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            lappend sram_ports $name
            break
        }
    }
}
puts "view liberty $corner: [llength $sram_ports] ports with arcs through an SRAM macro"

sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
set lib $out_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib

# The model lists the supply ports as plain inputs. They become pg_pins at the corner's voltage,
# so that the top's tools neither time nor tie them.
set channel [open $lib]
set text [read $channel]
close $channel
if {![regexp {nom_voltage\s*:\s*([\d.]+);} $text -> voltage]} {
    error "$lib: no nominal voltage"
}
set voltage_maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set level [expr {$type eq "POWER" ? $voltage : 0}]
    set kind [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    append voltage_maps "  voltage_map ($name, $level);\n"
    set pg_pin "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $kind;\n    }"
    if {![regsub "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $text $pg_pin text]} {
        error "$lib: no pin $name to turn into a pg_pin"
    }
}
regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$voltage_maps" text

# Header
set header "/* Generated by flow/views_corner.tcl from [file tail $views_db] and the functional constraints:\n"
append header "   timing model of $design at $corner, with $rc RC parasitics.\n"
append header "   The SRAM macros have typical views only, so every arc through a macro is an estimate.\n"
if {[llength $sram_ports] == 0} {
    append header "   No port path of this layout starts or ends at a macro pin, so no arc below rests on them. */\n"
} else {
    append header "   Arcs of these pins run through a macro and are estimates:\n"
    foreach name $sram_ports {
        append header "     $name\n"
    }
    append header "*/\n"
}
set channel [open $lib w]
puts -nonewline $channel $header$text
close $channel
puts [format "view liberty %s: %.1f s" $corner [expr {([clock milliseconds] - $start) / 1000.0}]]
