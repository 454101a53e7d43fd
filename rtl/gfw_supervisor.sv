// Rule supervision, stages S1 to S3 of the decision pipeline, with table access and the time base.
// S1 presents the rule of a header, an AHB state access or, in a slot with no grant, the sweeper
// to the configuration and state banks, S2 registers both words, and S3 checks, writes the state
// back and registers the decision. A state read misses the write made at the edge that presents
// its address and the one after it, so S3 takes the newer of those writes when its rule matches,
// through selects set in S2.
// After reset every table is cleared in 512 cycles before anything is granted.
module gfw_supervisor
  import gfw_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [15:0]      tick_divider,
  output logic [12:0]      time_now,
  output logic             init_done,

  input  logic             lookup_busy,
  input  logic             lookup_valid,
  input  op_t              lookup_op,
  input  header_t          lookup_header,
  input  logic             lookup_slot_valid,
  input  logic [5:0]       lookup_slot,
  input  logic             lookup_hit,
  input  logic [9:0]       lookup_rule,

  output logic             state_req,
  output logic             state_req_write,
  input  logic             state_grant,

  output logic [WAYS-1:0]  filter_write,
  output logic             filter_read,
  output logic [1:0]       filter_way,
  output logic [7:0]       filter_index,
  output logic [31:0]      filter_wdata,
  input  logic [31:0]      filter_rdata,

  input  logic             tbl_req_valid,
  input  logic             tbl_req_write,
  input  logic [15:0]      tbl_req_addr,
  input  logic [31:0]      tbl_req_wdata,
  output logic             tbl_req_ready,
  output logic             tbl_rsp_valid,
  output logic [31:0]      tbl_rsp_rdata,

  output logic             dec_valid,
  output desc_t            dec,
  output logic [DESTS-1:0] dec_dest,
  output reason_t          dec_reason,
  output logic             pipe_busy,

  output logic [3:0]       cnt_inc [COUNTERS]
);

  localparam logic [1:0] REGION_NONE   = 2'd0;
  localparam logic [1:0] REGION_FILTER = 2'd1;
  localparam logic [1:0] REGION_CONFIG = 2'd2;
  localparam logic [1:0] REGION_STATE  = 2'd3;

  // time base
  logic [15:0] tick_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= '0;
      time_now <= '0;
    end else if (tick_count >= tick_divider) begin
      tick_count <= '0;
      time_now <= time_now + 13'd1;
    end else begin
      tick_count <= tick_count + 16'd1;
    end
  end

  // clear after reset
  logic [8:0] init_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_count <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_count <= init_count + 9'd1;
      init_done <= init_count == 9'd511;
    end
  end

  // table requests
  // One request is served at a time. req_wdata stays put until the cycle after the response,
  // which the lookup bypasses in the filter and in S2 rely on.
  logic        accept;
  logic        respond;
  logic        req_busy;
  logic        req_issue;
  logic        req_write;
  logic [1:0]  req_region;
  logic [1:0]  region;
  logic [9:0]  req_index;
  logic [31:0] req_wdata;
  logic        config_read_pending;
  logic        filter_read_pending;
  logic        filter_read_done;
  logic        config_write;
  logic        config_read;

  always_comb begin
    case (tbl_req_addr[15:12])
      4'h4:    region = REGION_FILTER;
      4'h8:    region = REGION_CONFIG;
      4'hC:    region = REGION_STATE;
      default: region = REGION_NONE;
    endcase
  end

  // tables take whole words
  logic [1:0] unused_byte_offset;
  assign unused_byte_offset = tbl_req_addr[1:0];

  assign tbl_req_ready = init_done && !req_busy;
  assign accept = tbl_req_valid && tbl_req_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      req_write <= tbl_req_write;
      req_region <= region;
      req_index <= tbl_req_addr[11:2];
      req_wdata <= tbl_req_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_busy <= 1'b0;
      req_issue <= 1'b0;
      config_read_pending <= 1'b0;
      filter_read_pending <= 1'b0;
      filter_read_done <= 1'b0;
      state_req <= 1'b0;
    end else begin
      if (accept)
        req_busy <= 1'b1;
      else if (respond)
        req_busy <= 1'b0;
      req_issue <= accept;
      config_read_pending <= config_read;
      filter_read_pending <= filter_read;
      filter_read_done <= filter_read_pending;
      if (accept && region == REGION_STATE)
        state_req <= 1'b1;
      else if (state_grant)
        state_req <= 1'b0;
    end
  end

  assign state_req_write = req_write;

  assign config_write = req_issue && req_region == REGION_CONFIG && req_write;
  assign config_read = req_issue && req_region == REGION_CONFIG && !req_write;
  assign filter_read = req_issue && req_region == REGION_FILTER && !req_write;
  assign filter_way = req_index[9:8];
  assign filter_index = init_done ? req_index[7:0] : init_count[7:0];
  assign filter_wdata = init_done ? req_wdata : '0;

  always_comb begin
    for (int w = 0; w < WAYS; w++)
      filter_write[w] = !init_done || (req_issue && req_region == REGION_FILTER && req_write && filter_way == 2'(w));
  end

  // S1: rule presented
  logic       s1_lookup;
  logic       s1_state_op;
  logic       s1_sweep;
  logic [9:0] s1_rule;
  logic       s1_reads_config;
  logic       s1_reads_state;
  logic [9:0] sweep_rule;

  assign s1_lookup = lookup_valid && lookup_op == OP_HEADER && lookup_hit;
  assign s1_state_op = lookup_valid && lookup_op[1];
  assign s1_sweep = init_done && !lookup_valid;
  assign s1_reads_config = s1_lookup || s1_sweep;
  assign s1_reads_state = s1_lookup || s1_sweep || (s1_state_op && lookup_op == OP_STATE_READ);

  always_comb begin
    if (s1_state_op)
      s1_rule = req_index;
    else if (s1_sweep)
      s1_rule = sweep_rule;
    else
      s1_rule = lookup_rule;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sweep_rule <= '0;
    else if (s1_sweep)
      sweep_rule <= sweep_rule + 10'd1;
  end

  // rule banks
  logic [31:0] config_data0 [2];
  logic [31:0] config_data1 [2];
  logic [31:0] state_data1 [2];
  logic [31:0] state_data0_unused [2];
  logic [31:0] write_state;
  logic        s3_writes;
  logic [9:0]  s3_rule;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    gfw_sram_512x32 u_config (
      .clk          (clk),
      .write_enable (!init_done || (config_write && req_index[9] == 1'(b))),
      .read_enable  (config_read && req_index[9] == 1'(b)),
      .write_data   (init_done ? req_wdata : 32'd0),
      .address0     (init_done ? req_index[8:0] : init_count),
      .read_data0   (config_data0[b]),
      .read_enable1 (s1_reads_config && s1_rule[9] == 1'(b)),
      .address1     (s1_rule[8:0]),
      .read_data1   (config_data1[b])
    );

    gfw_sram_512x32 u_state (
      .clk          (clk),
      .write_enable (!init_done || (s3_writes && s3_rule[9] == 1'(b))),
      .read_enable  (1'b0),
      .write_data   (write_state),
      .address0     (init_done ? s3_rule[8:0] : init_count),
      .read_data0   (state_data0_unused[b]),
      .read_enable1 (s1_reads_state && s1_rule[9] == 1'(b)),
      .address1     (s1_rule[8:0]),
      .read_data1   (state_data1[b])
    );
  end

  // S1 to S2
  // An AHB configuration write at the edge that presents the same word gives undefined read
  // data, so the flag makes S2 load the write data instead.
  logic       s2_decides;
  logic       s2_discard;
  logic       s2_lookup;
  logic       s2_sweep;
  logic       s2_state_read;
  logic       s2_state_write;
  logic       s2_config_bypass;
  logic [9:0] s2_rule;
  header_t    s2_header;
  logic       s2_slot_valid;
  logic [5:0] s2_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_decides <= 1'b0;
      s2_lookup <= 1'b0;
      s2_sweep <= 1'b0;
      s2_state_read <= 1'b0;
      s2_state_write <= 1'b0;
      s2_config_bypass <= 1'b0;
    end else begin
      s2_decides <= lookup_valid && !lookup_op[1];
      s2_lookup <= s1_lookup;
      s2_sweep <= s1_sweep;
      s2_state_read <= s1_state_op && lookup_op == OP_STATE_READ;
      s2_state_write <= s1_state_op && lookup_op == OP_STATE_WRITE;
      s2_config_bypass <= s1_reads_config && config_write && req_index == s1_rule;
    end
  end

  always_ff @(posedge clk) begin
    s2_discard <= lookup_op == OP_DISCARD;
    s2_rule <= s1_rule;
    s2_header <= lookup_header;
    s2_slot_valid <= lookup_slot_valid;
    s2_slot <= lookup_slot;
  end

  // S2: words registered, forwarding selects
  logic        s3_decides;
  logic        s3_discard;
  logic        s3_lookup;
  logic        s3_sweep;
  logic        s3_state_read;
  logic        s3_state_write;
  header_t     s3_header;
  logic        s3_slot_valid;
  logic [5:0]  s3_slot;
  logic [31:0] s3_config;
  logic [31:0] s3_state_read_data;
  logic        s3_from_newer;
  logic        s3_from_older;
  logic        s3_from_read;
  logic        last_write_valid;
  logic [9:0]  last_write_rule;
  logic [31:0] last_write_state;
  logic [31:0] older_write_state;

  // The selects are one-hot so that S3 starts with a single AND-OR level.
  logic newer_match;
  logic older_match;

  assign newer_match = s3_writes && s3_rule == s2_rule;
  assign older_match = last_write_valid && last_write_rule == s2_rule;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_decides <= 1'b0;
      s3_lookup <= 1'b0;
      s3_sweep <= 1'b0;
      s3_state_read <= 1'b0;
      s3_state_write <= 1'b0;
    end else begin
      s3_decides <= s2_decides;
      s3_lookup <= s2_lookup;
      s3_sweep <= s2_sweep;
      s3_state_read <= s2_state_read;
      s3_state_write <= s2_state_write;
    end
  end

  always_ff @(posedge clk) begin
    s3_discard <= s2_discard;
    s3_rule <= s2_rule;
    s3_header <= s2_header;
    s3_slot_valid <= s2_slot_valid;
    s3_slot <= s2_slot;
    s3_config <= s2_config_bypass ? req_wdata : config_data1[s2_rule[9]];
    s3_state_read_data <= state_data1[s2_rule[9]];
    s3_from_newer <= newer_match;
    s3_from_older <= older_match && !newer_match;
    s3_from_read <= !older_match && !newer_match;
  end

  // S3: checks and update
  logic [31:0]      state_in;
  logic [12:0]      last;
  logic [12:0]      tat;
  logic [4:0]       misses;
  logic             armed;
  logic [DESTS-1:0] config_dest;
  logic [7:0]       min_cycle;
  logic [7:0]       deadline;
  logic [2:0]       burst;
  logic [3:0]       interval;

  assign state_in = ({32{s3_from_newer}} & last_write_state)
                  | ({32{s3_from_older}} & older_write_state)
                  | ({32{s3_from_read}} & s3_state_read_data);
  assign {armed, misses, tat, last} = state_in;
  assign {interval, burst, deadline, min_cycle, config_dest} = s3_config;

  logic [DESTS-1:0] own_channel;
  logic [DESTS-1:0] dest;
  logic [12:0]      since_last;
  logic [12:0]      ahead;
  logic             future;
  logic             below_min_cycle;
  logic             below_deadline;
  logic [6:0]       allowance;
  logic             early;
  logic             rate;
  logic             forward;
  logic [12:0]      tat_from_tat;
  logic [12:0]      tat_from_now;
  logic             missed;
  logic [4:0]       misses_counted;
  logic [31:0]      counted_state;
  logic [31:0]      header_state;
  logic [31:0]      sweep_state;
  reason_t          reason;

  assign own_channel = s3_header.source[3] ? '0 : DESTS'(1 << s3_header.source[2:0]);
  assign dest = config_dest & ~own_channel;

  assign since_last = time_now - last;
  assign ahead = tat - time_now;
  assign future = !ahead[12];
  assign below_min_cycle = since_last < 13'(min_cycle);
  assign below_deadline = since_last < 13'(deadline);

  // burst * interval from shifted copies, since the check must stay within adds and compares
  assign allowance = 7'(interval & {4{burst[0]}})
                   + 7'({interval & {4{burst[1]}}, 1'b0})
                   + 7'({interval & {4{burst[2]}}, 2'b0});

  // A header counts a miss found on arrival before its checks, as the sweeper would, so that a
  // load with no idle cycle loses none. The miss disarms the rule, hence early is masked by it.
  assign missed = deadline != 8'd0 && !below_deadline;
  assign misses_counted = (misses == 5'd31) ? misses : misses + 5'd1;

  assign early = armed && !missed && min_cycle != 8'd0 && below_min_cycle;
  assign rate = interval != 4'd0 && future && ahead > 13'(allowance);
  assign forward = dest != '0 && !early && !rate;

  // Both sums are formed ahead of the select, and the select is written as AND-OR so that
  // synthesis does not share one adder behind a multiplexer, which would put it after the compare.
  assign tat_from_tat = tat + 13'(interval);
  assign tat_from_now = time_now + 13'(interval);

  // miss counted
  always_comb begin
    counted_state = state_in;
    if (missed) begin
      counted_state[12:0] = time_now;
      counted_state[30:26] = misses_counted;
      counted_state[31] = 1'b0;
    end
  end

  // header update
  always_comb begin
    header_state = counted_state;
    if (forward) begin
      header_state[12:0] = time_now;
      if (interval != 4'd0)
        header_state[25:13] = ({13{future}} & tat_from_tat) | ({13{!future}} & tat_from_now);
      if (min_cycle != 8'd0)
        header_state[31] = 1'b1;
    end
  end

  // sweeper update
  always_comb begin
    sweep_state = counted_state;
    if (!below_min_cycle)
      sweep_state[31] = 1'b0;
    if (interval != 4'd0 && !future)
      sweep_state[25:13] = time_now;
  end

  assign s3_writes = s3_lookup || s3_sweep || s3_state_write;

  // With no update in S3 the write data are zero, which the clear after reset relies on.
  assign write_state = ({32{s3_sweep}} & sweep_state)
                     | ({32{s3_state_write}} & req_wdata)
                     | ({32{s3_lookup}} & header_state);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      last_write_valid <= 1'b0;
    else
      last_write_valid <= s3_writes;
  end

  always_ff @(posedge clk) begin
    last_write_rule <= s3_rule;
    last_write_state <= write_state;
    older_write_state <= last_write_state;
  end

  // decision
  always_comb begin
    if (s3_discard)
      reason = REASON_NO_SLOT;
    else if (!s3_lookup)
      reason = REASON_NO_RULE;
    else if (dest == '0)
      reason = REASON_RULE;
    else if (early)
      reason = REASON_EARLY;
    else if (rate)
      reason = REASON_RATE;
    else
      reason = REASON_FORWARD;
  end

  logic deadline_miss;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      deadline_miss <= 1'b0;
    end else begin
      dec_valid <= s3_decides;
      deadline_miss <= (s3_sweep || s3_lookup) && missed;
    end
  end

  always_ff @(posedge clk) begin
    dec.header <= s3_header;
    dec.rule <= s3_lookup ? s3_rule : '0;
    dec.slot_valid <= s3_slot_valid;
    dec.slot <= s3_slot;
    dec_dest <= (s3_lookup && forward) ? dest : '0;
    dec_reason <= reason;
  end

  assign pipe_busy = lookup_busy || s2_decides || s3_decides || dec_valid;

  // responses
  assign respond = (req_issue && (req_write ? req_region != REGION_STATE : req_region == REGION_NONE))
                || config_read_pending
                || filter_read_done
                || s3_state_read
                || s3_state_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tbl_rsp_valid <= 1'b0;
    else
      tbl_rsp_valid <= respond;
  end

  always_ff @(posedge clk) begin
    if (config_read_pending)
      tbl_rsp_rdata <= config_data0[req_index[9]];
    else if (filter_read_done)
      tbl_rsp_rdata <= filter_rdata;
    else if (s3_state_read)
      tbl_rsp_rdata <= state_in;
    else
      tbl_rsp_rdata <= '0;
  end

  // event counts
  always_comb begin
    for (int i = 0; i < COUNTERS; i++)
      cnt_inc[i] = 4'd0;
    cnt_inc[CNT_FORWARDED] = {3'd0, dec_valid && dec_reason == REASON_FORWARD};
    cnt_inc[CNT_DROP_NO_RULE] = {3'd0, dec_valid && dec_reason == REASON_NO_RULE};
    cnt_inc[CNT_DROP_RULE] = {3'd0, dec_valid && dec_reason == REASON_RULE};
    cnt_inc[CNT_DROP_EARLY] = {3'd0, dec_valid && dec_reason == REASON_EARLY};
    cnt_inc[CNT_DROP_RATE] = {3'd0, dec_valid && dec_reason == REASON_RATE};
    cnt_inc[CNT_DROP_NO_SLOT] = {3'd0, dec_valid && dec_reason == REASON_NO_SLOT};
    cnt_inc[CNT_DEADLINE_MISSES] = {3'd0, deadline_miss};
  end

endmodule
