# Proof of the shift-mode false paths: each pin they end on lies on a flop that loads SCD while scan_en is 1
#   SHIFT_CAPTURE_DB=build/sennar_gfw/6_final.odb openroad -no_init -exit scripts/shift_capture_check.tcl
# Optional: SHIFT_CAPTURE_SDC (default constraints/shift.sdc).
# The last line printed is SHIFT_CAPTURE PASS or SHIFT_CAPTURE FAIL (exit 1).

set script [file normalize [info script]]
set root [file normalize [file dirname $script]/..]

set failures 0
set printed [dict create]
proc fail {kind message} {
    global failures printed
    incr failures
    dict incr printed $kind
    if {[dict get $printed $kind] <= 10} {
        puts "FAIL  $kind: $message"
    }
}
proc finish {} {
    global failures printed
    dict for {kind count} $printed {
        if {$count > 10} {
            puts "FAIL  $kind: [expr {$count - 10}] more"
        }
    }
    if {$failures == 0} {
        puts "SHIFT_CAPTURE PASS"
        exit 0
    }
    puts "SHIFT_CAPTURE FAIL ($failures)"
    exit 1
}

# Liberty groups
proc group_end {text open} {
    set depth 0
    set position $open
    while {1} {
        set next_open [string first "\{" $text $position]
        set next_close [string first "\}" $text $position]
        if {$next_close < 0} {
            error "unbalanced group at character $open"
        }
        if {$next_open >= 0 && $next_open < $next_close} {
            incr depth
            set position [expr {$next_open + 1}]
        } else {
            incr depth -1
            set position [expr {$next_close + 1}]
            if {$depth == 0} {
                return $next_close
            }
        }
    }
}

proc string_attribute {body name} {
    if {[regexp "\\m$name\\s*:\\s*\"(\[^\"\]*)\"" $body -> value]} {
        return $value
    }
    return ""
}

# Pins with direction and function, ff groups, and whether any other sequential group is present
proc describe_cell {text name} {
    set start [string first "cell (\"$name\")" $text]
    if {$start < 0} {
        error "no cell $name"
    }
    set open [string first "\{" $text $start]
    set body [string range $text $open [group_end $text $open]]

    # The test_cell group repeats the pins with their scan roles, around a plain ff
    set cell [dict create pins {} ffs {} other_sequential 0 scan_roles {}]
    if {[regexp -indices {\mtest_cell\s*\(\s*\)\s*\{} $body whole]} {
        set open [lindex $whole 1]
        set close [group_end $body $open]
        set test_body [string range $body $open $close]
        foreach {-> pin pin_body} [regexp -all -inline {\mpin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{([^\}]*)\}} $test_body] {
            dict set cell scan_roles $pin [string_attribute $pin_body signal_type]
        }
        set body [string replace $body [lindex $whole 0] $close [string repeat " " [expr {$close - [lindex $whole 0] + 1}]]]
    }
    foreach kind {latch latch_bank ff_bank statetable} {
        if {[regexp "\\m$kind\\s*\\(" $body]} {
            dict set cell other_sequential 1
        }
    }
    set position 0
    while {[regexp -start $position -indices {\mpin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{} $body whole pin_range]} {
        set open [lindex $whole 1]
        set close [group_end $body $open]
        set pin_body [string range $body $open $close]
        set pin [string range $body {*}$pin_range]
        dict set cell pins $pin [dict create \
            direction [string_attribute $pin_body direction] \
            function [string_attribute $pin_body function] \
            three_state [string_attribute $pin_body three_state]]
        set position [expr {$close + 1}]
    }
    set position 0
    while {[regexp -start $position -indices {\mff\s*\([^)]*\)\s*\{} $body whole]} {
        set open [lindex $whole 1]
        set close [group_end $body $open]
        set ff_body [string range $body $open $close]
        regexp {\mff\s*\(\s*"?(\w+)"?} [string range $body {*}$whole] -> state
        dict lappend cell ffs [dict create state $state \
            next_state [string_attribute $ff_body next_state] \
            clocked_on [string_attribute $ff_body clocked_on] \
            clear [string_attribute $ff_body clear] \
            preset [string_attribute $ff_body preset]]
        set position [expr {$close + 1}]
    }
    return $cell
}

# Liberty Boolean expressions
# Operators from the tightest: ! and ' (not), ^ (xor), & * or juxtaposition (and), | + (or).
proc expression_tokens {expression} {
    set tokens {}
    set rest [string trim $expression]
    while {$rest ne ""} {
        if {[regexp {^([A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*^|+()])\s*(.*)$} $rest -> token rest]} {
            lappend tokens $token
        } else {
            error "cannot read \"$rest\" in \"$expression\""
        }
    }
    return $tokens
}

proc expression_variables {expression} {
    set names {}
    foreach token [expression_tokens $expression] {
        if {[regexp {^[A-Za-z_]} $token] && $token ni $names} {
            lappend names $token
        }
    }
    return $names
}

proc evaluate {expression values} {
    set tokens [expression_tokens $expression]
    set index 0
    set value [evaluate_or $tokens index $values]
    if {$index != [llength $tokens]} {
        error "unexpected \"[lindex $tokens $index]\" in \"$expression\""
    }
    return $value
}

proc evaluate_or {tokens index_name values} {
    upvar $index_name index
    set value [evaluate_and $tokens index $values]
    while {[lindex $tokens $index] in {| +}} {
        incr index
        set value [expr {$value | [evaluate_and $tokens index $values]}]
    }
    return $value
}

proc evaluate_and {tokens index_name values} {
    upvar $index_name index
    set value [evaluate_xor $tokens index $values]
    while {1} {
        set token [lindex $tokens $index]
        if {$token in {& *}} {
            incr index
        } elseif {!([regexp {^[A-Za-z_01]} $token] || $token in {! (})} {
            return $value
        }
        set value [expr {$value & [evaluate_xor $tokens index $values]}]
    }
}

proc evaluate_xor {tokens index_name values} {
    upvar $index_name index
    set value [evaluate_unary $tokens index $values]
    while {[lindex $tokens $index] eq "^"} {
        incr index
        set value [expr {$value ^ [evaluate_unary $tokens index $values]}]
    }
    return $value
}

proc evaluate_unary {tokens index_name values} {
    upvar $index_name index
    set token [lindex $tokens $index]
    incr index
    if {$token eq "!"} {
        set value [expr {1 - [evaluate_unary $tokens index $values]}]
    } elseif {$token eq "("} {
        set value [evaluate_or $tokens index $values]
        if {[lindex $tokens $index] ne ")"} {
            error "missing \")\""
        }
        incr index
    } elseif {$token in {0 1}} {
        set value $token
    } elseif {[regexp {^[A-Za-z_]} $token]} {
        if {![dict exists $values $token]} {
            error "no value for $token"
        }
        set value [dict get $values $token]
    } else {
        error "unexpected \"$token\""
    }
    while {[lindex $tokens $index] eq "'"} {
        incr index
        set value [expr {1 - $value}]
    }
    return $value
}

# Every assignment of the names, as dicts
proc assignments {names} {
    set result [list [dict create]]
    foreach name $names {
        set grown {}
        foreach partial $result {
            lappend grown [dict replace $partial $name 0] [dict replace $partial $name 1]
        }
        set result $grown
    }
    return $result
}

# Reason why the cell does not load SCD for SCE = 1 whatever the covered pin does, or "" when it does
proc capture_fault {cell pin} {
    if {[dict get $cell other_sequential]} {
        return "has a latch or state table"
    }
    if {[llength [dict get $cell ffs]] != 1} {
        return "has [llength [dict get $cell ffs]] ff groups"
    }
    set ff [lindex [dict get $cell ffs] 0]
    set pins [dict get $cell pins]
    foreach name [list $pin SCE SCD] {
        if {![dict exists $pins $name] || [dict get $pins $name direction] ne "input"} {
            return "has no input pin $name"
        }
    }
    if {$pin in {SCE SCD}} {
        return "$pin is the scan enable or scan data"
    }
    set roles [dict get $cell scan_roles]
    foreach {name role} {SCE test_scan_enable SCD test_scan_in} {
        if {[dict exists $roles $name] && [dict get $roles $name] ne $role} {
            return "test_cell gives $name the role [dict get $roles $name]"
        }
    }
    set next_state [dict get $ff next_state]
    if {$next_state eq ""} {
        return "has no next_state"
    }
    set names [expression_variables $next_state]
    foreach name [list $pin SCE SCD] {
        if {$name ni $names} {
            return "next_state \"$next_state\" does not read $name"
        }
    }
    foreach attribute {clocked_on clear preset} {
        if {$pin in [expression_variables [dict get $ff $attribute]]} {
            return "$pin is in $attribute"
        }
    }
    foreach name $names {
        if {$name ne [dict get $ff state] && ![dict exists $pins $name]} {
            return "next_state reads $name, which is neither a pin nor the state"
        }
    }
    set free [lsearch -all -inline -not -exact $names SCE]
    foreach values [assignments $free] {
        dict set values SCE 1
        if {[evaluate $next_state $values] != [dict get $values SCD]} {
            return "next_state \"$next_state\" is not SCD at SCE = 1 for [dict remove $values SCE]"
        }
    }
    return ""
}

# 0 for a buffer, 1 for an inverter, with its input pin; an error for anything else
proc stage_of {cell} {
    set inputs {}
    set outputs {}
    dict for {name pin} [dict get $cell pins] {
        switch -- [dict get $pin direction] {
            input {lappend inputs $name}
            output {lappend outputs $name}
            default {error "pin $name is [dict get $pin direction]"}
        }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1 || [llength [dict get $cell ffs]] || [dict get $cell other_sequential]} {
        error "not a single-input buffer or inverter"
    }
    set output [dict get [dict get $cell pins] [lindex $outputs 0]]
    if {[dict get $output three_state] ne ""} {
        error "three-state output"
    }
    set input [lindex $inputs 0]
    set function [dict get $output function]
    set low [evaluate $function [dict create $input 0]]
    set high [evaluate $function [dict create $input 1]]
    if {$low == 0 && $high == 1} {
        return [list 0 $input]
    } elseif {$low == 1 && $high == 0} {
        return [list 1 $input]
    }
    error "output function \"$function\" is constant"
}

if {[catch {
    source $root/flow/config.tcl

    set database ""
    if {[info exists env(SHIFT_CAPTURE_DB)]} {
        set database [file normalize $env(SHIFT_CAPTURE_DB)]
    }
    set sdc $root/constraints/shift.sdc
    if {[info exists env(SHIFT_CAPTURE_SDC)]} {
        set sdc [file normalize $env(SHIFT_CAPTURE_SDC)]
    }
    set libraries {}
    foreach corner $corners {
        lappend libraries $cell_lib($corner)
    }
    foreach file [concat [list $database $sdc] $libraries $macro_libs] {
        if {$file eq "" || ![file exists $file]} {
            fail input "missing file \"$file\" (SHIFT_CAPTURE_DB names the database)"
            finish
        }
    }
    puts "database: $database"
    puts "constraints: $sdc"

    # Design and constraints, as sign-off reads them
    read_liberty $cell_lib($slow_corner)
    foreach lib $macro_libs {
        read_liberty $lib
    }
    read_db $database
    set block [ord::get_db_block]
    read_sdc $sdc

    # Exceptions as the timer holds them
    # The timer writes every exception back with its objects listed one by one. Each false path
    # must end on pins, and each of those pins is proved below. -from and -through only narrow it.
    set written [file tempfile written_path shift_capture.sdc]
    close $written
    write_sdc -no_timestamp $written_path
    set channel [open $written_path]
    set written_text [read $channel]
    close $channel
    file delete $written_path

    set reader [interp create -safe]
    foreach kind {pins ports clocks cells nets} {
        $reader eval [list proc get_$kind {names} [format {
            set objects {}
            foreach name $names {
                lappend objects [words %s $name]
            }
            return $objects
        } $kind]]
    }
    $reader eval {
        rename list words
        proc list {args} {
            set objects {}
            foreach group $args {
                foreach object $group {
                    lappend objects $object
                }
            }
            return $objects
        }
    }

    set covered [dict create]
    set exceptions 0
    set scan_enable_case ""
    set command ""
    foreach line [split $written_text "\n"] {
        append command $line "\n"
        if {[string index $line end] eq "\\" || ![info complete $command]} {
            continue
        }
        set text [string trim $command]
        set command ""
        if {[regexp {^set_case_analysis\s+(\S+)\s+\[get_ports \{?scan_en\}?\]$} $text -> value]} {
            set scan_enable_case $value
            continue
        }
        if {![regexp {^(set_false_path|set_multicycle_path)\M} $text -> kind]} {
            continue
        }
        incr exceptions
        if {$kind ne "set_false_path"} {
            fail exception "not proved here: [string range $text 0 120]"
            continue
        }
        set words [$reader eval "words [string range $text [string length $kind] end]"]
        set to {}
        for {set i 0} {$i < [llength $words]} {incr i} {
            set word [lindex $words $i]
            switch -- $word {
                -setup - -hold {}
                -from - -through {incr i}
                -to {
                    incr i
                    set to [concat $to [lindex $words $i]]
                }
                default {
                    fail exception "option \"$word\" not understood: [string range $text 0 120]"
                    set to {}
                    break
                }
            }
        }
        if {[llength $to] == 0} {
            fail exception "no -to pins: [string range $text 0 120]"
            continue
        }
        foreach object $to {
            lassign $object type name
            if {$type ne "pins"} {
                fail exception "ends on $type $name, not on pins"
                continue
            }
            dict set covered $name 1
        }
    }
    interp delete $reader
    puts "exceptions: $exceptions, [dict size $covered] pins covered"
    if {$exceptions == 0 || [dict size $covered] == 0} {
        fail exception "no false path found in $sdc"
    }
    if {$scan_enable_case ne "1"} {
        fail case "scan_en is not held at 1 (case \"$scan_enable_case\")"
    }

    # Cells of the kit, at every corner
    foreach corner $corners {
        set channel [open $cell_lib($corner)]
        set kit_text($corner) [read $channel]
        close $channel
    }
    set described [dict create]
    proc cell_at {master corner} {
        global kit_text described
        if {![dict exists $described $master $corner]} {
            dict set described $master $corner [describe_cell $kit_text($corner) $master]
        }
        return [dict get $described $master $corner]
    }

    # Scan enable trees
    # Each net is followed back to its driver until the scan_en port, through cells whose Liberty
    # function makes them a buffer or an inverter at every corner. The result is the count of
    # inversions, or an error, once for each net.
    set scan_enable_port [$block findBTerm scan_en]
    if {$scan_enable_port eq "NULL" || [$scan_enable_port getIoType] ne "INPUT"} {
        fail structure "no input port scan_en"
        finish
    }
    set parity_of [dict create]
    proc net_parity {net} {
        global parity_of scan_enable_port corners
        set trail {}
        set parity 0
        set result ""
        while {1} {
            if {$net eq "NULL"} {
                set result [list error "unconnected"]
                break
            }
            set name [$net getName]
            if {[dict exists $parity_of $name]} {
                set result [dict get $parity_of $name]
                if {[lindex $result 0] eq "parity"} {
                    set result [list parity [expr {([lindex $result 1] + $parity) % 2}]]
                }
                break
            }
            if {$name in [dict keys $trail]} {
                set result [list error "loop at net $name"]
                break
            }
            dict set trail $name $parity
            set drivers {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend drivers $iterm
                }
            }
            set ports [$net getBTerms]
            if {[llength $drivers] == 0 && [llength $ports] == 1 && [lindex $ports 0] eq $scan_enable_port} {
                set result [list parity $parity]
                break
            }
            if {[llength $drivers] != 1 || [llength $ports] > 0} {
                set port_names [lmap port $ports {$port getName}]
                set result [list error "net $name has [llength $drivers] cell drivers and ports {$port_names}"]
                break
            }
            set driver [lindex $drivers 0]
            set master [[[$driver getInst] getMaster] getName]
            set stages {}
            foreach corner $corners {
                if {[catch {lappend stages [stage_of [cell_at $master $corner]]} message]} {
                    set stages {}
                    set result [list error "net $name is driven by [[$driver getInst] getName] ($master): $message"]
                    break
                }
            }
            if {$stages eq {}} {
                break
            }
            if {[llength [lsort -unique $stages]] != 1} {
                set result [list error "$master differs between corners"]
                break
            }
            lassign [lindex $stages 0] inverts input
            set parity [expr {($parity + $inverts) % 2}]
            set net [[[$driver getInst] findITerm $input] getNet]
        }
        # Nets on the way get their own parity from here to the port
        dict for {visited at} $trail {
            if {[lindex $result 0] eq "parity"} {
                dict set parity_of $visited [list parity [expr {([lindex $result 1] + $at) % 2}]]
            } else {
                dict set parity_of $visited $result
            }
        }
        return $result
    }

    # Covered pins
    # Each gives "" once proved, else the kind of fault and its text.
    set fault_of [dict create]
    proc pin_fault {name} {
        global corners fault_of
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            return [list pin "$name is not one pin of the design"]
        }
        set pin_name [get_property $pin lib_pin_name]
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [[$inst getMaster] getName]
        if {![dict exists $fault_of $master $pin_name]} {
            set fault ""
            foreach corner $corners {
                if {[catch {capture_fault [cell_at $master $corner] $pin_name} fault]} {
                    set fault "Liberty not read: $fault"
                }
                if {$fault ne ""} {
                    set fault "$master at $corner: $fault"
                    break
                }
            }
            dict set fault_of $master $pin_name $fault
        }
        set fault [dict get $fault_of $master $pin_name]
        if {$fault ne ""} {
            return [list capture "$name: $fault"]
        }

        set reached [net_parity [[$inst findITerm SCE] getNet]]
        if {[lindex $reached 0] ne "parity"} {
            return [list structure "[$inst getName]/SCE: [lindex $reached 1]"]
        }
        if {[lindex $reached 1] != 0} {
            return [list structure "[$inst getName]/SCE is scan_en inverted"]
        }

        # The timer's own constant on SCE, from the case on scan_en
        set value [sta::pin_sim_logic_value [get_pins "[get_full_name [$pin instance]]/SCE"]]
        if {$value ne "1"} {
            return [list case "[$inst getName]/SCE is \"$value\" in the timer, not 1"]
        }
        return ""
    }
    set scan_flops 0
    foreach name [dict keys $covered] {
        if {[catch {pin_fault $name} fault]} {
            set fault [list run "$name: $fault"]
        }
        if {$fault eq ""} {
            incr scan_flops
        } else {
            fail {*}$fault
        }
    }

    # Registers outside the exception, for the record
    set registers 0
    set without_scan 0
    foreach cell [all_registers -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        incr registers
        if {[$inst findITerm SCE] eq "NULL"} {
            incr without_scan
        }
    }
    puts "registers: $registers, $without_scan without scan enable"
    puts "proved: $scan_flops of [dict size $covered] pins lie on scan flops that load SCD from scan_en = 1"
} message]} {
    fail run $message
}
finish
