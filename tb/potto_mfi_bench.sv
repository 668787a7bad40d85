package potto_mfi_bench;

  import potto_mfi_ref::*;

  localparam int DESCRIPTORS = 27;
  localparam int HISTORY = 64;
  localparam int PLAN = 1024;
  localparam int TS_HISTORY = 16384;
  localparam int APB_TIMEOUT = 200;
  localparam int WRITE_LATENCY = 44;
  localparam int MAX_MISMATCHES = 40;
  localparam real TS_NS = 6.4;
  localparam longint TS_PS = 6400;
  localparam int STAMP_EDGES = 5;
  typedef struct {
    command_kind_t kind;
    int rank;
    int bank_group;
    int bank;
    int row;
    int column;
    int order;
    bit auto_precharge;
    bit termination;
    int offset;
    bit drop;
    bit closed_ok;
    bit [1:0] cs_n;
  } request_t;
  typedef struct {
    int rank;
    int bank_group;
    int bank;
    int row;
    int other_row;
  } work_bank_t;

  localparam bit [30:0] ROW_MASK = 31'h7FFF_FF80;
  localparam bit [30:0] FULL_MASK = 31'h7FFF_FFFF;

  // checks made when an apb access completes
  localparam int CHECK_NONE = 0;
  localparam int CHECK_OK = 1;
  localparam int CHECK_VALUE = 2;
  localparam int CHECK_ERROR = 3;
  localparam int CHECK_COUNTER = 4;
  localparam int CHECK_CELL = 5;
  localparam int CHECK_TAG = 6;
  localparam int CHECK_SLOTS = 7;
  localparam int CHECK_LOG_COUNT = 8;
  localparam int CHECK_DROPPED = 9;
  localparam int CHECK_STATUS = 10;
  localparam int CHECK_INJECT = 11;

  typedef struct {
    int id;
    bit write;
    bit [15:0] address;
    bit [31:0] data;
    int check;
    bit [31:0] expected;
    string label;
    bit enable_only;
    longint start_cycle;
  } apb_op_t;

  // Method locals carry the public pragma because the sign-off simulator can lose a write
  // to a local made before a method call in a nested block, unless the local is public.
  class bench;
    string test_name;
    int seed;
    int period_ps;
    int phy_rise_ps;

    // port values as driven and as seen at the negative clk_phy edge
    logic [3:0] host_cs_n [2];
    logic [27:0] host_ca [2];
    logic [159:0] host_wrdata [2];
    logic [1:0] host_wrdata_en [2];
    logic [159:0] dimm_rddata [2];
    logic [1:0] dimm_rddata_valid [2];
    logic [3:0] dimm_cs_n [2];
    logic [27:0] dimm_ca [2];
    logic [159:0] dimm_wrdata [2];
    logic [1:0] dimm_wrdata_en [2];
    logic [159:0] host_rddata [2];
    logic [1:0] host_rddata_valid [2];

    function new(string name, int run_seed, int period, int rise, real ts_start);
      test_name = name;
      seed = run_seed;
      period_ps = period;
      phy_rise_ps = rise;
      ts_first_ns = ts_start;
      random_state = 64'h2545F4914F6CDD1D ^ (64'(run_seed) * 64'h9E3779B97F4A7C15);
      void'(next_random());
      log_model = new();
      model[0] = new(0, DESCRIPTORS, log_model);
      model[1] = new(1, DESCRIPTORS, log_model);
      dimm_tracker[0] = new();
      dimm_tracker[1] = new();
      edge_count = 0;
      release_edge = 0;
      checks_on = 1'b0;
      mismatches = 0;
      checks = 0;
      measuring = 1'b0;
      measure_from = 0;
      drained = 0;
      ts_edges = 0;
      ts_count = 0;
      exact_stamps = 1'b0;
      change_records = 0;
      last_stamp = -1;
      last_reference_ps = 0;
      for (int k = 0; k < 4; k++) begin
        ts_pin[k] = 1'b0;
      end
      for (int k = 0; k < TS_HISTORY; k++) begin
        ts_value[k] = 0;
        ts_running[k] = 1'b0;
      end
      for (int k = 0; k < HISTORY; k++) begin
        core_pin[k] = 1'b0;
        phy_ok[k] = 1'b0;
      end
      for (int k = 0; k < 3; k++) begin
        outcomes[k] = 0;
        latency_min[k] = 1000;
        latency_max[k] = -1;
      end
      for (int sc = 0; sc < 2; sc++) begin
        host_cs_n[sc] = 4'hF;
        host_ca[sc] = '0;
        host_wrdata[sc] = '0;
        host_wrdata_en[sc] = 2'b00;
        dimm_rddata[sc] = '0;
        dimm_rddata_valid[sc] = 2'b00;
        generator_on[sc] = 1'b0;
        background_on[sc] = 1'b0;
        generator_next[sc] = 0;
        generator_hot[sc] = 50;
        mix_percent[sc] = 60;
        dimm_latency[sc] = READ_LATENCY_RESET;
        checked_serial[sc] = -1;
        burst_alive[sc] = 2'b01;
        burst_reported[sc] = 1'b0;
        burst_double[sc] = 1'b0;
        burst_count[sc] = 0;
        burst_first[sc] = 0;
        burst_last[sc] = 0;
        host_run[sc] = 0;
        write_run[sc] = 0;
        staged_target[sc] = '0;
        for (int k = 0; k < BANKS; k++) begin
          generator_open[sc][k] = 1'b0;
          generator_row[sc][k] = 0;
        end
        for (int k = 0; k < PLAN; k++) begin
          plan_used[sc][k] = 1'b0;
          plan_write[sc][k] = 1'b0;
          plan_cs_n[sc][k] = 2'b11;
          plan_ca[sc][k] = '0;
          burst_phase[sc][k] = -1;
          burst_data[sc][k] = '0;
          directive_phase[sc][k] = -1;
          directive_offset[sc][k] = 0;
          directive_drop[sc][k] = 1'b0;
        end
        for (int k = 0; k < HISTORY; k++) begin
          sent_cs_n[sc][k] = 4'hF;
          sent_ca[sc][k] = '0;
          sent_wrdata[sc][k] = '0;
          sent_wrdata_en[sc][k] = 2'b00;
          sent_valid[sc][k] = 2'b00;
          sent_rddata[sc][k] = '0;
          expect_first[sc][k] = '0;
          expect_second[sc][k] = '0;
          expect_alternatives[sc][k][0] = 1;
          expect_alternatives[sc][k][1] = 1;
          expect_serial[sc][k][0] = 0;
          expect_serial[sc][k][1] = 0;
        end
      end
    endfunction

    // the counter as the pins imply it
    function void ts_rise(bit pin, bit sync);
      bit running /*verilator public*/;
      ts_edges++;
      ts_pin[ts_edges % 4] = pin;
      running = pin && ts_pin[(ts_edges - 1) % 4] && ts_pin[(ts_edges - 2) % 4];
      if (!running || sync) begin
        ts_count = 0;
      end else begin
        ts_count++;
      end
      ts_value[ts_edges % TS_HISTORY] = ts_count;
      ts_running[ts_edges % TS_HISTORY] = running;
    endfunction

    // apb accesses in order, with the check each one gets when it completes
    apb_op_t apb_ops [$];
    int apb_issued;
    bit [31:0] result_data [64];
    bit result_error [64];
    bit result_aborted [64];
    longint result_start [64];
    longint result_end [64];

    function int apb_push(bit write, bit [15:0] address, bit [31:0] data, int check, bit [31:0] expected, string label);
      apb_op_t op /*verilator public*/;
      apb_issued++;
      op.id = apb_issued;
      op.write = write;
      op.address = address;
      op.data = data;
      op.check = check;
      op.expected = expected;
      op.label = label;
      op.enable_only = 1'b0;
      op.start_cycle = 0;
      apb_ops.push_back(op);
      return apb_issued;
    endfunction

    // an enable write takes the target that the model holds when it starts
    function void apb_started(ref apb_op_t op);
      int sc /*verilator public*/;
      int offset /*verilator public*/;
      op.start_cycle = edge_count;
      if (op.write && op.address >= 16'h1000 && op.address < 16'h1800) begin
        sc = (op.address - 16'h1000) / 16'h400;
        offset = (op.address - 16'h1000) % 16'h400;
        if (op.enable_only) begin
          op.data = {op.data[31], 15'h0, model[sc].range_target[offset / 16]};
        end
        if (offset / 16 < DESCRIPTORS && offset % 16 < 12) begin
          model[sc].guard_range(offset / 16, (offset % 16) / 4, op.data, edge_count - 24);
        end
      end
      if (op.write && op.address >= 16'h4000 && op.address < 16'h8000 && op.address[2] == 1'b0) begin
        sc = (op.address - 16'h4000) / 16'h2000;
        offset = (op.address - 16'h4000) % 16'h2000;
        model[sc].guard_cell(offset / 16'h800, (offset % 16'h800) / 8, edge_count - 24);
      end
    endfunction

    function void apb_complete(apb_op_t op, bit [31:0] rdata, bit error, bit aborted);
      int slot /*verilator public*/;
      bit [31:0] expected /*verilator public*/;
      slot = op.id % 64;
      result_data[slot] = rdata;
      result_error[slot] = error;
      result_aborted[slot] = aborted;
      result_start[slot] = op.start_cycle;
      result_end[slot] = edge_count;
      for (int sc = 0; sc < 2; sc++) begin
        if (model[sc].guard_open && model[sc].guard_until > edge_count) begin
          model[sc].guard_end(edge_count);
        end
      end
      if (!error && !aborted) begin
        apb_effect(op.write, op.address, op.data);
      end
      if (op.write && op.address == ADDRESS_INJECT && !aborted) begin
        model[0].inject_open = 1'b0;
        model[1].inject_open = 1'b0;
      end
      if (op.check == CHECK_NONE) begin
        return;
      end
      checks++;
      if (aborted) begin
        mismatch($sformatf("apb %s of %h cut short", op.write ? "write" : "read", op.address));
        return;
      end
      if (op.check == CHECK_ERROR) begin
        if (!error) begin
          mismatch($sformatf("apb %s of %h: expected pslverr", op.write ? "write" : "read", op.address));
        end else if (!op.write && rdata != 0) begin
          mismatch($sformatf("refused apb read of %h returned %h", op.address, rdata));
        end
        return;
      end
      if (error) begin
        mismatch($sformatf("apb %s of %h (%s): pslverr", op.write ? "write" : "read", op.address, op.label));
        return;
      end
      if (op.check == CHECK_OK) begin
        return;
      end
      expected = op.expected;
      case (op.check)
        CHECK_COUNTER: expected = model[(op.address - 16'h100) / 16'h80].counters[((op.address - 16'h100) % 16'h80 - 4) / 4];
        CHECK_CELL: expected = cell_word(op.address);
        CHECK_TAG: expected = overlay_word(op.address);
        CHECK_SLOTS: expected = overlay_word(op.address);
        CHECK_LOG_COUNT: expected = log_model.entries.size();
        CHECK_DROPPED: expected = log_model.dropped;
        CHECK_STATUS: expected = {27'h0, log_model.full(), log_model.empty(), 1'b0, 2'b00};
        CHECK_INJECT: expected = {30'h0, model[1].armed, model[0].armed};
        default: begin
        end
      endcase
      if (op.check == CHECK_STATUS) begin
        rdata[2] = 1'b0;
      end
      if (op.check == CHECK_TAG && !expected[31]) begin
        rdata[30:0] = '0;
      end
      if (rdata != expected) begin
        mismatch($sformatf("%s (apb read of %h): expected %h seen %h", op.label, op.address, expected, rdata));
      end
    endfunction

    function void apb_result(int id, output bit [31:0] rdata, output bit error, output bit aborted, output longint start_cycle, output longint end_cycle);
      rdata = result_data[id % 64];
      error = result_error[id % 64];
      aborted = result_aborted[id % 64];
      start_cycle = result_start[id % 64];
      end_cycle = result_end[id % 64];
    endfunction

    function bit [31:0] cell_word(bit [15:0] address);
      int sc /*verilator public*/;
      int offset /*verilator public*/;
      int way /*verilator public*/;
      int set /*verilator public*/;
      sc = (address - 16'h4000) / 16'h2000;
      offset = (address - 16'h4000) % 16'h2000;
      way = offset / 16'h800;
      set = (offset % 16'h800) / 8;
      if (address[2]) begin
        return {16'h0, model[sc].cell_target[way][set]};
      end
      return {model[sc].cell_valid[way][set], model[sc].cell_tag[way][set]};
    endfunction

    function bit [31:0] overlay_word(bit [15:0] address);
      int sc /*verilator public*/;
      int offset /*verilator public*/;
      int way /*verilator public*/;
      int set /*verilator public*/;
      int word /*verilator public*/;
      sc = (address - 16'h8000) / 16'h4000;
      offset = (address - 16'h8000) % 16'h4000;
      way = offset / 16'h2000;
      set = (offset % 16'h2000) / 16'h20;
      word = (offset % 16'h20) / 4;
      if (word == 0) begin
        return {model[sc].tag_valid[way][set], model[sc].tag_valid[way][set] ? model[sc].tag_address[way][set] : 31'h0};
      end
      return model[sc].slots[way][set][32 * (word - 1) +: 32];
    endfunction

    function void range_write(int sc, int index, int word, bit [31:0] data);
      void'(apb_push(1'b1, range_address(sc, index, word), data, CHECK_OK, 0, "descriptor write"));
    endfunction

    function void set_range(int sc, int index, bit [30:0] value, bit [30:0] mask, bit [15:0] target, bit enable);
      range_write(sc, index, 2, {1'b0, 15'h0, target});
      range_write(sc, index, 0, {1'b0, value});
      range_write(sc, index, 1, {1'b0, mask});
      if (enable) begin
        range_write(sc, index, 2, {1'b1, 15'h0, target});
      end
    endfunction

    function void enable_range(int sc, int index, bit enable);
      apb_op_t op /*verilator public*/;
      void'(apb_push(1'b1, range_address(sc, index, 2), {enable, 31'h0}, CHECK_OK, 0, "descriptor enable"));
      op = apb_ops.pop_back();
      op.enable_only = 1'b1;
      apb_ops.push_back(op);
    endfunction

    function void write_cell_at(int sc, int way, int set, bit [31:0] entry, bit [15:0] target);
      void'(apb_push(1'b1, cell_address(sc, way, set, 1), {16'h0, target}, CHECK_OK, 0, "cell target"));
      void'(apb_push(1'b1, cell_address(sc, way, set, 0), entry, CHECK_OK, 0, "cell entry"));
    endfunction

    function void check_cell(int sc, int way, int set);
      void'(apb_push(1'b0, cell_address(sc, way, set, 0), 0, CHECK_CELL, 0, $sformatf("sc%0d cell way %0d set %0d entry", sc, way, set)));
      void'(apb_push(1'b0, cell_address(sc, way, set, 1), 0, CHECK_CELL, 0, $sformatf("sc%0d cell way %0d set %0d target", sc, way, set)));
    endfunction

    function void check_overlay(int sc, int way, int set);
      void'(apb_push(1'b0, overlay_address(sc, way, set, 0), 0, CHECK_TAG, 0, $sformatf("sc%0d overlay way %0d set %0d tag", sc, way, set)));
      if (model[sc].tag_valid[way][set]) begin
        for (int k = 0; k < 4; k++) begin
          void'(apb_push(1'b0, overlay_address(sc, way, set, 1 + k), 0, CHECK_SLOTS, 0, $sformatf("sc%0d overlay way %0d set %0d slots %0d and %0d", sc, way, set, 2 * k, 2 * k + 1)));
        end
      end
    endfunction

    function void check_counters(int sc);
      string names [COUNTERS] /*verilator public*/;
      names = '{"PROTOCOL_ERRORS", "STALE_ENTRIES", "UNMATCHED_BURSTS", "REFUSED", "INJECTIONS", "QUEUE_OVERFLOW"};
      for (int k = 0; k < COUNTERS; k++) begin
        void'(apb_push(1'b0, counter_address(sc, k), 0, CHECK_COUNTER, 0, $sformatf("sc%0d %s", sc, names[k])));
      end
    endfunction

    function void check_log_state();
      void'(apb_push(1'b0, ADDRESS_LOG_COUNT, 0, CHECK_LOG_COUNT, 0, "LOG_COUNT"));
      void'(apb_push(1'b0, ADDRESS_LOG_DROPPED, 0, CHECK_DROPPED, 0, "LOG_DROPPED"));
      void'(apb_push(1'b0, ADDRESS_STATUS, 0, CHECK_STATUS, 0, "STATUS apart from ts_valid"));
    endfunction

    // the value that the next INJECT write brings; commands from here until it completes may see either
    function void inject_plan(bit [1:0] value);
      for (int sc = 0; sc < 2; sc++) begin
        model[sc].inject_open = 1'b1;
        model[sc].inject_next = value[sc];
      end
    endfunction

    // Reads that met an INJECT write show by their data which value they saw. One clk_core edge
    // must split them, the same for both subchannels, and each keeps its record only if armed.
    // Only a command whose first cycle lies between window_from and window_until may see the
    // other value. Gives the reads that saw the old value and returned their data after that edge.
    function int settle_inject(string what, longint window_from, longint window_until);
      longint last_old /*verilator public*/;
      longint first_new /*verilator public*/;
      longint last_old_first /*verilator public*/;
      longint first_new_first /*verilator public*/;
      int late /*verilator public*/;
      int seen_old /*verilator public*/;
      int seen_new /*verilator public*/;
      bit [1:0] seen /*verilator public*/;
      bit seen_armed /*verilator public*/;
      last_old = -1;
      first_new = 64'h7fffffffffffffff;
      last_old_first = -1;
      first_new_first = 64'h7fffffffffffffff;
      seen_old = 0;
      seen_new = 0;
      for (int sc = 0; sc < 2; sc++) begin
        for (int k = 0; k < model[sc].tentative_cycle.size(); k++) begin
          seen = model[sc].tentative_seen[k];
          if (model[sc].tentative_returned[k] < 0) begin
            mismatch($sformatf("%s: sc%0d read of cycle %0d that met it got no burst", what, sc, model[sc].tentative_first[k]));
          end else if (seen == 2'b11) begin
            mismatch($sformatf("bench stimulus: %s: sc%0d read of cycle %0d looks the same armed and not", what, sc, model[sc].tentative_first[k]));
          end else if (seen == 2'b01 || seen == 2'b10) begin
            seen_armed = seen == 2'b01;
            if (seen_armed == model[sc].armed) begin
              seen_new++;
              if (model[sc].tentative_cycle[k] < first_new) begin
                first_new = model[sc].tentative_cycle[k];
              end
              if (model[sc].tentative_first[k] < first_new_first) begin
                first_new_first = model[sc].tentative_first[k];
              end
            end else begin
              seen_old++;
              if (model[sc].tentative_cycle[k] > last_old) begin
                last_old = model[sc].tentative_cycle[k];
              end
              if (model[sc].tentative_first[k] > last_old_first) begin
                last_old_first = model[sc].tentative_first[k];
              end
            end
          end
        end
      end
      checks++;
      if (last_old >= first_new) begin
        mismatch($sformatf("%s: a command whose lookup cycle 2 was %0d saw the new value and one of cycle %0d the old", what, first_new, last_old));
      end
      checks++;
      if (first_new_first < window_from || last_old_first > window_until) begin
        mismatch($sformatf("%s: commands from cycle %0d saw the new value and up to cycle %0d the old, outside cycles %0d to %0d", what, first_new_first, last_old_first, window_from, window_until));
      end
      late = 0;
      for (int sc = 0; sc < 2; sc++) begin
        for (int k = 0; k < model[sc].tentative_cycle.size(); k++) begin
          seen = model[sc].tentative_seen[k];
          if (seen == 2'b01 || seen == 2'b10) begin
            seen_armed = seen == 2'b01;
            if (seen_armed != model[sc].armed && model[sc].tentative_returned[k] >= first_new) begin
              late++;
            end
            model[sc].settle_tentative(k, seen_armed);
          end
        end
        model[sc].settle_done();
      end
      $display("%s, apb window cycles %0d to %0d: %0d reads saw the old value and %0d the new, switching after lookup cycle 2 at %0d; %0d returned after it with the old value", what, window_from, window_until, seen_old, seen_new, last_old, late);
      return late;
    endfunction

    // descriptors that the traffic of default_banks meets
    function void default_descriptors(int sc);
      set_range(sc, 0, address_of(work_banks[sc][0], 0), ROW_MASK, make_target(0, 0, 3, 17 + sc, 0), 1'b1);
      set_range(sc, 1, address_of(work_banks[sc][1], 5), ROW_MASK | 31'h07, make_target(1, 1, 9, 4, 4'hA), 1'b1);
      set_range(sc, 2, {1'b1, 3'd2, 27'h0}, 31'h7800_0000, make_target(0, 1, 12, 7, 4'h5), 1'b1);
      set_range(sc, 3, address_of(work_banks[sc][3], 17), FULL_MASK, make_target(1, 0, 0, 39, 4'h1), 1'b1);
      write_cell_at(sc, 0, set_hash(address_of(work_banks[sc][5], 13), 0), {1'b1, address_of(work_banks[sc][5], 13)}, make_target(0, 0, 15, 0, 0));
      write_cell_at(sc, 1, set_hash(address_of(work_banks[sc][5], 13), 1), {1'b1, address_of(work_banks[sc][5], 13)}, make_target(1, 1, 15, 9, 4'h3));
      write_cell_at(sc, 2, set_hash(address_of(work_banks[sc][6], 21), 2), {1'b1, address_of(work_banks[sc][6], 21)}, make_target(1, 0, 7, 21, 4'h0));
      write_cell_at(sc, 3, set_hash(address_of(work_banks[sc][7], 34), 3), {1'b1, address_of(work_banks[sc][7], 34)}, make_target(0, 1, 1, 2, 4'hF));
      write_cell_at(sc, 0, set_hash(address_of(work_banks[sc][2], 51), 0), {1'b1, address_of(work_banks[sc][2], 51)}, make_target(1, 1, 4, 5, 4'h6));
      write_cell_at(sc, 2, set_hash(address_of(work_banks[sc][3], 68), 2), {1'b1, address_of(work_banks[sc][3], 68)}, make_target(0, 0, 11, 33, 4'h0));
    endfunction

    // a record read from the log against the oldest expected one of its subchannel
    function void drain_compare(int first, int words, bit pop);
      bit [127:0] seen /*verilator public*/;
      int sc /*verilator public*/;
      int found /*verilator public*/;
      int other /*verilator public*/;
      record_t record /*verilator public*/;
      seen = '0;
      for (int w = 0; w < words; w++) begin
        seen[32 * w +: 32] = result_data[(first + w) % 64];
      end
      drained++;
      if (log_model.entries.size() == 0) begin
        checks++;
        if (seen != 0) begin
          mismatch($sformatf("log data with the log empty: %h", seen));
        end
        return;
      end
      sc = words >= 2 ? int'(seen[49]) : log_model.entries[0].subchannel;
      found = -1;
      other = -1;
      for (int k = 0; k < log_model.entries.size(); k++) begin
        if (found < 0 && log_model.entries[k].subchannel == sc) begin
          found = k;
        end
        if (other < 0 && log_model.entries[k].subchannel != sc) begin
          other = k;
        end
      end
      if (found < 0) begin
        mismatch($sformatf("log record of sc%0d where none is expected: %h", sc, seen));
        return;
      end
      record = log_model.entries[found];
      if (other >= 0 && log_model.entries[other].cycle + 6 < record.cycle) begin
        mismatch($sformatf("log order: record of sc%0d cycle %0d read before one of cycle %0d", sc, record.cycle, log_model.entries[other].cycle));
      end
      compare_record(record, seen, words);
      if (pop) begin
        log_model.entries.delete(found);
      end
    endfunction

    // reference model
    event_log_model log_model;
    subchannel_model model [2];
    command_tracker dimm_tracker [2];

    // results
    int mismatches;
    int checks;

    function void mismatch(string text);
      mismatches++;
      if (mismatches <= MAX_MISMATCHES) begin
        $display("MISMATCH test=%s time=%0.3f ns cycle=%0d: %s", test_name, $realtime, edge_count, text);
      end
    endfunction

    function void expect_equal(string what, longint seen, longint expected);
      checks++;
      if (seen != expected) begin
        mismatch($sformatf("%s: expected %0d (0x%0h), seen %0d (0x%0h)", what, expected, expected, seen, seen));
      end
    endfunction

    // random numbers
    bit [63:0] random_state;

    function bit [63:0] next_random();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state;
    endfunction

    function int random_below(int limit);
      return int'(next_random() % 64'(limit));
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    // dram contents are a function of address and logical beat
    function bit [39:0] dram_data(int sc, bit [30:0] address, int beat);
      bit [63:0] mixed /*verilator public*/;
      mixed = {address, 1'b0, 4'(beat), 28'(sc)} ^ 64'h9E3779B97F4A7C15;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58476D1CE4E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D049BB133111EB;
      mixed = mixed ^ (mixed >> 31);
      return mixed[39:0];
    endfunction

    longint edge_count;
    bit core_pin [HISTORY];
    bit phy_ok [HISTORY];
    longint release_edge;
    bit checks_on;

    bit [3:0] sent_cs_n [2][HISTORY];
    bit [27:0] sent_ca [2][HISTORY];
    bit [159:0] sent_wrdata [2][HISTORY];
    bit [1:0] sent_wrdata_en [2][HISTORY];
    bit [1:0] sent_valid [2][HISTORY];
    bit [159:0] sent_rddata [2][HISTORY];
    bit [159:0] expect_first [2][HISTORY];
    bit [159:0] expect_second [2][HISTORY];
    int expect_alternatives [2][HISTORY][2];
    int expect_serial [2][HISTORY][2];
    int checked_serial [2];
    bit burst_double [2];
    int outcomes [3];

    // which side of a clear a read with two outcomes took: old slots, cleared, either
    function void note_outcome(int sc);
      if (burst_double[sc]) begin
        burst_double[sc] = 1'b0;
        case (burst_alive[sc])
          2'b01: outcomes[0]++;
          2'b10: outcomes[1]++;
          2'b11: outcomes[2]++;
          default: begin
          end
        endcase
      end
    endfunction
    bit [1:0] burst_alive [2];
    bit burst_reported [2];

    // host stimulus by phase
    bit [1:0] plan_cs_n [2][PLAN];
    bit [13:0] plan_ca [2][PLAN];
    bit plan_used [2][PLAN];
    bit plan_write [2][PLAN];

    // dimm schedule by phase
    longint burst_phase [2][PLAN];
    bit [79:0] burst_data [2][PLAN];
    int dimm_latency [2];

    // dimm directives by host phase of the read
    longint directive_phase [2][PLAN];
    int directive_offset [2][PLAN];
    bit directive_drop [2][PLAN];

    function longint now_phase();
      return 2 * (edge_count + 3);
    endfunction

    function bit window_ok(longint m, int depth);
      for (int k = 0; k <= depth; k++) begin
        if (!phy_ok[(m - k) % HISTORY]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function void occupy(int sc, longint phase, bit [1:0] cs_n, bit [13:0] ca);
      int i /*verilator public*/;
      i = int'(phase % PLAN);
      if (phase < 2 * (edge_count + 1)) begin
        mismatch($sformatf("bench: sc%0d command planned in the past at phase %0d", sc, phase));
      end
      if (plan_used[sc][i]) begin
        mismatch($sformatf("bench: sc%0d phase %0d planned twice", sc, phase));
      end
      plan_used[sc][i] = 1'b1;
      plan_cs_n[sc][i] = cs_n;
      plan_ca[sc][i] = ca;
    endfunction

    function void write_data(int sc, longint phase);
      for (int k = 0; k < 8; k++) begin
        plan_write[sc][(phase + k) % PLAN] = 1'b1;
      end
    endfunction

    bit generator_open [2][BANKS];
    int generator_row [2][BANKS];

    function bit [1:0] rank_low(int rank);
      return rank == 0 ? 2'b10 : 2'b01;
    endfunction

    function void issue_column(int sc, longint phase, command_kind_t kind, int rank, int bank_group, int bank, int column, int order, bit auto_precharge, bit termination, int offset, bit drop, bit data);
      bit [27:0] ca /*verilator public*/;
      bit [1:0] first /*verilator public*/;
      bit [1:0] second /*verilator public*/;
      ca = encode_column(kind, bank_group, bank, column, order, auto_precharge, next_random()[27:0]);
      first = rank_low(rank);
      second = 2'b11;
      if (termination) begin
        first = 2'b00;
        second = rank_low(1 - rank);
      end
      occupy(sc, phase, first, ca[13:0]);
      occupy(sc, phase + 1, second, ca[27:14]);
      if (kind == CMD_WRITE && data) begin
        write_data(sc, phase + WRITE_LATENCY);
      end
      if (kind == CMD_READ || kind == CMD_MRR) begin
        directive_phase[sc][phase % PLAN] = phase;
        directive_offset[sc][phase % PLAN] = offset;
        directive_drop[sc][phase % PLAN] = drop;
      end
      if (auto_precharge && kind != CMD_MRR) begin
        generator_open[sc][bank_index(rank, bank_group, bank)] = 1'b0;
      end
    endfunction

    function void issue_act(int sc, longint phase, int rank, int bank_group, int bank, int row, bit termination);
      bit [27:0] ca /*verilator public*/;
      ca = encode_act(bank_group, bank, row, next_random()[27:0]);
      occupy(sc, phase, termination ? 2'b00 : rank_low(rank), ca[13:0]);
      occupy(sc, phase + 1, termination ? rank_low(1 - rank) : 2'b11, ca[27:14]);
      generator_open[sc][bank_index(rank, bank_group, bank)] = 1'b1;
      generator_row[sc][bank_index(rank, bank_group, bank)] = row;
    endfunction

    function void issue_single(int sc, longint phase, command_kind_t kind, bit [1:0] cs_n, int bank_group, int bank);
      occupy(sc, phase, cs_n, encode_single(kind, bank_group, bank, next_random()[13:0]));
      for (int rank = 0; rank < 2; rank++) begin
        if (!cs_n[rank]) begin
          case (kind)
            CMD_PRE_BANK: generator_open[sc][bank_index(rank, bank_group, bank)] = 1'b0;
            CMD_PRE_ALL: begin
              for (int i = 0; i < 32; i++) begin
                generator_open[sc][rank * 32 + i] = 1'b0;
              end
            end
            CMD_PRE_SAME: begin
              for (int group = 0; group < 8; group++) begin
                generator_open[sc][bank_index(rank, group, bank)] = 1'b0;
              end
            end
            default: begin
            end
          endcase
        end
      end
    endfunction

    function void issue_raw(int sc, longint phase, bit [1:0] first, bit [27:0] ca, bit [1:0] second);
      occupy(sc, phase, first, ca[13:0]);
      occupy(sc, phase + 1, second, ca[27:14]);
    endfunction

    bit generator_on [2];
    bit background_on [2];
    longint generator_next [2];
    int generator_hot [2];
    request_t column_requests [2][$];
    request_t row_requests [2][$];
    work_bank_t work_banks [2][$];
    int hot_columns [2][$];
    int mix_percent [2];

    function request_t make_request(command_kind_t kind, int rank, int bank_group, int bank, int row, int column, int order);
      request_t request /*verilator public*/;
      request.kind = kind;
      request.rank = rank;
      request.bank_group = bank_group;
      request.bank = bank;
      request.row = row;
      request.column = column;
      request.order = order;
      request.auto_precharge = 1'b0;
      request.termination = 1'b0;
      request.offset = 0;
      request.drop = 1'b0;
      request.closed_ok = 1'b0;
      request.cs_n = rank_low(rank);
      return request;
    endfunction

    function void plan_slots(int sc, longint cycle);
      while (generator_on[sc] && generator_next[sc] <= 2 * cycle + 16) begin
        if (generator_next[sc] >= 2 * cycle) begin
          plan_slot(sc, generator_next[sc]);
        end
        generator_next[sc] += 8;
      end
    endfunction

    function void plan_slot(int sc, longint base);
      request_t request /*verilator public*/;
      bit column_done /*verilator public*/;
      int used_bank /*verilator public*/;
      column_done = 1'b0;
      used_bank = -1;
      if (column_requests[sc].size() > 0) begin
        request = column_requests[sc][0];
        if (request.kind == CMD_MRR || request.closed_ok || generator_open[sc][bank_index(request.rank, request.bank_group, request.bank)]) begin
          void'(column_requests[sc].pop_front());
          issue_column(sc, base, request.kind, request.rank, request.bank_group, request.bank, request.column, request.order, request.auto_precharge, request.termination, request.offset, request.drop, 1'b1);
          column_done = 1'b1;
          used_bank = bank_index(request.rank, request.bank_group, request.bank);
        end
      end
      if (!column_done && background_on[sc]) begin
        used_bank = background_column(sc, base);
      end
      if (row_requests[sc].size() > 0) begin
        request = row_requests[sc].pop_front();
        if (request.kind == CMD_ACT) begin
          issue_act(sc, base + 2, request.rank, request.bank_group, request.bank, request.row, request.termination);
        end else begin
          issue_single(sc, base + 4, request.kind, request.cs_n, request.bank_group, request.bank);
        end
      end else if (background_on[sc]) begin
        background_row(sc, base, used_bank);
      end
    endfunction

    function int background_column(int sc, longint base);
      int count /*verilator public*/;
      int pick /*verilator public*/;
      work_bank_t bank /*verilator public*/;
      int index /*verilator public*/;
      int draw /*verilator public*/;
      command_kind_t kind /*verilator public*/;
      bit auto_precharge /*verilator public*/;
      int column /*verilator public*/;
      count = work_banks[sc].size();
      if (count == 0) begin
        return -1;
      end
      pick = random_below(count);
      for (int k = 0; k < count; k++) begin
        bank = work_banks[sc][(pick + k) % count];
        index = bank_index(bank.rank, bank.bank_group, bank.bank);
        if (generator_open[sc][index]) begin
          draw = random_below(100);
          auto_precharge = 1'b0;
          if (draw < 4) begin
            kind = CMD_MRR;
          end else if (draw < mix_percent[sc]) begin
            kind = CMD_READ;
            auto_precharge = chance(5);
          end else begin
            kind = CMD_WRITE;
            auto_precharge = chance(5);
          end
          column = random_below(128);
          if (hot_columns[sc].size() > 0 && chance(generator_hot[sc])) begin
            column = hot_columns[sc][random_below(hot_columns[sc].size())];
          end
          issue_column(sc, base, kind, bank.rank, bank.bank_group, bank.bank, column, random_below(4), auto_precharge, chance(15), 0, 1'b0, 1'b1);
          return index;
        end
      end
      return -1;
    endfunction

    function void background_row(int sc, longint base, int used_bank);
      work_bank_t bank /*verilator public*/;
      int index /*verilator public*/;
      int pick /*verilator public*/;
      int count /*verilator public*/;
      count = work_banks[sc].size();
      if (count == 0) begin
        return;
      end
      pick = random_below(count);
      for (int k = 0; k < count; k++) begin
        bank = work_banks[sc][(pick + k) % count];
        index = bank_index(bank.rank, bank.bank_group, bank.bank);
        if (!generator_open[sc][index]) begin
          issue_act(sc, base + 2, bank.rank, bank.bank_group, bank.bank, chance(15) ? bank.other_row : bank.row, chance(15));
          return;
        end
      end
      bank = work_banks[sc][pick];
      if (chance(4)) begin
        issue_single(sc, base + 4, CMD_PRE_BANK, rank_low(bank.rank), bank.bank_group, bank.bank);
      end else if (chance(1)) begin
        issue_single(sc, base + 4, CMD_PRE_SAME, rank_low(bank.rank), 0, bank.bank);
      end else if (chance(3)) begin
        issue_single(sc, base + 5, CMD_REFRESH, 2'b00, 0, 0);
      end else if (chance(3)) begin
        issue_single(sc, base + 5, CMD_OTHER, rank_low(random_below(2)), 0, 0);
      end else if (chance(2)) begin
        issue_raw(sc, base + 5, rank_low(bank.rank), encode_column(CMD_MRW, 0, 0, 0, 0, 1'b0, next_random()[27:0]), 2'b11);
      end
    endfunction

    function void forget_banks(int sc);
      for (int i = 0; i < BANKS; i++) begin
        generator_open[sc][i] = 1'b0;
      end
    endfunction

    function void schedule_burst(int sc, longint start, bit [30:0] address, int order);
      for (int i = 0; i < 8; i++) begin
        longint phase /*verilator public*/;
        int index /*verilator public*/;
        phase = start + i;
        index = int'(phase % PLAN);
        if (burst_phase[sc][index] == phase) begin
          mismatch($sformatf("bench: sc%0d dimm bursts overlap at phase %0d", sc, phase));
        end
        burst_phase[sc][index] = phase;
        burst_data[sc][index] = {dram_data(sc, address, arrival_beat(2 * i + 1, order)), dram_data(sc, address, arrival_beat(2 * i, order))};
      end
    endfunction

    function void dimm_observe(int sc, longint cycle);
      command_t command /*verilator public*/;
      for (int p = 0; p < 2; p++) begin
        command = dimm_tracker[sc].step(2 * cycle + p, dimm_cs_n[sc][2 * p +: 2], dimm_ca[sc][14 * p +: 14]);
        if ((command.kind == CMD_READ || command.kind == CMD_MRR) && !command.target_error && !command.spacing_error) begin
          longint host_phase /*verilator public*/;
          int index /*verilator public*/;
          int offset /*verilator public*/;
          bit drop /*verilator public*/;
          bit [30:0] address /*verilator public*/;
          host_phase = command.phase - 6;
          index = int'(host_phase % PLAN);
          offset = 0;
          drop = 1'b0;
          if (directive_phase[sc][index] == host_phase) begin
            offset = directive_offset[sc][index];
            drop = directive_drop[sc][index];
          end
          address = command.kind == CMD_MRR ? {1'b1, 30'h2A} : command.address;
          if (!drop) begin
            schedule_burst(sc, host_phase + dimm_latency[sc] + offset, address, command.order);
          end
        end
      end
    endfunction

    bit measuring;
    longint measure_from;
    longint command_events [2][$];
    longint write_events [2][$];
    longint read_events [2][$];
    int latency_min [3];
    int latency_max [3];
    int burst_count [2];
    longint burst_first [2];
    longint burst_last [2];
    int host_run [2];
    int write_run [2];

    function void note_latency(int kind, longint value);
      if (value < latency_min[kind]) begin
        latency_min[kind] = int'(value);
      end
      if (value > latency_max[kind]) begin
        latency_max[kind] = int'(value);
      end
    endfunction

    function void note_burst(int sc, longint phase);
      if (burst_count[sc] == 0) begin
        burst_first[sc] = phase;
      end
      burst_last[sc] = phase;
      burst_count[sc]++;
    endfunction

    function void measure(int sc, longint m);
      if (!measuring) begin
        return;
      end
      if (m - 3 >= measure_from) begin
        if (dimm_cs_n[sc] != 4'hF) begin
          if (command_events[sc].size() == 0) begin
            mismatch($sformatf("sc%0d command at the dimm side with none sent", sc));
          end else begin
            note_latency(0, m - command_events[sc].pop_front());
          end
        end
        if (dimm_wrdata_en[sc] != 2'b00) begin
          if (write_events[sc].size() == 0) begin
            mismatch($sformatf("sc%0d write data at the dimm side with none sent", sc));
          end else begin
            note_latency(2, m - write_events[sc].pop_front());
          end
        end
      end
      if (m - 5 >= measure_from && host_rddata_valid[sc] != 2'b00) begin
        if (read_events[sc].size() == 0) begin
          mismatch($sformatf("sc%0d read data at the host side with none returned", sc));
        end else begin
          note_latency(1, m - read_events[sc].pop_front());
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (host_rddata_valid[sc][p]) begin
          if (host_run[sc] % 8 == 0) begin
            note_burst(sc, 2 * m + p);
            host_run[sc] = 0;
          end
          host_run[sc]++;
        end else begin
          host_run[sc] = 0;
        end
        if (dimm_wrdata_en[sc][p]) begin
          if (write_run[sc] % 8 == 0) begin
            note_burst(sc, 2 * m + p);
            write_run[sc] = 0;
          end
          write_run[sc]++;
        end else begin
          write_run[sc] = 0;
        end
      end
    endfunction

    function void measure_inputs(int sc, longint n);
      if (!measuring || n < measure_from) begin
        return;
      end
      if (sent_cs_n[sc][n % HISTORY] != 4'hF) begin
        command_events[sc].push_back(n);
      end
      if (sent_wrdata_en[sc][n % HISTORY] != 2'b00) begin
        write_events[sc].push_back(n);
      end
      if (sent_valid[sc][n % HISTORY] != 2'b00) begin
        read_events[sc].push_back(n);
      end
    endfunction

    function string beat_difference(bit [79:0] expected, bit [79:0] seen);
      string text /*verilator public*/;
      text = "";
      for (int k = 0; k < 2; k++) begin
        if (expected[40 * k +: 40] != seen[40 * k +: 40]) begin
          text = {text, $sformatf(" lane %0d xor %010h", k, expected[40 * k +: 40] ^ seen[40 * k +: 40])};
        end
      end
      return text;
    endfunction

    function void check_outputs(int sc, longint m);
      bit ok3 /*verilator public*/;
      bit ok5 /*verilator public*/;
      int i /*verilator public*/;
      int j /*verilator public*/;
      bit [3:0] cs_expected /*verilator public*/;
      bit [1:0] enable_expected /*verilator public*/;
      bit [1:0] valid_expected /*verilator public*/;
      ok3 = window_ok(m, 3);
      ok5 = window_ok(m, 5);
      i = int'((m - 3) % HISTORY);
      j = int'((m - 5) % HISTORY);
      checks++;

      // dimm side
      cs_expected = ok3 ? sent_cs_n[sc][i] : 4'hF;
      enable_expected = ok3 ? sent_wrdata_en[sc][i] : 2'b00;
      if (dimm_cs_n[sc] !== cs_expected) begin
        mismatch($sformatf("dimm_sc%0d_cs_n expected %b seen %b (running at cycles m-3..m: %b%b%b%b)", sc, cs_expected, dimm_cs_n[sc], phy_ok[(m - 3) % HISTORY], phy_ok[(m - 2) % HISTORY], phy_ok[(m - 1) % HISTORY], phy_ok[m % HISTORY]));
      end
      if (dimm_wrdata_en[sc] !== enable_expected) begin
        mismatch($sformatf("dimm_sc%0d_wrdata_en expected %b seen %b", sc, enable_expected, dimm_wrdata_en[sc]));
      end
      if (ok3) begin
        if (dimm_ca[sc] !== sent_ca[sc][i]) begin
          mismatch($sformatf("dimm_sc%0d_ca expected %h seen %h", sc, sent_ca[sc][i], dimm_ca[sc]));
        end
        if (dimm_wrdata[sc] !== sent_wrdata[sc][i]) begin
          mismatch($sformatf("dimm_sc%0d_wrdata expected %h seen %h", sc, sent_wrdata[sc][i], dimm_wrdata[sc]));
        end
      end

      // host side
      valid_expected = ok5 ? sent_valid[sc][j] : 2'b00;
      if (host_rddata_valid[sc] !== valid_expected) begin
        mismatch($sformatf("host_sc%0d_rddata_valid expected %b seen %b", sc, valid_expected, host_rddata_valid[sc]));
      end
      if (!ok5) begin
        return;
      end
      for (int p = 0; p < 2; p++) begin
        bit [79:0] seen /*verilator public*/;
        seen = host_rddata[sc][80 * p +: 80];
        if (!valid_expected[p]) begin
          if (seen !== sent_rddata[sc][j][80 * p +: 80]) begin
            mismatch($sformatf("host_sc%0d_rddata phase %0d without valid: expected %h seen %h", sc, p, sent_rddata[sc][j][80 * p +: 80], seen));
          end
        end else begin
          int serial /*verilator public*/;
          serial = expect_serial[sc][j][p];
          if (serial != checked_serial[sc]) begin
            note_outcome(sc);
            checked_serial[sc] = serial;
            burst_alive[sc] = expect_alternatives[sc][j][p] == 2 ? 2'b11 : 2'b01;
            burst_double[sc] = expect_alternatives[sc][j][p] == 2 && !model[sc].serial_tentative.exists(serial) && !model[sc].race_seen.exists(serial);
            burst_reported[sc] = 1'b0;
          end
          if (seen !== expect_first[sc][j][80 * p +: 80]) begin
            burst_alive[sc][0] = 1'b0;
          end
          if (seen !== expect_second[sc][j][80 * p +: 80]) begin
            burst_alive[sc][1] = 1'b0;
          end
          if (model[sc].serial_tentative.exists(serial)) begin
            model[sc].tentative_seen[model[sc].serial_tentative[serial]] = burst_alive[sc];
          end
          if (model[sc].race_seen.exists(serial)) begin
            model[sc].race_seen[serial] = burst_alive[sc];
          end
          if (burst_alive[sc] == 2'b00 && !burst_reported[sc]) begin
            burst_reported[sc] = 1'b1;
            mismatch($sformatf("host_sc%0d_rddata phase %0d of read burst (dimm cycle %0d): expected %h seen %h,%s", sc, p, m - 5, expect_first[sc][j][80 * p +: 80], seen, beat_difference(expect_first[sc][j][80 * p +: 80], seen)));
          end
        end
      end
    endfunction

    function void engine_step(bit core_reset_pin);
      longint m /*verilator public*/;
      longint n /*verilator public*/;
      bit ok_next /*verilator public*/;
      m = edge_count;
      if (m < 3) begin
        return;
      end
      if (checks_on) begin
        for (int sc = 0; sc < 2; sc++) begin
          check_outputs(sc, m);
          measure(sc, m);
          dimm_observe(sc, m);
        end
      end
      n = m + 1;
      ok_next = core_reset_pin && core_pin[m % HISTORY] && core_pin[(m - 1) % HISTORY];
      phy_ok[n % HISTORY] = ok_next;
      if (!ok_next) begin
        model[0].reset();
        model[1].reset();
        log_model.reset();
        staged_target[0] = '0;
        staged_target[1] = '0;
        checks_on = 1'b1;
      end else if (!phy_ok[m % HISTORY]) begin
        release_edge = n;
      end
      for (int sc = 0; sc < 2; sc++) begin
        if (ok_next && model[sc].walk == 1 && n >= release_edge + 250) begin
          model[sc].walk = 2;
        end
        plan_slots(sc, n);
        drive_edge(sc, n);
        measure_inputs(sc, n);
      end
      if (ok_next) begin
        for (int p = 0; p < 2; p++) begin
          for (int sc = 0; sc < 2; sc++) begin
            model[sc].host_phase(2 * n + p, n, sent_cs_n[sc][n % HISTORY][2 * p +: 2], sent_ca[sc][n % HISTORY][14 * p +: 14]);
          end
        end
        for (int sc = 0; sc < 2; sc++) begin
          for (int p = 0; p < 2; p++) begin
            bit [79:0] first /*verilator public*/;
            bit [79:0] second /*verilator public*/;
            int alternatives /*verilator public*/;
            int serial /*verilator public*/;
            model[sc].dimm_phase(2 * n + p, sent_valid[sc][n % HISTORY][p], sent_rddata[sc][n % HISTORY][80 * p +: 80], first, second, alternatives, serial);
            expect_first[sc][n % HISTORY][80 * p +: 80] = first;
            expect_second[sc][n % HISTORY][80 * p +: 80] = second;
            expect_alternatives[sc][n % HISTORY][p] = alternatives;
            expect_serial[sc][n % HISTORY][p] = serial;
          end
        end
      end
    endfunction

    function void drive_edge(int sc, longint n);
      bit [3:0] cs_n /*verilator public*/;
      bit [27:0] ca /*verilator public*/;
      bit [159:0] wrdata /*verilator public*/;
      bit [1:0] enable /*verilator public*/;
      bit [1:0] valid /*verilator public*/;
      bit [159:0] rddata /*verilator public*/;
      for (int p = 0; p < 2; p++) begin
        longint phase /*verilator public*/;
        int index /*verilator public*/;
        phase = 2 * n + p;
        index = int'(phase % PLAN);
        cs_n[2 * p +: 2] = plan_used[sc][index] ? plan_cs_n[sc][index] : 2'b11;
        ca[14 * p +: 14] = plan_used[sc][index] ? plan_ca[sc][index] : next_random()[13:0];
        enable[p] = plan_write[sc][index];
        wrdata[80 * p +: 80] = {next_random()[15:0], next_random()};
        plan_used[sc][index] = 1'b0;
        plan_write[sc][index] = 1'b0;
        if (burst_phase[sc][index] == phase) begin
          valid[p] = 1'b1;
          rddata[80 * p +: 80] = burst_data[sc][index];
        end else begin
          valid[p] = 1'b0;
          rddata[80 * p +: 80] = {next_random()[15:0], next_random()};
        end
      end
      host_cs_n[sc] = cs_n;
      host_ca[sc] = ca;
      host_wrdata[sc] = wrdata;
      host_wrdata_en[sc] = enable;
      dimm_rddata[sc] = rddata;
      dimm_rddata_valid[sc] = valid;
      sent_cs_n[sc][n % HISTORY] = cs_n;
      sent_ca[sc][n % HISTORY] = ca;
      sent_wrdata[sc][n % HISTORY] = wrdata;
      sent_wrdata_en[sc][n % HISTORY] = enable;
      sent_valid[sc][n % HISTORY] = valid;
      sent_rddata[sc][n % HISTORY] = rddata;
    endfunction

    function real edge_time(longint cycle);
      return (real'(phy_rise_ps) + real'(cycle - 1) * real'(period_ps)) / 1000.0;
    endfunction

    longint ts_edges;
    bit ts_pin [4];
    longint ts_count;
    real ts_first_ns;
    longint ts_value [TS_HISTORY];
    bit ts_running [TS_HISTORY];

    function longint ts_edge_at(real time_ns);
      return longint'((time_ns - ts_first_ns) / TS_NS) + 1;
    endfunction

    // count at the pins at a time; its neighbours matter only around a clear
    function longint ts_count_at(real time_ns);
      longint e /*verilator public*/;
      e = ts_edge_at(time_ns);
      if (e < 1) begin
        return 0;
      end
      return ts_value[e % TS_HISTORY];
    endfunction

    function bit ts_running_at(real time_ns);
      longint e /*verilator public*/;
      e = ts_edge_at(time_ns);
      if (e < 1) begin
        return 1'b0;
      end
      return ts_running[e % TS_HISTORY];
    endfunction

    // a record's stamp is within two of the count when its command was at the pins
    function void check_stamp(record_t record, bit [127:0] seen);
      real when /*verilator public*/;
      bit all_running /*verilator public*/;
      bit none_running /*verilator public*/;
      bit cleared /*verilator public*/;
      bit matched /*verilator public*/;
      longint count /*verilator public*/;
      bit [47:0] stamp /*verilator public*/;
      when = edge_time(record.cycle);
      all_running = 1'b1;
      none_running = 1'b1;
      for (real t = when - 4.0 * TS_NS; t <= when + 12.0; t += TS_NS / 2.0) begin
        if (ts_running_at(t)) begin
          if (t >= when - 1.0) begin
            none_running = 1'b0;
          end
        end else begin
          all_running = 1'b0;
        end
      end
      stamp = {seen[47:32], seen[31:0]};
      if (!seen[48]) begin
        expect_equal($sformatf("timestamp of record of cycle %0d without ts_valid", record.cycle), stamp, 0);
      end
      if (all_running) begin
        expect_equal($sformatf("ts_valid of record of cycle %0d", record.cycle), seen[48], 1);
        count = ts_count_at(when);
        cleared = 1'b0;
        for (real t = when - 3.0 * TS_NS; t <= when + 3.0 * TS_NS; t += TS_NS / 2.0) begin
          if (ts_count_at(t) + 64 < count || ts_count_at(t) > count + 64) begin
            cleared = 1'b1;
          end
        end
        matched = stamp + 2 >= count && stamp <= count + 2;
        if (cleared) begin
          for (real t = when - 3.0 * TS_NS; t <= when + 3.0 * TS_NS; t += TS_NS / 2.0) begin
            if (stamp + 2 >= ts_count_at(t) && stamp <= ts_count_at(t) + 2) begin
              matched = 1'b1;
            end
          end
        end
        checks++;
        if (!matched) begin
          mismatch($sformatf("record of cycle %0d: timestamp %0d, count at its command %0d", record.cycle, stamp, count));
        end
      end else if (none_running) begin
        expect_equal($sformatf("ts_valid of record of cycle %0d", record.cycle), seen[48], 0);
      end
      if (exact_stamps && seen[48]) begin
        exact_stamp(record, stamp);
      end
    endfunction

    // exact stamps, for the run that checks when a count reaches the records
    bit exact_stamps;
    int change_records;
    longint last_stamp;
    longint last_reference_ps;

    function longint ts_edge_ps(longint e);
      return longint'(ts_first_ns * 1000.0 + 0.5) + (e - 1) * TS_PS;
    endfunction

    // the last clk_ts edge before a time, or at it
    function longint ts_edge_before(longint time_ps, bit at);
      longint e /*verilator public*/;
      if (time_ps < ts_edge_ps(1) || (!at && time_ps == ts_edge_ps(1))) begin
        return 0;
      end
      e = (time_ps - ts_edge_ps(1)) / TS_PS + 1;
      if (!at && ts_edge_ps(e) == time_ps) begin
        e--;
      end
      return e;
    endfunction

    // the gray register takes the count one clk_ts edge late
    function longint gray_count(longint e);
      if (e < 2) begin
        return 0;
      end
      return ts_value[(e - 1) % TS_HISTORY];
    endfunction

    // the count of the gray register at the reference core edge, or one core cycle older
    function void exact_stamp(record_t record, bit [47:0] stamp);
      longint reference_ps /*verilator public*/;
      longint first /*verilator public*/;
      longint last /*verilator public*/;
      longint e /*verilator public*/;
      bit accepted /*verilator public*/;
      bit changed /*verilator public*/;
      bit cleared /*verilator public*/;
      reference_ps = (record.cycle + STAMP_EDGES) * period_ps;
      first = ts_edge_before(reference_ps - period_ps, 1'b0);
      last = ts_edge_before(reference_ps, 1'b1);
      accepted = 1'b0;
      for (e = first; e <= last; e++) begin
        if (longint'(stamp) == gray_count(e)) begin
          accepted = 1'b1;
        end
      end
      checks++;
      if (!accepted) begin
        mismatch($sformatf("record of cycle %0d: timestamp %h, the gray register held %h at its reference edge and %h a core cycle before", record.cycle, stamp, gray_count(last), gray_count(first)));
      end

      // a change in the core cycle after the reference edge is what a single sample would show
      changed = 1'b0;
      for (e = last + 1; ts_edge_ps(e) < reference_ps + period_ps; e++) begin
        if (gray_count(e) != gray_count(last)) begin
          changed = 1'b1;
        end
      end
      if (accepted && changed) begin
        change_records++;
      end

      // in log order a stamp falls only where the counter was loaded or reset in between
      if (last_stamp >= 0 && longint'(stamp) < last_stamp) begin
        cleared = 1'b0;
        for (e = ts_edge_before(last_reference_ps - period_ps, 1'b0) + 1; e <= last; e++) begin
          if (gray_count(e) < gray_count(e - 1)) begin
            cleared = 1'b1;
          end
        end
        checks++;
        if (!cleared) begin
          mismatch($sformatf("record of cycle %0d: timestamp %h after %h, with no load or reset between", record.cycle, stamp, last_stamp));
        end
      end
      last_stamp = longint'(stamp);
      last_reference_ps = reference_ps;
    endfunction

    // register effects on the model once an access has completed
    bit [15:0] staged_target [2];

    function void apb_effect(bit write, bit [15:0] address, bit [31:0] data);
      int sc /*verilator public*/;
      int offset /*verilator public*/;
      if (address >= 16'h4000 && address < 16'h8000) begin
        sc = (address - 16'h4000) / 16'h2000;
        if (!write || address[2] == 1'b0) begin
          model[sc].walk = 0;
        end
        if (write) begin
          offset = address % 16'h2000;
          if (address[2]) begin
            staged_target[sc] = data[15:0];
          end else begin
            model[sc].write_cell(offset / 16'h800, (offset % 16'h800) / 8, data, staged_target[sc]);
          end
        end
        return;
      end
      if (address >= 16'h8000) begin
        model[(address - 16'h8000) / 16'h4000].walk = 0;
        return;
      end
      if (!write) begin
        return;
      end
      if (address >= 16'h0100 && address < 16'h0200) begin
        sc = (address - 16'h0100) / 16'h80;
        offset = (address - 16'h0100) % 16'h80;
        if (offset == 0) begin
          model[sc].set_latency(int'(data[6:0]));
        end else if (offset >= 4 && offset <= 16'h18) begin
          model[sc].counters[(offset - 4) / 4] = 0;
        end else if (offset == 16'h1C) begin
          model[sc].race_open = 1'b0;
          if (data[31]) begin
            for (int set = 0; set < SETS; set++) begin
              model[sc].clear_overlay(0, set);
              model[sc].clear_overlay(1, set);
            end
          end else begin
            model[sc].clear_overlay(int'(data[8]), int'(data[7:0]));
          end
        end
      end else if (address == ADDRESS_LOG_DROPPED) begin
        log_model.dropped = 0;
      end else if (address == ADDRESS_INJECT) begin
        model[0].armed = data[0];
        model[1].armed = data[1];
      end else if (address >= 16'h1000 && address < 16'h1800) begin
        sc = (address - 16'h1000) / 16'h400;
        offset = (address - 16'h1000) % 16'h400;
        model[sc].write_range(offset / 16, (offset % 16) / 4, data);
      end
    endfunction

    // one record from the head of the log, matched to the oldest expected one of its subchannel
    int drained;

    function void compare_record(record_t record, bit [127:0] seen, int words);
      bit [127:0] care /*verilator public*/;
      care = record.care;
      if (record.loose) begin
        care = '0;
        care[49] = 1'b1;
        care[55] = 1'b1;
        care[95:64] = '1;
      end
      for (int w = words; w < 4; w++) begin
        care[32 * w +: 32] = '0;
      end
      checks++;
      if (((seen ^ record.value) & care) != 0) begin
        mismatch($sformatf("log record of sc%0d cycle %0d: expected %h seen %h (compared bits %h)", record.subchannel, record.cycle, record.value & care, seen & care, care));
      end
      if (words >= 2) begin
        check_stamp(record, seen);
      end
    endfunction

    function bit [30:0] address_of(work_bank_t bank, int column);
      return burst_address(bank.rank, bank.bank_group, bank.bank, bank.row, column);
    endfunction

    function work_bank_t make_bank(int rank, int bank_group, int bank, int row, int other_row);
      work_bank_t item /*verilator public*/;
      item.rank = rank;
      item.bank_group = bank_group;
      item.bank = bank;
      item.row = row;
      item.other_row = other_row;
      return item;
    endfunction

    function void default_banks(int sc);
      work_banks[sc].delete();
      work_banks[sc].push_back(make_bank(0, 0, 0, 18'h00123 + sc, 18'h00923));
      work_banks[sc].push_back(make_bank(0, 1, 2, 18'h2A5A5, 18'h2A5A4 - sc));
      work_banks[sc].push_back(make_bank(0, 3, 1, 18'h3FFFF - sc, 18'h1FFFF));
      work_banks[sc].push_back(make_bank(0, 5, 3, 18'h10001, 18'h30001));
      work_banks[sc].push_back(make_bank(1, 2, 0, 18'h0F0F0, 18'h0F0F1));
      work_banks[sc].push_back(make_bank(1, 4, 1, 18'h15555 + sc, 18'h25555));
      work_banks[sc].push_back(make_bank(1, 6, 2, 18'h20000, 18'h00000));
      work_banks[sc].push_back(make_bank(1, 7, 3, 18'h00007, 18'h00017));
      hot_columns[sc].delete();
      hot_columns[sc].push_back(5);
      hot_columns[sc].push_back(13);
      hot_columns[sc].push_back(21);
      hot_columns[sc].push_back(17);
      hot_columns[sc].push_back(34);
      hot_columns[sc].push_back(51);
      hot_columns[sc].push_back(68);
      hot_columns[sc].push_back(127);
      generator_hot[sc] = 50;
      mix_percent[sc] = 60;
    endfunction

    // an address in an open work bank whose overlay set is the one given
    function bit [30:0] address_in_set(work_bank_t bank, int set, int skip);
      int found /*verilator public*/;
      found = 0;
      for (int row = bank.row; row < bank.row + 4096; row++) begin
        for (int column = 0; column < 128; column++) begin
          bit [30:0] address /*verilator public*/;
          address = burst_address(bank.rank, bank.bank_group, bank.bank, row % 262144, column);
          if (set_hash(address, 0) == set) begin
            if (found == skip) begin
              return address;
            end
            found++;
          end
        end
      end
      return '0;
    endfunction

    function int column_of(bit [30:0] address);
      return int'(address[6:0]);
    endfunction

    function int row_of(bit [30:0] address);
      return int'(address[24:7]);
    endfunction

    // a symbol whose pattern differs from the dram data of its burst in all four bits
    function bit [15:0] symbol_against(int sc, bit [30:0] address, bit stuck, int beat, int device);
      bit [39:0] data /*verilator public*/;
      bit [3:0] nibble /*verilator public*/;
      data = dram_data(sc, address, beat);
      nibble = data[4 * device +: 4];
      return make_target(stuck, 1'b1, beat, device, int'(~nibble));
    endfunction

    // an address of a row whose overlay set is empty and whose set differs from the others' in every way
    function bit [30:0] pick_address(int sc, int rank, int bank_group, int bank, int row, bit [30:0] others [$]);
      bit [30:0] address /*verilator public*/;
      bit usable /*verilator public*/;
      int set /*verilator public*/;
      for (int column = 0; column < 128; column++) begin
        address = burst_address(rank, bank_group, bank, row, column);
        set = int'(set_hash(address, 0));
        usable = !model[sc].tag_valid[0][set] && !model[sc].tag_valid[1][set];
        foreach (others[k]) begin
          for (int way = 0; way < CELL_WAYS; way++) begin
            if (set_hash(address, way) == set_hash(others[k], way)) begin
              usable = 1'b0;
            end
          end
        end
        if (usable) begin
          return address;
        end
      end
      mismatch($sformatf("bench: sc%0d row %h has no address with an empty overlay set", sc, row));
      return '0;
    endfunction

    // the overlay way that holds an address, else way 0
    function int overlay_way(int sc, bit [30:0] address);
      int set /*verilator public*/;
      set = int'(set_hash(address, 0));
      for (int way = 0; way < OVERLAY_WAYS; way++) begin
        if (model[sc].tag_valid[way][set] && model[sc].tag_address[way][set] == address) begin
          return way;
        end
      end
      return 0;
    endfunction

    // word 0 is the tag, word 1 + k holds slots 2k and 2k + 1
    function void check_overlay_word(int sc, bit [30:0] address, int word);
      int set /*verilator public*/;
      int way /*verilator public*/;
      set = int'(set_hash(address, 0));
      way = overlay_way(sc, address);
      void'(apb_push(1'b0, overlay_address(sc, way, set, word), 0, word == 0 ? CHECK_TAG : CHECK_SLOTS, 0, $sformatf("sc%0d overlay of %h way %0d word %0d", sc, address, way, word)));
    endfunction

  endclass

endpackage
