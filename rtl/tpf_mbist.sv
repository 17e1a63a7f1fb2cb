// March C- memory BIST controller for all log and index banks.
module tpf_mbist (
  input  logic               clk,
  input  logic               rst_sample_n,
  input  logic               start,
  output logic               quiesce,
  input  logic               drained,
  output logic               bist_active_q,
  output logic               restart,
  output logic [9:0]         bist_ce,
  output logic [9:0]         bist_we,
  output logic [9:0][7:0]    bist_addr,
  output logic [7:0][33:0]   bist_wd_log,
  output logic [1:0][63:0]   bist_wd_index,
  input  logic [15:0][33:0]  log_rd,
  input  logic [3:0][63:0]   index_rd,
  output logic               running,
  output logic               done,
  output logic [19:0]        fail
);

  localparam int PAIR_COUNT = 10;
  localparam int LOG_PAIRS = 8;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] LEAVE_SWITCH = 3'd3;
  localparam logic [2:0] LEAVE_END = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    MARCH,
    LEAVE
  } state_t;

  // LOCAL RESET
  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_sample_n;
  end

  // SEQUENCER STATE
  state_t     state_q;
  logic [2:0] leave_count_q;
  logic       background_q;                    // 0 solid, 1 checkerboard
  logic [2:0] element_q;                       // March element 0 to 5
  logic       phase_q;                         // second operation of a two-operation element
  logic [7:0] address_q;
  logic       restart_q;
  logic       running_q;
  logic       done_q;

  // March operation
  logic       element_down;
  logic       element_single;
  logic       operation_read;
  logic       operation_value;
  logic       last_operation;
  logic       last_address;
  logic       last_element;
  logic       even_value;
  logic       odd_value;

  always_comb begin
    element_down = (element_q == 3'd3) || (element_q == 3'd4);
    element_single = (element_q == 3'd0) || (element_q == 3'd5);
    operation_read = (element_q != 3'd0) && !phase_q;
    operation_value = ((element_q == 3'd2) || (element_q == 3'd4)) ^ phase_q;
    last_operation = element_single || phase_q;
    last_address = element_down ? (address_q == 8'd0) : (address_q == 8'd255);
    last_element = element_q == LAST_ELEMENT;
    even_value = operation_value ^ (background_q & address_q[0]);
    odd_value = operation_value ^ (background_q & ~address_q[0]);
  end

  // Element order
  logic [2:0] next_element;
  logic [7:0] next_element_address;

  always_comb begin
    next_element = last_element ? 3'd0 : element_q + 3'd1;
    next_element_address = ((next_element == 3'd3) || (next_element == 3'd4)) ? 8'd255 : 8'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      state_q <= IDLE;
      leave_count_q <= '0;
      background_q <= 1'b0;
      element_q <= '0;
      phase_q <= 1'b0;
      address_q <= '0;
      bist_active_q <= 1'b0;
      restart_q <= 1'b0;
      running_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      restart_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= DRAIN;
            running_q <= 1'b1;
            done_q <= 1'b0;
          end
        end

        // The command and pair registers hold the first access back by two cycles,
        // which is the settling time the collar select is given after the switch.
        DRAIN: begin
          background_q <= 1'b0;
          element_q <= '0;
          phase_q <= 1'b0;
          address_q <= '0;
          if (drained) begin
            state_q <= MARCH;
            bist_active_q <= 1'b1;
          end
        end

        MARCH: begin
          if (!last_operation) begin
            phase_q <= 1'b1;
          end else begin
            phase_q <= 1'b0;
            if (!last_address) begin
              address_q <= element_down ? address_q - 8'd1 : address_q + 8'd1;
            end else begin
              element_q <= next_element;
              address_q <= next_element_address;
              if (last_element) begin
                background_q <= 1'b1;
                if (background_q) begin
                  state_q <= LEAVE;
                  leave_count_q <= '0;
                end
              end
            end
          end
        end

        // The last access reaches the macros two edges after it leaves the sequencer and is
        // compared one edge later. The collars switch back two cycles after that access, and
        // the engine restarts two cycles after the switch.
        LEAVE: begin
          leave_count_q <= leave_count_q + 3'd1;
          if (leave_count_q == LEAVE_SWITCH) begin
            bist_active_q <= 1'b0;
          end
          if (leave_count_q == LEAVE_END) begin
            state_q <= IDLE;
            restart_q <= 1'b1;
            running_q <= 1'b0;
            done_q <= 1'b1;
          end
        end
      endcase
    end
  end

  assign quiesce = running_q;
  assign restart = restart_q;
  assign running = running_q;
  assign done = done_q;

  // COMMAND REGISTER
  logic       command_ce_q;
  logic       command_we_q;
  logic [7:0] command_address_q;
  logic       command_even_q;
  logic       command_odd_q;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      command_ce_q <= 1'b0;
      command_we_q <= 1'b0;
    end else begin
      command_ce_q <= state_q == MARCH;
      command_we_q <= (state_q == MARCH) && !operation_read;
    end
  end

  always_ff @(posedge clk) begin
    command_address_q <= address_q;
    command_even_q <= even_value;
    command_odd_q <= odd_value;
  end

  // PAIR REGISTERS
  // One copy per macro pair, placed in the pair's pin channel. The copies are equal, so
  // synthesis must be told to keep them. Write data repeats an even and an odd bit, so
  // each pair needs only two data registers.
  logic [PAIR_COUNT-1:0]      pair_ce_q;
  logic [PAIR_COUNT-1:0]      pair_we_q;
  logic [PAIR_COUNT-1:0][7:0] pair_address_q;
  logic [PAIR_COUNT-1:0]      pair_even_q;
  logic [PAIR_COUNT-1:0]      pair_odd_q;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      pair_ce_q <= '0;
      pair_we_q <= '0;
    end else begin
      pair_ce_q <= {PAIR_COUNT{command_ce_q}};
      pair_we_q <= {PAIR_COUNT{command_we_q}};
    end
  end

  always_ff @(posedge clk) begin
    pair_address_q <= {PAIR_COUNT{command_address_q}};
    pair_even_q <= {PAIR_COUNT{command_even_q}};
    pair_odd_q <= {PAIR_COUNT{command_odd_q}};
  end

  assign bist_ce = pair_ce_q;
  assign bist_we = pair_we_q;
  assign bist_addr = pair_address_q;

  for (genvar pair = 0; pair < LOG_PAIRS; pair++) begin : g_log_data
    assign bist_wd_log[pair] = {17{pair_odd_q[pair], pair_even_q[pair]}};
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_index_data
    assign bist_wd_index[pair] = {32{pair_odd_q[LOG_PAIRS + pair], pair_even_q[LOG_PAIRS + pair]}};
  end

  // EXPECTED DATA
  // A read is compared at the edge after the macro takes it.
  logic [PAIR_COUNT-1:0] check_q;
  logic [PAIR_COUNT-1:0] expect_even_q;
  logic [PAIR_COUNT-1:0] expect_odd_q;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      check_q <= '0;
    end else begin
      check_q <= pair_ce_q & ~pair_we_q;
    end
  end

  always_ff @(posedge clk) begin
    expect_even_q <= pair_even_q;
    expect_odd_q <= pair_odd_q;
  end

  // COMPARE
  logic [19:0] mismatch;

  for (genvar bank = 0; bank < 16; bank++) begin : g_log_compare
    assign mismatch[bank] = check_q[bank / 2]
                            && (log_rd[bank] != {17{expect_odd_q[bank / 2], expect_even_q[bank / 2]}});
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_index_compare
    localparam int PAIR = LOG_PAIRS + bank / 2;
    assign mismatch[16 + bank] = check_q[PAIR]
                                 && (index_rd[bank] != {32{expect_odd_q[PAIR], expect_even_q[PAIR]}});
  end

  // FAIL FLAGS
  logic [19:0] fail_q;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      fail_q <= '0;
    end else if ((state_q == IDLE) && start) begin
      fail_q <= '0;
    end else begin
      fail_q <= fail_q | mismatch;
    end
  end

  assign fail = fail_q;

  // ASSERTIONS
  // Every check ends one edge after it starts, so a random start state is not judged before
  // the sampled reset disables it.
  no_access_near_switch : assert property (
    @(posedge clk) disable iff (!rst_sample_n || !rst_local_n)
    1'b1 |=> !(|pair_ce_q) || (bist_active_q && $past(bist_active_q) && $past(bist_active_q, 2))
  );

  switch_only_when_drained : assert property (
    @(posedge clk) disable iff (!rst_sample_n || !rst_local_n)
    !(running_q && drained) |=> !$rose(bist_active_q)
  );

endmodule
