# Standalone constraints in a fresh OpenSTA session: read without a warning, every endpoint constrained
#   CHECK_SDC=FILE CHECK_NETLIST=FILE CHECK_SPEF=FILE CHECK_CORNER=CORNER sta -no_init -no_splash -exit scripts/handoff_check_sdc.tcl
# The last line printed is HANDOFF_SDC PASS or HANDOFF_SDC FAIL (exit 1).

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
        puts "HANDOFF_SDC PASS"
        exit 0
    }
    puts "HANDOFF_SDC FAIL ($failures)"
    exit 1
}

foreach name {CHECK_SDC CHECK_NETLIST CHECK_SPEF CHECK_CORNER} {
    if {![info exists env($name)]} {
        fail "$name is not set"
        finish
    }
}
set sdc $env(CHECK_SDC)
set corner $env(CHECK_CORNER)
if {![info exists cell_lib($corner)]} {
    fail "unknown corner $corner"
    finish
}
foreach file [concat $cell_lib($corner) $macro_libs $env(CHECK_NETLIST) $env(CHECK_SPEF) $sdc] {
    if {![file exists $file]} {
        fail "missing $file"
        finish
    }
}
puts "constraints: $sdc at $corner"

# Views and constraints
# Everything the reader says is kept. The SPEF follows the constraints, since a load set after it
# would not be timed until the SPEF is read again.
sta::redirect_string_begin
set read_error [catch {
    read_liberty $cell_lib($corner)
    foreach lib $macro_libs {
        read_liberty $lib
    }
    read_verilog $env(CHECK_NETLIST)
    link_design $design
    read_sdc $sdc
    read_spef $env(CHECK_SPEF)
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
} else {
    puts "read: no warning"
}

# Endpoints and clocks
# check_setup reports unconstrained endpoints, ports without a delay, registers without a clock
# or with several, combinational loops and generated clocks, each as a warning.
with_output_to_variable setup_log {
    check_setup -verbose
}
puts -nonewline $setup_log
set warnings [regexp -all -inline -line {^Warning.*$} $setup_log]
if {[llength $warnings] > 0} {
    foreach warning $warnings {
        fail "check_setup: $warning"
    }
} elseif {[regexp -nocase {warning|error} $setup_log]} {
    fail "check_setup printed a line that is not understood"
} else {
    puts "check_setup: clean"
}

# Worst slack, for the record
foreach kind {max min} {
    set worst [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $worst] == 0} {
        fail "no $kind path timed"
        continue
    }
    set path [lindex $worst 0]
    puts [format "worst %s slack %.3f ns at %s" [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
finish
