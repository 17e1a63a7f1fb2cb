`timescale 1ns / 1ps

module tpf_tb;
  import tpf_model_pkg::*;

  // PORTS
  logic        clk;
  logic        rst_n;
  logic        pf_rst_n;
  logic        cfg_rst_n;
  logic        trig_valid;
  logic        trig_ready;
  logic [41:0] trig_data;
  logic        rpt_valid;
  logic [7:0]  rpt_data;
  logic        pf_valid;
  logic [38:0] pf_data;
  logic        pf_credit;
  logic        cfg_req_valid;
  logic        cfg_req_ready;
  logic [31:0] cfg_req_data;
  logic        cfg_rsp_valid;
  logic [31:0] cfg_rsp_data;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  tpf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pf_rst_n      (pf_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .trig_valid    (trig_valid),
    .trig_ready    (trig_ready),
    .trig_data     (trig_data),
    .rpt_valid     (rpt_valid),
    .rpt_data      (rpt_data),
    .pf_valid      (pf_valid),
    .pf_data       (pf_data),
    .pf_credit     (pf_credit),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_ready (cfg_req_ready),
    .cfg_req_data  (cfg_req_data),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_data  (cfg_rsp_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  string then_name;
  real   period_ns = 1.25;
  int    seed = 1;
  int    cycle_limit = 200000;
  bit    trace = 1'b0;

  // CLOCK
  initial begin
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // BENCH STATE
  int cycle = 0;
  int error_count = 0;
  bit checks_on = 1'b0;
  int last_activity = 0;
  int rng_state = 1;

  // reset schedule: cycles left low for each reset
  int rst_left = 0;
  int pf_rst_left = 0;
  int cfg_rst_left = 0;
  int rst_starts[$];
  int rst_ends[$];
  int pf_rst_starts[$];
  int pf_rst_ends[$];
  int cfg_rst_starts[$];
  int cfg_rst_ends[$];
  bit rst_driven = 1'b0;
  bit pf_rst_driven = 1'b0;
  bit cfg_rst_driven = 1'b0;
  int ready_wait_from = -1;          // release cycle of rst_n, until trig_ready rises
  int ready_rise_cycles[$];

  // sampled outputs
  bit          s_trig_ready;
  bit          s_pf_valid;
  logic [38:0] s_pf_data;
  bit          s_cfg_req_ready;
  bit          s_cfg_rsp_valid;
  logic [31:0] s_cfg_rsp_data;
  bit          trig_fired_last = 1'b0;

  // triggers
  logic [41:0] trig_queue[$];
  bit          trig_presenting = 1'b0;
  logic [41:0] trig_word;
  int          trig_count = 0;
  int          last_trig_cycle = -100;
  int          last_handshake = -100;
  decision_t   last_decision;
  logic [41:0] last_trig_word;

  // reports
  logic [7:0]  rpt_queue[$];
  int          rpt_count = 0;

  // request queue model
  int          credit_latency = 2;
  int          credit_latency_max = 2;
  int          credit_due[$];
  int          outstanding = 0;
  int          outstanding_peak = 0;
  int          pf_count = 0;
  int          last_pf_cycle = -100;
  int          pf_first_stream_cycle[32];
  int          pf_by_stream[32];
  logic [33:0] pf_address_seen[$];
  int          prefetched_by[logic [33:0]];
  int          prefetched_at[logic [33:0]];

  // configuration agent
  typedef enum int {CFG_IDLE, CFG_HEADER, CFG_DATA, CFG_WAIT} cfg_state_e;
  class cfg_item;
    logic [31:0] head;
    logic [31:0] data;
    bit          done;
    bit          cut;
    logic [31:0] response;
    int          taken_cycle;          // cycle of the last beat
    int          response_cycle;
    bit          hold_data;            // keep the data beat back until released
    cfg_request  request;
  endclass
  cfg_item     cfg_queue[$];
  cfg_item     cfg_current;
  cfg_state_e  cfg_state = CFG_IDLE;
  int          cfg_wait_since = 0;
  bit          cfg_data_released = 1'b1;
  int          cfg_count = 0;

  // workload generator
  localparam int SEQUENCES = 8;
  logic [33:0] seq_words[SEQUENCES][$];
  int          seq_next[SEQUENCES];
  int          seq_start[SEQUENCES];
  int          seq_stream[SEQUENCES];
  int          seq_active_count = 0;
  bit          seq_active[SEQUENCES];
  int          seq_rr = 0;
  bit          gen_on = 1'b0;
  bit          gen_mix_kinds = 1'b0;
  bit          gen_reports = 1'b0;
  int          gen_skips = 0;

  // measurement window
  int          window_start = -1;
  int          window_length = 1000;
  int          window_pf = 0;
  int          window_trig = 0;

  // used addresses, by the bits that set and tag fix
  bit          address_used[logic [27:0]];

  // trigger rate traffic
  bit          rate_on = 1'b0;
  int          rate_bank = 0;
  int          rate_number = 0;

  // MESSAGES
  function void fail(string text);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function void note(string text);
    $display("NOTE cycle %0d: %s", cycle, text);
  endfunction

  function void drain_model_messages();
    while (tpf_model_pkg::errors.size() > 0) begin
      fail(tpf_model_pkg::errors.pop_front());
    end
    while (tpf_model_pkg::notes.size() > 0) begin
      string text;
      text = tpf_model_pkg::notes.pop_front();
      if (test_name.substr(0, 4) != "reset") begin
        $display("NOTE %s", text);
      end
    end
  endfunction

  // RANDOM NUMBERS
  // A generator of its own keeps the stimulus the same in every simulator.
  function int unsigned random32();
    int unsigned x;
    x = rng_state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    rng_state = x;
    return x;
  endfunction

  function int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // An address whose set and tag no other address of the run has. A set holds two ways, so
  // the address goes to a set that has taken fewer than two since the counts were cleared,
  // and a recorded history stays in the index. When every set is full the counts start over.
  int set_uses[SET_COUNT];

  function void clear_set_uses();
    for (int i = 0; i < SET_COUNT; i++) set_uses[i] = 0;
  endfunction

  function logic [33:0] fresh_address(int avoid_set_a = -1, int avoid_set_b = -1, int avoid_set_c = -1, int avoid_set_d = -1);
    logic [33:0] address;
    int set;
    int tries;
    tries = 0;
    forever begin
      // one draw per statement, so that every simulator draws in the same order
      address[33:32] = 2'(random32());
      address[31:0] = random32();
      set = set_of(address);
      if (address_used.exists(address[27:0]) || set == avoid_set_a || set == avoid_set_b || set == avoid_set_c ||
          set == avoid_set_d) begin
        continue;
      end
      tries++;
      if (set_uses[set] >= 2) begin
        if (tries > 400) begin
          clear_set_uses();
        end
        continue;
      end
      set_uses[set]++;
      address_used[address[27:0]] = 1'b1;
      return address;
    end
  endfunction

  // RESET WINDOWS
  // k is the first cycle a reset is driven low and n its length. The interface document
  // gives the port behaviour from the second edge after the first low sample (cycle k+3 for
  // rst_n) and while the sampled value is low (cycles k+2 to k+n for the link resets). The
  // windows below are the cycles in which every reading of those sentences agrees.
  function bit in_window(int starts[$], int ends[$], int from, int to_after_end, int at);
    foreach (starts[i]) begin
      int last;
      last = i < ends.size() ? ends[i] + to_after_end : 1 << 30;
      if (at >= starts[i] + from && at <= last) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ends[] hold the first cycle driven high again
  function bit engine_blocked(int at);
    return in_window(rst_starts, rst_ends, 3, 1, at);
  endfunction

  function bit link_blocked(int at);
    return in_window(pf_rst_starts, pf_rst_ends, 2, 1, at);
  endfunction

  function bit cfg_blocked(int at);
    return in_window(cfg_rst_starts, cfg_rst_ends, 2, 0, at) || in_window(rst_starts, rst_ends, 3, 1, at);
  endfunction

  // OBSERVE THE OUTPUTS OF THIS CYCLE
  function void observe();
    s_trig_ready = trig_ready === 1'b1;
    s_pf_valid = pf_valid === 1'b1;
    s_pf_data = pf_data;
    s_cfg_req_ready = cfg_req_ready === 1'b1;
    s_cfg_rsp_valid = cfg_rsp_valid === 1'b1;
    s_cfg_rsp_data = cfg_rsp_data;
    if (!checks_on) begin
      return;
    end

    // known control outputs after reset
    if ($isunknown({trig_ready, pf_valid, cfg_req_ready, cfg_rsp_valid})) begin
      fail($sformatf("control output unknown: trig_ready %b pf_valid %b cfg_req_ready %b cfg_rsp_valid %b",
                     trig_ready, pf_valid, cfg_req_ready, cfg_rsp_valid));
    end
    if (s_pf_valid && $isunknown(pf_data)) begin
      fail("pf_data unknown with pf_valid");
    end
    if (s_cfg_rsp_valid && $isunknown(cfg_rsp_data)) begin
      fail("cfg_rsp_data unknown with cfg_rsp_valid");
    end

    // one trigger every two cycles
    if (trig_fired_last && s_trig_ready) begin
      fail("trig_ready high in the cycle after a transfer");
    end
    if (ready_wait_from >= 0 && s_trig_ready) begin
      ready_rise_cycles.push_back(cycle - ready_wait_from);
      if (cycle - ready_wait_from < 256) begin
        fail($sformatf("trig_ready rose %0d cycles after rst_n ended, before the 256-cycle index clear", cycle - ready_wait_from));
      end
      ready_wait_from = -1;
    end
    if (ready_wait_from >= 0 && cycle - ready_wait_from > 300) begin
      fail("trig_ready still low 300 cycles after rst_n ended");
      ready_wait_from = -1;
    end

    // requests
    if (s_pf_valid) begin
      if (engine_blocked(cycle)) begin
        fail($sformatf("pf_valid while rst_n is in effect (request %h)", s_pf_data));
      end
      if (link_blocked(cycle)) begin
        fail($sformatf("pf_valid while pf_rst_n is in effect (request %h)", s_pf_data));
      end
      pf_count++;
      last_pf_cycle = cycle;
      last_activity = cycle;
      if (window_start >= 0 && cycle >= window_start && cycle < window_start + window_length) begin
        window_pf++;
      end
      if (!pf_rst_driven) begin
        outstanding++;
        if (outstanding > CREDIT_LIMIT) begin
          fail($sformatf("%0d requests outstanding against %0d credits", outstanding, CREDIT_LIMIT));
        end
        if (outstanding > outstanding_peak) begin
          outstanding_peak = outstanding;
        end
        credit_due.push_back(cycle + random_range(credit_latency, credit_latency_max));
      end
      pf_by_stream[int'(s_pf_data[38:34])]++;
      prefetched_by[s_pf_data[33:0]] = int'(s_pf_data[38:34]);
      prefetched_at[s_pf_data[33:0]] = cycle;
      if (trace) $display("TRACE %0d request %h stream %0d outstanding %0d", cycle, s_pf_data[33:0], s_pf_data[38:34], outstanding);
      pf_address_seen.push_back(s_pf_data[33:0]);
      if (pf_address_seen.size() > 64) begin
        void'(pf_address_seen.pop_front());
      end
      tpf_model_pkg::prefetch(s_pf_data, cycle);
    end

    // responses
    if (s_cfg_rsp_valid) begin
      string text;
      if (trace) $display("TRACE %0d response %h", cycle, s_cfg_rsp_data);
      text = tpf_model_pkg::cfg_response(s_cfg_rsp_data, cycle, !loose_reads && cfg_current != null &&
                                cfg_current.request != null && cfg_current.request.head_cycle - last_activity > COUNTER_SLACK);
      if (text != "") begin
        fail(text);
      end
      if (cfg_state == CFG_WAIT && cfg_current != null) begin
        cfg_current.response = s_cfg_rsp_data;
        cfg_current.response_cycle = cycle;
        cfg_current.done = 1'b1;
        cfg_current = null;
        cfg_state = CFG_IDLE;
      end else if (cfg_current == null || cfg_state != CFG_WAIT) begin
        // already reported by the model when nothing was waiting
      end
    end
    drain_model_messages();
  endfunction

  // DRIVE THE INPUTS OF THIS CYCLE
  function void drive_resets();
    bit was_rst;
    bit was_pf;
    bit was_cfg;
    was_rst = rst_driven;
    was_pf = pf_rst_driven;
    was_cfg = cfg_rst_driven;
    rst_driven = rst_left > 0;
    pf_rst_driven = pf_rst_left > 0;
    cfg_rst_driven = cfg_rst_left > 0;
    if (rst_left > 0) rst_left--;
    if (pf_rst_left > 0) pf_rst_left--;
    if (cfg_rst_left > 0) cfg_rst_left--;
    rst_n = !rst_driven;
    pf_rst_n = !pf_rst_driven;
    cfg_rst_n = !cfg_rst_driven;

    if (trace && rst_driven != was_rst) $display("TRACE %0d rst_n %0d", cycle, !rst_driven);
    if (trace && pf_rst_driven != was_pf) $display("TRACE %0d pf_rst_n %0d", cycle, !pf_rst_driven);
    if (trace && cfg_rst_driven != was_cfg) $display("TRACE %0d cfg_rst_n %0d", cycle, !cfg_rst_driven);
    if (rst_driven && !was_rst) begin
      rst_starts.push_back(cycle);
      clear_set_uses();
      tpf_model_pkg::engine_reset(cycle);
      ready_wait_from = -1;
      trig_fired_last = 1'b0;
      last_activity = cycle;
    end
    if (!rst_driven && was_rst) begin
      rst_ends.push_back(cycle);
      tpf_model_pkg::engine_release(cycle);
      ready_wait_from = cycle;
      last_activity = cycle;
    end
    if (pf_rst_driven && !was_pf) begin
      pf_rst_starts.push_back(cycle);
      tpf_model_pkg::link_reset(cycle);
      outstanding = 0;
      credit_due.delete();
      last_activity = cycle;
    end
    if (!pf_rst_driven && was_pf) begin
      pf_rst_ends.push_back(cycle);
      last_activity = cycle;
    end
    if (cfg_rst_driven && !was_cfg) begin
      cfg_rst_starts.push_back(cycle);
      tpf_model_pkg::cfg_link_reset(cycle);
      if (cfg_current != null) begin
        cfg_current.cut = 1'b1;
        cfg_current.done = 1'b1;
        cfg_current = null;
      end
      cfg_state = CFG_IDLE;
    end
    if (!cfg_rst_driven && was_cfg) begin
      cfg_rst_ends.push_back(cycle);
      tpf_model_pkg::cfg_link_release(cycle);
    end
  endfunction

  function void drive_triggers();
    bit fire;
    if (!trig_presenting) begin
      if (trig_queue.size() > 0) begin
        trig_word = trig_queue.pop_front();
        trig_presenting = 1'b1;
      end else if (gen_on && s_trig_ready) begin
        trig_presenting = generate_trigger(trig_word);
      end else if (rate_on && s_trig_ready) begin
        trig_word = trigger_word(rate_address(), KIND_MISS, 5'd0);
        trig_presenting = 1'b1;
      end
    end
    trig_valid = trig_presenting;
    trig_data = trig_presenting ? trig_word : 42'(random32());
    fire = trig_presenting && s_trig_ready;
    trig_fired_last = fire;
    if (!fire) begin
      return;
    end
    trig_presenting = 1'b0;
    if (engine_blocked(cycle)) begin
      fail($sformatf("trigger %h taken while rst_n is in effect", trig_word));
    end
    if (tpf_model_pkg::bist_running && cycle - tpf_model_pkg::bist_start_cycle > 6) begin
      fail($sformatf("trigger %h taken during MBIST", trig_word));
    end
    trig_count++;
    last_handshake = cycle;
    last_activity = cycle;
    if (window_start >= 0 && cycle >= window_start && cycle < window_start + window_length) begin
      window_trig++;
    end
    if (in_window(rst_starts, rst_ends, 0, 1, cycle)) begin
      return;                     // taken just as rst_n arrives, then lost with the engine state
    end
    last_trig_word = trig_word;
    last_decision = tpf_model_pkg::trigger(trig_word, cycle);
    if (trace) $display("TRACE %0d trigger %h kind %0d tag %0d -> action %0d stream %0d hit %0d q %0d certain %0d", cycle,
                        trig_word[33:0], trig_word[40:39], trig_word[38:34], last_decision.action, last_decision.stream,
                        last_decision.hit, last_decision.q, last_decision.certain);
    if (gen_on) begin
      generator_taken(trig_word);
    end
  endfunction

  function void drive_reports();
    if (rpt_queue.size() > 0) begin
      rpt_valid = 1'b1;
      rpt_data = rpt_queue.pop_front();
      if (trace) $display("TRACE %0d report %h", cycle, rpt_data);
      rpt_count++;
      last_activity = cycle;
      // Reports are ignored while rst_n is asserted; one sent as it arrives is lost with
      // the engine state, so the model takes only those sent with the engine running.
      if (!in_window(rst_starts, rst_ends, 0, -1, cycle)) begin
        tpf_model_pkg::report(rpt_data, cycle);
      end
    end else begin
      rpt_valid = 1'b0;
      rpt_data = 8'(random32());
    end
  endfunction

  function void drive_credits();
    pf_credit = 1'b0;
    if (pf_rst_driven) begin
      return;
    end
    if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      pf_credit = 1'b1;
      outstanding--;
      if (trace) $display("TRACE %0d credit, outstanding %0d", cycle, outstanding);
      last_activity = cycle;
    end
    tpf_model_pkg::credit_state(cycle, outstanding, credit_due.size() > 0 ? credit_due[0] : 1 << 30);
  endfunction

  function void drive_cfg();
    bit fire;
    if (cfg_rst_driven) begin
      cfg_req_valid = 1'b0;
      cfg_req_data = 32'(random32());
      return;
    end
    if (cfg_state == CFG_IDLE && cfg_queue.size() > 0) begin
      cfg_current = cfg_queue.pop_front();
      cfg_state = CFG_HEADER;
    end
    case (cfg_state)
      CFG_HEADER: begin
        cfg_req_valid = 1'b1;
        cfg_req_data = cfg_current.head;
      end
      CFG_DATA: begin
        cfg_req_valid = !cfg_current.hold_data;
        cfg_req_data = cfg_current.hold_data ? 32'(random32()) : cfg_current.data;
      end
      default: begin
        cfg_req_valid = 1'b0;
        cfg_req_data = 32'(random32());
      end
    endcase
    if (cfg_state == CFG_WAIT && cycle - cfg_wait_since > 400) begin
      fail($sformatf("no response to configuration request %h within 400 cycles", cfg_current.head));
      cfg_current.done = 1'b1;
      cfg_current = null;
      cfg_state = CFG_IDLE;
    end
    fire = cfg_req_valid && s_cfg_req_ready;
    if (!fire) begin
      return;
    end
    if (cfg_blocked(cycle)) begin
      fail($sformatf("configuration beat %h taken while a reset is in effect", cfg_req_data));
    end
    cfg_count++;
    if (trace) $display("TRACE %0d configuration beat %h", cycle, cfg_req_data);
    if (cfg_state == CFG_HEADER) begin
      cfg_current.request = tpf_model_pkg::cfg_header(cfg_current.head, cfg_current.data, cycle);
      if (cfg_current.head[30]) begin
        cfg_state = CFG_DATA;
      end else begin
        cfg_current.taken_cycle = cycle;
        cfg_state = CFG_WAIT;
        cfg_wait_since = cycle;
      end
    end else begin
      tpf_model_pkg::cfg_data(cfg_current.request, cycle);
      cfg_current.taken_cycle = cycle;
      cfg_state = CFG_WAIT;
      cfg_wait_since = cycle;
    end
  endfunction

  // ONE CYCLE
  // All per-cycle work runs here at the falling edge: the outputs of the cycle are checked,
  // then the inputs of the cycle are driven. Test programs wait on cycle_done, so what they
  // queue takes effect from the next cycle.
  event cycle_done;
  bit   running = 1'b0;

  always @(negedge clk) begin
    if (running) begin
      cycle++;
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: the run did not finish within %0d cycles", cycle_limit));
        finish_run();
      end
      observe();
      drive_resets();
      drive_triggers();
      drive_reports();
      drive_credits();
      drive_cfg();
      ->cycle_done;
    end
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) tick();
  endtask

  // CONFIGURATION HELPERS
  function cfg_item cfg_issue(logic [31:0] head, logic [31:0] data = '0, bit hold_data = 1'b0);
    cfg_item item;
    item = new();
    item.head = head;
    item.data = data;
    item.hold_data = hold_data;
    item.done = 1'b0;
    item.cut = 1'b0;
    cfg_queue.push_back(item);
    return item;
  endfunction

  task automatic cfg_wait_body(cfg_item item);
    int limit;
    limit = cycle + 2000;
    while (!item.done) begin
      tick();
      if (cycle > limit) begin
        fail($sformatf("configuration request %h never completed", item.head));
        return;
      end
    end
  endtask

  task automatic cfg_read_body(int index, output logic [23:0] value);
    cfg_item item;
    item = cfg_issue(header(OP_READ, index));
    cfg_wait_body(item);
    value = item.response[23:0];
  endtask

  task automatic cfg_write_body(int index, logic [31:0] data);
    cfg_item item;
    item = cfg_issue(header(OP_WRITE, index), data);
    cfg_wait_body(item);
  endtask

  task automatic cfg_check_body(int index);
    logic [23:0] value;
    cfg_read_body(index, value);
  endtask

  // Reads every statistic once the engine is quiet; the model compares them exactly.
  task automatic check_statistics_body();
    for (int index = REG_TRIG_ERRORS; index <= REG_STREAMS; index++) begin
      cfg_check_body(index);
    end
    cfg_check_body(REG_CTRL);
    cfg_check_body(REG_DEGREE);
    cfg_check_body(REG_STREAM_IDLE);
    cfg_check_body(REG_BIST_STATUS);
  endtask

  // TRIGGER HELPERS
  task automatic send_trigger(logic [33:0] address, logic [1:0] kind = KIND_MISS, int tag = 0, bit bad = 1'b0);
    trig_queue.push_back(trigger_word(address, kind, 5'(tag), bad));
  endtask

  task automatic wait_triggers_body();
    int limit;
    limit = cycle + 4000;
    while (trig_queue.size() > 0 || trig_presenting) begin
      tick();
      if (cycle > limit) begin
        fail("triggers not taken within 4000 cycles");
        trig_queue.delete();
        trig_presenting = 1'b0;
        return;
      end
    end
  endtask

  task automatic send_report(int stream, logic [1:0] kind, bit bad = 1'b0);
    rpt_queue.push_back(report_word(stream, kind, bad));
  endtask

  task automatic record_body(ref logic [33:0] words[$]);
    foreach (words[i]) begin
      send_trigger(words[i]);
    end
    wait_triggers_body();
  endtask

  // Waits until the engine is idle, then lets the model check that each stream sent all
  // that its budget and the log allowed. Drops leave no trace at the ports, so idle means no
  // request, no handshake and no report for a while, every credit back, and FILTER_DROPS
  // and CREDITS unchanged across two reads.
  bit loose_reads = 1'b0;

  task automatic quiesce_body(int quiet_cycles = 24);
    int limit;
    logic [23:0] drops_seen;
    logic [23:0] drops_now;
    logic [23:0] credits_now;
    bit first;
    wait_triggers_body();
    limit = cycle + 4000;
    first = 1'b1;
    drops_seen = '0;
    forever begin
      while (cycle - last_pf_cycle < quiet_cycles || credit_due.size() > 0 || rpt_queue.size() > 0 ||
             cycle - last_handshake < quiet_cycles) begin
        tick();
        if (cycle > limit) begin
          fail("the engine did not become quiet within 4000 cycles");
          return;
        end
      end
      loose_reads = 1'b1;
      cfg_read_body(REG_FILTER_DROPS, drops_now);
      cfg_read_body(REG_CREDITS, credits_now);
      loose_reads = 1'b0;
      if (!first && drops_now == drops_seen && credits_now == 24'(CREDIT_LIMIT - outstanding) &&
          cycle - last_pf_cycle >= quiet_cycles) begin
        break;
      end
      if (cycle > limit) begin
        fail($sformatf("the engine did not become quiet within 4000 cycles (CREDITS %0d, %0d outstanding)", credits_now,
                       outstanding));
        return;
      end
      first = 1'b0;
      drops_seen = drops_now;
      wait_cycles(quiet_cycles);
    end
    tpf_model_pkg::settle(cycle);
    drain_model_messages();
  endtask

  function logic [41:0] hit_word(logic [33:0] address);
    return trigger_word(address, KIND_HIT, 5'(prefetched_by[address]));
  endfunction

  // WORKLOAD GENERATOR
  // Acts as the tag pipeline of an L3 that sees each active sequence again: a line that a
  // stream has prefetched comes back as a prefetch hit with that stream's tag and a report,
  // others as a demand miss. A trigger whose outcome the model could not tell from the ports
  // (a hit near a stream's read pointer) is held back until it can.
  function bit generate_trigger(output logic [41:0] word);
    for (int n = 0; n < SEQUENCES; n++) begin
      int i;
      logic [33:0] address;
      decision_t d;
      i = (seq_rr + n) % SEQUENCES;
      if (!seq_active[i] || seq_next[i] >= seq_words[i].size() || cycle < seq_start[i]) begin
        continue;
      end
      address = seq_words[i][seq_next[i]];
      if (prefetched_by.exists(address) && seq_next[i] > 0 &&
          tpf_model_pkg::validity(prefetched_by[address], tpf_model_pkg::head, cycle) == 1 &&
          !(gen_mix_kinds && random32() % 2 == 0)) begin
        word = hit_word(address);
      end else begin
        word = trigger_word(address, KIND_MISS, 5'(random32()));
      end
      d = tpf_model_pkg::decide(word, cycle + 1);
      if (!d.certain) begin
        gen_skips++;
        continue;
      end
      seq_rr = (i + 1) % SEQUENCES;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function void generator_taken(logic [41:0] word);
    for (int i = 0; i < SEQUENCES; i++) begin
      if (seq_active[i] && seq_next[i] < seq_words[i].size() && seq_words[i][seq_next[i]] == word[33:0]) begin
        seq_next[i]++;
        if (last_decision.action == ACT_ALLOCATE) begin
          seq_stream[i] = last_decision.stream;
        end
        if (gen_reports && prefetched_by.exists(word[33:0])) begin
          int stream;
          stream = prefetched_by[word[33:0]];
          if (tpf_model_pkg::streams[stream].valid && cycle - tpf_model_pkg::streams[stream].born > DECISION_SLACK + 2) begin
            if (cycle - prefetched_at[word[33:0]] < 12) begin
              rpt_queue.push_back(report_word(stream, REPORT_LATE));
            end else if (random32() % 12 == 0) begin
              rpt_queue.push_back(report_word(stream, REPORT_USELESS));
            end else begin
              rpt_queue.push_back(report_word(stream, REPORT_USEFUL));
            end
          end
        end
        return;
      end
    end
  endfunction

  function void sequence_set(input int i, ref logic [33:0] words[$], input int start_cycle);
    seq_words[i] = words;
    seq_next[i] = 0;
    seq_start[i] = start_cycle;
    seq_stream[i] = -1;
    seq_active[i] = 1'b1;
  endfunction

  function void sequences_off();
    for (int i = 0; i < SEQUENCES; i++) begin
      seq_active[i] = 1'b0;
    end
    gen_on = 1'b0;
  endfunction

  function bit sequences_done();
    for (int i = 0; i < SEQUENCES; i++) begin
      if (seq_active[i] && seq_next[i] < seq_words[i].size()) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function void unique_words(ref logic [33:0] words[$], input int count);
    words.delete();
    repeat (count) words.push_back(fresh_address());
  endfunction

  // RESET HELPERS
  task automatic apply_resets(bit engine, bit link, bit config_link, int length = 3);
    if (engine) rst_left = length;
    if (link) pf_rst_left = length;
    if (config_link) cfg_rst_left = length;
    tick();
  endtask

  // POWER-UP
  task automatic power_up();
    logic [23:0] value;
    // The design's own assertions hold only once a reset has acted, and a random start
    // state gives their local reset a random value at the first edges.
    $assertoff;
    rst_left = 4;
    pf_rst_left = 4;
    cfg_rst_left = 4;
    rst_n = 1'b0;
    pf_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    trig_valid = 1'b0;
    rpt_valid = 1'b0;
    pf_credit = 1'b0;
    cfg_req_valid = 1'b0;
    trig_data = '0;
    rpt_data = '0;
    cfg_req_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    wait_cycles(4);
    checks_on = 1'b1;
    wait_for_ready();
    $asserton;
    cfg_read(REG_PARAM, value);
    cfg_check(REG_ID);
  endtask

  task automatic wait_for_ready_body();
    int limit;
    limit = cycle + 400;
    do begin
      tick();
    end while (!s_trig_ready && cycle < limit);
    if (!s_trig_ready) begin
      fail("trig_ready did not rise after reset");
    end
  endtask

  // FINISH
  function void finish_run();
    drain_model_messages();
    $display("SUMMARY test %s: %0d cycles, %0d triggers, %0d reports, %0d requests, %0d configuration beats, %0d held back, %0d uncertain decisions",
             test_name, cycle, trig_count, rpt_count, pf_count, cfg_count, gen_skips, tpf_model_pkg::ambiguous);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endfunction

  // SERVICE PROCESS
  // The helpers that wait run here, once each, and the test programs call them through
  // small wrappers. Inlined at every call site they made one process too large to compile.
  typedef enum int {
    SVC_CFG_WAIT, SVC_CFG_READ, SVC_CFG_WRITE, SVC_CFG_CHECK, SVC_STATISTICS, SVC_WAIT_TRIGGERS, SVC_RECORD,
    SVC_QUIESCE, SVC_WAIT_READY, SVC_CONFIGURE, SVC_RECORD_QUIET, SVC_RECORD_DISABLED, SVC_CONFIRM, SVC_PROBE,
    SVC_REPORTS, SVC_ALLOCATE, SVC_REPLAY, SVC_BIST
  } service_e;

  service_e    svc_command = SVC_CFG_WAIT;
  bit          svc_busy = 1'b0;
  int          svc_a = 0;
  int          svc_b = 0;
  int          svc_c = 0;
  bit          svc_flag = 1'b0;
  logic [31:0] svc_data = '0;
  logic [33:0] svc_address = '0;
  logic [19:0] svc_fail = '0;
  string       svc_text = "";
  logic [33:0] svc_words[$];
  cfg_item     svc_item;
  logic [23:0] svc_value = '0;
  int          svc_result = 0;

  initial begin
    forever begin
      wait (svc_busy);
      case (svc_command)
        SVC_CFG_WAIT: cfg_wait_body(svc_item);
        SVC_CFG_READ: cfg_read_body(svc_a, svc_value);
        SVC_CFG_WRITE: cfg_write_body(svc_a, svc_data);
        SVC_CFG_CHECK: cfg_check_body(svc_a);
        SVC_STATISTICS: check_statistics_body();
        SVC_WAIT_TRIGGERS: wait_triggers_body();
        SVC_RECORD: record_body(svc_words);
        SVC_QUIESCE: quiesce_body(svc_a);
        SVC_WAIT_READY: wait_for_ready_body();
        SVC_CONFIGURE: configure_body(svc_a, svc_data);
        SVC_RECORD_QUIET: record_quiet_body(svc_words);
        SVC_RECORD_DISABLED: record_disabled_body(svc_words);
        SVC_CONFIRM: confirm_stream_body(svc_a);
        SVC_PROBE: probe_degree_body(svc_a, svc_b, svc_text);
        SVC_REPORTS: reports_to_body(svc_a, 2'(svc_b), svc_c, svc_flag);
        SVC_ALLOCATE: allocate_on_body(svc_address, svc_result);
        SVC_REPLAY: replay_all_body(svc_a);
        SVC_BIST: run_bist_body(svc_fail, svc_result, svc_a);
        default: ;
      endcase
      svc_busy = 1'b0;
    end
  end

  task automatic service_call(service_e command);
    svc_command = command;
    svc_busy = 1'b1;
    wait (!svc_busy);
  endtask

  task automatic cfg_wait(cfg_item item);
    svc_item = item;
    service_call(SVC_CFG_WAIT);
  endtask

  task automatic cfg_read(int index, output logic [23:0] value);
    svc_a = index;
    service_call(SVC_CFG_READ);
    value = svc_value;
  endtask

  task automatic cfg_write(int index, logic [31:0] data);
    svc_a = index;
    svc_data = data;
    service_call(SVC_CFG_WRITE);
  endtask

  task automatic cfg_check(int index);
    svc_a = index;
    service_call(SVC_CFG_CHECK);
  endtask

  task automatic check_statistics();
    service_call(SVC_STATISTICS);
  endtask

  task automatic wait_triggers();
    service_call(SVC_WAIT_TRIGGERS);
  endtask

  task automatic record(ref logic [33:0] words[$]);
    svc_words = words;
    service_call(SVC_RECORD);
  endtask

  task automatic quiesce(int quiet_cycles = 24);
    svc_a = quiet_cycles;
    service_call(SVC_QUIESCE);
  endtask

  task automatic wait_for_ready();
    service_call(SVC_WAIT_READY);
  endtask

  task automatic configure(int index, logic [31:0] data);
    svc_a = index;
    svc_data = data;
    service_call(SVC_CONFIGURE);
  endtask

  task automatic record_quiet(ref logic [33:0] words[$]);
    svc_words = words;
    service_call(SVC_RECORD_QUIET);
  endtask

  task automatic record_disabled(ref logic [33:0] words[$]);
    svc_words = words;
    service_call(SVC_RECORD_DISABLED);
  endtask

  task automatic confirm_stream(int stream);
    svc_a = stream;
    service_call(SVC_CONFIRM);
  endtask

  task automatic probe_degree(int stream, int expected, string what);
    svc_a = stream;
    svc_b = expected;
    svc_text = what;
    service_call(SVC_PROBE);
  endtask

  task automatic reports_to(int stream, logic [1:0] kind, int count, bit bad = 1'b0);
    svc_a = stream;
    svc_b = int'(kind);
    svc_c = count;
    svc_flag = bad;
    service_call(SVC_REPORTS);
  endtask

  task automatic allocate_on(logic [33:0] address, output int stream);
    svc_address = address;
    service_call(SVC_ALLOCATE);
    stream = svc_result;
  endtask

  task automatic replay_all(int limit_cycles = 20000);
    svc_a = limit_cycles;
    service_call(SVC_REPLAY);
  endtask

  task automatic run_bist(logic [19:0] expected, output int cycles, input int second_start_after = -1);
    svc_fail = expected;
    svc_a = second_start_after;
    service_call(SVC_BIST);
    cycles = svc_result;
  endtask

  `include "tpf_tb_tests.svh"
  `include "tpf_tb_stream_state.svh"
  `include "tpf_tb_arbitration.svh"
  `include "tpf_tb_late_hold.svh"
  `include "tpf_tb_repairs.svh"
  `include "tpf_tb_set_age.svh"

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    tpf_model_pkg::trace_drops = trace;
    rng_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (rng_state == 0) rng_state = 1;
    model_init();
    for (int i = 0; i < SEQUENCES; i++) begin
      seq_active[i] = 1'b0;
      seq_next[i] = 0;
      seq_start[i] = 0;
      seq_stream[i] = -1;
    end
    for (int i = 0; i < 32; i++) begin
      pf_first_stream_cycle[i] = -1;
      pf_by_stream[i] = 0;
    end
    tpf_bench_pkg::fault_kind = tpf_bench_pkg::FAULT_NONE;
    cfg_current = null;
    clear_set_uses();
    running = 1'b1;
    power_up();
    run_test();
    finish_run();
  end

endmodule
