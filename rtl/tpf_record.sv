// Trigger port, index lookup and update, age sweep and log append.
module tpf_record
  import tpf_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_sample_n,

  // TRIGGER PORT
  input  logic                                          trig_valid,
  output logic                                          trig_ready,
  input  logic [41:0]                                   trig_data,

  // ENGINE CONTROL
  input  logic                                          quiesce,
  input  logic                                          restart,

  // LOOKUP RESULT
  output logic                                          lookup_valid,
  output logic                                          lookup_hit,
  output logic [1:0]                                    lookup_kind,
  output logic [STREAM_WIDTH-1:0]                       lookup_stream,
  output logic [POSITION_WIDTH-1:0]                     lookup_position,   // previous occurrence
  output logic [POSITION_WIDTH-1:0]                     lookup_start,      // its successor

  // LOG APPEND AND HEAD
  output logic [LOG_BANKS-1:0]                          append_bank,
  output logic [ROW_WIDTH-1:0]                          append_row,
  output logic [ADDRESS_WIDTH-1:0]                      append_data,
  output logic [POSITION_WIDTH-1:0]                     head_position,

  // EVENTS
  output logic                                          trig_parity_error,
  output logic                                          trig_kind_error,
  output logic                                          trigger_accepted,
  output logic                                          busy,

  // BIST
  input  logic                                          bist_active,
  input  logic [INDEX_PAIRS-1:0]                        bist_ce,
  input  logic [INDEX_PAIRS-1:0]                        bist_we,
  input  logic [INDEX_PAIRS-1:0][ROW_WIDTH-1:0]         bist_addr,
  input  logic [INDEX_PAIRS-1:0][63:0]                  bist_wd,
  output logic [INDEX_BANKS-1:0][63:0]                  index_read_data
);

  // LOCAL RESET
  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_sample_n;
  end

  // PORT REGISTERS
  logic        trig_valid_q;
  logic        trig_ready_q;
  logic        ready_seen_q;   // trig_ready as presented with the sampled valid
  logic [41:0] trig_data_q;

  always_ff @(posedge clk) begin
    trig_valid_q <= trig_valid;
    trig_data_q <= trig_data;
    ready_seen_q <= trig_ready_q;
  end

  assign trig_ready = trig_ready_q;

  // TRIGGER CHECK
  logic                     accepted;
  logic                     parity_ok;
  logic                     kind_ok;
  logic                     good;
  logic [ADDRESS_WIDTH-1:0] address;
  logic [9:0]               trigger_set;
  logic [1:0]               trigger_bank;
  logic [ROW_WIDTH-1:0]     trigger_row;
  logic [TAG_WIDTH-1:0]     trigger_tag;

  assign accepted = trig_valid_q & ready_seen_q & rst_local_n;
  assign parity_ok = ~^trig_data_q;
  assign kind_ok = ~trig_data_q[40];
  assign good = accepted & parity_ok & kind_ok;

  // index hash
  assign address = trig_data_q[33:0];
  assign trigger_set = address[9:0] ^ address[19:10];
  assign trigger_bank = trigger_set[1:0];
  assign trigger_row = trigger_set[9:2];
  assign trigger_tag = address[27:10];

  // EVENT PULSES
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      trig_parity_error <= 1'b0;
      trig_kind_error <= 1'b0;
      trigger_accepted <= 1'b0;
    end else begin
      trig_parity_error <= accepted & ~parity_ok;
      trig_kind_error <= accepted & parity_ok & ~kind_ok;
      trigger_accepted <= good;
    end
  end

  // INDEX CLEAR
  logic                 clear_busy_q;
  logic [ROW_WIDTH-1:0] clear_row_q;
  logic                 clear_write;

  always_ff @(posedge clk) begin
    if (!rst_local_n || restart) begin
      clear_busy_q <= 1'b1;
      clear_row_q <= '0;
    end else if (clear_busy_q && !bist_active) begin
      clear_row_q <= clear_row_q + 1'b1;
      if (&clear_row_q) begin
        clear_busy_q <= 1'b0;
      end
    end
  end

  assign clear_write = clear_busy_q & rst_local_n & ~bist_active;

  logic sweep_claim;

  // READY
  // A trigger is only seen one cycle after its handshake, so ready is never high in two
  // cycles in a row. The index bank of a trigger is busy for its read and its write.
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      trig_ready_q <= 1'b0;
    end else begin
      trig_ready_q <= ~trig_ready_q & rst_sample_n & ~clear_busy_q & ~restart & ~quiesce & ~bist_active & ~sweep_claim;
    end
  end

  // LOG HEAD
  logic [POINTER_WIDTH-1:0] head_q;

  always_ff @(posedge clk) begin
    if (!rst_local_n || restart) begin
      head_q <= '0;
    end else if (good) begin
      head_q <= head_q + 1'b1;
    end
  end

  assign head_position = head_q[POSITION_WIDTH-1:0];

  // APPEND REGISTER
  logic [LOG_BANKS-1:0]     append_bank_q;
  logic [ROW_WIDTH-1:0]     append_row_q;
  logic [ADDRESS_WIDTH-1:0] append_data_q;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      append_bank_q <= '0;
    end else begin
      append_bank_q <= good ? (LOG_BANKS'(1) << head_q[3:0]) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (good) begin
      append_row_q <= head_q[11:4];
      append_data_q <= address;
    end
  end

  assign append_bank = append_bank_q;
  assign append_row = append_row_q;
  assign append_data = append_data_q;

  // COMPARE STAGE REGISTERS
  logic                      compare_valid_q;
  logic [INDEX_BANKS-1:0]    compare_select_q;    // one-hot index bank
  logic [ROW_WIDTH-1:0]      compare_row_q;
  logic [TAG_WIDTH-1:0]      compare_tag_q;
  logic [POINTER_WIDTH-1:0]  compare_pointer_q;   // position this trigger takes
  logic [1:0]                compare_kind_q;
  logic [STREAM_WIDTH-1:0]   compare_stream_q;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      compare_valid_q <= 1'b0;
    end else begin
      compare_valid_q <= good;
    end
  end

  always_ff @(posedge clk) begin
    if (good) begin
      compare_select_q <= INDEX_BANKS'(1) << trigger_bank;
      compare_row_q <= trigger_row;
      compare_tag_q <= trigger_tag;
      compare_pointer_q <= head_q;
      compare_kind_q <= trig_data_q[40:39];
      compare_stream_q <= trig_data_q[38:34];
    end
  end

  // TAG COMPARE
  logic [63:0]               compare_row_data;
  logic [1:0][31:0]          way;
  logic [1:0]                way_valid;
  logic [1:0][POINTER_WIDTH-1:0] way_pointer;
  logic [1:0][POINTER_WIDTH-1:0] way_age;
  logic [1:0]                way_match;
  logic                      hit;
  logic                      victim_is_one;
  logic                      write_way_one;
  logic [31:0]               new_way;
  logic [63:0]               merged_row;
  logic [POSITION_WIDTH-1:0] hit_position;
  logic [POSITION_WIDTH-1:0] hit_start;

  always_comb begin
    compare_row_data = '0;
    for (int i = 0; i < INDEX_BANKS; i++) begin
      compare_row_data = compare_row_data | ({64{compare_select_q[i]}} & index_read_data[i]);
    end
  end

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way[w] = compare_row_data[32 * w +: 32];
      way_valid[w] = way[w][31];
      way_pointer[w] = way[w][30:18];
      way_age[w] = compare_pointer_q - way_pointer[w];
      way_match[w] = way_valid[w] & ~way_age[w][12] & (way[w][17:0] == compare_tag_q);
    end
  end

  assign hit = |way_match;

  // victim: an invalid way, way 0 first, else the older pointer
  assign victim_is_one = way_valid[0] & (~way_valid[1] | (way_age[1] > way_age[0]));
  assign write_way_one = way_match[0] ? 1'b0 : (way_match[1] | victim_is_one);
  assign new_way = {1'b1, compare_pointer_q, compare_tag_q};
  assign merged_row = write_way_one ? {new_way, way[0]} : {way[1], new_way};

  assign hit_position = way_match[0] ? way_pointer[0][11:0] : way_pointer[1][11:0];
  assign hit_start = way_match[0] ? (way_pointer[0][11:0] + 1'b1) : (way_pointer[1][11:0] + 1'b1);

  // LOOKUP RESULT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= compare_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid_q) begin
      lookup_hit <= hit;
      lookup_kind <= compare_kind_q;
      lookup_stream <= compare_stream_q;
      lookup_position <= hit_position;
      lookup_start <= hit_start;
    end
  end

  // AGE SWEEP
  // A sweep read is issued only in a cycle with trig_ready low, so no trigger can read in
  // the next cycle, when the sweep writes the row back.
  logic [9:0]           sweep_cursor_q;
  logic [6:0]           sweep_debt_q;
  logic [7:0]           sweep_debt_added;
  logic                 sweep_pending_q;
  logic [INDEX_BANKS-1:0] sweep_select_q;      // one-hot index bank
  logic [ROW_WIDTH-1:0] sweep_row_q;
  logic                 sweep_start;
  logic                 sweep_free;
  logic [63:0]          sweep_row_data;
  logic [63:0]          sweep_merged_row;

  assign sweep_free = rst_local_n
                    & ~clear_busy_q
                    & ~quiesce
                    & ~bist_active
                    & ~trig_ready_q
                    & ~sweep_pending_q;

  assign sweep_start = sweep_free
                     & ~(good & (trigger_bank == sweep_cursor_q[1:0]))
                     & ~(compare_valid_q & compare_select_q[sweep_cursor_q[1:0]]);

  always_ff @(posedge clk) begin
    if (!rst_local_n || restart) begin
      sweep_cursor_q <= '0;
      sweep_pending_q <= 1'b0;
    end else begin
      sweep_pending_q <= sweep_start;
      if (sweep_start) begin
        sweep_cursor_q <= sweep_cursor_q + 1'b1;
      end
    end
  end

  // SWEEP DEBT
  // A bank that takes every trigger is never idle, so the sweep owes one unit per good
  // trigger and pays three per row. At the debt limit trig_ready stays low until a row
  // starts, which keeps a full sweep within 3,072 + 65 good triggers, short of the 4,096
  // between a way going stale and its pointer looking fresh again.
  assign sweep_debt_added = {1'b0, sweep_debt_q} + {7'd0, good};
  assign sweep_claim = (sweep_debt_q >= 7'(SWEEP_DEBT_LIMIT)) & ~sweep_start;

  always_ff @(posedge clk) begin
    if (!rst_local_n || restart) begin
      sweep_debt_q <= '0;
    end else if (sweep_start) begin
      sweep_debt_q <= (sweep_debt_added > 8'd3) ? 7'(sweep_debt_added - 8'd3) : 7'd0;
    end else begin
      sweep_debt_q <= 7'(sweep_debt_added);
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      sweep_select_q <= INDEX_BANKS'(1) << sweep_cursor_q[1:0];
      sweep_row_q <= sweep_cursor_q[9:2];
    end
  end

  // clear every way that is a lap or more behind the head
  always_comb begin
    sweep_row_data = '0;
    for (int i = 0; i < INDEX_BANKS; i++) begin
      sweep_row_data = sweep_row_data | ({64{sweep_select_q[i]}} & index_read_data[i]);
    end
  end

  always_comb begin
    sweep_merged_row = sweep_row_data;
    for (int w = 0; w < 2; w++) begin
      if (1'((head_q - sweep_row_data[32 * w + 18 +: POINTER_WIDTH]) >> 12)) begin
        sweep_merged_row[32 * w + 31] = 1'b0;
      end
    end
  end

  // INDEX BANKS
  for (genvar i = 0; i < INDEX_BANKS; i++) begin : g_bank
    logic                 trigger_read;
    logic                 trigger_write;
    logic                 sweep_read;
    logic                 sweep_write;
    logic                 func_ce;
    logic                 gate_en;
    logic                 func_we;
    logic [ROW_WIDTH-1:0] func_addr;
    logic [63:0]          func_wd;

    assign trigger_read = good & (trigger_bank == 2'(i));
    assign trigger_write = compare_valid_q & compare_select_q[i];
    assign sweep_read = sweep_start & (sweep_cursor_q[1:0] == 2'(i));
    assign sweep_write = sweep_pending_q & sweep_select_q[i];

    assign func_ce = clear_write | trigger_read | trigger_write | sweep_read | sweep_write;

    // Clock gate enable: a trigger without its parity and kind checks, and a sweep read
    // that a trigger or an update to the cursor's bank may still hold back.
    assign gate_en = clear_write
                   | (accepted & (trigger_bank == 2'(i)))
                   | trigger_write
                   | (sweep_free & (sweep_cursor_q[1:0] == 2'(i)))
                   | sweep_write;
    assign func_we = clear_write | trigger_write | sweep_write;

    always_comb begin
      if (clear_write) begin
        func_addr = clear_row_q;
      end else if (trigger_write) begin
        func_addr = compare_row_q;
      end else if (sweep_write) begin
        func_addr = sweep_row_q;
      end else if (trigger_read) begin
        func_addr = trigger_row;
      end else begin
        func_addr = sweep_cursor_q[9:2];
      end
    end

    // the merged row is the late input, so it only passes one AND-OR
    assign func_wd = ({64{trigger_write}} & merged_row) | ({64{sweep_write & ~trigger_write & ~clear_write}} & sweep_merged_row);

    tpf_sram_index u_sram (
      .clk         (clk),
      .bist_active (bist_active),
      .func_ce     (func_ce),
      .func_gate_en (gate_en),
      .func_we     (func_we),
      .func_addr   (func_addr),
      .func_wd     (func_wd),
      .bist_ce     (bist_ce[i / 2]),
      .bist_we     (bist_we[i / 2]),
      .bist_addr   (bist_addr[i / 2]),
      .bist_wd     (bist_wd[i / 2]),
      .rd_data     (index_read_data[i])
    );

    // one access of one kind per bank and cycle
    assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1) $onehot0({trigger_read, trigger_write, sweep_read, sweep_write}));
  end

  // BUSY
  assign busy = accepted | compare_valid_q | lookup_valid | (|append_bank_q) | sweep_pending_q | clear_busy_q;

  // the sweep debt stays within a trigger of its limit
  assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1) sweep_debt_q <= 7'(SWEEP_DEBT_LIMIT + 1));

  // a trigger never follows another in the next cycle
  assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1) trig_ready_q |=> !trig_ready_q);

endmodule
