// Report port, report check and routing of reports to their streams.
module tpf_degree
  import tpf_pkg::*;
#(
  parameter int STREAM_COUNT = 16
) (
  input  logic                     clk,
  input  logic                     rst_sample_n,
  input  logic                     late_hold,

  // REPORT PORT
  input  logic                     rpt_valid,
  input  logic [7:0]               rpt_data,

  // STREAMS
  input  logic [STREAM_COUNT-1:0]  stream_valid,
  output logic [STREAM_COUNT-1:0]  report_useful,
  output logic [STREAM_COUNT-1:0]  report_useless,
  output logic [STREAM_COUNT-1:0]  report_late,

  // EVENTS
  output logic                     rpt_parity_error,
  output logic                     rpt_kind_error
);

  // PORT REGISTERS
  logic       rpt_valid_q;
  logic [7:0] rpt_data_q;

  always_ff @(posedge clk) begin
    rpt_valid_q <= rpt_valid;
    rpt_data_q <= rpt_data;
  end

  // CHECK
  logic                    accepted;
  logic                    parity_ok;
  logic                    kind_ok;
  logic [1:0]              kind;
  logic [STREAM_WIDTH-1:0] stream;
  logic [STREAM_COUNT-1:0] target;

  // The report link has no ready, so a report is judged by the reset sampled in its own
  // cycle. A report in the first cycle after rst_n rises is taken, not lost.
  assign accepted = rpt_valid_q & rst_sample_n;
  assign parity_ok = ~^rpt_data_q;
  assign kind = rpt_data_q[6:5];
  assign kind_ok = (kind != 2'b11);
  assign stream = rpt_data_q[4:0];
  assign target = ((32'(stream) < STREAM_COUNT) ? (STREAM_COUNT'(1) << stream) : '0) & stream_valid;

  // ROUTING REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_sample_n) begin
      report_useful <= '0;
      report_useless <= '0;
      report_late <= '0;
      rpt_parity_error <= 1'b0;
      rpt_kind_error <= 1'b0;
    end else begin
      report_useful <= (accepted & parity_ok & (kind == REPORT_USEFUL | kind == REPORT_LATE & late_hold)) ? target : '0;
      report_useless <= (accepted & parity_ok & (kind == REPORT_USELESS)) ? target : '0;
      report_late <= (accepted & parity_ok & (kind == REPORT_LATE) & ~late_hold) ? target : '0;
      rpt_parity_error <= accepted & ~parity_ok;
      rpt_kind_error <= accepted & parity_ok & ~kind_ok;
    end
  end

endmodule
