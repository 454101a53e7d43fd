# Synthesis: yosys -c flow/synth.tcl, environment DESIGN_JSON (design.json: top, files, inc), SYNTH_NETLIST (build/sennar_gfw/1_synth.v), SYNTH_REPORTS (reports/ beside the netlist)
yosys -import
source [file dirname [info script]]/config.tcl
package require json

set design_json design.json
if {[info exists env(DESIGN_JSON)]} {
    set design_json $env(DESIGN_JSON)
}
set channel [open $design_json r]
set design [::json::json2dict [read $channel]]
close $channel
set top [dict get $design top]

set netlist $build_dir/1_synth.v
if {[info exists env(SYNTH_NETLIST)]} {
    set netlist $env(SYNTH_NETLIST)
}
set reports [file dirname $netlist]/reports
if {[info exists env(SYNTH_REPORTS)]} {
    set reports $env(SYNTH_REPORTS)
}
file mkdir [file dirname $netlist] $reports
set start [clock seconds]

# Kit cells and SRAM views as black boxes
if {![file exists [lindex $macro_libs 0]]} {
    exec tclsh [file dirname [info script]]/macro_views.tcl $views_dir >@ stdout
}
set liberty $cell_lib($slow_corner)
read_liberty -lib $liberty
foreach lib $macro_libs {
    read_liberty -lib $lib
}

# RTL
set include_args {}
foreach dir [dict get $design inc] {
    lappend include_args -I $dir
}
# The reader options follow sign-off's own reading of the RTL, so both see the same design.
read_slang --threads $threads --compat vcs --keep-hierarchy --top $top {*}$include_args {*}[dict get $design files]
hierarchy -check -top $top
chformal -remove

# Registers without a reset keep their encoding
# A recoded state register needs a reset state to map its codes to the RTL's. Without one, its
# start state has no partner in the RTL, and nothing that it feeds can be proved equal.
setattr -set fsm_encoding {"none"} {t:$dff} {t:$dffe} %u {%co:+[Q]} w:* %i

# Generic gates, instance by instance
# The hierarchy is kept up to generic gates, so that the report gives the size of every instance.
# Constants across instance ports are still removed by the gate-level passes after flattening.
synth -top $top -noabc -run :check
tee -q -o $reports/synth_units.txt stat -top $top

# Size of each top-level instance, in generic gates and flip-flops
tee -q -o $reports/synth_units.json stat -json
set channel [open $reports/synth_units.json r]
set units [dict get [::json::json2dict [read $channel]] modules]
close $channel
set gates [dict create]
set flops [dict create]
set prefix "\$$top."
dict for {module figures} $units {
    set at [string first $prefix $module]
    if {$module eq "\\$top"} {
        set instance "(top level)"
    } elseif {$at >= 0} {
        set instance [lindex [split [string range $module [expr {$at + [string length $prefix]}] end] .] 0]
    } else {
        continue
    }
    dict incr gates $instance [dict get $figures num_cells]
    dict for {type count} [dict get $figures num_cells_by_type] {
        if {[string match {$_*DFF*} $type]} {
            dict incr flops $instance $count
        }
    }
}
set channel [open $reports/synth_instances.txt w]
puts $channel [format "%-28s %8s %8s" instance gates flops]
foreach instance [lsort [dict keys $gates]] {
    set flop_count [expr {[dict exists $flops $instance] ? [dict get $flops $instance] : 0}]
    puts $channel [format "%-28s %8d %8d" $instance [dict get $gates $instance] $flop_count]
}
close $channel

# Reset bypass
# The bypass stays one mux cell, as in the RTL, so that each reset tree starts at a known cell
# and ABC can't fold the bypass into a weak complex gate.
set reset_mux_map $reports/reset_mux_map.v
set channel [open $reset_mux_map w]
puts $channel {module \$_MUX_ (input A, input B, input S, output Y);}
puts $channel {  sky130_fd_sc_hd__mux2_1 _TECHMAP_REPLACE_ (.A0(A), .A1(B), .S(S), .X(Y));}
puts $channel {endmodule}
close $channel
techmap -map $reset_mux_map gfw_reset_sync*
yosys rename -wire -suffix _bypass gfw_reset_sync*/t:sky130_fd_sc_hd__mux2_1

flatten
opt -full
techmap
opt -fast
opt_clean -purge

# Flip-flops
# Each flop is named after the register bit it drives, so that the equivalence checks and the
# scan stitching find the RTL's names in every later netlist.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
set dont_use_args {}
foreach cell [concat $dont_use_cells {
    sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv* sky130_fd_sc_hd__clkdlybuf4s*
    sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlrt*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dfbb*
}] {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $liberty {*}$dont_use_args
opt -fast

# Combinational logic for delay
# The script restructures for depth (SOP balancing between two choice mappings), buffers high
# fanout and sizes gates. A delay target for area recovery gained under 1% of area in trials,
# so none is set. The buffers make the netlist's own timing meaningful and spare repair_design
# most of its work, and placement resizes or replaces them once it sees the wires.
set abc_script {+&get,-n;&st;&dch;&nf;&put;&get,-n;&st;&syn2;&if,-g;&st;&synch2;&nf;&put;&get,-n;&st;&dch;&nf;&put;buffer,-c;topo;stime,-c;upsize,-c;dnsize,-c;stime,-p}
set constraints $reports/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $channel "set_load 5.0"
close $channel
abc -liberty $liberty -constr $constraints -script $abc_script {*}$dont_use_args
opt_clean -purge

# Ties and netlist
hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X
opt_clean -purge
check -assert
write_verilog -noattr -noexpr -nohex -nodec $netlist

# Size
tee -q -o $reports/synth_stat.txt stat -top $top -liberty $liberty {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
tee -q -o $reports/synth_stat.json stat -json -top $top -liberty $liberty
set channel [open $reports/synth_stat.json r]
set stat [::json::json2dict [read $channel]]
close $channel
set logic_cells 0
dict for {type count} [dict get $stat modules \\$top num_cells_by_type] {
    if {[string match sky130_fd_sc_hd__* $type] && ![regexp {__(buf|conb)_} $type]} {
        incr logic_cells $count
    }
}
set area [dict get $stat modules \\$top area]
puts "synth: $logic_cells logic cells (buffers and ties aside), [format %.0f $area] um2 of standard cells, [expr {[clock seconds] - $start}] s"
