// Sizes, field codes and arbitration functions shared by the prefetch engine.
package tpf_pkg;

  // SIZES
  localparam int LOG_BANKS = 16;
  localparam int LOG_PAIRS = 8;
  localparam int INDEX_BANKS = 4;
  localparam int INDEX_PAIRS = 2;
  localparam int INDEX_SETS = 1024;
  localparam int ROW_WIDTH = 8;
  localparam int ADDRESS_WIDTH = 34;
  localparam int POSITION_WIDTH = 12;
  localparam int POINTER_WIDTH = 13;
  localparam int TAG_WIDTH = 18;
  localparam int STREAM_WIDTH = 5;
  localparam int MAX_STREAMS = 32;
  localparam int FILTER_ENTRIES = 32;
  localparam int CREDITS = 8;

  // FIELD CODES
  localparam logic [1:0] KIND_PREFETCH_HIT = 2'b01;
  localparam logic [1:0] REPORT_USEFUL = 2'b00;
  localparam logic [1:0] REPORT_USELESS = 2'b01;
  localparam logic [1:0] REPORT_LATE = 2'b10;

  // PREFIX OR
  // Bit i of the result is the OR of bits i-1 down to 0, built in five levels.
  function automatic logic [MAX_STREAMS-1:0] any_below(input logic [MAX_STREAMS-1:0] bits);
    logic [MAX_STREAMS-1:0] span;
    span = bits;
    for (int step = 1; step < MAX_STREAMS; step = step * 2) begin
      span = span | (span << step);
    end
    return span << 1;
  endfunction

  // LOWEST SET BIT
  function automatic logic [MAX_STREAMS-1:0] first_one(input logic [MAX_STREAMS-1:0] bits);
    return bits & ~any_below(bits);
  endfunction

  // WEIGHTED ROUND ROBIN
  // Eligible requesters at or above the pointer win first, then eligible ones below it,
  // then the same two groups over all requesters when none is eligible.
  function automatic logic [MAX_STREAMS-1:0] weighted_pick(
    input logic [MAX_STREAMS-1:0] requests,
    input logic [MAX_STREAMS-1:0] eligible,
    input logic [MAX_STREAMS-1:0] upper
  );
    logic [MAX_STREAMS-1:0] eligible_requests;
    logic [MAX_STREAMS-1:0] eligible_upper;
    logic [MAX_STREAMS-1:0] requests_upper;
    eligible_requests = requests & eligible;
    eligible_upper = eligible_requests & upper;
    requests_upper = requests & upper;
    if (|eligible_upper) begin
      return first_one(eligible_upper);
    end
    if (|eligible_requests) begin
      return first_one(eligible_requests);
    end
    if (|requests_upper) begin
      return first_one(requests_upper);
    end
    return first_one(requests);
  endfunction

  // DEGREE THERMOMETER
  // Bit k is set while a round counter value of k is below the degree.
  function automatic logic [7:0] degree_mask(input logic [2:0] degree_minus_one);
    logic [7:0] mask;
    for (int k = 0; k < 8; k++) begin
      mask[k] = (3'(k) <= degree_minus_one);
    end
    return mask;
  endfunction

  // ONE-HOT TO BINARY
  function automatic logic [STREAM_WIDTH-1:0] encode(input logic [MAX_STREAMS-1:0] one_hot);
    logic [STREAM_WIDTH-1:0] index;
    index = '0;
    for (int i = 0; i < MAX_STREAMS; i++) begin
      if (one_hot[i]) begin
        index = index | STREAM_WIDTH'(i);
      end
    end
    return index;
  endfunction

endpackage
