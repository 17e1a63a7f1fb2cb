package tpf_model_pkg;

  // SIZES
  localparam int LOG_DEPTH = 4096;
  localparam int LAP = 8192;
  localparam int SET_COUNT = 1024;
  localparam int FILTER_DEPTH = 32;
  localparam int CREDIT_LIMIT = 8;
  localparam int MAX_DEGREE = 8;
  localparam int MAX_STREAMS = 32;

  // ALLOWANCES IN CYCLES
  // The model works from the transfers at the ports and cannot see when a unit acts inside.
  // These bound the time between a port event and its effect where the interface document
  // leaves it free, and every check that depends on one is a bound, not an exact cycle.
  localparam int RETIRE_CYCLES = 6;      // a replaced stream's request already in the issue register
  localparam int DRAIN_CYCLES = 16;      // requests leaving after the MBIST start write
  localparam int DECISION_SLACK = 5;     // a report or write around a trigger's decision in cycle 3
  localparam int COUNTER_SLACK = 10;     // a statistic behind its port event
  localparam int SEND_SLACK = 4;         // requests sent by the engine and not yet seen at the port
  localparam int SETTLE_CYCLES = 64;     // every stream's reads done after the last trigger with credits held

  // LATENCY
  localparam int HEAD_LATENCY = 8;       // handshake to the request of a stream waiting at the log head

  // REGISTER INDICES
  localparam int REG_ID = 'h00;
  localparam int REG_PARAM = 'h01;
  localparam int REG_CTRL = 'h02;
  localparam int REG_DEGREE = 'h03;
  localparam int REG_STREAM_IDLE = 'h04;
  localparam int REG_BIST_CTRL = 'h05;
  localparam int REG_BIST_STATUS = 'h06;
  localparam int REG_TRIG_ERRORS = 'h07;
  localparam int REG_RPT_ERRORS = 'h08;
  localparam int REG_CFG_ERRORS = 'h09;
  localparam int REG_TRIGGERS = 'h0A;
  localparam int REG_PREFETCHES = 'h0B;
  localparam int REG_FILTER_DROPS = 'h0C;
  localparam int REG_ALLOCATIONS = 'h0D;
  localparam int REG_CONFIRMATIONS = 'h0E;
  localparam int REG_CREDITS = 'h0F;
  localparam int REG_STREAMS = 'h10;
  localparam int unsigned REG_COUNT = 17;

  // OPCODES AND CODES
  localparam logic [1:0] OP_READ = 2'b00;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_RESERVED = 2'b10;
  localparam logic [1:0] OP_RESERVED_DATA = 2'b11;
  localparam logic [1:0] STATUS_READ = 2'b00;
  localparam logic [1:0] STATUS_WRITE = 2'b01;
  localparam logic [1:0] STATUS_ERROR = 2'b10;
  localparam int ERR_OPCODE = 1;
  localparam int ERR_RESERVED_BITS = 2;
  localparam int ERR_UNMAPPED = 3;
  localparam int ERR_READ_ONLY = 4;
  localparam int ERR_WIDTH = 5;
  localparam int ERR_RESET = 6;

  localparam logic [1:0] KIND_MISS = 2'b00;
  localparam logic [1:0] KIND_HIT = 2'b01;
  localparam logic [1:0] REPORT_USEFUL = 2'b00;
  localparam logic [1:0] REPORT_USELESS = 2'b01;
  localparam logic [1:0] REPORT_LATE = 2'b10;

  // PACKING
  function automatic logic [41:0] trigger_word(logic [33:0] address, logic [1:0] kind, logic [4:0] tag,
                                               bit spoil_parity = 1'b0);
    logic [41:0] word;
    word[33:0] = address;
    word[38:34] = tag;
    word[40:39] = kind;
    word[41] = (^word[40:0]) ^ spoil_parity;
    return word;
  endfunction

  function automatic logic [7:0] report_word(int stream, logic [1:0] kind, bit spoil_parity = 1'b0);
    logic [7:0] word;
    word[4:0] = 5'(stream);
    word[6:5] = kind;
    word[7] = (^word[6:0]) ^ spoil_parity;
    return word;
  endfunction

  function automatic logic [31:0] header(logic [1:0] opcode, int index, logic [21:0] reserved = '0);
    return {opcode, reserved, 8'(index)};
  endfunction

  function automatic int set_of(logic [33:0] address);
    return int'(address[9:0] ^ address[19:10]);
  endfunction

  function automatic logic [17:0] tag_of(logic [33:0] address);
    return address[27:10];
  endfunction

  // An address with a given set and tag, with bits [33:28] free.
  function automatic logic [33:0] address_for(int set, logic [17:0] tag, logic [5:0] high = '0);
    logic [33:0] address;
    address[33:28] = high;
    address[27:10] = tag;
    address[9:0] = 10'(set) ^ address[19:10];
    return address;
  endfunction

  function automatic int register_width(int index);
    case (index)
      REG_CTRL: return 2;
      REG_DEGREE: return 15;
      REG_STREAM_IDLE: return 12;
      REG_BIST_CTRL: return 1;
      REG_TRIG_ERRORS: return 24;
      REG_RPT_ERRORS: return 24;
      REG_CFG_ERRORS: return 12;
      default: return 24;
    endcase
  endfunction

  function automatic bit register_writable(int index);
    return index inside {REG_CTRL, REG_DEGREE, REG_STREAM_IDLE, REG_BIST_CTRL, REG_TRIG_ERRORS,
                         REG_RPT_ERRORS, REG_CFG_ERRORS};
  endfunction

  function automatic string register_name(int index);
    case (index)
      REG_ID: return "ID";
      REG_PARAM: return "PARAM";
      REG_CTRL: return "CTRL";
      REG_DEGREE: return "DEGREE";
      REG_STREAM_IDLE: return "STREAM_IDLE";
      REG_BIST_CTRL: return "BIST_CTRL";
      REG_BIST_STATUS: return "BIST_STATUS";
      REG_TRIG_ERRORS: return "TRIG_ERRORS";
      REG_RPT_ERRORS: return "RPT_ERRORS";
      REG_CFG_ERRORS: return "CFG_ERRORS";
      REG_TRIGGERS: return "TRIGGERS";
      REG_PREFETCHES: return "PREFETCHES";
      REG_FILTER_DROPS: return "FILTER_DROPS";
      REG_ALLOCATIONS: return "ALLOCATIONS";
      REG_CONFIRMATIONS: return "CONFIRMATIONS";
      REG_CREDITS: return "CREDITS";
      REG_STREAMS: return "STREAMS";
      default: return $sformatf("register 0x%02h", index);
    endcase
  endfunction

  // COUNTER WITH HISTORY
  // A statistic read over the link is compared with the range that the port events allow
  // between the request's header and its response.
  class counter_track;
    int value;
    int changed_at[$];
    int changed_to[$];
  endclass

  function automatic counter_track new_counter();
    counter_track c;
    c = new();
    counter_clear(c, 0);
    return c;
  endfunction

  function automatic void counter_clear(counter_track c, int cycle);
    c.value = 0;
    c.changed_at.delete();
    c.changed_to.delete();
    c.changed_at.push_back(cycle);
    c.changed_to.push_back(0);
  endfunction

  function automatic void counter_add(counter_track c, int cycle, int amount = 1);
    c.value += amount;
    c.changed_at.push_back(cycle);
    c.changed_to.push_back(c.value);
    if (c.changed_at.size() > 256) begin
      void'(c.changed_at.pop_front());
      void'(c.changed_to.pop_front());
    end
  endfunction

  function automatic int counter_at(counter_track c, int cycle);
    for (int i = c.changed_at.size() - 1; i >= 0; i--) begin
      if (c.changed_at[i] <= cycle) begin
        return c.changed_to[i];
      end
    end
    return c.changed_to[0];
  endfunction

  // LOG OF ONE EPOCH
  // Every reset and MBIST starts a new one. A stream keeps the log it was started on, so
  // its requests that leave after a restart are still checked against the right words.
  class log_epoch;
    logic [33:0] words[$];
  endclass

  function automatic int epoch_head(log_epoch epoch);
    return epoch.words.size();
  endfunction

  function automatic logic [33:0] epoch_at(log_epoch epoch, int serial);
    if (serial < 0 || serial >= epoch.words.size()) begin
      return 'x;
    end
    return epoch.words[serial];
  endfunction

  // STREAM RECORD
  class stream_record;
    int number;
    bit valid;
    bit loose;                  // outcome of a decision on it was not certain
    bit degree_known;
    int start;                  // log serial of the first word
    int next;                   // serial of the next word expected at the port
    int sent;
    int granted_lo;             // budget given so far, lowest and highest possible
    int granted_hi;
    int degree;
    int degree_before;
    int degree_changed;         // cycle of the last degree change
    int useful;
    int useless;
    int reports;
    int touched;                // serial of the last allocating or confirming trigger
    int order;                  // order_count number of the last allocation or confirmation
    int born;                   // handshake cycle of the allocating trigger
    int confirmed_at;           // handshake cycle of the last confirmation
    int confirm_degree;
    int last_event;             // cycle of the last request seen or confirmation
    int sends_before;           // requests sent before that event
    int retire_until;           // a replaced record may still send until this cycle
    int lost_allowance;         // words that a link reset may have discarded
    int first_cycle;            // cycle of its first request, -1 before
    log_epoch log;
  endclass

  function automatic stream_record new_stream(int serial);
    stream_record s;
    s = new();
    s.number = serial;
    s.valid = 1'b0;
    s.loose = 1'b0;
    s.degree_known = 1'b1;
    s.first_cycle = -1;
    s.retire_until = -1;
    return s;
  endfunction

  typedef enum int {ACT_NONE, ACT_CONFIRM, ACT_ALLOCATE} action_e;

  typedef struct {
    bit       good;
    bit       parity_bad;
    bit       kind_bad;
    bit       hit;
    int       q;
    action_e  action;
    int       stream;
    bit       certain;
    string    why;
  } decision_t;

  // CONFIGURATION REQUEST
  class cfg_request;
    logic [31:0] head;
    logic [31:0] data;
    bit          has_data;
    bit          data_taken;
    int          head_cycle;
    int          last_cycle;          // cycle of the last beat, -1 until taken
    int          code;                // error code decided when the last beat is taken
    bit          cut;                 // rst_n came while it was unanswered
    int          cut_cycle;
    bit          link_reset;          // cfg_rst_n came while it was unanswered
    int          link_reset_cycle;
    logic [23:0] write_value;
    int          number;

  endclass

  function automatic cfg_request new_request(logic [31:0] header_beat, logic [31:0] data_beat, int serial);
    cfg_request r;
    r = new();
    r.head = header_beat;
    r.data = data_beat;
    r.number = serial;
    r.has_data = header_beat[30];
    r.data_taken = 1'b0;
    r.last_cycle = -1;
    r.cut = 1'b0;
    r.link_reset = 1'b0;
    return r;
  endfunction

  function automatic string request_text(cfg_request r);
    return $sformatf("#%0d %s %s", r.number, r.head[31:30] == OP_READ ? "read" : r.head[31:30] == OP_WRITE ? "write" :
                     "reserved", register_name(int'(r.head[7:0])));
  endfunction

  // MODEL STATE
  int stream_count;
  string errors[$];
  string notes[$];
  int ambiguous;

  // configuration registers
  bit          enable;
  int          enable_changed;
  bit          late_hold;
  logic [14:0] degree_register;
  int          degree_register_changed;
  logic [14:0] degree_register_before;
  int          idle_limit;
  int          idle_limit_changed;

  // log and index
  log_epoch    log;                 // by serial since the last restart
  int          head;
  bit          way_valid[SET_COUNT][2];
  logic [17:0] way_tag[SET_COUNT][2];
  int          way_serial[SET_COUNT][2];

  // streams
  stream_record streams[MAX_STREAMS];
  stream_record retiring[$];
  int           order_count;

  // filter: requests sent since the last clear
  logic [33:0] sends[$];
  int          sends_dropped;       // sends removed from the front of the queue
  int          sends_total;         // sends since the last clear

  // statistics
  counter_track triggers;
  counter_track prefetches;
  counter_track drops;
  counter_track allocations;
  counter_track confirmations;
  counter_track trig_parity;
  counter_track trig_kind;
  counter_track rpt_parity;
  counter_track rpt_kind;
  counter_track cfg_errors;
  int           drops_possible;     // drops that may have happened and were not seen
  int           busy_drop_slack = 64; // drops not yet seen while streams are busy
  int           decision_cycles[$]; // handshake cycles of recent confirmations and allocations
  int           stats_slack;        // decisions that were not certain

  // credits, kept by the bench's queue
  int outstanding;
  int credits_out_since = -1000;      // cycle from which all 8 credits have been with the queue
  int credit_free_at = -1000;         // earliest cycle at which the queue returns a credit
  int last_trigger_cycle = -1000;

  // MBIST
  bit          bist_running;
  bit          bist_done;
  logic [19:0] bist_fail;
  logic [19:0] bist_expected;
  int          bist_start_cycle;
  bit          engine_restart;      // an MBIST ran; engine state restarts at its end

  // resets
  int engine_reset_cycle;
  int engine_release_cycle;
  bit engine_in_reset;
  int link_reset_cycle;

  // configuration link
  cfg_request cfg_pending[$];
  int         cfg_numbers;

  function automatic void model_init();
    stream_count = 16;
    triggers = new_counter();
    prefetches = new_counter();
    drops = new_counter();
    allocations = new_counter();
    confirmations = new_counter();
    trig_parity = new_counter();
    trig_kind = new_counter();
    rpt_parity = new_counter();
    rpt_kind = new_counter();
    cfg_errors = new_counter();
    for (int i = 0; i < MAX_STREAMS; i++) begin
      streams[i] = new_stream(i);
    end
    engine_reset_cycle = -1000;
    engine_release_cycle = -1000;
    engine_in_reset = 1'b0;
    link_reset_cycle = -1000;
    cfg_numbers = 0;
    ambiguous = 0;
    registers_to_defaults(0);
    restart_engine(0);
    clear_filter();
    clear_statistics(0);
    bist_running = 1'b0;
    bist_done = 1'b0;
    bist_fail = '0;
    bist_expected = '0;
    bist_start_cycle = -100000;
    outstanding = 0;
    last_trigger_cycle = -1000;
  endfunction

  function automatic void error(int cycle, string text);
    errors.push_back($sformatf("cycle %0d: %s", cycle, text));
  endfunction

  // DEFAULTS AND RESTARTS
  function automatic void registers_to_defaults(int cycle);
    enable = 1'b1;
    enable_changed = cycle;
    late_hold = 1'b0;
    degree_register = {3'd3, 4'd4, 4'd6, 4'd8};
    degree_register_before = degree_register;
    degree_register_changed = cycle;
    idle_limit = 1024;
    idle_limit_changed = cycle;
  endfunction

  function automatic void clear_statistics(int cycle);
    counter_clear(triggers, cycle);
    counter_clear(prefetches, cycle);
    counter_clear(drops, cycle);
    counter_clear(allocations, cycle);
    counter_clear(confirmations, cycle);
    counter_clear(trig_parity, cycle);
    counter_clear(trig_kind, cycle);
    counter_clear(rpt_parity, cycle);
    counter_clear(rpt_kind, cycle);
    counter_clear(cfg_errors, cycle);
    drops_possible = 0;
    stats_slack = 0;
  endfunction

  // Index clear, log head at 0, streams invalid and filter empty. The streams' requests
  // already in the issue and output registers may still leave until retire_until.
  function automatic void restart_engine(int retire_until);
    log = new();
    head = 0;
    for (int set = 0; set < SET_COUNT; set++) begin
      way_valid[set][0] = 1'b0;
      way_valid[set][1] = 1'b0;
    end
    for (int i = 0; i < MAX_STREAMS; i++) begin
      retire(i, retire_until);
    end
  endfunction

  function automatic void clear_filter();
    sends.delete();
    sends_dropped = 0;
    sends_total = 0;
  endfunction

  function automatic void retire(int number, int retire_at);
    stream_record old;
    old = streams[number];
    if (old.valid) begin
      // Words it may have read and dropped before it was freed or replaced are not seen.
      if (!old.loose && old.granted_hi > old.sent) begin
        for (int p = old.next; p < epoch_head(old.log) && droppable(epoch_at(old.log, p), old.sends_before); p++) begin
          drops_possible++;
        end
      end
      old.valid = 1'b0;
      old.retire_until = retire_at;
      retiring.push_back(old);
    end
    streams[number] = new_stream(number);
  endfunction

  function automatic int initial_degree();
    return int'(degree_register[14:12]) + 1;
  endfunction

  function automatic int report_interval();
    return degree_register[3:0] == 0 ? 16 : int'(degree_register[3:0]);
  endfunction

  // STREAM VALIDITY
  // 1 valid, 0 free, -1 either: the idle count is at its limit within the band in which
  // the engine's counting point is not visible at the ports.
  function automatic int validity(int number, int serial, int cycle);
    stream_record s;
    int idle;
    s = streams[number];
    if (!s.valid) begin
      return 0;
    end
    if (idle_limit == 0 && cycle - idle_limit_changed > DECISION_SLACK) begin
      return s.loose ? -1 : 1;
    end
    idle = serial - s.touched - 1;          // triggers taken since the touching one
    if (cycle - idle_limit_changed <= DECISION_SLACK) begin
      return -1;
    end
    if (idle >= idle_limit + 2) begin
      return 0;
    end
    if (idle <= idle_limit - 2 && !s.loose) begin
      return 1;
    end
    return -1;
  endfunction

  // Streams that reached their idle limit are freed.
  function automatic void free_idle(int serial, int cycle);
    for (int i = 0; i < stream_count; i++) begin
      if (streams[i].valid && validity(i, serial, cycle) == 0) begin
        retire(i, cycle + RETIRE_CYCLES);
      end
    end
  endfunction

  // LOG AND INDEX
  function automatic bit fresh(int set, int way, int serial);
    return way_valid[set][way] && serial - way_serial[set][way] < LOG_DEPTH;
  endfunction

  function automatic bit lookup(logic [33:0] address, output int q);
    int set;
    set = set_of(address);
    for (int way = 0; way < 2; way++) begin
      if (fresh(set, way, head) && way_tag[set][way] == tag_of(address)) begin
        q = way_serial[set][way];
        return 1'b1;
      end
    end
    q = -1;
    return 1'b0;
  endfunction

  // A way more than one lap old is treated as empty: whether the age sweep has cleared it
  // yet changes which way the entry lands in, but nothing that the ports can see.
  function automatic void index_update(logic [33:0] address, int serial);
    int set;
    int way;
    set = set_of(address);
    for (way = 0; way < 2; way++) begin
      if (fresh(set, way, serial) && way_tag[set][way] == tag_of(address)) begin
        way_serial[set][way] = serial;
        return;
      end
    end
    if (!fresh(set, 0, serial)) begin
      way = 0;
    end else if (!fresh(set, 1, serial)) begin
      way = 1;
    end else begin
      way = way_serial[set][0] <= way_serial[set][1] ? 0 : 1;
    end
    way_valid[set][way] = 1'b1;
    way_tag[set][way] = tag_of(address);
    way_serial[set][way] = serial;
  endfunction

  function automatic logic [33:0] log_at(int serial);
    return epoch_at(log, serial);
  endfunction

  // FILTER WINDOW
  // A word skipped by a stream must have matched the filter when it was a candidate. That
  // happened after the stream's previous request or confirmation, so the address must be
  // among the sends from 32 before that event up to now.
  function automatic bit droppable(logic [33:0] address, int sends_before);
    int first;
    first = sends_before - FILTER_DEPTH;
    if (first < sends_dropped) begin
      first = sends_dropped;
    end
    for (int i = sends_total - 1; i >= first; i--) begin
      if (sends[i - sends_dropped] == address) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit in_filter(logic [33:0] address);
    int first;
    first = sends_total - FILTER_DEPTH;
    if (first < sends_dropped) begin
      first = sends_dropped;
    end
    for (int i = sends_total - 1; i >= first; i--) begin
      if (sends[i - sends_dropped] == address) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void record_send(logic [33:0] address);
    sends.push_back(address);
    sends_total++;
    if (sends.size() > 4096) begin
      void'(sends.pop_front());
      sends_dropped++;
    end
  endfunction

  // WINDOW OF A STREAM
  // Highest read pointer the stream can have: it reads only while its budget covers more
  // words than it holds, and a word that the filter drops does not use budget.
  function automatic int read_limit(stream_record s);
    int budget;
    int p;
    budget = s.granted_hi - s.sent;
    p = s.next;
    while (p < epoch_head(s.log) && budget > 0) begin
      if (!droppable(epoch_at(s.log, p), s.sends_before)) begin
        budget--;
      end
      p++;
    end
    return p;
  endfunction

  // CREDITS HELD
  // The queue reports each cycle how many requests it holds and when it returns the next
  // credit. With all 8 held, nothing is between the issue register and the port, and no
  // candidate can enter the issue register until a credit comes back.
  function automatic void credit_state(int cycle, int held, int next_return);
    if (held == CREDIT_LIMIT && outstanding != CREDIT_LIMIT) begin
      credits_out_since = cycle;
    end
    outstanding = held;
    credit_free_at = next_return;
  endfunction

  function automatic bit credits_held(int cycle);
    return outstanding == CREDIT_LIMIT && credit_free_at > cycle + DECISION_SLACK;
  endfunction

  // READ POINTER
  // A stream reads in order into its two lookahead entries while its budget covers more
  // words than it holds. With its budget used up it holds nothing, so the pointer is the
  // next word expected at the port. While the credits are held it keeps what it has read,
  // so once its reads are done the pointer is that word plus the least of 2, its budget
  // and the words left before the head.
  function automatic bit pointer_known(stream_record s, int cycle, output int pointer);
    int budget;
    int held;
    pointer = -1;
    if (!s.valid || s.loose || s.granted_lo != s.granted_hi || s.lost_allowance != 0) begin
      return 1'b0;
    end
    budget = s.granted_hi - s.sent;
    if (budget <= 0) begin
      pointer = s.next;
      return 1'b1;
    end
    if (!credits_held(cycle) || cycle - credits_out_since < SETTLE_CYCLES || cycle - last_trigger_cycle < SETTLE_CYCLES) begin
      return 1'b0;
    end
    held = budget < 2 ? budget : 2;
    if (held > epoch_head(s.log) - s.next) begin
      held = epoch_head(s.log) - s.next;
    end
    for (int p = s.next; p < s.next + held; p++) begin
      if (droppable(epoch_at(s.log, p), s.sends_before)) begin
        return 1'b0;
      end
    end
    pointer = s.next + held;
    return 1'b1;
  endfunction

  // The window runs upward from the start to the pointer, the start included and the
  // pointer not, counting positions modulo 4096. Its length is the words read modulo
  // 4096, so it empties each time a stream has read another 4,096 words.
  function automatic bit window_holds(int start, int pointer, int q);
    int length;
    int offset;
    length = (pointer - start) % LOG_DEPTH;
    offset = ((q - start) % LOG_DEPTH + LOG_DEPTH) % LOG_DEPTH;
    return offset < length;
  endfunction

  // 1 inside the window, 0 outside, -1 either. Where the pointer is not known it lies
  // between the next word expected at the port and the highest it can have reached. Within
  // one lap the window only grows with the pointer, so the two ends decide. A range that
  // reaches a whole lap empties the window on the way, and every pointer of a short range
  // is tried.
  function automatic int in_window(stream_record s, int q, int cycle);
    int pointer;
    int highest;
    int holding;
    if (pointer_known(s, cycle, pointer)) begin
      return window_holds(s.start, pointer, q);
    end
    highest = s.loose ? epoch_head(s.log) : read_limit(s);
    if ((highest - s.start) / LOG_DEPTH != (s.next - s.start) / LOG_DEPTH) begin
      if (highest - s.next > 16) begin
        return -1;
      end
      holding = 0;
      for (int p = s.next; p <= highest; p++) begin
        holding += window_holds(s.start, p, q);
      end
      return holding == 0 ? 0 : (holding == highest - s.next + 1 ? 1 : -1);
    end
    if (window_holds(s.start, s.next, q)) begin
      return 1;
    end
    if (!window_holds(s.start, highest, q)) begin
      return 0;
    end
    return -1;
  endfunction

  // TRIGGER DECISION
  function automatic decision_t decide(logic [41:0] word, int cycle);
    decision_t d;
    logic [33:0] address;
    logic [1:0] kind;
    int tag;
    int victim;
    int uncertain_before;
    int best_degree_lo;
    int best_degree_hi;
    int lo;
    int hi;
    int count;

    address = word[33:0];
    tag = int'(word[38:34]);
    kind = word[40:39];
    d.parity_bad = ^word;
    d.kind_bad = !d.parity_bad && kind[1];
    d.good = !d.parity_bad && !d.kind_bad;
    d.action = ACT_NONE;
    d.stream = -1;
    d.certain = 1'b1;
    d.why = "";
    d.hit = 1'b0;
    d.q = -1;
    if (!d.good) begin
      return d;
    end
    d.hit = lookup(address, d.q);
    if (cycle - enable_changed <= DECISION_SLACK) begin
      d.certain = 1'b0;
      d.why = "enable written near the trigger";
      return d;
    end
    if (!enable) begin
      return d;
    end

    // Confirmation of the tagged stream
    if (kind == KIND_HIT && tag < stream_count) begin
      case (validity(tag, head, cycle))
        1: begin
          d.action = ACT_CONFIRM;
          d.stream = tag;
          return d;
        end
        -1: begin
          d.certain = 1'b0;
          d.why = $sformatf("tagged stream %0d is at its idle limit", tag);
          return d;
        end
        default: ;
      endcase
    end
    if (!d.hit) begin
      return d;
    end

    // Confirmation by the window
    for (int i = 0; i < stream_count; i++) begin
      int valid_now;
      int inside_window;
      valid_now = validity(i, head, cycle);
      if (valid_now == 0) begin
        continue;
      end
      inside_window = in_window(streams[i], d.q, cycle);
      if (inside_window == 0) begin
        continue;
      end
      if (inside_window == 1 && valid_now == 1) begin
        d.action = ACT_CONFIRM;
        d.stream = i;
        return d;
      end
      // either a confirmation or an allocation, which make_loose allows for
      d.action = ACT_ALLOCATE;
      d.certain = 1'b0;
      d.why = $sformatf("hit %0d may lie in the window of stream %0d (start %0d, next %0d)", d.q, i,
                        streams[i].start, streams[i].next);
      return d;
    end

    // Allocation
    d.action = ACT_ALLOCATE;
    for (int i = 0; i < stream_count; i++) begin
      int valid_now;
      valid_now = validity(i, head, cycle);
      if (valid_now == 0) begin
        d.stream = i;
        return d;
      end
      if (valid_now == -1) begin
        d.certain = 1'b0;
        d.why = $sformatf("stream %0d may have been freed", i);
        return d;
      end
    end
    // All valid: the lowest degree, then the oldest allocation or confirmation. With a
    // degree that a recent report may or may not have moved, the choice is not certain.
    best_degree_hi = 99;
    for (int i = 0; i < stream_count; i++) begin
      degree_range(streams[i], cycle, lo, hi);
      if (hi < best_degree_hi) begin
        best_degree_hi = hi;
      end
    end
    victim = -1;
    count = 0;
    best_degree_lo = 99;
    for (int i = 0; i < stream_count; i++) begin
      degree_range(streams[i], cycle, lo, hi);
      if (lo <= best_degree_hi) begin
        count++;
        if (lo != hi) begin
          d.certain = 1'b0;
        end
        if (victim < 0 || lo < best_degree_lo || (lo == best_degree_lo && streams[i].order < streams[victim].order)) begin
          victim = i;
          best_degree_lo = lo;
        end
      end
    end
    for (int i = 0; i < stream_count; i++) begin
      degree_range(streams[i], cycle, lo, hi);
      if (lo <= best_degree_hi && lo != best_degree_lo) begin
        d.certain = 1'b0;
      end
    end
    d.stream = victim;
    if (!d.certain) begin
      d.why = "the victim by degree is not certain";
    end
    return d;
  endfunction

  function automatic void degree_range(stream_record s, int cycle, output int lo, output int hi);
    if (!s.degree_known || s.loose) begin
      lo = 1;
      hi = MAX_DEGREE;
    end else if (cycle - s.degree_changed <= DECISION_SLACK) begin
      lo = s.degree < s.degree_before ? s.degree : s.degree_before;
      hi = s.degree > s.degree_before ? s.degree : s.degree_before;
    end else begin
      lo = s.degree;
      hi = s.degree;
    end
  endfunction

  // TRIGGER TAKEN
  function automatic decision_t trigger(logic [41:0] word, int cycle);
    decision_t d;
    int serial;
    d = decide(word, cycle);
    if (d.parity_bad) begin
      counter_add(trig_parity, cycle);
      return d;
    end
    if (d.kind_bad) begin
      counter_add(trig_kind, cycle);
      return d;
    end
    serial = head;
    last_trigger_cycle = cycle;
    log.words.push_back(word[33:0]);
    index_update(word[33:0], serial);
    head++;
    counter_add(triggers, cycle);
    if (!d.certain) begin
      ambiguous++;
      stats_slack++;
      notes.push_back($sformatf("cycle %0d: trigger %h outcome not certain: %s", cycle, word[33:0], d.why));
      make_loose(d, serial, cycle);
    end else if (d.action == ACT_CONFIRM) begin
      confirm(d.stream, serial, cycle);
    end else if (d.action == ACT_ALLOCATE) begin
      allocate(d.stream, d.q + 1, serial, cycle);
    end
    if (d.action != ACT_NONE) begin
      decision_cycles.push_back(cycle);
      if (decision_cycles.size() > 8) begin
        void'(decision_cycles.pop_front());
      end
      if (bist_running && cycle - bist_start_cycle <= DRAIN_CYCLES) begin
        stats_slack++;
      end
    end
    free_idle(head, cycle);
    return d;
  endfunction

  // After a decision that the ports cannot settle, every stream it may have touched is
  // checked only loosely (its requests must still be log words in order) until a reset.
  function automatic void make_loose(decision_t d, int serial, int cycle);
    int free;
    for (int i = 0; i < stream_count; i++) begin
      if (streams[i].valid) begin
        streams[i].loose = 1'b1;
      end
    end
    if (d.hit && d.action != ACT_NONE) begin
      free = -1;
      for (int i = 0; i < stream_count; i++) begin
        if (!streams[i].valid) begin
          free = i;
          break;
        end
      end
      if (free >= 0) begin
        allocate(free, d.q + 1, serial, cycle);
        streams[free].loose = 1'b1;
        counter_add(allocations, cycle, -1);
      end
    end
  endfunction

  function automatic void confirm(int number, int serial, int cycle);
    stream_record s;
    int lo;
    int hi;
    int budget_lo;
    int budget_hi;
    int in_flight;
    int add_lo;
    int add_hi;
    s = streams[number];
    degree_range(s, cycle, lo, hi);
    budget_hi = s.granted_hi - s.sent;
    in_flight = s.next >= head ? 0 : (budget_hi < SEND_SLACK ? budget_hi : SEND_SLACK);
    if (cycle - s.last_event > 2 * RETIRE_CYCLES && s.next < head && read_limit(s) <= s.next) begin
      in_flight = 0;
    end
    if (credits_held(cycle)) begin
      in_flight = 0;
    end
    budget_lo = s.granted_lo - s.sent - in_flight;
    if (budget_lo < 0) begin
      budget_lo = 0;
    end
    // Every unit not yet sent counts against the cap, those of words already read into the
    // lookahead included.
    add_lo = MAX_DEGREE - budget_hi < lo ? MAX_DEGREE - budget_hi : lo;
    add_hi = MAX_DEGREE - budget_lo < hi ? MAX_DEGREE - budget_lo : hi;
    if (add_lo < 0) begin
      add_lo = 0;
    end
    if (add_hi < 0) begin
      add_hi = 0;
    end
    s.granted_lo += add_lo;
    s.granted_hi += add_hi;
    s.touched = serial;
    s.order = ++order_count;
    s.confirmed_at = cycle;
    s.confirm_degree = s.degree;
    // A stream with budget left may have read and dropped words before this confirmation,
    // so only a stream that had used up its budget starts its filter window here.
    if (cycle > s.last_event && budget_hi <= 0) begin
      s.last_event = cycle;
      s.sends_before = sends_total;
    end
    counter_add(confirmations, cycle);
  endfunction

  function automatic void allocate(int number, int start, int serial, int cycle);
    stream_record s;
    int lo;
    int hi;
    retire(number, cycle + RETIRE_CYCLES);
    s = streams[number];
    s.valid = 1'b1;
    s.log = log;
    s.start = start;
    s.next = start;
    s.sent = 0;
    lo = initial_degree();
    hi = lo;
    if (cycle - degree_register_changed <= DECISION_SLACK) begin
      int other;
      other = int'(degree_register_before[14:12]) + 1;
      lo = other < lo ? other : lo;
      hi = other > hi ? other : hi;
      s.degree_known = lo == hi;
    end
    s.granted_lo = lo;
    s.granted_hi = hi;
    s.degree = hi;
    s.degree_before = lo;
    s.degree_changed = cycle;
    s.useful = 0;
    s.useless = 0;
    s.reports = 0;
    s.touched = serial;
    s.order = ++order_count;
    s.born = cycle;
    s.confirmed_at = -1000;
    s.last_event = cycle;
    s.sends_before = sends_total;
    s.lost_allowance = 0;
    counter_add(allocations, cycle);
  endfunction

  // REPORT
  function automatic void report(logic [7:0] word, int cycle);
    stream_record s;
    int number;
    int degree_was;
    int interval;
    bit raise;
    bit lower;
    if (^word) begin
      counter_add(rpt_parity, cycle);
      return;
    end
    if (word[6:5] == 2'b11) begin
      counter_add(rpt_kind, cycle);
      return;
    end
    number = int'(word[4:0]);
    if (number >= stream_count) begin
      return;
    end
    s = streams[number];
    if (!s.valid) begin
      foreach (retiring[i]) begin
        if (retiring[i].number == number && cycle - (retiring[i].retire_until - RETIRE_CYCLES) <= DECISION_SLACK) begin
          notes.push_back($sformatf("cycle %0d: report to stream %0d as it was freed", cycle, number));
        end
      end
      return;
    end
    if (validity(number, head, cycle) == -1 || cycle - s.born <= DECISION_SLACK) begin
      s.degree_known = 1'b0;
      notes.push_back($sformatf("cycle %0d: report to stream %0d at its allocation or idle limit", cycle, number));
    end
    degree_was = s.degree;
    raise = 1'b0;
    lower = 1'b0;
    case (word[6:5])
      REPORT_USEFUL: s.useful = s.useful < 15 ? s.useful + 1 : 15;
      REPORT_LATE: begin
        s.useful = s.useful < 15 ? s.useful + 1 : 15;
        if (!late_hold && s.degree < MAX_DEGREE) begin
          s.degree++;
        end
      end
      default: s.useless = s.useless < 15 ? s.useless + 1 : 15;
    endcase
    s.reports++;
    interval = report_interval();
    if (cycle - degree_register_changed <= DECISION_SLACK) begin
      s.degree_known = 1'b0;
    end
    if (s.reports >= interval) begin
      if (s.useful >= int'(degree_register[7:4])) begin
        raise = 1'b1;
      end else if (s.useless >= int'(degree_register[11:8])) begin
        lower = 1'b1;
      end
      if (raise && s.degree < MAX_DEGREE) begin
        s.degree++;
      end
      if (lower && s.degree > 1) begin
        s.degree--;
      end
      s.useful = 0;
      s.useless = 0;
      s.reports = 0;
    end
    if (s.degree != degree_was) begin
      // A confirmation just before may have added either degree.
      if (cycle - s.confirmed_at <= DECISION_SLACK) begin
        if (s.degree > s.confirm_degree) begin
          s.granted_hi += s.degree - s.confirm_degree;
        end else begin
          s.granted_lo -= s.confirm_degree - s.degree;
          if (s.granted_lo < s.sent) begin
            s.granted_lo = s.sent;
          end
        end
      end
      s.degree_before = degree_was;
      s.degree_changed = cycle;
    end
  endfunction

  // REQUEST SEEN AT THE PORT
  function automatic void prefetch(logic [38:0] word, int cycle);
    logic [33:0] address;
    int number;
    stream_record s;
    bit matched;
    address = word[33:0];
    number = int'(word[38:34]);
    counter_add(prefetches, cycle);
    if (in_filter(address)) begin
      error(cycle, $sformatf("request %h of stream %0d repeats one of the last 32 requests sent", address, number));
    end
    if (number >= stream_count) begin
      error(cycle, $sformatf("request %h names stream %0d of %0d", address, number, stream_count));
      record_send(address);
      return;
    end
    if (!enable && cycle - enable_changed > DRAIN_CYCLES) begin
      error(cycle, $sformatf("request %h sent while CTRL.enable is 0", address));
    end
    if (bist_running && cycle - bist_start_cycle > DRAIN_CYCLES) begin
      error(cycle, $sformatf("request %h sent during MBIST", address));
    end
    matched = 1'b0;
    for (int i = 0; i < retiring.size(); i++) begin
      if (retiring[i].number == number && retiring[i].retire_until >= cycle &&
          match(retiring[i], address, cycle, 1'b1)) begin
        matched = 1'b1;
        break;
      end
    end
    if (!matched) begin
      s = streams[number];
      if (!s.valid) begin
        error(cycle, $sformatf("request %h from stream %0d, which is not valid", address, number));
      end else if (!match(s, address, cycle, 1'b0)) begin
        error(cycle, $sformatf("request %h from stream %0d: expected the log word %h at position %0d (start %0d)",
                               address, number, epoch_at(s.log, s.next), s.next, s.start));
      end
    end
    record_send(address);
    prune_retiring(cycle);
  endfunction

  function automatic void prune_retiring(int cycle);
    for (int i = retiring.size() - 1; i >= 0; i--) begin
      if (retiring[i].retire_until < cycle) begin
        retiring.delete(i);
      end
    end
  endfunction

  // The request must be the stream's next log word, after any words that the filter
  // dropped or that a link reset discarded.
  function automatic bit match(stream_record s, logic [33:0] address, int cycle, bit quiet);
    int p;
    int skipped;
    int allowance;
    if (s.loose) begin
      for (p = s.next; p < epoch_head(s.log) && p < s.next + 64; p++) begin
        if (epoch_at(s.log, p) == address) begin
          s.next = p + 1;
          s.sent++;
          s.last_event = cycle;
          s.sends_before = sends_total;
          return 1'b1;
        end
      end
      for (p = s.start; p < s.next; p++) begin
        if (epoch_at(s.log, p) == address) begin
          return 1'b1;
        end
      end
      return quiet ? 1'b0 : log_contains(s.log, address);
    end
    p = s.next;
    skipped = 0;
    allowance = s.lost_allowance;
    while (p < epoch_head(s.log) && skipped < 256) begin
      if (epoch_at(s.log, p) == address) begin
        break;
      end
      if (droppable(epoch_at(s.log, p), s.sends_before)) begin
        skipped++;
      end else if (allowance > 0) begin
        allowance--;
        skipped++;
      end else begin
        return 1'b0;
      end
      p++;
    end
    if (p >= epoch_head(s.log) || epoch_at(s.log, p) != address) begin
      return 1'b0;
    end
    counter_add(drops, cycle, skipped - (s.lost_allowance - allowance));
    if (trace_drops && skipped > 0) $display("TRACE %0d model drops %0d for stream %0d before position %0d", cycle, skipped, s.number, p);
    s.lost_allowance = allowance;
    s.next = p + 1;
    s.sent++;
    if (s.first_cycle < 0) begin
      s.first_cycle = cycle;
    end
    if (s.sent > s.granted_hi && !quiet) begin
      error(cycle, $sformatf("stream %0d sent %0d requests on a budget of at most %0d", s.number, s.sent,
                             s.granted_hi));
    end
    s.last_event = cycle;
    s.sends_before = sends_total;
    return 1'b1;
  endfunction

  function automatic bit log_contains(log_epoch words, logic [33:0] address);
    foreach (words.words[i]) begin
      if (words.words[i] == address) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // QUIET POINT
  // No trigger, report or request for a while and credits free: every stream must have
  // sent all its budget allows before the head, apart from words the filter drops.
  function automatic void settle(int cycle);
    // Idle streams: the counting point is settled by now, so the spec's rule holds exactly.
    quiet_head = head;
    for (int i = 0; i < stream_count; i++) begin
      if (streams[i].valid && idle_limit != 0 && head - streams[i].touched - 1 >= idle_limit &&
          cycle - idle_limit_changed > DECISION_SLACK) begin
        retire(i, cycle);
      end
    end
    for (int i = 0; i < stream_count; i++) begin
      stream_record s;
      int budget_lo;
      int budget_hi;
      int p;
      int skipped;
      s = streams[i];
      if (!s.valid || s.loose) begin
        continue;
      end
      budget_lo = s.granted_lo - s.sent;
      budget_hi = s.granted_hi - s.sent;
      if (budget_lo < 0) begin
        budget_lo = 0;
      end
      p = s.next;
      skipped = 0;
      while (p < epoch_head(s.log) && droppable(epoch_at(s.log, p), s.sends_before)) begin
        p++;
        skipped++;
      end
      if (p < epoch_head(s.log) && budget_lo > 0) begin
        error(cycle, $sformatf("stream %0d stopped at position %0d (word %h) with %0d budget left and %0d words before the epoch_head(s.log)",
                               i, p, epoch_at(s.log, p), budget_lo, epoch_head(s.log) - p));
        s.granted_lo = s.sent;
        s.granted_hi = s.sent;
        continue;
      end
      if (p < epoch_head(s.log)) begin
        // Words left to read, so the budget is used up and the skipped words were dropped
        // only if budget was left for them.
        s.granted_lo = s.sent;
        s.granted_hi = s.sent;
        if (skipped > 0 && budget_hi > 0) begin
          drops_possible += skipped;
        end
      end else if (skipped > 0) begin
        if (budget_lo > 0) begin
          if (trace_drops) $display("TRACE %0d model tail drops %0d for stream %0d", cycle, skipped, i);
          counter_add(drops, cycle, skipped);
          s.next = p;
        end else if (budget_hi > 0) begin
          drops_possible += skipped;
        end
      end
      s.lost_allowance = 0;
    end
    for (int i = 0; i < MAX_STREAMS; i++) begin
      streams[i].lost_allowance = 0;
    end
    retiring.delete();
  endfunction

  bit stream_mask_exact;
  int quiet_head = -1;                // head at the last quiet point
  bit trace_drops = 1'b0;

  function automatic logic [23:0] stream_mask();
    logic [23:0] mask;
    mask = '0;
    stream_mask_exact = 1'b1;
    for (int i = 0; i < stream_count && i < 24; i++) begin
      if (streams[i].valid) begin
        mask = mask | (24'h1 << i);
        if (validity(i, head, 1 << 30) == -1 && (head != quiet_head || streams[i].loose)) begin
          stream_mask_exact = 1'b0;
        end
      end
    end
    return mask;
  endfunction

  // RESETS
  function automatic void engine_reset(int cycle);
    engine_reset_cycle = cycle;
    engine_in_reset = 1'b1;
    restart_engine(cycle + 2);
    registers_to_defaults(cycle);
    clear_statistics(cycle);
    bist_running = 1'b0;
    bist_done = 1'b0;
    bist_fail = '0;
    foreach (cfg_pending[i]) begin
      if (!cfg_pending[i].cut) begin
        cfg_pending[i].cut = 1'b1;
        cfg_pending[i].cut_cycle = cycle;
      end
    end
  endfunction

  // Requests sent before the reset already entered the filter.
  function automatic void engine_release(int cycle);
    engine_release_cycle = cycle;
    engine_in_reset = 1'b0;
    clear_filter();
    retiring.delete();
    registers_to_defaults(cycle);
    clear_statistics(cycle);
  endfunction

  function automatic void link_reset(int cycle);
    link_reset_cycle = cycle;
    for (int i = 0; i < stream_count; i++) begin
      if (streams[i].valid) begin
        streams[i].lost_allowance += 2;
        streams[i].granted_lo -= 2;
        if (streams[i].granted_lo < streams[i].sent) begin
          streams[i].granted_lo = streams[i].sent;
        end
      end
    end
  endfunction

  function automatic void cfg_link_reset(int cycle);
    foreach (cfg_pending[i]) begin
      if (!cfg_pending[i].link_reset) begin
        cfg_pending[i].link_reset = 1'b1;
        cfg_pending[i].link_reset_cycle = cycle;
      end
    end
  endfunction

  function automatic void cfg_link_release(int cycle);
    for (int i = cfg_pending.size() - 1; i >= 0; i--) begin
      if (cfg_pending[i].link_reset) begin
        cfg_pending.delete(i);
      end
    end
  endfunction

  // MBIST
  // A trigger taken just before the start write may or may not confirm or allocate before
  // the engine invalidates its streams; the statistics allow either.
  function automatic void bist_begin(int cycle);
    foreach (decision_cycles[i]) begin
      if (decision_cycles[i] >= cycle - DECISION_SLACK) begin
        stats_slack++;
      end
    end
    bist_running = 1'b1;
    bist_done = 1'b0;
    bist_fail = '0;
    bist_start_cycle = cycle;
    restart_engine(cycle + DRAIN_CYCLES);
  endfunction

  function automatic void bist_finish(int cycle);
    bist_running = 1'b0;
    bist_done = 1'b1;
    bist_fail = bist_expected;
    restart_engine(cycle);
    retiring.delete();
    clear_filter();
  endfunction

  // CONFIGURATION REQUESTS
  function automatic cfg_request cfg_header(logic [31:0] header_beat, logic [31:0] data_beat, int cycle);
    cfg_request r;
    r = new_request(header_beat, data_beat, ++cfg_numbers);
    r.head_cycle = cycle;
    if (engine_in_reset) begin
      r.cut = 1'b1;
      r.cut_cycle = cycle;
    end
    cfg_pending.push_back(r);
    if (!r.has_data) begin
      cfg_last_beat(r, cycle);
    end
    return r;
  endfunction

  function automatic void cfg_data(cfg_request r, int cycle);
    r.data_taken = 1'b1;
    if (engine_in_reset && !r.cut) begin
      r.cut = 1'b1;
      r.cut_cycle = cycle;
    end
    cfg_last_beat(r, cycle);
  endfunction

  function automatic int request_code(logic [31:0] header_beat, logic [31:0] data_beat);
    int index;
    index = int'(header_beat[7:0]);
    if (header_beat[31]) begin
      return ERR_OPCODE;
    end
    if (header_beat[29:8] != 0) begin
      return ERR_RESERVED_BITS;
    end
    if (index >= REG_COUNT) begin
      return ERR_UNMAPPED;
    end
    if (header_beat[31:30] == OP_WRITE) begin
      if (!register_writable(index)) begin
        return ERR_READ_ONLY;
      end
      if (register_width(index) < 32 && (data_beat >> register_width(index)) != 0) begin
        return ERR_WIDTH;
      end
    end
    return 0;
  endfunction

  // The last beat is taken: decide the outcome and carry out a good write.
  function automatic void cfg_last_beat(cfg_request r, int cycle);
    int index;
    r.last_cycle = cycle;
    r.code = request_code(r.head, r.data);
    if (r.cut) begin
      // the lowest code of all causes, the reset being the last
      if (r.code == 0) begin
        r.code = ERR_RESET;
      end
      return;
    end
    index = int'(r.head[7:0]);
    if (r.code != 0 || r.head[31:30] != OP_WRITE) begin
      return;
    end
    case (index)
      REG_CTRL: begin
        if (enable != r.data[0]) begin
          enable = r.data[0];
          enable_changed = cycle;
        end
        late_hold = r.data[1];
      end
      REG_DEGREE: begin
        degree_register_before = degree_register;
        degree_register = r.data[14:0];
        degree_register_changed = cycle;
        // With more reports counted than the new interval, when the next evaluation comes is
        // not specified.
        for (int i = 0; i < MAX_STREAMS; i++) begin
          if (streams[i].valid && streams[i].reports >= report_interval()) begin
            streams[i].degree_known = 1'b0;
          end
        end
      end
      REG_STREAM_IDLE: begin
        idle_limit = int'(r.data[11:0]);
        idle_limit_changed = cycle;
      end
      REG_BIST_CTRL: begin
        if (r.data[0] && !bist_running) begin
          bist_begin(cycle);
        end
      end
      REG_TRIG_ERRORS: begin
        counter_clear(trig_parity, cycle);
        counter_clear(trig_kind, cycle);
      end
      REG_RPT_ERRORS: begin
        counter_clear(rpt_parity, cycle);
        counter_clear(rpt_kind, cycle);
      end
      REG_CFG_ERRORS: counter_clear(cfg_errors, cycle);
      default: ;
    endcase
  endfunction

  function automatic int saturate(int value);
    return value > 4095 ? 4095 : value;
  endfunction

  // Range check of a statistic between the header and the response.
  function automatic string counter_check(counter_track c, int low_cycle, int high_cycle, int got, int extra_low,
                                int extra_high, int modulo_bits = 24);
    int lo;
    int hi;
    lo = counter_at(c, low_cycle) - extra_low;
    hi = counter_at(c, high_cycle) + extra_high;
    if (modulo_bits == 24) begin
      if (lo < 0) begin
        lo = 0;
      end
      if (got < lo || got > hi) begin
        return $sformatf("read %0d, expected %0d to %0d", got, lo, hi);
      end
    end
    return "";
  endfunction

  function automatic string saturating_check(counter_track c, int low_cycle, int high_cycle, int got);
    int lo;
    int hi;
    lo = saturate(counter_at(c, low_cycle));
    hi = saturate(counter_at(c, high_cycle));
    if (got < lo || got > hi) begin
      return $sformatf("read %0d, expected %0d to %0d", got, lo, hi);
    end
    return "";
  endfunction

  // Check one response beat against the oldest pending request; "" when it is right.
  // quiet says that no port event happened near the request, so statistics are exact.
  function automatic string cfg_response(logic [31:0] beat, int cycle, bit quiet);
    cfg_request r;
    string why;
    logic [23:0] value;
    int index;
    int low_cycle;
    bit may_be_normal;
    logic [23:0] expected_mask;
    logic [23:0] allowed_mask;
    if (cfg_pending.size() == 0) begin
      return $sformatf("response %h with no request waiting", beat);
    end
    r = cfg_pending[0];
    if (r.link_reset && cycle - r.link_reset_cycle > 1) begin
      return $sformatf("response %h to request %s cut by cfg_rst_n", beat, request_text(r));
    end
    if (r.last_cycle < 0) begin
      return $sformatf("response %h before the data beat of request %s", beat, request_text(r));
    end
    if (cycle <= r.last_cycle) begin
      return $sformatf("response %h in the cycle of the last beat of request %s", beat, request_text(r));
    end
    void'(cfg_pending.pop_front());
    if (beat[31:30] == STATUS_ERROR) begin
      counter_add(cfg_errors, cycle);
    end
    may_be_normal = !r.cut || (r.code != ERR_RESET && cycle - r.cut_cycle <= 2);
    if (r.cut && r.code != 0 && r.code != ERR_RESET) begin
      // another cause has a lower code than the reset
      return beat == {STATUS_ERROR, 6'(r.code), 24'h0} ? "" :
             $sformatf("request %s cut by rst_n: response %h, expected error %0d", request_text(r), beat, r.code);
    end
    if (r.cut && beat == {STATUS_ERROR, 6'(ERR_RESET), 24'h0}) begin
      return "";
    end
    if (r.cut && !may_be_normal) begin
      return $sformatf("response %h to request %s cut by rst_n, expected error 6", beat, request_text(r));
    end
    if (r.cut) begin
      // Answered just as the reset came: the register values were those before it.
      if (r.code != 0) begin
        return beat == {STATUS_ERROR, 6'(r.code), 24'h0} ? "" :
               $sformatf("request %s cut by rst_n: response %h, expected error %0d or 6", request_text(r), beat, r.code);
      end
      return beat[31:24] == {r.head[31:30] == OP_WRITE ? STATUS_WRITE : STATUS_READ, 6'h0} ? "" :
             $sformatf("request %s cut by rst_n: response %h", request_text(r), beat);
    end
    if (!r.cut && cycle - r.last_cycle > 3) begin
      why = $sformatf("response to request %s came %0d cycles after its last beat (at most 3); ", request_text(r),
                      cycle - r.last_cycle);
    end else begin
      why = "";
    end
    if (r.code != 0) begin
      if (beat != {STATUS_ERROR, 6'(r.code), 24'h0}) begin
        return {why, $sformatf("request %s: response %h, expected error %0d", request_text(r), beat, r.code)};
      end
      return why;
    end
    index = int'(r.head[7:0]);
    if (r.head[31:30] == OP_WRITE) begin
      if (beat != {STATUS_WRITE, 30'h0}) begin
        return {why, $sformatf("request %s: response %h, expected write done", request_text(r), beat)};
      end
      return why;
    end
    if (beat[31:24] != {STATUS_READ, 6'h0}) begin
      return {why, $sformatf("request %s: response %h, expected read done", request_text(r), beat)};
    end
    value = beat[23:0];
    low_cycle = quiet ? cycle : r.head_cycle - COUNTER_SLACK;
    case (index)
      REG_ID: if (value != 24'h545046) return {why, $sformatf("ID read %h", value)};
      REG_PARAM: begin
        if (value[23:5] != {5'd0, 6'd32, 3'd4, 5'd16} || value[4:0] < 12 || value[4:0] > 24) begin
          return {why, $sformatf("PARAM read %h", value)};
        end
        stream_count = int'(value[4:0]);
      end
      REG_CTRL: if (value != 24'({late_hold, enable})) return {why, $sformatf("CTRL read %h, expected %h", value, {late_hold, enable})};
      REG_DEGREE: if (value != 24'(degree_register)) return {why, $sformatf("DEGREE read %h, expected %h", value, degree_register)};
      REG_STREAM_IDLE: if (value != 24'(idle_limit)) return {why, $sformatf("STREAM_IDLE read %h, expected %h", value, idle_limit)};
      REG_BIST_CTRL: if (value != 0) return {why, $sformatf("BIST_CTRL read %h", value)};
      REG_BIST_STATUS: return {why, bist_status_check(value, cycle)};
      REG_TRIG_ERRORS: begin
        string a;
        string b;
        a = saturating_check(trig_parity, low_cycle, cycle, int'(value[11:0]));
        b = saturating_check(trig_kind, low_cycle, cycle, int'(value[23:12]));
        if (a != "" || b != "") return {why, "TRIG_ERRORS parity ", a, " kind ", b};
      end
      REG_RPT_ERRORS: begin
        string a;
        string b;
        a = saturating_check(rpt_parity, low_cycle, cycle, int'(value[11:0]));
        b = saturating_check(rpt_kind, low_cycle, cycle, int'(value[23:12]));
        if (a != "" || b != "") return {why, "RPT_ERRORS parity ", a, " kind ", b};
      end
      REG_CFG_ERRORS: begin
        string a;
        a = saturating_check(cfg_errors, low_cycle, cycle - 1, int'(value));
        if (value[23:12] != 0 || a != "") return {why, "CFG_ERRORS ", a};
      end
      REG_TRIGGERS: begin
        string a;
        a = counter_check(triggers, low_cycle, cycle, int'(value), 0, 0);
        if (a != "") return {why, "TRIGGERS ", a};
      end
      REG_PREFETCHES: begin
        string a;
        a = counter_check(prefetches, low_cycle, cycle, int'(value), 0, quiet ? 0 : 2);
        if (a != "") return {why, "PREFETCHES ", a};
      end
      REG_FILTER_DROPS: begin
        string a;
        a = counter_check(drops, low_cycle, cycle, int'(value), 0, drops_possible + (quiet ? 0 : busy_drop_slack));
        if (a != "") return {why, "FILTER_DROPS ", a};
      end
      REG_ALLOCATIONS: begin
        string a;
        a = counter_check(allocations, low_cycle, cycle, int'(value), stats_slack, stats_slack);
        if (a != "") return {why, "ALLOCATIONS ", a};
      end
      REG_CONFIRMATIONS: begin
        string a;
        a = counter_check(confirmations, low_cycle, cycle, int'(value), stats_slack, stats_slack);
        if (a != "") return {why, "CONFIRMATIONS ", a};
      end
      REG_CREDITS: begin
        if (quiet && value != 24'(CREDIT_LIMIT - outstanding)) begin
          return {why, $sformatf("CREDITS read %0d with %0d requests outstanding", value, outstanding)};
        end
        if (value > CREDIT_LIMIT) begin
          return {why, $sformatf("CREDITS read %0d", value)};
        end
      end
      REG_STREAMS: begin
        expected_mask = stream_mask();
        allowed_mask = stream_count >= 24 ? 24'hFFFFFF : (24'h1 << stream_count) - 1;
        if ((value & ~allowed_mask) != 0) return {why, $sformatf("STREAMS read %h beyond %0d streams", value, stream_count)};
        if (quiet && stream_mask_exact && ambiguous == 0 && value != expected_mask) begin
          return {why, $sformatf("STREAMS read %h, expected %h", value, expected_mask)};
        end
      end
      default: ;
    endcase
    return why;
  endfunction

  function automatic string bist_status_check(logic [23:0] value, int cycle);
    bit done;
    bit running;
    logic [19:0] fail;
    done = value[0];
    running = value[1];
    fail = value[21:2];
    if (value[23:22] != 0) begin
      return $sformatf("BIST_STATUS read %h", value);
    end
    if (bist_running) begin
      if (done && !running) begin
        if (fail != bist_expected) begin
          return $sformatf("BIST_STATUS done with fail flags %h, expected %h", fail, bist_expected);
        end
        return "";
      end
      if (running && !done && (fail & ~bist_expected) == 0) begin
        return "";
      end
      if (!running && !done && fail == 0 && cycle - bist_start_cycle <= DRAIN_CYCLES) begin
        return "";
      end
      return $sformatf("BIST_STATUS read %h while the test runs", value);
    end
    if (value[21:0] != {bist_fail, 1'b0, bist_done}) begin
      return $sformatf("BIST_STATUS read %h, expected %h", value, {bist_fail, 1'b0, bist_done});
    end
    return "";
  endfunction

endpackage
