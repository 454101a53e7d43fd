// Self-checking top-level testbench of sennar_gfw, driven by the case scripts in tests/cases
`timescale 1ns/1ps

module sennar_gfw_tb;

  // Each run plays tests/cases/NAME.hex (NAME from +test=NAME). A script is a list of 32-bit
  // commands: AHB accesses with expected values, messages queued to the CAN and Ethernet
  // drivers together with the packets they must produce, clock stops, resets and checks.
  // The packets that leave the block are collected per destination and compared with the
  // expected ones as multisets, with order kept per source on the switch stream.

  localparam int SCRIPT_WORDS = 1 << 19;
  localparam int DESTS = 9;
  localparam int SOURCES = 10;

  // commands
  localparam logic [7:0] OP_AHB_WRITE = 8'h01;
  localparam logic [7:0] OP_AHB_READ = 8'h02;
  localparam logic [7:0] OP_AHB_SIZED = 8'h03;
  localparam logic [7:0] OP_WAIT = 8'h04;
  localparam logic [7:0] OP_CAN_SEND = 8'h05;
  localparam logic [7:0] OP_ETH_SEND = 8'h06;
  localparam logic [7:0] OP_ETH_PAUSE = 8'h07;
  localparam logic [7:0] OP_EXPECT = 8'h08;
  localparam logic [7:0] OP_WAIT_IDLE = 8'h09;
  localparam logic [7:0] OP_CHECK = 8'h0A;
  localparam logic [7:0] OP_CAN_READY = 8'h0B;
  localparam logic [7:0] OP_SW_READY = 8'h0C;
  localparam logic [7:0] OP_RESET = 8'h0D;
  localparam logic [7:0] OP_WAIT_INIT = 8'h0E;
  localparam logic [7:0] OP_MARK = 8'h0F;
  localparam logic [7:0] OP_CAN_REPEAT = 8'h10;
  localparam logic [7:0] OP_END = 8'h11;
  localparam logic [7:0] OP_QCHANNEL = 8'h12;
  localparam logic [7:0] OP_AHB_POLL = 8'h14;
  localparam logic [7:0] OP_QCHANNEL_CHECK = 8'h15;
  localparam logic [7:0] OP_SCRAMBLE = 8'h16;
  localparam logic [7:0] OP_RESET_CAN = 8'h17;
  localparam logic [7:0] OP_AHB_SAVE = 8'h18;
  localparam logic [7:0] OP_AHB_DIFF = 8'h19;
  localparam logic [7:0] OP_SYNC_TICK = 8'h1A;
  localparam logic [7:0] OP_WAIT_TICK = 8'h1B;
  localparam logic [7:0] OP_RESET_AHB = 8'h1C;
  localparam logic [7:0] OP_RESET_ETH = 8'h1D;
  localparam logic [7:0] OP_AHB_WRITE_TIMED = 8'h1E;
  localparam logic [7:0] OP_SETUP = 8'h20;
  localparam logic [7:0] OP_AHB_SUM = 8'h21;
  localparam logic [7:0] OP_IRQ = 8'h22;
  localparam logic [7:0] OP_CAN_VALID = 8'h23;
  localparam logic [7:0] OP_WORD_GAP = 8'h24;
  localparam logic [7:0] OP_RESET_QCHANNEL = 8'h25;

  // Clocks

  real core_period = 13.333;
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_can = 1'b0;
  logic rx_clk0 = 1'b0;
  logic rx_clk1 = 1'b0;
  logic can_clock_on = 1'b1;
  logic [1:0] rx_clock_on = 2'b11;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 13.333;
  end

  always begin
    #(core_period / 2.0);
    clk_core = ~clk_core;
  end

  always begin
    #10.0;
    clk_fab = ~clk_fab;
  end

  // The CAN clock generator gates its clock low only.
  always begin
    if (can_clock_on || clk_can) begin
      #12.5;
      clk_can = ~clk_can;
    end else begin
      wait (can_clock_on);
    end
  end

  // Receive clocks stop at whatever level they have when the PHY loses its link. While
  // stopped, a request gives one whole cycle, with its rising edge 20 ns after the request.
  logic [1:0] rx_clock_edge = 2'b00;
  realtime rx_last_rise [2] = '{default: 0.0};

  always begin
    if (rx_clock_on[0]) begin
      #20.0;
      rx_clk0 = ~rx_clk0;
    end else if (rx_clock_edge[0]) begin
      rx_clock_edge[0] = 1'b0;
      rx_clk0 = 1'b0;
      #20.0;
      rx_clk0 = 1'b1;
      #20.0;
      rx_clk0 = 1'b0;
    end else begin
      wait (rx_clock_on[0] || rx_clock_edge[0]);
    end
  end

  always begin
    if (rx_clock_on[1]) begin
      #20.0;
      rx_clk1 = ~rx_clk1;
    end else if (rx_clock_edge[1]) begin
      rx_clock_edge[1] = 1'b0;
      rx_clk1 = 1'b0;
      #20.0;
      rx_clk1 = 1'b1;
      #20.0;
      rx_clk1 = 1'b0;
    end else begin
      wait (rx_clock_on[1] || rx_clock_edge[1]);
    end
  end

  always @(posedge rx_clk0)
    rx_last_rise[0] = $realtime;

  always @(posedge rx_clk1)
    rx_last_rise[1] = $realtime;

  longint core_cycles = 0;
  always @(posedge clk_core)
    core_cycles <= core_cycles + 1;

  // Ports

  logic rst_n = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic ahb_hmastlock = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic ahb_irq;
  logic [31:0] sw_tdata;
  logic [3:0] sw_tkeep;
  logic sw_tlast;
  logic sw_tvalid;
  logic sw_tready = 1'b1;
  logic [255:0] can_rx_data;
  logic [7:0] can_rx_last;
  logic [7:0] can_rx_valid;
  logic [7:0] can_rx_ready;
  logic [255:0] can_tx_data;
  logic [7:0] can_tx_last;
  logic [7:0] can_tx_valid;
  logic [7:0] can_tx_ready;
  logic [7:0] eth0_rx_tdata = '0;
  logic eth0_rx_tvalid = 1'b0;
  logic eth0_rx_tlast = 1'b0;
  logic eth0_rx_tuser = 1'b0;
  logic [7:0] eth1_rx_tdata = '0;
  logic eth1_rx_tvalid = 1'b0;
  logic eth1_rx_tlast = 1'b0;
  logic eth1_rx_tuser = 1'b0;
  logic [111:0] dma_w_in = '0;
  logic [111:0] dma_e_out;
  logic [67:0] dma_e_in = '0;
  logic [67:0] dma_w_out;
  logic can_qreq_n = 1'b0;
  logic can_qaccept_n;
  logic can_qdeny;
  logic can_qactive;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

  logic [31:0] can_rx_word [8];
  logic [7:0] can_rx_last_bit = '0;
  logic [7:0] can_rx_valid_bit = '0;
  logic [7:0] can_tx_ready_bit = '1;

  for (genvar k = 0; k < 8; k++) begin : g_can_ports
    assign can_rx_data[32 * k +: 32] = can_rx_word[k];
  end
  assign can_rx_last = can_rx_last_bit;
  assign can_rx_valid = can_rx_valid_bit;
  assign can_tx_ready = can_tx_ready_bit;

  sennar_gfw dut (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .clk_can(clk_can),
    .rx_clk0(rx_clk0),
    .rx_clk1(rx_clk1),
    .rst_n(rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ahb_irq(ahb_irq),
    .sw_tdata(sw_tdata),
    .sw_tkeep(sw_tkeep),
    .sw_tlast(sw_tlast),
    .sw_tvalid(sw_tvalid),
    .sw_tready(sw_tready),
    .can_rx_data(can_rx_data),
    .can_rx_last(can_rx_last),
    .can_rx_valid(can_rx_valid),
    .can_rx_ready(can_rx_ready),
    .can_tx_data(can_tx_data),
    .can_tx_last(can_tx_last),
    .can_tx_valid(can_tx_valid),
    .can_tx_ready(can_tx_ready),
    .eth0_rx_tdata(eth0_rx_tdata),
    .eth0_rx_tvalid(eth0_rx_tvalid),
    .eth0_rx_tlast(eth0_rx_tlast),
    .eth0_rx_tuser(eth0_rx_tuser),
    .eth1_rx_tdata(eth1_rx_tdata),
    .eth1_rx_tvalid(eth1_rx_tvalid),
    .eth1_rx_tlast(eth1_rx_tlast),
    .eth1_rx_tuser(eth1_rx_tuser),
    .dma_w_in(dma_w_in),
    .dma_e_out(dma_e_out),
    .dma_e_in(dma_e_in),
    .dma_w_out(dma_w_out),
    .can_qreq_n(can_qreq_n),
    .can_qaccept_n(can_qaccept_n),
    .can_qdeny(can_qdeny),
    .can_qactive(can_qactive),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Script, random numbers and failures

  logic [31:0] script [SCRIPT_WORDS];
  string test_name;
  int errors = 0;
  int unsigned random_state = 32'h2545F491;
  int reset_epoch = 0;
  logic monitors_on = 1'b0;
  logic reset_seen = 1'b0;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + random_word() % (high - low + 1);
  endfunction

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL at %0.1f ns (core cycle %0d): %s", $realtime, core_cycles, message);
    if (errors >= 40) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endtask

  longint watchdog_ns = 2000000;
  initial begin
    #1;
    while ($time < watchdog_ns)
      #1000;
    $display("BENCH FAIL: watchdog at %0.1f ns", $realtime);
    $display("CAN drivers busy %b, Ethernet drivers busy %b, CAN clock %s, Q-channel %s",
             can_busy, eth_busy, can_clock_on ? "on" : "off", qchannel_stopped ? "stopped" : "run");
    for (int k = 0; k < 8; k++)
      $display("CAN %0d: %0d messages queued, rx valid %b ready %b, tx valid %b ready %b", k,
               can_tail[k] - can_head[k], can_rx_valid[k], can_rx_ready[k], can_tx_valid[k],
               can_tx_ready[k]);
    $display("Ethernet: %0d and %0d items queued", eth_tail[0] - eth_head[0],
             eth_tail[1] - eth_head[1]);
    $finish;
  end

  // Scoreboard

  logic packet_trace;
  initial packet_trace = $test$plusargs("dump");

  int expected_count[string];
  int optional_count[string];
  int received_count[string];
  // Order lists are single queues of keys, filtered by destination or source when checked,
  // because Verilator mishandles arrays of queues indexed by a variable.
  string expected_order[$];
  string received_order[$];
  string switch_expected[$];
  string switch_received[$];
  logic [31:0] packet_words[$];

  function automatic string packet_key(int dest, logic [31:0] words[$]);
    string key;
    key = $sformatf("d%0d", dest);
    foreach (words[i])
      key = {key, $sformatf(" %08x", words[i])};
    return key;
  endfunction

  function automatic int key_dest(string key);
    return key.substr(1, 1).atoi();
  endfunction

  // the source is the top hex digit of word 1 of a switch packet
  function automatic int key_source(string key);
    return int'(key.substr(12, 12).atohex());
  endfunction

  // Adds the expectation block at index; returns the index after it.
  function automatic int add_expectations(int index);
    int entries;
    int dest;
    int words;
    logic optional;
    logic ordered;
    string key;
    entries = int'(script[index]);
    index++;
    for (int entry = 0; entry < entries; entry++) begin
      dest = int'(script[index][3:0]);
      words = int'(script[index][15:8]);
      optional = script[index][31];
      ordered = script[index][30];
      index++;
      packet_words.delete();
      for (int i = 0; i < words; i++)
        packet_words.push_back(script[index + i]);
      index += words;
      key = packet_key(dest, packet_words);
      if (packet_trace)
        $display("%0.1f ns (core cycle %0d): expect %s", $realtime, core_cycles, key);
      if (optional) begin
        optional_count[key] = optional_count.exists(key) ? optional_count[key] + 1 : 1;
      end else begin
        expected_count[key] = expected_count.exists(key) ? expected_count[key] + 1 : 1;
        if (ordered)
          expected_order.push_back(key);
        if (dest == 8 && words >= 2)
          switch_expected.push_back(key);
      end
    end
    return index;
  endfunction

  function automatic int skip_expectations(int index);
    int entries;
    entries = int'(script[index]);
    index++;
    for (int entry = 0; entry < entries; entry++)
      index += 1 + int'(script[index][15:8]);
    return index;
  endfunction

  // The callers keep the order lists: Verilator loses a push_back to an indexed queue made
  // inside a function.
  function automatic string record_packet(int dest, logic [31:0] words[$]);
    string key;
    key = packet_key(dest, words);
    if (packet_trace)
      $display("%0.1f ns (core cycle %0d): sent %s", $realtime, core_cycles, key);
    received_count[key] = received_count.exists(key) ? received_count[key] + 1 : 1;
    return key;
  endfunction

  task automatic check_scoreboard(logic subset, logic source_order, logic clear_only);
    int shown;
    int want;
    int got;
    int spare;
    string wanted [$];
    string got_list [$];
    int mismatch;
    shown = 0;
    if (clear_only)
      received_count.delete();
    foreach (received_count[key]) begin
      want = expected_count.exists(key) ? expected_count[key] : 0;
      spare = optional_count.exists(key) ? optional_count[key] : 0;
      if (received_count[key] > want + spare) begin
        if (shown < 12)
          fail($sformatf("packet received %0d times, expected %0d (+%0d optional): %s",
                         received_count[key], want, spare, key));
        else
          errors++;
        shown++;
      end
    end
    if (!subset && !clear_only) begin
      foreach (expected_count[key]) begin
        got = received_count.exists(key) ? received_count[key] : 0;
        if (got < expected_count[key]) begin
          if (shown < 24)
            fail($sformatf("packet missing: received %0d of %0d: %s", got, expected_count[key],
                           key));
          else
            errors++;
          shown++;
        end
      end
      for (int dest = 0; dest < DESTS; dest++) begin
        wanted.delete();
        got_list.delete();
        foreach (expected_order[i])
          if (key_dest(expected_order[i]) == dest)
            wanted.push_back(expected_order[i]);
        foreach (received_order[i])
          if (key_dest(received_order[i]) == dest)
            got_list.push_back(received_order[i]);
        if (wanted.size() != 0) begin
          if (wanted.size() != got_list.size()) begin
            fail($sformatf("destination %0d: %0d packets in order check, %0d received", dest,
                           wanted.size(), got_list.size()));
          end else begin
            mismatch = -1;
            for (int i = 0; i < wanted.size(); i++)
              if (mismatch < 0 && wanted[i] != got_list[i])
                mismatch = i;
            if (mismatch >= 0)
              fail($sformatf("destination %0d: packet %0d out of order, expected %s, got %s",
                             dest, mismatch, wanted[mismatch], got_list[mismatch]));
          end
        end
      end
      if (source_order) begin
        for (int source = 0; source < SOURCES; source++) begin
          wanted.delete();
          got_list.delete();
          foreach (switch_expected[i])
            if (key_source(switch_expected[i]) == source)
              wanted.push_back(switch_expected[i]);
          foreach (switch_received[i])
            if (key_source(switch_received[i]) == source && !optional_count.exists(switch_received[i]))
              got_list.push_back(switch_received[i]);
          if (got_list.size() == wanted.size()) begin
            mismatch = -1;
            for (int i = 0; i < wanted.size(); i++)
              if (mismatch < 0 && wanted[i] != got_list[i])
                mismatch = i;
            if (mismatch >= 0)
              fail($sformatf("switch: source %0d packet %0d out of order, expected %s, got %s",
                             source, mismatch, wanted[mismatch], got_list[mismatch]));
          end
        end
      end
    end
    expected_count.delete();
    optional_count.delete();
    received_count.delete();
    expected_order.delete();
    received_order.delete();
    switch_expected.delete();
    switch_received.delete();
  endtask

  // AHB-Lite master

  logic ahb_abort = 1'b0;
  int state_accesses = 0;

  logic ahb_immediate = 1'b0;
  realtime reset_release_ns = 0.0;

  // The address phase starts at the next clk_fab edge. Right after a reset it starts at the
  // second edge after rst_n rises, where the fabric domain leaves reset, so that it is sampled
  // at the end of the first cycle in which the slave may take a transfer.
  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata,
                              output logic response);
    int waited;
    rdata = '0;
    response = 1'b0;
    if (ahb_immediate) begin
      if ($realtime != reset_release_ns)
        fail("first AHB access after a reset placed later than the reset release");
      repeat (2)
        @(posedge clk_fab);
    end else begin
      @(posedge clk_fab);
    end
    ahb_immediate = 1'b0;
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= size;

    waited = 0;
    do begin
      @(posedge clk_fab);
      waited++;
    end while (!ahb_hreadyout && !ahb_abort && waited < 4000);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= write ? wdata : 32'h0;
    if (ahb_abort)
      return;

    waited = 0;
    do begin
      @(posedge clk_fab);
      waited++;
    end while (!ahb_hreadyout && !ahb_abort && waited < 4000);
    if (ahb_abort)
      return;
    if (waited >= 4000)
      fail($sformatf("AHB transfer to 0x%04x never completed", address));
    rdata = ahb_hrdata;
    response = ahb_hresp;
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic response;
    ahb_transfer(1'b1, address, 3'd2, data, unused, response);
    if (response && !ahb_abort)
      fail($sformatf("AHB write to 0x%04x answered with ERROR", address));
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    logic response;
    ahb_transfer(1'b0, address, 3'd2, 32'h0, data, response);
    if (response && !ahb_abort)
      fail($sformatf("AHB read of 0x%04x answered with ERROR", address));
  endtask

  function automatic logic items_pending();
    for (int k = 0; k < 8; k++)
      if (can_tail[k] != can_head[k])
        return 1'b1;
    return eth_tail[0] != eth_head[0] || eth_tail[1] != eth_head[1];
  endfunction

  // CAN receive drivers (CAN controllers)

  localparam int ITEMS = 4096;
  int can_items [8][ITEMS];
  int can_head [8] = '{default: 0};
  int can_tail [8] = '{default: 0};
  logic [7:0] can_busy = '0;
  logic [7:0] can_want = '0;

  for (genvar k = 0; k < 8; k++) begin : g_can_driver
    always begin
      int index;
      int words;
      int repeats;
      int gap;
      int epoch;
      int position;
      @(posedge clk_core);
      if (can_tail[k] != can_head[k] && rst_n) begin
        index = can_items[k][can_head[k] % ITEMS];
        can_head[k] = can_head[k] + 1;
        can_busy[k] = 1'b1;
        epoch = reset_epoch;
        repeats = script[index][31:24] == OP_CAN_REPEAT ? int'(script[index][15:0]) : 1;
        gap = script[index][31:24] == OP_CAN_REPEAT ? 0 : int'(script[index][15:0]);
        words = int'(script[index + 1]);

        // The gap is bus time in 25 ns steps, so it runs on while the clock is gated.
        #(25.0 * gap);
        can_want[k] = 1'b1;
        @(posedge clk_can);
        for (int copy = 0; copy < repeats && epoch == reset_epoch; copy++) begin
          position = 0;
          while (position < words && epoch == reset_epoch) begin
            can_rx_word[k] <= script[index + 2 + position];
            can_rx_last_bit[k] <= position == words - 1;
            can_rx_valid_bit[k] <= 1'b1;
            @(posedge clk_can);
            if (can_rx_ready[k] && epoch == reset_epoch)
              position++;
          end
          if (epoch == reset_epoch && script[index][31:24] == OP_CAN_SEND)
            void'(add_expectations(index + 2 + words));
        end
        can_rx_valid_bit[k] <= 1'b0;
        can_rx_last_bit[k] <= 1'b0;
        can_want[k] = 1'b0;
        can_busy[k] = 1'b0;
      end else if (!rst_n) begin
        can_rx_valid_bit[k] <= 1'b0;
      end
    end
  end

  // Receive backpressure, reported with the workload figure
  longint can_offered [8];
  longint can_stalled [8];
  always @(posedge clk_can) begin
    for (int k = 0; k < 8; k++) begin
      if (can_rx_valid[k])
        can_offered[k] <= can_offered[k] + 1;
      if (can_rx_valid[k] && !can_rx_ready[k])
        can_stalled[k] <= can_stalled[k] + 1;
    end
  end

  // CAN transmit monitors (CAN controllers)

  logic [7:0] can_ready_hold = '0;
  logic can_ready_random = 1'b0;

  // Longest gap between two words of a packet, in core cycles, while the script keeps every
  // ready high; 0 leaves it unchecked.
  longint word_gap_limit = 0;

  for (genvar k = 0; k < 8; k++) begin : g_can_monitor
    always begin
      logic [31:0] words[$];
      logic waiting = 1'b0;
      logic [31:0] held_word;
      logic held_last;
      int epoch = 0;
      longint word_cycle = 0;
      @(posedge clk_can);
      // clk_can may have been gated through the whole reset, so the epoch tells it
      if (!rst_n || !monitors_on || epoch != reset_epoch) begin
        words.delete();
        waiting = 1'b0;
        epoch = reset_epoch;
      end else begin
        if (waiting && (!can_tx_valid[k] || can_tx_data[32 * k +: 32] != held_word
                        || can_tx_last[k] != held_last))
          fail($sformatf("CAN %0d transmit: valid or data changed while waiting for ready", k));
        if (can_tx_valid[k] && can_tx_ready[k]) begin
          if (words.size() != 0 && word_gap_limit != 0
              && core_cycles - word_cycle > word_gap_limit)
            fail($sformatf("CAN %0d transmit: word %0d came %0d core cycles after word %0d",
                           k, words.size(), core_cycles - word_cycle, words.size() - 1));
          word_cycle = core_cycles;
          words.push_back(can_tx_data[32 * k +: 32]);
          if (can_tx_last[k]) begin
            received_order.push_back(record_packet(k, words));
            words.delete();
          end
        end
        waiting = can_tx_valid[k] && !can_tx_ready[k];
        held_word = can_tx_data[32 * k +: 32];
        held_last = can_tx_last[k];
      end
      if (can_ready_hold[k])
        can_tx_ready_bit[k] <= 1'b0;
      else if (can_ready_random)
        can_tx_ready_bit[k] <= random_word() % 4 != 0;
      else
        can_tx_ready_bit[k] <= 1'b1;
    end
  end

  // Switch stream monitor

  logic sw_ready_hold = 1'b0;
  logic sw_ready_random = 1'b0;
  int output_quiet = 0;

  always begin
    logic [31:0] words[$];
    logic waiting = 1'b0;
    logic [31:0] held_data;
    logic [3:0] held_keep;
    logic held_last;
    int length;
    logic [3:0] keep;
    string key;
    longint word_cycle = 0;
    @(posedge clk_core);
    if ((sw_tvalid && sw_tready) || (can_tx_valid & can_tx_ready) != 0)
      output_quiet = 0;
    else
      output_quiet++;
    if (!rst_n || !monitors_on) begin
      words.delete();
      waiting = 1'b0;
    end else begin
      if (waiting && (!sw_tvalid || sw_tdata != held_data || sw_tkeep != held_keep
                      || sw_tlast != held_last))
        fail("switch stream: valid or data changed while waiting for ready");
      if (sw_tvalid && sw_tready) begin
        if (words.size() != 0 && word_gap_limit != 0 && core_cycles - word_cycle > word_gap_limit)
          fail($sformatf("switch stream: word %0d came %0d core cycles after word %0d",
                         words.size(), core_cycles - word_cycle, words.size() - 1));
        word_cycle = core_cycles;
        words.push_back(sw_tdata);
        if (words.size() >= 2) begin
          length = int'(words[1][6:0]);
          keep = 4'hF;
          if (sw_tlast && words.size() > 2 && length % 4 != 0)
            keep = 4'((1 << (length % 4)) - 1);
          if (sw_tkeep != keep)
            fail($sformatf("switch stream: tkeep %h on word %0d of a %0d-byte message",
                           sw_tkeep, words.size() - 1, length));
        end else if (sw_tkeep != 4'hF) begin
          fail("switch stream: tkeep not 1111 on word 0");
        end
        if (sw_tlast) begin
          key = record_packet(8, words);
          received_order.push_back(key);
          switch_received.push_back(key);
          words.delete();
        end
      end
      waiting = sw_tvalid && !sw_tready;
      held_data = sw_tdata;
      held_keep = sw_tkeep;
      held_last = sw_tlast;
    end
    if (sw_ready_hold)
      sw_tready <= 1'b0;
    else if (sw_ready_random)
      sw_tready <= random_word() % 3 != 0;
    else
      sw_tready <= 1'b1;
  end

  // Nothing is accepted or sent while the block is in reset. Each domain is judged from the
  // second edge of its clock after rst_n falls: a flop whose reset synchronizer starts low
  // sees no falling edge in simulation and takes its reset value at the first clock edge.
  logic core_in_reset = 1'b0;
  always @(posedge clk_core) begin
    if (reset_seen && !rst_n && core_in_reset) begin
      if (sw_tvalid)
        fail("sw_tvalid high during reset");
    end
    core_in_reset <= reset_seen && !rst_n;
  end

  logic fab_in_reset = 1'b0;
  always @(posedge clk_fab) begin
    if (reset_seen && !rst_n && fab_in_reset && ahb_hreadyout !== 1'b1)
      fail("ahb_hreadyout low during reset");
    fab_in_reset <= reset_seen && !rst_n;
  end

  logic can_in_reset = 1'b0;
  always @(posedge clk_can) begin
    if (reset_seen && !rst_n && can_in_reset) begin
      if (can_rx_ready != 0)
        fail($sformatf("can_rx_ready %b during reset", can_rx_ready));
      if (can_tx_valid != 0)
        fail($sformatf("can_tx_valid %b during reset", can_tx_valid));
    end
    can_in_reset <= reset_seen && !rst_n;
  end

  // Ethernet MACs

  int eth_items [2][ITEMS];
  int eth_head [2] = '{default: 0};
  int eth_tail [2] = '{default: 0};
  logic [1:0] eth_busy = '0;
  int eth_beats [2];

  task automatic eth_drive(int port, logic [7:0] data, logic valid, logic last, logic user);
    if (port == 0) begin
      eth0_rx_tdata <= data;
      eth0_rx_tvalid <= valid;
      eth0_rx_tlast <= last;
      eth0_rx_tuser <= user;
    end else begin
      eth1_rx_tdata <= data;
      eth1_rx_tvalid <= valid;
      eth1_rx_tlast <= last;
      eth1_rx_tuser <= user;
    end
  endtask

  task automatic eth_edge(int port);
    if (port == 0)
      @(posedge rx_clk0);
    else
      @(posedge rx_clk1);
  endtask

  // Stops the receive clock at a random phase after the current edge, and restarts it
  // stop[21:0] ps later. A nonzero stop[31:22] gives the stopped clock one more rising edge,
  // that many ns after its last one, which splits the stop in two. With edges at 0 or more,
  // exactly that many rising edges follow the current one, and the clock stops low or, after
  // at least one of them, high.
  task automatic eth_stop(int port, logic [31:0] stop, int edges = -1);
    realtime restart_ns;
    if (edges < 0) begin
      #(real'(random_range(0, 39000)) / 1000.0);
    end else if (edges > 0 && random_range(0, 1) == 1) begin
      // cleared in the low half cycle, so the next rising edge is the last
      for (int i = 1; i < edges; i++)
        eth_edge(port);
      #(real'(random_range(21000, 39000)) / 1000.0);
    end else begin
      for (int i = 0; i < edges; i++)
        eth_edge(port);
      #(real'(random_range(1000, 19000)) / 1000.0);
    end
    rx_clock_on[port] = 1'b0;
    restart_ns = $realtime + real'(stop[21:0]) / 1000.0;
    if (stop[31:22] != 0) begin
      // the half cycle in flight ends first
      #20.0;
      #(rx_last_rise[port] + real'(stop[31:22]) - 20.0 - $realtime);
      rx_clock_edge[port] = 1'b1;
      #40.0;
    end
    #(restart_ns - $realtime);
    rx_clock_on[port] = 1'b1;
  endtask

  for (genvar p = 0; p < 2; p++) begin : g_eth_driver
    always begin
      int index;
      int bytes;
      int gap;
      int stop_after;
      int stop_edges;
      int sent;
      logic [31:0] stop_ps;
      logic user;
      logic [7:0] value;
      eth_edge(p);
      if (eth_tail[p] != eth_head[p]) begin
        index = eth_items[p][eth_head[p] % ITEMS];
        eth_head[p] = eth_head[p] + 1;
        eth_busy[p] = 1'b1;
        eth_beats[p] = 0;
        if (script[index][31:24] == OP_ETH_PAUSE) begin
          for (int i = 0; i < int'(script[index + 1]); i++)
            eth_edge(p);
          if (script[index + 2] != 0)
            eth_stop(p, script[index + 2]);
        end else begin
          gap = int'(script[index][15:0]);
          bytes = int'(script[index + 1][15:0]);
          user = script[index + 1][16];
          // stop_after[31] asks for an exact stop, stop_after[30:24] edges after the last byte
          stop_after = int'(script[index + 2][15:0]);
          stop_edges = script[index + 2][31] ? int'(script[index + 2][30:24]) : -1;
          stop_ps = script[index + 3];
          for (int i = 0; i < gap; i++)
            eth_edge(p);
          sent = stop_after != 0 ? stop_after : bytes;
          for (int i = 0; i < sent; i++) begin
            value = script[index + 4 + i / 4][8 * (i % 4) +: 8];
            eth_drive(p, value, 1'b1, i == bytes - 1, user && i == bytes - 1);
            eth_edge(p);
            eth_beats[p] = i + 1;
          end
          eth_drive(p, 8'h00, 1'b0, 1'b0, 1'b0);
          if (stop_after != 0)
            eth_stop(p, stop_ps, stop_edges);
          void'(add_expectations(index + 4 + (bytes + 3) / 4));
        end
        eth_busy[p] = 1'b0;
      end
    end
  end

  // CAN clock generator: the controller side of the Q-channel

  int qchannel_mode = 0;
  int qchannel_channel = 0;
  int qchannel_offset = 0;
  int qchannel_stops = 0;
  int qchannel_denials = 0;
  int qchannel_placed [8] = '{default: 0};

  function automatic logic transfer_valid(logic transmit, int channel);
    return transmit ? can_tx_valid[channel] : can_rx_valid[channel];
  endfunction
  logic qchannel_stopped = 1'b1;

  task automatic core_wait(int cycles);
    for (int i = 0; i < cycles; i++)
      @(posedge clk_core);
  endtask

  always begin
    int waited;
    int epoch;
    @(posedge clk_core);
    epoch = reset_epoch;
    if (qchannel_stopped) begin
      // Wake on can_qactive or on a bus that wants to send (a message queued in a controller,
      // or a valid raised at the last edge before the gate), after a random delay under 32.
      if (rst_n && (can_qactive || can_want != 0 || can_rx_valid != 0)) begin
        core_wait(random_range(0, 28));
        if (epoch == reset_epoch) begin
          can_clock_on = 1'b1;
          can_qreq_n <= 1'b1;
          waited = 0;
          while (!can_qaccept_n && waited < 2000 && epoch == reset_epoch) begin
            @(posedge clk_core);
            waited++;
          end
          if (waited >= 2000)
            fail("Q-channel: can_qaccept_n stayed low after the request was withdrawn");
          if (epoch == reset_epoch)
            qchannel_stopped = 1'b0;
        end
      end
    end else if (qchannel_mode != 0 && rst_n) begin
      // Place the request: at random, or at an offset into a transfer of one channel.
      if (qchannel_mode == 1) begin
        core_wait(random_range(4, 60));
      end else begin
        // the offset counts clk_can cycles from the first word of the next transfer
        waited = 0;
        while (transfer_valid(qchannel_mode == 3, qchannel_channel) && waited < 400) begin
          @(posedge clk_can);
          waited++;
        end
        while (!transfer_valid(qchannel_mode == 3, qchannel_channel) && waited < 800) begin
          @(posedge clk_can);
          waited++;
        end
        for (int i = 0; i < qchannel_offset; i++)
          @(posedge clk_can);
        if (waited < 800)
          qchannel_placed[qchannel_offset] = qchannel_placed[qchannel_offset] + 1;
        qchannel_offset = (qchannel_offset + 1) % 8;
        @(posedge clk_core);
      end
      if (epoch == reset_epoch && rst_n) begin
        can_qreq_n <= 1'b0;
        waited = 0;
        while (can_qaccept_n && !can_qdeny && waited < 4000 && epoch == reset_epoch) begin
          @(posedge clk_core);
          waited++;
        end
        if (waited >= 4000)
          fail("Q-channel: request neither accepted nor denied within 4000 core cycles");
        if (epoch == reset_epoch && !can_qaccept_n) begin
          qchannel_stops++;
          qchannel_stopped = 1'b1;
          core_wait(random_range(0, 3));
          can_clock_on = 1'b0;
        end else if (epoch == reset_epoch) begin
          qchannel_denials++;
          can_qreq_n <= 1'b1;
          waited = 0;
          while (can_qdeny && waited < 2000 && epoch == reset_epoch) begin
            @(posedge clk_core);
            waited++;
          end
          if (waited >= 2000)
            fail("Q-channel: can_qdeny stayed high after the request was withdrawn");
        end
      end
    end
  end

  // Resets

  // The CAN controllers and the clock generator share rst_n, the MACs do not.
  task automatic apply_reset(int unsigned length_ns);
    reset_seen = 1'b1;
    rst_n = 1'b0;
    reset_epoch++;
    ahb_abort = 1'b1;
    for (int k = 0; k < 8; k++)
      can_head[k] = can_tail[k];
    can_rx_valid_bit = '0;
    can_rx_last_bit = '0;
    can_qreq_n = 1'b0;
    qchannel_stopped = 1'b1;
    if (random_word() % 2 == 0)
      can_clock_on = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    #(real'(length_ns));
    rst_n = 1'b1;
    reset_release_ns = $realtime;
    ahb_abort = 1'b0;
    monitors_on = 1'b1;
  endtask

  // Inputs driven at random before the first reset, so that it starts from an unknown state.
  task automatic scramble(int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk_core);
      ahb_hsel <= random_word() % 2 == 0;
      ahb_haddr <= 16'(random_word());
      ahb_htrans <= 2'(random_word());
      ahb_hwrite <= random_word() % 2 == 0;
      ahb_hwdata <= random_word();
      for (int k = 0; k < 8; k++)
        can_rx_word[k] <= random_word();
      can_rx_valid_bit <= 8'(random_word());
      can_rx_last_bit <= 8'(random_word());
      can_tx_ready_bit <= 8'(random_word());
      sw_tready <= random_word() % 2 == 0;
      eth_drive(0, 8'(random_word()), random_word() % 2 == 0, random_word() % 2 == 0, 1'b0);
      eth_drive(1, 8'(random_word()), random_word() % 2 == 0, random_word() % 2 == 0, 1'b0);
      can_qreq_n <= random_word() % 2 == 0;
      dma_w_in <= {random_word(), random_word(), random_word(), 16'(random_word())};
      dma_e_in <= {random_word(), random_word(), 4'(random_word())};
    end
    @(posedge clk_core);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    can_rx_valid_bit <= '0;
    can_rx_last_bit <= '0;
    eth_drive(0, 8'h00, 1'b0, 1'b0, 1'b0);
    eth_drive(1, 8'h00, 1'b0, 1'b0, 1'b0);
  endtask

  // DMA pass-through: each direction is its input one clk_fab cycle later.
  logic [111:0] dma_east_expected;
  logic [67:0] dma_west_expected;
  int dma_primed = 0;
  always @(posedge clk_fab) begin
    if (monitors_on && rst_n && dma_primed >= 4) begin
      if (dma_e_out !== dma_east_expected)
        fail($sformatf("dma_e_out %h, expected %h", dma_e_out, dma_east_expected));
      if (dma_w_out !== dma_west_expected)
        fail($sformatf("dma_w_out %h, expected %h", dma_w_out, dma_west_expected));
    end
    dma_primed <= rst_n && monitors_on ? dma_primed + 1 : 0;
    dma_east_expected <= dma_w_in;
    dma_west_expected <= dma_e_in;
    if (monitors_on) begin
      dma_w_in <= {random_word(), random_word(), random_word(), 16'(random_word())};
      dma_e_in <= {random_word(), random_word(), 4'(random_word())};
    end
  end

  // Sequencer

  logic [31:0] saved [16];
  longint mark_cycles [SOURCES];
  logic [31:0] mark_counts [SOURCES];
  int mark_state_accesses;
  longint mark_offered [8];
  longint mark_stalled [8];
  longint tick_origin = 0;
  longint tick_cycles = 1;

  always begin
    int pc;
    logic [7:0] op;
    logic [31:0] word;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    logic response;
    int count;
    int limit;
    longint start;
    longint decisions;
    longint cycles;
    longint idle_since;
    real rate;
    logic trace;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $finish;
    end
    for (int i = 0; i < 8; i++)
      can_rx_word[i] = '0;
    $readmemh({"tests/cases/", test_name, ".hex"}, script);
    if (script[0][31:24] != OP_SETUP) begin
      $display("BENCH FAIL: tests/cases/%s.hex is missing or does not start with SETUP", test_name);
      $finish;
    end
    trace = $test$plusargs("trace");

    // rst_n starts high and falls before the first clock edge, so the asynchronous resets
    // see an edge whatever state the flops start in
    #2.0;
    rst_n = 1'b0;
    reset_seen = 1'b1;
    pc = 0;
    forever begin
      word = script[pc];
      op = word[31:24];
      if (trace)
        $display("%0.1f ns: command %0d at word %0d", $realtime, op, pc);
      case (op)
        OP_SETUP: begin
          watchdog_ns = longint'(script[pc + 1]) * 1000;
          random_state = script[pc + 2] | 32'h1;
          pc += 3;
        end

        OP_AHB_WRITE: begin
          ahb_write(script[pc + 1][15:0], script[pc + 2]);
          pc += 3;
        end

        OP_AHB_READ: begin
          ahb_immediate = word[8];
          ahb_read(script[pc + 1][15:0], data);
          expected = script[pc + 2];
          mask = script[pc + 3];
          if (((data ^ expected) & mask) != 0)
            fail($sformatf("AHB read of 0x%04x gave 0x%08x, expected 0x%08x (mask 0x%08x)",
                           script[pc + 1][15:0], data, expected, mask));
          if (script[pc + 1][15:12] == 4'hC)
            state_accesses++;
          pc += 4;
        end

        OP_AHB_SIZED: begin
          ahb_transfer(word[8], script[pc + 1][15:0], word[2:0], script[pc + 2], data, response);
          if (response != word[9])
            fail($sformatf("AHB %0d-byte %s of 0x%04x: response %0d, expected %0d",
                           1 << word[2:0], word[8] ? "write" : "read", script[pc + 1][15:0],
                           response, word[9]));
          if (!word[8] && !word[9] && ((data ^ script[pc + 3]) & script[pc + 4]) != 0)
            fail($sformatf("AHB sized read of 0x%04x gave 0x%08x, expected 0x%08x",
                           script[pc + 1][15:0], data, script[pc + 3]));
          pc += 5;
        end

        OP_AHB_POLL: begin
          limit = int'(script[pc + 4]);
          count = 0;
          do begin
            ahb_read(script[pc + 1][15:0], data);
            count++;
          end while (((data ^ script[pc + 2]) & script[pc + 3]) != 0 && count < limit);
          if (count >= limit)
            fail($sformatf("polling 0x%04x: still 0x%08x after %0d reads, waiting for 0x%08x",
                           script[pc + 1][15:0], data, count, script[pc + 2]));
          pc += 5;
        end

        OP_AHB_SAVE: begin
          ahb_read(script[pc + 1][15:0], saved[word[3:0]]);
          pc += 2;
        end

        OP_AHB_DIFF: begin
          ahb_read(script[pc + 1][15:0], data);
          data = data - saved[word[3:0]];
          if (data < script[pc + 2] || data > script[pc + 3])
            fail($sformatf("0x%04x moved by %0d, expected %0d to %0d", script[pc + 1][15:0],
                           data, script[pc + 2], script[pc + 3]));
          pc += 4;
        end

        OP_AHB_WRITE_TIMED: begin
          start = core_cycles;
          ahb_write(script[pc + 1][15:0], script[pc + 2]);
          if (core_cycles - start > longint'(script[pc + 3]))
            fail($sformatf("AHB write to 0x%04x took %0d core cycles, limit %0d",
                           script[pc + 1][15:0], core_cycles - start, script[pc + 3]));
          pc += 4;
        end

        OP_AHB_SUM: begin
          count = int'(word[7:0]);
          expected = 0;
          for (int i = 0; i < count; i++) begin
            ahb_read(script[pc + 1 + i][15:0], data);
            expected += data;
          end
          if (expected != script[pc + 1 + count])
            fail($sformatf("sum of %0d counters from 0x%04x is %0d, expected %0d", count,
                           script[pc + 1][15:0], expected, script[pc + 1 + count]));
          pc += 2 + count;
        end

        OP_IRQ: begin
          for (int i = 0; i < 8; i++)
            @(posedge clk_fab);
          if (ahb_irq !== word[0])
            fail($sformatf("ahb_irq is %b, expected %b", ahb_irq, word[0]));
          pc += 1;
        end

        OP_WAIT: begin
          core_wait(int'(word[23:0]));
          pc += 1;
        end

        OP_CAN_SEND: begin
          can_items[word[19:16]][can_tail[word[19:16]] % ITEMS] = pc;
          can_tail[word[19:16]] = can_tail[word[19:16]] + 1;
          pc = skip_expectations(pc + 2 + int'(script[pc + 1]));
        end

        OP_CAN_REPEAT: begin
          can_items[word[19:16]][can_tail[word[19:16]] % ITEMS] = pc;
          can_tail[word[19:16]] = can_tail[word[19:16]] + 1;
          pc = skip_expectations(pc + 2 + int'(script[pc + 1]));
        end

        OP_ETH_SEND: begin
          eth_items[word[16]][eth_tail[word[16]] % ITEMS] = pc;
          eth_tail[word[16]] = eth_tail[word[16]] + 1;
          pc = skip_expectations(pc + 4 + (int'(script[pc + 1][15:0]) + 3) / 4);
        end

        OP_ETH_PAUSE: begin
          eth_items[word[16]][eth_tail[word[16]] % ITEMS] = pc;
          eth_tail[word[16]] = eth_tail[word[16]] + 1;
          pc += 3;
        end

        OP_EXPECT: begin
          pc = add_expectations(pc + 1);
        end

        OP_WAIT_IDLE: begin
          // sources idle, then no output transfer for the given number of cycles
          start = core_cycles;
          idle_since = core_cycles;
          while ((core_cycles - idle_since < longint'(word[23:0])
                  || output_quiet < int'(word[23:0])) && core_cycles - start < 400000) begin
            @(posedge clk_core);
            if (can_busy != 0 || eth_busy != 0 || items_pending())
              idle_since = core_cycles;
          end
          if (core_cycles - start >= 400000)
            fail("sources or outputs never went idle");
          pc += 1;
        end

        OP_CHECK: begin
          check_scoreboard(word[0], word[1], word[2]);
          pc += 1;
        end

        OP_CAN_READY: begin
          can_ready_hold = word[7:0];
          can_ready_random = word[8];
          pc += 1;
        end

        OP_SW_READY: begin
          sw_ready_hold = word[0];
          sw_ready_random = word[1];
          pc += 1;
        end

        OP_SCRAMBLE: begin
          // leave the first reset after its minimum length and run on random inputs
          #100.0;
          rst_n = 1'b1;
          scramble(int'(word[23:0]));
          pc += 1;
        end

        OP_CAN_VALID: begin
          @(posedge clk_can);
          if ((can_tx_valid & word[7:0]) != word[15:8])
            fail($sformatf("can_tx_valid %b on channels %b, expected %b", can_tx_valid & word[7:0],
                           word[7:0], word[15:8]));
          pc += 1;
        end

        OP_WORD_GAP: begin
          word_gap_limit = longint'(word[23:0]);
          pc += 1;
        end

        OP_RESET: begin
          #(real'(script[pc + 1]) / 1000.0);
          apply_reset(script[pc + 2]);
          pc += 3;
        end

        OP_RESET_CAN: begin
          count = 0;
          while (transfer_valid(word[20], int'(word[19:16])) && count < 10000) begin
            @(posedge clk_can);
            count++;
          end
          while (!transfer_valid(word[20], int'(word[19:16])) && count < 20000) begin
            @(posedge clk_can);
            count++;
          end
          if (count >= 20000)
            fail("no CAN transfer to place the reset in");
          for (int i = 0; i < int'(word[7:0]); i++)
            @(posedge clk_can);
          #(real'(script[pc + 1]) / 1000.0);
          apply_reset(script[pc + 2]);
          pc += 3;
        end

        OP_RESET_AHB: begin
          fork
            begin
              ahb_transfer(word[8], script[pc + 1][15:0], 3'd2, script[pc + 2], data, response);
            end
          join_none
          @(posedge clk_fab);
          for (int i = 0; i < int'(word[7:0]); i++)
            @(posedge clk_fab);
          #(real'(script[pc + 3]) / 1000.0);
          apply_reset(script[pc + 4]);
          pc += 5;
        end

        OP_RESET_QCHANNEL: begin
          // word[8] set: the wake-up exchange (can_qreq_n rising), else a stop request
          count = 0;
          while (can_qreq_n == word[8] && count < 20000) begin
            @(posedge clk_core);
            count++;
          end
          while (can_qreq_n != word[8] && count < 20000) begin
            @(posedge clk_core);
            count++;
          end
          if (count >= 20000)
            fail("no Q-channel exchange to place the reset in");
          core_wait(int'(word[7:0]));
          #(real'(script[pc + 1]) / 1000.0);
          apply_reset(script[pc + 2]);
          pc += 3;
        end

        OP_RESET_ETH: begin
          // The frame queued last must have started, so that the count left by the frame
          // before it is not read. With word[23] set, an AHB write of script[pc + 2] to CTRL
          // takes the place of the reset.
          count = 0;
          while ((eth_head[word[16]] != eth_tail[word[16]]
                  || eth_beats[word[16]] < int'(word[15:0])) && count < 100000) begin
            @(posedge clk_core);
            count++;
          end
          if (count >= 100000)
            fail("no Ethernet frame to place the reset in");
          #(real'(script[pc + 1]) / 1000.0);
          if (word[23])
            ahb_write(16'h0004, script[pc + 2]);
          else
            apply_reset(script[pc + 2]);
          pc += 3;
        end

        OP_WAIT_INIT: begin
          count = 0;
          do begin
            ahb_read(16'h0008, data);
            count++;
          end while (!data[0] && count < 400);
          if (!data[0])
            fail("STATUS.init_done never set");
          pc += 1;
        end

        OP_MARK: begin
          for (int source = 0; source < SOURCES; source++) begin
            start = core_cycles;
            ahb_read(16'(16'h0100 + 4 * source), data);
            if (!word[0] && source < 8) begin
              mark_offered[source] = can_offered[source];
              mark_stalled[source] = can_stalled[source];
            end else if (source < 8) begin
              $display("CAN %0d: %0d decisions, valid in %0d clk_can cycles, %0d of them waiting for ready",
                       source, data - mark_counts[source], can_offered[source] - mark_offered[source],
                       can_stalled[source] - mark_stalled[source]);
            end else if (word[0]) begin
              $display("Ethernet %0d: %0d decisions", source - 8, data - mark_counts[source]);
            end
            if (!word[0]) begin
              mark_cycles[source] = start;
              mark_counts[source] = data;
            end else begin
              mark_cycles[source] = start - mark_cycles[source];
              mark_counts[source] = data - mark_counts[source];
            end
          end
          if (!word[0]) begin
            mark_state_accesses = state_accesses;
          end else begin
            decisions = state_accesses - mark_state_accesses;
            cycles = 0;
            for (int source = 0; source < SOURCES; source++) begin
              decisions += longint'(mark_counts[source]);
              cycles += mark_cycles[source];
            end
            rate = 100.0 * real'(decisions) * real'(SOURCES) / real'(cycles);
            $display("decisions %0d over %0d core cycles (%0d state accesses)", decisions,
                     cycles / SOURCES, state_accesses - mark_state_accesses);
            $display("FIGURE decision_rate_pct %0.3f", rate);
            if (cycles / SOURCES < longint'(script[pc + 1]))
              fail($sformatf("measured over %0d core cycles, fewer than %0d", cycles / SOURCES,
                             script[pc + 1]));
            if (rate < real'(script[pc + 2]) / 1000.0)
              fail($sformatf("decision rate %0.3f%% below %0.3f%%", rate,
                             real'(script[pc + 2]) / 1000.0));
          end
          pc += 3;
        end

        OP_QCHANNEL: begin
          qchannel_mode = int'(word[1:0]);
          qchannel_channel = int'(word[10:8]);
          qchannel_offset = 0;
          pc += 1;
        end

        OP_QCHANNEL_CHECK: begin
          $display("Q-channel: %0d stops accepted, %0d denied", qchannel_stops, qchannel_denials);
          $display("Q-channel: requests placed 0 to 7 clk_can cycles into a transfer: %p",
                   qchannel_placed);
          for (int i = 0; i < 8; i++)
            if (qchannel_placed[i] == 0)
              fail($sformatf("Q-channel: no request placed %0d cycles into a transfer", i));
          if (qchannel_stops < int'(word[23:0]))
            fail($sformatf("Q-channel: %0d stops accepted, %0d needed", qchannel_stops,
                           word[23:0]));
          pc += 1;
        end

        OP_SYNC_TICK: begin
          // tick_origin is the start of tick 0, found from TIME reaching the target tick
          tick_cycles = longint'(script[pc + 1]);
          ahb_read(16'h0018, data);
          if (data[12:0] >= word[12:0])
            fail($sformatf("TIME is %0d already, past tick %0d", data[12:0], word[12:0]));
          count = 0;
          do begin
            ahb_read(16'h0018, data);
            count++;
          end while (data[12:0] != word[12:0] && count < 100000);
          tick_origin = core_cycles - longint'(word[12:0]) * tick_cycles;
          pc += 2;
        end

        OP_WAIT_TICK: begin
          while (core_cycles < tick_origin + longint'(word[23:0]) * tick_cycles
                               + longint'(script[pc + 1]))
            @(posedge clk_core);
          pc += 2;
        end

        OP_END: begin
          $display("FIGURE cycles %0d", core_cycles);
          if (word[23:0] != 0 && core_cycles > longint'(word[23:0]))
            fail($sformatf("the run took %0d core cycles, more than %0d", core_cycles,
                           word[23:0]));
          if (errors == 0) begin
            $display("BENCH PASS");
          end else begin
            $display("BENCH FAIL: %0d errors", errors);
          end
          $finish;
        end

        default: begin
          $display("BENCH FAIL: unknown command 0x%08x at word %0d", word, pc);
          $finish;
        end
      endcase
    end
  end

endmodule
