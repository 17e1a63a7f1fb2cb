  // COMMON STEPS

  // Writes a register once the engine is idle and waits out the decision window, so that no
  // trigger meets the change in flight.
  task automatic configure_body(int index, logic [31:0] data);
    cfg_write_body(index, data);
    wait_cycles(DECISION_SLACK + 4);
  endtask

  task automatic record_quiet_body(ref logic [33:0] words[$]);
    record_body(words);
    quiesce_body();
  endtask

  // Words recorded while CTRL.enable is 0 start no stream, so a history may repeat itself.
  task automatic record_disabled_body(ref logic [33:0] words[$]);
    configure_body(REG_CTRL, 0);
    record_body(words);
    wait_cycles(12);
    configure_body(REG_CTRL, 1);
  endtask

  // Requests of one stream seen since a mark.
  int mark_counts[32];
  task automatic mark_streams();
    for (int i = 0; i < 32; i++) begin
      mark_counts[i] = pf_by_stream[i];
    end
  endtask

  function int sent_since_mark(int stream);
    return pf_by_stream[stream] - mark_counts[stream];
  endfunction

  // A prefetch-hit trigger on a new line confirms the tagged stream and nothing else.
  task automatic confirm_stream_body(int stream);
    send_trigger(fresh_address(), KIND_HIT, stream);
    wait_triggers_body();
  endtask

  // With the stream's budget used up, one confirmation lets it send exactly its degree.
  task automatic probe_degree_body(int stream, int expected, string what);
    quiesce_body();
    mark_streams();
    confirm_stream_body(stream);
    quiesce_body();
    if (sent_since_mark(stream) != expected) begin
      fail($sformatf("%s: stream %0d sent %0d requests after one confirmation, expected its degree %0d", what, stream,
                     sent_since_mark(stream), expected));
    end
  endtask

  task automatic reports_to_body(int stream, logic [1:0] kind, int count, bit bad = 1'b0);
    repeat (count) send_report(stream, kind, bad);
    while (rpt_queue.size() > 0) tick();
    wait_cycles(DECISION_SLACK + 4);
  endtask

  // Allocates a stream on the second occurrence of words[at] and returns its number.
  task automatic allocate_on_body(logic [33:0] address, output int stream);
    send_trigger(address);
    wait_triggers_body();
    if (last_decision.action != ACT_ALLOCATE) begin
      fail($sformatf("trigger %h was expected to allocate a stream", address));
    end
    stream = last_decision.stream;
  endtask

  function int free_streams();
    int count;
    count = 0;
    for (int i = 0; i < tpf_model_pkg::stream_count; i++) begin
      if (!tpf_model_pkg::streams[i].valid) count++;
    end
    return count;
  endfunction

  // Replays the sequences given to the generator until each is done.
  task automatic replay_all_body(int limit_cycles = 20000);
    int limit;
    limit = cycle + limit_cycles;
    gen_on = 1'b1;
    while (!sequences_done() && cycle < limit) begin
      tick();
    end
    if (!sequences_done()) begin
      fail("the replayed sequences did not finish");
    end
    sequences_off();
  endtask

  // WORKLOAD
  task automatic test_workload();
    logic [33:0] words[$];
    logic [33:0] single[$];
    int ready_cycle;
    int limit;
    bit all_started;

    // One sequence replayed alone
    unique_words(single, 600);
    record_quiet(single);
    sequence_set(0, single, cycle);
    gen_reports = 1'b1;
    gen_on = 1'b1;
    limit = cycle + 400;
    while (pf_count == 0 && cycle < limit) tick();
    wait_cycles(40);
    window_start = cycle + 1;
    window_pf = 0;
    window_trig = 0;
    wait_cycles(window_length);
    $display("FIGURE single_stream_issue_per_kcycle %0d", window_pf);
    $display("FIGURE single_stream_trigger_per_kcycle %0d", window_trig);
    window_start = -1;
    sequences_off();
    quiesce();

    // Six sequences recorded one after the other, then replayed interleaved
    for (int i = 1; i <= 6; i++) begin
      unique_words(words, 224);
      sequence_set(i, words, 0);
      seq_active[i] = 1'b0;
      record(words);
    end
    quiesce();
    for (int i = 1; i <= 6; i++) begin
      seq_active[i] = 1'b1;
      seq_start[i] = cycle + 6 * i;
    end
    gen_on = 1'b1;
    limit = cycle + 600;
    do begin
      tick();
      all_started = 1'b1;
      for (int i = 1; i <= 6; i++) begin
        if (seq_next[i] < 4) all_started = 1'b0;
      end
    end while (!all_started && cycle < limit);
    if (!all_started) begin
      fail("the interleaved replay did not start every sequence");
    end
    wait_cycles(60);
    window_start = cycle + 1;
    window_pf = 0;
    window_trig = 0;
    wait_cycles(window_length);
    $display("FIGURE prefetch_issue_per_kcycle %0d", window_pf);
    $display("FIGURE trigger_accept_per_kcycle %0d", window_trig);
    $display("FIGURE credits_outstanding_peak %0d", outstanding_peak);
    window_start = -1;
    for (int i = 1; i <= 6; i++) begin
      if (seq_stream[i] < 0) fail($sformatf("sequence %0d never allocated a stream", i));
    end
    sequences_off();
    quiesce();
    check_statistics();
  endtask

  // FIRST PREFETCH, ONE STREAM PER SEQUENCE, DEGREE
  task automatic test_latency();
    logic [33:0] words[$];
    logic [33:0] second[$];
    logic [33:0] replay[$];
    int stream;
    int other;
    int handshake;
    int limit;
    int pf_earlier;
    logic [23:0] value;

    unique_words(words, 48 + 96);
    unique_words(second, 64);
    record(words);
    record_quiet(second);

    // first prefetch with no contention
    pf_earlier = pf_count;
    allocate_on(words[0], stream);
    handshake = last_handshake;
    limit = cycle + 40;
    while (pf_count == pf_earlier && cycle < limit) tick();
    if (pf_count == pf_earlier) begin
      fail("no request after the first index hit");
    end else begin
      $display("FIGURE first_prefetch_cycles %0d", last_pf_cycle - handshake);
      if (last_pf_cycle - handshake > 10) begin
        fail($sformatf("first request %0d cycles after the trigger, limit 10", last_pf_cycle - handshake));
      end
    end

    // the rest of the sequence keeps that stream and grows its budget
    mark_streams();
    for (int i = 0; i < 48; i++) replay.push_back(words[i]);
    sequence_set(0, replay, cycle);
    seq_next[0] = 1;
    gen_mix_kinds = 1'b1;
    replay_all();
    gen_mix_kinds = 1'b0;
    quiesce();
    if (sent_since_mark(stream) < 40) begin
      fail($sformatf("stream %0d sent only %0d requests for a replay of 47 words", stream, sent_since_mark(stream)));
    end
    for (int i = 0; i < 32; i++) begin
      if (i != stream && sent_since_mark(i) != 0) begin
        fail($sformatf("stream %0d sent %0d requests while one sequence was replayed", i, sent_since_mark(i)));
      end
    end
    check_statistics();

    // degree moves seen as the budget one confirmation adds
    probe_degree(stream, 4, "initial degree");
    reports_to(stream, REPORT_USEFUL, 8);
    probe_degree(stream, 5, "8 useful reports");
    reports_to(stream, REPORT_USELESS, 8);
    probe_degree(stream, 4, "8 useless reports");
    reports_to(stream, REPORT_LATE, 1);
    probe_degree(stream, 5, "a late report");
    reports_to(stream, REPORT_USEFUL, 7);
    probe_degree(stream, 6, "late and 7 useful reports");
    reports_to(stream, REPORT_LATE, 3);
    probe_degree(stream, 8, "3 late reports");
    reports_to(stream, REPORT_LATE, 5);
    probe_degree(stream, 8, "late reports at degree 8");
    reports_to(stream, REPORT_USEFUL, 3, 1'b1);
    reports_to(stream, REPORT_USELESS, 8);
    probe_degree(stream, 7, "useless reports after bad ones");
    check_statistics();

    // a shorter interval and a lower initial degree on a new stream
    configure(REG_DEGREE, {3'd1, 4'd1, 4'd2, 4'd2});
    cfg_check(REG_DEGREE);
    allocate_on(second[0], other);
    quiesce();
    if (other == stream) fail("the new stream took the busy one");
    probe_degree(other, 2, "initial degree 2");
    reports_to(other, REPORT_USELESS, 2);
    probe_degree(other, 1, "2 useless reports at interval 2");
    reports_to(other, REPORT_USELESS, 4);
    probe_degree(other, 1, "useless reports at degree 1");
    reports_to(other, REPORT_USEFUL, 1);
    reports_to(other, REPORT_USELESS, 1);
    probe_degree(other, 1, "one useful and one useless report");
    reports_to(other, REPORT_USEFUL, 2);
    probe_degree(other, 2, "2 useful reports at interval 2");
    configure(REG_DEGREE, {3'd7, 4'd15, 4'd15, 4'd0});
    reports_to(other, REPORT_USEFUL, 8);
    reports_to(other, REPORT_USELESS, 7);
    probe_degree(other, 2, "15 reports of an interval of 16");
    reports_to(other, REPORT_USELESS, 1);
    probe_degree(other, 2, "16 reports below both thresholds");
    reports_to(other, REPORT_USELESS, 16);
    probe_degree(other, 1, "16 useless reports, saturated at the threshold 15");
    reports_to(other, REPORT_USEFUL, 16);
    probe_degree(other, 2, "16 useful reports, saturated at the threshold 15");
    for (int i = 0; i < tpf_model_pkg::stream_count; i++) begin
      if (!tpf_model_pkg::streams[i].valid) begin
        reports_to(i, REPORT_LATE, 2);
        break;
      end
    end
    reports_to(tpf_model_pkg::stream_count, REPORT_LATE, 2);
    reports_to(31, REPORT_USELESS, 2);
    probe_degree(other, 2, "reports to streams that are not valid");
    check_statistics();
    cfg_read(REG_STREAMS, value);

    // a stream that reaches the log head waits there and follows new triggers
    configure(REG_DEGREE, {3'd3, 4'd4, 4'd6, 4'd8});
    unique_words(replay, 3);
    record_quiet(replay);
    allocate_on(replay[0], other);
    quiesce();
    mark_streams();
    send_trigger(fresh_address());
    quiesce();
    if (sent_since_mark(other) != 1) begin
      fail($sformatf("stream %0d waiting at the log head sent %0d requests for one new trigger", other, sent_since_mark(other)));
    end

    // the same line twice in a row starts a stream at the head
    unique_words(replay, 1);
    send_trigger(replay[0]);
    wait_triggers();
    allocate_on(replay[0], other);
    quiesce();
    repeat (3) send_trigger(fresh_address());
    quiesce();
    check_statistics();

    // every stream alone at the log head
    head_latency_every_stream();
    configure(REG_STREAM_IDLE, 1024);
    check_statistics();
  endtask

  // FILTER DROPS AND REPLACEMENT OF A LIVE STREAM
  task automatic test_filter();
    logic [33:0] run[$];
    logic [33:0] history[$];
    logic [33:0] lead_a;
    logic [33:0] lead_b;
    logic [33:0] tail_a[$];
    logic [33:0] tail_b[$];
    int stream_a;
    int stream_b;
    logic [23:0] drops_before;
    logic [23:0] drops_after;

    // Two copies of one run behind different leads: the second stream drops every word
    unique_words(run, 20);
    unique_words(tail_a, 8);
    unique_words(tail_b, 8);
    lead_a = fresh_address();
    lead_b = fresh_address();
    history.push_back(lead_a);
    foreach (run[i]) history.push_back(run[i]);
    foreach (tail_a[i]) history.push_back(tail_a[i]);
    history.push_back(lead_b);
    foreach (run[i]) history.push_back(run[i]);
    foreach (tail_b[i]) history.push_back(tail_b[i]);
    record_disabled(history);
    quiesce();
    cfg_read(REG_FILTER_DROPS, drops_before);
    allocate_on(lead_a, stream_a);
    repeat (4) probe_degree(stream_a, 4, "stream replaying the first copy");
    mark_streams();
    allocate_on(lead_b, stream_b);
    quiesce();
    if (sent_since_mark(stream_b) != 4) begin
      fail($sformatf("stream %0d sent %0d requests after 20 filter drops in a row, expected 4", stream_b,
                     sent_since_mark(stream_b)));
    end
    cfg_read(REG_FILTER_DROPS, drops_after);
    if (drops_after - drops_before != 20) begin
      fail($sformatf("FILTER_DROPS rose by %0d, expected 20", drops_after - drops_before));
    end
    cfg_check(REG_CREDITS);
    probe_degree(stream_a, 4, "normal issue after the drops");
    probe_degree(stream_b, 4, "second stream after its drops");
    check_statistics();

    // Replacement of a stream with reads in flight, at three offsets from its confirmation
    replace_live_stream(2);
    replace_live_stream(4);
    replace_live_stream(6);
    replace_live_stream(3);
    check_statistics();
    test_bank_arbiters();
  endtask

  // Fills every stream, lowers the oldest one's degree so that it is the victim, confirms it
  // and allocates over it a few cycles later.
  task automatic replace_live_stream(int offset);
    logic [33:0] words[$];
    logic [33:0] target[$];
    int victim;
    int stream;
    int oldest;
    int new_stream;
    int confirm_cycle;

    unique_words(words, 8 * tpf_model_pkg::stream_count + 8);
    unique_words(target, 12);
    record(words);
    record_quiet(target);
    for (int i = 0; free_streams() > 0; i++) begin
      allocate_on(words[8 * i], stream);
    end
    quiesce();
    oldest = -1;
    for (int i = 0; i < tpf_model_pkg::stream_count; i++) begin
      if (oldest < 0 || tpf_model_pkg::streams[i].order < tpf_model_pkg::streams[oldest].order) oldest = i;
    end
    victim = oldest;
    reports_to(victim, REPORT_USELESS, 8);
    quiesce();
    send_trigger(fresh_address(), KIND_HIT, victim);
    wait_triggers();
    confirm_cycle = last_handshake;
    while (cycle < confirm_cycle + offset - 1) tick();
    allocate_on(target[0], new_stream);
    if (new_stream != victim) begin
      fail($sformatf("allocation took stream %0d, expected the lowest-degree stream %0d", new_stream, victim));
    end
    quiesce();
  endtask

  // ARBITER REFERENCE
  // A 3-bit round counter that advances on each grant, a stream eligible while the counter
  // is below its degree, round-robin after the last grant among the eligible streams, else
  // among all. An arbiter's state before a test is not known, so every start (counter value
  // and last grant) is kept that explains the grants seen so far. The states are numbered
  // flat and looped over at run time, since loops of constant length are unrolled into code
  // too large to compile.
  localparam int ARBITER_STATES = 8 * 33;

  class arbiter_states;
    bit live[ARBITER_STATES];
    int counter[ARBITER_STATES];
    int last[ARBITER_STATES];

    function new();
      restart();
    endfunction

    function void restart();
      for (int k = 0; k < ARBITER_STATES; k++) begin
        live[k] = 1'b1;
        counter[k] = k / 33;
        last[k] = k % 33 - 1;
      end
    endfunction

    function int count();
      count = 0;
      for (int k = 0; k < ARBITER_STATES; k++) count += live[k];
    endfunction

    static function int pick(bit [31:0] requests, bit [31:0] eligible, int after);
      bit [31:0] pool;
      pool = (requests & eligible) != 0 ? (requests & eligible) : requests;
      for (int i = after + 1; i < 32; i++) if (pool[i]) return i;
      for (int i = 0; i <= after && i < 32; i++) if (pool[i]) return i;
      return -1;
    endfunction

    // One grant seen. With whole_run, every requester is granted in turn and only the first
    // grant is seen, as when all ask for one word.
    function void observe(bit [31:0] requests, int granted, bit whole_run);
      for (int k = 0; k < ARBITER_STATES; k++) begin
        bit [31:0] left;
        bit first;
        if (!live[k]) continue;
        left = requests;
        first = 1'b1;
        while (left != 0) begin
          bit [31:0] eligible;
          int chosen;
          eligible = '0;
          for (int i = 0; i < tpf_model_pkg::stream_count; i++) begin
            if (left[i] && counter[k] < tpf_model_pkg::streams[i].degree) eligible[i] = 1'b1;
          end
          chosen = pick(left, eligible, last[k]);
          if (first && chosen != granted) begin
            live[k] = 1'b0;
            break;
          end
          first = 1'b0;
          counter[k] = (counter[k] + 1) % 8;
          last[k] = chosen;
          if (!whole_run) break;
          left[chosen] = 1'b0;
        end
      end
    endfunction
  endclass

  arbiter_states issue_states = new();

  // LOG BANK ARBITERS
  // Streams that wait at the log head with budget all ask for the word of each new trigger
  // in the same bank and cycle. The bank's arbiter grants them one after another, the first
  // sends the word and the filter drops the others' copies, so the first grant shows at the
  // port and the whole run of grants moves the arbiter on. The first request must leave as
  // soon as a lone stream's would, so no member asked after the others.
  arbiter_states bank_states[16];

  function string list_text(int values[$]);
    list_text = "";
    foreach (values[i]) list_text = {list_text, i == 0 ? "" : " ", $sformatf("%0d", values[i])};
  endfunction

  // The stream holds no word before the head that the filter would not drop.
  function bit at_head(int stream);
    tpf_model_pkg::stream_record s;
    int p;
    s = tpf_model_pkg::streams[stream];
    p = s.next;
    while (p < tpf_model_pkg::head && tpf_model_pkg::droppable(tpf_model_pkg::log_at(p), s.sends_before)) p++;
    return s.valid && p >= tpf_model_pkg::head;
  endfunction

  function int budget_of(int stream);
    tpf_model_pkg::stream_record s;
    s = tpf_model_pkg::streams[stream];
    if (s.granted_lo != s.granted_hi) fail($sformatf("the budget of stream %0d is not known exactly", stream));
    return s.granted_hi - s.sent;
  endfunction

  task automatic set_degree(int stream, int degree);
    while (tpf_model_pkg::streams[stream].degree > degree) begin
      queue_pattern(stream, "xxxxxxxx");
      wait_reports();
    end
    while (tpf_model_pkg::streams[stream].degree < degree) begin
      queue_pattern(stream, "l");
      wait_reports();
    end
  endtask

  // Plain triggers until no stream has budget left.
  task automatic drain_budgets();
    bit any;
    do begin
      quiesce();
      any = 1'b0;
      for (int i = 0; i < tpf_model_pkg::stream_count; i++) begin
        if (tpf_model_pkg::streams[i].valid && budget_of(i) > 0) any = 1'b1;
      end
      if (any) begin
        repeat (8) send_trigger(fresh_address());
        wait_triggers();
      end
    end while (any);
  endtask

  task automatic test_bank_arbiters();
    logic [33:0] leads[$];
    int members[$];
    int degrees[$];
    int stream;
    bit [31:0] requests;
    int banks_consistent;

    // Every stream valid with no budget, new streams at degree 7. The filter drops far more
    // copies here than a read in busy traffic allows for, and they are counted at quiet points.
    tpf_model_pkg::busy_drop_slack = 1024;
    configure(REG_DEGREE, {3'd6, 4'd4, 4'd6, 4'd8});
    configure(REG_STREAM_IDLE, 0);
    while (free_streams() > 0) begin
      unique_words(leads, 2);
      record_quiet(leads);
      allocate_on(leads[0], stream);
    end
    drain_budgets();

    // groups of five, so that each run of grants moves a bank's counter by an odd amount
    // and every counter value meets every bank
    for (int pass = 0; pass < 2; pass++) begin
      for (int g = 0; g < 5; g++) begin
        members.delete();
        for (int i = g; i < tpf_model_pkg::stream_count; i += 5) members.push_back(i);
        if (members.size() == 4) members.push_back((g + 1) % 5);
        degrees = pass == 0 ? '{1, 3, 7, 2, 6} : '{6, 1, 2, 7, 3};
        requests = '0;
        foreach (members[m]) requests[members[m]] = 1'b1;

        // The members alone at degree 1 are the victims, and the new streams start near the
        // head, each on the lead before the last one's.
        for (int i = 0; i < tpf_model_pkg::stream_count; i++) begin
          if (requests[i]) set_degree(i, 1);
          else if (tpf_model_pkg::streams[i].degree < 2) set_degree(i, 2);
        end
        unique_words(leads, members.size());
        record_quiet(leads);
        for (int i = members.size() - 1; i >= 0; i--) begin
          allocate_on(leads[i], stream);
          if (!requests[stream]) fail($sformatf("allocation over the group took stream %0d", stream));
        end
        quiesce();
        foreach (members[m]) set_degree(members[m], degrees[m]);

        // One member at a time may hold a single unit, and the next trigger confirms it, so
        // every member asks for every word. No degree reaches 8, so no confirmation is capped.
        foreach (bank_states[b]) bank_states[b] = new();
        for (int n = 0; n < 16 * 8; n++) begin
          logic [33:0] address;
          int low;
          int bank;
          int ones;
          low = -1;
          ones = 0;
          foreach (members[m]) begin
            if (!at_head(members[m]) || budget_of(members[m]) < 1) begin
              fail($sformatf("stream %0d is not waiting at the head with budget (next %0d, head %0d, budget %0d)", members[m],
                             tpf_model_pkg::streams[members[m]].next, tpf_model_pkg::head, budget_of(members[m])));
            end
            if (budget_of(members[m]) == 1) begin
              low = members[m];
              ones++;
            end
          end
          if (ones > 1) fail("two streams of the group hold a single unit of budget");
          for (int i = 0; i < tpf_model_pkg::stream_count; i++) begin
            if (!requests[i] && budget_of(i) != 0) fail($sformatf("stream %0d outside the group has budget", i));
          end
          bank = tpf_model_pkg::head % 16;
          address = fresh_address();
          if (low >= 0) send_trigger(address, KIND_HIT, low);
          else send_trigger(address);
          wait_triggers();
          wait_cycles(24);
          if (!prefetched_by.exists(address)) begin
            fail($sformatf("no stream sent the word %h of bank %0d", address, bank));
          end else begin
            bank_states[bank].observe(requests, prefetched_by[address], 1'b1);
            if (prefetched_at[address] - last_handshake != HEAD_LATENCY) begin
              fail($sformatf("the word %h of bank %0d left %0d cycles after its trigger, a stream alone at the head takes %0d",
                             address, bank, prefetched_at[address] - last_handshake, HEAD_LATENCY));
            end
          end
        end
        banks_consistent = 0;
        for (int b = 0; b < 16; b++) begin
          if (bank_states[b].count() == 0) begin
            fail($sformatf("the grants of log bank %0d to streams %s break the degree-weighted round robin for every start state",
                           b, list_text(members)));
          end else begin
            banks_consistent++;
          end
        end
        $display("NOTE log bank arbiters, streams %s at degrees %s: 8 runs of grants in each bank, %0d of 16 banks consistent",
                 list_text(members), list_text(degrees), banks_consistent);
        drain_budgets();
      end
    end
    check_statistics();
    tpf_model_pkg::busy_drop_slack = 64;
    configure(REG_DEGREE, {3'd3, 4'd4, 4'd6, 4'd8});
    configure(REG_STREAM_IDLE, 1024);
  endtask

  // IDLE STREAMS ARE FREED
  task automatic test_idle();
    logic [33:0] words[$];
    logic [33:0] first[$];
    logic [33:0] second[$];
    logic [33:0] filler[$];
    logic [23:0] value;
    int stream;
    int allocations_before;

    configure(REG_STREAM_IDLE, 200);
    cfg_check(REG_STREAM_IDLE);
    unique_words(words, 8 * tpf_model_pkg::stream_count + 8);
    unique_words(first, 60);
    unique_words(second, 60);
    record(words);
    record(first);
    record_quiet(second);

    // every stream confirmed up to degree 8, then left idle
    for (int i = 0; free_streams() > 0; i++) begin
      allocate_on(words[8 * i], stream);
      reports_to(stream, REPORT_LATE, 4);
    end
    quiesce();
    cfg_read(REG_STREAMS, value);
    unique_words(filler, 196);
    record_quiet(filler);
    cfg_read(REG_STREAMS, value);
    if (value == 0) fail("streams freed pf_earlier STREAM_IDLE triggers");
    unique_words(filler, 8);
    record_quiet(filler);
    cfg_read(REG_STREAMS, value);
    if (value != 0) fail($sformatf("STREAMS reads %h after STREAM_IDLE triggers without confirmation", value));

    // two interleaved sequences then keep one stream each
    allocations_before = tpf_model_pkg::allocations.value;
    sequence_set(0, first, cycle);
    sequence_set(1, second, cycle + 1);
    gen_mix_kinds = 1'b1;
    replay_all();
    quiesce();
    if (tpf_model_pkg::allocations.value - allocations_before != 2) begin
      fail($sformatf("two interleaved sequences allocated %0d streams", tpf_model_pkg::allocations.value - allocations_before));
    end
    check_statistics();

    // exactly STREAM_IDLE triggers free a stream, one fewer does not
    configure(REG_STREAM_IDLE, 40);
    unique_words(words, 16);
    record_quiet(words);
    allocate_on(words[0], stream);
    unique_words(filler, 39);
    record_quiet(filler);
    cfg_read(REG_STREAMS, value);
    if (!value[stream]) fail($sformatf("stream %0d freed after 39 triggers with STREAM_IDLE at 40", stream));
    unique_words(filler, 1);
    record_quiet(filler);
    cfg_read(REG_STREAMS, value);
    if (value[stream]) fail($sformatf("stream %0d still valid after 40 triggers with STREAM_IDLE at 40", stream));

    // a limit of 0 keeps streams
    configure(REG_STREAM_IDLE, 0);
    unique_words(words, 16);
    record_quiet(words);
    allocate_on(words[0], stream);
    unique_words(filler, 300);
    record_quiet(filler);
    cfg_read(REG_STREAMS, value);
    if (!value[stream]) fail("stream freed with STREAM_IDLE at 0");
    probe_degree(stream, 4, "stream kept with STREAM_IDLE at 0");
    configure(REG_STREAM_IDLE, 4095);
    check_statistics();
  endtask

  // MBIST
  task automatic run_bist_body(logic [19:0] expected, output int cycles, input int second_start_after = -1);
    cfg_item item;
    logic [23:0] value;
    int start;
    bit second_sent;
    tpf_model_pkg::bist_expected = expected;
    item = cfg_issue(header(OP_WRITE, REG_BIST_CTRL), 1);
    while (!item.done) tick();
    start = item.taken_cycle;
    second_sent = 1'b0;
    cycles = -1;
    while (cycle - start < 13000) begin
      if (second_start_after >= 0 && !second_sent && cycle - start >= second_start_after) begin
        cfg_write_body(REG_BIST_CTRL, 1);
        second_sent = 1'b1;
      end
      cfg_read_body(REG_BIST_STATUS, value);
      if (value[0]) begin
        cycles = cycle - start;
        break;
      end
    end
    if (cycles < 0) begin
      fail("MBIST did not finish within 13000 cycles");
      return;
    end
    tpf_model_pkg::bist_finish(cycle);
    clear_set_uses();
    if (cycles > 12000) begin
      fail($sformatf("MBIST took %0d cycles, limit 12000", cycles));
    end
    // two backgrounds of March C-, 10 operations on each of 256 rows
    if (cycles < 2 * 10 * 256) begin
      fail($sformatf("MBIST finished in %0d cycles, fewer than two backgrounds of March C- take", cycles));
    end
    if (value[21:2] != expected) begin
      fail($sformatf("MBIST fail flags %h, expected %h", value[21:2], expected));
    end
    wait_for_ready_body();
  endtask

  task automatic test_mbist();
    logic [33:0] history[$];
    logic [33:0] words[$];
    logic [23:0] value;
    int cycles;
    int first_cycles;
    int stream;

    // clean array, with history recorded before the test
    unique_words(history, 40);
    record_quiet(history);
    allocate_on(history[0], stream);
    quiesce();
    configure(REG_STREAM_IDLE, 777);
    cfg_check(REG_BIST_STATUS);
    run_bist('0, first_cycles);
    $display("FIGURE mbist_cycles %0d", first_cycles);
    cfg_check(REG_BIST_STATUS);
    cfg_check(REG_STREAM_IDLE);
    cfg_check(REG_STREAMS);
    cfg_check(REG_CREDITS);
    for (int i = 0; i < 10; i++) begin
      send_trigger(history[4 * i]);
    end
    quiesce();
    if (tpf_model_pkg::allocations.value != 1) fail("a trigger from pf_earlier MBIST started a stream");
    check_statistics();

    // started in mid-traffic, with a second start while it runs
    unique_words(words, 96);
    unique_words(history, 96);
    record(words);
    record_quiet(history);
    sequence_set(0, words, cycle);
    sequence_set(1, history, cycle + 3);
    gen_reports = 1'b1;
    gen_on = 1'b1;
    wait_cycles(80);
    run_bist('0, cycles, 1500);
    gen_reports = 1'b0;
    sequences_off();
    trig_queue.delete();
    trig_presenting = 1'b0;
    if (cycles > first_cycles + 40) begin
      fail($sformatf("MBIST started in traffic with a second start took %0d cycles against %0d alone", cycles, first_cycles));
    end
    quiesce();
    unique_words(words, 64);
    record_quiet(words);
    sequence_set(0, words, cycle);
    replay_all();
    quiesce();
    check_statistics();

    // a stuck bit in one log macro and in one index macro
    tpf_bench_pkg::fault_kind = tpf_bench_pkg::FAULT_LOG;
    tpf_bench_pkg::fault_bank = 11;
    tpf_bench_pkg::fault_row = 77;
    tpf_bench_pkg::fault_bit = 13;
    tpf_bench_pkg::fault_value = 1'b1;
    run_bist(20'h1 << 11, cycles);
    tpf_bench_pkg::fault_kind = tpf_bench_pkg::FAULT_INDEX;
    tpf_bench_pkg::fault_bank = 2;
    tpf_bench_pkg::fault_row = 200;
    tpf_bench_pkg::fault_bit = 40;
    tpf_bench_pkg::fault_value = 1'b0;
    run_bist(20'h1 << 18, cycles);
    tpf_bench_pkg::fault_kind = tpf_bench_pkg::FAULT_NONE;
    cfg_check(REG_BIST_STATUS);
    unique_words(words, 32);
    record_quiet(words);
    sequence_set(0, words, cycle);
    replay_all();
    quiesce();
    check_statistics();
  endtask

  // EVERY STREAM ACROSS THE END OF THE LOG
  // Stream k starts just below the start of stream k - 1, and is confirmed until it reads past
  // serial 4095, so every stream's window wraps round the 4,096 positions and the windows
  // nest, the lowest number innermost. The word at a stream's start lies in its window and in
  // no window of a lower number, so a trigger on it must confirm exactly that stream, which
  // then sends its degree. One address confirms, so the index keeps the words of the starts.
  task automatic wrap_every_stream(int avoid_a, int avoid_b, int avoid_c, int avoid_d);
    int stream;
    int count;
    int starts[$];
    int serial;
    logic [33:0] address;
    logic [33:0] toucher;
    decision_t d;

    configure(REG_STREAM_IDLE, 1);
    toucher = fresh_address(avoid_a, avoid_b, avoid_c, avoid_d);
    for (int i = 0; i < 4; i++) send_trigger(i == 0 ? toucher : fresh_address(avoid_a, avoid_b, avoid_c, avoid_d));
    quiesce();
    cfg_check(REG_STREAMS);
    configure(REG_STREAM_IDLE, 0);

    // starts whose word and predecessor still hit, each at least three below the last
    count = tpf_model_pkg::stream_count;
    serial = LOG_DEPTH - 1;
    while (starts.size() < count && serial > LOG_DEPTH - 8 * count) begin
      if (decide(trigger_word(epoch_at(tpf_model_pkg::log, serial), KIND_MISS, 0), cycle + 1).hit &&
          decide(trigger_word(epoch_at(tpf_model_pkg::log, serial - 1), KIND_MISS, 0), cycle + 1).hit) begin
        starts.push_back(serial);
        serial -= 3;
      end else begin
        serial--;
      end
    end
    if (starts.size() < count) fail($sformatf("only %0d stream starts near the end of the log still hit", starts.size()));

    foreach (starts[k]) begin
      address = epoch_at(tpf_model_pkg::log, starts[k] - 1);
      d = decide(trigger_word(address, KIND_MISS, 0), cycle + 1);
      if (!d.certain || d.action != ACT_ALLOCATE || d.stream != k) begin
        fail($sformatf("the word at serial %0d allocates no stream %0d (action %0d, stream %0d)", starts[k] - 1, k,
                       d.action, d.stream));
        continue;
      end
      allocate_on(address, stream);
      quiesce();
      while (tpf_model_pkg::streams[k].valid && tpf_model_pkg::streams[k].next < LOG_DEPTH + 2) begin
        send_trigger(toucher, KIND_HIT, k);
        quiesce();
      end
    end
    mark_streams();
    foreach (starts[k]) begin
      address = epoch_at(tpf_model_pkg::log, starts[k]);
      d = decide(trigger_word(address, KIND_MISS, 0), cycle + 1);
      if (!d.certain || d.action != ACT_CONFIRM || d.stream != k) begin
        fail($sformatf("the word at serial %0d confirms no stream %0d (action %0d, stream %0d)", starts[k], k, d.action,
                       d.stream));
        continue;
      end
      send_trigger(address);
      quiesce();
    end
    foreach (starts[k]) begin
      if (sent_since_mark(k) != tpf_model_pkg::streams[k].degree) begin
        fail($sformatf("stream %0d sent %0d requests after its confirmation across the end of the log, expected %0d", k,
                       sent_since_mark(k), tpf_model_pkg::streams[k].degree));
      end
    end
    configure(REG_STREAM_IDLE, 1);
    for (int i = 0; i < 4; i++) send_trigger(fresh_address(avoid_a, avoid_b, avoid_c, avoid_d));
    quiesce();
    cfg_check(REG_STREAMS);
    configure(REG_STREAM_IDLE, 1024);
  endtask

  // LOG WRAP AND THE AGE SWEEP
  task automatic test_wrap();
    logic [33:0] probe_a;
    logic [33:0] probe_b;
    logic [33:0] probe_c;
    logic [33:0] probe_d;
    logic [33:0] garbage[$];
    logic [33:0] recent[$];
    int cycles;
    int serial_a;
    int serial_b;
    int serial_c;
    int serial_d;
    int stream;
    int allocations_before;
    int pf_earlier;
    bit garbage_sent;

    // window ends and the budget cap, before and across the end of the log
    window_ends();

    // MBIST first, so the index holds its last pattern unless the restart clears it
    run_bist('0, cycles);
    for (int bank = 0; bank < 4; bank++) begin
      for (int row = 0; row < 8; row += 2) begin
        logic [17:0] tag;
        for (int i = 0; i < 18; i++) tag[i] = (i + row) % 2;
        garbage.push_back(address_for(4 * row + bank, tag, 6'(bank)));
      end
    end

    probe_a = fresh_address();
    probe_b = fresh_address();
    probe_c = fresh_address();
    probe_d = fresh_address();
    garbage_sent = 1'b0;
    serial_a = -1;
    serial_b = -1;
    serial_c = -1;
    serial_d = -1;
    allocations_before = tpf_model_pkg::allocations.value;
    while (tpf_model_pkg::head < 12400) begin
      logic [33:0] address;
      int h;
      h = tpf_model_pkg::head;
      if (h == 10) begin
        address = probe_a;
        serial_a = h;
      end else if (h == 20) begin
        address = probe_b;
        serial_b = h;
      end else if (h == 30) begin
        address = probe_c;
        serial_c = h;
      end else if (h == 4000) begin
        address = probe_d;
        serial_d = h;
      end else if (h == serial_a + 8192 + 40) begin
        address = probe_a;
      end else if (h == serial_b + 4096 + 100) begin
        address = probe_b;
      end else if (h == serial_c + 4000) begin
        address = probe_c;
      end else if (h == serial_d + 8192 + 60) begin
        address = probe_d;
      end else if (h == 4300) begin
        wrap_every_stream(set_of(probe_a), set_of(probe_b), set_of(probe_c), set_of(probe_d));
        continue;
      end else if (h == 3000 && !garbage_sent) begin
        foreach (garbage[i]) send_trigger(garbage[i]);
        garbage_sent = 1'b1;
        wait_triggers();
        continue;
      end else if (h % 300 == 150 && h > 600) begin
        // a hit on a line seen 100 to 200 triggers ago starts a stream, unless the
        // outcome is not certain at this moment
        address = recent[random_range(recent.size() - 200, recent.size() - 100)];
        if (!tpf_model_pkg::decide(trigger_word(address, KIND_MISS, 0), cycle + 1).certain) begin
          address = fresh_address(set_of(probe_a), set_of(probe_b), set_of(probe_c), set_of(probe_d));
          recent.push_back(address);
        end
      end else begin
        address = fresh_address(set_of(probe_a), set_of(probe_b), set_of(probe_c), set_of(probe_d));
        recent.push_back(address);
      end
      pf_earlier = pf_count;
      send_trigger(address);
      wait_triggers();
      if (address == probe_a && h != serial_a || address == probe_b && h != serial_b ||
          address == probe_d && h != serial_d) begin
        wait_cycles(16);
        if (pf_count != pf_earlier) begin
          fail($sformatf("a trigger on %h, last seen %0d triggers ago, started a stream", address,
                         h - (address == probe_a ? serial_a : address == probe_b ? serial_b : serial_d)));
        end
      end
      if (address == probe_c && h != serial_c) begin
        wait_cycles(16);
        if (pf_count == pf_earlier) begin
          fail($sformatf("a trigger on %h, last seen 4000 triggers ago, started no stream", address));
        end
      end
    end
    quiesce();
    check_statistics();
    $display("FIGURE wrap_triggers %0d", tpf_model_pkg::head);
  endtask

  // BAD INPUTS AND CONFIGURATION ERRORS
  task automatic test_errors();
    logic [33:0] words[$];
    logic [23:0] value;
    int stream;

    // reset values and read-back of every writable register
    for (int index = 0; index <= REG_STREAMS; index++) cfg_check(index);
    configure(REG_DEGREE, 15'h5A5A);
    cfg_check(REG_DEGREE);
    configure(REG_DEGREE, 15'h25A5);
    cfg_check(REG_DEGREE);
    configure(REG_STREAM_IDLE, 12'hA5A);
    cfg_check(REG_STREAM_IDLE);
    configure(REG_STREAM_IDLE, 12'h5A5);
    cfg_check(REG_STREAM_IDLE);
    configure(REG_DEGREE, {3'd3, 4'd4, 4'd6, 4'd8});
    configure(REG_STREAM_IDLE, 1024);
    configure(REG_BIST_CTRL, 0);
    cfg_check(REG_BIST_CTRL);
    cfg_check(REG_BIST_STATUS);

    // configuration errors, one cause each and then several
    cfg_wait(cfg_issue(header(OP_RESERVED, REG_ID)));
    cfg_wait(cfg_issue(header(OP_RESERVED_DATA, REG_CTRL), 0));
    cfg_wait(cfg_issue(header(OP_RESERVED_DATA, REG_CTRL, 22'h1), 0));
    for (int b = 0; b < 22; b += 3) begin
      cfg_wait(cfg_issue(header(OP_READ, REG_ID, 22'h1 << b)));
      cfg_wait(cfg_issue(header(OP_WRITE, REG_CTRL, 22'h1 << b), 0));
    end
    cfg_wait(cfg_issue(header(OP_READ, REG_STREAMS + 1)));
    cfg_wait(cfg_issue(header(OP_READ, 8'h80)));
    cfg_wait(cfg_issue(header(OP_READ, 8'hFF)));
    cfg_wait(cfg_issue(header(OP_WRITE, 8'h40), 32'hFFFF_FFFF));
    cfg_wait(cfg_issue(header(OP_READ, 8'h11, 22'h3)));
    for (int index = 0; index <= REG_STREAMS; index++) begin
      if (!register_writable(index)) begin
        cfg_wait(cfg_issue(header(OP_WRITE, index), 0));
        cfg_wait(cfg_issue(header(OP_WRITE, index), 32'h1 << 30));
      end else begin
        cfg_wait(cfg_issue(header(OP_WRITE, index), 32'h1 << register_width(index)));
        cfg_wait(cfg_issue(header(OP_WRITE, index), 32'h8000_0000));
      end
    end
    for (int index = 0; index <= REG_STREAMS; index++) cfg_check(index);
    cfg_check(REG_CFG_ERRORS);
    configure(REG_CFG_ERRORS, 0);
    cfg_check(REG_CFG_ERRORS);

    // bad triggers are taken, dropped and counted, and record nothing
    unique_words(words, 24);
    for (int i = 0; i < 8; i++) begin
      send_trigger(words[i], KIND_MISS, 0, 1'b1);
      send_trigger(words[i], 2'b10, 3);
      send_trigger(words[i], 2'b11, 5);
      send_trigger(words[i], KIND_HIT, 0, 1'b1);
    end
    wait_triggers();
    quiesce();
    cfg_check(REG_TRIG_ERRORS);
    record_quiet(words);
    cfg_check(REG_TRIGGERS);
    cfg_check(REG_ALLOCATIONS);
    allocate_on(words[2], stream);
    quiesce();

    // bad reports are counted and change no degree
    reports_to(stream, REPORT_USELESS, 8, 1'b1);
    reports_to(stream, 2'b11, 8);
    reports_to(stream + 1, REPORT_USELESS, 8);
    reports_to(31, REPORT_USELESS, 2);
    probe_degree(stream, 4, "degree after bad reports");
    cfg_check(REG_RPT_ERRORS);

    // CTRL.enable at 0 records but starts nothing
    configure(REG_CTRL, 0);
    unique_words(words, 16);
    record(words);
    send_trigger(words[0]);
    send_trigger(fresh_address(), KIND_HIT, stream);
    wait_triggers();
    quiesce();
    check_statistics();
    configure(REG_CTRL, 1);
    allocate_on(words[0], stream);
    quiesce();
    check_statistics();

    // saturation of the error counters, then a write clears them
    for (int i = 0; i < 8400; i++) begin
      send_report(random_range(0, 31), i < 4200 ? REPORT_USEFUL : 2'b11, i < 4200);
      if (trig_queue.size() == 0 && !trig_presenting) begin
        send_trigger(fresh_address(), 2'b10 + 2'(i % 2), 0);
      end
      tick();
      if (i == 4300) begin
        wait_cycles(20);
        cfg_check(REG_RPT_ERRORS);
        cfg_check(REG_TRIG_ERRORS);
      end
    end
    wait_triggers();
    quiesce();
    cfg_check(REG_RPT_ERRORS);
    cfg_check(REG_TRIG_ERRORS);
    cfg_wait(cfg_issue(header(OP_WRITE, REG_RPT_ERRORS), 32'h0100_0000));
    cfg_check(REG_RPT_ERRORS);
    configure(REG_RPT_ERRORS, 24'hFFFFFF);
    configure(REG_TRIG_ERRORS, 24'h123456);
    cfg_check(REG_RPT_ERRORS);
    cfg_check(REG_TRIG_ERRORS);
    check_statistics();
  endtask

  // EVERY STREAM
  // Degree patterns, victim choice, idle freeing and the issue arbiter, on all stream
  // instances, each judged exactly at quiet points.
  localparam int PATTERNS = 12;

  function string report_pattern(int number);
    case (number % PATTERNS)
      0: return "uuuuuuuu";
      1: return "xxxxxxxx";
      2: return "l";
      3: return "uuuuuuul";
      4: return "uuuuxxxx";
      5: return "uuuuuuxx";
      6: return "uuuuuxxx";
      7: return "lllxxxxx";
      8: return "xxxxxxxxxxxxxxxx";
      9: return "uuuuuuuuuuuuuuuuuuuuuuuu";
      10: return "pkpkuuuu";
      default: return "";
    endcase
  endfunction

  function void queue_pattern(int stream, string pattern);
    for (int i = 0; i < pattern.len(); i++) begin
      case (pattern[i])
        "u": rpt_queue.push_back(report_word(stream, REPORT_USEFUL));
        "x": rpt_queue.push_back(report_word(stream, REPORT_USELESS));
        "l": rpt_queue.push_back(report_word(stream, REPORT_LATE));
        "p": rpt_queue.push_back(report_word(stream, REPORT_USEFUL, 1'b1));
        default: rpt_queue.push_back(report_word(stream, 2'b11));
      endcase
    end
  endfunction

  // One confirmation of every valid stream; quiesce then checks that each sent its degree.
  task automatic confirm_all();
    for (int i = 0; i < tpf_model_pkg::stream_count; i++) begin
      if (tpf_model_pkg::streams[i].valid) send_trigger(fresh_address(), KIND_HIT, i);
    end
    wait_triggers();
    quiesce();
  endtask

  task automatic wait_reports();
    while (rpt_queue.size() > 0) tick();
    wait_cycles(DECISION_SLACK + 4);
  endtask

  task automatic arbiter_round(bit [31:0] requests, int grants);
    int sent_before;
    int stream;
    int limit;
    for (int g = 0; g < grants; g++) begin
      sent_before = pf_count;
      if (credit_due.size() == 0) begin
        fail("no credit held for the arbiter test");
        return;
      end
      credit_due[0] = cycle + 1;
      limit = cycle + 40;
      while (pf_count == sent_before && cycle < limit) tick();
      if (pf_count == sent_before) begin
        fail("no request after a returned credit");
        return;
      end
      stream = int'(s_pf_data[38:34]);
      wait_cycles(12);
      if (trace) begin
        $display("TRACE %0d arbiter grant to %0d, requests %h, %0d start states before", cycle, stream, requests,
                 issue_states.count());
      end
      issue_states.observe(requests, stream, 1'b0);
    end
  endtask

  // VICTIM ORDER
  // With every stream at one degree, allocation takes the oldest and makes it the youngest,
  // so a run of allocations tests each oldest stream against the next oldest. The runs
  // follow Hamiltonian paths (Walecki's zigzag and its shifts, each both ways), so that with
  // an even stream count every ordered pair of streams is met once as oldest and next oldest.
  function automatic void age_paths(int count, ref int paths[$][$]);
    int even;
    int zigzag[$];
    paths.delete();
    even = count + count % 2;
    zigzag.push_back(0);
    for (int t = 1; t <= even / 2; t++) begin
      zigzag.push_back(t);
      if (t < even / 2) zigzag.push_back(even - t);
    end
    for (int k = 0; k < even / 2; k++) begin
      for (int direction = 0; direction < 2; direction++) begin
        int path[$];
        path.delete();
        // an odd count drops the extra stream, which splits the path and loses its two pairs
        foreach (zigzag[i]) begin
          int v;
          v = (zigzag[direction == 0 ? i : zigzag.size() - 1 - i] + k) % even;
          if (v >= count) begin
            if (path.size() > 1) paths.push_back(path);
            path.delete();
          end else begin
            path.push_back(v);
          end
        end
        if (path.size() > 1) paths.push_back(path);
      end
    end
  endfunction

  // Sends the next word of the pool that allocates with a certain outcome.
  task automatic allocate_from(ref logic [33:0] pool[$], ref int next_word, output int stream);
    stream = -1;
    while (next_word < pool.size()) begin
      decision_t d;
      d = decide(trigger_word(pool[next_word], KIND_MISS, 0), cycle + 1);
      next_word++;
      if (trace) begin
        $display("TRACE pool word %0d: action %0d certain %0d hit %0d q %0d %s", next_word - 1, d.action, d.certain, d.hit,
                 d.q, d.why);
      end
      if (d.certain && d.action == ACT_ALLOCATE) begin
        allocate_on(pool[next_word - 1], stream);
        return;
      end
    end
    fail("no recorded word left to allocate on");
  endtask

  task automatic test_victim_order();
    logic [33:0] pool[$];
    logic [33:0] filler[$];
    logic [33:0] toucher;
    int paths[$][$];
    int next_word;
    int stream;
    int pairs;

    // every stream freed, then allocated again at degree 1 with no idle limit
    configure(REG_DEGREE, {3'd0, 4'd4, 4'd6, 4'd8});
    configure(REG_STREAM_IDLE, 1);
    unique_words(filler, 4);
    record_quiet(filler);
    cfg_check(REG_STREAMS);
    configure(REG_STREAM_IDLE, 0);
    age_paths(tpf_model_pkg::stream_count, paths);
    pairs = 0;
    foreach (paths[i]) pairs += paths[i].size() - 1;
    pool.delete();
    while (pool.size() < 3 * (pairs + tpf_model_pkg::stream_count) + 64) begin
      unique_words(filler, 500);
      record(filler);
      foreach (filler[i]) pool.push_back(filler[i]);
    end
    quiesce();
    next_word = 0;
    for (int i = 0; i < tpf_model_pkg::stream_count; i++) begin
      allocate_from(pool, next_word, stream);
      if (stream != i) fail($sformatf("allocation %0d with free streams took stream %0d", i, stream));
    end
    quiesce();

    // One address confirms every stream, so the index keeps the pool.
    toucher = fresh_address();
    foreach (paths[p]) begin
      bit on_path[32];
      for (int i = 0; i < 32; i++) on_path[i] = 1'b0;
      foreach (paths[p][i]) on_path[paths[p][i]] = 1'b1;
      foreach (paths[p][i]) send_trigger(toucher, KIND_HIT, paths[p][i]);
      for (int i = 0; i < tpf_model_pkg::stream_count; i++) if (!on_path[i]) send_trigger(toucher, KIND_HIT, i);
      wait_triggers();
      for (int i = 0; i + 1 < paths[p].size(); i++) begin
        allocate_from(pool, next_word, stream);
        if (stream != paths[p][i]) fail($sformatf("the model took stream %0d, the path expected %0d", stream, paths[p][i]));
      end
      quiesce();
    end
    $display("NOTE victim order: %0d paths, %0d ordered pairs of streams met as oldest and next oldest, %0d of %0d pool words used",
             paths.size(), pairs, next_word, pool.size());
    check_statistics();
    configure(REG_DEGREE, {3'd3, 4'd4, 4'd6, 4'd8});
    configure(REG_STREAM_IDLE, 1024);
  endtask

  // DEGREE WALK
  // Every stream on a region of its own, taken from degree 1 up to 8 and back down by
  // useful, late and useless reports, one confirmation each after every step. Two intervals
  // below both thresholds in a row must leave the degree alone, so neither count may carry
  // over an interval's end. Then each stream in turn is the only one at the lowest degree
  // and the youngest, and must be the victim.
  task automatic test_degree_walk();
    string steps[$];
    logic [33:0] region[$];
    logic [33:0] victims[$];
    logic [33:0] filler[$];
    int expected[$];
    int next_word;
    int stream;

    configure(REG_DEGREE, {3'd0, 4'd4, 4'd6, 4'd8});
    configure(REG_STREAM_IDLE, 1);
    unique_words(filler, 4);
    record_quiet(filler);
    cfg_check(REG_STREAMS);
    configure(REG_STREAM_IDLE, 0);

    // Each stream is allocated as soon as its region is recorded, while its lead still hits.
    for (int i = 0; i < tpf_model_pkg::stream_count; i++) begin
      unique_words(region, 96);
      record(region);
      allocate_on(region[0], stream);
      if (stream != i) fail($sformatf("allocation %0d with free streams took stream %0d", i, stream));
    end
    unique_words(victims, 3 * tpf_model_pkg::stream_count + 16);
    record_quiet(victims);

    steps = '{"uuuuuuuu", "l", "uuuuuuu", "ll", "uuuuuu", "uuuuuxxx", "uuuuuxxx", "lll", "uuuuu", "xxxxxxxx",
              "uuuxxxxx", "uuuuxxxx", "xxxxuuuu", "uxuxuuxu", "xxxxxxxx", "xxxxxxxx", "xxxxxxxx", "xxxxxxxx"};
    expected = '{2, 3, 4, 6, 7, 7, 7, 8, 8, 7, 6, 5, 4, 4, 3, 2, 1, 1};
    foreach (steps[k]) begin
      for (int i = 0; i < tpf_model_pkg::stream_count; i++) queue_pattern(i, steps[k]);
      wait_reports();
      for (int i = 0; i < tpf_model_pkg::stream_count; i++) begin
        if (tpf_model_pkg::streams[i].degree != expected[k]) begin
          fail($sformatf("the model gives stream %0d degree %0d after step %0d, the walk expected %0d", i,
                         tpf_model_pkg::streams[i].degree, k, expected[k]));
        end
      end
      confirm_all();
    end

    // the lowest degree alone decides, over the age order
    for (int i = 0; i < tpf_model_pkg::stream_count; i++) queue_pattern(i, "l");
    wait_reports();
    next_word = 0;
    for (int i = 0; i < tpf_model_pkg::stream_count; i++) begin
      if (i > 0) queue_pattern(i - 1, "l");
      queue_pattern(i, "xxxxxxxx");
      wait_reports();
      confirm_stream(i);
      allocate_from(victims, next_word, stream);
      if (stream != i) fail($sformatf("the model took stream %0d, the only one at the lowest degree was %0d", stream, i));
      wait_cycles(DECISION_SLACK + 4);
    end
    quiesce();
    check_statistics();
    configure(REG_DEGREE, {3'd3, 4'd4, 4'd6, 4'd8});
    configure(REG_STREAM_IDLE, 1024);
  endtask

  task automatic test_streams();
    logic [33:0] region[$];
    logic [33:0] words[$];
    logic [33:0] leads[$];
    logic [33:0] victims[$];
    logic [23:0] value;
    int stream;
    int count;
    int chosen[$];
    int degrees[6];
    bit [31:0] requests;
    bit any_live;
    int victim_next;

    // a region of the log for every stream, 60 words each
    for (int i = 0; i < tpf_model_pkg::stream_count; i++) begin
      unique_words(region, 60);
      leads.push_back(region[0]);
      foreach (region[j]) words.push_back(region[j]);
    end
    unique_words(victims, 8 * 40);
    record(words);
    record_quiet(victims);
    foreach (leads[i]) allocate_on(leads[i], stream);
    quiesce();

    // report patterns on every stream, then one confirmation each
    for (int round = 0; round < 5; round++) begin
      for (int i = 0; i < tpf_model_pkg::stream_count; i++) queue_pattern(i, report_pattern(i + 5 * round));
      wait_reports();
      confirm_all();
    end
    configure(REG_DEGREE, {3'd3, 4'd15, 4'd15, 4'd0});
    for (int i = 0; i < tpf_model_pkg::stream_count; i++) begin
      queue_pattern(i, i % 2 == 0 ? "uuuuuuuuuuuuuuuu" : "xxxxxxxxxxxxxxxxxxxxuuu");
    end
    wait_reports();
    confirm_all();
    // complete every interval before a shorter one is set
    for (int i = 0; i < tpf_model_pkg::stream_count; i++) begin
      repeat ((16 - tpf_model_pkg::streams[i].reports) % 16) rpt_queue.push_back(report_word(i, REPORT_USEFUL, 1'b1) ^ 8'h80);
    end
    wait_reports();
    configure(REG_DEGREE, {3'd3, 4'd1, 4'd1, 4'd1});
    for (int i = 0; i < tpf_model_pkg::stream_count; i++) queue_pattern(i, i % 3 == 0 ? "xu" : i % 3 == 1 ? "uuk" : "x");
    wait_reports();
    confirm_all();
    configure(REG_DEGREE, {3'd3, 4'd4, 4'd6, 4'd8});
    check_statistics();

    // victims by degree and age, with ages shuffled by confirmations
    victim_next = 0;
    for (int k = 0; k < 36; k++) begin
      if (k % 3 == 0) begin
        for (int i = 0; i < 8; i++) begin
          logic [33:0] address;
          address = fresh_address();
          stream = random_range(0, tpf_model_pkg::stream_count - 1);
          send_trigger(address, KIND_HIT, stream);
        end
        wait_triggers();
      end
      if (k % 4 == 1) begin
        for (int i = 0; i < 6; i++) begin
          int pattern;
          stream = random_range(0, tpf_model_pkg::stream_count - 1);
          pattern = random_range(0, PATTERNS - 1);
          queue_pattern(stream, report_pattern(pattern));
        end
        wait_reports();
      end
      quiesce();
      // the next recorded word that still hits the index
      while (victim_next < victims.size() &&
             decide(trigger_word(victims[victim_next], KIND_MISS, 0), cycle + 1).action != ACT_ALLOCATE) begin
        victim_next++;
      end
      if (victim_next >= victims.size()) begin
        fail("no recorded word left to allocate on");
        break;
      end
      allocate_on(victims[victim_next], stream);
      victim_next += 8;
    end
    quiesce();
    check_statistics();

    // the issue arbiter, with credits returned one at a time
    // six streams on fresh regions, so that no candidate is dropped and every grant shows
    // as a request; three sets of degrees, four rounds of seven grants each
    chosen.delete();
    for (int i = 0; i < 6; i++) begin
      unique_words(region, 100);
      record_quiet(region);
      allocate_on(region[0], stream);
      // degree 8 keeps it from being the next victim
      wait_cycles(DECISION_SLACK + 4);
      queue_pattern(stream, "llll");
      wait_reports();
      foreach (chosen[c]) if (chosen[c] == stream) fail($sformatf("stream %0d allocated twice for the arbiter test", stream));
      chosen.push_back(stream);
    end
    quiesce();
    any_live = 1'b1;
    for (int set = 0; set < 3; set++) begin
      int members[$];
      // the drain between sets grants too, so each set starts from every state again
      issue_states.restart();
      case (set)
        0: begin members = '{0, 1}; degrees = '{8, 1, 1, 1, 1, 1}; end
        1: begin members = '{2, 3, 4}; degrees = '{1, 1, 2, 5, 3, 1}; end
        default: begin members = '{0, 1, 2, 3, 4, 5}; degrees = '{8, 1, 2, 5, 3, 4}; end
      endcase
      requests = '0;
      foreach (members[m]) begin
        int i;
        i = members[m];
        requests[chosen[i]] = 1'b1;
        while (tpf_model_pkg::streams[chosen[i]].degree > degrees[i]) begin
          queue_pattern(chosen[i], "xxxxxxxx");
          wait_reports();
        end
        while (tpf_model_pkg::streams[chosen[i]].degree < degrees[i]) begin
          queue_pattern(chosen[i], "l");
          wait_reports();
        end
      end
      quiesce();
      for (int i = 0; i < tpf_model_pkg::stream_count; i++) begin
        if (tpf_model_pkg::streams[i].valid && tpf_model_pkg::streams[i].granted_hi > tpf_model_pkg::streams[i].sent) begin
          fail($sformatf("stream %0d has budget left before an arbiter round", i));
        end
      end
      credit_latency = 1000000;
      credit_latency_max = 1000000;
      for (int round = 0; round < 4; round++) begin
        // budgets of at least 8, then the credits run out
        for (int n = 0; n < 8; n++) begin
          foreach (members[m]) send_trigger(fresh_address(), KIND_HIT, chosen[members[m]]);
          wait_triggers();
        end
        wait_cycles(40);
        if (outstanding != CREDIT_LIMIT) fail($sformatf("%0d requests outstanding before the arbiter round, expected 8", outstanding));
        arbiter_round(requests, 7);
      end
      count = 0;
      count = issue_states.count();
      $display("NOTE issue arbiter, set %0d: 28 grants, %0d of 264 start states consistent", set, count);
      if (count == 0) fail($sformatf("the issue order of set %0d breaks the degree-weighted round robin for every start state", set));
      credit_latency = 2;
      credit_latency_max = 2;
      foreach (credit_due[i]) credit_due[i] = cycle + 1 + i;
      quiesce();
    end

    // idle freeing stream by stream, at two limits
    for (int pass = 0; pass < 2; pass++) begin
      int limit_value;
      limit_value = pass == 0 ? 45 : 18;
      configure(REG_STREAM_IDLE, 0);
      while (free_streams() > 0) begin
        logic [33:0] lead[$];
        unique_words(lead, 12);
        record_quiet(lead);
        allocate_on(lead[0], stream);
      end
      quiesce();
      for (int i = 0; i < tpf_model_pkg::stream_count; i++) send_trigger(fresh_address(), KIND_HIT, i);
      wait_triggers();
      quiesce();
      configure(REG_STREAM_IDLE, limit_value);
      quiesce();
      cfg_check(REG_STREAMS);
      for (int f = 0; f < limit_value + 2; f++) begin
        send_trigger(fresh_address());
        wait_triggers();
        if (f >= limit_value - tpf_model_pkg::stream_count - 1) begin
          quiesce(16);
          cfg_check(REG_STREAMS);
        end
      end
    end
    configure(REG_STREAM_IDLE, 1024);
    check_statistics();
    test_victim_order();
    test_degree_walk();
    if (tpf_model_pkg::ambiguous != 0) fail("the stimulus left decisions that the ports could not settle");
  endtask

  // WINDOW ENDS AND THE BUDGET CAP
  // Every stream is freed and the next allocations take the streams in order.
  task automatic free_every_stream();
    configure(REG_STREAM_IDLE, 1);
    repeat (4) send_trigger(fresh_address());
    quiesce();
    cfg_check(REG_STREAMS);
    configure(REG_STREAM_IDLE, 0);
  endtask

  task automatic wait_budget_used(int stream);
    int limit;
    limit = cycle + 400;
    while (cycle < limit && (tpf_model_pkg::streams[stream].granted_lo != tpf_model_pkg::streams[stream].granted_hi ||
                             tpf_model_pkg::streams[stream].sent < tpf_model_pkg::streams[stream].granted_hi)) begin
      tick();
    end
    if (cycle >= limit) fail($sformatf("stream %0d did not use up its budget", stream));
    wait_cycles(4);
  endtask

  // Sends a trigger on the log word at a serial and checks the model's prediction first.
  task automatic window_probe(int serial, action_e action, int stream, string what);
    logic [33:0] address;
    decision_t d;
    address = epoch_at(tpf_model_pkg::log, serial);
    d = decide(trigger_word(address, KIND_MISS, 0), cycle + 1);
    if (!d.hit || d.q != serial || !d.certain || d.action != action || d.stream != stream) begin
      fail($sformatf("%s: a hit at %0d (position %0d) should %s stream %0d, the model gives hit %0d at %0d, action %0d on stream %0d%s%s",
                     what, serial, serial % LOG_DEPTH, action == ACT_CONFIRM ? "confirm" : "allocate", stream, d.hit, d.q,
                     d.action, d.stream, d.certain ? "" : ", not certain: ", d.why));
    end
    send_trigger(address);
    wait_triggers();
    wait_cycles(SETTLE_CYCLES + 2);
  endtask

  // The streams' windows nest, the lowest number innermost. Stream k starts 2 below stream
  // k - 1 and its read pointer lies 14 above, so a hit on its start or on its last word read
  // lies in no window of a lower number, and a hit on its pointer confirms stream k + 1.
  // Each stream is built alone with the credits free and its budget used up at every
  // confirmation, so the next stream's first requests repeat no word of the last 32 sent.
  // The last pointer lies 46 above, so that the 32 requests sent last are none of the words
  // that the others send after the release. Then the credits are held, each stream gets
  // budget and fills its lookahead, and the three hits of each stream fall while it holds
  // its words. Released, each must send exactly the budget that the confirmations gave it,
  // capped at 8 with the words held counted.
  task automatic window_nest(int first_start, string where);
    int count;
    int starts[$];
    int pointers[$];
    int degrees[$];
    int budgets[$];
    logic [33:0] region[$];
    logic [33:0] toucher;
    int pointer;
    int expected;

    count = tpf_model_pkg::stream_count;
    for (int k = 0; k < count; k++) begin
      starts.push_back(first_start - 2 * k);
      pointers.push_back(first_start + 34 + 14 * k + (k == count - 1 ? 32 : 0));
      degrees.push_back(k == count - 1 ? 1 : 2 + k % 7);
      budgets.push_back(0);
    end
    if (tpf_model_pkg::head != starts[count - 1] - 1) begin
      fail($sformatf("%s: the log head is %0d, the nest needs %0d", where, tpf_model_pkg::head, starts[count - 1] - 1));
      return;
    end
    clear_set_uses();
    unique_words(region, pointers[count - 1] + 24 - tpf_model_pkg::head);
    record_quiet(region);
    configure(REG_DEGREE, {3'd7, 4'd4, 4'd6, 4'd8});

    // streams in order, each confirmed with its budget used up until two words short of its
    // pointer, the last one eight more short
    toucher = fresh_address();
    for (int k = 0; k < count; k++) begin
      int goal;
      window_probe(starts[k] - 1, ACT_ALLOCATE, k, {where, " allocation"});
      goal = pointers[k] - 2 - (k == count - 1 ? 8 : 0);
      wait_budget_used(k);
      while (tpf_model_pkg::streams[k].next < goal) begin
        send_trigger(toucher, KIND_HIT, k);
        wait_triggers();
        wait_budget_used(k);
      end
      if (tpf_model_pkg::streams[k].next != goal) begin
        fail($sformatf("%s: stream %0d stopped at %0d, the nest needs %0d", where, k, tpf_model_pkg::streams[k].next, goal));
      end
    end
    quiesce();

    // the last stream's eight requests take every credit, which the queue then holds
    credit_latency = 1000000;
    credit_latency_max = 1000000;
    send_trigger(toucher, KIND_HIT, count - 1);
    wait_triggers();
    wait_budget_used(count - 1);
    if (outstanding != CREDIT_LIMIT || tpf_model_pkg::streams[count - 1].next != pointers[count - 1] - 2) begin
      fail($sformatf("%s: %0d requests held, stream %0d at %0d", where, outstanding, count - 1,
                     tpf_model_pkg::streams[count - 1].next));
    end

    // degrees from 2 to 8, the last stream alone at 1, then budget for every stream
    configure(REG_DEGREE, {3'd7, 4'd1, 4'd1, 4'd1});
    for (int k = 0; k < count; k++) repeat (8 - degrees[k]) send_report(k, REPORT_USELESS);
    wait_reports();
    for (int k = 0; k < count; k++) begin
      if (tpf_model_pkg::streams[k].degree != degrees[k]) begin
        fail($sformatf("%s: the model gives stream %0d degree %0d, expected %0d", where, k, tpf_model_pkg::streams[k].degree,
                       degrees[k]));
      end
      send_trigger(toucher, KIND_HIT, k);
      budgets[k] = degrees[k];
    end
    wait_triggers();
    wait_cycles(SETTLE_CYCLES + 2);

    // start, last word read and pointer of every stream
    for (int k = 0; k < count; k++) begin
      for (int probe = 0; probe < 3; probe++) begin
        int next;
        next = pointers[k] - 2;
        expected = next + (budgets[k] < 2 ? budgets[k] : 2);
        if (!tpf_model_pkg::pointer_known(tpf_model_pkg::streams[k], cycle + 1, pointer) || pointer != expected) begin
          fail($sformatf("%s: the model gives stream %0d pointer %0d, expected %0d", where, k, pointer, expected));
          pointer = expected;
        end
        case (probe)
          0: begin
            window_probe(starts[k], ACT_CONFIRM, k, $sformatf("%s, start of stream %0d", where, k));
            budgets[k] = budgets[k] + degrees[k] > 8 ? 8 : budgets[k] + degrees[k];
          end
          1: begin
            window_probe(pointer - 1, ACT_CONFIRM, k, $sformatf("%s, last word read by stream %0d", where, k));
            budgets[k] = budgets[k] + degrees[k] > 8 ? 8 : budgets[k] + degrees[k];
          end
          default: begin
            if (k < count - 1) begin
              window_probe(pointer, ACT_CONFIRM, k + 1, $sformatf("%s, pointer of stream %0d", where, k));
              budgets[k + 1] = budgets[k + 1] + degrees[k + 1] > 8 ? 8 : budgets[k + 1] + degrees[k + 1];
            end else begin
              // outside every window: the stream alone at the lowest degree is replaced
              window_probe(pointer, ACT_ALLOCATE, k, $sformatf("%s, pointer of stream %0d", where, k));
              budgets[k] = 8;
            end
          end
        endcase
      end
    end

    // released, each stream sends its budget and no more
    mark_streams();
    credit_latency = 2;
    credit_latency_max = 2;
    foreach (credit_due[i]) credit_due[i] = cycle + 1 + i;
    quiesce();
    for (int k = 0; k < count; k++) begin
      if (sent_since_mark(k) != budgets[k]) begin
        fail($sformatf("%s: stream %0d at degree %0d sent %0d requests after its confirmations with two words held, expected %0d",
                       where, k, degrees[k], sent_since_mark(k), budgets[k]));
      end
    end
    check_statistics();
    configure(REG_DEGREE, {3'd3, 4'd4, 4'd6, 4'd8});
    free_every_stream();
  endtask

  // A stream waiting at the log head with budget asks for each new word in a fixed cycle
  // after the trigger, the same for every stream.
  task automatic head_latency_every_stream();
    logic [33:0] leads[$];
    logic [33:0] address;
    int stream;

    free_every_stream();
    for (int k = 0; k < tpf_model_pkg::stream_count; k++) begin
      unique_words(leads, 2);
      record_quiet(leads);
      allocate_on(leads[0], stream);
      if (stream != k) fail($sformatf("allocation %0d with free streams took stream %0d", k, stream));
      quiesce();
      while (budget_of(stream) > 0) begin
        address = fresh_address();
        send_trigger(address);
        wait_triggers();
        wait_cycles(HEAD_LATENCY + 4);
        if (!prefetched_at.exists(address) || prefetched_at[address] - last_handshake != HEAD_LATENCY ||
            prefetched_by[address] != stream) begin
          fail($sformatf("stream %0d alone at the log head: the new word %h was not sent by it %0d cycles after the trigger",
                         stream, address, HEAD_LATENCY));
        end
        quiesce();
      end
    end
  endtask

  // A stream that has read more than a whole log. Its window counts the words read modulo
  // 4,096, so a hit on a word that it read 25 words before its pointer, but before its last
  // pass over the start position, allocates a new stream, and a hit on a word read since
  // that pass confirms it.
  task automatic test_lap();
    logic [33:0] words[$];
    int stream;
    int start;
    int pointer;
    int serial;

    configure(REG_STREAM_IDLE, 0);
    configure(REG_DEGREE, {3'd7, 4'd4, 4'd6, 4'd8});
    unique_words(words, 600);
    record_quiet(words);
    allocate_on(words[0], stream);
    start = tpf_model_pkg::streams[stream].start;
    while (tpf_model_pkg::streams[stream].next < start + LOG_DEPTH + 16) begin
      unique_words(words, 8);
      record(words);
      wait_budget_used(stream);
      send_trigger(fresh_address(), KIND_HIT, stream);
      wait_triggers();
    end
    wait_budget_used(stream);
    quiesce();
    pointer = tpf_model_pkg::streams[stream].next;

    // read since the last pass over the start position
    serial = pointer - 3;
    mark_streams();
    send_trigger(epoch_at(tpf_model_pkg::log, serial));
    wait_triggers();
    quiesce();
    if (sent_since_mark(stream) != tpf_model_pkg::streams[stream].degree) begin
      fail($sformatf("stream %0d has read %0d words up to position %0d; a hit on position %0d, read since its last pass over its start position, did not confirm it (it sent %0d requests, expected %0d)",
                     stream, pointer - start, pointer % LOG_DEPTH, serial % LOG_DEPTH,
                     sent_since_mark(stream), tpf_model_pkg::streams[stream].degree));
    end
    wait_budget_used(stream);
    quiesce();

    // read before that pass; the allocation may take this stream as its victim
    serial = start + LOG_DEPTH - 1;
    mark_streams();
    send_trigger(epoch_at(tpf_model_pkg::log, serial));
    wait_triggers();
    quiesce();
    if (tpf_model_pkg::streams[stream].start == start && sent_since_mark(stream) != 0) begin
      fail($sformatf("stream %0d has read %0d words; a hit on position %0d, read before its last pass over its start position, confirmed it (it sent %0d requests)",
                     stream, tpf_model_pkg::streams[stream].next - start, serial % LOG_DEPTH, sent_since_mark(stream)));
    end
  endtask

  task automatic window_ends();
    logic [33:0] filler[$];
    int nest_head;

    free_every_stream();
    window_nest(tpf_model_pkg::head + 2 * tpf_model_pkg::stream_count - 1, "before the end of the log");

    // the innermost pointer on position 0, so that every window crosses from 4,095 to 0
    nest_head = LOG_DEPTH - 34 - 2 * (tpf_model_pkg::stream_count - 1) - 1;
    while (tpf_model_pkg::head < nest_head) begin
      unique_words(filler, nest_head - tpf_model_pkg::head > 200 ? 200 : nest_head - tpf_model_pkg::head);
      record(filler);
    end
    quiesce();
    window_nest(LOG_DEPTH - 34, "across the end of the log");
    configure(REG_STREAM_IDLE, 1024);
  endtask

  // MID-TRAFFIC FOR THE RESET RUNS
  task automatic start_traffic(int sequences = 3, int length = 90);
    logic [33:0] words[$];
    for (int i = 0; i < sequences; i++) begin
      unique_words(words, length);
      sequence_set(i, words, 0);
      seq_active[i] = 1'b0;
      record(words);
    end
    for (int i = 0; i < sequences; i++) begin
      seq_active[i] = 1'b1;
      seq_start[i] = cycle + 4 * i;
    end
    gen_reports = 1'b1;
    gen_on = 1'b1;
  endtask

  task automatic stop_traffic();
    sequences_off();
    gen_reports = 1'b0;
  endtask

  // Waits until requests are outstanding, up to a limit.
  task automatic wait_outstanding(int wanted, int limit_cycles = 300);
    int limit;
    limit = cycle + limit_cycles;
    while (outstanding < wanted && cycle < limit) tick();
  endtask

  // One access of each kind in the first cycle after the reset ends.
  task automatic access_after_reset(bit credit_ok);
    send_trigger(fresh_address());
    send_report(random_range(0, 31), REPORT_USEFUL, 1'b1);
    cfg_issue(header(OP_READ, REG_RPT_ERRORS));
    if (credit_ok && credit_due.size() > 0) begin
      credit_due[0] = cycle + 1;
    end
  endtask

  task automatic reset_engine_case(int phase);
    cfg_item write_item;
    cfg_item read_item;
    logic [23:0] value;

    start_traffic();
    configure(REG_STREAM_IDLE, 333);
    wait_cycles(60 + phase * 7);
    wait_outstanding(4);
    case (phase % 4)
      0: begin
        // write with its data beat held back across the reset
        write_item = cfg_issue(header(OP_WRITE, REG_STREAM_IDLE), 555, 1'b1);
        while (cfg_state != CFG_DATA) tick();
        apply_resets(1'b1, 1'b0, 1'b0);
        wait_cycles(2);
        write_item.hold_data = 1'b0;
      end
      1: begin
        // read taken just before the reset
        read_item = cfg_issue(header(OP_READ, REG_DEGREE));
        while (cfg_state == CFG_HEADER || cfg_state == CFG_IDLE) tick();
        apply_resets(1'b1, 1'b0, 1'b0);
        wait_cycles(1);
      end
      2: begin
        // write taken whole, its response not yet out
        write_item = cfg_issue(header(OP_WRITE, REG_DEGREE), 15'h1234);
        while (cfg_state != CFG_WAIT) tick();
        apply_resets(1'b1, 1'b0, 1'b0);
        wait_cycles(1);
      end
      4: begin
        // read header taken in the first cycle of the reset, before cfg_req_ready falls
        apply_resets(1'b1, 1'b0, 1'b0);
        read_item = cfg_issue(header(OP_READ, REG_STREAM_IDLE));
      end
      5: begin
        // write data beat taken in the second cycle of the reset
        write_item = cfg_issue(header(OP_WRITE, REG_STREAM_IDLE), 444, 1'b1);
        while (cfg_state != CFG_DATA) tick();
        apply_resets(1'b1, 1'b0, 1'b0);
        write_item.hold_data = 1'b0;
      end
      default: begin
        apply_resets(1'b1, 1'b0, 1'b0, 3 + phase / 4);
        wait_cycles(0);
      end
    endcase
    stop_traffic();
    trig_queue.delete();
    trig_presenting = 1'b0;
    while (rst_left > 0) tick();
    access_after_reset(1'b1);
    wait_for_ready();
    wait_cycles(20);
    cfg_check(REG_STREAM_IDLE);
    cfg_check(REG_DEGREE);
    quiesce();
    check_statistics();
  endtask

  task automatic test_reset_engine();
    credit_latency = 3;
    credit_latency_max = 30;
    for (int phase = 0; phase < 8; phase++) begin
      reset_engine_case(phase);
    end
    reset_every_stream();
    start_traffic();
    wait_cycles(300);
    stop_traffic();
    quiesce();
    check_statistics();
  endtask

  // The queue returns credits quickly while requests flow, so the issue register is full when
  // the reset comes, and slowly after it, so the engine fills all 8 credits again.
  task automatic test_reset_link();
    int limit;
    start_traffic(4, 150);
    for (int phase = 0; phase < 10; phase++) begin
      credit_latency = 3;
      credit_latency_max = 6;
      limit = cycle + 200;
      if (phase < 8) begin
        while (!(s_pf_valid && outstanding >= 2 && outstanding <= 6) && cycle < limit) tick();
        wait_cycles(phase % 3);
      end else begin
        wait_outstanding(8);
      end
      apply_resets(1'b0, 1'b1, 1'b0, 3 + phase % 2);
      credit_latency = 30;
      credit_latency_max = 60;
      while (pf_rst_left > 0) tick();
      send_trigger(fresh_address());
      send_report(random_range(0, 31), REPORT_USELESS, 1'b1);
      cfg_issue(header(OP_READ, REG_CREDITS));
      wait_cycles(70 + 7 * phase);
    end
    stop_traffic();
    credit_latency = 2;
    credit_latency_max = 2;
    quiesce();
    check_statistics();
  endtask

  task automatic test_reset_cfg();
    cfg_item item;
    credit_latency = 3;
    credit_latency_max = 12;
    start_traffic(3, 150);
    configure(REG_STREAM_IDLE, 901);
    configure(REG_DEGREE, {3'd2, 4'd4, 4'd6, 4'd8});
    for (int phase = 0; phase < 8; phase++) begin
      case (phase % 4)
        0: begin
          item = cfg_issue(header(OP_WRITE, REG_STREAM_IDLE), 12, 1'b1);
          while (cfg_state != CFG_DATA) tick();
        end
        1: begin
          item = cfg_issue(header(OP_READ, REG_TRIGGERS));
          while (cfg_state != CFG_WAIT) tick();
        end
        2: begin
          item = cfg_issue(header(OP_WRITE, REG_CTRL), 1);
          while (cfg_state != CFG_WAIT) tick();
        end
        default: begin
          item = cfg_issue(header(OP_READ, REG_ID));
          while (cfg_state == CFG_IDLE) tick();
        end
      endcase
      apply_resets(1'b0, 1'b0, 1'b1, 3 + phase / 4);
      while (cfg_rst_left > 0) tick();
      cfg_issue(header(OP_READ, REG_STREAM_IDLE));
      send_trigger(fresh_address());
      send_report(random_range(0, 31), REPORT_USEFUL, 1'b1);
      if (credit_due.size() > 0) credit_due[0] = cycle + 1;
      wait_cycles(30 + 11 * phase);
      cfg_check(REG_STREAM_IDLE);
      cfg_check(REG_DEGREE);
    end
    stop_traffic();
    quiesce();
    check_statistics();
  endtask

  task automatic test_reset_both();
    credit_latency = 4;
    credit_latency_max = 25;
    for (int phase = 0; phase < 4; phase++) begin
      start_traffic();
      wait_cycles(70 + 9 * phase);
      wait_outstanding(6);
      if (phase == 1) begin
        cfg_issue(header(OP_WRITE, REG_STREAM_IDLE), 77, 1'b1);
        while (cfg_state != CFG_DATA) tick();
      end
      apply_resets(1'b1, 1'b1, 1'b0, 3 + phase % 2);
      stop_traffic();
      trig_queue.delete();
      trig_presenting = 1'b0;
      while (rst_left > 0) tick();
      if (cfg_current != null) cfg_current.hold_data = 1'b0;
      access_after_reset(1'b0);
      wait_for_ready();
      quiesce();
      check_statistics();
    end
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "latency": begin
        test_latency();
        test_issue_loop();
      end
      "filter": begin
        test_filter();
        test_bank_first_request();
      end
      "idle": test_idle();
      "mbist": test_mbist();
      "wrap": test_wrap();
      "errors": test_errors();
      "reset_engine": test_reset_engine();
      "reset_link": test_reset_link();
      "reset_cfg": test_reset_cfg();
      "reset_both": test_reset_both();
      "late_hold": test_late_hold();
      "late_hold_resets": test_late_hold_resets();
      "sweep": test_sweep();
      "trigger_rate": test_trigger_rate();
      "wrapped": test_wrapped();
      "budget": test_budget();
      "idle_free": test_idle_free();
      "streams": begin
        test_streams();
        report_spacing();
        test_lap();
        test_issue_share();
      end
      "lap": test_lap();
      "arbitration": begin
        test_issue_loop();
        test_bank_first_request();
        test_issue_share();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // The bench holds at most twelve runs, so some tests follow an existing run after all
    // three resets.
    if ($value$plusargs("then=%s", then_name)) begin
      apply_resets(1'b1, 1'b1, 1'b1, 3);
      wait_for_ready();
      case (then_name)
        "late_hold": test_late_hold();
        "late_hold_resets": test_late_hold_resets();
        "sweep": test_sweep();
        "trigger_rate": test_trigger_rate();
        "wrapped": test_wrapped();
        "budget": test_budget();
        "idle_free": test_idle_free();
        default: fail($sformatf("unknown test %s", then_name));
      endcase
    end
  endtask
