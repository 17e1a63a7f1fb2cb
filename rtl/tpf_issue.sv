// Issue arbiter, issue register and request credit counter.
module tpf_issue
  import tpf_pkg::*;
#(
  parameter int STREAM_COUNT = 16
) (
  input  logic                                        clk,
  input  logic                                        rst_sample_n,
  input  logic                                        pf_rst_sample_n,

  // CONTROL
  input  logic                                        ctrl_enable,
  input  logic                                        quiesce,

  // CANDIDATES
  input  logic [STREAM_COUNT-1:0]                     candidate,
  input  logic [STREAM_COUNT-1:0][ADDRESS_WIDTH-1:0]  candidate_address,
  input  logic [STREAM_COUNT-1:0][2:0]                degree_next_minus_one,   // unless allocated
  input  logic [STREAM_COUNT-1:0]                     allocate,
  input  logic [2:0]                                  initial_degree_minus_one,
  output logic [STREAM_COUNT-1:0]                     issue_granted,

  // ISSUE REGISTER TO THE FILTER
  output logic                                        issue_live,
  output logic [ADDRESS_WIDTH-1:0]                    issue_address,
  output logic [STREAM_WIDTH-1:0]                     issue_stream,
  input  logic                                        filter_match,
  input  logic [STREAM_COUNT-1:0]                     cancel,
  output logic [STREAM_COUNT-1:0]                     budget_return,

  // CREDITS
  input  logic                                        pf_credit,
  output logic [3:0]                                  credit_count,
  output logic                                        busy
);

  // LOCAL RESETS
  logic rst_local_n;
  logic pf_rst_local_n;
  logic engine_run;
  logic link_run;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_sample_n;
    pf_rst_local_n <= pf_rst_sample_n;
  end

  // Both stages of each reset block, so nothing is issued or counted in the cycle when a
  // reset is sampled, before the local register has it.
  assign engine_run = rst_sample_n & rst_local_n;
  assign link_run = pf_rst_sample_n & pf_rst_local_n;

  // PORT REGISTER
  logic pf_credit_q;

  always_ff @(posedge clk) begin
    pf_credit_q <= pf_credit;
  end

  // ARBITER
  logic [3:0]              credit_q;
  logic                    can_issue;
  logic [7:0]              round_q;        // one-hot round counter
  logic [STREAM_COUNT-1:0] upper_q;
  logic [7:0]              round_moved;
  logic [STREAM_COUNT-1:0] eligible_q;     // stream's degree above the round count
  logic [STREAM_COUNT-1:0] eligible_kept;
  logic [STREAM_COUNT-1:0] eligible_moved;
  logic                    initial_kept;
  logic                    initial_moved;
  logic [STREAM_COUNT-1:0] grant;
  logic                    any_grant;

  assign can_issue = engine_run & link_run & ctrl_enable & ~quiesce & (credit_q != 4'd0);

  // Eligibility is registered from the round count and the degrees that the streams hold
  // after the edge, an allocated stream taking the initial degree, with the late grant
  // picking whether the round moves on.
  assign round_moved = {round_q[6:0], round_q[7]};

  always_comb begin
    for (int s = 0; s < STREAM_COUNT; s++) begin
      eligible_kept[s] = |(round_q & degree_mask(degree_next_minus_one[s]));
      eligible_moved[s] = |(round_moved & degree_mask(degree_next_minus_one[s]));
    end
  end

  assign initial_kept = |(round_q & degree_mask(initial_degree_minus_one));
  assign initial_moved = |(round_moved & degree_mask(initial_degree_minus_one));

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

  always_comb begin
    grant = '0;
    if (can_issue) begin
      grant = STREAM_COUNT'(weighted_pick(MAX_STREAMS'(candidate), MAX_STREAMS'(eligible_q), MAX_STREAMS'(upper_q)));
    end
  end

  assign any_grant = |grant;
  assign issue_granted = grant;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      round_q <= 8'b0000_0001;
      upper_q <= '0;
    end else if (any_grant) begin
      round_q <= round_moved;
      upper_q <= STREAM_COUNT'(any_below(MAX_STREAMS'(grant)));
    end
  end

  // ISSUE REGISTER
  logic                     issue_valid_q;
  logic [ADDRESS_WIDTH-1:0] issue_address_q;
  logic [STREAM_WIDTH-1:0]  issue_stream_q;
  logic [ADDRESS_WIDTH-1:0] granted_address;

  always_comb begin
    granted_address = '0;
    for (int s = 0; s < STREAM_COUNT; s++) begin
      granted_address = granted_address | ({ADDRESS_WIDTH{grant[s]}} & candidate_address[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n || !pf_rst_local_n) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= any_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (any_grant) begin
      issue_address_q <= granted_address;
      issue_stream_q <= encode(MAX_STREAMS'(grant));
    end
  end

  // A candidate is compared by the filter only while neither reset is sampled.
  assign issue_live = issue_valid_q & engine_run & link_run;
  assign issue_address = issue_address_q;
  assign issue_stream = issue_stream_q;

  // CREDIT COUNTER
  // Only pf_rst_n resets it. A credit taken by a candidate that the filter drops, or that
  // an engine reset discards, comes back one edge after the decision.
  logic give_back_q;

  always_ff @(posedge clk) begin
    if (!pf_rst_local_n) begin
      give_back_q <= 1'b0;
    end else begin
      give_back_q <= issue_valid_q & link_run & (filter_match | ~engine_run);
    end
  end

  always_ff @(posedge clk) begin
    if (!pf_rst_local_n) begin
      credit_q <= 4'(CREDITS);
    end else if (link_run) begin
      credit_q <= credit_q - {3'b000, any_grant} + {3'b000, give_back_q} + {3'b000, pf_credit_q};
    end
  end

  // BUDGET RETURN
  // A candidate that is not sent gives its budget unit back to its stream, unless the
  // stream was allocated anew at the edge that loaded the candidate or at the next one.
  // An allocation at the edge of the return itself takes precedence in the stream.
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      budget_return <= '0;
    end else if (issue_valid_q && engine_run && (filter_match || !link_run)) begin
      budget_return <= (STREAM_COUNT'(1) << issue_stream_q) & ~cancel & ~allocate;
    end else begin
      budget_return <= '0;
    end
  end

  assign credit_count = credit_q;
  assign busy = issue_valid_q;

  // CHECKS
  assert property (@(posedge clk) disable iff (pf_rst_local_n !== 1'b1) credit_q <= 4'(CREDITS));
  assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1) $onehot0(grant));

endmodule
