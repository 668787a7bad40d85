package potto_mfi_ref;

  // sizes
  localparam int BEATS = 16;
  localparam int BANKS = 64;
  localparam int SETS = 256;
  localparam int CELL_WAYS = 4;
  localparam int OVERLAY_WAYS = 2;
  localparam int SLOTS = 8;
  localparam int COLUMN_GAP = 8;
  localparam int QUEUE_DEPTH = 12;
  localparam int LOG_ENTRIES = 512;
  localparam int READ_LATENCY_RESET = 40;
  localparam int COUNTER_MAX = 65535;
  localparam int MAX_DESCRIPTORS = 64;
  localparam bit [31:0] ID_VALUE = 32'h504D4649;

  // counters in register order
  localparam int PROTOCOL_ERRORS = 0;
  localparam int STALE_ENTRIES = 1;
  localparam int UNMATCHED_BURSTS = 2;
  localparam int REFUSED = 3;
  localparam int INJECTIONS = 4;
  localparam int QUEUE_OVERFLOW = 5;
  localparam int COUNTERS = 6;

  // register map
  localparam bit [15:0] ADDRESS_ID = 16'h0000;
  localparam bit [15:0] ADDRESS_STATUS = 16'h0004;
  localparam bit [15:0] ADDRESS_INJECT = 16'h0008;
  localparam bit [15:0] ADDRESS_LOG_COUNT = 16'h0020;
  localparam bit [15:0] ADDRESS_LOG_DROPPED = 16'h0024;
  localparam bit [15:0] ADDRESS_LOG_POP = 16'h0028;
  localparam bit [15:0] ADDRESS_LOG_DATA = 16'h0030;

  function automatic bit [15:0] latency_address(int subchannel);
    return 16'h0100 + 16'(subchannel) * 16'h0080;
  endfunction

  function automatic bit [15:0] counter_address(int subchannel, int counter);
    return 16'h0104 + 16'(subchannel) * 16'h0080 + 16'(counter) * 16'h0004;
  endfunction

  function automatic bit [15:0] overlay_clear_address(int subchannel);
    return 16'h011C + 16'(subchannel) * 16'h0080;
  endfunction

  // word 0 value, 1 mask, 2 control
  function automatic bit [15:0] range_address(int subchannel, int index, int word);
    return 16'h1000 + 16'(subchannel) * 16'h0400 + 16'(index) * 16'h0010 + 16'(word) * 16'h0004;
  endfunction

  // word 0 entry, 1 target
  function automatic bit [15:0] cell_address(int subchannel, int way, int set, int word);
    return 16'h4000 + 16'(subchannel) * 16'h2000 + 16'(way) * 16'h0800 + 16'(set) * 16'h0008 + 16'(word) * 16'h0004;
  endfunction

  // word 0 tag, 1 to 4 slot pairs
  function automatic bit [15:0] overlay_address(int subchannel, int way, int set, int word);
    return 16'h8000 + 16'(subchannel) * 16'h4000 + 16'(way) * 16'h2000 + 16'(set) * 16'h0020 + 16'(word) * 16'h0004;
  endfunction

  typedef enum int {
    CMD_NONE,
    CMD_ACT,
    CMD_READ,
    CMD_WRITE,
    CMD_MRR,
    CMD_MRW,
    CMD_PRE_BANK,
    CMD_PRE_ALL,
    CMD_PRE_SAME,
    CMD_REFRESH,
    CMD_OTHER
  } command_kind_t;

  typedef struct {
    command_kind_t kind;
    bit auto_precharge;
    bit error;
    bit target_error;
    bit spacing_error;
    bit closed_bank;
    int rank;
    int bank_group;
    int bank;
    int row;
    int column;
    int order;
    longint phase;
    bit [30:0] address;
  } command_t;

  // per beat masks, beat b in [40b+39:40b]
  typedef struct packed {
    bit [639:0] flip;
    bit [639:0] force_mask;
    bit [639:0] force_value;
  } corruption_t;

  typedef struct {
    longint stamp;
    int order;
    int alternatives;
    corruption_t first;
    corruption_t second;
    int tentative;
  } queue_entry_t;

  // value and care hold words 3..0; timestamp fields are judged apart
  typedef struct {
    int subchannel;
    longint cycle;
    bit loose;
    bit [127:0] value;
    bit [127:0] care;
    int tentative;
  } record_t;

  // address and hash

  function automatic bit [30:0] burst_address(int rank, int bank_group, int bank, int row, int column);
    bit [30:0] address;
    address[30] = rank[0];
    address[29:27] = bank_group[2:0];
    address[26:25] = bank[1:0];
    address[24:7] = row[17:0];
    address[6:0] = column[6:0];
    return address;
  endfunction

  function automatic int bank_index(int rank, int bank_group, int bank);
    return rank * 32 + bank_group * 4 + bank;
  endfunction

  function automatic bit [7:0] set_hash(bit [30:0] address, int way);
    bit [30:0] rotated;
    rotated = address;
    for (int i = 0; i < 7 * way; i++) begin
      rotated = {rotated[29:0], rotated[30]};
    end
    return rotated[7:0] ^ rotated[15:8] ^ rotated[23:16] ^ {1'b0, rotated[30:24]};
  endfunction

  // targets and slots share bits 14..0

  function automatic bit target_in_range(bit [15:0] target);
    if (target[14]) begin
      return target[9:4] < 10;
    end
    return target[9:4] < 40;
  endfunction

  function automatic bit [39:0] target_mask(bit [15:0] target);
    if (target[14]) begin
      return 40'hF << (4 * target[9:4]);
    end
    return 40'h1 << target[9:4];
  endfunction

  function automatic bit [39:0] target_pattern(bit [15:0] target);
    if (target[14]) begin
      return {36'h0, target[3:0]} << (4 * target[9:4]);
    end
    return {39'h0, target[0]} << target[9:4];
  endfunction

  function automatic corruption_t add_transient(corruption_t corruption, bit [15:0] target);
    int beat;
    bit [39:0] bits;
    beat = int'(target[13:10]);
    bits = target[14] ? target_pattern(target) : target_mask(target);
    corruption.flip[beat * 40 +: 40] = corruption.flip[beat * 40 +: 40] | bits;
    return corruption;
  endfunction

  // an earlier force keeps its bits
  function automatic corruption_t add_force(corruption_t corruption, bit [15:0] item);
    int beat;
    bit [39:0] mask;
    bit [39:0] free;
    beat = int'(item[13:10]);
    mask = target_mask(item);
    free = mask & ~corruption.force_mask[beat * 40 +: 40];
    corruption.force_value[beat * 40 +: 40] = corruption.force_value[beat * 40 +: 40] | (target_pattern(item) & free);
    corruption.force_mask[beat * 40 +: 40] = corruption.force_mask[beat * 40 +: 40] | mask;
    return corruption;
  endfunction

  function automatic bit [39:0] apply_beat(corruption_t corruption, int beat, bit [39:0] data);
    bit [39:0] flipped;
    flipped = data ^ corruption.flip[beat * 40 +: 40];
    return (flipped & ~corruption.force_mask[beat * 40 +: 40]) | corruption.force_value[beat * 40 +: 40];
  endfunction

  // arrival position of a logical beat for burst order c3:c2
  function automatic int arrival_beat(int logical, int order);
    return logical ^ (4 * order);
  endfunction

  function automatic bit [15:0] make_target(bit stuck, bit symbol, int beat, int position, int pattern);
    bit [15:0] target;
    target[15] = stuck;
    target[14] = symbol;
    target[13:10] = beat[3:0];
    target[9:4] = position[5:0];
    target[3:0] = pattern[3:0];
    return target;
  endfunction

  // command decoding

  // codes with ca1 low take two cycles
  function automatic command_kind_t opcode(bit [13:0] ca);
    if (!ca[1]) begin
      if (!ca[0]) begin
        return CMD_ACT;
      end
      if (ca[2]) begin
        case ({ca[3], ca[4]})
          2'b11: return CMD_READ;
          2'b10: return CMD_WRITE;
          2'b01: return CMD_MRR;
          default: return CMD_MRW;
        endcase
      end
      return CMD_MRW;
    end
    if (ca[0] && !ca[2]) begin
      case ({ca[3], ca[4]})
        2'b11: return CMD_PRE_BANK;
        2'b10: return ca[10] ? CMD_PRE_SAME : CMD_PRE_ALL;
        2'b01: return CMD_REFRESH;
        default: return CMD_OTHER;
      endcase
    end
    return CMD_OTHER;
  endfunction

  function automatic bit two_cycle(command_kind_t kind);
    return kind == CMD_ACT || kind == CMD_READ || kind == CMD_WRITE || kind == CMD_MRR || kind == CMD_MRW;
  endfunction

  function automatic bit column_command(command_kind_t kind);
    return kind == CMD_READ || kind == CMD_WRITE || kind == CMD_MRR;
  endfunction

  // encoders, {second cycle, first cycle}; filler fills the bits that no field uses

  function automatic bit [27:0] encode_act(int bank_group, int bank, int row, bit [27:0] filler);
    bit [13:0] first;
    bit [13:0] second;
    first = filler[13:0];
    first[0] = 1'b0;
    first[1] = 1'b0;
    first[5:2] = row[3:0];
    first[7:6] = bank[1:0];
    first[10:8] = bank_group[2:0];
    second[12:0] = row[16:4];
    second[13] = row[17];
    return {second, first};
  endfunction

  function automatic bit [27:0] encode_column(command_kind_t kind, int bank_group, int bank, int column, int order, bit auto_precharge, bit [27:0] filler);
    bit [13:0] first;
    bit [13:0] second;
    first = filler[13:0];
    second = filler[27:14];
    first[0] = 1'b1;
    first[1] = 1'b0;
    first[2] = 1'b1;
    case (kind)
      CMD_READ: first[4:3] = 2'b11;
      CMD_WRITE: first[4:3] = 2'b01;
      CMD_MRR: first[4:3] = 2'b10;
      default: first[4:3] = 2'b00;
    endcase
    first[7:6] = bank[1:0];
    first[10:8] = bank_group[2:0];
    second[1:0] = order[1:0];
    second[8:2] = column[6:0];
    second[10] = !auto_precharge;
    return {second, first};
  endfunction

  function automatic bit [13:0] encode_single(command_kind_t kind, int bank_group, int bank, bit [13:0] filler);
    bit [13:0] ca;
    ca = filler;
    case (kind)
      CMD_PRE_BANK: begin
        ca[4:0] = 5'b11011;
        ca[7:6] = bank[1:0];
        ca[10:8] = bank_group[2:0];
      end
      CMD_PRE_ALL: begin
        ca[4:0] = 5'b01011;
        ca[10] = 1'b0;
      end
      CMD_PRE_SAME: begin
        ca[4:0] = 5'b01011;
        ca[7:6] = bank[1:0];
        ca[10] = 1'b1;
      end
      CMD_REFRESH: begin
        ca[4:0] = 5'b10011;
      end
      default: begin
        ca[4:0] = 5'b11111;
      end
    endcase
    return ca;
  endfunction

  // Method locals carry the public pragma because the sign-off simulator can lose a write
  // to a local made before a method call in a nested block, unless the local is public.
  // bank state and decoding of one subchannel, one phase at a time
  class command_tracker;
    bit open [BANKS];
    int row [BANKS];
    bit pending;
    longint pending_phase;
    bit [1:0] pending_cs_n;
    bit [13:0] pending_ca;
    longint last_column;

    function new();
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < BANKS; i++) begin
        open[i] = 1'b0;
        row[i] = 0;
      end
      pending = 1'b0;
      pending_phase = 0;
      pending_cs_n = 2'b11;
      pending_ca = '0;
      last_column = -1000;
    endfunction

    function command_t empty_command();
      command_t command /*verilator public*/;
      command.kind = CMD_NONE;
      command.auto_precharge = 1'b0;
      command.error = 1'b0;
      command.target_error = 1'b0;
      command.spacing_error = 1'b0;
      command.closed_bank = 1'b0;
      command.rank = -1;
      command.bank_group = 0;
      command.bank = 0;
      command.row = 0;
      command.column = 0;
      command.order = 0;
      command.phase = 0;
      command.address = '0;
      return command;
    endfunction

    function command_t step(longint phase, bit [1:0] cs_n, bit [13:0] ca);
      command_t command /*verilator public*/;
      command = empty_command();
      if (pending) begin
        pending = 1'b0;
        return second_cycle(cs_n, ca);
      end
      if (cs_n == 2'b11) begin
        return command;
      end
      command.kind = opcode(ca);
      command.phase = phase;
      if (two_cycle(command.kind)) begin
        pending = 1'b1;
        pending_phase = phase;
        pending_cs_n = cs_n;
        pending_ca = ca;
        command.kind = CMD_NONE;
        return command;
      end
      command.bank_group = int'(ca[10:8]);
      command.bank = int'(ca[7:6]);
      for (int rank = 0; rank < 2; rank++) begin
        if (!cs_n[rank]) begin
          command.rank = rank;
          single_cycle(command.kind, rank, ca);
        end
      end
      return command;
    endfunction

    function void single_cycle(command_kind_t kind, int rank, bit [13:0] ca);
      case (kind)
        CMD_PRE_BANK: open[bank_index(rank, int'(ca[10:8]), int'(ca[7:6]))] = 1'b0;
        CMD_PRE_ALL: begin
          for (int i = 0; i < 32; i++) begin
            open[rank * 32 + i] = 1'b0;
          end
        end
        CMD_PRE_SAME: begin
          for (int group = 0; group < 8; group++) begin
            open[bank_index(rank, group, int'(ca[7:6]))] = 1'b0;
          end
        end
        default: begin
        end
      endcase
    endfunction

    function command_t second_cycle(bit [1:0] cs_n, bit [13:0] ca);
      command_t command /*verilator public*/;
      bit [1:0] target /*verilator public*/;
      int index /*verilator public*/;
      command = empty_command();
      command.kind = opcode(pending_ca);
      command.phase = pending_phase;
      command.bank_group = int'(pending_ca[10:8]);
      command.bank = int'(pending_ca[7:6]);
      if (command.kind == CMD_MRW) begin
        return command;
      end
      if (column_command(command.kind)) begin
        command.spacing_error = pending_phase - last_column < COLUMN_GAP;
        last_column = pending_phase;
      end
      target[0] = !pending_cs_n[0] && cs_n[0];
      target[1] = !pending_cs_n[1] && cs_n[1];
      if (target == 2'b00) begin
        command.error = 1'b1;
        command.target_error = 1'b1;
        return command;
      end
      // two targets: an error, but each rank of the DIMM executes the command
      if (target == 2'b11) begin
        command.error = 1'b1;
        command.target_error = 1'b1;
        for (int both = 0; both < 2; both++) begin
          index = bank_index(both, command.bank_group, command.bank);
          if (command.kind == CMD_ACT) begin
            open[index] = 1'b1;
            row[index] = int'({ca[13], ca[12:0], pending_ca[5:2]});
          end else if (column_command(command.kind) && command.kind != CMD_MRR && !ca[10]) begin
            open[index] = 1'b0;
          end
        end
        return command;
      end
      command.rank = target[1] ? 1 : 0;
      index = bank_index(command.rank, command.bank_group, command.bank);
      if (command.kind == CMD_ACT) begin
        command.row = int'({ca[13], ca[12:0], pending_ca[5:2]});
        open[index] = 1'b1;
        row[index] = command.row;
        return command;
      end

      // column command
      command.column = int'(ca[8:2]);
      command.order = int'(ca[1:0]);
      command.auto_precharge = !ca[10];
      if (command.kind != CMD_MRR) begin
        command.closed_bank = !open[index];
        command.row = row[index];
        command.address = burst_address(command.rank, command.bank_group, command.bank, command.row, command.column);
      end
      command.error = command.spacing_error || command.closed_bank;
      // a column command too close to the last one is still executed by the DIMM
      if (command.kind != CMD_MRR && command.auto_precharge && !command.closed_bank) begin
        open[index] = 1'b0;
      end
      return command;
    endfunction
  endclass

  // event log
  class event_log_model;
    record_t entries [$];
    int dropped;

    function new();
      reset();
    endfunction

    function void reset();
      entries.delete();
      dropped = 0;
    endfunction

    function void add(record_t record);
      if (entries.size() >= LOG_ENTRIES) begin
        if (dropped < COUNTER_MAX) begin
          dropped++;
        end
      end else begin
        entries.push_back(record);
      end
    endfunction

    function bit empty();
      return entries.size() == 0;
    endfunction

    function bit full();
      return entries.size() >= LOG_ENTRIES;
    endfunction
  endclass

  // the entries of one fault queue and the matching of bursts to them
  class queue_model;
    queue_entry_t entries [$];
    bit matched;
    queue_entry_t entry;

    // A READ_LATENCY write in flight gives one copy for each phase from which the new value
    // may apply. Each copy counts its own drops and unmatched bursts, and keeps the kind of
    // data that it expects for each burst.
    longint switched;
    int stale;
    int unmatched;
    int outcome_serial [$];
    int outcome_kind [$];

    function new();
      matched = 1'b0;
      switched = -1;
      stale = 0;
      unmatched = 0;
    endfunction

    function queue_model copy(longint from_phase);
      queue_model other /*verilator public*/;
      other = new();
      other.entries = entries;
      other.matched = matched;
      other.entry = entry;
      other.switched = from_phase;
      other.stale = stale;
      other.unmatched = unmatched;
      other.outcome_serial = outcome_serial;
      other.outcome_kind = outcome_kind;
      return other;
    endfunction

    // every entry whose window has passed leaves at once
    function int drop(longint phase, int latency);
      int dropped /*verilator public*/;
      dropped = 0;
      while (entries.size() > 0 && entries[0].stamp + latency + 1 < phase) begin
        void'(entries.pop_front());
        dropped++;
      end
      stale += dropped;
      return dropped;
    endfunction

    // a burst takes the head when it starts within one phase of stamp + latency
    function bit take(longint phase, int latency);
      longint due /*verilator public*/;
      matched = 1'b0;
      if (entries.size() > 0) begin
        due = entries[0].stamp + latency;
        if (phase >= due - 1 && phase <= due + 1) begin
          entry = entries.pop_front();
          matched = 1'b1;
        end
      end
      if (!matched) begin
        unmatched++;
      end
      return matched;
    endfunction
  endclass

  // one subchannel: tracker, lookups, overlay, fault queue, rewrite and counters
  class subchannel_model;
    int index;
    int descriptors;
    command_tracker tracker;
    event_log_model log;

    bit range_enable [MAX_DESCRIPTORS];
    bit [30:0] range_value [MAX_DESCRIPTORS];
    bit [30:0] range_mask [MAX_DESCRIPTORS];
    bit [15:0] range_target [MAX_DESCRIPTORS];

    bit cell_valid [CELL_WAYS][SETS];
    bit [30:0] cell_tag [CELL_WAYS][SETS];
    bit [15:0] cell_target [CELL_WAYS][SETS];

    bit tag_valid [OVERLAY_WAYS][SETS];
    bit [30:0] tag_address [OVERLAY_WAYS][SETS];
    bit [127:0] slots [OVERLAY_WAYS][SETS];

    // 0 done, 1 busy, 2 may have ended
    int walk;
    int read_latency;
    int counters [COUNTERS];
    queue_model fifo;

    // a READ_LATENCY write in flight and the queues that it may leave
    bit latency_open;
    int latency_old;
    int latency_next;
    longint last_phase;
    queue_model candidates [$];
    bit [1:0] race_seen [int];

    // INJECT bit of the subchannel, and the value that a write in flight brings
    bit armed;
    bit inject_open;
    bit inject_next;

    // Commands looked up while a write to INJECT is in flight may see either value. Each is
    // looked up armed, its entry keeps the unarmed outcome as the second one, and its data
    // show later which value it saw.
    longint tentative_cycle [$];
    longint tentative_first [$];
    bit tentative_recorded [$];
    bit [1:0] tentative_seen [$];
    longint tentative_returned [$];
    int serial_tentative [int];

    // framing at the dimm input, and the one or two kinds of data that a burst may carry
    int run_length;
    int burst_serial;
    int outcomes;
    bit outcome_matched [2];
    queue_entry_t outcome_entry [2];

    // a clear that commands may meet on either side
    bit race_open;
    bit race_all;
    int race_set;
    int race_way;

    // a descriptor or entry that an apb write is changing
    bit guard_open;
    longint guard_from;
    longint guard_until;
    int guard_kind;
    int guard_index;
    bit guard_enable [2];
    bit [30:0] guard_value [2];
    bit [30:0] guard_mask [2];

    string issues [$];

    function new(int subchannel, int range_descriptors, event_log_model event_log);
      index = subchannel;
      descriptors = range_descriptors;
      log = event_log;
      tracker = new();
      for (int i = 0; i < MAX_DESCRIPTORS; i++) begin
        range_enable[i] = 1'b0;
        range_value[i] = '0;
        range_mask[i] = '0;
        range_target[i] = '0;
      end
      burst_serial = 0;
      reset();
    endfunction

    // core reset; descriptor fields other than the enable keep their value
    function void reset();
      tracker.reset();
      for (int i = 0; i < MAX_DESCRIPTORS; i++) begin
        range_enable[i] = 1'b0;
      end
      clear_tables();
      walk = 1;
      read_latency = READ_LATENCY_RESET;
      for (int i = 0; i < COUNTERS; i++) begin
        counters[i] = 0;
      end
      fifo = new();
      latency_open = 1'b0;
      last_phase = 0;
      candidates.delete();
      race_seen.delete();
      run_length = 0;
      outcomes = 1;
      outcome_matched[0] = 1'b0;
      race_open = 1'b0;
      race_all = 1'b0;
      guard_open = 1'b0;
      armed = 1'b1;
      inject_open = 1'b0;
      inject_next = 1'b1;
      settle_done();
    endfunction

    function void clear_tables();
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < CELL_WAYS; way++) begin
          cell_valid[way][set] = 1'b0;
          cell_tag[way][set] = '0;
          cell_target[way][set] = '0;
        end
        for (int way = 0; way < OVERLAY_WAYS; way++) begin
          tag_valid[way][set] = 1'b0;
          tag_address[way][set] = '0;
          slots[way][set] = '0;
        end
      end
    endfunction

    function void count(int counter);
      if (counters[counter] < COUNTER_MAX) begin
        counters[counter]++;
      end
    endfunction

    function void note(string text);
      issues.push_back($sformatf("sc%0d: %s", index, text));
    endfunction

    function int range_winner(bit [30:0] address);
      for (int i = 0; i < descriptors; i++) begin
        if (range_enable[i] && ((address ^ range_value[i]) & range_mask[i]) == 0) begin
          return i;
        end
      end
      return -1;
    endfunction

    function bit range_matches(int i, bit [30:0] address);
      return range_enable[i] && ((address ^ range_value[i]) & range_mask[i]) == 0;
    endfunction

    function bit [7:0] slot_mask(int way, int set);
      bit [7:0] mask /*verilator public*/;
      for (int slot = 0; slot < SLOTS; slot++) begin
        mask[slot] = slots[way][set][16 * slot + 15];
      end
      return mask;
    endfunction

    // apb writes of tables and descriptors
    function void write_range(int i, int word, bit [31:0] data);
      case (word)
        0: range_value[i] = data[30:0];
        1: range_mask[i] = data[30:0];
        default: begin
          range_enable[i] = data[31];
          range_target[i] = data[15:0];
        end
      endcase
    endfunction

    function void write_cell(int way, int set, bit [31:0] entry, bit [15:0] target);
      cell_valid[way][set] = entry[31];
      cell_tag[way][set] = entry[30:0];
      cell_target[way][set] = target;
    endfunction

    function void clear_overlay(int way, int set);
      tag_valid[way][set] = 1'b0;
      slots[way][set] = '0;
    endfunction

    // guards let a test see that its commands stay clear of an apb write in flight
    function void guard_range(int i, int word, bit [31:0] data, longint from_edge);
      guard_open = 1'b1;
      guard_kind = 0;
      guard_index = i;
      guard_from = from_edge;
      guard_until = 64'h7fffffffffffffff;
      guard_enable[0] = range_enable[i];
      guard_value[0] = range_value[i];
      guard_mask[0] = range_mask[i];
      guard_enable[1] = word == 2 ? data[31] : range_enable[i];
      guard_value[1] = word == 0 ? data[30:0] : range_value[i];
      guard_mask[1] = word == 1 ? data[30:0] : range_mask[i];
    endfunction

    function void guard_cell(int way, int set, longint from_edge);
      guard_open = 1'b1;
      guard_kind = 1;
      guard_index = way * SETS + set;
      guard_from = from_edge;
      guard_until = 64'h7fffffffffffffff;
    endfunction

    function void guard_end(longint until_edge);
      guard_until = until_edge;
    endfunction

    function void check_guard(longint cycle, bit [30:0] address, bit lookup);
      bit hit /*verilator public*/;
      if (!guard_open) begin
        return;
      end
      if (cycle > guard_until) begin
        guard_open = 1'b0;
        return;
      end
      if (cycle < guard_from) begin
        return;
      end
      hit = 1'b0;
      if (guard_kind == 0) begin
        for (int k = 0; k < 2; k++) begin
          if (guard_enable[k] && ((address ^ guard_value[k]) & guard_mask[k]) == 0) begin
            hit = lookup;
          end
        end
      end else begin
        hit = lookup && set_hash(address, guard_index / SETS) == guard_index % SETS;
      end
      if (hit) begin
        note($sformatf("command at cycle %0d meets an apb write in flight (address %h)", cycle, address));
      end
    endfunction

    // one host-side phase as captured by the host input register
    function void host_phase(longint phase, longint cycle, bit [1:0] cs_n, bit [13:0] ca);
      command_t command /*verilator public*/;
      queue_entry_t entry /*verilator public*/;
      bit lookup /*verilator public*/;
      bit recorded /*verilator public*/;
      bit lasting /*verilator public*/;
      command = tracker.step(phase, cs_n, ca);
      if (command.kind == CMD_NONE) begin
        return;
      end
      if (command.error) begin
        count(PROTOCOL_ERRORS);
      end
      if (!column_command(command.kind) || command.target_error) begin
        return;
      end
      lookup = (command.kind == CMD_READ || command.kind == CMD_WRITE) && !command.error;
      check_guard(cycle, command.address, lookup);
      entry.stamp = command.phase;
      entry.order = command.order;
      entry.alternatives = 1;
      entry.first = '0;
      entry.second = '0;
      entry.tentative = -1;
      if (lookup && inject_open && inject_next != armed) begin
        look_up(command, cycle, tentative_cycle.size(), entry, recorded, lasting);
        if (lasting) begin
          note($sformatf("command at cycle %0d changes the overlay or is refused while a write to INJECT is in flight", cycle));
        end
        if (entry.alternatives == 2) begin
          note($sformatf("read at cycle %0d meets both an overlay clear and a write to INJECT", cycle));
        end
        if (recorded || entry.first != '0) begin
          entry.alternatives = 2;
          entry.second = '0;
          entry.tentative = tentative_cycle.size();
          tentative_cycle.push_back(cycle + 2);
          tentative_first.push_back(command.phase / 2);
          tentative_recorded.push_back(recorded);
          tentative_seen.push_back(2'b11);
          tentative_returned.push_back(-1);
          if (command.kind != CMD_READ) begin
            note($sformatf("write at cycle %0d records while a write to INJECT is in flight", cycle));
          end
        end
      end else if (lookup && armed) begin
        look_up(command, cycle, -1, entry, recorded, lasting);
      end
      if ((command.kind == CMD_READ || command.kind == CMD_MRR) && !command.spacing_error) begin
        if (candidates.size() > 0) begin
          foreach (candidates[k]) begin
            if (candidates[k].entries.size() >= QUEUE_DEPTH) begin
              note($sformatf("read at cycle %0d finds a full queue while a write to READ_LATENCY is in flight", cycle));
            end else begin
              candidates[k].entries.push_back(entry);
            end
          end
        end else if (fifo.entries.size() >= QUEUE_DEPTH) begin
          count(QUEUE_OVERFLOW);
        end else begin
          fifo.entries.push_back(entry);
        end
      end
    endfunction

    function void look_up(command_t command, longint cycle, int tentative, inout queue_entry_t entry, output bit recorded, output bit lasting);
      bit read /*verilator public*/;
      bit [30:0] address /*verilator public*/;
      int winner /*verilator public*/;
      bit range_hit /*verilator public*/;
      bit range_counted /*verilator public*/;
      bit [3:0] cell_hit /*verilator public*/;
      bit [3:0] cell_counted /*verilator public*/;
      int lowest_way /*verilator public*/;
      bit [15:0] stuck [$] /*verilator public*/;
      corruption_t transient /*verilator public*/;
      int set /*verilator public*/;
      int hit_way /*verilator public*/;
      bit [7:0] existing /*verilator public*/;
      bit changed /*verilator public*/;
      bit refused /*verilator public*/;
      record_t record /*verilator public*/;

      read = command.kind == CMD_READ;
      address = command.address;
      transient = '0;

      // range match; a winner with an invalid target contributes nothing
      winner = range_winner(address);
      range_hit = winner >= 0 && target_in_range(range_target[winner]);
      range_counted = range_hit && (read || range_target[winner][15]);
      if (range_hit) begin
        if (range_target[winner][15]) begin
          stuck.push_back(range_target[winner]);
        end else begin
          transient = add_transient(transient, range_target[winner]);
        end
      end

      // cell table, every hitting way
      lowest_way = -1;
      for (int way = 0; way < CELL_WAYS; way++) begin
        int cell_set /*verilator public*/;
        cell_set = int'(set_hash(address, way));
        cell_hit[way] = walk == 0 && cell_valid[way][cell_set] && cell_tag[way][cell_set] == address && target_in_range(cell_target[way][cell_set]);
        cell_counted[way] = cell_hit[way] && (read || cell_target[way][cell_set][15]);
        if (cell_counted[way] && lowest_way < 0) begin
          lowest_way = way;
        end
        if (cell_hit[way]) begin
          if (cell_target[way][cell_set][15]) begin
            stuck.push_back(cell_target[way][cell_set]);
          end else begin
            transient = add_transient(transient, cell_target[way][cell_set]);
          end
        end
      end
      if (walk == 2 && stuck.size() > 0) begin
        note($sformatf("stuck hit at cycle %0d while the clear walk may or may not run", cycle));
      end

      // overlay; a clear in flight gives a second outcome where it came first
      set = int'(set_hash(address, 0));
      hit_way = -1;
      for (int way = 0; way < OVERLAY_WAYS; way++) begin
        if (walk == 0 && tag_valid[way][set] && tag_address[way][set] == address) begin
          hit_way = way;
        end
      end
      existing = hit_way >= 0 ? slot_mask(hit_way, set) : 8'h00;
      if (race_open && (race_all || race_set == set)) begin
        if (race_all && stuck.size() > 0) begin
          note("stuck hit during a clear of all sets");
        end
        if (hit_way >= 0 && (race_all || hit_way == race_way)) begin
          entry.alternatives = 2;
        end
      end
      if (read) begin
        entry.first = overlay_corruption(transient, hit_way, set, stuck);
        entry.second = entry.first;
        if (entry.alternatives == 2) begin
          entry.second = overlay_corruption(transient, -1, set, stuck);
        end
      end

      // allocate or merge
      changed = 1'b0;
      refused = 1'b0;
      if (stuck.size() > 0) begin
        if (walk != 0) begin
          refused = 1'b1;
        end else if (hit_way >= 0) begin
          merge(hit_way, set, stuck, changed, refused);
        end else if (!tag_valid[0][set]) begin
          allocate(0, set, address, stuck, changed, refused);
        end else if (!tag_valid[1][set]) begin
          allocate(1, set, address, stuck, changed, refused);
        end else begin
          refused = 1'b1;
        end
      end
      if (refused) begin
        count(REFUSED);
      end
      lasting = changed || refused;
      recorded = 1'b0;

      // record
      if ((read && (range_hit || cell_hit != 0 || existing != 0)) || (!read && stuck.size() > 0)) begin
        record.subchannel = index;
        record.cycle = cycle;
        record.loose = entry.alternatives == 2;
        record.tentative = tentative;
        record.value = '0;
        record.care = '1;
        record.care[48:0] = '0;
        record.value[49] = index[0];
        record.value[50] = range_counted;
        record.value[51] = cell_counted != 0;
        record.value[52] = read && existing != 0;
        record.value[53] = changed;
        record.value[54] = refused;
        record.value[55] = !read;
        if (range_counted) begin
          record.value[61:56] = winner[5:0];
        end
        if (lowest_way >= 0) begin
          record.value[63:62] = lowest_way[1:0];
        end
        record.value[94:64] = address;
        if (read) begin
          record.value[103:96] = existing;
          record.value[105:104] = command.order[1:0];
        end
        count(INJECTIONS);
        log.add(record);
        recorded = 1'b1;
      end
    endfunction

    // a command that met a write to INJECT keeps its record only if it was armed
    function void settle_tentative(int k, bit seen_armed);
      for (int i = log.entries.size() - 1; i >= 0; i--) begin
        if (log.entries[i].subchannel == index && log.entries[i].tentative == k) begin
          if (seen_armed) begin
            log.entries[i].tentative = -1;
          end else begin
            log.entries.delete(i);
          end
        end
      end
      if (!seen_armed && tentative_recorded[k] && counters[INJECTIONS] > 0) begin
        counters[INJECTIONS]--;
      end
    endfunction

    function void settle_done();
      tentative_cycle.delete();
      tentative_first.delete();
      tentative_recorded.delete();
      tentative_seen.delete();
      tentative_returned.delete();
      serial_tentative.delete();
    endfunction

    function corruption_t overlay_corruption(corruption_t transient, int way, int set, bit [15:0] stuck [$]);
      corruption_t corruption /*verilator public*/;
      corruption = transient;
      if (way >= 0) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (slots[way][set][16 * slot + 15]) begin
            corruption = add_force(corruption, slots[way][set][16 * slot +: 16]);
          end
        end
      end
      foreach (stuck[i]) begin
        corruption = add_force(corruption, stuck[i]);
      end
      return corruption;
    endfunction

    function void merge(int way, int set, bit [15:0] stuck [$], inout bit changed, inout bit refused);
      foreach (stuck[i]) begin
        bit duplicate /*verilator public*/;
        int free /*verilator public*/;
        duplicate = 1'b0;
        free = -1;
        for (int slot = SLOTS - 1; slot >= 0; slot--) begin
          bit [15:0] item /*verilator public*/;
          item = slots[way][set][16 * slot +: 16];
          if (item[15] && item[14:4] == stuck[i][14:4]) begin
            duplicate = 1'b1;
          end
          if (!item[15]) begin
            free = slot;
          end
        end
        if (!duplicate) begin
          if (free < 0) begin
            refused = 1'b1;
          end else begin
            slots[way][set][16 * free +: 16] = {1'b1, stuck[i][14:0]};
            changed = 1'b1;
          end
        end
      end
    endfunction

    function void allocate(int way, int set, bit [30:0] address, bit [15:0] stuck [$], inout bit changed, inout bit refused);
      tag_valid[way][set] = 1'b1;
      tag_address[way][set] = address;
      slots[way][set] = '0;
      merge(way, set, stuck, changed, refused);
    endfunction

    // one dimm-side phase as captured by the dimm input register; gives the expected host data
    function void dimm_phase(longint phase, bit valid, bit [79:0] data, output bit [79:0] expected_first, output bit [79:0] expected_second, output int alternatives, output int serial);
      expected_first = data;
      expected_second = data;
      alternatives = 1;
      serial = 0;
      last_phase = phase;
      if (candidates.size() > 0) begin
        if (latency_open) begin
          candidates.push_back(candidates[0].copy(phase));
        end
        foreach (candidates[k]) begin
          void'(candidates[k].drop(phase, candidate_latency(candidates[k], phase)));
        end
      end else begin
        repeat (fifo.drop(phase, read_latency)) begin
          count(STALE_ENTRIES);
        end
      end
      if (!valid) begin
        run_length = 0;
        return;
      end
      if (run_length == 0 || run_length == 8) begin
        run_length = 0;
        burst_serial++;
        if (candidates.size() > 0) begin
          race_take(phase);
        end else begin
          outcomes = 1;
          outcome_matched[0] = fifo.take(phase, read_latency);
          outcome_entry[0] = fifo.entry;
          if (!outcome_matched[0]) begin
            count(UNMATCHED_BURSTS);
          end else if (fifo.entry.tentative >= 0) begin
            serial_tentative[burst_serial] = fifo.entry.tentative;
            tentative_returned[fifo.entry.tentative] = phase / 2;
          end
        end
      end
      serial = burst_serial;
      if (outcomes == 2) begin
        alternatives = 2;
      end else if (outcome_matched[0]) begin
        alternatives = outcome_entry[0].alternatives;
      end
      for (int k = 0; k < 2; k++) begin
        int logical /*verilator public*/;
        if (outcome_matched[0]) begin
          logical = arrival_beat(2 * run_length + k, outcome_entry[0].order);
          expected_first[40 * k +: 40] = apply_beat(outcome_entry[0].first, logical, data[40 * k +: 40]);
          expected_second[40 * k +: 40] = apply_beat(outcome_entry[0].second, logical, data[40 * k +: 40]);
        end
        if (outcomes == 2) begin
          expected_second[40 * k +: 40] = data[40 * k +: 40];
          if (outcome_matched[1]) begin
            logical = arrival_beat(2 * run_length + k, outcome_entry[1].order);
            expected_second[40 * k +: 40] = apply_beat(outcome_entry[1].first, logical, data[40 * k +: 40]);
          end
        end
      end
      run_length++;
    endfunction

    // a write to READ_LATENCY that the next accesses bring; bursts and drops from here until it
    // completes may see either value
    function void latency_plan(int value);
      fifo.switched = -1;
      fifo.stale = 0;
      fifo.unmatched = 0;
      fifo.outcome_serial.delete();
      fifo.outcome_kind.delete();
      candidates.delete();
      candidates.push_back(fifo);
      race_seen.delete();
      latency_open = 1'b1;
      latency_old = read_latency;
      latency_next = value;
    endfunction

    function void set_latency(int value);
      read_latency = value;
      if (!latency_open) begin
        return;
      end
      if (value != latency_next) begin
        note($sformatf("READ_LATENCY written %0d where %0d was planned", value, latency_next));
      end
      latency_open = 1'b0;
      latency_next = value;
      candidates[0].switched = last_phase + 1;
    endfunction

    function int candidate_latency(queue_model candidate, longint phase);
      if (candidate.switched >= 0 && phase >= candidate.switched) begin
        return latency_next;
      end
      return latency_old;
    endfunction

    // Each candidate takes its own entry at the start of a burst. A burst is left as it came or
    // carries one entry's targets, so the candidates fall into at most two kinds of data.
    function void race_take(longint phase);
      int kind /*verilator public*/;
      bit plain /*verilator public*/;
      outcomes = 0;
      foreach (candidates[k]) begin
        void'(candidates[k].take(phase, candidate_latency(candidates[k], phase)));
        plain = !candidates[k].matched || candidates[k].entry.first == '0;
        if (candidates[k].matched && (candidates[k].entry.alternatives != 1 || candidates[k].entry.tentative >= 0)) begin
          note($sformatf("burst at phase %0d meets a write to READ_LATENCY and another request", phase));
        end
        kind = -1;
        for (int j = 0; j < outcomes; j++) begin
          if (plain && !outcome_matched[j]) begin
            kind = j;
          end else if (!plain && outcome_matched[j] && candidates[k].entry.first == outcome_entry[j].first && candidates[k].entry.order == outcome_entry[j].order) begin
            kind = j;
          end
        end
        if (kind < 0 && outcomes == 2) begin
          note($sformatf("burst at phase %0d has more than two outcomes under a write to READ_LATENCY", phase));
          kind = 0;
        end else if (kind < 0) begin
          kind = outcomes;
          outcomes++;
          outcome_matched[kind] = !plain;
          outcome_entry[kind] = candidates[k].entry;
        end
        candidates[k].outcome_serial.push_back(burst_serial);
        candidates[k].outcome_kind.push_back(kind);
      end
      if (outcomes == 2) begin
        race_seen[burst_serial] = 2'b11;
      end
    endfunction

    // Keeps the candidates that took the new value within the window and agree with the kind of
    // data seen in every burst, and of those one whose counts agree with the counters read.
    // That candidate becomes the queue. Gives 0 when none fits.
    function bit settle_latency(longint window_from, longint window_until, int stale_seen, int unmatched_seen, output string summary, output int met);
      bit [1:0] kinds [int] /*verilator public*/;
      int kept /*verilator public*/;
      int fitting /*verilator public*/;
      longint first_fit /*verilator public*/;
      longint last_fit /*verilator public*/;
      bit fit /*verilator public*/;
      int stale_total /*verilator public*/;
      int unmatched_total /*verilator public*/;
      int listed_stale /*verilator public*/;
      int listed_unmatched /*verilator public*/;
      string counts /*verilator public*/;
      if (latency_open || candidates.size() == 0) begin
        summary = "no write to READ_LATENCY was planned and completed";
        return 1'b0;
      end
      kept = -1;
      fitting = 0;
      first_fit = -1;
      last_fit = -1;
      listed_stale = -1;
      listed_unmatched = -1;
      counts = "";
      met = 0;
      foreach (candidates[k]) begin
        fit = candidates[k].switched >= window_from && candidates[k].switched <= window_until;
        for (int j = 0; j < candidates[k].outcome_serial.size(); j++) begin
          if (fit) begin
            if (!kinds.exists(candidates[k].outcome_serial[j])) begin
              kinds[candidates[k].outcome_serial[j]] = 2'b00;
            end
            kinds[candidates[k].outcome_serial[j]][candidates[k].outcome_kind[j]] = 1'b1;
          end
        end
        for (int j = 0; j < candidates[k].outcome_serial.size(); j++) begin
          if (race_seen.exists(candidates[k].outcome_serial[j]) && !race_seen[candidates[k].outcome_serial[j]][candidates[k].outcome_kind[j]]) begin
            fit = 1'b0;
          end
        end
        if (fit) begin
          stale_total = counters[STALE_ENTRIES] + candidates[k].stale;
          unmatched_total = counters[UNMATCHED_BURSTS] + candidates[k].unmatched;
          stale_total = stale_total > COUNTER_MAX ? COUNTER_MAX : stale_total;
          unmatched_total = unmatched_total > COUNTER_MAX ? COUNTER_MAX : unmatched_total;
          if (candidates[k].stale != listed_stale || candidates[k].unmatched != listed_unmatched) begin
            counts = {counts, $sformatf(" +%0d/+%0d", candidates[k].stale, candidates[k].unmatched)};
            listed_stale = candidates[k].stale;
            listed_unmatched = candidates[k].unmatched;
          end
          if (first_fit < 0) begin
            first_fit = candidates[k].switched;
          end
          last_fit = candidates[k].switched;
          fitting++;
          if (kept < 0 && stale_total == stale_seen && unmatched_total == unmatched_seen) begin
            kept = k;
          end
        end
      end
      foreach (kinds[serial]) begin
        if (kinds[serial] == 2'b11) begin
          met++;
        end
      end
      if (fitting == 0) begin
        summary = $sformatf("no phase from %0d to %0d fits the bursts seen; STALE_ENTRIES/UNMATCHED_BURSTS read +%0d/+%0d", window_from, window_until, stale_seen - counters[STALE_ENTRIES], unmatched_seen - counters[UNMATCHED_BURSTS]);
      end else begin
        summary = $sformatf("the bursts fit the new value from phases %0d to %0d, with STALE_ENTRIES/UNMATCHED_BURSTS of%s; read +%0d/+%0d", first_fit, last_fit, counts, stale_seen - counters[STALE_ENTRIES], unmatched_seen - counters[UNMATCHED_BURSTS]);
      end

      // the kept candidate agrees with the counters read; on a misfit the model goes on from
      // them too, so that one fault is reported once
      fifo = kept >= 0 ? candidates[kept] : candidates[candidates.size() - 1];
      counters[STALE_ENTRIES] = stale_seen;
      counters[UNMATCHED_BURSTS] = unmatched_seen;
      fifo.switched = -1;
      candidates.delete();
      race_seen.delete();
      return kept >= 0;
    endfunction

  endclass

endpackage
