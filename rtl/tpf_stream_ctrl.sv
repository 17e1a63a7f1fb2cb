// Stream allocation, replacement, confirmation and idle freeing.
module tpf_stream_ctrl
  import tpf_pkg::*;
#(
  parameter int STREAM_COUNT = 16
) (
  input  logic                                          clk,
  input  logic                                          rst_sample_n,

  // LOOKUP RESULT
  input  logic                                          lookup_valid,
  input  logic                                          lookup_hit,
  input  logic [1:0]                                    lookup_kind,
  input  logic [STREAM_WIDTH-1:0]                       lookup_stream,
  input  logic [POSITION_WIDTH-1:0]                     lookup_position,

  // CONFIGURATION AND CONTROL
  input  logic                                          ctrl_enable,
  input  logic [11:0]                                   stream_idle_limit,
  input  logic                                          quiesce,

  // STREAM STATE
  input  logic [STREAM_COUNT-1:0]                       stream_valid,
  input  logic [STREAM_COUNT-1:0][POSITION_WIDTH-1:0]   stream_start,
  input  logic [STREAM_COUNT-1:0][POSITION_WIDTH-1:0]   stream_pointer,
  input  logic [STREAM_COUNT-1:0]                       stream_wrapped,
  input  logic [STREAM_COUNT-1:0][2:0]                  degree_next_minus_one,   // unless allocated
  input  logic [2:0]                                    initial_degree_minus_one,

  // COMMANDS
  output logic [STREAM_COUNT-1:0]                       allocate,
  output logic [STREAM_COUNT-1:0]                       allocate_possible,
  output logic [STREAM_COUNT-1:0]                       cancel,
  output logic [STREAM_COUNT-1:0]                       confirm,
  output logic [STREAM_COUNT-1:0]                       release_stream,

  // EVENTS
  output logic                                          stream_allocated,
  output logic                                          stream_confirmed
);

  localparam int PAIRS = STREAM_COUNT * (STREAM_COUNT - 1) / 2;

  // position of the pair (i, j), i < j, in the age vector
  function automatic int pair_index(input int i, input int j);
    return i * STREAM_COUNT - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  // LOCAL RESET
  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_sample_n;
  end

  // CONFIRMATION BY TAG
  logic                    active;
  logic                    tag_in_range;
  logic [STREAM_COUNT-1:0] tag_one_hot;
  logic                    tag_confirm;

  assign active = lookup_valid & ctrl_enable & ~quiesce & rst_local_n;
  assign tag_in_range = (32'(lookup_stream) < STREAM_COUNT);
  assign tag_one_hot = tag_in_range ? (STREAM_COUNT'(1) << lookup_stream) : '0;
  assign tag_confirm = (lookup_kind == KIND_PREFETCH_HIT) & (|(tag_one_hot & stream_valid));

  // CONFIRMATION BY WINDOW
  // The window runs from the start position up to the read pointer, modulo the log size.
  logic [STREAM_COUNT-1:0] in_window;

  always_comb begin
    for (int s = 0; s < STREAM_COUNT; s++) begin
      logic above_start;
      logic below_pointer;
      above_start = (lookup_position >= stream_start[s]);
      below_pointer = (lookup_position < stream_pointer[s]);
      if (stream_wrapped[s]) begin
        in_window[s] = stream_valid[s] & lookup_hit & (above_start | below_pointer);
      end else begin
        in_window[s] = stream_valid[s] & lookup_hit & above_start & below_pointer;
      end
    end
  end

  // DECISION
  logic                    window_confirm;
  logic [STREAM_COUNT-1:0] confirm_select;
  logic                    confirm_any;
  logic                    allocate_any;
  logic [STREAM_COUNT-1:0] victim_q;
  logic [STREAM_COUNT-1:0] touch;

  assign window_confirm = |in_window;
  assign confirm_select = tag_confirm ? (tag_one_hot & stream_valid) : STREAM_COUNT'(first_one(MAX_STREAMS'(in_window)));
  assign confirm_any = active & (tag_confirm | window_confirm);
  assign allocate_any = active & lookup_hit & ~tag_confirm & ~window_confirm;

  assign allocate = allocate_any ? victim_q : '0;
  assign allocate_possible = lookup_valid ? victim_q : '0;
  assign touch = allocate | (confirm_any ? confirm_select : '0);

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      cancel <= '0;
      confirm <= '0;
      stream_allocated <= 1'b0;
      stream_confirmed <= 1'b0;
    end else begin
      cancel <= allocate;
      confirm <= confirm_any ? confirm_select : '0;
      stream_allocated <= allocate_any;
      stream_confirmed <= confirm_any;
    end
  end

  // IDLE COUNTERS
  // Each counts good triggers since its stream was last allocated or confirmed.
  logic [STREAM_COUNT-1:0][11:0] idle_q;
  logic [STREAM_COUNT-1:0]       idle_expired;

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAM_COUNT; s++) begin
      if (!rst_local_n || touch[s]) begin
        idle_q[s] <= '0;
      end else if (lookup_valid && !(&idle_q[s])) begin
        idle_q[s] <= idle_q[s] + 1'b1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < STREAM_COUNT; s++) begin
      idle_expired[s] = stream_valid[s] & (stream_idle_limit != 12'd0) & (idle_q[s] >= stream_idle_limit);
    end
  end

  assign release_stream = quiesce ? '1 : idle_expired;

  // AGE ORDER
  // older_q holds, for each pair i < j, whether stream i was touched before stream j.
  logic [PAIRS-1:0]                         older_q;
  logic [STREAM_COUNT-1:0][STREAM_COUNT-1:0] older;

  always_ff @(posedge clk) begin
    for (int i = 0; i < STREAM_COUNT; i++) begin
      for (int j = i + 1; j < STREAM_COUNT; j++) begin
        if (!rst_local_n) begin
          older_q[pair_index(i, j)] <= 1'b1;
        end else if (touch[i]) begin
          older_q[pair_index(i, j)] <= 1'b0;
        end else if (touch[j]) begin
          older_q[pair_index(i, j)] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < STREAM_COUNT; i++) begin
      for (int j = 0; j < STREAM_COUNT; j++) begin
        if (i < j) begin
          older[i][j] = older_q[pair_index(i, j)];
        end else if (i > j) begin
          older[i][j] = ~older_q[pair_index(j, i)];
        end else begin
          older[i][j] = 1'b1;
        end
      end
    end
  end

  // VICTIM
  // The lowest free stream, else the oldest of the streams with the lowest degree. It is
  // registered every cycle, and triggers come at least two cycles apart. An idle stream is
  // freed in the cycle after its last count, so it counts as free in that cycle already,
  // and the next decision finds it free both here and in the windows. The streams with
  // the lowest degree are registered beside it, from the degrees that the streams hold
  // after the edge. Both outcomes of the late allocate are formed, the victim taking the
  // initial degree in one.
  logic [STREAM_COUNT-1:0]      free_streams;
  logic [STREAM_COUNT-1:0]      free_pick;
  logic [1:0][STREAM_COUNT-1:0][2:0] degree_case;      // [allocated]
  logic [1:0][7:0]              degree_present;
  logic [1:0][7:0]              lowest_degree;
  logic [1:0][STREAM_COUNT-1:0] lowest_set_case;
  logic [STREAM_COUNT-1:0]      lowest_set_q;
  logic [STREAM_COUNT-1:0]      oldest;
  logic [STREAM_COUNT-1:0]      victim_next;

  assign free_streams = ~stream_valid | idle_expired;
  assign free_pick = STREAM_COUNT'(first_one(MAX_STREAMS'(free_streams)));

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      degree_present[a] = '0;
      for (int s = 0; s < STREAM_COUNT; s++) begin
        degree_case[a][s] = (a == 1 && victim_q[s]) ? initial_degree_minus_one : degree_next_minus_one[s];
        degree_present[a] = degree_present[a] | (8'(1) << degree_case[a][s]);
      end
      lowest_degree[a] = 8'(first_one(MAX_STREAMS'(degree_present[a])));
      for (int s = 0; s < STREAM_COUNT; s++) begin
        lowest_set_case[a][s] = lowest_degree[a][degree_case[a][s]];
      end
    end
  end

  always_ff @(posedge clk) begin
    lowest_set_q <= allocate_any ? lowest_set_case[1] : lowest_set_case[0];
  end

  always_comb begin
    for (int i = 0; i < STREAM_COUNT; i++) begin
      oldest[i] = lowest_set_q[i];
      for (int j = 0; j < STREAM_COUNT; j++) begin
        oldest[i] = oldest[i] & (~lowest_set_q[j] | older[i][j]);
      end
    end
  end

  assign victim_next = (|free_streams) ? free_pick : oldest;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      victim_q <= STREAM_COUNT'(1);
    end else begin
      victim_q <= victim_next;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1) $onehot(victim_q));
  assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1) $onehot0(touch));
  assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1) !(allocate_any && confirm_any));

endmodule
