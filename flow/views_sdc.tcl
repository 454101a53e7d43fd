# Standalone constraints of one mode at one corner, with the port budgets written out as numbers
source [file dirname [info script]]/config.tcl
set_thread_count 2

set mode $env(VIEWS_MODE)
set corner $env(VIEWS_CORNER)
set views_db $build_dir/6_final.odb
if {[info exists env(VIEWS_DB)]} {
    set views_db [file normalize $env(VIEWS_DB)]
}
set out_dir $build_dir/views
if {[info exists env(VIEWS_OUT)]} {
    set out_dir [file normalize $env(VIEWS_OUT)]
}
set spef $out_dir/${design}_$corner.spef
set sdc_dir $root/constraints

# Committed constraints, read as at sign-off
# Sign-off reads the functional mode with the test controls held low.
if {$mode eq "func"} {
    set env(HOLD_TEST_CONTROLS) 1
} else {
    unset -nocomplain env(HOLD_TEST_CONTROLS)
}
set corners [list $corner]
read_views
read_db $views_db
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Mean clock arrival at the registers
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set arrival($name) [mean_clock_arrival $name]
    puts [format "mean arrival %s %s %s: %.3f ns" $mode $corner $name $arrival($name)]
}

# Flattening
# The committed files are run again in an interpreter of their own, where each constraint
# command writes itself out instead of reaching the timer. Object queries come back as their own
# text, so the output keeps the committed patterns. A port delay given against the mean arrival
# gets that arrival added (inputs) or taken off (outputs), which is what the reference pin does.
set flat [interp create]
$flat eval {
    set ::clock_tree_built 1
    proc unknown {args} {
        error "[lindex $args 0] is not a command that the standalone constraints can carry"
    }
}
set lines {}
set pending_comments {}
set objects {}
set periods {}

proc flat_emit {command args} {
    global lines pending_comments objects periods
    if {$command eq "create_clock"} {
        dict set periods [lindex $args [expr {[lsearch -exact $args -name] + 1}]] \
            [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
    }
    set words [list $command]
    foreach arg $args {
        if {[dict exists $objects $arg]} {
            lappend words $arg
        } else {
            lappend words [list $arg]
        }
    }
    foreach comment $pending_comments {
        if {!($comment eq "" && [lindex $lines end] eq "")} {
            lappend lines $comment
        }
    }
    set pending_comments {}
    lappend lines [join $words " "]
    return ""
}

proc flat_object {command args} {
    global objects
    set text "\[[list $command {*}$args]\]"
    dict set objects $text 1
    return $text
}

proc flat_at_mean_arrival {clock} {
    return [list -clock $clock -at_mean_arrival]
}

proc flat_get_property {object property} {
    global periods
    if {$property ne "period" || ![regexp {^\[get_clocks (\S+)\]$} $object -> clock] || ![dict exists $periods $clock]} {
        error "get_property $object $property: only the period of a created clock is known"
    }
    return [dict get $periods $clock]
}

proc flat_port_delay {command args} {
    global arrival
    set index [lsearch -exact $args -at_mean_arrival]
    if {$index < 0} {
        return [flat_emit $command {*}$args]
    }
    set args [lreplace $args $index $index]
    set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
    set value_index [lsearch -regexp $args {^-?[0-9]*\.?[0-9]+$}]
    if {$value_index < 0 || ![info exists arrival($clock)]} {
        error "$command $args: no delay value or no arrival for the clock"
    }
    set value [lindex $args $value_index]
    if {$command eq "set_input_delay"} {
        set value [expr {$value + $arrival($clock)}]
    } else {
        set value [expr {$value - $arrival($clock)}]
    }
    return [flat_emit $command {*}[lreplace $args $value_index $value_index [format %.3f $value]]]
}

# Each file is taken one top-level command at a time, so that the comments between commands are
# kept. A comment waits for the next line written out, and the title line of each file is left out.
# A conditional is resolved here, so only the label above it is kept, not the explanation.
proc flat_source {path} {
    global flat sdc_dir pending_comments
    set path [file normalize $path]
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {[file dirname $path] ne $sdc_dir} {
        if {![regexp {\nproc at_mean_arrival } $text]} {
            error "$path is neither a committed constraint file nor the clock arrival helper"
        }
        return ""
    }
    set outer [$flat eval {info script}]
    $flat eval [list info script $path]
    set command ""
    set first 1
    foreach line [split $text "\n"] {
        if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
            if {!$first} {
                lappend pending_comments [string trim $line]
            }
            set first 0
            continue
        }
        set first 0
        append command $line "\n"
        if {[info complete $command]} {
            if {[regexp {^\s*if\M} $command]} {
                set blanks [lsearch -all -exact $pending_comments ""]
                set label [expr {[llength $blanks] ? [lindex $blanks end] + 1 : 0}]
                set pending_comments [lrange $pending_comments 0 $label]
            }
            $flat eval $command
            set command ""
        }
    }
    if {[string trim $command] ne ""} {
        error "$path ends inside a command"
    }
    $flat eval [list info script $outer]
    return ""
}

foreach command {create_clock set_clock_uncertainty set_case_analysis set_propagated_clock set_driving_cell set_load
        set_timing_derate set_max_transition set_max_delay set_min_delay set_false_path set_multicycle_path} {
    interp alias $flat $command {} flat_emit $command
}
foreach command {get_ports get_clocks get_pins get_cells get_nets get_lib_cells all_clocks all_inputs all_outputs
        all_registers current_design} {
    interp alias $flat $command {} flat_object $command
}
interp alias $flat set_input_delay {} flat_port_delay set_input_delay
interp alias $flat set_output_delay {} flat_port_delay set_output_delay
interp alias $flat at_mean_arrival {} flat_at_mean_arrival
interp alias $flat get_property {} flat_get_property
interp alias $flat source {} flat_source
flat_source $sdc_dir/$mode.sdc

# Standalone file
set arrivals {}
foreach name [lsort [array names arrival]] {
    lappend arrivals [format "%s %.3f" $name $arrival($name)]
}
set sdc $out_dir/${design}_${mode}_$corner.sdc
set channel [open $sdc w]
puts $channel "# Generated by flow/views_sdc.tcl from constraints/$mode.sdc ($mode mode, $corner), do not edit"
puts $channel "# Port budgets count from the mean clock arrival at the registers of [file tail $views_db] at $corner,"
puts $channel "# added to input and taken off output delays (ns): [join $arrivals {, }]"
puts $channel ""
puts $channel [join $lines "\n"]
close $channel
puts "view sdc $mode $corner: $sdc"
