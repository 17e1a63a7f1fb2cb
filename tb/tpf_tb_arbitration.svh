  // LOOKAHEAD LOOP OF EVERY STREAM
  // A stream that holds two words and waits for credits sends them in the first two cycles
  // that credits allow. Each freed entry asks for its next word in the cycle after its
  // issue, and that word reaches pf_valid five cycles after the request, so the words after
  // the two held ones leave in pairs four cycles apart.
  task automatic test_issue_loop();
    logic [33:0] region[$];
    int stream;
    int first;
    int expected;

    configure(REG_DEGREE, {3'd7, 4'd4, 4'd6, 4'd8});
    free_every_stream();
    for (int k = 0; k < tpf_model_pkg::stream_count; k++) begin
      unique_words(region, 24);
      record_quiet(region);

      // eight requests take every credit, then a confirmation fills the lookahead
      credit_latency = 1000000;
      credit_latency_max = 1000000;
      allocate_on(region[0], stream);
      if (stream != k) fail($sformatf("allocation %0d with free streams took stream %0d", k, stream));
      wait_budget_used(stream);
      confirm_stream(stream);
      wait_cycles(24);
      if (outstanding != CREDIT_LIMIT) begin
        fail($sformatf("stream %0d: %0d requests outstanding before the release, expected 8", stream, outstanding));
      end

      // one credit a cycle
      foreach (credit_due[i]) credit_due[i] = cycle + 1 + i;
      credit_latency = 2;
      credit_latency_max = 2;
      wait_cycles(40);
      first = prefetched_at.exists(region[9]) ? prefetched_at[region[9]] : -1;
      for (int i = 0; i < 8; i++) begin
        expected = first + 4 * (i / 2) + i % 2;
        if (first < 0 || !prefetched_at.exists(region[9 + i]) || prefetched_by[region[9 + i]] != stream ||
            prefetched_at[region[9 + i]] != expected) begin
          fail($sformatf("stream %0d after a stall with two words held: word %0d of its confirmation left in cycle %0d, expected %0d",
                         stream, i, prefetched_at.exists(region[9 + i]) ? prefetched_at[region[9 + i]] : -1, expected));
          break;
        end
      end
      quiesce();
    end
    check_statistics();
    configure(REG_DEGREE, {3'd3, 4'd4, 4'd6, 4'd8});
  endtask

  // FIRST REQUEST OF A NEW STREAM IN EVERY LOG BANK
  // A stream allocated in a cycle in which its first bank grants nothing takes its
  // eligibility there from the initial degree and the round count. The bench meets it there
  // with a waiting stream of the same degree, so the round count alone never decides, and
  // the replaced stream number was granted last, so round-robin must prefer the waiting one.
  // The waiting stream holds two words with its budget left and all credits taken. One
  // credit lets it issue in the new stream's allocation cycle, so both ask for the bank in
  // the next cycle. Three grants in the bank per trial walk the round count through all
  // eight values in eight trials.
  localparam int WAITING_STREAM = 12;
  localparam int REPLACED_STREAM = 5;

  function int serial_at_or_after(int serial, int residue);
    while (serial % 16 != (residue % 16 + 16) % 16) serial++;
    return serial;
  endfunction

  // Once the log has wrapped, an old stream's window may hold a lead's position, which then
  // confirms that stream, so such leads are passed over.
  function int next_replacing_lead(int serial, int last);
    decision_t d;
    for (; serial < last; serial += 16) begin
      d = decide(trigger_word(tpf_model_pkg::log_at(serial), KIND_MISS, 0), cycle + 1);
      if (d.certain && d.action == ACT_ALLOCATE && d.stream == REPLACED_STREAM) return serial;
    end
    fail("no lead left in the pool that replaces a stream");
    return serial;
  endfunction

  task automatic bank_first_trial(int bank, int lead_first, int lead_second);
    logic [33:0] contest_word;
    logic [33:0] new_word;
    int waiting;
    int replaced;
    int stream;
    int handshake;
    int pointer;
    decision_t d;

    waiting = WAITING_STREAM;
    replaced = REPLACED_STREAM;

    // the replaced number reads the bank last
    allocate_on(tpf_model_pkg::log_at(lead_first), stream);
    if (stream != replaced) fail($sformatf("bank %0d: the setup allocation took stream %0d, expected %0d", bank, stream, replaced));
    quiesce();

    // eight requests take every credit, two words held, next word in the bank
    pointer = tpf_model_pkg::streams[waiting].next;
    credit_latency = 1000000;
    credit_latency_max = 1000000;
    confirm_stream(waiting);
    confirm_stream(waiting);
    wait_budget_used(waiting);
    confirm_stream(waiting);
    wait_cycles(24);
    if (outstanding != CREDIT_LIMIT || (pointer + 10) % 16 != bank) begin
      fail($sformatf("bank %0d: %0d requests outstanding and the waiting stream's word %0d in bank %0d", bank, outstanding,
                     pointer + 10, (pointer + 10) % 16));
    end
    contest_word = tpf_model_pkg::log_at(pointer + 10);
    new_word = tpf_model_pkg::log_at(lead_second + 1);

    // allocation with a credit timed for the waiting stream's issue in cycle 3
    d = decide(trigger_word(tpf_model_pkg::log_at(lead_second), KIND_MISS, 0), cycle + 1);
    if (!d.certain || d.action != ACT_ALLOCATE || d.stream != replaced) begin
      fail($sformatf("bank %0d: the contest trigger would not replace stream %0d (action %0d, stream %0d)", bank, replaced,
                     d.action, d.stream));
    end
    handshake = last_handshake;
    send_trigger(tpf_model_pkg::log_at(lead_second));
    while (last_handshake == handshake) tick();
    handshake = last_handshake;
    credit_due[0] = handshake + 1;
    credit_due[1] = handshake + 2;
    for (int i = 2; i < credit_due.size(); i++) credit_due[i] = handshake + 3 + i;
    credit_latency = 2;
    credit_latency_max = 2;
    wait_cycles(24);
    if (!prefetched_at.exists(tpf_model_pkg::log_at(pointer + 8)) ||
        prefetched_at[tpf_model_pkg::log_at(pointer + 8)] != handshake + 5) begin
      fail($sformatf("bank %0d: the credit returned in cycle 1 did not send the first held word in cycle 5", bank));
    end
    if (!prefetched_at.exists(contest_word) || prefetched_at[contest_word] != handshake + 9 ||
        !prefetched_at.exists(new_word) || prefetched_at[new_word] <= handshake + 9) begin
      fail($sformatf("bank %0d: stream %0d asked for it with stream %0d allocated the cycle before; the new stream's word left in cycle %0d and the waiting stream's in cycle %0d, expected the waiting stream's first in cycle 9",
                     bank, waiting, replaced, prefetched_at.exists(new_word) ? prefetched_at[new_word] - handshake : -1,
                     prefetched_at.exists(contest_word) ? prefetched_at[contest_word] - handshake : -1));
    end
    quiesce();

    // the waiting stream moves on by a whole turn of the banks
    confirm_stream(waiting);
    quiesce();
  endtask

  task automatic test_bank_first_request();
    logic [33:0] leads[$];
    logic [33:0] words[$];
    int stream;
    int start;
    int lead;
    int pool;
    int pool_end;

    // Every stream valid at degree 8 without budget, but the two of the trials at degree 1.
    // Each reads one word, so that its window holds few of the positions that the log
    // reuses once it wraps.
    configure(REG_DEGREE, {3'd0, 4'd4, 4'd6, 4'd8});
    free_every_stream();
    for (int k = 0; k < tpf_model_pkg::stream_count; k++) begin
      unique_words(words, 2);
      record_quiet(words);
      allocate_on(words[0], stream);
      if (stream != k) fail($sformatf("allocation %0d with free streams took stream %0d", k, stream));
      quiesce();
      if (k != WAITING_STREAM && k != REPLACED_STREAM) queue_pattern(k, "lllllll");
    end
    wait_reports();
    configure(REG_DEGREE, {3'd3, 4'd4, 4'd6, 4'd8});

    for (int bank = 0; bank < 16; bank++) begin
      // the waiting stream on a region of its own, then a pool of leads in the bank
      clear_set_uses();
      start = tpf_model_pkg::head;
      lead = serial_at_or_after(start, bank - 3);
      pool = serial_at_or_after(lead + 8 + 16 * 8 + 8, bank - 1);
      pool_end = pool + 16 * 20;
      unique_words(words, pool_end + 16 - start);
      record_quiet(words);

      // the replaced stream confirmed, so the waiting one is the oldest at degree 4
      confirm_stream(REPLACED_STREAM);
      quiesce();
      allocate_on(tpf_model_pkg::log_at(lead), stream);
      if (stream != WAITING_STREAM) fail($sformatf("bank %0d: the waiting stream's allocation took stream %0d", bank, stream));
      quiesce();
      confirm_stream(WAITING_STREAM);
      quiesce();
      for (int trial = 0; trial < 8; trial++) begin
        int pair[2];
        for (int i = 0; i < 2; i++) begin
          pair[i] = next_replacing_lead(pool, pool_end);
          pool = pair[i] + 16;
        end
        bank_first_trial(bank, pair[0], pair[1]);
      end
    end
    check_statistics();
  endtask

  // ISSUE SHARE OF EVERY STREAM
  // Every stream holds words and budget while the credits are handed back one at a time, so
  // all of them ask for each slot. Each grant must follow the degree-weighted round robin
  // from one start state. Two sets mix the degrees. In the others every stream has one
  // degree but three have 8, so each slot at a round count at or above that degree goes to
  // the next of the three and every stream between is passed over.
  localparam int SHARE_SETS = 9;
  localparam int SHARE_SLOTS = 32;

  task automatic test_issue_share();
    logic [33:0] region[$];
    bit [31:0] requests;
    int stream;
    int degrees[$];
    int slots[9];
    int holders[9];
    string shares;

    for (int set = 0; set < SHARE_SETS; set++) begin
      configure(REG_DEGREE, {set < 2 ? 3'd3 : 3'(set - 2), 4'd4, 4'd6, 4'd8});
      free_every_stream();
      degrees.delete();
      for (int k = 0; k < tpf_model_pkg::stream_count; k++) begin
        unique_words(region, 16);
        record_quiet(region);
        allocate_on(region[0], stream);
        if (stream != k) fail($sformatf("allocation %0d with free streams took stream %0d", k, stream));
        if (set < 2) degrees.push_back(1 + (k * (2 * set + 3) + set) % 8);
        else degrees.push_back(k % 8 == 7 ? 8 : set - 1);
      end
      quiesce();
      for (int k = 0; k < tpf_model_pkg::stream_count; k++) set_degree(k, degrees[k]);
      quiesce();

      // budgets of at least 8, then the credits run out
      credit_latency = 1000000;
      credit_latency_max = 1000000;
      for (int n = 0; n < 8; n++) begin
        for (int k = 0; k < tpf_model_pkg::stream_count; k++) send_trigger(fresh_address(), KIND_HIT, k);
        wait_triggers();
      end
      wait_cycles(40);
      if (outstanding != CREDIT_LIMIT) fail($sformatf("%0d requests outstanding before the issue share, expected 8", outstanding));

      // a stream whose budget is used up no longer asks
      issue_states.restart();
      mark_streams();
      requests = '0;
      for (int grant = 0; grant < SHARE_SLOTS; grant++) begin
        for (int k = 0; k < tpf_model_pkg::stream_count; k++) requests[k] = budget_of(k) > 0;
        arbiter_round(requests, 1);
      end
      if (issue_states.count() == 0) begin
        fail($sformatf("the issue order of %0d streams at degrees %s breaks the degree-weighted round robin for every start state",
                       tpf_model_pkg::stream_count, list_text(degrees)));
      end
      for (int d = 0; d <= 8; d++) begin
        slots[d] = 0;
        holders[d] = 0;
      end
      for (int k = 0; k < tpf_model_pkg::stream_count; k++) begin
        slots[degrees[k]] += sent_since_mark(k);
        holders[degrees[k]]++;
      end
      shares = "";
      for (int d = 1; d <= 8; d++) if (holders[d] > 0) shares = {shares, $sformatf(" %0d:%0d/%0d", d, slots[d], holders[d])};
      $display("NOTE issue share, %0d slots to %0d streams, slots/streams by degree%s; %0d of 264 start states consistent",
               SHARE_SLOTS, tpf_model_pkg::stream_count, shares, issue_states.count());

      credit_latency = 2;
      credit_latency_max = 2;
      foreach (credit_due[i]) credit_due[i] = cycle + 1 + i;
      quiesce();
    end
    check_statistics();
    configure(REG_DEGREE, {3'd3, 4'd4, 4'd6, 4'd8});
    configure(REG_STREAM_IDLE, 1024);
  endtask
