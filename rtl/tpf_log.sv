// History log of sixteen banks with their arbiters, port registers and read crossbar.
module tpf_log
  import tpf_pkg::*;
#(
  parameter int STREAM_COUNT = 16
) (
  input  logic                                        clk,
  input  logic                                        rst_sample_n,

  // STREAM REQUESTS
  input  logic [STREAM_COUNT-1:0][LOG_BANKS-1:0]      request_bank,     // one-hot, zero when idle
  input  logic [STREAM_COUNT-1:0][ROW_WIDTH-1:0]      request_row,
  input  logic [STREAM_COUNT-1:0][2:0]                degree_next_minus_one,   // unless allocated
  input  logic [STREAM_COUNT-1:0]                     allocate,
  input  logic [2:0]                                  initial_degree_minus_one,
  output logic [STREAM_COUNT-1:0]                     request_granted,

  // APPEND
  input  logic [LOG_BANKS-1:0]                        append_bank,      // one-hot, zero when idle
  input  logic [ROW_WIDTH-1:0]                        append_row,
  input  logic [ADDRESS_WIDTH-1:0]                    append_data,

  // CANCEL AND READ DATA
  input  logic [STREAM_COUNT-1:0]                     cancel,
  output logic [STREAM_COUNT-1:0]                     read_valid,
  output logic [STREAM_COUNT-1:0][ADDRESS_WIDTH-1:0]  read_data,
  output logic                                        busy,

  // BIST
  input  logic                                        bist_active,
  input  logic [LOG_PAIRS-1:0]                        bist_ce,
  input  logic [LOG_PAIRS-1:0]                        bist_we,
  input  logic [LOG_PAIRS-1:0][ROW_WIDTH-1:0]         bist_addr,
  input  logic [LOG_PAIRS-1:0][ADDRESS_WIDTH-1:0]     bist_wd,
  output logic [LOG_BANKS-1:0][ADDRESS_WIDTH-1:0]     bank_read_data
);

  // LOCAL RESET
  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_sample_n;
  end

  // PER-BANK STATE
  logic [LOG_BANKS-1:0][STREAM_COUNT-1:0] grant;
  logic [LOG_BANKS-1:0][STREAM_COUNT-1:0] grant_read;
  logic [LOG_BANKS-1:0]                   bank_busy;

  // DEGREE MASKS
  // Of the degrees that the streams hold after the edge, an allocated stream taking the
  // initial degree.
  logic [STREAM_COUNT-1:0][7:0] stream_degree_mask;
  logic [7:0]                   initial_degree_mask;

  always_comb begin
    for (int s = 0; s < STREAM_COUNT; s++) begin
      stream_degree_mask[s] = degree_mask(degree_next_minus_one[s]);
    end
  end

  assign initial_degree_mask = degree_mask(initial_degree_minus_one);

  // BANKS
  for (genvar b = 0; b < LOG_BANKS; b++) begin : g_bank
    logic [STREAM_COUNT-1:0] bank_requests;
    logic [STREAM_COUNT-1:0] eligible_q;     // stream's degree above the round count
    logic [STREAM_COUNT-1:0] eligible_kept;
    logic [STREAM_COUNT-1:0] eligible_moved;
    logic [7:0]              round_moved;
    logic                    initial_kept;
    logic                    initial_moved;
    logic [STREAM_COUNT-1:0] bank_grant;
    logic [STREAM_COUNT-1:0] grant_port_q;   // grant beside the bank port register
    logic [STREAM_COUNT-1:0] grant_read_q;   // grant in the cycle of the read data
    logic [ROW_WIDTH-1:0]    granted_row;
    logic                    append_here;
    logic                    any_grant;
    logic [7:0]              round_q;        // one-hot round counter
    logic [STREAM_COUNT-1:0] upper_q;        // streams above the last grant
    logic [STREAM_COUNT-1:0] upper_next;
    logic                    port_ce_q;
    logic                    port_we_q;
    logic [ROW_WIDTH-1:0]    port_addr_q;
    logic [ADDRESS_WIDTH-1:0] port_wd_q;

    // requests to this bank
    always_comb begin
      for (int s = 0; s < STREAM_COUNT; s++) begin
        bank_requests[s] = request_bank[s][b];
      end
    end

    // Eligibility is registered from the round count and the degrees after the edge, with
    // the late grant picking whether the round moves on.
    assign round_moved = {round_q[6:0], round_q[7]};

    always_comb begin
      for (int s = 0; s < STREAM_COUNT; s++) begin
        eligible_kept[s] = |(round_q & stream_degree_mask[s]);
        eligible_moved[s] = |(round_moved & stream_degree_mask[s]);
      end
    end

    assign initial_kept = |(round_q & initial_degree_mask);
    assign initial_moved = |(round_moved & initial_degree_mask);

    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        eligible_q <= '1;
      end else begin
        for (int s = 0; s < STREAM_COUNT; s++) begin
          if (allocate[s]) begin
            eligible_q[s] <= any_grant ? initial_moved : initial_kept;
          end else begin
            eligible_q[s] <= any_grant ? eligible_moved[s] : eligible_kept[s];
          end
        end
      end
    end

    assign append_here = append_bank[b];

    // arbitration, the append masks every stream
    always_comb begin
      bank_grant = '0;
      if (!append_here) begin
        bank_grant = STREAM_COUNT'(weighted_pick(MAX_STREAMS'(bank_requests), MAX_STREAMS'(eligible_q), MAX_STREAMS'(upper_q)));
      end
    end

    assign grant[b] = bank_grant;
    assign grant_read[b] = grant_read_q;
    assign any_grant = |bank_grant;
    assign upper_next = STREAM_COUNT'(any_below(MAX_STREAMS'(bank_grant)));

    // row multiplexer
    always_comb begin
      granted_row = '0;
      for (int s = 0; s < STREAM_COUNT; s++) begin
        granted_row = granted_row | ({ROW_WIDTH{bank_grant[s]}} & request_row[s]);
      end
    end

    // bank port register
    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        port_ce_q <= 1'b0;
        port_we_q <= 1'b0;
      end else begin
        port_ce_q <= append_here | any_grant;
        port_we_q <= append_here;
      end
    end

    always_ff @(posedge clk) begin
      port_addr_q <= append_here ? append_row : granted_row;
    end

    always_ff @(posedge clk) begin
      if (append_here) begin
        port_wd_q <= append_data;
      end
    end

    // arbiter state and delayed grants
    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        round_q <= 8'b0000_0001;
        upper_q <= '0;
        grant_port_q <= '0;
        grant_read_q <= '0;
      end else begin
        if (any_grant) begin
          round_q <= round_moved;
          upper_q <= upper_next;
        end
        grant_port_q <= bank_grant;
        grant_read_q <= grant_port_q & ~cancel;
      end
    end

    assign bank_busy[b] = port_ce_q | (|grant_port_q) | (|grant_read_q);

    // macro and collar
    tpf_sram_log u_sram (
      .clk         (clk),
      .bist_active (bist_active),
      .func_ce     (port_ce_q),
      .func_we     (port_we_q),
      .func_addr   (port_addr_q),
      .func_wd     (port_wd_q),
      .bist_ce     (bist_ce[b / 2]),
      .bist_we     (bist_we[b / 2]),
      .bist_addr   (bist_addr[b / 2]),
      .bist_wd     (bist_wd[b / 2]),
      .rd_data     (bank_read_data[b])
    );

    // at most one grant and no grant beside an append
    assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1) $onehot0(bank_grant));
    assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1) $onehot(round_q));
  end

  // GRANT BACK TO STREAMS
  always_comb begin
    for (int s = 0; s < STREAM_COUNT; s++) begin
      request_granted[s] = 1'b0;
      for (int b = 0; b < LOG_BANKS; b++) begin
        request_granted[s] = request_granted[s] | grant[b][s];
      end
    end
  end

  // READ CROSSBAR
  // AND-OR by the delayed one-hot grant; a cancelled stream sees no valid.
  always_comb begin
    for (int s = 0; s < STREAM_COUNT; s++) begin
      read_valid[s] = 1'b0;
      read_data[s] = '0;
      for (int b = 0; b < LOG_BANKS; b++) begin
        read_valid[s] = read_valid[s] | grant_read[b][s];
        read_data[s] = read_data[s] | ({ADDRESS_WIDTH{grant_read[b][s]}} & bank_read_data[b]);
      end
      read_valid[s] = read_valid[s] & ~cancel[s];
    end
  end

  assign busy = |bank_busy;

  // a stream reads from one bank at a time
  for (genvar s = 0; s < STREAM_COUNT; s++) begin : g_check
    logic [LOG_BANKS-1:0] read_banks;
    always_comb begin
      for (int b = 0; b < LOG_BANKS; b++) begin
        read_banks[b] = grant_read[b][s];
      end
    end
    assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1) $onehot0(read_banks));
  end

endmodule
