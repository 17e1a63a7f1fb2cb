// Log bank macro behind its BIST collar and clock gate.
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

  logic        bist_active_n;
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [33:0] macro_wd;

  // COLLAR
  // The kit has no 2:1 multiplexer, so every macro input gets one instantiated AOI22 fed
  // with inverted data, which makes it a multiplexer. Synthesis keeps the cell and takes
  // the inverted data from the registers' inverted outputs.
  assign bist_active_n = ~bist_active;

  AOI22xp5_ASAP7_75t_R u_collar_ce (
    .A1 (~func_ce),
    .A2 (bist_active_n),
    .B1 (~bist_ce),
    .B2 (bist_active),
    .Y  (macro_ce)
  );

  AOI22xp5_ASAP7_75t_R u_collar_we (
    .A1 (~func_we),
    .A2 (bist_active_n),
    .B1 (~bist_we),
    .B2 (bist_active),
    .Y  (macro_we)
  );

  for (genvar i = 0; i < 8; i++) begin : g_addr
    AOI22xp5_ASAP7_75t_R u_collar (
      .A1 (~func_addr[i]),
      .A2 (bist_active_n),
      .B1 (~bist_addr[i]),
      .B2 (bist_active),
      .Y  (macro_addr[i])
    );
  end

  for (genvar i = 0; i < 34; i++) begin : g_wd
    AOI22xp5_ASAP7_75t_R u_collar (
      .A1 (~func_wd[i]),
      .A2 (bist_active_n),
      .B1 (~bist_wd[i]),
      .B2 (bist_active),
      .Y  (macro_wd[i])
    );
  end

  // CLOCK GATE
  // The macro's clock runs only in the cycles in which the macro is read or written, by
  // the function or by BIST: the gate opens on the chip enable that the collar gives the
  // macro for the same edge. A cycle without an access leaves the macro as it was, its
  // read data included, where a free clock would only make the read data unknown. The
  // test enable is held low, so in scan shift and capture too the macro is clocked in
  // exactly the cycles in which its chip enable is set.
  logic gate_enable;
  logic macro_clk;

  assign gate_enable = macro_ce;

  tpf_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_en   (1'b0),
    .gated_clk (macro_clk)
  );

  // every macro clock edge is an access
  assert property (@(posedge clk) disable iff (bist_active !== 1'b0 && bist_active !== 1'b1) gate_enable |-> macro_ce);

  // MACRO
  fakeram7_256x34 u_macro (
    .rd_out  (rd_data),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wd),
    .clk     (macro_clk),
    .ce_in   (macro_ce)
  );

endmodule
