`timescale 1ns / 1ps

module tpf_history_tb;

  // RUN SETTINGS
  int seed = 1;
  int cycle_limit = 200000;
  bit bist_runs = 1'b0;

  // INPUTS, SHARED BY BOTH DESIGNS
  logic        clk;
  logic        rst_n;
  logic        pf_rst_n;
  logic        cfg_rst_n;
  logic        trig_valid;
  logic [41:0] trig_data;
  logic        rpt_valid;
  logic [7:0]  rpt_data;
  logic        pf_credit;
  logic        cfg_req_valid;
  logic [31:0] cfg_req_data;
  logic        scan_en;
  logic [15:0] scan_in;

  // OUTPUTS OF THE RELEASE
  logic        released_trig_ready;
  logic        released_pf_valid;
  logic [38:0] released_pf_data;
  logic        released_cfg_req_ready;
  logic        released_cfg_rsp_valid;
  logic [31:0] released_cfg_rsp_data;
  logic [15:0] released_scan_out;

  // OUTPUTS OF THE CURRENT RTL
  logic        current_trig_ready;
  logic        current_pf_valid;
  logic [38:0] current_pf_data;
  logic        current_cfg_req_ready;
  logic        current_cfg_rsp_valid;
  logic [31:0] current_cfg_rsp_data;
  logic [15:0] current_scan_out;

  released_tpf u_released (
    .clk           (clk),
    .rst_n         (rst_n),
    .pf_rst_n      (pf_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .trig_valid    (trig_valid),
    .trig_ready    (released_trig_ready),
    .trig_data     (trig_data),
    .rpt_valid     (rpt_valid),
    .rpt_data      (rpt_data),
    .pf_valid      (released_pf_valid),
    .pf_data       (released_pf_data),
    .pf_credit     (pf_credit),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_ready (released_cfg_req_ready),
    .cfg_req_data  (cfg_req_data),
    .cfg_rsp_valid (released_cfg_rsp_valid),
    .cfg_rsp_data  (released_cfg_rsp_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (released_scan_out)
  );

  tpf u_current (
    .clk           (clk),
    .rst_n         (rst_n),
    .pf_rst_n      (pf_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .trig_valid    (trig_valid),
    .trig_ready    (current_trig_ready),
    .trig_data     (trig_data),
    .rpt_valid     (rpt_valid),
    .rpt_data      (rpt_data),
    .pf_valid      (current_pf_valid),
    .pf_data       (current_pf_data),
    .pf_credit     (pf_credit),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_ready (current_cfg_req_ready),
    .cfg_req_data  (cfg_req_data),
    .cfg_rsp_valid (current_cfg_rsp_valid),
    .cfg_rsp_data  (current_cfg_rsp_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (current_scan_out)
  );

  // CLOCK
  initial begin
    clk = 1'b0;
    forever begin
      #0.625 clk = ~clk;
    end
  end

  // RANDOM NUMBERS
  // A generator of its own keeps the stimulus the same in every simulator.
  int unsigned rng_state = 1;

  function automatic int unsigned random32();
    int unsigned x;
    x = rng_state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    rng_state = x;
    return x;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [33:0] random_address();
    logic [33:0] address;
    address[33:32] = 2'(random32());
    address[31:0] = random32();
    return address;
  endfunction

  // COMPARISON
  // A bit that the release leaves unknown is not judged, since datapath registers have no
  // reset and a restructured design may hold any value there. Every other bit must match.
  int  cycle = 0;
  int  unknown_bits = 0;
  bit  running = 1'b0;

  function automatic bit differs(logic [63:0] released_value, logic [63:0] current_value, int width);
    for (int i = 0; i < width; i++) begin
      if (!$isunknown(released_value[i]) && current_value[i] !== released_value[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int unknown_count(logic [63:0] value, int width);
    int count;
    count = 0;
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) count++;
    end
    return count;
  endfunction

  task automatic compare_port(string name, logic [63:0] released_value, logic [63:0] current_value, int width);
    if (differs(released_value, current_value, width)) begin
      $display("DIFFERENCE cycle %0d port %s release %0h current %0h", cycle, name, released_value,
               current_value);
      report_counts();
      $error("%s differs from the release at cycle %0d", name, cycle);
      $finish;
    end
    unknown_bits += unknown_count(released_value, width);
  endtask

  task automatic compare_outputs();
    compare_port("trig_ready", 64'(released_trig_ready), 64'(current_trig_ready), 1);
    compare_port("pf_valid", 64'(released_pf_valid), 64'(current_pf_valid), 1);
    compare_port("pf_data", 64'(released_pf_data), 64'(current_pf_data), 39);
    compare_port("cfg_req_ready", 64'(released_cfg_req_ready), 64'(current_cfg_req_ready), 1);
    compare_port("cfg_rsp_valid", 64'(released_cfg_rsp_valid), 64'(current_cfg_rsp_valid), 1);
    compare_port("cfg_rsp_data", 64'(released_cfg_rsp_data), 64'(current_cfg_rsp_data), 32);
    compare_port("scan_out", 64'(released_scan_out), 64'(current_scan_out), 16);
  endtask

  // COUNTS
  int triggers_taken = 0;
  int bad_triggers = 0;
  int prefetch_hit_triggers = 0;
  int prefetches = 0;
  int reports = 0;
  int credits_returned = 0;
  int cfg_requests = 0;
  int cfg_responses = 0;
  int cfg_errors = 0;
  int allocations = 0;
  int confirmations = 0;
  int filter_drops = 0;
  int bist_starts = 0;
  int bist_done = 0;
  int engine_resets = 0;
  int link_resets = 0;
  int cfg_resets = 0;
  int streams_seen = 0;
  bit stream_seen[32];

  task automatic report_counts();
    $display("COUNT cycles %0d", cycle);
    $display("COUNT triggers %0d", triggers_taken);
    $display("COUNT bad_triggers %0d", bad_triggers);
    $display("COUNT prefetch_hit_triggers %0d", prefetch_hit_triggers);
    $display("COUNT prefetches %0d", prefetches);
    $display("COUNT streams_prefetching %0d", streams_seen);
    $display("COUNT allocations %0d", allocations);
    $display("COUNT confirmations %0d", confirmations);
    $display("COUNT filter_drops %0d", filter_drops);
    $display("COUNT reports %0d", reports);
    $display("COUNT credits %0d", credits_returned);
    $display("COUNT cfg_requests %0d", cfg_requests);
    $display("COUNT cfg_responses %0d", cfg_responses);
    $display("COUNT cfg_errors %0d", cfg_errors);
    $display("COUNT bist_starts %0d", bist_starts);
    $display("COUNT bist_done %0d", bist_done);
    $display("COUNT rst_n %0d", engine_resets);
    $display("COUNT pf_rst_n %0d", link_resets);
    $display("COUNT cfg_rst_n %0d", cfg_resets);
    $display("COUNT unknown_bits %0d", unknown_bits);
  endtask

  // Stream events are taken from the release's own registers, which never change.
  always @(posedge clk) begin
    if (running) begin
      if (u_released.stream_allocated === 1'b1) allocations++;
      if (u_released.stream_confirmed === 1'b1) confirmations++;
      if (u_released.filter_drop === 1'b1) filter_drops++;
    end
  end

  // RESETS
  // Each reset is held low for 3 to 10 cycles. rst_n is sometimes asserted together with
  // one of the link resets.
  int engine_left = 0;
  int link_left = 0;
  int cfg_left = 0;
  int engine_gap = 0;
  int link_gap = 0;
  int cfg_gap = 0;

  function automatic int reset_gap();
    return random_range(cycle_limit / 10, cycle_limit / 4);
  endfunction

  task automatic drive_resets();
    if (engine_left == 0) engine_gap--;
    if (link_left == 0) link_gap--;
    if (cfg_left == 0) cfg_gap--;
    if (engine_left == 0 && engine_gap < 0) begin
      engine_left = random_range(3, 10);
      engine_resets++;
      engine_gap = reset_gap();
      if (chance(25) && link_left == 0) begin
        link_left = engine_left;
        link_resets++;
      end else if (chance(25) && cfg_left == 0) begin
        cfg_left = engine_left;
        cfg_resets++;
      end
    end
    if (link_left == 0 && link_gap < 0) begin
      link_left = random_range(3, 10);
      link_resets++;
      link_gap = reset_gap();
    end
    if (cfg_left == 0 && cfg_gap < 0) begin
      cfg_left = random_range(3, 10);
      cfg_resets++;
      cfg_gap = reset_gap();
    end
    rst_n = engine_left == 0;
    pf_rst_n = link_left == 0;
    cfg_rst_n = cfg_left == 0;
    if (engine_left > 0) begin
      engine_left--;
      if (engine_left == 0) configure_after_reset();
    end
    if (link_left > 0) link_left--;
    if (cfg_left > 0) cfg_left--;
  endtask

  // PHASES
  // The load changes every few thousand cycles: the gap between triggers, the report
  // rate and the time the request queue takes to return a credit.
  int phase_left = 0;
  int trigger_gap_max = 4;
  int report_percent = 5;
  int credit_latency_min = 2;
  int credit_latency_max = 20;

  task automatic next_phase();
    phase_left = random_range(2000, 12000);
    case (random_range(0, 4))
      0: trigger_gap_max = 0;
      1: trigger_gap_max = 2;
      2: trigger_gap_max = 6;
      3: trigger_gap_max = 20;
      default: trigger_gap_max = 80;
    endcase
    report_percent = random_range(0, 4) * 5;
    credit_latency_min = random_range(1, 8);
    credit_latency_max = credit_latency_min + (chance(20) ? random_range(100, 400) : random_range(0, 30));
  endtask

  // TRIGGERS
  // Most triggers replay short sequences from a pool, so that the index hits, streams form
  // and a second pass over a sequence confirms them. Between them come fresh addresses,
  // aliases, prefetch hits on recent requests, bad parity and reserved kinds.
  localparam int POOL = 12;
  localparam int RECENT = 64;

  logic [33:0] pool_words[POOL][$];
  int          burst_sequence[4];
  int          burst_next[4];
  int          burst_end[4];
  int          burst_count = 0;
  int          burst_turn = 0;
  logic [33:0] recent_address[RECENT];
  int          recent_stream[RECENT];
  int          recent_count = 0;
  int          trigger_wait = 0;
  bit          trig_pending = 1'b0;

  function automatic void new_sequence(int slot);
    int length;
    length = chance(15) ? random_range(40, 200) : random_range(3, 24);
    pool_words[slot].delete();
    for (int i = 0; i < length; i++) pool_words[slot].push_back(random_address());
  endfunction

  function automatic void new_bursts();
    burst_count = random_range(1, 4);
    for (int b = 0; b < burst_count; b++) begin
      burst_sequence[b] = random_range(0, POOL - 1);
      if (chance(10)) new_sequence(burst_sequence[b]);
    end
    for (int b = 0; b < burst_count; b++) begin
      burst_next[b] = chance(70) ? 0 : random_range(0, pool_words[burst_sequence[b]].size() - 1);
      burst_end[b] = pool_words[burst_sequence[b]].size();
      if (chance(30)) burst_end[b] = random_range(burst_next[b] + 1, burst_end[b]);
    end
    burst_turn = 0;
  endfunction

  function automatic logic [41:0] trigger_word(logic [33:0] address, logic [1:0] kind, logic [4:0] tag, bit bad);
    logic [41:0] word;
    word[33:0] = address;
    word[38:34] = tag;
    word[40:39] = kind;
    word[41] = 1'b0;
    word[41] = ^word[40:0] ^ bad;
    return word;
  endfunction

  function automatic logic [41:0] next_trigger();
    int pick;
    int index;
    logic [33:0] address;
    pick = random_range(0, 99);
    if (pick < 62) begin
      if (burst_count == 0) new_bursts();
      index = burst_turn;
      address = pool_words[burst_sequence[index]][burst_next[index]];
      burst_next[index]++;
      if (burst_next[index] >= burst_end[index]) begin
        burst_sequence[index] = burst_sequence[burst_count - 1];
        burst_next[index] = burst_next[burst_count - 1];
        burst_end[index] = burst_end[burst_count - 1];
        burst_count--;
      end
      burst_turn = burst_count == 0 ? 0 : (burst_turn + 1) % burst_count;
      return trigger_word(address, 2'b00, 5'(random32()), 1'b0);
    end else if (pick < 74) begin
      return trigger_word(random_address(), 2'b00, 5'(random32()), 1'b0);
    end else if (pick < 84 && recent_count > 0) begin
      index = random_range(0, (recent_count < RECENT ? recent_count : RECENT) - 1);
      prefetch_hit_triggers++;
      return trigger_word(recent_address[index], 2'b01, 5'(recent_stream[index]), 1'b0);
    end else if (pick < 88) begin
      return trigger_word(random_address(), 2'b01, 5'(random32()), 1'b0);
    end else if (pick < 92) begin
      index = random_range(0, POOL - 1);
      address = pool_words[index][random_range(0, pool_words[index].size() - 1)];
      address[33:28] = 6'(random32());
      return trigger_word(address, 2'b00, 5'(random32()), 1'b0);
    end else if (pick < 96) begin
      bad_triggers++;
      return trigger_word(random_address(), 2'(random32()), 5'(random32()), 1'b1);
    end else begin
      bad_triggers++;
      return trigger_word(random_address(), 2'(random_range(2, 3)), 5'(random32()), 1'b0);
    end
  endfunction

  task automatic drive_triggers();
    if (trig_pending) begin
      triggers_taken++;
      trig_valid = 1'b0;
      trigger_wait = random_range(0, trigger_gap_max);
    end
    if (!trig_valid) begin
      if (trigger_wait > 0) begin
        trigger_wait--;
      end else begin
        trig_valid = 1'b1;
        trig_data = next_trigger();
      end
    end
    trig_pending = trig_valid && released_trig_ready === 1'b1;
  endtask

  // REPORTS
  task automatic drive_reports();
    logic [7:0] word;
    int index;
    rpt_valid = 1'b0;
    if (chance(report_percent)) begin
      if (recent_count > 0 && chance(75)) begin
        index = random_range(0, (recent_count < RECENT ? recent_count : RECENT) - 1);
        word[4:0] = 5'(recent_stream[index]);
      end else begin
        word[4:0] = 5'(random32());
      end
      case (random_range(0, 19))
        0, 1, 2, 3, 4, 5, 6, 7: word[6:5] = 2'b00;
        8, 9, 10, 11, 12, 13, 14: word[6:5] = 2'b01;
        15, 16, 17, 18: word[6:5] = 2'b10;
        default: word[6:5] = 2'b11;
      endcase
      word[7] = ^word[6:0] ^ chance(3);
      rpt_valid = 1'b1;
      rpt_data = word;
      reports++;
    end else if (chance(50)) begin
      rpt_data = 8'(random32());
    end
  endtask

  // REQUEST QUEUE
  // One credit comes back for each request after a random latency, at most one a cycle.
  // The queue is reset with pf_rst_n, and requests seen then are not answered, since the
  // counter restarts at 8.
  int credit_due[$];

  task automatic drive_credits();
    pf_credit = 1'b0;
    if (!pf_rst_n) begin
      credit_due.delete();
      return;
    end
    if (released_pf_valid === 1'b1) begin
      prefetches++;
      recent_address[recent_count % RECENT] = released_pf_data[33:0];
      recent_stream[recent_count % RECENT] = int'(released_pf_data[38:34]);
      recent_count++;
      if (!stream_seen[released_pf_data[38:34]]) begin
        stream_seen[released_pf_data[38:34]] = 1'b1;
        streams_seen++;
      end
      credit_due.push_back(cycle + random_range(credit_latency_min, credit_latency_max));
    end
    if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      pf_credit = 1'b1;
      credits_returned++;
    end
  endtask

  // CONFIGURATION AGENT
  // Requests go one at a time: a header, a data beat for a write, then the wait for the
  // response. A cfg_rst_n drops the request in progress, since the mesh stop is reset with
  // the link. A request left unanswered for long is cleared the same way.
  localparam logic [7:0] REG_CTRL = 8'h02;
  localparam logic [7:0] REG_DEGREE = 8'h03;
  localparam logic [7:0] REG_STREAM_IDLE = 8'h04;
  localparam logic [7:0] REG_BIST_CTRL = 8'h05;
  localparam logic [7:0] REG_BIST_STATUS = 8'h06;
  localparam logic [7:0] REG_TRIG_ERRORS = 8'h07;
  localparam logic [7:0] REG_CFG_ERRORS = 8'h09;
  localparam logic [7:0] REG_STREAMS = 8'h10;

  typedef struct {
    logic [31:0] header;
    logic [31:0] data;
  } cfg_request_t;

  typedef enum int {AGENT_IDLE, AGENT_HEADER, AGENT_DATA, AGENT_WAIT} agent_state_e;

  cfg_request_t cfg_queue[$];
  cfg_request_t cfg_current;
  agent_state_e agent_state = AGENT_IDLE;
  bit           cfg_pending = 1'b0;
  int           agent_gap = 0;
  int           agent_wait_since = 0;
  int           cfg_traffic_gap = 0;
  int           enable_off_left = 0;
  bit           bist_polling = 1'b0;
  int           bist_poll_gap = 0;
  int           bist_gap = 0;

  function automatic logic [31:0] header(logic [1:0] opcode, logic [7:0] index);
    return {opcode, 22'd0, index};
  endfunction

  function automatic cfg_request_t read_request(logic [7:0] index);
    cfg_request_t request;
    request.header = header(2'b00, index);
    request.data = '0;
    return request;
  endfunction

  function automatic cfg_request_t write_request(logic [7:0] index, logic [31:0] data);
    cfg_request_t request;
    request.header = header(2'b01, index);
    request.data = data;
    return request;
  endfunction

  function automatic logic [31:0] random_degree();
    logic [31:0] value;
    value = '0;
    value[3:0] = 4'(random32());
    value[7:4] = 4'(random_range(0, 15));
    value[11:8] = 4'(random_range(0, 15));
    value[14:12] = 3'(random32());
    return value;
  endfunction

  function automatic logic [31:0] random_idle_limit();
    case (random_range(0, 3))
      0: return 32'(random_range(1, 64));
      1: return 32'(random_range(64, 1024));
      2: return 32'(random_range(1024, 4095));
      default: return chance(50) ? 32'd0 : 32'(random_range(1, 16));
    endcase
  endfunction

  task automatic configure_after_reset();
    cfg_queue.push_back(write_request(REG_DEGREE, random_degree()));
    cfg_queue.push_back(write_request(REG_STREAM_IDLE, random_idle_limit()));
    cfg_queue.push_back(write_request(REG_CTRL, {30'd0, chance(50), 1'b1}));
    bist_polling = 1'b0;
    enable_off_left = 0;
  endtask

  task automatic random_cfg_traffic();
    logic [31:0] data;
    case (random_range(0, 11))
      0, 1: cfg_queue.push_back(write_request(REG_DEGREE, random_degree()));
      2: cfg_queue.push_back(write_request(REG_STREAM_IDLE, random_idle_limit()));
      3: begin
        cfg_queue.push_back(write_request(REG_CTRL, {30'd0, chance(50), 1'b0}));
        enable_off_left = random_range(200, 4000);
      end
      4, 5: begin
        for (int index = 'h0A; index <= REG_STREAMS; index++) cfg_queue.push_back(read_request(8'(index)));
      end
      6: cfg_queue.push_back(read_request(8'(random_range(0, 'h12))));
      7: cfg_queue.push_back(write_request(8'(random_range(REG_TRIG_ERRORS, REG_CFG_ERRORS)), 32'(random_range(0, 4095))));
      8: begin
        // error responses: reserved opcodes, header bits, unmapped, read-only, width
        case (random_range(0, 5))
          0: cfg_queue.push_back('{header(2'b10, 8'(random32())), 32'd0});
          1: cfg_queue.push_back('{header(2'b11, 8'(random32())), random32()});
          2: cfg_queue.push_back('{header(2'b00, REG_CTRL) | (32'(random_range(1, 255)) << 8), 32'd0});
          3: cfg_queue.push_back(read_request(8'(random_range('h11, 255))));
          4: cfg_queue.push_back(write_request(8'(random_range(0, 1)), 32'(random_range(0, 1))));
          default: begin
            data = random32();
            data[31] = 1'b1;
            cfg_queue.push_back(write_request(REG_DEGREE, data));
          end
        endcase
      end
      default: cfg_queue.push_back(read_request(8'(random_range(0, REG_STREAMS))));
    endcase
  endtask

  task automatic observe_cfg_response();
    logic [31:0] response;
    if (released_cfg_rsp_valid !== 1'b1) return;
    response = released_cfg_rsp_data;
    cfg_responses++;
    if (response[31:30] == 2'b10) cfg_errors++;
    if (agent_state == AGENT_WAIT) begin
      if (bist_polling && cfg_current.header == header(2'b00, REG_BIST_STATUS) && response[31:30] == 2'b00 &&
          response[0]) begin
        bist_done++;
        bist_polling = 1'b0;
      end
      agent_state = AGENT_IDLE;
      agent_gap = random_range(0, 6);
    end
  endtask

  task automatic drive_cfg();
    if (!cfg_rst_n) begin
      agent_state = AGENT_IDLE;
      cfg_req_valid = 1'b0;
      cfg_pending = 1'b0;
      return;
    end
    observe_cfg_response();
    if (cfg_pending) begin
      cfg_req_valid = 1'b0;
      if (agent_state == AGENT_HEADER && cfg_current.header[30]) begin
        agent_state = AGENT_DATA;
        agent_gap = chance(20) ? random_range(1, 5) : 0;
      end else begin
        agent_state = AGENT_WAIT;
        agent_wait_since = cycle;
      end
    end
    if (agent_state == AGENT_WAIT && cycle - agent_wait_since > 3000 && cfg_left == 0) begin
      cfg_left = 3;
      cfg_resets++;
    end

    // new work
    if (enable_off_left > 0) begin
      enable_off_left--;
      if (enable_off_left == 0) cfg_queue.push_back(write_request(REG_CTRL, {30'd0, chance(50), 1'b1}));
    end
    cfg_traffic_gap--;
    if (cfg_traffic_gap < 0) begin
      random_cfg_traffic();
      cfg_traffic_gap = random_range(20, 1500);
    end
    if (bist_runs && !bist_polling) bist_gap--;
    if (bist_runs && !bist_polling && bist_gap < 0) begin
      cfg_queue.push_back(write_request(REG_BIST_CTRL, 32'd1));
      bist_starts++;
      bist_polling = 1'b1;
      bist_gap = random_range(cycle_limit / 4, cycle_limit / 2);
    end
    if (bist_polling && agent_state == AGENT_IDLE && cfg_queue.size() == 0) bist_poll_gap--;
    if (bist_polling && agent_state == AGENT_IDLE && cfg_queue.size() == 0 && bist_poll_gap < 0) begin
      cfg_queue.push_back(read_request(REG_BIST_STATUS));
      bist_poll_gap = random_range(10, 200);
    end

    // beats
    if (agent_gap > 0) begin
      agent_gap--;
    end else if (agent_state == AGENT_IDLE && cfg_queue.size() > 0) begin
      cfg_current = cfg_queue.pop_front();
      agent_state = AGENT_HEADER;
      cfg_requests++;
      cfg_req_valid = 1'b1;
      cfg_req_data = cfg_current.header;
    end else if (agent_state == AGENT_HEADER || agent_state == AGENT_DATA) begin
      cfg_req_valid = 1'b1;
      cfg_req_data = agent_state == AGENT_HEADER ? cfg_current.header : cfg_current.data;
    end
    if (!cfg_req_valid && chance(30)) cfg_req_data = random32();
    cfg_pending = cfg_req_valid && released_cfg_req_ready === 1'b1;
  endtask

  // ONE CYCLE
  // At each falling edge the outputs of the edge before are compared, then the inputs for
  // the next edge are driven. The agents take a transfer as done when they drove the
  // valid and saw the release's ready at the falling edge before the transferring edge.
  always @(negedge clk) begin
    if (running) begin
      cycle++;
      compare_outputs();
      phase_left--;
      if (phase_left < 0) next_phase();
      drive_resets();
      drive_triggers();
      drive_reports();
      drive_credits();
      drive_cfg();
      scan_in = 16'(random32());
      if (cycle >= cycle_limit) begin
        report_counts();
        $display("HISTORY DONE seed %0d cycles %0d", seed, cycle);
        $finish;
      end
    end
  end

  // START
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycle_limit));
    void'($value$plusargs("bist=%d", bist_runs));
    rng_state = 32'h9E3779B9 ^ (seed * 32'h01000193);
    if (rng_state == 0) rng_state = 1;
    for (int slot = 0; slot < POOL; slot++) new_sequence(slot);
    rst_n = 1'b0;
    pf_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    engine_left = random_range(3, 10);
    link_left = random_range(3, 10);
    cfg_left = random_range(3, 10);
    engine_gap = reset_gap();
    link_gap = reset_gap();
    cfg_gap = reset_gap();
    bist_gap = random_range(cycle_limit / 10, cycle_limit / 3);
    trig_valid = 1'b0;
    trig_data = '0;
    rpt_valid = 1'b0;
    rpt_data = '0;
    pf_credit = 1'b0;
    cfg_req_valid = 1'b0;
    cfg_req_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    next_phase();
    $display("HISTORY START seed %0d cycles %0d bist %0d", seed, cycle_limit, bist_runs);
    @(negedge clk);
    running = 1'b1;
  end

endmodule
