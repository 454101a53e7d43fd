# Placement with scan: replace, place, stitch, repair, legalize
source [file dirname [info script]]/config.tcl
set_thread_count $threads

read_views
read_db $build_dir/2_floorplan.odb

source [file dirname [info script]]/scan_replace.tcl
source [file dirname [info script]]/fanout.tcl
global_connect

read_sdc $func_sdc
set_estimate_wire_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# NPC spacing (npc.2, 0.27 um)
# conb_1 has its NPC 0.255 um inside both edges and and2_0 0.16 um inside its left edge, the only
# two cells of the library that do, so a neighbour whose NPC reaches its own edge comes too close.
# The full-5 layout had three such markers beside and2_0. Each legalization keeps a site free.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1

# Global placement
# The placer gets no routing adjustment, since it would inflate every cell by it. The trial
# route below sets them. We place for wirelength: the timing-driven mode spent 15 minutes on
# each of its two reweighting passes here, nearly all in its own repair and rebuffering, which
# repair_design and repair_timing below redo anyway.
buffer_ports -inputs -outputs

# Clock and high-fanout nets are marked special while the placer and the repairs run. Every
# resized flop otherwise makes the parasitics estimator rebuild and reduce the Steiner tree of
# its clock net, with thousands of sinks, and the same for the reset and scan enable nets.
set clock_nets [clock_nets]
set high_fanout [high_fanout_nets $fanout_limit]
foreach net [concat $clock_nets $high_fanout] {
    $net setSpecial
}
global_placement -density $place_density

source [file dirname [info script]]/scan_stitch.tcl

# High-fanout trees
foreach net $high_fanout {
    $net clearSpecial
    lassign [build_fanout_tree $net $fanout_limit $fanout_buffer] levels buffers
    puts "fanout tree [$net getName]: $levels levels, $buffers buffers"
}

# Repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
foreach net $clock_nets {
    $net clearSpecial
}

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def

# Placement reports
source [file dirname [info script]]/report.tcl
estimate_parasitics -placement
report_stage place
