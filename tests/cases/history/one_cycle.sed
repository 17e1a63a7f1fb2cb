s/^  assign pf_valid = pf_valid_q;$/  logic pf_valid_late_q;\
\
  always_ff @(posedge clk) begin\
    if (!pf_rst_local_n) begin\
      pf_valid_late_q <= 1'b0;\
    end else begin\
      pf_valid_late_q <= pf_valid_q;\
    end\
  end\
\
  assign pf_valid = pf_valid_late_q;/
