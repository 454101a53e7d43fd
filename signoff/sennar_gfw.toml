# Sennar-GFW sign-off: the implementation's files, modes, macros and crossings
include = ["signoff/sennar_gfw.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/sennar_gfw/1_synth.v"
odb = "build/sennar_gfw/6_final.odb"
gds = "build/sennar_gfw/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { HOLD_TEST_CONTROLS = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs: run-time views written by flow/macro_views.tcl, typical only at every corner
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { slow = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib", typical = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib", fast = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib" }
model = ["models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { slow = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib", typical = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib", fast = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib" }
model = ["models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["*.macro/addr0*", "*.macro/addr1*", "*.macro/wmask0*"]
reason = "The kit's SRAM views limit these pins to 0.04 ns, the end of their characterized range, which no driver meets at the slow corner. They are held to the SDC's design-wide 1.0 ns instead."

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace every flop and the chains are stitched after global placement, so the synthesized netlist has neither."

[[allow]]
what = "unread_input"
names = ["ahb_hprot", "ahb_hburst", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "The AHB-Lite slave ignores protection, burst and lock, as the interface states, and takes NONSEQ and SEQ alike, so htrans[1] alone marks a transfer."

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "u_eth*.hold_reg"]
modes = ["func"]
reason = "rst_n is asserted asynchronously in every domain and released through each domain's own gfw_reset_sync. The core's hold flop of an Ethernet port asserts that port's rx reset the same way."

[[crossing]]
scheme = "synchroniser"
from = ["can_qreq_n"]
reason = "The Q-channel request comes from the CAN clock generator, asynchronous to clk_core, and lands on a gfw_sync."

[[crossing]]
scheme = "synchroniser"
from = ["*.u_fifo.head_gray*", "*.u_fifo.head_binary*", "*.u_fifo.u_write_pointer_sync.d*"]
reason = "Gray pointers of the gfw_async_fifo instances, each passed through a two-flop gfw_sync. Synthesis merges the top bit of the binary read pointer with the equal Gray bit."

[[crossing]]
scheme = "synchroniser"
from = ["req_toggle_reg", "rsp_toggle_reg", "irq_level_reg", "u_eth*.stop_toggle_reg", "u_buffer.g_can[*].u_tx.done_toggle_reg", "u_can_power.answer_busy_reg", "u_can_power.answer_idle_reg", "u_can_power.quiesce_request_reg", "u_eth*.rx_toggle_reg", "u_eth*.u_rx.busy_reg"]
reason = "Toggles and slow levels, one bit each, passed through a gfw_sync: the AHB request and answer toggles, the interrupt level, the Ethernet rx stop toggle, the CAN transmit done toggle, the Q-channel handshake and the rx clock monitor's toggle."

[[crossing]]
scheme = "qualified"
from = ["*.u_fifo.storage*"]
reason = "FIFO words, written before the Gray write pointer moves and read only once the synchronized pointer shows them."

[[crossing]]
scheme = "qualified"
from = ["req_write_reg", "req_addr*", "req_strobe*", "req_wdata*", "rsp_error_reg", "rsp_rdata*"]
reason = "AHB request and answer data, held in the sending domain from its toggle's flip until the other side answers, and taken only when the synchronized toggle flips."
