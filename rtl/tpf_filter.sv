// Recent-prefetch filter and the request output register.
module tpf_filter
  import tpf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_sample_n,
  input  logic                      pf_rst_sample_n,
  input  logic                      scan_en,
  input  logic                      restart,

  // CANDIDATE
  input  logic                      issue_live,
  input  logic [ADDRESS_WIDTH-1:0]  issue_address,
  input  logic [STREAM_WIDTH-1:0]   issue_stream,
  output logic                      filter_match,

  // REQUEST PORT
  output logic                      pf_valid,
  output logic [38:0]               pf_data,

  // EVENTS
  output logic                      filter_drop,
  output logic                      busy
);

  // LOCAL RESETS
  logic rst_local_n;
  logic pf_rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_sample_n;
    pf_rst_local_n <= pf_rst_sample_n;
  end

  // COMPARE
  logic [FILTER_ENTRIES-1:0]                    entry_valid_q;
  logic [FILTER_ENTRIES-1:0][ADDRESS_WIDTH-1:0] entry_address;
  logic [FILTER_ENTRIES-1:0]                    entry_match;
  logic                                         send;

  always_comb begin
    for (int i = 0; i < FILTER_ENTRIES; i++) begin
      entry_match[i] = entry_valid_q[i] & (entry_address[i] == issue_address);
    end
  end

  assign filter_match = |entry_match;
  assign send = issue_live & ~filter_match;

  // ENTRIES
  logic [4:0] write_pointer_q;

  always_ff @(posedge clk) begin
    if (!rst_local_n || restart) begin
      entry_valid_q <= '0;
      write_pointer_q <= '0;
    end else if (send) begin
      entry_valid_q[write_pointer_q] <= 1'b1;
      write_pointer_q <= write_pointer_q + 1'b1;
    end
  end

  for (genvar i = 0; i < FILTER_ENTRIES; i++) begin : g_entry
    logic                     write_enable;
    logic                     entry_clk;
    logic [ADDRESS_WIDTH-1:0] address_q;

    assign write_enable = send & (write_pointer_q == 5'(i));

    tpf_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (write_enable),
      .test_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      address_q <= issue_address;
    end

    assign entry_address[i] = address_q;
  end

  // OUTPUT REGISTER
  logic        pf_valid_q;
  logic [38:0] pf_data_q;
  logic        filter_drop_q;

  always_ff @(posedge clk) begin
    if (!pf_rst_local_n) begin
      pf_valid_q <= 1'b0;
    end else begin
      pf_valid_q <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      pf_data_q <= {issue_stream, issue_address};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      filter_drop_q <= 1'b0;
    end else begin
      filter_drop_q <= issue_live & filter_match;
    end
  end

  assign pf_valid = pf_valid_q;
  assign pf_data = pf_data_q;
  assign filter_drop = filter_drop_q;
  assign busy = pf_valid_q;

endmodule
