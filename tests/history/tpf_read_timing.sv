// Read-timing checker of the RTL comparison (project check, not part of the locked bench).
//
// Every consumer of SRAM read data takes it at the edge after the macro's read: the
// streams' lookahead entries through a log bank's delayed grant, the compare stage
// through its valid bit and bank select, and the BIST comparators through their check
// bit. With the macro clocks gated, a macro keeps its
// last read word while it is idle, so a consumer one cycle late would still see the
// right word in most cycles and no port would show it. This checker holds the rule
// directly: each consumer's bit must find its macro read (gate open, chip enable set,
// write enable low) at the edge before. It binds to the current RTL's top module only.
module tpf_read_timing (
  input logic clk
);
  import tpf_pkg::*;

  localparam int MACROS = LOG_BANKS + INDEX_BANKS;

  // a read at the last edge, one bit per macro: log banks, then index banks
  logic [MACROS-1:0] read_q = '0;
  logic [MACROS-1:0] read_now;
  logic [MACROS-1:0] used;

  for (genvar b = 0; b < LOG_BANKS; b++) begin : g_log
    assign read_now[b] = (u_log.g_bank[b].u_sram.gate_enable === 1'b1)
                         && (u_log.g_bank[b].u_sram.macro_ce === 1'b1)
                         && (u_log.g_bank[b].u_sram.macro_we === 1'b0);
    // a stream takes read data where its delayed grant stands and it is not cancelled
    assign used[b] = ((u_log.g_bank[b].grant_read_q & ~u_log.cancel) != '0)
                     || (u_mbist.check_q[b / 2] === 1'b1);
  end

  for (genvar i = 0; i < INDEX_BANKS; i++) begin : g_index
    assign read_now[LOG_BANKS + i] = (u_record.g_bank[i].u_sram.gate_enable === 1'b1)
                              && (u_record.g_bank[i].u_sram.macro_ce === 1'b1)
                              && (u_record.g_bank[i].u_sram.macro_we === 1'b0);
    assign used[LOG_BANKS + i] = ((u_record.compare_valid_q === 1'b1) && (u_record.compare_select_q[i] === 1'b1))
                          || (u_mbist.check_q[LOG_PAIRS + i / 2] === 1'b1);
  end

  always @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (used[m] && !read_q[m]) begin
        $display("READ TIMING: macro %0d (%s) read data taken at %0t without a read at the edge before",
                 m, m < LOG_BANKS ? "log bank" : "index bank", $time);
        $fatal(1, "read timing");
      end
    end
    read_q <= read_now;
  end

endmodule

bind tpf tpf_read_timing u_read_timing (.clk(clk));
