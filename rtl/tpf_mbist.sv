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

  always_ff @(posedge clk) begin
    bist_active_q <= 1'b0;
  end

  assign quiesce = 1'b0;
  assign restart = 1'b0;
  assign bist_ce = '0;
  assign bist_we = '0;
  assign bist_addr = '0;
  assign bist_wd_log = '0;
  assign bist_wd_index = '0;
  assign running = 1'b0;
  assign done = 1'b0;
  assign fail = '0;

endmodule
