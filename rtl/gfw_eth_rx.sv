// Ethernet byte packer and its crossing FIFO into clk_core.
// Registered beats are packed little-endian into 32-bit words, two zero bytes ahead of the
// first byte of each frame. A beat that completes a word while the FIFO is full cuts the frame,
// and an error word then closes it as soon as there is room. After a port reset, beats are
// discarded until the frame-boundary flag shows that a new frame starts.
module gfw_eth_rx (
  input  logic        rx_clk,
  input  logic        rx_line_rst_n,
  input  logic        rx_port_rst_n,
  input  logic [7:0]  rx_tdata,
  input  logic        rx_tvalid,
  input  logic        rx_tlast,
  input  logic        rx_tuser,
  output logic        rx_toggle,
  input  logic        stop_toggle,

  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        flush,
  output logic        word_valid,
  output logic [35:0] word_data,
  input  logic        word_ready,
  output logic        word_pending
);

  // stops seen by the core
  // The toggle only flips while rx_clk is stopped, so the rx flops see the change two or three
  // edges after the restart and long before the port is released.
  logic stop_rx;
  logic stop_seen;
  logic restart;

  gfw_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_stop_sync (
    .clk(rx_clk),
    .rst_n(rx_line_rst_n),
    .d(stop_toggle),
    .q(stop_rx)
  );

  assign restart = stop_rx ^ stop_seen;

  // input register and the flops that only rst_n resets
  // The input register keeps running while the port is held, because the boundary flag
  // must see every beat. The MAC restarts at a frame boundary after a stop, so a restart sets
  // the flag over any beat in flight, and the tail of a cut frame that follows clears it again.
  logic       beat_valid;
  logic [7:0] beat_data;
  logic       beat_last;
  logic       beat_error;
  logic       boundary;
  logic       boundary_next;

  assign boundary_next = restart ? 1'b1 : (beat_valid ? beat_last : boundary);

  always_ff @(posedge rx_clk or negedge rx_line_rst_n) begin
    if (!rx_line_rst_n) begin
      beat_valid <= 1'b0;
      beat_data <= '0;
      beat_last <= 1'b0;
      beat_error <= 1'b0;
      boundary <= 1'b1;
      rx_toggle <= 1'b0;
      stop_seen <= 1'b0;
    end else begin
      beat_valid <= rx_tvalid;
      beat_data <= rx_tdata;
      beat_last <= rx_tlast;
      beat_error <= rx_tuser;
      rx_toggle <= !rx_toggle;
      stop_seen <= stop_rx;
      boundary <= boundary_next;
    end
  end

  // packing
  logic        frame_active;
  logic [1:0]  lane;
  logic [23:0] assembly;
  logic [1:0]  overrun_pending;
  logic        busy;

  logic        accept;
  logic [1:0]  beat_lane;
  logic        word_done;
  logic [31:0] packed_data;
  logic        fifo_full;
  logic        data_write;
  logic        overrun;
  logic        error_write;
  logic        fifo_write;
  logic [35:0] fifo_word;
  logic        frame_active_next;
  logic [1:0]  overrun_pending_next;
  logic        beat_waits_next;

  assign accept = beat_valid && (frame_active || boundary);
  assign beat_lane = frame_active ? lane : 2'd2;
  assign word_done = (beat_lane == 2'd3) || beat_last;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      if (2'(index) == beat_lane) begin
        packed_data[8*index +: 8] = beat_data;
      end else if ((2'(index) < beat_lane) && frame_active) begin
        packed_data[8*index +: 8] = assembly[8*index +: 8];
      end else begin
        packed_data[8*index +: 8] = 8'h00;
      end
    end
  end

  // Data words wait behind a pending error word, so a frame that starts while one is pending
  // overruns as well and gets its own error word.
  assign data_write = accept && word_done && (overrun_pending == 2'd0) && !fifo_full;
  assign overrun = accept && word_done && ((overrun_pending != 2'd0) || fifo_full);
  assign error_write = (overrun_pending != 2'd0) && !fifo_full;
  assign fifo_write = data_write || error_write;

  // An error word carries its kind in the byte field: 0 for a frame ending with tuser, 1 for
  // an overrun.
  always_comb begin
    if (error_write) begin
      fifo_word = {1'b1, 1'b1, 2'd1, 32'h0};
    end else if (beat_last && beat_error) begin
      fifo_word = {1'b1, 1'b1, 2'd0, packed_data};
    end else begin
      fifo_word = {beat_last, 1'b0, beat_lane, packed_data};
    end
  end

  always_comb begin
    frame_active_next = frame_active;
    if (accept) begin
      frame_active_next = !beat_last && !overrun;
    end
  end

  always_comb begin
    overrun_pending_next = overrun_pending;
    if (overrun && !error_write && (overrun_pending != 2'd3)) begin
      overrun_pending_next = overrun_pending + 2'd1;
    end else if (error_write && !overrun) begin
      overrun_pending_next = overrun_pending - 2'd1;
    end
  end

  // Busy marks a frame in progress from the edge that registers its first beat to the edge
  // that writes its last word or error word, so a stopped clock never leaves it stale: a beat
  // that waits in the input register for the packer opens the frame, and the last write closes
  // it in the same edge that moves the write pointer.
  assign beat_waits_next = rx_tvalid && (frame_active_next || boundary_next);

  always_ff @(posedge rx_clk or negedge rx_port_rst_n) begin
    if (!rx_port_rst_n) begin
      frame_active <= 1'b0;
      lane <= '0;
      assembly <= '0;
      overrun_pending <= '0;
      busy <= 1'b0;
    end else begin
      frame_active <= frame_active_next;
      overrun_pending <= overrun_pending_next;
      busy <= frame_active_next || (overrun_pending_next != 2'd0) || beat_waits_next;
      if (accept) begin
        lane <= beat_lane + 2'd1;
      end

      // Lanes are written by a decoded enable rather than a variable part-select, because
      // Yosys writes the latter as a select with a negative base that Verilator misreads.
      for (int index = 0; index < 3; index++) begin
        if (accept && (2'(index) == beat_lane)) begin
          assembly[8*index +: 8] <= beat_data;
        end
      end
    end
  end

  // crossing
  logic fifo_empty;
  logic busy_core;

  gfw_async_fifo #(
    .WIDTH(36),
    .DEPTH(8)
  ) u_fifo (
    .wr_clk(rx_clk),
    .wr_rst_n(rx_port_rst_n),
    .wr_valid(fifo_write),
    .wr_data(fifo_word),
    .wr_full(fifo_full),
    .rd_clk(clk_core),
    .rd_rst_n(core_rst_n),
    .rd_flush(flush),
    .rd_valid(word_valid),
    .rd_data(word_data),
    .rd_ready(word_ready),
    .rd_empty(fifo_empty)
  );

  // Busy falls in the edge that moves the write pointer for the frame's last word, and the two
  // synchronizers can resolve that edge one core cycle apart. The core therefore holds busy one
  // cycle past its synchronized fall, so it never sees the frame closed before the pointer that
  // carries its last word.
  logic busy_core_tail;

  gfw_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_busy_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(busy),
    .q(busy_core)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy_core_tail <= 1'b0;
    end else begin
      busy_core_tail <= busy_core;
    end
  end

  assign word_pending = busy_core || busy_core_tail || !fifo_empty;

endmodule
