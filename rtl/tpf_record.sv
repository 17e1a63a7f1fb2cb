// Trigger port, index lookup and update, set ages and log append.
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

  // READY
  // A trigger is only seen one cycle after its handshake, so ready is never high in two
  // cycles in a row. The index bank of a trigger is busy for its read and its write.
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      trig_ready_q <= 1'b0;
    end else begin
      trig_ready_q <= ~trig_ready_q & rst_sample_n & ~clear_busy_q & ~restart & ~quiesce & ~bist_active;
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

  // SET AGES
  // A bank that takes every trigger has no idle cycle in which a sweep could read its
  // rows, so each set's age is kept in flops. A set turns stale when a whole lap of the
  // log passes without a write to it, and a lookup then finds both ways empty.
  logic [INDEX_SETS-1:0] set_written_q;   // written in the current lap
  logic [INDEX_SETS-1:0] set_stale_q;     // not written in the last whole lap or since the clear
  logic [INDEX_SETS-1:0] set_write;
  logic                  lap_end;
  logic                  compare_stale_q;

  assign lap_end = compare_valid_q & (&compare_pointer_q[POSITION_WIDTH-1:0]);

  always_comb begin
    for (int s = 0; s < INDEX_SETS; s++) begin
      set_write[s] = compare_valid_q & compare_select_q[s % INDEX_BANKS] & (compare_row_q == ROW_WIDTH'(s / INDEX_BANKS));
    end
  end

  always_ff @(posedge clk) begin
    if (clear_busy_q) begin
      set_written_q <= '0;
      set_stale_q <= '1;
    end else begin
      set_written_q <= (set_written_q | set_write) & ~{INDEX_SETS{lap_end}};
      set_stale_q <= (set_stale_q | ({INDEX_SETS{lap_end}} & ~set_written_q)) & ~set_write;
    end
  end

  always_ff @(posedge clk) begin
    if (good) begin
      compare_stale_q <= set_stale_q[trigger_set];
    end
  end

  // TAG COMPARE
  logic [63:0]               compare_row_data;
  logic [1:0][31:0]          way;
  logic [1:0]                way_valid;
  logic [1:0][POINTER_WIDTH-1:0] way_pointer;
  logic [1:0][POINTER_WIDTH-1:0] way_age;
  logic [1:0]                way_wrapped;
  logic [1:0]                way_fresh;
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
      way_valid[w] = way[w][31] & ~compare_stale_q;
      way_pointer[w] = way[w][30:18];
      way_age[w] = compare_pointer_q - way_pointer[w];
    end
  end

  // A set that is not stale was written less than two laps ago, so the pointer of its
  // newer way is exact, and the older way was fresh when that write kept it. An older way
  // that looks fresh next to a newer way that is already stale has wrapped, and is in
  // truth 8,192 positions older than it looks.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_wrapped[w] = way_valid[1 - w] & way_age[1 - w][12] & (way_age[1 - w][11:0] > way_age[w][11:0]);
      way_fresh[w] = way_valid[w] & ~way_age[w][12] & ~way_wrapped[w];
      way_match[w] = way_fresh[w] & (way[w][17:0] == compare_tag_q);
    end
  end

  assign hit = |way_match;

  // victim: a way that is not fresh, way 0 first, else the older pointer
  // The way that stays keeps its valid bit only while fresh, so an older way is never
  // more than a lap behind the newer one.
  assign victim_is_one = way_fresh[0] & (~way_fresh[1] | (way_age[1] > way_age[0]));
  assign write_way_one = way_match[0] ? 1'b0 : (way_match[1] | victim_is_one);
  assign new_way = {1'b1, compare_pointer_q, compare_tag_q};
  assign merged_row = write_way_one ? {new_way, way_fresh[0], way[0][30:0]} : {way_fresh[1], way[1][30:0], new_way};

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

  // INDEX BANKS
  for (genvar i = 0; i < INDEX_BANKS; i++) begin : g_bank
    logic                 trigger_read;
    logic                 trigger_write;
    logic                 func_ce;
    logic                 gate_en;
    logic                 func_we;
    logic [ROW_WIDTH-1:0] func_addr;
    logic [63:0]          func_wd;

    assign trigger_read = good & (trigger_bank == 2'(i));
    assign trigger_write = compare_valid_q & compare_select_q[i];

    assign func_ce = clear_write | trigger_read | trigger_write;

    // clock gate enable: a trigger before its parity and kind checks
    assign gate_en = clear_write | (accepted & (trigger_bank == 2'(i))) | trigger_write;
    assign func_we = clear_write | trigger_write;

    always_comb begin
      if (clear_write) begin
        func_addr = clear_row_q;
      end else if (trigger_write) begin
        func_addr = compare_row_q;
      end else begin
        func_addr = trigger_row;
      end
    end

    // the merged row is the late input, so it only passes one AND
    assign func_wd = {64{trigger_write}} & merged_row;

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
    assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1) $onehot0({trigger_read, trigger_write}));
  end

  // BUSY
  assign busy = accepted | compare_valid_q | lookup_valid | (|append_bank_q) | clear_busy_q;

  // a lookup reads the set ages in a cycle without a write or a lap end
  assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1) good |-> !compare_valid_q);

  // a trigger never follows another in the next cycle
  assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1) trig_ready_q |=> !trig_ready_q);

endmodule
