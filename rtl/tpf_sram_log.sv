// Log bank macro with its BIST collar.
module tpf_sram_log (
  input  logic        clk,
  input  logic        bist_active,
  input  logic        func_ce,
  input  logic        func_we,
  input  logic [7:0]  func_addr,
  input  logic [33:0] func_wd,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [33:0] bist_wd,
  output logic [33:0] rd_data
);

  fakeram7_256x34 u_macro (
    .rd_out  (rd_data),
    .addr_in (bist_active ? bist_addr : func_addr),
    .we_in   (bist_active ? bist_we : func_we),
    .wd_in   (bist_active ? bist_wd : func_wd),
    .clk     (clk),
    .ce_in   (bist_active ? bist_ce : func_ce)
  );

endmodule
