package tpf_bench_pkg;

  // PLANTED FAULT
  // The macro models read these. A model takes the last decimal number in its own instance
  // path as its bank, so the fault lands in exactly one macro of the chosen kind.
  localparam int FAULT_NONE = 0;
  localparam int FAULT_LOG = 1;
  localparam int FAULT_INDEX = 2;

  int fault_kind = FAULT_NONE;
  int fault_bank = 0;
  int fault_row = 0;
  int fault_bit = 0;
  bit fault_value = 1'b0;

  // BANK FROM PATH
  function automatic int bank_of(string path);
    int value;
    int scale;
    int i;
    bit found;
    value = 0;
    scale = 1;
    found = 1'b0;
    i = path.len() - 1;
    while (i >= 0) begin
      if (path[i] >= "0" && path[i] <= "9") begin
        found = 1'b1;
        value = value + scale * (path[i] - "0");
        scale = scale * 10;
      end else if (found) begin
        break;
      end
      i--;
    end
    return found ? value : -1;
  endfunction

  function automatic bit fault_here(int kind, int bank, int row);
    return fault_kind == kind && fault_bank == bank && fault_row == row;
  endfunction

endpackage
