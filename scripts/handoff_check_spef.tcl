# Hand-off SPEF on the hand-off netlist: read without a warning, every loaded net annotated in full
#   CHECK_NETLIST=FILE CHECK_SPEF=FILE CHECK_CORNER=CORNER sta -no_init -no_splash -exit scripts/handoff_check_spef.tcl
# The last line printed is HANDOFF_SPEF PASS or HANDOFF_SPEF FAIL (exit 1).

source [file dirname [info script]]/../flow/config.tcl

set failures 0
proc fail {message} {
    global failures
    puts "FAIL  $message"
    incr failures
}
proc finish {} {
    global failures
    if {$failures == 0} {
        puts "HANDOFF_SPEF PASS"
        exit 0
    }
    puts "HANDOFF_SPEF FAIL ($failures)"
    exit 1
}

foreach name {CHECK_NETLIST CHECK_SPEF CHECK_CORNER} {
    if {![info exists env($name)]} {
        fail "$name is not set"
        finish
    }
}
set spef $env(CHECK_SPEF)
set corner $env(CHECK_CORNER)
if {![info exists cell_lib($corner)]} {
    fail "unknown corner $corner"
    finish
}
foreach file [concat $cell_lib($corner) $macro_libs $env(CHECK_NETLIST) $spef] {
    if {![file exists $file]} {
        fail "missing $file"
        finish
    }
}
puts "parasitics: $spef at $corner"

sta::redirect_string_begin
set read_error [catch {
    read_liberty $cell_lib($corner)
    foreach lib $macro_libs {
        read_liberty $lib
    }
    read_verilog $env(CHECK_NETLIST)
    link_design $design
    read_spef $spef
} message]
set read_log [sta::redirect_string_end]
puts -nonewline $read_log
if {$read_error} {
    fail "reading stopped: $message"
    finish
}
set warnings [regexp -all -inline -line {^.*(?:Warning|Error).*$} $read_log]
if {[llength $warnings] > 0} {
    fail "[llength $warnings] warnings while reading, first: [lindex $warnings 0]"
}

# Annotation
# A driver without a load, such as a tie cell's unused output, has no wire to annotate and is
# left out. Every other unannotated or partly annotated driver fails.
with_output_to_variable report {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers.\s*(.*)$} $report -> \
        unannotated drivers partial partial_drivers]} {
    fail "parasitic annotation not reported"
    finish
}
set unloaded 0
set missing {}
foreach name [string trim $drivers] {
    if {[llength [get_pins -quiet $name]] > 0} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]] > 0} {
        set net [get_nets -quiet $name]
    } else {
        fail "unannotated driver $name is not in the netlist"
        continue
    }
    if {[llength $net] == 0 || $net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
        incr unloaded
    } else {
        lappend missing $name
    }
}
set nets [llength [get_nets -hierarchical *]]
puts "parasitics: $nets nets, $unannotated drivers unannotated ($unloaded without a load), $partial annotated in part"
if {[llength $missing] > 0} {
    fail "[llength $missing] loaded drivers unannotated, first [lrange $missing 0 4]"
}
if {$partial > 0} {
    fail "$partial drivers annotated in part, first [lrange [string trim $partial_drivers] 0 4]"
}
finish
