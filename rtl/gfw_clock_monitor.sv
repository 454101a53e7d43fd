// Stopped-clock detection and hold of one Ethernet port.
// We watch the rx toggle flop through a synchronizer. Eight core cycles without a change
// declare the clock stopped, and 64 changes with no such gap declare it running again. The
// port is held while the clock is not running or the port is disabled, and a frame that is
// open when the hold begins is reported once as truncated, in the cycle after. Each stop also
// flips a toggle that tells the rx domain, once its clock runs again, that the MAC restarts at
// a frame boundary.
module gfw_clock_monitor (
  input  logic clk,
  input  logic rst_n,
  input  logic rx_toggle,
  input  logic eth_enable,
  input  logic frame_open,
  output logic hold,
  output logic port_up,
  output logic truncated,
  output logic stop_toggle
);

  localparam int QUIET_LIMIT = 7;
  localparam int CLEAN_TOGGLES = 64;
  localparam int MIN_HOLD = 3;

  // toggle crossing
  logic toggle_core;
  logic toggle_seen;
  logic change;

  gfw_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_toggle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(rx_toggle),
    .q(toggle_core)
  );

  assign change = toggle_core ^ toggle_seen;

  // gap and clean-run counters
  logic [2:0] quiet;
  logic [6:0] toggles;
  logic       gap;
  logic       running;

  assign gap = !change && (quiet == 3'(QUIET_LIMIT));
  assign running = toggles == 7'(CLEAN_TOGGLES);

  // A gap clears the clean-run count and only a change ends it, so the first cycle of each gap
  // is the only one that finds toggles counted. A stop needs two changes since the last one,
  // so that at least one rx edge has sampled the previous stop toggle flip. With one change, a
  // second stop could flip the toggle back before the rx domain saw it, and the restart that
  // sets the frame-boundary flag was lost.
  logic stop;

  assign stop = gap && (toggles >= 7'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      quiet <= '0;
      toggles <= '0;
      stop_toggle <= 1'b0;
    end else begin
      stop_toggle <= stop_toggle ^ stop;

      toggle_seen <= toggle_core;

      if (change) begin
        quiet <= '0;
      end else if (!gap) begin
        quiet <= quiet + 3'd1;
      end

      if (gap) begin
        toggles <= '0;
      end else if (change && !running) begin
        toggles <= toggles + 7'd1;
      end
    end
  end

  // hold
  // A disable pulse still holds the port for four cycles, because the crossing FIFO needs
  // three read cycles of flush before its write side leaves reset.
  logic       hold_next;
  logic       hold_before;
  logic [1:0] hold_age;

  assign hold_next = gap || !running || !eth_enable || (hold && (hold_age != 2'(MIN_HOLD)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b1;
      hold_before <= 1'b1;
      hold_age <= '0;
      port_up <= 1'b0;
      truncated <= 1'b0;
    end else begin
      hold <= hold_next;
      hold_before <= hold;
      port_up <= !hold_next;
      truncated <= hold && !hold_before && frame_open;

      if (!hold) begin
        hold_age <= '0;
      end else if (hold_age != 2'(MIN_HOLD)) begin
        hold_age <= hold_age + 2'd1;
      end
    end
  end

endmodule
