  // CTRL.LATE_HOLD
  // Release 1.2.1 adds bit 1 of CTRL. While it is 1, a late report counts as a useful one and
  // leaves the degree alone. A report is judged by the value in the cycle after its sampling
  // edge, so a report in the cycle of the CTRL data beat still sees the old value.

  function logic [31:0] error_response(int code);
    return {STATUS_ERROR, 6'(code), 24'h0};
  endfunction

  // One CTRL request, its response and CTRL read back after it.
  task automatic ctrl_write_expect(logic [31:0] head, logic [31:0] data, logic [31:0] response, logic [1:0] after);
    cfg_item item;
    logic [23:0] value;
    item = cfg_issue(head, data);
    cfg_wait(item);
    if (item.response !== response) begin
      fail($sformatf("CTRL request %h with data %h: response %h, expected %h", head, data, item.response, response));
    end
    cfg_read(REG_CTRL, value);
    if (value !== 24'(after)) begin
      fail($sformatf("CTRL read %h after the request %h with data %h, expected %h", value, head, data, 24'(after)));
    end
    wait_cycles(DECISION_SLACK + 4);
  endtask

  task automatic ctrl_expect(logic [1:0] expected, string what);
    logic [23:0] value;
    cfg_read(REG_CTRL, value);
    if (value !== 24'(expected)) fail($sformatf("CTRL read %h %s, expected %h", value, what, 24'(expected)));
  endtask

  // Streams that wait at the log head with their budget used up, on regions of their own.
  task automatic waiting_streams(int count, int length, ref int numbers[$]);
    logic [33:0] region[$];
    int stream;
    numbers.delete();
    for (int i = 0; i < count; i++) begin
      unique_words(region, length);
      record(region);
      allocate_on(region[0], stream);
      numbers.push_back(stream);
    end
    quiesce();
  endtask

  // REGISTER
  task automatic late_hold_register();
    logic [31:0] write_done;
    int stream[$];

    write_done = {STATUS_WRITE, 30'h0};
    ctrl_expect(2'b01, "after power-up");
    ctrl_write_expect(header(OP_WRITE, REG_CTRL), 2, write_done, 2'b10);
    ctrl_write_expect(header(OP_WRITE, REG_CTRL), 3, write_done, 2'b11);
    ctrl_write_expect(header(OP_WRITE, REG_CTRL), 0, write_done, 2'b00);
    ctrl_write_expect(header(OP_WRITE, REG_CTRL), 1, write_done, 2'b01);

    // bits above bit 1 still give error 5, and the write has no effect
    for (int b = 2; b < 32; b++) begin
      ctrl_write_expect(header(OP_WRITE, REG_CTRL), (32'h1 << b) | 32'h2, error_response(ERR_WIDTH), 2'b01);
    end
    ctrl_write_expect(header(OP_WRITE, REG_CTRL), 3, write_done, 2'b11);
    for (int b = 2; b < 32; b++) begin
      ctrl_write_expect(header(OP_WRITE, REG_CTRL), 32'h1 << b, error_response(ERR_WIDTH), 2'b11);
    end
    ctrl_write_expect(header(OP_WRITE, REG_CTRL), 1, write_done, 2'b01);
    ctrl_write_expect(header(OP_RESERVED_DATA, REG_CTRL), 2, error_response(ERR_OPCODE), 2'b01);
    ctrl_write_expect(header(OP_WRITE, REG_CTRL, 22'h100), 2, error_response(ERR_RESERVED_BITS), 2'b01);
    ctrl_write_expect(header(OP_WRITE, REG_CTRL), 32'hFFFF_FFFE, error_response(ERR_WIDTH), 2'b01);
    cfg_check(REG_CFG_ERRORS);

    // one late report at each value
    waiting_streams(1, 48, stream);
    probe_degree(stream[0], 4, "initial degree");
    configure(REG_CTRL, 3);
    reports_to(stream[0], REPORT_LATE, 1);
    probe_degree(stream[0], 4, "a late report with CTRL.late_hold at 1");
    configure(REG_CTRL, 1);
    reports_to(stream[0], REPORT_LATE, 1);
    probe_degree(stream[0], 5, "a late report with CTRL.late_hold at 0");
    configure(REG_CTRL, 3);
    reports_to(stream[0], REPORT_LATE, 2);
    reports_to(stream[0], REPORT_USEFUL, 2);
    probe_degree(stream[0], 5, "late and useful reports with CTRL.late_hold at 1");
    configure(REG_CTRL, 1);
    check_statistics();
  endtask

  // DEGREE OF EVERY STREAM
  // Every stream on a region of its own from degree 1, with late reports at both values of
  // the bit, some intervals across a change of it. After each step the model's degree must
  // be the one worked out here, and one confirmation of every stream must give exactly that
  // many requests, each the stream's next log word.
  task automatic late_hold_degree();
    string steps[$];
    bit holds[$];
    int expected[$];
    int streams[$];

    configure(REG_DEGREE, {3'd0, 4'd4, 4'd6, 4'd8});
    free_every_stream();
    waiting_streams(tpf_model_pkg::stream_count, 112, streams);
    foreach (streams[i]) begin
      if (streams[i] != i) fail($sformatf("allocation %0d with free streams took stream %0d", i, streams[i]));
    end

    // interval 8, useful threshold 6, useless threshold 4
    steps = '{"l", "l", "llllll", "lll", "lllxx", "lllllxxx", "xxxxllll", "l", "lllllll", "xxxxxxxx", "llllllll",
              "xxxxxxxx", "lxxxxxxx", "lx", "llllxx", "xxxxxxxx"};
    holds = '{1, 0, 1, 0, 1, 1, 1, 0, 1, 0, 0, 1, 1, 0, 1, 1};
    expected = '{1, 2, 3, 6, 7, 7, 6, 7, 8, 7, 8, 7, 6, 7, 7, 6};
    foreach (steps[k]) begin
      configure(REG_CTRL, {holds[k], 1'b1});
      if (k % 2 == 0) begin
        for (int i = 0; i < tpf_model_pkg::stream_count; i++) queue_pattern(i, steps[k]);
      end else begin
        queue_spread(steps[k]);
      end
      wait_reports();
      check_degrees(expected[k], $sformatf("late hold step %0d", k));
      confirm_all();
    end
    check_statistics();
    configure(REG_CTRL, 1);
    configure(REG_DEGREE, {3'd3, 4'd4, 4'd6, 4'd8});
    configure(REG_STREAM_IDLE, 1024);
  endtask

  // WRITE IN MID-TRAFFIC
  // The data beat of a CTRL write is held until three late reports, to three waiting
  // streams, are queued for the cycle before it, its own cycle and the cycle after it.
  task automatic late_hold_toggle(bit value, int earlier, int same, int later);
    cfg_item item;
    int first;
    gen_reports = 1'b0;
    while (rpt_queue.size() > 0) tick();
    item = cfg_issue(header(OP_WRITE, REG_CTRL), {30'h0, value, 1'b1}, 1'b1);
    while (cfg_state != CFG_DATA) tick();
    send_report(earlier, REPORT_LATE);
    send_report(same, REPORT_LATE);
    send_report(later, REPORT_LATE);
    first = cycle + 1;
    tick();
    item.hold_data = 1'b0;
    cfg_wait(item);
    gen_reports = 1'b1;
    if (item.taken_cycle != first + 1) begin
      fail($sformatf("CTRL data beat taken in cycle %0d, expected %0d", item.taken_cycle, first + 1));
    end
    if (item.response !== {STATUS_WRITE, 30'h0}) fail($sformatf("CTRL write of %0d: response %h", value, item.response));
  endtask

  task automatic late_hold_traffic();
    int targets[$];
    bit start;

    for (int round = 0; round < 4; round++) begin
      start = round % 2;
      free_every_stream();
      configure(REG_CTRL, {start, 1'b1});
      waiting_streams(6, 24, targets);
      start_traffic(3, 120);
      wait_cycles(50 + 17 * round);
      wait_outstanding(3);
      late_hold_toggle(!start, targets[0], targets[1], targets[2]);
      wait_cycles(20 + 9 * round);
      late_hold_toggle(start, targets[3], targets[4], targets[5]);
      wait_cycles(60);
      stop_traffic();
      quiesce();

      // before and in the cycle of the beat the old value, after it the new one
      for (int t = 0; t < 6; t++) begin
        bit seen;
        string where;
        seen = t % 3 == 2 ? (t < 3 ? !start : start) : (t < 3 ? start : !start);
        case (t % 3)
          0: where = "before";
          1: where = "of";
          default: where = "after";
        endcase
        probe_degree(targets[t], seen ? 4 : 5,
                     $sformatf("round %0d: a late report in the cycle %s the CTRL data beat that set late_hold to %0d",
                               round, where, t < 3 ? !start : start));
      end
      confirm_all();
      check_statistics();
    end
    configure(REG_CTRL, 1);
    configure(REG_STREAM_IDLE, 1024);
  endtask

  task automatic test_late_hold();
    late_hold_register();
    late_hold_degree();
    late_hold_traffic();
    if (tpf_model_pkg::ambiguous != 0) fail("the stimulus left decisions that the ports could not settle");
  endtask

  // RESETS
  // One reset alone in mid-traffic with late_hold at 1, and two streams waiting outside the
  // traffic at the initial degree 4. A late report goes to the first while the reset is
  // asserted and to the second in the first cycle after it, together with a CTRL read, a
  // trigger and a credit. In phase 1 a CTRL write has its data beat held across the reset,
  // and in phase 2 a CTRL write of 1 is taken whole just before it.
  task automatic late_hold_reset_case(int which, int phase);
    int probes[$];
    int stream[$];
    cfg_item write_item;
    cfg_item read_item;
    logic [1:0] after_value;
    string name;

    name = which == 0 ? "rst_n" : which == 1 ? "cfg_rst_n" : "pf_rst_n";
    free_every_stream();
    configure(REG_CTRL, 3);
    waiting_streams(2, 24, probes);
    start_traffic(3, 90);
    wait_cycles(60 + 11 * phase);
    wait_outstanding(which == 2 && phase == 1 ? 8 : 4);
    gen_reports = 1'b0;
    while (rpt_queue.size() > 0) tick();
    after_value = which == 0 ? 2'b01 : 2'b11;
    case (which == 2 ? 0 : phase)
      1: begin
        write_item = cfg_issue(header(OP_WRITE, REG_CTRL), which == 0 ? 3 : 1, 1'b1);
        while (cfg_state != CFG_DATA) tick();
      end
      2: begin
        write_item = cfg_issue(header(OP_WRITE, REG_CTRL), 1);
        while (cfg_state != CFG_WAIT) tick();
        after_value = 2'b01;
      end
      default: ;
    endcase
    apply_resets(which == 0, which == 2, which == 1, 3 + phase);
    send_report(probes[0], REPORT_LATE);
    if (which == 0) begin
      stop_traffic();
      trig_queue.delete();
      trig_presenting = 1'b0;
    end
    wait_cycles(2);
    if (write_item != null) write_item.hold_data = 1'b0;
    while (rst_left > 0 || cfg_rst_left > 0 || pf_rst_left > 0) tick();

    // first cycle after the reset
    read_item = cfg_issue(header(OP_READ, REG_CTRL));
    send_report(probes[1], REPORT_LATE);
    send_trigger(fresh_address());
    if (credit_due.size() > 0) credit_due[0] = cycle + 1;
    cfg_wait(read_item);
    if (!read_item.cut && read_item.response !== {STATUS_READ, 6'h0, 22'h0, after_value}) begin
      fail($sformatf("CTRL read %h in the first cycle after %s, expected %h", read_item.response[23:0], name,
                     24'(after_value)));
    end
    if (which == 0) begin
      wait_for_ready();
      ctrl_expect(2'b01, "after rst_n");
      waiting_streams(1, 24, stream);
      reports_to(stream[0], REPORT_LATE, 1);
      probe_degree(stream[0], 5, "a late report after rst_n");
    end else begin
      gen_reports = 1'b1;
      wait_cycles(80);
      stop_traffic();
      quiesce();
      ctrl_expect(after_value, {"after ", name});
      probe_degree(probes[0], after_value[1] ? 4 : 5, {"a late report while ", name, " is asserted"});
      probe_degree(probes[1], after_value[1] ? 4 : 5, {"a late report in the first cycle after ", name});
    end
    confirm_all();
    check_statistics();
  endtask

  task automatic test_late_hold_resets();
    credit_latency = 3;
    credit_latency_max = 20;
    ctrl_expect(2'b01, "after power-up");
    late_hold_reset_case(0, 0);
    late_hold_reset_case(0, 1);
    late_hold_reset_case(1, 0);
    late_hold_reset_case(1, 1);
    late_hold_reset_case(1, 2);
    late_hold_reset_case(2, 0);
    late_hold_reset_case(2, 1);
    credit_latency = 2;
    credit_latency_max = 2;
    quiesce();
    check_statistics();
  endtask
