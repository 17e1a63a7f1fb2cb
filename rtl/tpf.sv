// Temporal replay prefetch engine of one L3 slice.
module tpf
  import tpf_pkg::*;
#(
  parameter int STREAM_COUNT = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pf_rst_n,
  input  logic        cfg_rst_n,
  input  logic        trig_valid,
  output logic        trig_ready,
  input  logic [41:0] trig_data,
  input  logic        rpt_valid,
  input  logic [7:0]  rpt_data,
  output logic        pf_valid,
  output logic [38:0] pf_data,
  input  logic        pf_credit,
  input  logic        cfg_req_valid,
  output logic        cfg_req_ready,
  input  logic [31:0] cfg_req_data,
  output logic        cfg_rsp_valid,
  output logic [31:0] cfg_rsp_data,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,                // stitched in the layout flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // RESET PORT REGISTERS
  logic rst_sample_n;
  logic pf_rst_sample_n;
  logic cfg_rst_sample_n;

  always_ff @(posedge clk) begin
    rst_sample_n <= rst_n;
    pf_rst_sample_n <= pf_rst_n;
    cfg_rst_sample_n <= cfg_rst_n;
  end

  // LOCAL RESET
  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_sample_n;
  end

  // CONFIGURATION
  logic        ctrl_enable;
  logic        ctrl_late_hold;
  logic [3:0]  report_interval;
  logic [3:0]  useful_threshold;
  logic [3:0]  useless_threshold;
  logic [2:0]  initial_degree_minus_one;
  logic [11:0] stream_idle_limit;
  logic        bist_start;

  // EVENTS
  logic        trig_parity_error;
  logic        trig_kind_error;
  logic        trigger_accepted;
  logic        rpt_parity_error;
  logic        rpt_kind_error;
  logic        filter_drop;
  logic        stream_allocated;
  logic        stream_confirmed;
  logic [3:0]  credit_count;

  // MBIST
  logic                                 quiesce;
  logic                                 drained_q;
  logic                                 bist_active;
  logic                                 restart;
  logic [LOG_PAIRS+INDEX_PAIRS-1:0]     bist_ce;
  logic [LOG_PAIRS+INDEX_PAIRS-1:0]     bist_we;
  logic [LOG_PAIRS+INDEX_PAIRS-1:0][ROW_WIDTH-1:0] bist_addr;
  logic [LOG_PAIRS-1:0][ADDRESS_WIDTH-1:0] bist_wd_log;
  logic [INDEX_PAIRS-1:0][63:0]         bist_wd_index;
  logic [LOG_BANKS-1:0][ADDRESS_WIDTH-1:0] log_read_data;
  logic [INDEX_BANKS-1:0][63:0]         index_read_data;
  logic                                 bist_running;
  logic                                 bist_done;
  logic [19:0]                          bist_fail;

  // RECORD TO STREAMS AND LOG
  logic                      lookup_valid;
  logic                      lookup_hit;
  logic [1:0]                lookup_kind;
  logic [STREAM_WIDTH-1:0]   lookup_stream;
  logic [POSITION_WIDTH-1:0] lookup_position;
  logic [POSITION_WIDTH-1:0] lookup_start;
  logic [LOG_BANKS-1:0]      append_bank;
  logic [ROW_WIDTH-1:0]      append_row;
  logic [ADDRESS_WIDTH-1:0]  append_data;
  logic [POSITION_WIDTH-1:0] head_position;
  logic                      record_busy;

  // STREAM ARRAYS
  logic [STREAM_COUNT-1:0]                     allocate;
  logic [STREAM_COUNT-1:0]                     allocate_possible;
  logic [STREAM_COUNT-1:0]                     cancel;
  logic [STREAM_COUNT-1:0]                     confirm;
  logic [STREAM_COUNT-1:0]                     budget_return;
  logic [STREAM_COUNT-1:0]                     release_stream;
  logic [STREAM_COUNT-1:0]                     report_useful;
  logic [STREAM_COUNT-1:0]                     report_useless;
  logic [STREAM_COUNT-1:0]                     report_late;
  logic [STREAM_COUNT-1:0][LOG_BANKS-1:0]      request_bank;
  logic [STREAM_COUNT-1:0][ROW_WIDTH-1:0]      request_row;
  logic [STREAM_COUNT-1:0]                     request_granted;
  logic [STREAM_COUNT-1:0]                     read_valid;
  logic [STREAM_COUNT-1:0][ADDRESS_WIDTH-1:0]  read_data;
  logic [STREAM_COUNT-1:0]                     issue_request;
  logic [STREAM_COUNT-1:0][ADDRESS_WIDTH-1:0]  issue_candidate;
  logic [STREAM_COUNT-1:0]                     issue_granted;
  logic [STREAM_COUNT-1:0]                     stream_valid;
  logic [STREAM_COUNT-1:0][POSITION_WIDTH-1:0] stream_start;
  logic [STREAM_COUNT-1:0][POSITION_WIDTH-1:0] stream_pointer;
  logic [STREAM_COUNT-1:0]                     stream_wrapped;
  logic [STREAM_COUNT-1:0][2:0]                degree_next_minus_one;
  logic                                        log_busy;

  // ISSUE TO FILTER
  logic                     issue_live;
  logic [ADDRESS_WIDTH-1:0] issue_address;
  logic [STREAM_WIDTH-1:0]  issue_stream;
  logic                     filter_match;
  logic                     issue_busy;
  logic                     filter_busy;

  // RECORD
  tpf_record u_record (
    .clk               (clk),
    .rst_sample_n      (rst_sample_n),
    .trig_valid        (trig_valid),
    .trig_ready        (trig_ready),
    .trig_data         (trig_data),
    .quiesce           (quiesce),
    .restart           (restart),
    .lookup_valid      (lookup_valid),
    .lookup_hit        (lookup_hit),
    .lookup_kind       (lookup_kind),
    .lookup_stream     (lookup_stream),
    .lookup_position   (lookup_position),
    .lookup_start      (lookup_start),
    .append_bank       (append_bank),
    .append_row        (append_row),
    .append_data       (append_data),
    .head_position     (head_position),
    .trig_parity_error (trig_parity_error),
    .trig_kind_error   (trig_kind_error),
    .trigger_accepted  (trigger_accepted),
    .busy              (record_busy),
    .bist_active       (bist_active),
    .bist_ce           (bist_ce[LOG_PAIRS +: INDEX_PAIRS]),
    .bist_we           (bist_we[LOG_PAIRS +: INDEX_PAIRS]),
    .bist_addr         (bist_addr[LOG_PAIRS +: INDEX_PAIRS]),
    .bist_wd           (bist_wd_index),
    .index_read_data   (index_read_data)
  );

  // STREAM CONTROL
  tpf_stream_ctrl #(
    .STREAM_COUNT (STREAM_COUNT)
  ) u_stream_ctrl (
    .clk               (clk),
    .rst_sample_n      (rst_sample_n),
    .lookup_valid      (lookup_valid),
    .lookup_hit        (lookup_hit),
    .lookup_kind       (lookup_kind),
    .lookup_stream     (lookup_stream),
    .lookup_position   (lookup_position),
    .ctrl_enable       (ctrl_enable),
    .stream_idle_limit (stream_idle_limit),
    .quiesce           (quiesce),
    .stream_valid      (stream_valid),
    .stream_start      (stream_start),
    .stream_pointer    (stream_pointer),
    .stream_wrapped    (stream_wrapped),
    .degree_next_minus_one (degree_next_minus_one),
    .initial_degree_minus_one (initial_degree_minus_one),
    .allocate          (allocate),
    .allocate_possible (allocate_possible),
    .cancel            (cancel),
    .confirm           (confirm),
    .release_stream    (release_stream),
    .stream_allocated  (stream_allocated),
    .stream_confirmed  (stream_confirmed)
  );

  // STREAMS
  for (genvar i = 0; i < STREAM_COUNT; i++) begin : g_stream
    tpf_stream u_stream (
      .clk                      (clk),
      .rst_sample_n             (rst_sample_n),
      .scan_en                  (scan_en),
      .allocate                 (allocate[i]),
      .allocate_possible        (allocate_possible[i]),
      .allocate_start           (lookup_start),
      .confirm                  (confirm[i]),
      .budget_return            (budget_return[i]),
      .release_stream           (release_stream[i]),
      .head_position            (head_position),
      .initial_degree_minus_one (initial_degree_minus_one),
      .report_interval          (report_interval),
      .useful_threshold         (useful_threshold),
      .useless_threshold        (useless_threshold),
      .report_useful            (report_useful[i]),
      .report_useless           (report_useless[i]),
      .report_late              (report_late[i]),
      .request_bank             (request_bank[i]),
      .request_row              (request_row[i]),
      .request_granted          (request_granted[i]),
      .read_valid               (read_valid[i]),
      .read_data                (read_data[i]),
      .issue_request            (issue_request[i]),
      .issue_address            (issue_candidate[i]),
      .issue_granted            (issue_granted[i]),
      .valid                    (stream_valid[i]),
      .start                    (stream_start[i]),
      .pointer                  (stream_pointer[i]),
      .wrapped                  (stream_wrapped[i]),
      .degree_next_minus_one    (degree_next_minus_one[i])
    );
  end

  // REPORTS
  tpf_degree #(
    .STREAM_COUNT (STREAM_COUNT)
  ) u_degree (
    .clk              (clk),
    .rst_sample_n     (rst_sample_n),
    .late_hold        (ctrl_late_hold),
    .rpt_valid        (rpt_valid),
    .rpt_data         (rpt_data),
    .stream_valid     (stream_valid),
    .report_useful    (report_useful),
    .report_useless   (report_useless),
    .report_late      (report_late),
    .rpt_parity_error (rpt_parity_error),
    .rpt_kind_error   (rpt_kind_error)
  );

  // LOG
  tpf_log #(
    .STREAM_COUNT (STREAM_COUNT)
  ) u_log (
    .clk              (clk),
    .rst_sample_n     (rst_sample_n),
    .request_bank     (request_bank),
    .request_row      (request_row),
    .degree_next_minus_one (degree_next_minus_one),
    .allocate         (allocate),
    .initial_degree_minus_one (initial_degree_minus_one),
    .request_granted  (request_granted),
    .append_bank      (append_bank),
    .append_row       (append_row),
    .append_data      (append_data),
    .cancel           (cancel),
    .read_valid       (read_valid),
    .read_data        (read_data),
    .busy             (log_busy),
    .bist_active      (bist_active),
    .bist_ce          (bist_ce[LOG_PAIRS-1:0]),
    .bist_we          (bist_we[LOG_PAIRS-1:0]),
    .bist_addr        (bist_addr[LOG_PAIRS-1:0]),
    .bist_wd          (bist_wd_log),
    .bank_read_data   (log_read_data)
  );

  // ISSUE
  tpf_issue #(
    .STREAM_COUNT (STREAM_COUNT)
  ) u_issue (
    .clk               (clk),
    .rst_sample_n      (rst_sample_n),
    .pf_rst_sample_n   (pf_rst_sample_n),
    .ctrl_enable       (ctrl_enable),
    .quiesce           (quiesce),
    .candidate         (issue_request),
    .candidate_address (issue_candidate),
    .degree_next_minus_one (degree_next_minus_one),
    .allocate          (allocate),
    .initial_degree_minus_one (initial_degree_minus_one),
    .issue_granted     (issue_granted),
    .issue_live        (issue_live),
    .issue_address     (issue_address),
    .issue_stream      (issue_stream),
    .filter_match      (filter_match),
    .cancel            (cancel),
    .budget_return     (budget_return),
    .pf_credit         (pf_credit),
    .credit_count      (credit_count),
    .busy              (issue_busy)
  );

  // FILTER
  tpf_filter u_filter (
    .clk             (clk),
    .rst_sample_n    (rst_sample_n),
    .pf_rst_sample_n (pf_rst_sample_n),
    .scan_en         (scan_en),
    .restart         (restart),
    .issue_live      (issue_live),
    .issue_address   (issue_address),
    .issue_stream    (issue_stream),
    .filter_match    (filter_match),
    .pf_valid        (pf_valid),
    .pf_data         (pf_data),
    .filter_drop     (filter_drop),
    .busy            (filter_busy)
  );

  // CONFIGURATION
  tpf_cfg #(
    .STREAM_COUNT (STREAM_COUNT)
  ) u_cfg (
    .clk               (clk),
    .rst_sample_n      (rst_sample_n),
    .cfg_rst_sample_n  (cfg_rst_sample_n),
    .cfg_req_valid     (cfg_req_valid),
    .cfg_req_ready     (cfg_req_ready),
    .cfg_req_data      (cfg_req_data),
    .cfg_rsp_valid     (cfg_rsp_valid),
    .cfg_rsp_data      (cfg_rsp_data),
    .ctrl_enable       (ctrl_enable),
    .ctrl_late_hold    (ctrl_late_hold),
    .report_interval   (report_interval),
    .useful_threshold  (useful_threshold),
    .useless_threshold (useless_threshold),
    .initial_degree_m1 (initial_degree_minus_one),
    .stream_idle_limit (stream_idle_limit),
    .bist_start        (bist_start),
    .trig_parity_error (trig_parity_error),
    .trig_kind_error   (trig_kind_error),
    .rpt_parity_error  (rpt_parity_error),
    .rpt_kind_error    (rpt_kind_error),
    .trigger_accepted  (trigger_accepted),
    .prefetch_sent     (pf_valid),
    .filter_drop       (filter_drop),
    .stream_allocated  (stream_allocated),
    .stream_confirmed  (stream_confirmed),
    .credit_count      (credit_count),
    .stream_valid      (stream_valid),
    .bist_running      (bist_running),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail)
  );

  // DRAIN BEFORE MBIST
  // The engine is drained when no trigger, log access, stream or request is left.
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      drained_q <= 1'b0;
    end else begin
      drained_q <= quiesce & ~record_busy & ~log_busy & ~(|stream_valid) & ~issue_busy & ~filter_busy;
    end
  end

  // MBIST
  tpf_mbist u_mbist (
    .clk           (clk),
    .rst_sample_n  (rst_sample_n),
    .start         (bist_start),
    .quiesce       (quiesce),
    .drained       (drained_q),
    .bist_active_q (bist_active),
    .restart       (restart),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wd_log   (bist_wd_log),
    .bist_wd_index (bist_wd_index),
    .log_rd        (log_read_data),
    .index_rd      (index_read_data),
    .running       (bist_running),
    .done          (bist_done),
    .fail          (bist_fail)
  );

  // SCAN
  assign scan_out = '0;

endmodule
