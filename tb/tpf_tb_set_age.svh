  // TRIGGER RATE
  // From the end of the index clear a fresh miss is offered in every cycle with trig_ready
  // high. A slot is held when trig_ready is low an even number of cycles after it was last
  // high, because the engine would have taken a trigger there.
  localparam int RATE_WARMUP = 2000;
  localparam int RATE_WINDOW = 4000;

  function logic [33:0] rate_address();
    logic [33:0] address;
    do begin
      rate_number++;
      address = address_for(4 * (rate_number % 256) + rate_bank, 18'(rate_number), 6'h2A);
    end while (address_used.exists(address[27:0]));
    address_used[address[27:0]] = 1'b1;
    return address;
  endfunction

  task automatic rate_case(int bank, bit follow, string what);
    int window_from;
    int last_ready;
    int taken;
    int held;
    int moves;

    apply_resets(1'b1, 1'b1, 1'b1, 3);
    while (rst_left > 0) tick();
    rate_bank = bank;
    rate_on = 1'b1;
    wait_for_ready();
    last_ready = cycle;
    window_from = cycle + RATE_WARMUP;
    taken = 0;
    held = 0;
    moves = 0;

    // one bank, or the next bank after each held slot
    while (cycle < window_from + RATE_WINDOW - 1) begin
      tick();
      if (s_trig_ready) begin
        last_ready = cycle;
      end else if (cycle - last_ready >= 2 && (cycle - last_ready) % 2 == 0) begin
        if (cycle >= window_from) held++;
        if (follow) begin
          rate_bank = (rate_bank + 1) % 4;
          moves++;
        end
      end
      if (cycle >= window_from && last_handshake == cycle) taken++;
    end
    rate_on = 1'b0;

    $display("NOTE cycle %0d: trigger rate, %s: %0d triggers in %0d cycles after %0d cycles of the same traffic, %0d slots held low, %0d bank moves",
             cycle, what, taken, RATE_WINDOW, RATE_WARMUP, held, moves);
    if (taken != RATE_WINDOW / 2 || held != 0) begin
      fail($sformatf("trigger rate, %s: %0d triggers in %0d cycles and %0d slots with trig_ready held low, expected %0d triggers and no held slot",
                     what, taken, RATE_WINDOW, held, RATE_WINDOW / 2));
    end
    quiesce();
    check_statistics();
  endtask

  task automatic test_trigger_rate();
    rate_case(1, 1'b0, "every miss in index bank 1");
    rate_case(1, 1'b1, "every miss in one index bank, the next bank after each held slot");
  endtask

  // WRAPPED INDEX ENTRY
  // From reset, every miss taken at the first trig_ready, with fillers in sets other than S
  // and tags of their own. A at position 4,086 and B at 4,196 share set S, and A comes again
  // at 12,282. B is then 8,086 behind the head and stale, and A is 8,196 behind, which its
  // 13-bit pointer shows as 4. Set S was written in the lap before, so the set's age alone
  // leaves A valid. With X in set S at 4,000, A lands in way 1 and B replaces X in way 0. The
  // controls take A again at 8,100, 4,014 behind, where it must hit.
  localparam int WRAP_SET = 4 * 101 + 3;
  localparam int WRAP_X = 4000;
  localparam int WRAP_A = 4086;
  localparam int WRAP_B = 4196;
  localparam int WRAP_STALE = 12282;
  localparam int WRAP_FRESH = 8100;

  function logic [33:0] wrapped_filler(int position);
    int set;
    set = position % SET_COUNT;
    if (set == WRAP_SET) set = set ^ 1;
    return address_for(set, 18'(position + 1), 6'h16);
  endfunction

  task automatic wrapped_case(bit way_one, int again, string what);
    logic [33:0] a;
    logic [33:0] b;
    logic [33:0] x;
    logic [33:0] word;
    logic [23:0] allocations;
    logic [23:0] valid_streams;
    int total;
    int queued;
    int taken_before;
    int pf_before;
    int last_taken;
    int behind;
    int pointer_age;

    restart_engine_and_links();
    a = address_for(WRAP_SET, 18'h3FF0A, 6'h16);
    b = address_for(WRAP_SET, 18'h3FF0B, 6'h16);
    x = address_for(WRAP_SET, 18'h3FF0C, 6'h16);
    behind = again - WRAP_A;
    pointer_age = behind % LAP;
    total = again + 1;
    pf_before = pf_count;
    taken_before = trig_count;
    queued = 0;
    last_taken = cycle;

    // positions 0 to the second A, kept ahead of the port
    while (trig_count - taken_before < total) begin
      while (queued < total && trig_queue.size() < 2) begin
        if (queued == WRAP_A || queued == again) word = a;
        else if (queued == WRAP_B) word = b;
        else if (queued == WRAP_X && way_one) word = x;
        else word = wrapped_filler(queued);
        address_used[word[27:0]] = 1'b1;
        send_trigger(word);
        queued++;
      end
      tick();
      if (last_handshake == cycle) last_taken = cycle;
      if (cycle - last_taken > 64) begin
        fail($sformatf("wrapped index, %s: no trigger taken for %0d cycles, %0d of %0d taken", what, cycle - last_taken,
                       trig_count - taken_before, total));
        trig_queue.delete();
        trig_presenting = 1'b0;
        return;
      end
    end

    // a miss when A is more than a lap behind, else a hit
    quiesce();
    cfg_read(REG_ALLOCATIONS, allocations);
    cfg_read(REG_STREAMS, valid_streams);
    $display("NOTE cycle %0d: wrapped index, %s: A (set %0d) recorded at %0d, taken again at %0d, %0d behind the head and %0d by its pointer: ALLOCATIONS %0d, STREAMS %h, %0d requests",
             cycle, what, WRAP_SET, WRAP_A, again, behind, pointer_age, allocations, valid_streams, pf_count - pf_before);
    if (behind >= LOG_DEPTH) begin
      if (allocations != 0 || valid_streams != 0) begin
        fail($sformatf("wrapped index, %s: a wrapped index entry hit, A (set %0d) taken again %0d positions after it was recorded, %0d by its pointer: ALLOCATIONS reads %0d, STREAMS %h, expected 0 and 0",
                       what, WRAP_SET, behind, pointer_age, allocations, valid_streams));
      end
      if (pf_count != pf_before) begin
        fail($sformatf("wrapped index, %s: %0d requests after the misses and A, expected none", what, pf_count - pf_before));
      end
    end else if (allocations != 1 || pf_count == pf_before) begin
      fail($sformatf("wrapped index, %s: a fresh index entry missed, A taken again %0d positions after it was recorded: ALLOCATIONS reads %0d with %0d requests, expected 1 and requests",
                     what, behind, allocations, pf_count - pf_before));
    end
    check_statistics();
  endtask

  task automatic test_wrapped();
    wrapped_case(1'b0, WRAP_STALE, "A in way 0");
    wrapped_case(1'b1, WRAP_STALE, "A in way 1");
    wrapped_case(1'b0, WRAP_FRESH, "A in way 0, control");
    wrapped_case(1'b1, WRAP_FRESH, "A in way 1, control");
  endtask
