// One replay stream: log pointer, lookahead, budget and degree behind its own clock gate.
module tpf_stream
  import tpf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_sample_n,
  input  logic                          scan_en,

  // ALLOCATION AND CONFIRMATION
  input  logic                          allocate,
  input  logic                          allocate_possible, // allocate can only follow this
  input  logic [POSITION_WIDTH-1:0]     allocate_start,
  input  logic                          confirm,
  input  logic                          budget_return,
  input  logic                          release_stream,
  input  logic [POSITION_WIDTH-1:0]     head_position,

  // CONFIGURATION
  input  logic [2:0]                    initial_degree_minus_one,
  input  logic [3:0]                    report_interval,
  input  logic [3:0]                    useful_threshold,
  input  logic [3:0]                    useless_threshold,

  // REPORTS
  input  logic                          report_useful,
  input  logic                          report_useless,
  input  logic                          report_late,

  // LOG REQUEST
  output logic [LOG_BANKS-1:0]          request_bank,
  output logic [ROW_WIDTH-1:0]          request_row,
  input  logic                          request_granted,
  input  logic                          read_valid,
  input  logic [ADDRESS_WIDTH-1:0]      read_data,

  // ISSUE
  output logic                          issue_request,
  output logic [ADDRESS_WIDTH-1:0]      issue_address,
  input  logic                          issue_granted,

  // STATE
  output logic                          valid,
  output logic [POSITION_WIDTH-1:0]     start,
  output logic [POSITION_WIDTH-1:0]     pointer,
  output logic                          wrapped,           // pointer below start, window wraps
  output logic [2:0]                    degree_next_minus_one  // unless allocated
);

  // LOCAL RESET
  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_sample_n;
  end

  // CLOCK GATE
  // A free stream changes only when it is allocated, so its clock stops. The gate opens
  // for every lookup that could allocate the stream, since the allocate itself arrives too
  // late for the gate; a free stream's registers hold their values on such an edge.
  logic valid_q;
  logic clock_enable;
  logic stream_clk;

  assign clock_enable = valid_q | allocate_possible | ~rst_local_n;

  tpf_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .test_en   (scan_en),
    .gated_clk (stream_clk)
  );

  // STATE
  logic [POSITION_WIDTH-1:0]    start_q;
  logic [POSITION_WIDTH-1:0]    pointer_q;
  logic                         wrapped_q;
  logic [3:0]                   budget_q;
  logic [2:0]                   degree_q;          // degree minus one
  logic [3:0]                   useful_q;
  logic [3:0]                   useless_q;
  logic [3:0]                   report_count_q;
  logic [LOG_BANKS-1:0]         request_bank_q;
  logic [ROW_WIDTH-1:0]         request_row_q;
  logic [1:0]                   entry_busy_q;      // reserved by a grant or holding a word
  logic [1:0]                   entry_full_q;
  logic [1:0][ADDRESS_WIDTH-1:0] entry_data_q;
  logic                         reserve_q;
  logic                         fill_q;
  logic                         issue_q;
  logic                         candidate_q;       // valid and the issue entry full

  // EVENTS
  logic granted;
  logic arrived;
  logic issued;

  assign granted = request_granted & valid_q;
  assign arrived = read_valid & valid_q;
  assign issued = issue_granted & valid_q;

  // BUDGET
  // Both outcomes of the late issue grant are formed ahead and picked last.
  logic [3:0] degree;
  logic [4:0] budget_kept;
  logic [4:0] budget_spent;
  logic [3:0] budget_if_kept;
  logic [3:0] budget_if_spent;
  logic [3:0] budget_next;

  assign degree = {1'b0, degree_q} + 4'd1;
  assign budget_kept = {1'b0, budget_q} + (confirm ? {1'b0, degree} : 5'd0) + {4'd0, budget_return};
  assign budget_spent = budget_kept - 5'd1;
  assign budget_if_kept = (budget_kept > 5'd8) ? 4'd8 : budget_kept[3:0];
  assign budget_if_spent = (budget_spent > 5'd8) ? 4'd8 : budget_spent[3:0];
  assign budget_next = issued ? budget_if_spent : budget_if_kept;

  // OCCUPANCY
  logic [1:0] occupied;

  assign occupied = {1'b0, entry_busy_q[0]} + {1'b0, entry_busy_q[1]};

  // NEXT REQUEST
  // The grant and the issue grant arrive late, so every case is decided ahead from
  // registers and the late signals only pick one.
  logic [POSITION_WIDTH-1:0] pointer_plus_one;
  logic [1:0]                at_head;           // pointer, pointer + 1
  logic [1:0][1:0]           request_case;      // [granted][issued]
  logic [POSITION_WIDTH-1:0] pointer_next;

  assign pointer_plus_one = pointer_q + 1'b1;
  assign at_head[0] = (pointer_q == head_position);
  assign at_head[1] = (pointer_plus_one == head_position);

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      for (int i = 0; i < 2; i++) begin
        logic [1:0] occupied_case;
        logic [3:0] budget_case;
        occupied_case = occupied + 2'(g) - 2'(i);
        budget_case = (i == 1) ? budget_if_spent : budget_if_kept;
        request_case[g][i] = ~at_head[g] & (occupied_case < 2'd2) & (budget_case > {2'b00, occupied_case});
      end
    end
  end

  assign pointer_next = granted ? pointer_plus_one : pointer_q;

  // The bank of the next request for either outcome of the grant; the pointer's bank
  // moves up by one with each grant.
  logic [LOG_BANKS-1:0] bank_here;
  logic [LOG_BANKS-1:0] bank_after;
  logic [LOG_BANKS-1:0] request_bank_held;
  logic [LOG_BANKS-1:0] request_bank_moved;
  logic [LOG_BANKS-1:0] request_bank_next;

  assign bank_here = LOG_BANKS'(1) << pointer_q[3:0];
  assign bank_after = {bank_here[LOG_BANKS-2:0], bank_here[LOG_BANKS-1]};
  assign request_bank_held = request_case[0][issued] ? bank_here : '0;
  assign request_bank_moved = request_case[1][issued] ? bank_after : '0;
  assign request_bank_next = granted ? request_bank_moved : request_bank_held;

  // DEGREE UPDATE
  logic       report_any;
  logic [3:0] useful_next;
  logic [3:0] useless_next;
  logic [2:0] degree_late;
  logic [2:0] degree_next;
  logic       interval_done;

  assign report_any = report_useful | report_useless | report_late;
  assign useful_next = ((report_useful | report_late) & ~&useful_q) ? useful_q + 1'b1 : useful_q;
  assign useless_next = (report_useless & ~&useless_q) ? useless_q + 1'b1 : useless_q;
  assign degree_late = (report_late & ~&degree_q) ? degree_q + 1'b1 : degree_q;
  assign interval_done = report_any & (report_count_q == report_interval - 4'd1);

  always_comb begin
    degree_next = degree_late;
    if (interval_done) begin
      if (useful_next >= useful_threshold) begin
        degree_next = (&degree_late) ? degree_late : degree_late + 1'b1;
      end else if (useless_next >= useless_threshold) begin
        degree_next = (degree_late == 3'd0) ? degree_late : degree_late - 1'b1;
      end
    end
  end

  // The arbiters register their eligibility, so they take the degree that the stream
  // holds after the edge. The allocate arrives late, so they pick the initial degree
  // themselves.
  logic [2:0] degree_kept;
  logic [2:0] degree_d;

  always_comb begin
    if (!rst_local_n) begin
      degree_kept = '0;
    end else if (!release_stream && valid_q && report_any) begin
      degree_kept = degree_next;
    end else begin
      degree_kept = degree_q;
    end
  end

  assign degree_d = allocate ? initial_degree_minus_one : degree_kept;

  always_ff @(posedge stream_clk) begin
    degree_q <= degree_d;
  end

  // ISSUE CANDIDATE
  // The issue arbiter takes a registered candidate, formed from the next state of the
  // valid flag, the lookahead entries and the issue pointer.
  logic       valid_d;
  logic [1:0] entry_full_d;
  logic       issue_d;

  always_comb begin
    valid_d = valid_q;
    entry_full_d = entry_full_q;
    issue_d = issue_q;
    if (!rst_local_n) begin
      valid_d = 1'b0;
      entry_full_d = '0;
      issue_d = 1'b0;
    end else if (allocate) begin
      valid_d = 1'b1;
      entry_full_d = '0;
      issue_d = 1'b0;
    end else if (release_stream) begin
      valid_d = 1'b0;
      entry_full_d = '0;
    end else if (valid_q) begin
      for (int e = 0; e < 2; e++) begin
        if (arrived && fill_q == 1'(e)) begin
          entry_full_d[e] = 1'b1;
        end else if (issued && issue_q == 1'(e)) begin
          entry_full_d[e] = 1'b0;
        end
      end
      issue_d = issue_q ^ issued;
    end
  end

  always_ff @(posedge stream_clk) begin
    valid_q <= valid_d;
    entry_full_q <= entry_full_d;
    issue_q <= issue_d;
    candidate_q <= valid_d & entry_full_d[issue_d];
  end

  // CONTROL REGISTERS
  always_ff @(posedge stream_clk) begin
    if (!rst_local_n) begin
      request_bank_q <= '0;
      entry_busy_q <= '0;
      reserve_q <= 1'b0;
      fill_q <= 1'b0;
      budget_q <= '0;
      useful_q <= '0;
      useless_q <= '0;
      report_count_q <= '0;
      wrapped_q <= 1'b0;
    end else if (allocate) begin
      request_bank_q <= (allocate_start == head_position) ? '0 : (LOG_BANKS'(1) << allocate_start[3:0]);
      entry_busy_q <= '0;
      reserve_q <= 1'b0;
      fill_q <= 1'b0;
      budget_q <= {1'b0, initial_degree_minus_one} + 4'd1;
      useful_q <= '0;
      useless_q <= '0;
      report_count_q <= '0;
      wrapped_q <= 1'b0;
    end else if (release_stream) begin
      request_bank_q <= '0;
      entry_busy_q <= '0;
    end else if (valid_q) begin
      request_bank_q <= request_bank_next;
      budget_q <= budget_next;
      if (granted) begin
        wrapped_q <= (pointer_plus_one < start_q);
      end

      // lookahead ring
      for (int e = 0; e < 2; e++) begin
        if (granted && reserve_q == 1'(e)) begin
          entry_busy_q[e] <= 1'b1;
        end else if (issued && issue_q == 1'(e)) begin
          entry_busy_q[e] <= 1'b0;
        end
      end
      reserve_q <= reserve_q ^ granted;
      fill_q <= fill_q ^ arrived;

      // report counters
      if (report_any) begin
        if (interval_done) begin
          useful_q <= '0;
          useless_q <= '0;
          report_count_q <= '0;
        end else begin
          useful_q <= useful_next;
          useless_q <= useless_next;
          report_count_q <= report_count_q + 1'b1;
        end
      end
    end
  end

  // DATAPATH REGISTERS
  always_ff @(posedge stream_clk) begin
    if (allocate) begin
      start_q <= allocate_start;
      pointer_q <= allocate_start;
      request_row_q <= allocate_start[11:4];
    end else begin
      pointer_q <= pointer_next;
      request_row_q <= pointer_next[11:4];
    end
  end

  always_ff @(posedge stream_clk) begin
    for (int e = 0; e < 2; e++) begin
      if (arrived && fill_q == 1'(e)) begin
        entry_data_q[e] <= read_data;
      end
    end
  end

  // OUTPUTS
  assign request_bank = request_bank_q;
  assign request_row = request_row_q;
  assign issue_request = candidate_q;
  assign issue_address = entry_data_q[issue_q];
  assign valid = valid_q;
  assign start = start_q;
  assign pointer = pointer_q;
  assign wrapped = wrapped_q;
  assign degree_next_minus_one = degree_kept;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1) issue_request |-> (budget_q != 4'd0));
  assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1) budget_q <= 4'd8);
  assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1) request_granted |-> (request_bank_q != '0));
  assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1) issue_granted |-> issue_request);
  assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1) $onehot0(request_bank_q));
  assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1) candidate_q == (valid_q & entry_full_q[issue_q]));
  assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1) allocate |-> allocate_possible);

endmodule
