# Flow settings shared by every stage, grouped by stage

# Kit and views
set design sennar_gfw
set root [file normalize [file dirname [info script]]/..]
set build_dir $root/build/$design
if {[info exists env(BUILD_DIR)]} {
    set build_dir [file normalize $env(BUILD_DIR)]
}
set views_dir $root/build/views
set kit_dir $env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $kit_dir/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lefs [list \
    $kit_dir/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
    $kit_dir/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef]
set macro_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_lefs $views_dir/$master.lef
    lappend macro_libs $views_dir/$master.lib
}
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95
set cell_lib(ss_100C_1v60) $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set cell_lib(tt_025C_1v80) $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set cell_lib(ff_n40C_1v95) $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set func_sdc $root/constraints/func.sdc
if {[info exists env(FUNC_SDC)]} {
    set func_sdc [file normalize $env(FUNC_SDC)]
}
set shift_sdc $root/constraints/shift.sdc

# Threads are pinned, since placement and routing results depend on the count
set threads 4
set route_threads 12

# Floorplan
# The core is sized so that the scan-inserted standard cells fill 44% of the area left by the
# macros (2,469,928 um2), at 1.33:1. Placement adds port, tree and repair buffers: the first
# netlist had 773,700 um2 of cells with scan flops counted (16,878 flops, 6.3 um2 more each)
# and 831,300 um2 once placed, so 7.5% is allowed. That netlist gives a core near
# 2,410 x 1,810 um.
# The specification's target is 44%. At 44% the placed design overflows global routing in every
# arrangement tried (runs/route-3.rst, runs/route-4.rst), and at 32% and 28% the global route
# trial still overflowed by 5,377 and 6,465 units, against 2,940 at 24% (runs/route-5.rst). The
# core is sized for 24%, where the route comes nearest to clean, and the 44% target stays open.
set target_utilization 0.24
set aspect_ratio 1.33
set placement_growth 0.075
set core_margin 10.12
set site unithd
set row_height 2.72

# Band heights between the macro rows, as shares of the height that the rows leave. Channel AB
# takes the CAN queues and the buffer manager, which are most of the logic, the south band the
# CAN and Ethernet front ends, and the north band the registers and counters. The shares follow
# the first placements, where the south band and channel AB reached 51% placed density,
# channel BC 30% and the north band 2%.
set macro_rows_height [expr {397.5 + 2 * 416.54}]
set south_share 0.40
set channel_ab_share 0.48
set channel_bc_share 0.07

# Macro spacing and keep-outs
# The side strips are 20 um, so that the rows beside a macro are 16 um long after the halo and
# take taps in both phases of the checkerboard. At 15 um the 11 um rows left cells more than
# 15 um from a tap.
set side_strip 20.0
set macro_halo 4.0
set gap_blockage_depth 20.0
# The rows' top edges sit just above a global-route grid line (6.9 um). Row A's pins are on its
# top edge, and with that edge 1.09 um above the line the route overflowed by 353 units in the
# tiles along it; at 0.41 um it overflowed by 48 over the whole die (runs/full-3.rst).
set macro_top_pitch 6.9
set macro_top_offset 0.4

# Row orientations, south to north (reasons in floorplan.tcl)
set row_orientation {a MX b R0 c MX}

# Macro roles by master and wrapper instance path; the bank number is the last index in the path
set filter_pattern {filter}
set config_pattern {config|cfg}
set state_pattern {state}
set payload_pattern {buffer|payload}

# Pins
set pin_layer_horizontal met3
set pin_layer_vertical met2

# Taps and power grid
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set met4_strap_width 1.6
set met4_strap_pitch 80.0
set met5_strap_width 1.6
set met5_strap_pitch 60.0

# Placement
# Global placement packs cells up to its target density. At 0.60, chosen when the core was sized
# for 44%, the middle of the 24% core filled to the target while its sides stayed empty, and the
# global route trial overflowed by 2,940. At 0.40 the cells spread over the bands and the trial
# overflowed by 291 for the same wirelength and placed timing (runs/route-5.rst).
set place_density 0.40
set fanout_limit 32
set fanout_buffer sky130_fd_sc_hd__buf_4
set scan_chains 8
set scan_clock_chains {clk_core 4 clk_fab 1 clk_can 1 rx_clk0 1 rx_clk1 1}
set sync_first_stage {stage1}
set scan_buffer sky130_fd_sc_hd__buf_2
set dont_use_cells {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s*}
set setup_margin 0.0
# Slew and capacitance margins (percent) for repair on global-route estimates, which the fitted
# wire values match to about 6% in the median on long nets
set repair_slew_margin 20
set repair_cap_margin 20
# The resizer's own wire length limit left 2.8 mm nets from the DMA pass-through registers to the
# east edge with up to 4.5 ns of slew at ss on the global route. At 1 mm every slew miss there
# went (runs/eco-3.rst).
set repair_max_wire_length 1000
set hold_margin 0.05

# Fill: decap first, plain fill in what is left
set fill_masters {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
    sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Clock trees
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
# The trees span the whole die, so the larger buffers are used: with clkbuf_8 and clkbuf_16 the
# latest clk_core sink came 0.2 ns earlier at ss than with clkbuf_4 and clkbuf_8.
set cts_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Routing layers: signals stay on met1 to met4, the grid uses met4 and met5
set signal_layers met1-met4
set clock_layers met3-met4
set layer_adjustment {met1 0.25 met2 0.2 met3 0.05 met4 0.05}

# Read the kit, the macro views and the three corners
proc read_views {} {
    global tech_lef cell_lefs macro_lefs macro_libs corners cell_lib root
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach lef $macro_lefs {
        read_lef $lef
    }
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $cell_lib($corner)
        foreach lib $macro_libs {
            read_liberty -corner $corner $lib
        }
    }
    # Wire resistance and capacitance per corner, fitted to the sign-off extraction. The
    # technology LEF's values gave about 40% of the extracted capacitance on long nets, so repair
    # left slews that the routed layout exceeded by up to four times (runs/full-3.rst). A session
    # with fewer corners takes the lines of its own.
    set channel [open $root/flow/layer_rc.tcl]
    set lines [split [read $channel] \n]
    close $channel
    set applied 0
    foreach line $lines {
        if {[regexp {^set_layer_rc -corner (\S+) } $line -> corner] && $corner in $corners} {
            eval $line
            incr applied
        }
    }
    if {$applied != 8 * [llength $corners]} {
        error "layer_rc.tcl: $applied values for [llength $corners] corners, 8 each expected"
    }
}

# Parasitic estimates before routing: signal wires as met2, clock wires as met4, per corner
proc set_estimate_wire_rc {} {
    global corners
    foreach corner $corners {
        set_wire_rc -corner $corner -signal -layer met2
        set_wire_rc -corner $corner -clock -layer met4
    }
}
