s/^  logic \[STREAM_COUNT-1:0\] target;$/  logic [STREAM_COUNT-1:0] target;\
  logic late_hold_q;\
\
  always_ff @(posedge clk) begin\
    late_hold_q <= late_hold;\
  end/
s/& late_hold)/\& late_hold_q)/
s/& ~late_hold)/\& ~late_hold_q)/
