  // COMMON STEPS
  task automatic restart_engine_and_links();
    apply_resets(1'b1, 1'b1, 1'b1, 3);
    while (rst_left > 0) tick();
    wait_for_ready();
  endtask

  // Requests of a list of words seen from a cycle on, and the streams that sent them.
  function void sent_from(ref logic [33:0] words[$], input int first, input int from_cycle, ref int streams[$]);
    streams.delete();
    for (int i = first; i < words.size(); i++) begin
      if (prefetched_at.exists(words[i]) && prefetched_at[words[i]] >= from_cycle) begin
        streams.push_back(prefetched_by[words[i]]);
      end
    end
  endfunction

  // AGE SWEEP WITH ONE BUSY INDEX BANK
  // From reset, a miss x, then 8,191 misses in sets other than x's, each with a tag of its
  // own and each taken at the first trig_ready, then x again. x's way then holds a pointer
  // exactly 8,192 positions behind the head, which looks fresh unless the sweep cleared it.
  // The misses go to one index bank, or over all four when the bank is -1.
  localparam int SWEEP_SET_ROW = 37;

  function logic [33:0] sweep_word(int number, int bank, int x_set);
    int set;
    set = bank < 0 ? 4 * ((number / 4) % 256) + number % 4 : 4 * (number % 256) + bank;
    if (set == x_set) set = set ^ 4;
    return address_for(set, 18'(number + 1), 6'h15);
  endfunction

  task automatic sweep_case(int x_bank, int busy_bank, string what);
    logic [33:0] x;
    logic [33:0] word;
    logic [23:0] allocations;
    logic [23:0] valid_streams;
    int x_set;
    int total;
    int queued;
    int taken_before;
    int pf_before;
    int first_taken;
    int last_taken;
    int longest_wait;
    int taken;

    restart_engine_and_links();
    x_set = 4 * SWEEP_SET_ROW + x_bank;
    x = address_for(x_set, 18'h3FFFF, 6'h15);
    total = LAP + 1;
    pf_before = pf_count;
    taken_before = trig_count;
    queued = 0;
    first_taken = -1;
    last_taken = cycle;
    longest_wait = 0;

    // x, the misses and x again, kept ahead of the port
    while (trig_count - taken_before < total) begin
      while (queued < total && trig_queue.size() < 2) begin
        word = queued == 0 || queued == total - 1 ? x : sweep_word(queued - 1, busy_bank, x_set);
        address_used[word[27:0]] = 1'b1;
        send_trigger(word);
        queued++;
      end
      tick();
      if (last_handshake == cycle) begin
        if (first_taken < 0) begin
          first_taken = cycle;
        end else if (cycle - last_taken > longest_wait) begin
          longest_wait = cycle - last_taken;
        end
        last_taken = cycle;
      end
      if (cycle - last_taken > 64) begin
        fail($sformatf("age sweep, %s: no trigger taken for %0d cycles, %0d of %0d taken", what, cycle - last_taken,
                       trig_count - taken_before, total));
        trig_queue.delete();
        trig_presenting = 1'b0;
        return;
      end
    end
    taken = trig_count - taken_before;
    $display("NOTE cycle %0d: age sweep, %s: %0d triggers taken in %0d cycles (%0d per 1,000 cycles), longest wait %0d cycles",
             cycle, what, taken, last_taken - first_taken + 2, 1000 * taken / (last_taken - first_taken + 2), longest_wait);

    // x must miss: no allocation and no request
    quiesce();
    cfg_read(REG_ALLOCATIONS, allocations);
    cfg_read(REG_STREAMS, valid_streams);
    if (allocations != 0 || valid_streams != 0) begin
      fail($sformatf("age sweep, %s: a stale index entry hit, x (set %0d, index bank %0d) taken again 8192 positions after it was recorded: ALLOCATIONS reads %0d, STREAMS %h, expected 0 and 0",
                     what, x_set, x_bank, allocations, valid_streams));
    end
    if (pf_count != pf_before) begin
      fail($sformatf("age sweep, %s: %0d requests after the misses and x, expected none", what, pf_count - pf_before));
    end
    check_statistics();
  endtask

  task automatic test_sweep();
    sweep_case(2, 2, "every miss in index bank 2, x in bank 2");
    sweep_case(2, 1, "every miss in index bank 1, x in bank 2");
    sweep_case(2, -1, "misses over the four index banks, x in bank 2");
  endtask

  // BUDGET RETURN ACROSS A REPLACEMENT
  // Streams 0 to STREAM_COUNT - 2 hold degree 8 with their budget used up, so the last
  // stream alone has the lowest degree and is the victim of every allocation. In each round
  // m1 allocates it (owner V), which sends b1 to b5. m2 replaces V (owner X), and c0, taken
  // a few cycles after m2, replaces X (owner Z). A candidate of X that is not sent while Z
  // is allocated gives its unit back, and the unit must not reach Z, which sends exactly
  // its initial degree. X replays b1 to b8 again, which the filter drops, or with a link
  // reset placed around Z's allocation, fresh words that the reset discards. Four fresh
  // words before c0 keep c0 above every read pointer that the model allows X.
  localparam int BUDGET_DEGREE = 5;

  task automatic budget_round(int delay, int reset_at, string what);
    logic [33:0] m1[$];
    logic [33:0] m2[$];
    logic [33:0] copies[$];
    logic [33:0] replay[$];
    logic [33:0] spacer[$];
    logic [33:0] tail[$];
    logic [33:0] history[$];
    int victim;
    int stream;
    int m2_cycle;
    int c0_cycle;
    int senders[$];

    victim = tpf_model_pkg::stream_count - 1;
    unique_words(m1, 1);
    unique_words(m2, 1);
    unique_words(copies, 8);
    unique_words(spacer, 4);
    unique_words(tail, 10);
    if (reset_at < 0) replay = copies;
    else unique_words(replay, 8);
    history = m1;
    foreach (copies[i]) history.push_back(copies[i]);
    history.push_back(m2[0]);
    foreach (replay[i]) history.push_back(replay[i]);
    foreach (spacer[i]) history.push_back(spacer[i]);
    foreach (tail[i]) history.push_back(tail[i]);
    record_disabled(history);
    quiesce();

    // V, then X over it
    allocate_on(m1[0], stream);
    if (stream != victim) fail($sformatf("budget return, %s: m1 took stream %0d, expected %0d", what, stream, victim));
    quiesce();
    sent_from(copies, 0, last_handshake, senders);
    if (senders.size() != BUDGET_DEGREE) begin
      fail($sformatf("budget return, %s: V sent %0d of b1 to b8, expected %0d", what, senders.size(), BUDGET_DEGREE));
    end
    allocate_on(m2[0], stream);
    if (stream != victim) fail($sformatf("budget return, %s: m2 took stream %0d, expected %0d", what, stream, victim));
    m2_cycle = last_handshake;

    // c0 at m2 + delay, and the link reset from c0 + reset_at
    c0_cycle = m2_cycle + delay;
    while (cycle < c0_cycle || (reset_at >= 0 && cycle < c0_cycle + reset_at)) begin
      if (cycle == c0_cycle - 1) send_trigger(tail[0]);
      if (reset_at >= 0 && cycle == c0_cycle + reset_at - 1) pf_rst_left = 3;
      tick();
    end
    wait_triggers();
    if (last_handshake != c0_cycle) begin
      fail($sformatf("budget return, %s: c0 taken %0d cycles after m2, expected %0d", what, last_handshake - m2_cycle, delay));
    end
    if (last_decision.action != ACT_ALLOCATE || last_decision.stream != victim) begin
      fail($sformatf("budget return, %s: the model gives c0 action %0d on stream %0d, expected an allocation of stream %0d",
                     what, last_decision.action, last_decision.stream, victim));
    end

    // Z sends c1 to c5 and no more
    quiesce();
    sent_from(tail, 1, c0_cycle, senders);
    if (senders.size() != BUDGET_DEGREE) begin
      fail($sformatf("budget return, %s: Z sent %0d requests at initial degree %0d on stream %0d (request streams %s), expected %0d",
                     what, senders.size(), BUDGET_DEGREE, victim, list_text(senders), BUDGET_DEGREE));
    end
  endtask

  task automatic test_budget();
    logic [33:0] region[$];
    int stream;

    configure(REG_STREAM_IDLE, 0);
    configure(REG_DEGREE, {3'd7, 4'd4, 4'd6, 4'd8});
    for (int i = 0; i < tpf_model_pkg::stream_count - 1; i++) begin
      unique_words(region, 12);
      record(region);
      allocate_on(region[0], stream);
      if (stream != i) fail($sformatf("budget return: allocation %0d with free streams took stream %0d", i, stream));
    end
    quiesce();
    configure(REG_DEGREE, {3'(BUDGET_DEGREE - 1), 4'd4, 4'd6, 4'd8});

    budget_round(6, -1, "filter drop, c0 6 cycles after m2");
    budget_round(10, -1, "filter drop, c0 10 cycles after m2");
    for (int at = 1; at <= 3; at++) begin
      budget_round(6, at, $sformatf("pf_rst_n from %0d cycles after c0, c0 6 cycles after m2", at));
      budget_round(10, at, $sformatf("pf_rst_n from %0d cycles after c0, c0 10 cycles after m2", at));
    end
    check_statistics();
    configure(REG_DEGREE, {3'd3, 4'd4, 4'd6, 4'd8});
    configure(REG_STREAM_IDLE, 1024);
  endtask

  // TRIGGER AFTER AN IDLE FREE
  // Streams 0 to STREAM_COUNT - 1 allocated in order at the initial degree 4, stream 0 then
  // raised to 5 by a late report. With STREAM_IDLE at STREAM_COUNT + 1, two misses complete
  // stream 0's count, the second taken at edge T. A trigger at T + gap then hits outside
  // every window, or inside stream 0's window. Stream 0 is free from the trigger after the
  // one that completes its count, so the new stream must take stream 0, as the lowest free
  // stream, and never replace stream 1, the oldest stream of the lowest degree.
  task automatic idle_free_case(bit in_stream, int gap);
    logic [33:0] regions[$][$];
    logic [33:0] region[$];
    logic [33:0] misses[$];
    logic [33:0] target;
    logic [23:0] allocations_before;
    logic [23:0] allocations_after;
    logic [23:0] confirmations_before;
    logic [23:0] confirmations_after;
    logic [23:0] valid_streams;
    logic [23:0] expected_streams;
    string what;
    int senders[$];
    int count;
    int stream;
    int t_cycle;

    if (in_stream) what = "inside stream 0's window";
    else what = "outside every window";
    what = $sformatf("trigger %s taken %0d cycles after the trigger that completes stream 0's idle count", what, gap);
    count = tpf_model_pkg::stream_count;
    restart_engine_and_links();
    configure(REG_STREAM_IDLE, 0);
    for (int r = 0; r <= count; r++) begin
      unique_words(region, 12);
      regions.push_back(region);
      record(region);
    end
    quiesce();
    for (int r = 0; r < count; r++) begin
      allocate_on(regions[r][0], stream);
      if (stream != r) fail($sformatf("idle free: allocation %0d with free streams took stream %0d", r, stream));
    end
    quiesce();
    reports_to(0, REPORT_LATE, 1);
    configure(REG_STREAM_IDLE, count + 1);
    cfg_read(REG_ALLOCATIONS, allocations_before);
    cfg_read(REG_CONFIRMATIONS, confirmations_before);

    // two misses, the second at T, then the hit at T + gap
    region = regions[in_stream ? 0 : count];
    target = region[in_stream ? 2 : 0];
    unique_words(misses, 2);
    send_trigger(misses[0]);
    send_trigger(misses[1]);
    if (gap == 2) send_trigger(target);
    while (trig_count == 0 || last_trig_word[33:0] != misses[1]) tick();
    t_cycle = last_handshake;
    if (gap != 2) begin
      while (cycle < t_cycle + gap - 1) tick();
      send_trigger(target);
    end
    wait_triggers();
    if (last_handshake != t_cycle + gap) begin
      fail($sformatf("idle free, %s: the trigger was taken %0d cycles after T", what, last_handshake - t_cycle));
    end

    // the new stream replays the words after the hit
    quiesce();
    sent_from(region, in_stream ? 3 : 1, t_cycle, senders);
    if (senders.size() == 0) begin
      fail($sformatf("idle free, %s: no request followed the hit", what));
    end else if (senders[0] != 0) begin
      fail($sformatf("idle free, %s: the new stream took stream %0d, expected the freed stream 0 (requests from streams %s)",
                     what, senders[0], list_text(senders)));
    end
    cfg_read(REG_ALLOCATIONS, allocations_after);
    cfg_read(REG_CONFIRMATIONS, confirmations_after);
    cfg_read(REG_STREAMS, valid_streams);
    if (allocations_after - allocations_before != 1 || confirmations_after != confirmations_before) begin
      fail($sformatf("idle free, %s: ALLOCATIONS rose by %0d and CONFIRMATIONS by %0d, expected 1 and 0", what,
                     allocations_after - allocations_before, confirmations_after - confirmations_before));
    end
    // the same trigger completes stream 1's count
    expected_streams = ((24'h1 << count) - 1) & ~24'h2;
    if (valid_streams != expected_streams) begin
      fail($sformatf("idle free, %s: STREAMS reads %h, expected %h with stream 0 taken and stream 1 freed", what,
                     valid_streams, expected_streams));
    end
    wait_cycles(DECISION_SLACK + 4);
  endtask

  task automatic test_idle_free();
    idle_free_case(1'b0, 2);
    idle_free_case(1'b1, 2);
    idle_free_case(1'b0, 4);
    idle_free_case(1'b1, 4);
    configure(REG_STREAM_IDLE, 1024);
  endtask
