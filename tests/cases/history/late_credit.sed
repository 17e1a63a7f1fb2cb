s/^  logic give_back_q;$/  logic give_back_q;\
  logic give_back_late_q;\
\
  always_ff @(posedge clk) begin\
    if (!pf_rst_local_n) begin\
      give_back_late_q <= 1'b0;\
    end else begin\
      give_back_late_q <= give_back_q;\
    end\
  end/
s/{3'b000, give_back_q}/{3'b000, give_back_late_q}/
