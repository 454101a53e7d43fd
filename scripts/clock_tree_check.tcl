# Clock tree insertion delay and skew for every domain, mode and corner, on extracted parasitics
#   CLOCK_TREE_DB=build/sennar_gfw/6_final.odb openroad -no_init -exit scripts/clock_tree_check.tcl
# Optional: CLOCK_TREE_OUT (SPEF and logs, default clock_tree_check beside the database),
# CLOCK_TREE_SPEF (SPEF to read instead of extracting, a name with {corner}), CLOCK_TREE_LIMITS
# ("3.5 4.0 0.7": clk_core insertion, other insertion, skew), CLOCK_TREE_MODES
# ("func constraints/func.sdc ..."), CLOCK_TREE_CORNERS, CLOCK_TREE_JOBS (sessions at a time, 3).
# Each corner is extracted, and each mode and corner timed, in an openroad session of its own, so
# that no corner's clock arrivals leak into another's.

set script [file normalize [info script]]
set root [file normalize [file dirname $script]/..]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set database [setting CLOCK_TREE_DB ""]
set spef [setting CLOCK_TREE_SPEF ""]
lassign [setting CLOCK_TREE_LIMITS "3.5 4.0 0.7"] core_limit other_limit skew_limit
set domains [setting CLOCK_TREE_DOMAINS "clk_core clk_fab clk_can rx_clk0 rx_clk1"]
set modes [setting CLOCK_TREE_MODES "func $root/constraints/func.sdc shift $root/constraints/shift.sdc"]
set corners [setting CLOCK_TREE_CORNERS "ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"]
set views [setting CLOCK_TREE_VIEWS $root/build/views]
set jobs [setting CLOCK_TREE_JOBS 3]

# One corner's extraction
if {[info exists env(CLOCK_TREE_EXTRACT)]} {
    lassign $env(CLOCK_TREE_EXTRACT) corner rules output
    read_db $database
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules
    write_spef $output
    puts "EXTRACTED $corner"
    exit 0
}

# One mode and corner: print a ROW line for each domain
if {[info exists env(CLOCK_TREE_SESSION)]} {
    lassign $env(CLOCK_TREE_SESSION) mode sdc corner parasitics
    set kit $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
    read_db $database
    read_liberty $kit/lib/sky130_fd_sc_hd__$corner.lib
    foreach lib [glob -nocomplain $views/*.lib] {
        read_liberty $lib
    }

    # Parasitics go in before the SDC because its port budgets take the mean clock arrival as it is read.
    read_spef $parasitics
    set ::clock_tree_built 1
    read_sdc $sdc

    set unannotated {}
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    foreach line [lrange [split [sta::redirect_string_end] \n] 1 end] {
        if {[string trim $line] ne ""} {
            dict set unannotated [string map {\\ {}} [string trim $line]] 1
        }
    }

    # Drivers on the way from a sink back to the port that the SPEF left without parasitics
    proc unannotated_drivers {iterm} {
        upvar visited visited
        upvar unannotated unannotated
        set found 0
        set net [$iterm getNet]
        while {$net ne "NULL" && ![dict exists $visited [$net getName]]} {
            dict set visited [$net getName] 1
            set driver NULL
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver $candidate
                }
            }
            if {$driver eq "NULL"} {
                foreach bterm [$net getBTerms] {
                    if {[dict exists $unannotated [$bterm getName]]} {
                        incr found
                    }
                }
                break
            }
            set inst [$driver getInst]
            set driver_name [string map {\\ {}} [$inst getName]]/[[$driver getMTerm] getName]
            if {[dict exists $unannotated $driver_name]} {
                puts "clock_tree_check: no parasitics for $driver_name"
                incr found
            }
            set input NULL
            foreach pin {CLK A A0} {
                if {[$inst findITerm $pin] ne "NULL"} {
                    set input [$inst findITerm $pin]
                    break
                }
            }
            if {$input eq "NULL"} {
                break
            }
            set net [$input getNet]
        }
        return $found
    }

    set block [ord::get_db_block]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set fall_time [expr {[lindex [$clock waveform] 1] * 1e9}]
        set sources [get_property $clock sources]

        # Sinks: register clock pins and the SRAM clock pins of this clock
        set sinks [all_registers -clock $name -clock_pins]
        foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_sram_*"] -filter "name =~ clk*"] {
            if {[lsearch -exact [get_name [get_property $pin clocks]] $name] >= 0} {
                lappend sinks $pin
            }
        }
        set sinks [lsort -unique $sinks]

        # A sink on the port's own net means that no tree was built
        set port_nets {}
        foreach source $sources {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                lappend port_nets [[$bterm getNet] getName]
            }
        }

        set count 0
        set untimed 0
        set unbuffered 0
        set missing 0
        set visited {}
        set total 0.0
        set earliest 1e9
        set latest -1e9
        set earliest_pin ""
        set latest_pin ""
        foreach pin $sinks {
            # Falling-edge flops take the clock's falling edge, which starts half a period later
            if {[get_name $pin] eq "CLK_N"} {
                set arrival [expr {[get_property $pin arrival_max_fall] - $fall_time}]
            } else {
                set arrival [get_property $pin arrival_max_rise]
            }
            if {$arrival eq "" || ![string is double $arrival]} {
                incr untimed
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [lsearch -exact $port_nets [[$iterm getNet] getName]] >= 0} {
                incr unbuffered
            }
            incr count
            incr missing [unannotated_drivers $iterm]
            set total [expr {$total + $arrival}]
            if {$arrival < $earliest} {
                set earliest $arrival
                set earliest_pin [get_full_name $pin]
            }
            if {$arrival > $latest} {
                set latest $arrival
                set latest_pin [get_full_name $pin]
            }
        }
        set mean [expr {$count ? $total / $count : 0.0}]
        puts "ROW $name $mode $corner $count $untimed $earliest $mean $latest $unbuffered $missing $earliest_pin $latest_pin"
    }
    puts "SESSION END"
    exit 0
}

# Sessions, at most $jobs at a time, each with its own variable set and its output in a log
proc run_sessions {variable sessions} {
    global env script jobs running
    set running 0
    foreach {value log} $sessions {
        while {$running >= $jobs} {
            vwait ::running
        }
        set env($variable) $value
        set channel [open |[list openroad -no_init -no_splash -threads 1 -exit $script 2>@1] r]
        unset env($variable)
        set output [open $log w]
        fconfigure $channel -blocking 0
        fileevent $channel readable [list session_output $channel $output]
        incr running
    }
    while {$running > 0} {
        vwait ::running
    }
}

proc session_output {channel output} {
    global running
    puts -nonewline $output [read $channel]
    if {![eof $channel]} {
        return
    }
    fconfigure $channel -blocking 1
    if {[catch {close $channel} message]} {
        puts $output "clock_tree_check: session failed: $message"
    }
    close $output
    incr running -1
}

proc log_lines {log} {
    if {![file exists $log]} {
        return {}
    }
    set channel [open $log r]
    set lines [split [read $channel] \n]
    close $channel
    return $lines
}

# Inputs
set failures {}
if {$database eq "" || ![file exists $database]} {
    lappend failures "no database (set CLOCK_TREE_DB)"
}
set kit $env(PDK_ROOT)/sky130A

# Slow corners take the max RC rules, fast ones the min and typical the nominal.
set rule_names {ss max tt nom ff min}
foreach corner $corners {
    if {![file exists $kit/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]} {
        lappend failures "no Liberty for corner $corner"
    }
    if {$spef ne ""} {
        set parasitics($corner) [string map [list "{corner}" $corner] $spef]
        if {![file exists $parasitics($corner)]} {
            lappend failures "no SPEF $parasitics($corner)"
        }
        continue
    }
    set process [string range $corner 0 1]
    if {![dict exists $rule_names $process]} {
        lappend failures "no extraction rules known for corner $corner"
        continue
    }
    set rules($corner) $kit/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rule_names $process].calibre
    if {![file exists $rules($corner)]} {
        lappend failures "no extraction rules $rules($corner)"
    }
}
if {[llength [glob -nocomplain $views/*.lib]] == 0} {
    lappend failures "no macro Liberty in $views"
}
foreach {mode sdc} $modes {
    if {![file exists $sdc]} {
        lappend failures "$mode: no constraints $sdc"
    }
}
if {[llength $failures] == 0} {
    set out_dir [file normalize [setting CLOCK_TREE_OUT [file dirname [file normalize $database]]/clock_tree_check]]
    file mkdir $out_dir
}

# Extraction
if {[llength $failures] == 0 && $spef eq ""} {
    set sessions {}
    foreach corner $corners {
        set parasitics($corner) $out_dir/$corner.spef
        file delete $parasitics($corner)
        lappend sessions [list $corner $rules($corner) $parasitics($corner)] $out_dir/extract.$corner.log
    }
    run_sessions CLOCK_TREE_EXTRACT $sessions
    foreach corner $corners {
        set log $out_dir/extract.$corner.log
        if {[lsearch -exact [log_lines $log] "EXTRACTED $corner"] < 0 || ![file exists $parasitics($corner)] \
                || [file size $parasitics($corner)] == 0} {
            lappend failures "$corner: extraction failed, see $log"
        }
    }
}

# Timing
set rows {}
if {[llength $failures] == 0} {
    set sessions {}
    foreach {mode sdc} $modes {
        foreach corner $corners {
            lappend sessions [list $mode [file normalize $sdc] $corner $parasitics($corner)] $out_dir/$mode.$corner.log
        }
    }
    run_sessions CLOCK_TREE_SESSION $sessions
    foreach {mode sdc} $modes {
        foreach corner $corners {
            set log $out_dir/$mode.$corner.log
            set lines [log_lines $log]
            if {[lsearch -exact $lines "SESSION END"] < 0} {
                lappend failures "$mode $corner: session did not finish, see $log"
                continue
            }
            set measured {}
            foreach line $lines {
                if {![string match "ROW *" $line]} {
                    continue
                }
                if {[catch {lrange $line 1 end} fields] || [llength $fields] != 12} {
                    lappend failures "$mode $corner: unparsed line in $log: $line"
                    continue
                }
                lassign $fields name row_mode row_corner count untimed earliest mean latest unbuffered missing
                set parsed [expr {$row_mode eq $mode && $row_corner eq $corner}]
                foreach number [list $count $untimed $earliest $mean $latest $unbuffered $missing] {
                    if {![string is double -strict $number]} {
                        set parsed 0
                    }
                }
                if {!$parsed} {
                    lappend failures "$mode $corner: unparsed line in $log: $line"
                    continue
                }
                lappend rows $fields
                lappend measured $name
            }
            foreach domain $domains {
                if {[lsearch -exact $measured $domain] < 0} {
                    lappend failures "$domain $mode $corner: not measured, see $log"
                }
            }
        }
    }
}

# Table
puts [format "%-9s %-6s %-13s %6s %7s %7s %7s %7s  %s" domain mode corner sinks min_ns mean_ns max_ns skew_ns result]
foreach row $rows {
    lassign $row name mode corner count untimed earliest mean latest unbuffered missing earliest_pin latest_pin
    set limit [expr {$name eq "clk_core" ? $core_limit : $other_limit}]
    set problems {}
    if {$count == 0} {
        lappend problems "no sinks"
        set earliest 0
        set latest 0
    }
    if {$untimed > 0} {
        lappend problems "$untimed sinks without a clock arrival"
    }
    if {$unbuffered > 0} {
        lappend problems "$unbuffered sinks on the port's net, no tree"
    }
    if {$missing > 0} {
        lappend problems "$missing clock nets without parasitics"
    }
    if {$latest > $limit} {
        lappend problems "insertion over $limit at $latest_pin"
    }
    set skew [expr {$latest - $earliest}]
    if {$skew > $skew_limit} {
        lappend problems "skew over $skew_limit ($earliest_pin to $latest_pin)"
    }
    set result [expr {[llength $problems] ? "FAIL: [join $problems {; }]" : "ok"}]
    if {[llength $problems]} {
        lappend failures "$name $mode $corner"
    }
    puts [format "%-9s %-6s %-13s %6d %7.3f %7.3f %7.3f %7.3f  %s" $name $mode $corner $count $earliest $mean $latest $skew $result]
}
if {$spef eq ""} {
    set source "parasitics extracted by OpenRCX (ss max, tt nominal, ff min RC)"
} else {
    set source "parasitics from $spef"
}
puts "clock_tree_check: limits ${core_limit} ns insertion on clk_core, ${other_limit} ns elsewhere, ${skew_limit} ns skew;\
 late arrivals with the constraints' derates, $source"
foreach failure $failures {
    puts "clock_tree_check: $failure"
}
puts [expr {[llength $failures] ? "CLOCK_TREE FAIL" : "CLOCK_TREE PASS"}]
exit [expr {[llength $failures] ? 1 : 0}]
