module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] mem [0:255];
  int        bank;
  reg [63:0] word;

  initial bank = tpf_bench_pkg::bank_of($sformatf("%m"));

  // A write replaces the word. A read in the same cycle returns the old word. An unknown
  // address or write enable destroys the array, and a cycle without ce_in leaves rd_out
  // unknown, so the design must not use read data it did not ask for.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int row = 0; row < 256; row++) begin
          mem[row] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
        word = mem[addr_in];
        if (tpf_bench_pkg::fault_here(tpf_bench_pkg::FAULT_INDEX, bank, int'(addr_in))) begin
          word[tpf_bench_pkg::fault_bit] = tpf_bench_pkg::fault_value;
        end
        rd_out <= word;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
