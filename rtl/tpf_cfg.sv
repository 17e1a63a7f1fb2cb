// Configuration link decoder, register file and statistics counters.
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
  output logic                    ctrl_late_hold,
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

  // REGISTER MAP
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] PARAM = 8'h01;
  localparam logic [7:0] CTRL = 8'h02;
  localparam logic [7:0] DEGREE = 8'h03;
  localparam logic [7:0] STREAM_IDLE = 8'h04;
  localparam logic [7:0] BIST_CTRL = 8'h05;
  localparam logic [7:0] BIST_STATUS = 8'h06;
  localparam logic [7:0] TRIG_ERRORS = 8'h07;
  localparam logic [7:0] RPT_ERRORS = 8'h08;
  localparam logic [7:0] CFG_ERRORS = 8'h09;
  localparam logic [7:0] TRIGGERS = 8'h0A;
  localparam logic [7:0] PREFETCHES = 8'h0B;
  localparam logic [7:0] FILTER_DROPS = 8'h0C;
  localparam logic [7:0] ALLOCATIONS = 8'h0D;
  localparam logic [7:0] CONFIRMATIONS = 8'h0E;
  localparam logic [7:0] CREDITS = 8'h0F;
  localparam logic [7:0] STREAMS = 8'h10;

  localparam logic [1:0] STATUS_READ = 2'b00;
  localparam logic [1:0] STATUS_WRITE = 2'b01;
  localparam logic [1:0] STATUS_ERROR = 2'b10;

  localparam logic [5:0] ERROR_OPCODE = 6'h01;
  localparam logic [5:0] ERROR_HEADER = 6'h02;
  localparam logic [5:0] ERROR_UNMAPPED = 6'h03;
  localparam logic [5:0] ERROR_READ_ONLY = 6'h04;
  localparam logic [5:0] ERROR_WIDTH = 6'h05;
  localparam logic [5:0] ERROR_RESET = 6'h06;

  localparam logic [23:0] ID_VALUE = 24'h545046;
  localparam logic [23:0] PARAM_VALUE = {5'd0, 6'd32, 3'd4, 5'd16, 5'(STREAM_COUNT)};

  // LOCAL RESETS
  logic rst_local_n;                           // engine
  logic link_rst_local_n;                      // configuration link

  always_ff @(posedge clk) begin
    rst_local_n <= rst_sample_n;
    link_rst_local_n <= cfg_rst_sample_n;
  end

  logic engine_up;
  logic link_up;

  assign engine_up = rst_sample_n && rst_local_n;
  assign link_up = cfg_rst_sample_n && link_rst_local_n;

  // PORT REGISTERS
  logic        ready_q;
  logic        request_valid_q;
  logic        ready_seen_q;                   // ready as presented with the sampled beat
  logic [31:0] request_data_q;

  always_ff @(posedge clk) begin
    ready_q <= rst_sample_n && cfg_rst_sample_n;
    ready_seen_q <= ready_q;
    request_valid_q <= cfg_req_valid;
    request_data_q <= cfg_req_data;
  end

  assign cfg_req_ready = ready_q;

  // FRAMING
  logic       beat_taken;
  logic       expect_data_q;
  logic       cut_q;                           // the open write was cut by an engine reset
  logic [1:0] header_opcode_q;
  logic       header_reserved_q;
  logic [7:0] header_index_q;
  logic       request_complete;
  logic       next_expect_data;

  assign beat_taken = request_valid_q && ready_seen_q && link_up;
  assign request_complete = beat_taken && (expect_data_q || !request_data_q[30]);

  always_comb begin
    next_expect_data = expect_data_q;
    if (beat_taken) begin
      next_expect_data = !expect_data_q && request_data_q[30];
    end
  end

  always_ff @(posedge clk) begin
    if (!link_rst_local_n) begin
      expect_data_q <= 1'b0;
      cut_q <= 1'b0;
    end else begin
      expect_data_q <= next_expect_data;
      if (request_complete) begin
        cut_q <= 1'b0;
      end else if (!engine_up && next_expect_data) begin
        cut_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_taken && !expect_data_q) begin
      header_opcode_q <= request_data_q[31:30];
      header_reserved_q <= |request_data_q[29:8];
      header_index_q <= request_data_q[7:0];
    end
  end

  // REQUEST DECODE
  logic [1:0]  opcode;
  logic        reserved_bits;
  logic [7:0]  index;
  logic        is_write;
  logic        mapped;
  logic        read_only;
  logic [23:0] write_mask;
  logic        width_error;
  logic        request_cut;
  logic [5:0]  error_code;

  always_comb begin
    opcode = expect_data_q ? header_opcode_q : request_data_q[31:30];
    reserved_bits = expect_data_q ? header_reserved_q : |request_data_q[29:8];
    index = expect_data_q ? header_index_q : request_data_q[7:0];
    is_write = opcode == 2'b01;
    mapped = index <= STREAMS;
    read_only = 1'b1;
    write_mask = '0;
    case (index)
      CTRL: begin
        read_only = 1'b0;
        write_mask = 24'h000003;
      end
      DEGREE: begin
        read_only = 1'b0;
        write_mask = 24'h007FFF;
      end
      STREAM_IDLE: begin
        read_only = 1'b0;
        write_mask = 24'h000FFF;
      end
      BIST_CTRL: begin
        read_only = 1'b0;
        write_mask = 24'h000001;
      end
      TRIG_ERRORS, RPT_ERRORS: begin
        read_only = 1'b0;
        write_mask = 24'hFFFFFF;
      end
      CFG_ERRORS: begin
        read_only = 1'b0;
        write_mask = 24'h000FFF;
      end
      default: begin
      end
    endcase
    width_error = (|request_data_q[31:24]) || (|(request_data_q[23:0] & ~write_mask));
    request_cut = cut_q || !engine_up;

    // Lowest code first
    error_code = 6'h00;
    if (opcode[1]) begin
      error_code = ERROR_OPCODE;
    end else if (reserved_bits) begin
      error_code = ERROR_HEADER;
    end else if (!mapped) begin
      error_code = ERROR_UNMAPPED;
    end else if (is_write && read_only) begin
      error_code = ERROR_READ_ONLY;
    end else if (is_write && width_error) begin
      error_code = ERROR_WIDTH;
    end else if (request_cut) begin
      error_code = ERROR_RESET;
    end
  end

  logic register_write;

  assign register_write = request_complete && is_write && (error_code == 6'h00);

  // CONFIGURATION REGISTERS
  logic        ctrl_enable_q;
  logic        ctrl_late_hold_q;
  logic [3:0]  report_interval_q;
  logic [3:0]  useful_threshold_q;
  logic [3:0]  useless_threshold_q;
  logic [2:0]  initial_degree_m1_q;
  logic [11:0] stream_idle_limit_q;
  logic        bist_start_q;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      ctrl_enable_q <= 1'b1;
      ctrl_late_hold_q <= 1'b0;
      report_interval_q <= 4'd8;
      useful_threshold_q <= 4'd6;
      useless_threshold_q <= 4'd4;
      initial_degree_m1_q <= 3'd3;
      stream_idle_limit_q <= 12'd1024;
      bist_start_q <= 1'b0;
    end else begin
      bist_start_q <= register_write && (index == BIST_CTRL) && request_data_q[0];
      if (register_write && (index == CTRL)) begin
        ctrl_enable_q <= request_data_q[0];
        ctrl_late_hold_q <= request_data_q[1];
      end
      if (register_write && (index == DEGREE)) begin
        report_interval_q <= request_data_q[3:0];
        useful_threshold_q <= request_data_q[7:4];
        useless_threshold_q <= request_data_q[11:8];
        initial_degree_m1_q <= request_data_q[14:12];
      end
      if (register_write && (index == STREAM_IDLE)) begin
        stream_idle_limit_q <= request_data_q[11:0];
      end
    end
  end

  assign ctrl_enable = ctrl_enable_q;
  assign ctrl_late_hold = ctrl_late_hold_q;
  assign report_interval = report_interval_q;
  assign useful_threshold = useful_threshold_q;
  assign useless_threshold = useless_threshold_q;
  assign initial_degree_m1 = initial_degree_m1_q;
  assign stream_idle_limit = stream_idle_limit_q;
  assign bist_start = bist_start_q;

  // EVENT REGISTERS
  logic trig_parity_error_q;
  logic trig_kind_error_q;
  logic rpt_parity_error_q;
  logic rpt_kind_error_q;
  logic trigger_accepted_q;
  logic prefetch_sent_q;
  logic filter_drop_q;
  logic stream_allocated_q;
  logic stream_confirmed_q;
  logic error_sent_q;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      trig_parity_error_q <= 1'b0;
      trig_kind_error_q <= 1'b0;
      rpt_parity_error_q <= 1'b0;
      rpt_kind_error_q <= 1'b0;
      trigger_accepted_q <= 1'b0;
      prefetch_sent_q <= 1'b0;
      filter_drop_q <= 1'b0;
      stream_allocated_q <= 1'b0;
      stream_confirmed_q <= 1'b0;
    end else begin
      trig_parity_error_q <= trig_parity_error;
      trig_kind_error_q <= trig_kind_error;
      rpt_parity_error_q <= rpt_parity_error;
      rpt_kind_error_q <= rpt_kind_error;
      trigger_accepted_q <= trigger_accepted;
      prefetch_sent_q <= prefetch_sent;
      filter_drop_q <= filter_drop;
      stream_allocated_q <= stream_allocated;
      stream_confirmed_q <= stream_confirmed;
    end
  end

  // STATISTICS
  // A write clears a counter, and an event in the same cycle is still counted.
  logic        clear_trig_errors;
  logic        clear_rpt_errors;
  logic        clear_cfg_errors;
  logic [11:0] trig_parity_count_q;
  logic [11:0] trig_kind_count_q;
  logic [11:0] rpt_parity_count_q;
  logic [11:0] rpt_kind_count_q;
  logic [11:0] cfg_error_count_q;
  logic [23:0] trigger_count_q;
  logic [23:0] prefetch_count_q;
  logic [23:0] filter_drop_count_q;
  logic [23:0] allocation_count_q;
  logic [23:0] confirmation_count_q;

  assign clear_trig_errors = register_write && (index == TRIG_ERRORS);
  assign clear_rpt_errors = register_write && (index == RPT_ERRORS);
  assign clear_cfg_errors = register_write && (index == CFG_ERRORS);

  function automatic logic [11:0] saturating_count(logic [11:0] count, logic clear, logic event_seen);
    logic [11:0] base;
    base = clear ? 12'd0 : count;
    return (event_seen && (base != 12'hFFF)) ? base + 12'd1 : base;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      trig_parity_count_q <= '0;
      trig_kind_count_q <= '0;
      rpt_parity_count_q <= '0;
      rpt_kind_count_q <= '0;
      cfg_error_count_q <= '0;
      trigger_count_q <= '0;
      prefetch_count_q <= '0;
      filter_drop_count_q <= '0;
      allocation_count_q <= '0;
      confirmation_count_q <= '0;
    end else begin
      trig_parity_count_q <= saturating_count(trig_parity_count_q, clear_trig_errors, trig_parity_error_q);
      trig_kind_count_q <= saturating_count(trig_kind_count_q, clear_trig_errors, trig_kind_error_q);
      rpt_parity_count_q <= saturating_count(rpt_parity_count_q, clear_rpt_errors, rpt_parity_error_q);
      rpt_kind_count_q <= saturating_count(rpt_kind_count_q, clear_rpt_errors, rpt_kind_error_q);
      cfg_error_count_q <= saturating_count(cfg_error_count_q, clear_cfg_errors, error_sent_q);
      trigger_count_q <= trigger_count_q + 24'(trigger_accepted_q);
      prefetch_count_q <= prefetch_count_q + 24'(prefetch_sent_q);
      filter_drop_count_q <= filter_drop_count_q + 24'(filter_drop_q);
      allocation_count_q <= allocation_count_q + 24'(stream_allocated_q);
      confirmation_count_q <= confirmation_count_q + 24'(stream_confirmed_q);
    end
  end

  // READ MULTIPLEXER
  logic [23:0] streams_word;
  logic [23:0] read_value;

  always_comb begin
    streams_word = '0;
    streams_word[STREAM_COUNT-1:0] = stream_valid;
  end

  always_comb begin
    case (index)
      ID: read_value = ID_VALUE;
      PARAM: read_value = PARAM_VALUE;
      CTRL: read_value = {22'd0, ctrl_late_hold_q, ctrl_enable_q};
      DEGREE: read_value = {9'd0, initial_degree_m1_q, useless_threshold_q, useful_threshold_q, report_interval_q};
      STREAM_IDLE: read_value = {12'd0, stream_idle_limit_q};
      BIST_STATUS: read_value = {2'd0, bist_fail, bist_running, bist_done};
      TRIG_ERRORS: read_value = {trig_kind_count_q, trig_parity_count_q};
      RPT_ERRORS: read_value = {rpt_kind_count_q, rpt_parity_count_q};
      CFG_ERRORS: read_value = {12'd0, cfg_error_count_q};
      TRIGGERS: read_value = trigger_count_q;
      PREFETCHES: read_value = prefetch_count_q;
      FILTER_DROPS: read_value = filter_drop_count_q;
      ALLOCATIONS: read_value = allocation_count_q;
      CONFIRMATIONS: read_value = confirmation_count_q;
      CREDITS: read_value = {20'd0, credit_count};
      STREAMS: read_value = streams_word;
      default: read_value = '0;
    endcase
  end

  // RESPONSE
  // A request that completes while the engine is in reset is answered once the reset ends.
  logic        pending_q;
  logic [5:0]  pending_code_q;
  logic        answer_now;
  logic        send_pending;
  logic        response_valid_q;
  logic [31:0] response_data_q;

  assign answer_now = request_complete && engine_up;
  assign send_pending = pending_q && engine_up && link_up;

  always_ff @(posedge clk) begin
    if (!link_rst_local_n) begin
      pending_q <= 1'b0;
      response_valid_q <= 1'b0;
      error_sent_q <= 1'b0;
    end else begin
      if (request_complete && !engine_up) begin
        pending_q <= 1'b1;
      end else if (send_pending) begin
        pending_q <= 1'b0;
      end
      response_valid_q <= answer_now || send_pending;
      error_sent_q <= (answer_now && (error_code != 6'h00)) || send_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (request_complete && !engine_up) begin
      pending_code_q <= error_code;
    end
    if (send_pending) begin
      response_data_q <= {STATUS_ERROR, pending_code_q, 24'd0};
    end else if (error_code != 6'h00) begin
      response_data_q <= {STATUS_ERROR, error_code, 24'd0};
    end else if (is_write) begin
      response_data_q <= {STATUS_WRITE, 6'h00, 24'd0};
    end else begin
      response_data_q <= {STATUS_READ, 6'h00, read_value};
    end
  end

  assign cfg_rsp_valid = response_valid_q;
  assign cfg_rsp_data = response_data_q;

  // ASSERTIONS
  // Every check ends one edge after it starts, so a random start state is not judged before
  // the sampled reset disables it.
  one_request_outstanding : assert property (
    @(posedge clk) disable iff (!link_up)
    1'b1 |=> !(request_complete && pending_q)
  );

  answer_every_request : assert property (
    @(posedge clk) disable iff (!link_up)
    answer_now |=> cfg_rsp_valid
  );

  no_response_without_request : assert property (
    @(posedge clk) disable iff (!link_up)
    !(answer_now || send_pending) |=> !cfg_rsp_valid
  );

endmodule
