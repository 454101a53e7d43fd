// Proves that gfw_supervisor equals a reference that applies one state update at a time.
// The solver picks one rule to watch, and the bank stand-ins keep only that rule's words. We
// feed the supervisor any lookup stream and any table requests, replay every update of the
// watched rule on our own copy of its state in grant order, and compare the decisions, the
// deadline misses, the state access responses and the stored state word with that copy.
module supervisor_harness
  import gfw_pkg::*;
(
  input logic        clk,

  // free in every cycle
  input logic [15:0] tick_divider,
  input logic        lookup_busy,
  input logic        lookup_valid,
  input op_t         lookup_op,
  input header_t     lookup_header,
  input logic        lookup_slot_valid,
  input logic [5:0]  lookup_slot,
  input logic        lookup_hit,
  input logic [9:0]  lookup_rule,
  input logic        state_grant,
  input logic [31:0] filter_rdata,
  input logic        tbl_req_valid,
  input logic        tbl_req_write,
  input logic [15:0] tbl_req_addr,
  input logic [31:0] tbl_req_wdata
);

  // Left undriven, so the proof script makes it a free constant.
  logic [9:0] watch;

  logic             rst_n;
  logic [12:0]      time_now;
  logic             init_done;
  logic             state_req;
  logic             state_req_write;
  logic [WAYS-1:0]  filter_write;
  logic             filter_read;
  logic [1:0]       filter_way;
  logic [7:0]       filter_index;
  logic [31:0]      filter_wdata;
  logic             tbl_req_ready;
  logic             tbl_rsp_valid;
  logic [31:0]      tbl_rsp_rdata;
  logic             dec_valid;
  desc_t            dec;
  logic [DESTS-1:0] dec_dest;
  reason_t          dec_reason;
  logic             pipe_busy;
  logic [3:0]       cnt_inc [COUNTERS];

  gfw_supervisor u_dut (
    .clk, .rst_n, .tick_divider, .time_now, .init_done,
    .lookup_busy, .lookup_valid, .lookup_op, .lookup_header, .lookup_slot_valid, .lookup_slot,
    .lookup_hit, .lookup_rule,
    .state_req, .state_req_write, .state_grant,
    .filter_write, .filter_read, .filter_way, .filter_index, .filter_wdata, .filter_rdata,
    .tbl_req_valid, .tbl_req_write, .tbl_req_addr, .tbl_req_wdata, .tbl_req_ready,
    .tbl_rsp_valid, .tbl_rsp_rdata,
    .dec_valid, .dec, .dec_dest, .dec_reason, .pipe_busy, .cnt_inc
  );

  // reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  assign rst_n = started;

  // the watched rule's words
  logic [8:0]  watch_address;
  logic [31:0] config_word;
  logic        config_written;
  logic [31:0] config_write_data;
  logic [31:0] state_word;

  assign watch_address = watch[8:0];

  always_comb begin
    assume (u_dut.g_bank[0].u_config.tracked_address == watch_address);
    assume (u_dut.g_bank[1].u_config.tracked_address == watch_address);
    assume (u_dut.g_bank[0].u_state.tracked_address == watch_address);
    assume (u_dut.g_bank[1].u_state.tracked_address == watch_address);
  end

  always_comb begin
    if (watch[9]) begin
      config_word = u_dut.g_bank[1].u_config.tracked_word;
      config_written = u_dut.g_bank[1].u_config.write_tracked;
      config_write_data = u_dut.g_bank[1].u_config.write_data;
      state_word = u_dut.g_bank[1].u_state.tracked_word;
    end else begin
      config_word = u_dut.g_bank[0].u_config.tracked_word;
      config_written = u_dut.g_bank[0].u_config.write_tracked;
      config_write_data = u_dut.g_bank[0].u_config.write_data;
      state_word = u_dut.g_bank[0].u_state.tracked_word;
    end
  end

  // table requests hold while they wait, as gfw_regs keeps them
  logic        request_waiting;
  logic        request_write_held;
  logic [15:0] request_addr_held;
  logic [31:0] request_wdata_held;

  always_ff @(posedge clk) begin
    request_waiting <= rst_n && tbl_req_valid && !tbl_req_ready;
    request_write_held <= tbl_req_write;
    request_addr_held <= tbl_req_addr;
    request_wdata_held <= tbl_req_wdata;
  end

  always_comb begin
    if (request_waiting) begin
      assume (tbl_req_valid);
      assume (tbl_req_write == request_write_held);
      assume (tbl_req_addr == request_addr_held);
      assume (tbl_req_wdata == request_wdata_held);
    end
  end

  // our copy of the request being served
  logic        request_busy;
  logic        request_write;
  logic [9:0]  request_rule;
  logic [31:0] request_wdata;
  logic [3:0]  request_area;
  logic        request_accepted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      request_accepted <= 1'b0;
    else
      request_accepted <= tbl_req_valid && tbl_req_ready;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      request_busy <= 1'b0;
    else if (tbl_req_valid && tbl_req_ready)
      request_busy <= 1'b1;
    else if (tbl_rsp_valid)
      request_busy <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (tbl_req_valid && tbl_req_ready) begin
      request_write <= tbl_req_write;
      request_rule <= tbl_req_addr[11:2];
      request_wdata <= tbl_req_wdata;
      request_area <= tbl_req_addr[15:12];
    end
  end

  // the arbiter and filter in front: a state access reaches S1 two cycles after its grant
  logic [1:0] grant_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      grant_delay <= '0;
    else
      grant_delay <= {grant_delay[0], state_grant};
  end

  always_comb begin
    assume (!state_grant || state_req);
    if (!init_done)
      assume (!lookup_valid);
    assume ((lookup_valid && lookup_op[1]) == grant_delay[1]);
    if (grant_delay[1])
      assume (lookup_op == (request_write ? OP_STATE_WRITE : OP_STATE_READ));
  end

  // the update stream as we expect it, one entry a cycle from S1
  typedef enum logic [2:0] {
    VISIT_NONE,
    VISIT_LOOKUP,
    VISIT_SWEEP,
    VISIT_STATE_READ,
    VISIT_STATE_WRITE
  } visit_t;

  typedef struct packed {
    visit_t      visit;
    logic        decides;
    logic        discard;
    logic [9:0]  rule;
    header_t     header;
    logic        slot_valid;
    logic [5:0]  slot;
    logic [31:0] config_seen;
  } entry_t;

  logic [9:0] sweep_rule;
  entry_t     s1_entry;
  entry_t     s2_entry;
  entry_t     s3_entry;

  always_comb begin
    s1_entry = '0;
    s1_entry.decides = lookup_valid && !lookup_op[1];
    s1_entry.discard = lookup_op == OP_DISCARD;
    s1_entry.header = lookup_header;
    s1_entry.slot_valid = lookup_slot_valid;
    s1_entry.slot = lookup_slot;
    if (lookup_valid && lookup_op == OP_HEADER && lookup_hit) begin
      s1_entry.visit = VISIT_LOOKUP;
      s1_entry.rule = lookup_rule;
    end else if (lookup_valid && lookup_op == OP_STATE_READ) begin
      s1_entry.visit = VISIT_STATE_READ;
      s1_entry.rule = request_rule;
    end else if (lookup_valid && lookup_op == OP_STATE_WRITE) begin
      s1_entry.visit = VISIT_STATE_WRITE;
      s1_entry.rule = request_rule;
    end else if (!lookup_valid && init_done) begin
      s1_entry.visit = VISIT_SWEEP;
      s1_entry.rule = sweep_rule;
    end
    // a configuration write at the edge of the read is seen by it
    s1_entry.config_seen = config_written ? config_write_data : config_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_rule <= '0;
      s2_entry <= '0;
      s3_entry <= '0;
    end else begin
      if (s1_entry.visit == VISIT_SWEEP)
        sweep_rule <= sweep_rule + 10'd1;
      s2_entry <= s1_entry;
      s3_entry <= s2_entry;
    end
  end

  // reference rules, applied to the watched rule at S3
  function automatic logic [12:0] difference(input logic [12:0] a, input logic [12:0] b);
    return a - b;
  endfunction

  logic [31:0]      reference_state;
  logic [31:0]      next_state;
  reason_t          reference_reason;
  logic [DESTS-1:0] reference_dest;
  logic             reference_missed;

  always_comb begin
    logic [DESTS-1:0] dest;
    logic [7:0]       min_cycle;
    logic [7:0]       deadline;
    logic [2:0]       burst;
    logic [3:0]       interval;
    logic [12:0]      last;
    logic [12:0]      tat;
    logic [4:0]       misses;
    logic             armed;
    logic [12:0]      now;
    logic [12:0]      since_last;
    logic [12:0]      ahead;

    {interval, burst, deadline, min_cycle, dest} = s3_entry.config_seen;
    {armed, misses, tat, last} = reference_state;
    now = time_now;
    since_last = difference(now, last);
    ahead = difference(tat, now);
    if (!s3_entry.header.source[3])
      dest[s3_entry.header.source[2:0]] = 1'b0;

    next_state = reference_state;
    reference_reason = REASON_FORWARD;
    reference_dest = '0;
    reference_missed = 1'b0;

    case (s3_entry.visit)
      VISIT_LOOKUP: begin
        // a miss found on arrival is counted before the checks
        if (deadline != 0 && since_last >= 13'(deadline)) begin
          misses = (misses == 5'd31) ? misses : misses + 5'd1;
          last = now;
          armed = 1'b0;
          since_last = '0;
          reference_missed = 1'b1;
          next_state = {armed, misses, tat, last};
        end
        if (dest == '0)
          reference_reason = REASON_RULE;
        else if (armed && min_cycle != 0 && since_last < 13'(min_cycle))
          reference_reason = REASON_EARLY;
        else if (interval != 0 && ahead < 13'd4096 && ahead > 13'(burst * interval))
          reference_reason = REASON_RATE;
        else begin
          reference_dest = dest;
          if (min_cycle != 0)
            armed = 1'b1;
          if (interval != 0)
            tat = ((ahead < 13'd4096) ? tat : now) + 13'(interval);
          next_state = {armed, misses, tat, now};
        end
      end
      VISIT_SWEEP: begin
        if (since_last >= 13'(min_cycle))
          armed = 1'b0;
        if (interval != 0 && ahead >= 13'd4096)
          tat = now;
        if (deadline != 0 && since_last >= 13'(deadline)) begin
          misses = (misses == 5'd31) ? misses : misses + 5'd1;
          last = now;
          armed = 1'b0;
          reference_missed = 1'b1;
        end
        next_state = {armed, misses, tat, last};
      end
      VISIT_STATE_WRITE:
        next_state = request_wdata;
      default: ;
    endcase
  end

  logic watched;

  assign watched = s3_entry.visit != VISIT_NONE && s3_entry.rule == watch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reference_state <= '0;
    else if (watched)
      reference_state <= next_state;
  end

  // expected outputs, one cycle after S3
  entry_t           expected;
  logic             expected_watched;
  reason_t          expected_reason;
  logic [DESTS-1:0] expected_dest;
  logic             expected_missed;
  logic [31:0]      expected_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected <= '0;
      expected_watched <= 1'b0;
    end else begin
      expected <= s3_entry;
      expected_watched <= watched;
    end
  end

  always_ff @(posedge clk) begin
    expected_reason <= reference_reason;
    expected_dest <= reference_dest;
    expected_missed <= reference_missed;
    expected_read <= reference_state;
  end

  // checks
  logic state_in_flight;

  assign state_in_flight = grant_delay != '0
                        || s2_entry.visit == VISIT_STATE_READ
                        || s2_entry.visit == VISIT_STATE_WRITE
                        || s3_entry.visit == VISIT_STATE_READ
                        || s3_entry.visit == VISIT_STATE_WRITE;

  always_comb begin
    if (rst_n) begin
      // the stages hold what we sent, and one state access at most
      assert (u_dut.s2_lookup == (s2_entry.visit == VISIT_LOOKUP));
      assert (u_dut.s2_sweep == (s2_entry.visit == VISIT_SWEEP));
      assert (u_dut.s2_state_read == (s2_entry.visit == VISIT_STATE_READ));
      assert (u_dut.s2_state_write == (s2_entry.visit == VISIT_STATE_WRITE));
      assert (u_dut.s2_decides == s2_entry.decides);
      if (s2_entry.visit != VISIT_NONE)
        assert (u_dut.s2_rule == s2_entry.rule);
      assert (u_dut.s3_lookup == (s3_entry.visit == VISIT_LOOKUP));
      assert (u_dut.s3_sweep == (s3_entry.visit == VISIT_SWEEP));
      assert (u_dut.s3_state_read == (s3_entry.visit == VISIT_STATE_READ));
      assert (u_dut.s3_state_write == (s3_entry.visit == VISIT_STATE_WRITE));
      assert (u_dut.s3_decides == s3_entry.decides);
      if (s3_entry.visit != VISIT_NONE)
        assert (u_dut.s3_rule == s3_entry.rule);
      assert (u_dut.req_busy == (request_busy && !tbl_rsp_valid));
      if (state_in_flight || state_req)
        assert (request_busy);
      if (state_req)
        assert (!state_in_flight);
      assert ($countones({state_req, grant_delay, s2_entry.visit == VISIT_STATE_READ, s2_entry.visit == VISIT_STATE_WRITE,
                          s3_entry.visit == VISIT_STATE_READ, s3_entry.visit == VISIT_STATE_WRITE}) <= 1);
      if (state_in_flight || state_req)
        assert (request_area == 4'hC);
      assert (u_dut.req_issue == request_accepted);
      if (u_dut.config_read_pending)
        assert (request_busy && request_area == 4'h8 && !request_write);
      if (u_dut.filter_read_pending || u_dut.filter_read_done)
        assert (request_busy && request_area == 4'h4 && !request_write);
      assert ($countones({u_dut.req_issue, u_dut.config_read_pending, u_dut.filter_read_pending, u_dut.filter_read_done}) <= 1);
      if (request_busy)
        assert (u_dut.req_region == ((request_area == 4'h4) ? 2'd1 : (request_area == 4'h8) ? 2'd2 : (request_area == 4'hC) ? 2'd3 : 2'd0));

      // the state that S3 works on, after forwarding
      if (watched && s3_entry.visit != VISIT_STATE_WRITE)
        assert (u_dut.state_in == reference_state);

      assert (u_dut.sweep_rule == sweep_rule);
      if (request_busy) begin
        assert (u_dut.req_write == request_write);
        assert (u_dut.req_index == request_rule);
        assert (u_dut.req_wdata == request_wdata);
      end

      // stored state
      if (init_done)
        assert (state_word == reference_state);
      else begin
        assert (reference_state == '0);
        if (u_dut.init_count > watch_address)
          assert (state_word == '0);
      end

      // decisions in grant order
      assert (dec_valid == expected.decides);
      if (expected.decides) begin
        assert (dec.header == expected.header);
        assert (dec.slot_valid == expected.slot_valid);
        assert (dec.slot == expected.slot);
        if (expected.discard) begin
          assert (dec_reason == REASON_NO_SLOT);
          assert (dec_dest == '0);
        end else if (expected.visit != VISIT_LOOKUP) begin
          assert (dec_reason == REASON_NO_RULE);
          assert (dec_dest == '0);
        end else begin
          assert (dec.rule == expected.rule);
          if (expected_watched) begin
            assert (dec_reason == expected_reason);
            assert (dec_dest == expected_dest);
          end
        end
      end

      // decision counts
      assert (cnt_inc[CNT_FORWARDED] == {3'd0, dec_valid && dec_reason == REASON_FORWARD});
      assert (cnt_inc[CNT_DROP_NO_RULE] == {3'd0, dec_valid && dec_reason == REASON_NO_RULE});
      assert (cnt_inc[CNT_DROP_RULE] == {3'd0, dec_valid && dec_reason == REASON_RULE});
      assert (cnt_inc[CNT_DROP_EARLY] == {3'd0, dec_valid && dec_reason == REASON_EARLY});
      assert (cnt_inc[CNT_DROP_RATE] == {3'd0, dec_valid && dec_reason == REASON_RATE});
      assert (cnt_inc[CNT_DROP_NO_SLOT] == {3'd0, dec_valid && dec_reason == REASON_NO_SLOT});

      // deadline misses, from the sweeper and from headers
      if (expected.visit != VISIT_SWEEP && expected.visit != VISIT_LOOKUP)
        assert (cnt_inc[CNT_DEADLINE_MISSES] == 4'd0);
      else if (expected_watched)
        assert (cnt_inc[CNT_DEADLINE_MISSES] == {3'd0, expected_missed});

      // state access responses
      if (expected.visit == VISIT_STATE_READ || expected.visit == VISIT_STATE_WRITE)
        assert (tbl_rsp_valid);
      if (expected.visit == VISIT_STATE_WRITE)
        assert (tbl_rsp_rdata == '0);
      if (expected.visit == VISIT_STATE_READ && expected_watched)
        assert (tbl_rsp_rdata == expected_read);
    end
  end

endmodule
