// Index bank macro behind its BIST collar and clock gate.
module tpf_sram_index (
  input  logic        clk,
  input  logic        bist_active,
  input  logic        func_ce,
  input  logic        func_gate_en,   // set whenever func_ce may be
  input  logic        func_we,
  input  logic [7:0]  func_addr,
  input  logic [63:0] func_wd,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wd,
  output logic [63:0] rd_data
);

  logic        bist_active_n;
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wd;

  // COLLAR
  // The index write data comes from the merge logic, not from a register, so its collar is
  // a non-inverting AO22 on true data. An inverting collar here would put an inverter in
  // front of it on the functional side.
  assign bist_active_n = ~bist_active;

  AO22x1_ASAP7_75t_R u_collar_ce (
    .A1 (func_ce),
    .A2 (bist_active_n),
    .B1 (bist_ce),
    .B2 (bist_active),
    .Y  (macro_ce)
  );

  AO22x1_ASAP7_75t_R u_collar_we (
    .A1 (func_we),
    .A2 (bist_active_n),
    .B1 (bist_we),
    .B2 (bist_active),
    .Y  (macro_we)
  );

  for (genvar i = 0; i < 8; i++) begin : g_addr
    AO22x1_ASAP7_75t_R u_collar (
      .A1 (func_addr[i]),
      .A2 (bist_active_n),
      .B1 (bist_addr[i]),
      .B2 (bist_active),
      .Y  (macro_addr[i])
    );
  end

  for (genvar i = 0; i < 64; i++) begin : g_wd
    AO22x1_ASAP7_75t_R u_collar (
      .A1 (func_wd[i]),
      .A2 (bist_active_n),
      .B1 (bist_wd[i]),
      .B2 (bist_active),
      .Y  (macro_wd[i])
    );
  end

  // CLOCK GATE
  // The functional chip enable passes the trigger's parity check, too late for the gate,
  // which samples its enable ahead of the macro's clock pin. The gate therefore opens on
  // an enable that is set whenever the chip enable may be, taken from registers before
  // the check, and on the BIST chip enable in BIST. An edge that the gate passes without
  // the chip enable does what every edge did before the gate, and the test enable is
  // held low.
  logic gate_enable;
  logic macro_clk;

  AO22x1_ASAP7_75t_R u_gate_select (
    .A1 (func_gate_en),
    .A2 (bist_active_n),
    .B1 (bist_ce),
    .B2 (bist_active),
    .Y  (gate_enable)
  );

  tpf_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_en   (1'b0),
    .gated_clk (macro_clk)
  );

  // no access without a clock edge
  assert property (@(posedge clk) disable iff (bist_active !== 1'b0 && bist_active !== 1'b1) macro_ce |-> gate_enable);

  // MACRO
  fakeram_256x64 u_macro (
    .rd_out  (rd_data),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wd),
    .clk     (macro_clk),
    .ce_in   (macro_ce)
  );

endmodule
