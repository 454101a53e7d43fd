# Sennar-GFW scan shift
source /opt/signoff/sdc.tcl

# Clocks
# The tester drives every clock port with the same 25 MHz shift clock, so the five clocks are
# created in phase and every path between them is timed.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_fab -period 40.0 [get_ports clk_fab]
create_clock -name clk_can -period 40.0 [get_ports clk_can]
create_clock -name rx_clk0 -period 40.0 [get_ports rx_clk0]
create_clock -name rx_clk1 -period 40.0 [get_ports rx_clk1]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Shift holds scan_en high, and test_mode opens the clock gates and bypasses the reset
# synchronizers so that rst_n reaches every flop straight from the pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds rst_n inactive while it shifts. Without this, its removal at every flop would
# be timed against the shift clock, which the functional flow never repairs.
set_case_analysis 1 [get_ports rst_n]

source [file dirname [info script]]/common.sdc

# Port budgets
# Every port gets a quarter of the shift period against the clock of the logic behind it.
foreach clock {clk_core clk_fab clk_can rx_clk0 rx_clk1} {
    set outside($clock) [at_mean_arrival $clock]
}
set budget 10.0

# clk_core: switch stream, Q-channel answers, reset and test controls
set core_inputs [get_ports {sw_tready rst_n test_mode scan_en}]
set core_outputs [get_ports {sw_tdata[*] sw_tkeep[*] sw_tlast sw_tvalid can_qaccept_n can_qdeny can_qactive}]
set_input_delay {*}$outside(clk_core) -max $budget $core_inputs
set_input_delay {*}$outside(clk_core) -min 0.0 $core_inputs
set_output_delay {*}$outside(clk_core) -max $budget $core_outputs
set_output_delay {*}$outside(clk_core) -min 0.0 $core_outputs

# Q-channel request
# can_qreq_n is asynchronous and lands on a synchronizer, as in functional use, so it gets one
# shift period from the pin and the input delay only marks its first flop as constrained. That
# flop is a scan flop whose D pin carries no data in shift (see below), so hold is not checked.
set_input_delay -clock clk_core 0.0 [get_ports can_qreq_n]
set_max_delay -ignore_clock_latency 40.0 -from [get_ports can_qreq_n]
set_false_path -hold -from [get_ports can_qreq_n] -to [get_pins *_reg/D]

# clk_fab: AHB-Lite and DMA pass-through
set fab_inputs [get_ports -filter "direction == input" {ahb_* dma_*}]
set fab_outputs [get_ports -filter "direction == output" {ahb_* dma_*}]
set_input_delay {*}$outside(clk_fab) -max $budget $fab_inputs
set_input_delay {*}$outside(clk_fab) -min 0.0 $fab_inputs
set_output_delay {*}$outside(clk_fab) -max $budget $fab_outputs
set_output_delay {*}$outside(clk_fab) -min 0.0 $fab_outputs

# clk_can: CAN streams
set can_inputs [get_ports {can_rx_data[*] can_rx_last[*] can_rx_valid[*] can_tx_ready[*]}]
set can_outputs [get_ports {can_rx_ready[*] can_tx_data[*] can_tx_last[*] can_tx_valid[*]}]
set_input_delay {*}$outside(clk_can) -max $budget $can_inputs
set_input_delay {*}$outside(clk_can) -min 0.0 $can_inputs
set_output_delay {*}$outside(clk_can) -max $budget $can_outputs
set_output_delay {*}$outside(clk_can) -min 0.0 $can_outputs

# rx_clk0 and rx_clk1: Ethernet receive
set_input_delay {*}$outside(rx_clk0) -max $budget [get_ports eth0_rx_*]
set_input_delay {*}$outside(rx_clk0) -min 0.0 [get_ports eth0_rx_*]
set_input_delay {*}$outside(rx_clk1) -max $budget [get_ports eth1_rx_*]
set_input_delay {*}$outside(rx_clk1) -min 0.0 [get_ports eth1_rx_*]

# Scan chains
# Chains 0 to 3 run in clk_core, then one chain each in clk_fab, clk_can, rx_clk0 and rx_clk1.
set chain_clocks {clk_core clk_core clk_core clk_core clk_fab clk_can rx_clk0 rx_clk1}
for {set chain 0} {$chain < 8} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    set_input_delay {*}$outside($clock) -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside($clock) -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside($clock) -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside($clock) -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Scan flop D pins
# Hold is not checked from a register into the D pin of a scan flop, because scan_en holds every
# SCE pin at 1 here, so each flop loads SCD and no D path carries data. Most of these paths are
# clock crossings, timed only because the five clocks are one in this mode. Paths from the ports
# and the shift paths into SCD keep their checks. scripts/shift_capture_check.tcl proves for every
# pin named here that its flop selects SCD while scan_en is high.
set_false_path -hold -from [all_registers -clock_pins] -to [get_pins *_reg/D]
