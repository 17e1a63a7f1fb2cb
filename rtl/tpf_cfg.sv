// Configuration link, register file and statistics.
module tpf_cfg #(
  parameter int STREAM_COUNT = 16
) (
  input  logic                    clk,
  input  logic                    rst_sample_n,
  input  logic                    cfg_rst_sample_n,
  input  logic                    cfg_req_valid,
  output logic                    cfg_req_ready,
  input  logic [31:0]             cfg_req_data,
  output logic                    cfg_rsp_valid,
  output logic [31:0]             cfg_rsp_data,
  output logic                    ctrl_enable,
  output logic [3:0]              report_interval,
  output logic [3:0]              useful_threshold,
  output logic [3:0]              useless_threshold,
  output logic [2:0]              initial_degree_m1,
  output logic [11:0]             stream_idle_limit,
  output logic                    bist_start,
  input  logic                    trig_parity_error,
  input  logic                    trig_kind_error,
  input  logic                    rpt_parity_error,
  input  logic                    rpt_kind_error,
  input  logic                    trigger_accepted,
  input  logic                    prefetch_sent,
  input  logic                    filter_drop,
  input  logic                    stream_allocated,
  input  logic                    stream_confirmed,
  input  logic [3:0]              credit_count,
  input  logic [STREAM_COUNT-1:0] stream_valid,
  input  logic                    bist_running,
  input  logic                    bist_done,
  input  logic [19:0]             bist_fail
);

  assign cfg_req_ready = 1'b0;
  assign cfg_rsp_valid = 1'b0;
  assign cfg_rsp_data = '0;
  assign ctrl_enable = 1'b1;
  assign report_interval = 4'd8;
  assign useful_threshold = 4'd6;
  assign useless_threshold = 4'd4;
  assign initial_degree_m1 = 3'd3;
  assign stream_idle_limit = 12'd1024;
  assign bist_start = 1'b0;

endmodule
