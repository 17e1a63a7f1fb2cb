  // SPREAD REPORTS
  // Every stream on a region of its own, each report pattern sent to all streams in turn,
  // so that a stream's reports lie STREAM_COUNT cycles apart with other streams' reports in
  // between. The counts must then hold their value through the cycles without a report, odd
  // counts included, up to the interval's end. Each step sets its thresholds and is checked
  // by one confirmation of every stream.
  function void queue_spread(string pattern);
    for (int k = 0; k < pattern.len(); k++) begin
      for (int i = 0; i < tpf_model_pkg::stream_count; i++) begin
        case (pattern[k])
          "u": rpt_queue.push_back(report_word(i, REPORT_USEFUL));
          "x": rpt_queue.push_back(report_word(i, REPORT_USELESS));
          default: rpt_queue.push_back(report_word(i, REPORT_LATE));
        endcase
      end
    end
  endfunction

  function void check_degrees(int expected, string what);
    for (int i = 0; i < tpf_model_pkg::stream_count; i++) begin
      if (tpf_model_pkg::streams[i].degree != expected) begin
        fail($sformatf("the model gives stream %0d degree %0d after %s, expected %0d", i, tpf_model_pkg::streams[i].degree,
                       what, expected));
      end
    end
  endfunction

  task automatic report_spacing();
    logic [33:0] region[$];
    string first[$];
    string second[$];
    int useful[$];
    int useless[$];
    int expected[$];
    int stream;

    configure(REG_DEGREE, {3'd0, 4'd4, 4'd6, 4'd8});
    free_every_stream();
    for (int i = 0; i < tpf_model_pkg::stream_count; i++) begin
      unique_words(region, 40);
      record(region);
      allocate_on(region[0], stream);
      if (stream != i) fail($sformatf("allocation %0d with free streams took stream %0d", i, stream));
    end
    quiesce();

    // a step with a second part is confirmed in mid-interval as well
    first = '{"uuuuuuxx", "uuuuuxxx", "uxxxxxxx", "uuu", "luuxxxxx", "xuxuxuxu"};
    second = '{"", "", "", "uuuxx", "", ""};
    useful = '{6, 5, 1, 6, 3, 6};
    useless = '{4, 4, 4, 4, 4, 4};
    expected = '{2, 3, 4, 5, 7, 6};
    foreach (first[k]) begin
      configure(REG_DEGREE, {3'd0, 4'(useless[k]), 4'(useful[k]), 4'd8});
      queue_spread(first[k]);
      wait_reports();
      if (second[k] != "") begin
        confirm_all();
        queue_spread(second[k]);
        wait_reports();
      end
      check_degrees(expected[k], $sformatf("spread step %0d", k));
      confirm_all();
    end
    check_statistics();
    configure(REG_DEGREE, {3'd3, 4'd4, 4'd6, 4'd8});
    configure(REG_STREAM_IDLE, 1024);
  endtask

  // EVERY STREAM VALID AT AN ENGINE RESET
  // All streams are allocated, and rst_n falls while their confirmations are taken and they
  // read. After the reset no stream may be valid: STREAMS reads 0, a prefetch hit tagged with
  // any stream number starts nothing, and allocations take the streams in order.
  task automatic reset_every_stream();
    logic [33:0] region[$];
    int stream;
    int taken;

    free_every_stream();
    for (int i = 0; i < tpf_model_pkg::stream_count; i++) begin
      unique_words(region, 12);
      record(region);
      allocate_on(region[0], stream);
      if (stream != i) fail($sformatf("allocation %0d with free streams took stream %0d", i, stream));
    end
    quiesce();
    cfg_check(REG_STREAMS);

    // reset in the middle of the confirmations
    taken = trig_count;
    for (int i = 0; i < tpf_model_pkg::stream_count; i++) send_trigger(fresh_address(), KIND_HIT, i);
    while (trig_count - taken < tpf_model_pkg::stream_count / 2) tick();
    apply_resets(1'b1, 1'b0, 1'b0);
    trig_queue.delete();
    trig_presenting = 1'b0;
    while (rst_left > 0) tick();
    access_after_reset(1'b1);
    wait_for_ready();
    quiesce();
    cfg_check(REG_STREAMS);

    // nothing left to confirm or to take as a victim
    for (int i = 0; i < tpf_model_pkg::stream_count; i++) send_trigger(fresh_address(), KIND_HIT, i);
    wait_triggers();
    quiesce();
    for (int i = 0; i < tpf_model_pkg::stream_count; i++) begin
      unique_words(region, 6);
      record(region);
      allocate_on(region[0], stream);
      if (stream != i) fail($sformatf("allocation %0d after the reset took stream %0d", i, stream));
    end
    quiesce();
    check_statistics();
  endtask
