module potto_mfi_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import potto_mfi_ref::*;
  import potto_mfi_bench::*;

  bench env;


  // run settings
  string test_name;
  int seed;
  real period_ns;
  int period_ps;
  int phy_rise_ps;
  int core_fall_ps;
  int phy_fall_ps;
  real watchdog_us;
  bit settings_done;

  // pins
  reg clk_core;
  reg clk_phy;
  reg pclk;
  reg clk_ts;
  reg rst_core_n;
  reg rst_apb_n;
  reg rst_ts_n;
  reg ts_sync;
  reg scan_en;
  reg [15:0] scan_in;
  wire [15:0] scan_out;

  reg [3:0] host_cs_n [2];
  reg [27:0] host_ca [2];
  reg [159:0] host_wrdata [2];
  reg [1:0] host_wrdata_en [2];
  wire [159:0] host_rddata [2];
  wire [1:0] host_rddata_valid [2];
  wire [3:0] dimm_cs_n [2];
  wire [27:0] dimm_ca [2];
  wire [159:0] dimm_wrdata [2];
  wire [1:0] dimm_wrdata_en [2];
  reg [159:0] dimm_rddata [2];
  reg [1:0] dimm_rddata_valid [2];

  reg apb_psel;
  reg apb_penable;
  reg apb_pwrite;
  reg [15:0] apb_paddr;
  reg [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  potto_mfi dut (
    .clk_core(clk_core),
    .clk_phy(clk_phy),
    .pclk(pclk),
    .clk_ts(clk_ts),
    .rst_core_n(rst_core_n),
    .rst_apb_n(rst_apb_n),
    .rst_ts_n(rst_ts_n),
    .host_sc0_cs_n(host_cs_n[0]),
    .host_sc0_ca(host_ca[0]),
    .host_sc0_wrdata(host_wrdata[0]),
    .host_sc0_wrdata_en(host_wrdata_en[0]),
    .host_sc0_rddata(host_rddata[0]),
    .host_sc0_rddata_valid(host_rddata_valid[0]),
    .host_sc1_cs_n(host_cs_n[1]),
    .host_sc1_ca(host_ca[1]),
    .host_sc1_wrdata(host_wrdata[1]),
    .host_sc1_wrdata_en(host_wrdata_en[1]),
    .host_sc1_rddata(host_rddata[1]),
    .host_sc1_rddata_valid(host_rddata_valid[1]),
    .dimm_sc0_cs_n(dimm_cs_n[0]),
    .dimm_sc0_ca(dimm_ca[0]),
    .dimm_sc0_wrdata(dimm_wrdata[0]),
    .dimm_sc0_wrdata_en(dimm_wrdata_en[0]),
    .dimm_sc0_rddata(dimm_rddata[0]),
    .dimm_sc0_rddata_valid(dimm_rddata_valid[0]),
    .dimm_sc1_cs_n(dimm_cs_n[1]),
    .dimm_sc1_ca(dimm_ca[1]),
    .dimm_sc1_wrdata(dimm_wrdata[1]),
    .dimm_sc1_wrdata_en(dimm_wrdata_en[1]),
    .dimm_sc1_rddata(dimm_rddata[1]),
    .dimm_sc1_rddata_valid(dimm_rddata_valid[1]),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .ts_sync(ts_sync),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
  task automatic start_traffic(int sc, bit background);
    env.generator_next[sc] = 2 * (env.edge_count + 4) + 64'(sc);
    env.background_on[sc] = background;
    env.generator_on[sc] = 1'b1;
  endtask

  task automatic finish_requests(int sc);
    while (env.column_requests[sc].size() > 0 || env.row_requests[sc].size() > 0) begin
      @(negedge clk_phy);
    end
    repeat (12) @(negedge clk_phy);
  endtask

  task automatic stop_traffic(int sc);
    env.background_on[sc] = 1'b0;
    finish_requests(sc);
    env.generator_on[sc] = 1'b0;
  endtask

  task automatic settle();
    int quiet;
    quiet = 0;
    while (quiet < 110) begin
      @(negedge clk_phy);
      quiet++;
      for (int sc = 0; sc < 2; sc++) begin
        if (env.generator_on[sc] || host_cs_n[sc] != 4'hF || dimm_rddata_valid[sc] != 2'b00 || host_rddata_valid[sc] != 2'b00) begin
          quiet = 0;
        end
      end
    end
  endtask

  // A core reset pulse can fall between two samples of the pin. It counts as low at the next
  // sample, so the model resets with the core, one edge late at worst.
  bit core_dipped;

  always @(negedge rst_core_n) begin
    core_dipped = 1'b1;
  end

  always @(posedge clk_phy) begin
    if (settings_done) begin
      env.edge_count++;
      env.core_pin[env.edge_count % HISTORY] = rst_core_n && !core_dipped;
      core_dipped = 1'b0;
    end
  end

  // the bench sees the pins at the falling edge and drives the next rising edge

  always @(negedge clk_phy) begin
    if (settings_done) begin
      for (int sc = 0; sc < 2; sc++) begin
        env.dimm_cs_n[sc] = dimm_cs_n[sc];
        env.dimm_ca[sc] = dimm_ca[sc];
        env.dimm_wrdata[sc] = dimm_wrdata[sc];
        env.dimm_wrdata_en[sc] = dimm_wrdata_en[sc];
        env.host_rddata[sc] = host_rddata[sc];
        env.host_rddata_valid[sc] = host_rddata_valid[sc];
      end
      env.engine_step(rst_core_n && !core_dipped);
      for (int sc = 0; sc < 2; sc++) begin
        host_cs_n[sc] = env.host_cs_n[sc];
        host_ca[sc] = env.host_ca[sc];
        host_wrdata[sc] = env.host_wrdata[sc];
        host_wrdata_en[sc] = env.host_wrdata_en[sc];
        dimm_rddata[sc] = env.dimm_rddata[sc];
        dimm_rddata_valid[sc] = env.dimm_rddata_valid[sc];
      end
    end
  end

  int ts_sync_cycles;
  int ts_reset_cycles;
  bit ts_sync_on_release;
  always @(posedge clk_ts) begin
    if (settings_done) begin
      env.ts_rise(rst_ts_n, ts_sync);
    end
  end

  int ts_after_release;
  int ts_load_at;
  int ts_reset_at;
  always @(negedge clk_ts) begin
    if (settings_done && ts_load_at >= 0 && env.ts_count == ts_load_at) begin
      ts_load_at = -1;
      ts_sync_cycles = 1;
    end
    if (settings_done && ts_reset_at >= 0 && env.ts_count == ts_reset_at) begin
      ts_reset_at = -1;
      ts_reset_cycles = 10;
    end
    if (ts_reset_cycles > 0) begin
      rst_ts_n = 1'b0;
      ts_reset_cycles--;
      ts_after_release = 0;
    end else if (settings_done) begin
      if (!rst_ts_n) begin
        ts_after_release = 1;
      end else if (ts_after_release > 0) begin
        ts_after_release++;
      end
      rst_ts_n = 1'b1;
    end
    if (ts_sync_on_release && ts_after_release == 3) begin
      ts_sync_on_release = 1'b0;
      ts_sync_cycles = 1;
    end
    if (ts_sync_cycles > 0) begin
      ts_sync = 1'b1;
      ts_sync_cycles--;
    end else begin
      ts_sync = 1'b0;
    end
  end

  // apb master: pins change at the falling edge, replies are taken just before the rising edge
  event apb_sample;
  apb_op_t apb_current;
  int apb_state;
  int apb_wait;
  int apb_done_id;
  bit [31:0] apb_data;
  bit apb_error;
  int apb_reset_id;
  int apb_reset_after;
  int apb_reset_length;
  int apb_reset_cycles;
  int apb_release_wait;
  int apb_accesses;
  real apb_disturbed;
  bit apb_strict;
  int apb_reset_samples;
  longint apb_setup_edge;
  longint apb_ready_edge;

  // pclk edges from the first, and the edges at which the slave sampled each access's setup
  // phase and the master took its pready
  longint pclk_count;
  longint setup_pclk [64];
  longint ready_pclk [64];

  always @(posedge pclk) begin
    pclk_count++;
  end

  always @(rst_core_n) begin
    apb_disturbed = $realtime;
  end

  function automatic void apb_finish(bit aborted);
    env.apb_complete(apb_current, apb_data, apb_error, aborted);
    apb_done_id = apb_current.id;
    apb_state = 0;
  endfunction

  function automatic void apb_drive();
    if (apb_state == 2 && apb_current.id == apb_reset_id && apb_wait >= apb_reset_after) begin
      apb_reset_id = -1;
      apb_reset_cycles = apb_reset_length;
    end
    if (apb_reset_cycles > 0) begin
      rst_apb_n = 1'b0;
      apb_reset_cycles--;
      apb_release_wait = 2;
      if (apb_state == 3) begin
        apb_finish(1'b0);
      end else if (apb_state != 0) begin
        apb_finish(1'b1);
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      return;
    end
    rst_apb_n = 1'b1;
    if (apb_state == 3) begin
      apb_finish(1'b0);
    end
    if (apb_release_wait > 0) begin
      apb_release_wait--;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      return;
    end
    case (apb_state)
      0: begin
        if (env.apb_ops.size() > 0) begin
          apb_current = env.apb_ops.pop_front();
          env.apb_started(apb_current);
          setup_pclk[apb_current.id % 64] = pclk_count + 1;
          apb_psel = 1'b1;
          apb_penable = 1'b0;
          apb_pwrite = apb_current.write;
          apb_paddr = apb_current.address;
          apb_pwdata = apb_current.write ? apb_current.data : env.next_random()[31:0];
          apb_state = 1;
          apb_accesses++;
          apb_strict = apb_current.address < 16'h4000 && apb_current.address != overlay_clear_address(0) && apb_current.address != overlay_clear_address(1);
        end else begin
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          apb_pwrite = env.next_random()[0];
          apb_paddr = env.next_random()[15:0];
          apb_pwdata = env.next_random()[31:0];
        end
      end
      1: begin
        apb_penable = 1'b1;
        apb_state = 2;
        apb_wait = 0;
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void apb_observe();
    if (!rst_apb_n) begin
      apb_reset_samples++;
      apb_disturbed = $realtime;
      if (apb_reset_samples > 1 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0)) begin
        env.mismatch($sformatf("apb outputs in apb reset: pready %b pslverr %b prdata %h", apb_pready, apb_pslverr, apb_prdata));
      end
      return;
    end
    apb_reset_samples = 0;
    if (!rst_core_n) begin
      apb_disturbed = $realtime;
    end
    if (env.checks_on) begin
      if (apb_pready !== 1'b0 && !(apb_psel && apb_penable)) begin
        env.mismatch($sformatf("apb_pready %b outside an access phase", apb_pready));
      end
      if (apb_pslverr !== 1'b0 && apb_pready !== 1'b1) begin
        env.mismatch($sformatf("apb_pslverr %b without apb_pready", apb_pslverr));
      end
    end
    if (apb_state == 1) begin
      apb_setup_edge = env.edge_count;
    end
    if (apb_state != 2) begin
      return;
    end
    if (apb_pready === 1'b1) begin
      apb_ready_edge = env.edge_count;
      ready_pclk[apb_current.id % 64] = pclk_count + 1;
      apb_data = apb_prdata;
      apb_error = apb_pslverr;
      apb_state = 3;
      if (apb_strict && $realtime - apb_disturbed > 400.0 && apb_wait > 6) begin
        env.mismatch($sformatf("register access to %h took %0d pclk cycles after its setup phase", apb_current.address, apb_wait + 2));
      end
    end else begin
      apb_wait++;
      if (apb_wait > APB_TIMEOUT) begin
        env.mismatch($sformatf("apb access to %h got no pready in %0d cycles", apb_current.address, APB_TIMEOUT));
        ready_pclk[apb_current.id % 64] = pclk_count + 1;
        apb_data = '0;
        apb_error = 1'b1;
        apb_state = 3;
      end
    end
  endfunction

  initial begin
    wait (settings_done);
    forever begin
      @(negedge pclk);
      apb_drive();
      @(apb_sample);
      apb_observe();
    end
  end

  // wait until every queued access has completed
  task automatic apb_sync();
    while (apb_done_id < env.apb_issued) begin
      @(apb_sample);
    end
  endtask

  task automatic apb_access(bit write, bit [15:0] address, bit [31:0] data, output bit [31:0] rdata, output bit error, output bit aborted, output longint start_cycle, output longint end_cycle);
    int id;
    id = env.apb_push(write, address, data, CHECK_NONE, 0, "");
    while (apb_done_id < id) begin
      @(apb_sample);
    end
    env.apb_result(id, rdata, error, aborted, start_cycle, end_cycle);
  endtask

  // register tasks queue their accesses with the checks and wait for them
  task automatic reg_write(bit [15:0] address, bit [31:0] data);
    void'(env.apb_push(1'b1, address, data, CHECK_OK, 0, ""));
    apb_sync();
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] rdata);
    bit error;
    bit aborted;
    longint from_cycle;
    longint to_cycle;
    apb_access(1'b0, address, 0, rdata, error, aborted, from_cycle, to_cycle);
    env.checks++;
    if (error || aborted) begin
      env.mismatch($sformatf("apb read of %h: pslverr %0d aborted %0d", address, error, aborted));
    end
  endtask

  task automatic reg_check(bit [15:0] address, bit [31:0] expected, string what);
    void'(env.apb_push(1'b0, address, 0, CHECK_VALUE, expected, what));
    apb_sync();
  endtask

  task automatic reg_expect_error(bit write, bit [15:0] address);
    void'(env.apb_push(write, address, 32'hFFFF_FFFF, CHECK_ERROR, 0, ""));
    apb_sync();
  endtask

  task automatic range_write(int sc, int index, int word, bit [31:0] data);
    env.range_write(sc, index, word, data);
    apb_sync();
  endtask

  task automatic set_range(int sc, int index, bit [30:0] value, bit [30:0] mask, bit [15:0] target, bit enable);
    env.set_range(sc, index, value, mask, target, enable);
    apb_sync();
  endtask

  task automatic enable_range(int sc, int index, bit enable);
    env.enable_range(sc, index, enable);
    apb_sync();
  endtask

  task automatic set_cell(int sc, int way, bit [30:0] address, bit [15:0] target, bit valid);
    env.write_cell_at(sc, way, set_hash(address, way), {valid, address}, target);
    apb_sync();
  endtask

  task automatic write_cell_at(int sc, int way, int set, bit [31:0] entry, bit [15:0] target);
    env.write_cell_at(sc, way, set, entry, target);
    apb_sync();
  endtask

  task automatic check_cell(int sc, int way, int set);
    env.check_cell(sc, way, set);
    apb_sync();
  endtask

  task automatic check_overlay(int sc, int way, int set);
    env.check_overlay(sc, way, set);
    apb_sync();
  endtask

  task automatic clear_overlay(int sc, int way, int set);
    void'(env.apb_push(1'b1, overlay_clear_address(sc), {23'h0, way[0], set[7:0]}, CHECK_OK, 0, ""));
    apb_sync();
  endtask

  task automatic set_read_latency(int sc, int latency);
    void'(env.apb_push(1'b1, latency_address(sc), latency, CHECK_OK, 0, ""));
    apb_sync();
  endtask

  task automatic check_counters(int sc);
    env.check_counters(sc);
    apb_sync();
  endtask

  task automatic clear_counters(int sc);
    for (int k = 0; k < COUNTERS; k++) begin
      void'(env.apb_push(1'b1, counter_address(sc, k), env.next_random()[31:0], CHECK_OK, 0, ""));
    end
    apb_sync();
  endtask

  task automatic check_log_state();
    env.check_log_state();
    apb_sync();
  endtask

  task automatic default_descriptors(int sc);
    env.default_descriptors(sc);
    apb_sync();
  endtask

  task automatic poll_walk();
    bit [31:0] rdata;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDRESS_STATUS, rdata);
      polls++;
    end while (rdata[1:0] != 0 && polls < 100);
    if (rdata[1:0] != 0) begin
      env.mismatch("clear walk never ended");
    end
    env.model[0].walk = 0;
    env.model[1].walk = 0;
  endtask

  // one record from the head of the log, matched to the oldest expected one of its subchannel
  task automatic drain_record(int words, bit pop);
    int first;
    first = env.apb_issued + 1;
    for (int w = 0; w < words; w++) begin
      void'(env.apb_push(1'b0, ADDRESS_LOG_DATA + 16'(4 * w), 0, CHECK_OK, 0, ""));
    end
    apb_sync();
    env.drain_compare(first, words, pop);
    if (pop) begin
      void'(env.apb_push(1'b1, ADDRESS_LOG_POP, env.next_random()[31:0], CHECK_OK, 0, ""));
      apb_sync();
    end
  endtask

  task automatic bring_up();
    rst_core_n = 1'b0;
    apb_reset_cycles = 6;
    ts_reset_cycles = 8;
    repeat (70) @(negedge clk_core);
    rst_core_n = 1'b1;
    while (apb_reset_cycles != 0 || apb_release_wait != 0) begin
      @(negedge pclk);
    end
    poll_walk();
  endtask

  // directed commands on a subchannel with its generator off
  longint cursor [2];

  task automatic align(int sc, int parity);
    if (cursor[sc] < env.now_phase() + 4) begin
      cursor[sc] = env.now_phase() + 4;
    end
    if (cursor[sc] % 2 != parity) begin
      cursor[sc]++;
    end
  endtask

  // a cursor left behind by a wait moves on, keeping its phase
  task automatic catch_up(int sc);
    while (cursor[sc] < env.now_phase() + 2) begin
      cursor[sc] += 2;
    end
  endtask

  task automatic act_now(int sc, int rank, int bank_group, int bank, int row);
    catch_up(sc);
    env.issue_act(sc, cursor[sc], rank, bank_group, bank, row, 1'b0);
    cursor[sc] += 2;
  endtask

  task automatic open_row(int sc, bit [30:0] address);
    act_now(sc, int'(address[30]), int'(address[29:27]), int'(address[26:25]), int'(address[24:7]));
  endtask

  task automatic read_now(int sc, bit [30:0] address, int order, int gap);
    catch_up(sc);
    env.issue_column(sc, cursor[sc], CMD_READ, int'(address[30]), int'(address[29:27]), int'(address[26:25]), int'(address[6:0]), order, 1'b0, 1'b0, 0, 1'b0, 1'b1);
    cursor[sc] += gap;
  endtask

  task automatic write_now(int sc, bit [30:0] address, int gap);
    catch_up(sc);
    env.issue_column(sc, cursor[sc], CMD_WRITE, int'(address[30]), int'(address[29:27]), int'(address[26:25]), int'(address[6:0]), 0, 1'b0, 1'b0, 0, 1'b0, 1'b1);
    cursor[sc] += gap;
  endtask

  task automatic read_with(int sc, bit [30:0] address, int order, int offset, bit drop, int gap);
    catch_up(sc);
    env.issue_column(sc, cursor[sc], CMD_READ, int'(address[30]), int'(address[29:27]), int'(address[26:25]), int'(address[6:0]), order, 1'b0, 1'b0, offset, drop, 1'b1);
    cursor[sc] += gap;
  endtask

  // a column command with its own chip selects and free bits
  task automatic column_with(int sc, command_kind_t kind, bit [1:0] first, bit [1:0] second, int bank_group, int bank, int column, int order, bit [27:0] filler, int gap);
    catch_up(sc);
    env.issue_raw(sc, cursor[sc], first, encode_column(kind, bank_group, bank, column, order, 1'b0, filler), second);
    if (kind == CMD_WRITE) begin
      env.write_data(sc, cursor[sc] + WRITE_LATENCY);
    end
    cursor[sc] += gap;
  endtask

  // wait until the cursor has been driven
  task automatic reach(int sc);
    while (2 * env.edge_count < cursor[sc] + 2) begin
      @(negedge clk_phy);
    end
  endtask

  // sustained traffic on both subchannels with range, cell and overlay injections
  task automatic test_workload();
    real cycles_per_burst;
    real per_subchannel;
    for (int sc = 0; sc < 2; sc++) begin
      env.default_banks(sc);
      default_descriptors(sc);
    end
    start_traffic(0, 1'b1);
    start_traffic(1, 1'b1);
    repeat (100) @(negedge clk_phy);
    env.measure_from = env.edge_count + 2;
    env.measuring = 1'b1;
    repeat (2400) @(negedge clk_phy);
    env.measuring = 1'b0;
    stop_traffic(0);
    stop_traffic(1);
    settle();
    check_counters(0);
    check_counters(1);
    check_log_state();
    for (int k = 0; k < 6; k++) begin
      drain_record(4, 1'b1);
    end
    for (int sc = 0; sc < 2; sc++) begin
      check_overlay(sc, 0, set_hash(env.address_of(env.work_banks[sc][1], 5), 0));
      check_overlay(sc, 0, set_hash(env.address_of(env.work_banks[sc][3], 17), 0));
    end
    cycles_per_burst = 0.0;
    for (int sc = 0; sc < 2; sc++) begin
      if (env.burst_count[sc] < 100) begin
        env.mismatch($sformatf("sc%0d workload gave only %0d bursts", sc, env.burst_count[sc]));
      end else begin
        per_subchannel = real'(env.burst_last[sc] - env.burst_first[sc]) / 2.0 / real'(env.burst_count[sc] - 1);
        if (per_subchannel > cycles_per_burst) begin
          cycles_per_burst = per_subchannel;
        end
        $display("sc%0d: %0d bursts in %0d cycles", sc, env.burst_count[sc], (env.burst_last[sc] - env.burst_first[sc]) / 2);
      end
    end
    for (int kind = 0; kind < 3; kind++) begin
      if (env.latency_min[kind] != env.latency_max[kind]) begin
        env.mismatch($sformatf("latency %0d varied from %0d to %0d cycles", kind, env.latency_min[kind], env.latency_max[kind]));
      end
    end
    $display("FIGURE cycles_per_burst %0.2f", cycles_per_burst);
    $display("FIGURE read_latency_cycles %0d", env.latency_max[1]);
    $display("FIGURE command_latency_cycles %0d", env.latency_max[0]);
    $display("FIGURE write_latency_cycles %0d", env.latency_max[2]);
  endtask

  // core reset asserted before one cycle and running again from another
  task automatic core_reset_at(longint assert_edge, longint running_edge);
    while (env.edge_count < assert_edge - 1) begin
      @(negedge clk_core);
    end
    rst_core_n = 1'b0;
    env.forget_banks(0);
    env.forget_banks(1);
    while (env.edge_count < running_edge - 3) begin
      @(negedge clk_core);
    end
    rst_core_n = 1'b1;
  endtask

  // a register write that the core may refuse just after its reset
  task automatic write_after_reset(bit [15:0] address, bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    bit aborted;
    longint from_cycle;
    longint to_cycle;
    int tries;
    tries = 0;
    do begin
      apb_access(1'b1, address, data, rdata, error, aborted, from_cycle, to_cycle);
      tries++;
    end while ((error || aborted) && tries < 12);
    env.checks++;
    if (error || aborted) begin
      env.mismatch($sformatf("write to %h still refused %0d accesses after the core reset", address, tries));
    end
  endtask

  // core reset in traffic: reads in flight, a burst cut short, accesses right after, the walk
  task automatic test_reset_core();
    bit [30:0] stuck_address;
    bit [30:0] table_address;
    bit [31:0] rdata;
    bit error;
    bit aborted;
    longint from_edge;
    longint to_edge;
    longint base;
    longint running;
    int table_way;
    for (int sc = 0; sc < 2; sc++) begin
      env.default_banks(sc);
    end
    default_descriptors(1);
    set_range(0, 1, env.address_of(env.work_banks[0][0], 0), ROW_MASK, make_target(0, 1, 5, 3, 4'h9), 1'b1);
    stuck_address = env.address_of(env.work_banks[0][2], 77);
    set_range(0, 0, stuck_address, FULL_MASK, make_target(1, 0, 6, 12, 4'h1), 1'b0);
    set_read_latency(0, 88);
    start_traffic(1, 1'b1);
    repeat (40) @(negedge clk_phy);

    // reads every 16 phases; the first burst is cut by the reset, the last two come back after it
    align(0, 0);
    open_row(0, env.address_of(env.work_banks[0][0], 0));
    cursor[0] += 6;
    base = cursor[0];
    for (int k = 0; k < 7; k++) begin
      read_now(0, env.address_of(env.work_banks[0][0], 3 * k), k % 4, 16);
    end
    // commands while in reset must not pass
    for (int k = 0; k < 4; k++) begin
      env.issue_act(0, base + 112 + 8 * k, 0, 1, 1, 18'h1234, 1'b0);
      env.issue_column(0, base + 116 + 8 * k, CMD_MRR, 0, 0, 0, 0, 0, 1'b0, 1'b0, 0, 1'b0, 1'b1);
    end
    running = base / 2 + 81;
    fork
      core_reset_at(base / 2 + 51, running);
      begin
        wait (rst_core_n == 1'b0);
        env.dimm_latency[0] = READ_LATENCY_RESET;
      end
    join

    // the first cycle after the reset ends: an mrr, then open the bank of the stuck address
    cursor[0] = 2 * running;
    env.issue_column(0, cursor[0], CMD_MRR, 1, 0, 0, 0, 1, 1'b0, 1'b0, 0, 1'b0, 1'b1);
    cursor[0] += 2;
    open_row(0, stuck_address);
    cursor[0] += 4;
    env.issue_column(0, cursor[0], CMD_MRR, 0, 0, 0, 0, 2, 1'b0, 1'b1, 0, 1'b0, 1'b1);
    cursor[0] += 8;

    // a stuck hit while the walk runs is refused but applied
    write_after_reset(range_address(0, 0, 2), {1'b1, 15'h0, make_target(1, 0, 6, 12, 4'h1)});
    if (env.edge_count > env.release_edge + 230) begin
      env.mismatch("bench: descriptor enable took too long to test the walk");
    end
    cursor[0] = env.now_phase() + 2;
    read_now(0, stuck_address, 2, 8);
    reach(0);
    reg_read(ADDRESS_STATUS, rdata);
    env.checks++;
    if (rdata[0] != 1'b1 && env.edge_count < env.release_edge + 256) begin
      env.mismatch("STATUS sc0 walk busy not set during the walk");
    end
    reg_check(ADDRESS_ID, ID_VALUE, "ID after core reset");
    enable_range(0, 0, 1'b0);
    poll_walk();
    cursor[0] = env.now_phase() + 2;
    read_now(0, stuck_address, 0, 8);
    read_now(0, stuck_address, 3, 8);
    reach(0);
    repeat (60) @(negedge clk_phy);
    check_counters(0);

    // second reset, longer: apb refused while in reset, a table write at once after it
    table_way = 2;
    table_address = '0;
    for (int column = 0; column < 128 && table_address == 0; column++) begin
      for (int row = 0; row < 64 && table_address == 0; row++) begin
        bit [30:0] candidate;
        candidate = burst_address(env.work_banks[0][3].rank, env.work_banks[0][3].bank_group, env.work_banks[0][3].bank, env.work_banks[0][3].row + row, column);
        if (set_hash(candidate, table_way) == 250) begin
          table_address = candidate;
        end
      end
    end
    fork
      core_reset_at(env.edge_count + 10, env.edge_count + 10 + 320);
      begin
        repeat (70) @(negedge clk_phy);
        apb_access(1'b0, ADDRESS_ID, 0, rdata, error, aborted, from_edge, to_edge);
        env.expect_equal("pslverr of a read while the core is in reset", error, 1);
        apb_access(1'b1, latency_address(0), 60, rdata, error, aborted, from_edge, to_edge);
        env.expect_equal("pslverr of a write while the core is in reset", error, 1);
      end
    join
    env.dimm_latency[0] = READ_LATENCY_RESET;
    write_after_reset(cell_address(0, table_way, 250, 1), make_target(0, 1, 10, 2, 4'h6));
    reg_write(cell_address(0, table_way, 250, 0), {1'b1, table_address});
    reg_check(latency_address(0), READ_LATENCY_RESET, "READ_LATENCY after core reset");
    check_cell(0, table_way, 250);
    poll_walk();
    align(0, 1);
    open_row(0, table_address);
    cursor[0] += 2;
    read_now(0, table_address, 1, 8);
    read_now(0, table_address, 0, 8);
    reach(0);
    stop_traffic(1);
    settle();
    check_counters(0);
    check_counters(1);
    check_log_state();
    for (int k = 0; k < 4; k++) begin
      drain_record(4, 1'b1);
    end
    crossing_cases();
    check_counters(0);
    check_counters(1);
    check_log_state();
  endtask

  // pclk as the clock process drives it
  localparam longint PCLK_FIRST_PS = 3300;
  localparam longint PCLK_PERIOD_PS = 10000;

  // core reset pulses and the accesses around them, in ps from the start
  longint pulse_fall [$];
  longint pulse_rise [$];
  apb_op_t probes [$];
  int progress_count [2];
  int progress_first [2];
  int progress_last [2];
  int served_first [2];
  int refused_last [2];
  int after_rise_count [2];

  // $realtime is read into a variable first, because inside an expression Verilator truncates it
  // to whole ns. The cast rounds to the nearest ps.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  function automatic longint pclk_edge_ps(longint edge_index);
    return PCLK_FIRST_PS + PCLK_PERIOD_PS * (edge_index - 1);
  endfunction

  function automatic longint pclk_edge_after(longint time_ps);
    return (time_ps - PCLK_FIRST_PS) / PCLK_PERIOD_PS + 2;
  endfunction

  task automatic wait_until_ps(longint time_ps);
    if (time_ps > now_ps()) begin
      #((time_ps - now_ps()) * 1ps);
    end
  endtask

  // pulse edges move off every core, phy and pclk edge, where the order of events is a race
  function automatic longint clear_of_edges(longint time_ps);
    longint phase;
    phase = time_ps % period_ps;
    while (phase == 0 || phase == phy_rise_ps || phase == core_fall_ps || phase == phy_fall_ps || (time_ps - PCLK_FIRST_PS) % (PCLK_PERIOD_PS / 2) == 0) begin
      time_ps++;
      phase = time_ps % period_ps;
    end
    return time_ps;
  endfunction

  task automatic core_pulse(longint fall_ps, longint rise_ps);
    fall_ps = clear_of_edges(fall_ps);
    rise_ps = clear_of_edges(rise_ps > fall_ps ? rise_ps : fall_ps + 1);
    if (fall_ps <= now_ps()) begin
      env.mismatch($sformatf("bench stimulus: core reset pulse planned at %0d ps, in the past", fall_ps));
      return;
    end
    pulse_fall.push_back(fall_ps);
    pulse_rise.push_back(rise_ps);
    wait_until_ps(fall_ps);
    rst_core_n = 1'b0;
    wait_until_ps(rise_ps);
    rst_core_n = 1'b1;
  endtask

  function automatic int probe_push(bit write, bit [15:0] address, bit [31:0] data);
    int id;
    id = env.apb_push(write, address, data, CHECK_NONE, 0, "crossing");
    setup_pclk[id % 64] = -1;
    ready_pclk[id % 64] = -1;
    probes.push_back(env.apb_ops[env.apb_ops.size() - 1]);
    return id;
  endfunction

  // queued so that the slave samples its setup phase at the edge given, if the bus is free by then
  task automatic probe_at(longint edge_index, bit write, bit [15:0] address, bit [31:0] data);
    wait_until_ps(pclk_edge_ps(edge_index) - 8000);
    void'(probe_push(write, address, data));
  endtask

  task automatic new_trial();
    probes.delete();
    pulse_fall.delete();
    pulse_rise.delete();
  endtask

  // every probe done, and six pclk edges after the last pulse
  task automatic finish_trial();
    apb_sync();
    if (pulse_rise.size() > 0) begin
      wait_until_ps(pulse_rise[pulse_rise.size() - 1] + 6 * PCLK_PERIOD_PS);
    end
  endtask

  function automatic string access_text(bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic string outcome_text(bit error);
    if (error) begin
      return "refused";
    end
    return "served";
  endfunction

  function automatic string pulse_text();
    string text;
    text = "";
    foreach (pulse_fall[q]) begin
      text = {text, $sformatf(" %0d to %0d ps", pulse_fall[q], pulse_rise[q])};
    end
    return text;
  endfunction

  // Each probe against the pulses of its trial. The core side's acknowledge is not visible
  // from the pins, so an answer before an assertion shows only as a write that took effect.
  function automatic void judge_trial();
    bit [31:0] rdata;
    bit error;
    bit aborted;
    longint from_cycle;
    longint to_cycle;
    longint setup_edge;
    longint ready_edge;
    longint setup_ps;
    longint ready_ps;
    bit low_at_setup;
    int asserted;
    int latest;
    int recent;
    bit waiting;
    longint count;
    bit settled;
    string what;
    foreach (probes[i]) begin
      env.apb_result(probes[i].id, rdata, error, aborted, from_cycle, to_cycle);
      setup_edge = setup_pclk[probes[i].id % 64];
      ready_edge = ready_pclk[probes[i].id % 64];
      what = $sformatf("apb %s of %h, set up at pclk edge %0d (%0d ps), taken at edge %0d with pslverr %0d, pulses%s", access_text(probes[i].write), probes[i].address, setup_edge, pclk_edge_ps(setup_edge), ready_edge, error, pulse_text());
      env.checks++;
      if (setup_edge < 0 || ready_edge < 0 || aborted) begin
        env.mismatch($sformatf("crossing: %s never completed", what));
        continue;
      end
      setup_ps = pclk_edge_ps(setup_edge);
      ready_ps = pclk_edge_ps(ready_edge);
      low_at_setup = 1'b0;
      asserted = -1;
      latest = -1;
      recent = -1;
      foreach (pulse_fall[q]) begin
        if (pulse_fall[q] < setup_ps && setup_ps < pulse_rise[q]) begin
          low_at_setup = 1'b1;
        end
        if (pulse_fall[q] < setup_ps) begin
          recent = q;
        end
        if (asserted < 0 && pulse_fall[q] > setup_ps && pulse_fall[q] < ready_ps) begin
          asserted = q;
        end
        if (pulse_rise[q] < setup_ps) begin
          latest = q;
        end
      end

      // reads of ID answer with it or are refused with 0
      if (!probes[i].write && rdata != (error ? 32'h0 : ID_VALUE)) begin
        env.mismatch($sformatf("crossing: %s returned %h", what, rdata));
      end
      if (low_at_setup && !error) begin
        env.mismatch($sformatf("crossing: %s was served, its setup phase sampled with rst_core_n low", what));
      end

      // The slave sees the notice at the third or fourth pclk edge after an assertion, and refuses
      // the access in progress and the one set up then. An access set up at one of the first three
      // edges after the assertion is refused, unless a pulse rose less than five edges before it.
      if (recent >= 0 && !error) begin
        count = setup_edge - pclk_edge_after(pulse_fall[recent]) + 1;
        if (count <= 3 && (recent == 0 || pclk_edge_after(pulse_fall[recent]) - pclk_edge_after(pulse_rise[recent - 1]) >= 5)) begin
          env.mismatch($sformatf("crossing: %s was served, set up at pclk edge %0d after the assertion", what, count));
        end
      end

      // In progress at an assertion: done by its fifth pclk edge. A refusal comes at the fourth or
      // fifth, unless an earlier pulse less than five edges before the setup phase explains it.
      if (asserted >= 0) begin
        count = ready_edge - pclk_edge_after(pulse_fall[asserted]) + 1;
        settled = !low_at_setup && (latest < 0 || setup_edge - pclk_edge_after(pulse_rise[latest]) + 1 >= 5);
        if (settled) begin
          progress_count[error]++;
          if (count < progress_first[error]) begin
            progress_first[error] = int'(count);
          end
          if (count > progress_last[error]) begin
            progress_last[error] = int'(count);
          end
        end
        if (count < 1 || count > 5) begin
          env.mismatch($sformatf("crossing: %s completed at pclk edge %0d after the assertion", what, count));
        end else if (settled && error && count < 4) begin
          env.mismatch($sformatf("crossing: %s was refused at pclk edge %0d after the assertion", what, count));
        end
      end

      // set up after the rise of a lone pulse, with no assertion until done
      if (pulse_fall.size() == 1 && latest >= 0 && asserted < 0 && !low_at_setup) begin
        waiting = 1'b0;
        foreach (probes[j]) begin
          if (j != i && setup_pclk[probes[j].id % 64] >= 0 && pclk_edge_ps(setup_pclk[probes[j].id % 64]) < pulse_rise[latest] && pclk_edge_ps(ready_pclk[probes[j].id % 64]) > pulse_fall[latest]) begin
            waiting = 1'b1;
          end
        end
        count = setup_edge - pclk_edge_after(pulse_rise[latest]) + 1;
        after_rise_count[waiting]++;
        if (error && count > refused_last[waiting]) begin
          refused_last[waiting] = int'(count);
        end
        if (!error && count < served_first[waiting]) begin
          served_first[waiting] = int'(count);
        end
        if (error && !waiting && count >= 6) begin
          env.mismatch($sformatf("crossing: %s was refused, set up at pclk edge %0d after the rise with no access waiting", what, count));
        end
        if (error && waiting && count >= 7) begin
          env.mismatch($sformatf("crossing: %s was refused, set up at pclk edge %0d after the rise with an access waiting", what, count));
        end
      end
    end
  endfunction

  function automatic bit [31:0] descriptor_word(bit [15:0] address);
    int index;
    index = (address - 16'h1000) / 16;
    case ((address % 16) / 4)
      0: return {1'b0, env.model[0].range_value[index]};
      1: return {1'b0, env.model[0].range_mask[index]};
      default: return {env.model[0].range_enable[index], 15'h0, env.model[0].range_target[index]};
    endcase
  endfunction

  // a served write holds, and a refused one left the old word
  task automatic check_trial_effects();
    bit [31:0] rdata;
    bit [31:0] expected;
    apb_op_t written [$];
    string notes [$];
    bit error;
    bit aborted;
    longint from_cycle;
    longint to_cycle;
    foreach (probes[i]) begin
      if (probes[i].write) begin
        env.apb_result(probes[i].id, rdata, error, aborted, from_cycle, to_cycle);
        written.push_back(probes[i]);
        notes.push_back($sformatf("%s, set up at pclk edge %0d (%0d ps) and taken at edge %0d", outcome_text(error), setup_pclk[probes[i].id % 64], pclk_edge_ps(setup_pclk[probes[i].id % 64]), ready_pclk[probes[i].id % 64]));
      end
    end
    foreach (written[i]) begin
      reg_read(written[i].address, rdata);
      expected = descriptor_word(written[i].address);
      env.checks++;
      if (rdata != expected) begin
        env.mismatch($sformatf("crossing: write of %h to %h %s, pulses%s: %h read back, %h expected", written[i].data, written[i].address, notes[i], pulse_text(), rdata, expected));
      end
    end
  endtask

  // An ID read and at once a CONTROL write of descriptor 3, whose setup phase the slave samples
  // at pclk edge s, with a pulse placed by s. CONTROL is read back once the walk has ended.
  task automatic write_after_read(longint fall_from_setup, longint rise_from_setup);
    int read_id;
    int write_id;
    longint setup_ps;
    bit [31:0] rdata;
    bit error;
    bit aborted;
    longint from_cycle;
    longint to_cycle;
    range_write(0, 3, 2, 32'h0000_2222);
    new_trial();
    read_id = probe_push(1'b0, ADDRESS_ID, 0);
    write_id = probe_push(1'b1, range_address(0, 3, 2), 32'h8000_2222);
    while (ready_pclk[read_id % 64] < 0) begin
      @(posedge pclk);
    end
    setup_ps = pclk_edge_ps(ready_pclk[read_id % 64] + 1);
    core_pulse(setup_ps + fall_from_setup, setup_ps + rise_from_setup);
    finish_trial();
    judge_trial();
    env.apb_result(write_id, rdata, error, aborted, from_cycle, to_cycle);
    env.expect_equal($sformatf("setup edge of the CONTROL write after the ID read, pulse%s", pulse_text()), pclk_edge_ps(setup_pclk[write_id % 64]), setup_ps);
    poll_walk();
    reg_read(range_address(0, 3, 2), rdata);
    env.checks++;
    if (rdata != (error ? 32'h0000_2222 : 32'h8000_2222)) begin
      env.mismatch($sformatf("crossing: CONTROL reads %h after the write %s, pulse%s", rdata, outcome_text(error), pulse_text()));
    end
    if (fall_from_setup < 0 && rise_from_setup > 0) begin
      env.expect_equal($sformatf("pslverr of the CONTROL write set up in the pulse%s", pulse_text()), error, 1);
    end
  endtask

  // one probe with a pulse placed by the clk_core edges that carry it through the core side
  task automatic sweep_trial(int trial, int kind, int cycles, int inside_ps);
    longint setup_edge;
    longint first_core;
    longint fall_ps;
    int index;
    bit [30:0] value;
    bit [15:0] target;
    new_trial();
    index = 4 + trial % 12;
    setup_edge = pclk_count + 3;
    wait_until_ps(pclk_edge_ps(setup_edge) - 8000);
    case (kind)
      0: begin
        value = 31'h2A5A_0000 ^ 31'(trial * 32'h0001_3579);
        void'(probe_push(1'b1, range_address(0, index, trial % 2), {1'b0, value}));
      end
      1: begin
        target = 16'(trial * 16'h1357 + 16'h0101);
        if (target == env.model[0].range_target[index]) begin
          target = ~target;
        end
        void'(probe_push(1'b1, range_address(0, index, 2), {16'h0, target}));
      end
      default: void'(probe_push(1'b0, ADDRESS_ID, 0));
    endcase
    first_core = (pclk_edge_ps(setup_edge) / period_ps + 1) * period_ps;
    fall_ps = first_core + cycles * period_ps + inside_ps;
    core_pulse(fall_ps, fall_ps + 250 + 250 * (trial % 4));
    finish_trial();
    judge_trial();
    check_trial_effects();
  endtask

  // back-to-back accesses under a train of pulses a few ns apart, or 10 to 40 ns apart
  task automatic train_trial(int trial, bit far);
    longint first_edge;
    longint fall_ps;
    int width;
    new_trial();
    first_edge = pclk_count + 3;
    wait_until_ps(pclk_edge_ps(first_edge) - 8000);
    for (int k = 0; k < 8; k++) begin
      case (k % 4)
        0, 2: void'(probe_push(1'b1, range_address(0, 16 + k / 2, (k / 2) % 2), {1'b0, 31'(env.next_random())}));
        1: void'(probe_push(1'b0, ADDRESS_ID, 0));
        default: void'(probe_push(1'b1, range_address(0, 24 + k / 4, 2), {16'h0, 16'(env.next_random())}));
      endcase
    end
    fall_ps = pclk_edge_ps(first_edge) + 1200 + 7300 * trial;
    for (int p = 0; p < 4; p++) begin
      width = 200 + env.random_below(600);
      core_pulse(fall_ps, fall_ps + width);
      fall_ps += width + (far ? 10000 + env.random_below(30000) : 2000 + env.random_below(4000));
    end
    finish_trial();
    judge_trial();
    check_trial_effects();
  endtask

  // An ID read set up at the k-th pclk edge after the rise, which comes offset ps before a pclk
  // edge. With an access waiting, another ID read is set up at a pclk edge, the pulse falls
  // offset ps later, and the probe queues behind that read.
  task automatic service_trial(int width, int offset, bit waiting, int k);
    longint edge_index;
    longint fall_ps;
    longint rise_ps;
    new_trial();
    edge_index = pclk_count + 4 + width / PCLK_PERIOD_PS;
    if (waiting) begin
      probe_at(edge_index, 1'b0, ADDRESS_ID, 0);
      fall_ps = clear_of_edges(pclk_edge_ps(edge_index) + offset);
    end else begin
      fall_ps = clear_of_edges(pclk_edge_ps(edge_index) - offset - width);
    end
    rise_ps = clear_of_edges(fall_ps + width);
    fork
      core_pulse(fall_ps, rise_ps);
      probe_at(pclk_edge_after(rise_ps) + k - 1, 1'b0, ADDRESS_ID, 0);
    join
    finish_trial();
    judge_trial();
  endtask

  int notice_count [2];
  int notice_served [2];

  // Pulse A falls a_phase ps after a pclk edge, and the slave samples a probe's setup phase at the
  // third pclk edge after it. That is where the slave sees A's notice, unless A falls late in the
  // period. Pulse B, if any, runs across that edge.
  task automatic notice_trial(int trial, int a_phase, bit second, int b_before, int b_after);
    longint a_fall;
    longint setup_edge;
    longint setup_ps;
    int index;
    bit [31:0] rdata;
    bit error;
    bit aborted;
    longint from_cycle;
    longint to_cycle;
    new_trial();
    index = 4 + trial % 12;
    a_fall = pclk_edge_ps(pclk_count + 2) + a_phase;
    setup_edge = pclk_edge_after(a_fall) + 2;
    setup_ps = pclk_edge_ps(setup_edge);
    fork
      begin
        core_pulse(a_fall, a_fall + 100);
        if (second) begin
          core_pulse(setup_ps - b_before, setup_ps + b_after);
        end
      end
      case (trial % 3)
        0: probe_at(setup_edge, 1'b0, ADDRESS_ID, 0);
        1: probe_at(setup_edge, 1'b1, range_address(0, index, 0), {1'b0, 31'(env.next_random())});
        default: probe_at(setup_edge, 1'b1, range_address(0, index, 2), {16'h0, 16'(env.next_random())});
      endcase
    join
    finish_trial();
    judge_trial();
    check_trial_effects();
    env.expect_equal($sformatf("setup edge of the probe, pulses%s", pulse_text()), setup_pclk[probes[0].id % 64], setup_edge);
    env.apb_result(probes[0].id, rdata, error, aborted, from_cycle, to_cycle);
    notice_count[second]++;
    if (!error) begin
      notice_served[second]++;
    end
  endtask

  // short core resets against the apb crossing
  task automatic crossing_cases();
    longint edge_offsets [4];
    int widths [4];
    for (int waiting = 0; waiting < 2; waiting++) begin
      notice_count[waiting] = 0;
      notice_served[waiting] = 0;
      progress_count[waiting] = 0;
      progress_first[waiting] = 1000;
      progress_last[waiting] = -1000;
      served_first[waiting] = 1000;
      refused_last[waiting] = -1000;
      after_rise_count[waiting] = 0;
    end
    range_write(0, 3, 0, 32'h0001_2345);
    range_write(0, 3, 1, 32'h7FFF_FFFF);

    // the words that the probes write start from known values
    for (int index = 4; index < 26; index++) begin
      env.range_write(0, index, 0, {1'b0, 31'(env.next_random())});
      env.range_write(0, index, 1, {1'b0, 31'(env.next_random())});
      env.range_write(0, index, 2, {16'h0, 16'(env.next_random())});
    end
    apb_sync();

    // a pulse that ends 0.1 to 2 ns before the write's setup edge, 200 to 800 ps long
    write_after_read(-199 - 536, -199);
    for (int k = 0; k < 7; k++) begin
      write_after_read(-(100 + 283 * k) - (200 + 100 * k), -(100 + 283 * k));
    end

    // a pulse from 100 to 400 ps before the setup edge to 100 to 400 ps after it
    for (int k = 0; k < 8; k++) begin
      write_after_read(-(100 + 43 * k), 100 + 43 * (7 - k));
    end

    // a probe at the edge at which the slave sees a pulse's notice, alone or in a second pulse
    for (int trial = 0; trial < 152; trial++) begin
      notice_trial(trial, 300 + 1200 * (trial % 8), trial < 144, 40 + 110 * ((trial / 8) % 6), trial < 48 ? 90 : trial < 96 ? 250 : 600);
    end

    // a pulse in each clk_core cycle from before the request reaches the core to past its answer
    for (int trial = 0; trial < 72; trial++) begin
      sweep_trial(trial, trial % 3, trial / 6 - 2, (trial / 3) % 2 == 0 ? 120 : 450);
    end
    for (int trial = 0; trial < 8; trial++) begin
      train_trial(trial, trial % 2 == 1);
    end

    // the first edge after a rise from which accesses are served
    edge_offsets = '{400, 3300, 6700, 9600};
    widths = '{300, 1500, 12000, 60000};
    foreach (widths[w]) begin
      foreach (edge_offsets[e]) begin
        for (int k = 1; k <= 6; k++) begin
          service_trial(widths[w], int'(edge_offsets[e]), 1'b0, k);
        end
      end
      for (int d = 0; d < 2; d++) begin
        for (int k = 1; k <= 8; k++) begin
          service_trial(widths[w], 400 + 1500 * d, 1'b1, k);
        end
      end
    end

    $display("core reset crossing: %0d accesses set up at the third pclk edge after a lone pulse, %0d served, and %0d in a second pulse across that edge, %0d served",
             notice_count[0], notice_served[0], notice_count[1], notice_served[1]);
    $display("core reset crossing: in progress at an assertion, %0d served at pclk edges %0d to %0d after it and %0d refused at edges %0d to %0d",
             progress_count[0], progress_first[0], progress_last[0], progress_count[1], progress_first[1], progress_last[1]);
    $display("core reset crossing: %0d accesses set up after a rise with none waiting, the latest refused at pclk edge %0d after it and the earliest served at edge %0d",
             after_rise_count[0], refused_last[0], served_first[0]);
    $display("core reset crossing: %0d accesses set up after a rise with an access waiting, the latest refused at pclk edge %0d after it and the earliest served at edge %0d",
             after_rise_count[1], refused_last[1], served_first[1]);
    poll_walk();
  endtask

  // a log word read again after an apb reset cut it short
  task automatic read_word_with_retry(int word, output bit [31:0] value);
    bit error;
    bit aborted;
    longint from_edge;
    longint to_edge;
    int tries;
    tries = 0;
    do begin
      apb_access(1'b0, ADDRESS_LOG_DATA + 16'(4 * word), 0, value, error, aborted, from_edge, to_edge);
      tries++;
    end while (aborted && tries < 4);
    env.checks++;
    if (error || aborted) begin
      env.mismatch($sformatf("LOG_DATA%0d read: pslverr %0d aborted %0d", word, error, aborted));
    end
  endtask

  task automatic drain_with_reset(int reset_word, int reset_after, bit reset_pop);
    bit [127:0] seen;
    bit [127:0] again;
    bit [31:0] rdata;
    bit error;
    bit aborted;
    longint from_edge;
    longint to_edge;
    int found;
    int sc;
    apb_reset_length = 3;
    apb_reset_after = reset_after;
    apb_reset_id = reset_pop ? -1 : env.apb_issued + 1 + reset_word;
    for (int w = 0; w < 4; w++) begin
      read_word_with_retry(w, rdata);
      seen[32 * w +: 32] = rdata;
    end
    sc = int'(seen[49]);
    found = -1;
    for (int k = 0; k < env.log_model.entries.size() && found < 0; k++) begin
      if (env.log_model.entries[k].subchannel == sc) begin
        found = k;
      end
    end
    if (found < 0) begin
      env.mismatch($sformatf("drained record of sc%0d where none is expected: %h", sc, seen));
      return;
    end
    env.compare_record(env.log_model.entries[found], seen, 4);
    if (reset_pop) begin
      apb_reset_id = env.apb_issued + 1;
    end
    apb_access(1'b1, ADDRESS_LOG_POP, 0, rdata, error, aborted, from_edge, to_edge);
    if (aborted) begin
      for (int w = 0; w < 4; w++) begin
        read_word_with_retry(w, rdata);
        again[32 * w +: 32] = rdata;
      end
      if (again == seen) begin
        reg_write(ADDRESS_LOG_POP, 0);
      end
    end
    env.log_model.entries.delete(found);
    env.drained++;
  endtask

  // A clear of all sets cut short by an apb reset takes full effect or none, and the core
  // takes the next access only after it. A walk of 256 sets takes at least 256 cycles.
  task automatic cut_clear_all();
    bit [31:0] rdata;
    bit [31:0] tag;
    bit error;
    bit aborted;
    longint clear_start;
    longint clear_end;
    longint from_edge;
    longint to_edge;
    int sets [2];
    int way;
    int cleared;
    stop_traffic(1);
    repeat (60) @(negedge clk_phy);
    sets[0] = -1;
    sets[1] = -1;
    for (int set = 0; set < SETS; set++) begin
      if (env.model[1].tag_valid[0][set] || env.model[1].tag_valid[1][set]) begin
        if (sets[0] < 0) begin
          sets[0] = set;
        end
        sets[1] = set;
      end
    end
    if (sets[0] < 0 || sets[0] == sets[1]) begin
      env.mismatch("bench: sc1 has too few overlay entries to see a clear of all sets");
      return;
    end
    apb_reset_length = 3;
    apb_reset_after = 0;
    apb_reset_id = env.apb_issued + 1;
    apb_access(1'b1, overlay_clear_address(1), 32'h8000_0000, rdata, error, aborted, clear_start, clear_end);
    env.expect_equal("clear of all sets cut by the apb reset", aborted, 1);
    apb_access(1'b0, latency_address(1), 0, rdata, error, aborted, from_edge, to_edge);
    env.expect_equal("READ_LATENCY read after the cut clear", rdata, env.model[1].read_latency);
    env.expect_equal("pslverr of the READ_LATENCY read after the cut clear", error, 0);
    cleared = 0;
    for (int k = 0; k < 2; k++) begin
      way = env.model[1].tag_valid[0][sets[k]] ? 0 : 1;
      reg_read(overlay_address(1, way, sets[k], 0), tag);
      if (!tag[31]) begin
        cleared++;
      end else begin
        env.expect_equal($sformatf("sc1 overlay tag of set %0d after the cut clear", sets[k]), tag, {1'b1, env.model[1].tag_address[way][sets[k]]});
      end
    end
    $display("clear of all sets cut by the apb reset: %s", cleared == 2 ? "done in full" : "not done");
    env.checks++;
    if (cleared == 1) begin
      env.mismatch($sformatf("clear of all sets cut by the apb reset cleared set %0d or %0d alone", sets[0], sets[1]));
    end else if (cleared == 2) begin
      if (to_edge - clear_start < 256) begin
        env.mismatch($sformatf("access after the cut clear of all sets completed %0d cycles after the clear started, before its walk could end", to_edge - clear_start));
      end
      for (int set = 0; set < SETS; set++) begin
        env.model[1].clear_overlay(0, set);
        env.model[1].clear_overlay(1, set);
      end
    end
    start_traffic(1, 1'b1);
  endtask

  // apb reset while the log drains and while a table write waits for the walk
  task automatic test_reset_apb();
    bit [31:0] rdata;
    bit error;
    bit aborted;
    longint from_edge;
    longint to_edge;
    bit [30:0] table_address;
    for (int sc = 0; sc < 2; sc++) begin
      env.default_banks(sc);
      default_descriptors(sc);
    end
    start_traffic(0, 1'b1);
    start_traffic(1, 1'b1);
    repeat (300) @(negedge clk_phy);
    for (int k = 0; k < 8; k++) begin
      drain_with_reset(k % 4, k / 4, k % 3 == 2);
    end
    cut_clear_all();

    // a table write waiting for the walk is cut by an apb reset; the next access must not take its reply
    table_address = env.address_of(env.work_banks[0][4], 99);
    fork
      core_reset_at(env.edge_count + 10, env.edge_count + 50);
    join
    write_after_reset(cell_address(0, 1, 10, 1), make_target(0, 0, 2, 2, 4'h0));
    apb_reset_length = 3;
    apb_reset_after = 3;
    apb_reset_id = env.apb_issued + 1;
    apb_access(1'b1, cell_address(0, 1, 10, 0), {1'b1, table_address}, rdata, error, aborted, from_edge, to_edge);
    env.expect_equal("table write cut by the apb reset", aborted, 1);
    apb_access(1'b0, ADDRESS_ID, 0, rdata, error, aborted, from_edge, to_edge);
    env.expect_equal("ID read after the cut table write", rdata, ID_VALUE);
    env.expect_equal("pslverr of the ID read after the cut table write", error, 0);
    reg_read(cell_address(0, 1, 10, 0), rdata);
    env.checks++;
    $display("table write cut by the apb reset: %s", rdata == {1'b1, table_address} ? "done in full" : "not done");
    if (rdata == {1'b1, table_address}) begin
      env.model[0].write_cell(1, 10, rdata, make_target(0, 0, 2, 2, 4'h0));
    end else if (rdata != 0) begin
      env.mismatch($sformatf("cut table write left entry %h, neither the write nor the cleared entry", rdata));
    end
    check_cell(0, 1, 10);
    check_cell(0, 1, 11);
    poll_walk();
    repeat (100) @(negedge clk_phy);
    stop_traffic(0);
    stop_traffic(1);
    settle();
    check_counters(0);
    check_counters(1);
    check_log_state();
    for (int k = 0; k < 3; k++) begin
      drain_record(4, 1'b1);
    end
  endtask

  // timestamp clears and resets under traffic
  task automatic test_reset_ts();
    bit [31:0] rdata;
    bit [30:0] hot [2];
    for (int sc = 0; sc < 2; sc++) begin
      env.default_banks(sc);
      env.generator_hot[sc] = 0;
      hot[sc] = env.address_of(env.work_banks[sc][0], 90 + sc);
      set_range(sc, 0, hot[sc], FULL_MASK, make_target(0, 0, 1, 1, 0), 1'b1);
      start_traffic(sc, 1'b1);
    end
    fork
      begin
        for (int k = 0; k < 36; k++) begin
          repeat (36) @(negedge clk_phy);
          env.column_requests[k % 2].push_back(env.make_request(CMD_READ, env.work_banks[k % 2][0].rank, env.work_banks[k % 2][0].bank_group, env.work_banks[k % 2][0].bank, 0, 90 + k % 2, k % 4));
        end
      end
      begin
        repeat (250) @(negedge clk_phy);
        ts_sync_cycles = 1;
        repeat (200) @(negedge clk_phy);
        ts_sync_cycles = 3;
        repeat (150) @(negedge clk_phy);
        reg_read(ADDRESS_STATUS, rdata);
        env.expect_equal("STATUS ts_valid while running", rdata[2], 1);
        ts_reset_cycles = 14;
        ts_sync_on_release = 1'b1;
        repeat (30) @(negedge clk_phy);
        reg_read(ADDRESS_STATUS, rdata);
        env.expect_equal("STATUS ts_valid in timestamp reset", rdata[2], 0);
        wait (rst_ts_n == 1'b1);
        repeat (100) @(negedge clk_phy);
        reg_read(ADDRESS_STATUS, rdata);
        env.expect_equal("STATUS ts_valid after timestamp reset", rdata[2], 1);
      end
    join
    stop_traffic(0);
    stop_traffic(1);
    settle();
    check_counters(0);
    check_counters(1);
    check_log_state();
    while (env.log_model.entries.size() > 0) begin
      drain_record(2, 1'b1);
    end
    check_log_state();
  endtask

  // when a count reaches the records, across loads that clear many bits at once
  bit [30:0] probe_address [2];
  int probe_order;

  task automatic wait_count(int count);
    while (env.ts_count < count) begin
      @(negedge clk_ts);
    end
  endtask

  // two reads whose records refer to the core edges either side of a gray change, so a core
  // that takes single samples shows the new count one record early
  task automatic probe_edge(longint e, bit swap);
    longint change_ps;
    longint k;
    longint start [2];
    change_ps = env.ts_edge_ps(e);
    k = change_ps / longint'(period_ps);

    // at a tie either count is right
    if (k * longint'(period_ps) == change_ps) begin
      return;
    end

    // a command from phase 0 refers to the core edge five cycles after its start, one from phase 1 to six
    start[0] = swap ? k - 4 : k - 5;
    start[1] = swap ? k - 6 : k - 5;
    while (2 * start[0] > env.now_phase() + 400) begin
      @(negedge clk_phy);
    end
    for (int sc = 0; sc < 2; sc++) begin
      if (2 * start[sc] + sc < env.now_phase() + 4) begin
        env.mismatch($sformatf("bench stimulus: the read for clk_ts edge %0d on sc%0d comes too late", e, sc));
        continue;
      end
      env.issue_column(sc, 2 * start[sc] + sc, CMD_READ, int'(probe_address[sc][30]), int'(probe_address[sc][29:27]), int'(probe_address[sc][26:25]), int'(probe_address[sc][6:0]), probe_order % 4, 1'b0, 1'b0, 0, 1'b0, 1'b1);
      probe_order++;
    end
  endtask

  // probes of the changes that a load or reset at a given count brings
  task automatic probe_event(int count, bit reset);
    longint clearing;
    if (env.ts_count >= count - 4) begin
      env.mismatch($sformatf("bench stimulus: the count is %0d, too late for an event at %0d", env.ts_count, count));
      return;
    end
    wait_count(count - 4);

    // the counter clears at this edge and the gray register one edge later
    clearing = env.ts_edges + longint'(count) - env.ts_count + 1;
    if (reset) begin
      ts_reset_at = count;
    end else begin
      ts_load_at = count;
    end
    probe_edge(clearing, 1'b0);
    probe_edge(clearing + 1, 1'b1);
    if (reset) begin
      wait (ts_reset_at < 0);
      wait (rst_ts_n == 1'b1);
      wait_count(1);
      probe_edge(env.ts_edges + 2, 1'b0);
      probe_edge(env.ts_edges + 3, 1'b1);
    end else begin
      probe_edge(clearing + 2, 1'b0);
      wait (ts_load_at < 0);
      repeat (2) @(negedge clk_ts);
    end
  endtask

  task automatic test_timestamp();
    longint first;
    env.exact_stamps = 1'b1;
    probe_order = 0;
    for (int sc = 0; sc < 2; sc++) begin
      env.default_banks(sc);
      probe_address[sc] = env.address_of(env.work_banks[sc][0], 90 + sc);
      set_range(sc, 0, probe_address[sc], FULL_MASK, make_target(0, 0, 2, 7 + sc, 0), 1'b1);
      align(sc, sc);
      open_row(sc, probe_address[sc]);
    end

    // a steady count, then gray codes ff, 7f with the running flag, and 3ff cleared at once
    first = env.ts_edges + 4;
    for (int i = 0; i < 6; i++) begin
      probe_edge(first + i, i[0]);
    end
    probe_event(170, 1'b0);
    probe_event(85, 1'b1);
    while (env.log_model.entries.size() > 0 && env.ts_count < 600) begin
      drain_record(2, 1'b1);
    end
    probe_event(682, 1'b0);
    repeat (100) @(negedge clk_phy);
    check_counters(0);
    check_counters(1);
    check_log_state();
    while (env.log_model.entries.size() > 0) begin
      drain_record(2, 1'b1);
    end
    check_log_state();
    $display("records taken next to a count change: %0d", env.change_records);
    if (env.change_records < 8) begin
      env.mismatch($sformatf("only %0d records were taken next to a count change", env.change_records));
    end
  endtask

  task automatic mrr_now(int sc, int gap);
    catch_up(sc);
    env.issue_column(sc, cursor[sc], CMD_MRR, 0, 0, 0, 0, 0, 1'b0, 1'b0, 0, 1'b0, 1'b1);
    cursor[sc] += gap;
  endtask

  task automatic quiet_subchannel(int sc);
    reach(sc);
    repeat (60) @(negedge clk_phy);
  endtask

  // fault queue matched by time: mrr between reads, reads without data, early and late bursts
  task automatic test_queue();
    bit [30:0] plain;
    bit [30:0] stuck;
    bit [30:0] other;
    bit [30:0] sc1_plain;
    int advances [12];
    advances = '{81, 93, 72, 73, 74, 80, 82, 67, 58, 49, 38, 77};
    for (int sc = 0; sc < 2; sc++) begin
      env.default_banks(sc);
    end
    default_descriptors(1);
    plain = env.address_of(env.work_banks[0][0], 40);
    stuck = env.address_of(env.work_banks[0][1], 9);
    other = env.address_of(env.work_banks[0][2], 3);
    set_range(0, 0, plain, ROW_MASK, make_target(0, 0, 0, 1, 0), 1'b1);
    set_range(0, 1, stuck, FULL_MASK, make_target(1, 1, 15, 8, 4'h5), 1'b1);
    set_cell(0, 3, other, make_target(0, 1, 7, 0, 4'hC), 1'b1);
    start_traffic(1, 1'b1);

    // mrr between reads
    align(0, 0);
    open_row(0, plain);
    open_row(0, stuck);
    open_row(0, other);
    cursor[0] += 2;
    read_now(0, plain, 0, 8);
    mrr_now(0, 8);
    read_now(0, stuck, 1, 8);
    mrr_now(0, 8);
    mrr_now(0, 8);
    read_now(0, other, 2, 8);
    read_now(0, plain + 1, 3, 8);

    // reads that return nothing
    read_with(0, plain + 2, 0, 0, 1'b1, 8);
    read_now(0, other, 1, 8);
    read_with(0, plain + 3, 0, 0, 1'b1, 8);
    read_with(0, stuck, 2, 0, 1'b1, 8);
    read_now(0, plain + 4, 0, 8);

    // bursts one phase early or late still match, two phases do not
    read_with(0, plain + 5, 1, 1, 1'b0, 16);
    read_with(0, other, 0, -1, 1'b0, 16);
    read_with(0, plain + 6, 2, 2, 1'b0, 16);
    read_with(0, plain + 7, 3, -2, 1'b0, 16);
    read_now(0, plain + 8, 0, 16);
    quiet_subchannel(0);

    // a burst that no read asked for
    env.schedule_burst(0, env.now_phase() + 20, plain + 9, 0);
    env.schedule_burst(0, env.now_phase() + 45, plain + 10, 2);
    quiet_subchannel(0);
    check_counters(0);

    // the shortest read latency, back to back, both phases
    set_read_latency(0, 24);
    align(0, 1);
    for (int k = 0; k < 12; k++) begin
      read_now(0, k % 3 == 0 ? stuck : plain + k, k % 4, k == 5 ? 9 : 8);
    end
    mrr_now(0, 8);
    read_now(0, other, 3, 8);
    quiet_subchannel(0);

    // the longest, with a full queue
    set_read_latency(0, 88);
    align(0, 0);
    for (int k = 0; k < 20; k++) begin
      if (k == 7) begin
        read_with(0, plain + k, 1, 0, 1'b1, 8);
      end else if (k == 11) begin
        mrr_now(0, 8);
      end else begin
        read_now(0, k % 5 == 0 ? other : plain + k, (k + 1) % 4, 8);
      end
    end
    quiet_subchannel(0);
    check_counters(0);

    // reads to a closed bank get a pass-through entry
    set_read_latency(0, 56);
    align(0, 0);
    env.issue_single(0, cursor[0], CMD_PRE_BANK, 2'b10, int'(plain[29:27]), int'(plain[26:25]));
    cursor[0] += 2;
    read_now(0, plain, 0, 8);
    read_now(0, stuck, 1, 8);
    read_now(0, plain + 11, 2, 8);
    quiet_subchannel(0);
    stop_traffic(1);
    settle();

    // sc1 counters: a read without data, a read too close, a burst nobody asked for
    sc1_plain = env.address_of(env.work_banks[1][0], 40);
    align(1, 1);
    open_row(1, sc1_plain);
    cursor[1] += 6;
    read_now(1, sc1_plain + 1, 0, 8);
    read_with(1, sc1_plain + 2, 1, 0, 1'b1, 8);
    read_now(1, sc1_plain + 3, 2, 4);
    read_with(1, sc1_plain + 4, 3, 0, 1'b1, 8);
    read_now(1, sc1_plain + 5, 1, 8);
    quiet_subchannel(1);
    env.schedule_burst(1, env.now_phase() + 21, sc1_plain + 6, 2);
    quiet_subchannel(1);
    check_counters(0);
    check_counters(1);
    check_log_state();
    for (int k = 0; k < 4; k++) begin
      drain_record(4, 1'b1);
    end
    set_range(0, 0, '0, '0, 16'h0001, 1'b1);
    for (int round = 0; round < 8; round++) begin
      latency_change_case(round);
    end

    // Lowered under reads whose bursts meet the write, which lands at another burst in each
    // round. It takes effect about 18 phases after its setup sample, so advances of 72 to 74
    // and 80 to 82 start bursts 91 and 99, which either value rewrites, in its first cycle.
    for (int sc = 0; sc < 2; sc++) begin
      set_range(sc, 0, env.address_of(env.work_banks[sc][0], 70 + sc), FULL_MASK, make_target(0, 0, 6, 23, 0), 1'b1);
    end
    foreach (advances[round]) begin
      latency_lowered_case(1 - round % 2, advances[round]);
    end
    check_counters(0);
    check_counters(1);
    check_log_state();
    for (int k = 0; k < 4; k++) begin
      drain_record(4, 1'b1);
    end
  endtask

  // READ_LATENCY lowered from 88 to 24 with reads in flight, every read corrupted by descriptor
  // 0. A burst between the write's setup phase and its completion may meet either value, so
  // reads whose bursts could fall there return no data. Once the write has completed, those
  // still to come return at stamp + 24, and every burst must then be matched and rewritten.
  task automatic latency_change_case(int round);
    bit [30:0] address;
    bit [31:0] stale_before;
    bit [31:0] unmatched_before;
    bit [31:0] rdata;
    longint pending [$];
    bit written;
    int blocked;
    address = env.address_of(env.work_banks[0][0], 70);
    set_read_latency(0, 88);
    env.dimm_latency[0] = 88;
    reg_read(counter_address(0, STALE_ENTRIES), stale_before);
    reg_read(counter_address(0, UNMATCHED_BURSTS), unmatched_before);
    align(0, round % 2);
    open_row(0, address);
    cursor[0] += 6;

    // fourteen reads; the bursts of the first four return before the write can meet them
    blocked = 0;
    for (int k = 0; k < 14; k++) begin
      read_with(0, address, 0, 0, k >= 4, 8);
      blocked += k >= 4;
    end
    reach(0);
    repeat (14 + round / 2) @(negedge clk_phy);

    written = 1'b0;
    fork
      begin
        set_read_latency(0, 24);
        env.dimm_latency[0] = 24;
        foreach (pending[k]) begin
          if (pending[k] + 24 >= env.now_phase()) begin
            env.schedule_burst(0, pending[k] + 24, address, 0);
            blocked--;
          end
        end
        written = 1'b1;
      end
      while (!written) begin
        if (cursor[0] <= env.now_phase() + 4) begin
          read_with(0, address, 0, 0, 1'b1, 8);
          pending.push_back(cursor[0] - 8);
          blocked++;
        end else begin
          @(negedge clk_phy);
        end
      end
    join
    for (int k = 0; k < 8; k++) begin
      read_now(0, address, 0, 8);
    end
    quiet_subchannel(0);
    reg_read(counter_address(0, STALE_ENTRIES), rdata);
    env.expect_equal($sformatf("STALE_ENTRIES added in round %0d of the READ_LATENCY change", round), rdata - stale_before, blocked);
    reg_read(counter_address(0, UNMATCHED_BURSTS), rdata);
    env.expect_equal($sformatf("UNMATCHED_BURSTS added in round %0d of the READ_LATENCY change", round), rdata - unmatched_before, 0);
  endtask

  // READ_LATENCY lowered from 82 to 34 while eight reads of one address are in flight, their
  // bursts at stamp + 34 or a phase either side. The slave samples the write's setup phase
  // advance phases after the first read. Bursts and drops from 16 core cycles before that sample to the
  // write's completion may see either value, but all of them must fit one phase from which the
  // new value applies, and so must the counters.
  task automatic latency_lowered_case(int sc, int advance);
    int gaps [7];
    int offsets [8];
    bit [30:0] address;
    longint setup_pclk_edge;
    longint setup_edge;
    longint ready_edge;
    longint first;
    longint window_from;
    longint window_until;
    bit [31:0] stale;
    bit [31:0] unmatched;
    string summary;
    int met;
    gaps = '{8, 9, 10, 11, 8, 10, 9};
    offsets = '{1, 1, 1, -1, 0, 0, 1, 0};
    address = env.address_of(env.work_banks[sc][0], 70 + sc);
    set_read_latency(sc, 82);
    env.dimm_latency[sc] = 34;

    // reads placed back from the pclk edge that is to sample the setup phase
    setup_pclk_edge = pclk_edge_after(now_ps()) + 5;
    first = 2 * ((pclk_edge_ps(setup_pclk_edge) - 1000 - phy_rise_ps) / period_ps + 1) - advance;
    cursor[sc] = first - 8;
    open_row(sc, address);
    cursor[sc] = first;
    for (int k = 0; k < 8; k++) begin
      read_with(sc, address, 0, offsets[k], 1'b0, k < 7 ? gaps[k] : 8);
    end

    // the model opens the race before the meeting window starts
    wait_until_ps(pclk_edge_ps(setup_pclk_edge) - 18000);
    env.model[sc].latency_plan(34);
    wait_until_ps(pclk_edge_ps(setup_pclk_edge) - 8000);
    void'(env.apb_push(1'b1, latency_address(sc), 34, CHECK_OK, 0, "READ_LATENCY lowered under reads"));
    apb_sync();
    setup_edge = apb_setup_edge;
    ready_edge = apb_ready_edge;
    quiet_subchannel(sc);

    // pclk samples psel and completes the access about a core cycle after these marks
    window_from = 2 * (setup_edge - 16);
    window_until = 2 * (ready_edge + 2) + 1;
    reg_read(counter_address(sc, STALE_ENTRIES), stale);
    reg_read(counter_address(sc, UNMATCHED_BURSTS), unmatched);
    env.checks++;
    if (!env.model[sc].settle_latency(window_from, window_until, int'(stale[15:0]), int'(unmatched[15:0]), summary, met)) begin
      env.mismatch($sformatf("READ_LATENCY 82 to 34 on sc%0d with reads at phases %0d to %0d: %s", sc, first, first + 65, summary));
    end
    $display("READ_LATENCY 82 to 34 on sc%0d: reads at phases %0d to %0d, setup sampled at phase %0d, completed at %0d, window phases %0d to %0d, %0d bursts with two outcomes: %s", sc, first, first + 65, 2 * setup_edge, 2 * ready_edge, window_from, window_until, met, summary);
    env.checks++;
    if (met == 0) begin
      env.mismatch($sformatf("bench stimulus: the READ_LATENCY write on sc%0d met no burst that either order changes", sc));
    end
  endtask

  // phase 1 commands, bursts sharing a cycle, burst orders and rank selection
  task automatic test_phase();
    bit [30:0] mixed;
    bit [30:0] second;
    bit [30:0] ordered;
    bit [30:0] rank0;
    bit [30:0] rank1;
    for (int sc = 0; sc < 2; sc++) begin
      env.default_banks(sc);
    end
    default_descriptors(1);
    mixed = env.address_of(env.work_banks[0][0], 40);
    second = env.address_of(env.work_banks[0][1], 7);
    ordered = env.address_of(env.work_banks[0][2], 3);
    set_range(0, 0, mixed, FULL_MASK, make_target(0, 0, 0, 0, 0), 1'b1);
    set_cell(0, 0, mixed, make_target(0, 0, 15, 39, 0), 1'b1);
    set_cell(0, 1, mixed, make_target(0, 1, 1, 9, 4'h5), 1'b1);
    set_cell(0, 2, mixed, make_target(1, 0, 14, 20, 4'h1), 1'b1);
    set_cell(0, 3, mixed, make_target(1, 1, 2, 0, 4'hC), 1'b1);
    set_range(0, 1, second, FULL_MASK, make_target(0, 1, 8, 3, 4'hF), 1'b1);
    set_range(0, 2, ordered, FULL_MASK, make_target(1, 0, 0, 5, 4'h1), 1'b1);
    set_range(0, 3, ordered + 1, FULL_MASK, make_target(1, 1, 13, 8, 4'h9), 1'b1);
    start_traffic(1, 1'b1);

    // every order from each phase, back to back and with gaps of one to three phases
    align(0, 1);
    open_row(0, mixed);
    open_row(0, second);
    open_row(0, ordered);
    for (int order = 0; order < 4; order++) begin
      read_now(0, mixed, order, 8);
    end
    for (int order = 0; order < 4; order++) begin
      read_now(0, order % 2 == 0 ? mixed : second, order, 9 + order % 3);
    end
    align(0, 0);
    for (int order = 0; order < 4; order++) begin
      read_now(0, mixed, order, 8);
      write_now(0, second, 9);
    end

    // a stuck bit allocated by an order 0 read stays on its cell in the other orders
    read_now(0, ordered, 0, 8);
    read_now(0, ordered + 1, 2, 8);
    reach(0);
    enable_range(0, 2, 1'b0);
    enable_range(0, 3, 1'b0);
    align(0, 1);
    for (int order = 0; order < 4; order++) begin
      read_now(0, ordered, order, 8);
      read_now(0, ordered + 1, 3 - order, 8);
    end
    quiet_subchannel(0);
    check_overlay(0, 0, set_hash(ordered, 0));

    // non-target termination: the other rank is low in both cycles
    rank0 = burst_address(0, 5, 2, 18'h01234, 0);
    rank1 = burst_address(1, 5, 2, 18'h02345, 0);
    set_range(0, 4, rank0, ROW_MASK, make_target(0, 0, 4, 4, 0), 1'b1);
    set_range(0, 5, rank1, ROW_MASK, make_target(0, 0, 9, 9, 0), 1'b1);
    align(0, 1);
    env.issue_act(0, cursor[0], 0, 5, 2, 18'h01234, 1'b0);
    env.issue_act(0, cursor[0] + 2, 1, 5, 2, 18'h02345, 1'b1);
    cursor[0] += 6;
    for (int k = 0; k < 4; k++) begin
      env.issue_column(0, cursor[0], CMD_READ, 1, 5, 2, 4 * k, 0, 1'b0, 1'b1, 0, 1'b0, 1'b1);
      cursor[0] += 8;
      env.issue_column(0, cursor[0], CMD_READ, 0, 5, 2, 4 * k + 1, k, 1'b0, k % 2 == 1, 0, 1'b0, 1'b1);
      cursor[0] += 8;
    end
    env.issue_column(0, cursor[0], CMD_WRITE, 0, 5, 2, 9, 0, 1'b0, 1'b1, 0, 1'b0, 1'b1);
    cursor[0] += 8;
    env.issue_column(0, cursor[0], CMD_MRR, 1, 0, 0, 0, 0, 1'b0, 1'b1, 0, 1'b0, 1'b1);
    cursor[0] += 9;
    env.issue_column(0, cursor[0], CMD_READ, 1, 5, 2, 33, 1, 1'b1, 1'b1, 0, 1'b0, 1'b1);
    cursor[0] += 8;
    env.issue_column(0, cursor[0], CMD_READ, 0, 5, 2, 34, 2, 1'b0, 1'b0, 0, 1'b0, 1'b1);
    cursor[0] += 8;
    env.issue_column(0, cursor[0], CMD_READ, 1, 5, 2, 35, 3, 1'b0, 1'b0, 0, 1'b0, 1'b1);
    cursor[0] += 8;

    // With burst order 0 the second cycle of a rank 1 command reads as an act of bank group 5,
    // bank 2 (column 0x60 and up, CA9 low), and rank 0 is low in it as the non-target rank.
    // The rank 0 read after it must still find row 0x01234.
    align(0, 0);
    env.issue_act(0, cursor[0], 1, 5, 2, 18'h02345, 1'b0);
    cursor[0] += 8;
    for (int start = 0; start < 2; start++) begin
      for (int k = 0; k < 3; k++) begin
        bit [27:0] filler;
        filler = env.next_random()[27:0];
        filler[23] = 1'b0;
        align(0, start);
        column_with(0, k == 0 ? CMD_READ : (k == 1 ? CMD_WRITE : CMD_MRR), 2'b00, 2'b10, 5, 2, 7'h60 + 4 * k + start, 0, filler, 8);
        read_now(0, burst_address(0, 5, 2, 18'h01234, 7'h70 + 4 * k + start), k, 8);
      end
    end

    // Transient symbols from the range winner and every cell way, read twice in a row in each
    // order and start phase so both rewrite contexts apply them. Even beats reach lanes 0 and
    // 2, odd beats lanes 1 and 3.
    for (int round = 0; round < 2; round++) begin
      reach(0);
      range_write(0, 0, 2, {1'b1, 15'h0, make_target(0, 1, round == 0 ? 10 : 11, round == 0 ? 1 : 8, 4'hF)});
      set_cell(0, 0, mixed, make_target(0, 1, round == 0 ? 4 : 5, round == 0 ? 4 : 3, 4'hF), 1'b1);
      set_cell(0, 1, mixed, make_target(0, 1, round == 0 ? 8 : 1, round == 0 ? 2 : 9, 4'hF), 1'b1);
      set_cell(0, 2, mixed, make_target(0, 1, round == 0 ? 12 : 13, round == 0 ? 5 : 6, 4'hF), 1'b1);
      set_cell(0, 3, mixed, make_target(0, 1, round == 0 ? 6 : 15, round == 0 ? 7 : 0, 4'hF), 1'b1);
      for (int parity = 0; parity < 2; parity++) begin
        align(0, parity);
        for (int order = 0; order < 4; order++) begin
          read_now(0, mixed, order, 8);
          read_now(0, mixed, order, 8);
        end
      end
    end
    quiet_subchannel(0);
    stop_traffic(1);
    settle();
    check_counters(0);
    check_counters(1);
    check_log_state();
    for (int k = 0; k < 4; k++) begin
      drain_record(4, 1'b1);
    end
  endtask

  // every command and rank pattern, bank state, protocol errors and spacing
  task automatic test_decode();
    bit [30:0] stuck;
    bit [30:0] stuck_cell;
    bit [30:0] high_row;
    for (int sc = 0; sc < 2; sc++) begin
      env.default_banks(sc);
    end
    default_descriptors(1);
    stuck = burst_address(0, 6, 1, 18'h0ABCD, 12);
    stuck_cell = burst_address(1, 6, 1, 18'h0DCBA, 13);
    high_row = burst_address(0, 3, 2, 18'h3FFFF, 0);
    set_range(0, 0, stuck, FULL_MASK, make_target(1, 0, 3, 3, 4'h1), 1'b1);
    set_range(0, 1, high_row, ROW_MASK, make_target(0, 1, 6, 6, 4'h3), 1'b1);
    set_range(0, 2, '0, '0, make_target(0, 0, 10, 38, 0), 1'b1);
    set_cell(0, 1, stuck_cell, make_target(1, 1, 2, 7, 4'hE), 1'b1);
    set_range(0, 3, burst_address(1, 2, 3, 18'h12321, 0), ROW_MASK, make_target(0, 1, 11, 3, 4'h9), 1'b1);
    start_traffic(1, 1'b1);

    // open every bank of both ranks and read it
    align(0, 0);
    for (int bank = 0; bank < 64; bank++) begin
      env.issue_act(0, cursor[0], bank / 32, (bank / 4) % 8, bank % 4, bank == 14 ? 18'h3FFFF : 18'h00100 + bank * 18'h00811, 1'b0);
      cursor[0] += 2;
    end
    for (int bank = 0; bank < 64; bank += 3) begin
      env.issue_column(0, cursor[0], bank % 5 == 0 ? CMD_WRITE : CMD_READ, bank / 32, (bank / 4) % 8, bank % 4, bank, bank % 4, 1'b0, 1'b0, 0, 1'b0, 1'b1);
      cursor[0] += 8 + bank % 2;
    end
    quiet_subchannel(0);
    check_counters(0);

    // precharges, refresh, mode register write, no operation and unknown codes
    align(0, 0);
    env.issue_single(0, cursor[0], CMD_PRE_BANK, 2'b10, 3, 2);
    env.issue_single(0, cursor[0] + 1, CMD_PRE_SAME, 2'b01, 0, 1);
    env.issue_single(0, cursor[0] + 2, CMD_REFRESH, 2'b00, 0, 0);
    env.issue_single(0, cursor[0] + 3, CMD_OTHER, 2'b00, 0, 0);
    env.issue_raw(0, cursor[0] + 4, 2'b10, encode_column(CMD_MRW, 3, 2, 0, 0, 1'b0, env.next_random()[27:0]), 2'b11);
    env.occupy(0, cursor[0] + 6, 2'b01, {env.next_random()[13:2], 2'b10});
    cursor[0] += 8;
    for (int bank = 0; bank < 64; bank += 5) begin
      env.issue_column(0, cursor[0], CMD_READ, bank / 32, (bank / 4) % 8, bank % 4, 2 * bank, 0, 1'b0, 1'b0, 0, 1'b0, 1'b1);
      cursor[0] += 8;
    end
    env.issue_column(0, cursor[0], CMD_READ, 0, 3, 2, 1, 0, 1'b0, 1'b0, 0, 1'b0, 1'b1);
    cursor[0] += 8;
    env.issue_single(0, cursor[0], CMD_PRE_ALL, 2'b10, 0, 0);
    cursor[0] += 1;
    for (int bank = 0; bank < 64; bank += 9) begin
      env.issue_column(0, cursor[0], bank % 2 == 0 ? CMD_READ : CMD_WRITE, bank / 32, (bank / 4) % 8, bank % 4, bank, 1, 1'b0, 1'b0, 0, 1'b0, 1'b1);
      cursor[0] += 8;
    end
    quiet_subchannel(0);
    check_counters(0);

    // rank errors: no target and two targets
    align(0, 1);
    env.issue_act(0, cursor[0], 1, 6, 1, 18'h0DCBA, 1'b0);
    env.issue_act(0, cursor[0] + 2, 0, 6, 1, 18'h0ABCD, 1'b0);
    cursor[0] += 4;
    env.issue_raw(0, cursor[0], 2'b00, encode_column(CMD_READ, 6, 1, 12, 0, 1'b0, env.next_random()[27:0]), 2'b00);
    cursor[0] += 8;
    env.issue_raw(0, cursor[0], 2'b00, encode_column(CMD_READ, 6, 1, 12, 0, 1'b0, env.next_random()[27:0]), 2'b11);
    cursor[0] += 8;
    env.issue_raw(0, cursor[0], 2'b10, encode_act(0, 0, 18'h00077, env.next_random()[27:0]), 2'b10);
    cursor[0] += 8;
    env.issue_raw(0, cursor[0], 2'b00, encode_column(CMD_WRITE, 6, 1, 12, 0, 1'b0, env.next_random()[27:0]), 2'b00);
    cursor[0] += 8;
    env.issue_column(0, cursor[0], CMD_READ, 0, 0, 0, 0, 0, 1'b0, 1'b0, 0, 1'b0, 1'b1);
    cursor[0] += 8;

    // commands too close together pass unchanged, are counted and allocate nothing
    env.issue_column(0, cursor[0], CMD_READ, 0, 6, 1, 12, 0, 1'b0, 1'b0, 0, 1'b0, 1'b1);
    env.issue_column(0, cursor[0] + 2, CMD_READ, 1, 6, 1, 13, 1, 1'b0, 1'b0, 0, 1'b1, 1'b0);
    env.issue_column(0, cursor[0] + 4, CMD_WRITE, 1, 6, 1, 13, 0, 1'b0, 1'b0, 0, 1'b1, 1'b0);
    env.issue_column(0, cursor[0] + 6, CMD_MRR, 0, 0, 0, 0, 0, 1'b0, 1'b0, 0, 1'b1, 1'b0);
    cursor[0] += 14;
    env.issue_column(0, cursor[0], CMD_READ, 0, 6, 1, 12, 2, 1'b0, 1'b0, 0, 1'b0, 1'b1);
    for (int k = 1; k < 4; k++) begin
      env.issue_column(0, cursor[0] + 2 * k, k % 2 == 1 ? CMD_READ : CMD_WRITE, 1, 6, 1, 13, k, 1'b0, 1'b0, 0, 1'b1, 1'b0);
    end
    cursor[0] += 14;
    reach(0);
    enable_range(0, 0, 1'b0);
    set_cell(0, 1, stuck_cell, make_target(1, 1, 2, 7, 4'hE), 1'b0);
    align(0, 0);
    env.issue_column(0, cursor[0], CMD_READ, 0, 6, 1, 12, 3, 1'b0, 1'b0, 0, 1'b0, 1'b1);
    cursor[0] += 8;
    env.issue_column(0, cursor[0], CMD_READ, 1, 6, 1, 13, 0, 1'b0, 1'b0, 0, 1'b0, 1'b1);
    cursor[0] += 8;
    for (int k = 0; k < 12; k++) begin
      env.issue_column(0, cursor[0], CMD_READ, 1, 6, 1, k, 0, 1'b0, 1'b0, 0, k > 0, 1'b0);
      cursor[0] += 2;
    end
    cursor[0] += 6;
    env.issue_column(0, cursor[0], CMD_READ, 0, 6, 1, 12, 1, 1'b1, 1'b0, 0, 1'b0, 1'b1);
    cursor[0] += 8;
    env.issue_column(0, cursor[0], CMD_READ, 0, 6, 1, 12, 1, 1'b0, 1'b0, 0, 1'b0, 1'b1);
    cursor[0] += 8;
    precharge_cases();
    two_target_close_cases();
    quiet_subchannel(0);
    stop_traffic(1);
    settle();
    check_counters(0);
    check_counters(1);
    check_log_state();
    for (int k = 0; k < 4; k++) begin
      drain_record(4, 1'b1);
    end
  endtask

  // precharges in phase 1, two-target and no-target acts, phase order and command length
  task automatic precharge_cases();
    bit [27:0] filler;
    bit [13:0] first;
    bit [13:0] second;

    // a precharge in phase 1 comes before a command that starts in phase 0 of the next cycle
    align(0, 0);
    env.issue_act(0, cursor[0], 0, 4, 1, 18'h04441, 1'b0);
    env.issue_act(0, cursor[0] + 2, 0, 4, 2, 18'h04442, 1'b0);
    env.issue_act(0, cursor[0] + 4, 0, 6, 3, 18'h06663, 1'b0);
    cursor[0] += 8;
    align(0, 1);
    env.issue_single(0, cursor[0], CMD_PRE_BANK, 2'b10, 4, 1);
    env.issue_column(0, cursor[0] + 1, CMD_READ, 0, 4, 2, 20, 1, 1'b0, 1'b0, 0, 1'b0, 1'b1);
    cursor[0] += 8;
    env.issue_single(0, cursor[0], CMD_PRE_SAME, 2'b10, 0, 3);
    env.issue_column(0, cursor[0] + 1, CMD_WRITE, 0, 4, 2, 21, 0, 1'b0, 1'b0, 0, 1'b0, 1'b1);
    cursor[0] += 8;
    filler = env.next_random()[27:0];
    filler[7:6] = 2'd1;
    env.occupy(0, cursor[0], 2'b10, encode_single(CMD_PRE_ALL, 0, 0, filler[13:0]));
    env.issue_column(0, cursor[0] + 1, CMD_READ, 0, 4, 2, 22, 2, 1'b0, 1'b0, 0, 1'b0, 1'b1);
    cursor[0] += 8;
    env.issue_act(0, cursor[0] + 1, 0, 4, 2, 18'h04442, 1'b0);
    cursor[0] += 8;
    filler = env.next_random()[27:0];
    filler[7:6] = 2'd3;
    env.occupy(0, cursor[0], 2'b10, encode_single(CMD_PRE_ALL, 0, 0, filler[13:0]));
    env.issue_column(0, cursor[0] + 1, CMD_WRITE, 0, 4, 2, 23, 0, 1'b0, 1'b0, 0, 1'b0, 1'b1);
    cursor[0] += 8;
    env.issue_act(0, cursor[0] + 1, 0, 4, 2, 18'h04442, 1'b0);
    cursor[0] += 8;
    env.issue_single(0, cursor[0], CMD_PRE_SAME, 2'b10, 0, 2);
    env.issue_column(0, cursor[0] + 1, CMD_READ, 0, 4, 2, 24, 3, 1'b0, 1'b0, 0, 1'b0, 1'b1);
    cursor[0] += 8;

    // an act with two targets is an error that both ranks execute; an act whose only low
    // rank stays low in its second cycle has no target and opens nothing
    align(0, 0);
    env.issue_raw(0, cursor[0], 2'b00, encode_act(3, 2, 18'h3FFFF, env.next_random()[27:0]), 2'b11);
    env.issue_single(0, cursor[0] + 2, CMD_PRE_BANK, 2'b01, 2, 1);
    env.issue_column(0, cursor[0] + 4, CMD_READ, 0, 3, 2, 5, 3, 1'b0, 1'b0, 0, 1'b0, 1'b1);
    env.issue_raw(0, cursor[0] + 6, 2'b01, encode_act(2, 1, 18'h02121, env.next_random()[27:0]), 2'b01);
    env.issue_column(0, cursor[0] + 12, CMD_READ, 1, 3, 2, 6, 1, 1'b0, 1'b0, 0, 1'b0, 1'b1);
    env.issue_column(0, cursor[0] + 20, CMD_READ, 1, 2, 1, 7, 0, 1'b0, 1'b0, 0, 1'b0, 1'b1);
    cursor[0] += 28;

    // an act from phase 1 and a precharge of its bank in phase 1 of the next cycle leave it
    // closed; a precharge in phase 0 and an act from phase 1 of one cycle leave it open
    align(0, 1);
    env.issue_act(0, cursor[0], 1, 2, 3, 18'h12321, 1'b0);
    env.issue_single(0, cursor[0] + 2, CMD_PRE_BANK, 2'b01, 2, 3);
    env.issue_column(0, cursor[0] + 5, CMD_READ, 1, 2, 3, 8, 2, 1'b0, 1'b0, 0, 1'b0, 1'b1);
    cursor[0] += 13;
    env.issue_single(0, cursor[0], CMD_PRE_BANK, 2'b01, 2, 3);
    env.issue_act(0, cursor[0] + 1, 1, 2, 3, 18'h12321, 1'b0);
    env.issue_column(0, cursor[0] + 4, CMD_READ, 1, 2, 3, 9, 0, 1'b0, 1'b0, 0, 1'b0, 1'b1);
    cursor[0] += 12;

    // code 1 0 0 1 0 on CA0 to CA4 has CA1 low, so it takes two cycles and the second, which
    // reads as an act of an open rank 0 bank with another row, is no command
    catch_up(0);
    first = env.next_random()[13:0];
    first[4:0] = 5'b01001;
    second = env.next_random()[13:0];
    second[1:0] = 2'b00;
    second[5:2] = 4'h5;
    second[7:6] = 2'd2;
    second[10:8] = 3'd3;
    env.issue_raw(0, cursor[0], 2'b01, {second, first}, 2'b10);
    env.issue_column(0, cursor[0] + 8, CMD_READ, 0, 3, 2, 10, 1, 1'b0, 1'b0, 0, 1'b0, 1'b1);
    cursor[0] += 16;
  endtask

  // two-target rda and wra close their bank in both ranks
  task automatic two_target_close_cases();
    int counter [4];
    int added [4];
    string names [4];
    bit [31:0] count_before [4];
    bit [31:0] count_after;
    counter = '{PROTOCOL_ERRORS, STALE_ENTRIES, UNMATCHED_BURSTS, INJECTIONS};
    added = '{6, 0, 0, 0};
    names = '{"PROTOCOL_ERRORS", "STALE_ENTRIES", "UNMATCHED_BURSTS", "INJECTIONS"};

    quiet_subchannel(0);
    for (int k = 0; k < 4; k++) begin
      reg_read(counter_address(0, counter[k]), count_before[k]);
    end

    // banks 0 and 3 of group 7 open in each rank
    align(0, 0);
    env.issue_act(0, cursor[0], 0, 7, 0, 18'h07070, 1'b0);
    env.issue_act(0, cursor[0] + 2, 1, 7, 0, 18'h17070, 1'b0);
    env.issue_act(0, cursor[0] + 4, 0, 7, 3, 18'h07373, 1'b0);
    env.issue_act(0, cursor[0] + 6, 1, 7, 3, 18'h17373, 1'b0);
    cursor[0] += 8;

    // rda from phase 0, then a read of each rank
    env.issue_raw(0, cursor[0], 2'b00, encode_column(CMD_READ, 7, 0, 20, 1, 1'b1, env.next_random()[27:0]), 2'b11);
    env.issue_column(0, cursor[0] + 8, CMD_READ, 0, 7, 0, 21, 2, 1'b0, 1'b0, 0, 1'b0, 1'b1);
    env.issue_column(0, cursor[0] + 16, CMD_READ, 1, 7, 0, 22, 3, 1'b0, 1'b0, 0, 1'b0, 1'b1);
    cursor[0] += 24;

    // wra from phase 1 with its write data, then a read of each rank
    align(0, 1);
    env.issue_raw(0, cursor[0], 2'b00, encode_column(CMD_WRITE, 7, 3, 23, 0, 1'b1, env.next_random()[27:0]), 2'b11);
    env.write_data(0, cursor[0] + WRITE_LATENCY);
    env.issue_column(0, cursor[0] + 8, CMD_READ, 1, 7, 3, 24, 1, 1'b0, 1'b0, 0, 1'b0, 1'b1);
    env.issue_column(0, cursor[0] + 16, CMD_READ, 0, 7, 3, 25, 0, 1'b0, 1'b0, 0, 1'b0, 1'b1);
    cursor[0] += 24;

    // Range descriptor 2 matches every address, so a read that was looked up would be
    // corrupted and logged. Each read must instead be an error with a pass-through entry.
    quiet_subchannel(0);
    for (int k = 0; k < 4; k++) begin
      reg_read(counter_address(0, counter[k]), count_after);
      env.expect_equal($sformatf("sc0 %s over the two-target rda and wra", names[k]), count_after - count_before[k], added[k]);
    end
  endtask

  // sticky overlay: allocation, merge, overlaps, full entry and set, clears and their races
  task automatic test_overlay();
    bit [30:0] x;
    bit [30:0] x2;
    bit [30:0] x3;
    bit [30:0] y;
    bit [30:0] z;
    bit [30:0] late;
    bit [30:0] victim [16];
    bit [15:0] first_targets [5];
    bit [15:0] second_targets [5];
    bit [31:0] rdata;
    int set_x;
    bit clear_done;
    for (int sc = 0; sc < 2; sc++) begin
      env.default_banks(sc);
    end
    default_descriptors(1);
    start_traffic(1, 1'b1);
    align(0, 0);
    for (int b = 0; b < 8; b++) begin
      act_now(0, env.work_banks[0][b].rank, env.work_banks[0][b].bank_group, env.work_banks[0][b].bank, env.work_banks[0][b].row);
    end

    // allocate, then apply from the overlay alone
    x = env.address_of(env.work_banks[0][0], 10);
    set_x = int'(set_hash(x, 0));
    set_range(0, 0, x, FULL_MASK, make_target(1, 0, 2, 7, 4'h0), 1'b1);
    align(0, 0);
    read_now(0, x, 0, 8);
    read_now(0, x, 1, 8);
    reach(0);
    enable_range(0, 0, 1'b0);
    align(0, 1);
    read_now(0, x, 2, 8);

    // the same bit with another value takes no slot, a symbol over it takes one and loses that bit
    reach(0);
    range_write(0, 0, 2, {1'b1, 15'h0, make_target(1, 0, 2, 7, 4'h1)});
    align(0, 0);
    read_now(0, x, 3, 8);
    reach(0);
    range_write(0, 0, 2, {1'b1, 15'h0, make_target(1, 1, 2, 1, 4'hA)});
    align(0, 0);
    read_now(0, x, 0, 8);

    // range and cell flips of one bit flip it once, and a stuck cell bit beats a transient symbol
    reach(0);
    range_write(0, 0, 2, {1'b1, 15'h0, make_target(0, 0, 5, 9, 4'h0)});
    set_cell(0, 1, x, make_target(0, 0, 5, 9, 4'h0), 1'b1);
    set_cell(0, 2, x, make_target(0, 1, 6, 3, 4'h3), 1'b1);
    set_cell(0, 3, x, make_target(1, 0, 6, 13, 4'h1), 1'b1);
    align(0, 1);
    read_now(0, x, 1, 8);
    read_now(0, x, 2, 8);
    reach(0);
    enable_range(0, 0, 1'b0);
    set_cell(0, 3, x, make_target(1, 0, 6, 13, 4'h1), 1'b0);
    repeat (20) @(negedge clk_phy);
    check_overlay(0, 0, set_x);

    // full entry: five stuck targets, then five more of which three fit
    y = env.address_of(env.work_banks[0][1], 20);
    first_targets = '{make_target(1, 0, 0, 0, 1), make_target(1, 0, 1, 1, 0), make_target(1, 1, 2, 2, 4'h9), make_target(1, 0, 3, 3, 1), make_target(1, 1, 4, 4, 4'h6)};
    second_targets = '{make_target(1, 0, 5, 5, 1), make_target(1, 1, 6, 6, 4'h3), make_target(1, 0, 3, 3, 0), make_target(1, 0, 8, 8, 1), make_target(1, 1, 9, 9, 4'hC)};
    set_range(0, 1, y, FULL_MASK, first_targets[0], 1'b1);
    for (int way = 0; way < 4; way++) begin
      set_cell(0, way, y, first_targets[way + 1], 1'b1);
    end
    align(0, 0);
    read_now(0, y, 0, 8);
    reach(0);
    range_write(0, 1, 2, {1'b1, 15'h0, second_targets[0]});
    for (int way = 0; way < 4; way++) begin
      set_cell(0, way, y, second_targets[way + 1], 1'b1);
    end
    align(0, 0);
    read_now(0, y, 2, 8);
    read_now(0, y, 1, 8);
    reach(0);
    enable_range(0, 1, 1'b0);
    for (int way = 0; way < 4; way++) begin
      set_cell(0, way, y, second_targets[way + 1], 1'b0);
    end
    repeat (20) @(negedge clk_phy);
    check_overlay(0, 0, set_hash(y, 0));
    check_overlay(0, 1, set_hash(y, 0));

    // full set: a third address of the set is refused but still forced
    x2 = env.address_in_set(env.work_banks[0][2], set_x, 0);
    x3 = env.address_in_set(env.work_banks[0][3], set_x, 0);
    set_range(0, 2, x2, FULL_MASK, make_target(1, 0, 9, 30, 4'h0), 1'b1);
    set_range(0, 3, x3, FULL_MASK, make_target(1, 1, 10, 7, 4'h5), 1'b1);
    align(0, 0);
    open_row(0, x2);
    open_row(0, x3);
    cursor[0] += 4;
    read_now(0, x2, 0, 8);
    read_now(0, x3, 1, 8);
    read_now(0, x3, 2, 8);
    reach(0);
    enable_range(0, 2, 1'b0);
    enable_range(0, 3, 1'b0);
    align(0, 1);
    read_now(0, x2, 3, 8);
    read_now(0, x3, 0, 8);

    // a write allocates and its data pass unchanged
    z = env.address_of(env.work_banks[0][4], 30);
    reach(0);
    set_range(0, 4, z, FULL_MASK, make_target(1, 1, 15, 9, 4'hF), 1'b1);
    align(0, 0);
    write_now(0, z, 8);
    write_now(0, z, 8);
    reach(0);
    enable_range(0, 4, 1'b0);
    align(0, 0);
    read_now(0, z, 3, 8);

    // a single clear of one way
    reach(0);
    repeat (20) @(negedge clk_phy);
    clear_overlay(0, 1, set_x);
    align(0, 0);
    read_now(0, x2, 0, 8);
    read_now(0, x, 0, 8);
    reach(0);
    repeat (20) @(negedge clk_phy);
    check_overlay(0, 0, set_x);
    check_overlay(0, 1, set_x);

    // clears racing a merge: the cleared slot must never come back
    for (int t = 0; t < 16; t++) begin
      victim[t] = env.address_of(env.work_banks[0][5], 40 + t);
    end
    set_range(0, 5, victim[0], ROW_MASK, make_target(1, 0, 1, 1, 4'h1), 1'b1);
    set_range(0, 6, victim[0], ROW_MASK, make_target(1, 0, 3, 3, 4'h0), 1'b0);
    align(0, 0);
    for (int t = 0; t < 16; t++) begin
      read_now(0, victim[t], t % 4, 8);
    end
    reach(0);
    enable_range(0, 5, 1'b0);
    enable_range(0, 6, 1'b1);
    for (int t = 0; t < 16; t++) begin
      int set;
      int way;
      set = int'(set_hash(victim[t], 0));
      way = -1;
      for (int w = 0; w < 2; w++) begin
        if (env.model[0].tag_valid[w][set] && env.model[0].tag_address[w][set] == victim[t]) begin
          way = w;
        end
      end
      if (way < 0) begin
        continue;
      end
      env.model[0].race_open = 1'b1;
      env.model[0].race_all = 1'b0;
      env.model[0].race_set = set;
      env.model[0].race_way = way;
      fork
        clear_overlay(0, way, set);
        begin
          repeat (2 * t + 2) @(negedge clk_phy);
          align(0, 0);
          read_now(0, victim[t], 0, 8);
        end
      join
      reach(0);
      repeat (12) @(negedge clk_phy);
      race_outcome(victim[t], set, way, make_target(1, 0, 3, 3, 4'h0));
    end
    enable_range(0, 6, 1'b0);
    align(0, 0);
    for (int t = 0; t < 16; t++) begin
      read_now(0, victim[t], (t + 1) % 4, 8);
    end
    reach(0);
    repeat (40) @(negedge clk_phy);
    check_counters(0);

    // clear of all sets under traffic, then an allocation that the walk must not erase.
    // A transient target on every read keeps the record count the same on both sides of the walk.
    set_range(0, DESCRIPTORS - 1, '0, '0, make_target(0, 0, 12, 30, 0), 1'b1);
    env.model[0].race_open = 1'b1;
    env.model[0].race_all = 1'b1;
    clear_done = 1'b0;
    fork
      begin
        reg_write(overlay_clear_address(0), 32'h8000_0000);
        clear_done = 1'b1;
      end
      begin
        align(0, 0);
        while (!clear_done) begin
          int pick;
          pick = env.random_below(16);
          read_now(0, victim[pick], pick % 4, 8);
          read_now(0, pick < 8 ? z : x2, (pick + 1) % 4, 8);
          write_now(0, victim[15 - pick], 8);
          reach(0);
        end
      end
    join
    enable_range(0, DESCRIPTORS - 1, 1'b0);
    late = env.address_in_set(env.work_banks[0][6], 250, 0);
    set_range(0, 7, late, FULL_MASK, make_target(1, 1, 7, 5, 4'h3), 1'b1);
    align(0, 0);
    open_row(0, late);
    cursor[0] += 6;
    read_now(0, late, 1, 8);
    reach(0);
    enable_range(0, 7, 1'b0);
    repeat (600) @(negedge clk_phy);
    align(0, 0);
    read_now(0, late, 2, 8);
    read_now(0, z, 0, 8);
    reach(0);
    repeat (40) @(negedge clk_phy);
    check_overlay(0, 0, 250);

    // the overlay window is read only
    reg_expect_error(1'b1, overlay_address(0, 0, 3, 0));
    reg_expect_error(1'b1, overlay_address(1, 1, 200, 2));
    reg_expect_error(1'b0, overlay_address(0, 0, 3, 5));
    reg_expect_error(1'b0, overlay_address(1, 1, 3, 7));
    stop_traffic(1);
    settle();
    merge_cases();
    check_counters(0);
    check_counters(1);
    check_log_state();
    for (int k = 0; k < 4; k++) begin
      drain_record(4, 1'b1);
    end
  endtask

  // Three entries of one row on each subchannel, filled by one row descriptor whose stuck
  // target changes between rounds. Every pattern is the inverse of the full entry's data, so
  // each forced bit shows.
  task automatic merge_cases();
    bit [30:0] full_entry [2];
    bit [30:0] twin_entry [2];
    bit [30:0] late_entry [2];
    bit [30:0] taken [$];
    bit [15:0] targets [2][9];
    bit [15:0] spare [2];
    int beats [9];
    int devices [9];
    int rows [2];
    int index;
    int set;
    index = 8;
    beats = '{2, 7, 12, 1, 6, 11, 0, 5, 10};
    devices = '{6, 7, 0, 3, 1, 8, 2, 9, 4};
    for (int sc = 0; sc < 2; sc++) begin
      rows[sc] = 18'h1A5A5 + sc;
      taken.delete();
      full_entry[sc] = env.pick_address(sc, 0, 2, 3, rows[sc], taken);
      taken.push_back(full_entry[sc]);
      twin_entry[sc] = env.pick_address(sc, 0, 2, 3, rows[sc], taken);
      taken.push_back(twin_entry[sc]);
      late_entry[sc] = env.pick_address(sc, 0, 2, 3, rows[sc], taken);
      for (int k = 0; k < 9; k++) begin
        targets[sc][k] = env.symbol_against(sc, full_entry[sc], 1'b1, beats[k], devices[k]);
      end
      spare[sc] = env.symbol_against(sc, late_entry[sc], 1'b1, 15, 5);
      align(sc, 0);
      act_now(sc, 0, 2, 3, rows[sc]);
      cursor[sc] += 6;
    end

    // three slots in every entry; each second read comes 4 to 7 cycles after the first
    for (int k = 0; k < 3; k++) begin
      for (int sc = 0; sc < 2; sc++) begin
        if (k == 0) begin
          env.set_range(sc, index, burst_address(0, 2, 3, rows[sc], 0), ROW_MASK, targets[sc][0], 1'b1);
        end else begin
          env.range_write(sc, index, 2, {1'b1, 15'h0, targets[sc][k]});
        end
      end
      apb_sync();
      for (int sc = 0; sc < 2; sc++) begin
        align(sc, k % 2);
        read_now(sc, full_entry[sc], k, 10);
        read_now(sc, full_entry[sc], 3 - k, 8);
        read_now(sc, twin_entry[sc], k, 12);
        read_now(sc, twin_entry[sc], 0, 8);
        read_now(sc, late_entry[sc], 1, 14);
        read_now(sc, late_entry[sc], 2, 8);
      end
      reach(0);
      reach(1);
    end

    // five new targets of one command into three slots, a cell target with the identity of
    // its command's range target, and four new targets into the late entry, each looked up
    // while the write-back of the one before is in flight
    for (int sc = 0; sc < 2; sc++) begin
      env.range_write(sc, index, 2, {1'b1, 15'h0, targets[sc][3]});
      for (int way = 0; way < 4; way++) begin
        void'(env.apb_push(1'b1, cell_address(sc, way, set_hash(full_entry[sc], way), 1), {16'h0, targets[sc][4 + way]}, CHECK_OK, 0, "cell target"));
        void'(env.apb_push(1'b1, cell_address(sc, way, set_hash(full_entry[sc], way), 0), {1'b1, full_entry[sc]}, CHECK_OK, 0, "cell entry"));
        if (way != 2) begin
          void'(env.apb_push(1'b1, cell_address(sc, way, set_hash(late_entry[sc], way), 0), {1'b1, late_entry[sc]}, CHECK_OK, 0, "cell entry"));
        end
      end
      void'(env.apb_push(1'b1, cell_address(sc, 2, set_hash(twin_entry[sc], 2), 1), {16'h0, targets[sc][3] ^ 16'h0009}, CHECK_OK, 0, "cell target"));
      void'(env.apb_push(1'b1, cell_address(sc, 2, set_hash(twin_entry[sc], 2), 0), {1'b1, twin_entry[sc]}, CHECK_OK, 0, "cell entry"));
    end
    apb_sync();
    for (int sc = 0; sc < 2; sc++) begin
      align(sc, 1);
      read_now(sc, full_entry[sc], 0, 8);
      read_now(sc, twin_entry[sc], 2, 8);
      read_now(sc, late_entry[sc], 3, 8);
      read_now(sc, full_entry[sc], 1, 8);
    end
    reach(0);
    reach(1);

    // one free slot left in the late entry; the second of two reads 4 cycles apart merges
    // with the write-back of the first and is refused its cell way 2 target again
    for (int sc = 0; sc < 2; sc++) begin
      env.range_write(sc, index, 2, {1'b1, 15'h0, targets[sc][8]});
      void'(env.apb_push(1'b1, cell_address(sc, 2, set_hash(late_entry[sc], 2), 1), {16'h0, spare[sc]}, CHECK_OK, 0, "cell target"));
      void'(env.apb_push(1'b1, cell_address(sc, 2, set_hash(late_entry[sc], 2), 0), {1'b1, late_entry[sc]}, CHECK_OK, 0, "cell entry"));
    end
    apb_sync();
    for (int sc = 0; sc < 2; sc++) begin
      align(sc, 0);
      read_now(sc, full_entry[sc], 2, 8);
      read_now(sc, twin_entry[sc], 1, 8);
      read_now(sc, late_entry[sc], 0, 8);
      read_now(sc, late_entry[sc], 3, 8);
    end
    reach(0);
    reach(1);
    for (int sc = 0; sc < 2; sc++) begin
      env.enable_range(sc, index, 1'b0);
    end
    apb_sync();

    // each order and start phase twice in a row, so both rewrite contexts force every slot
    for (int parity = 0; parity < 2; parity++) begin
      for (int sc = 0; sc < 2; sc++) begin
        align(sc, parity);
        for (int order = 0; order < 4; order++) begin
          read_now(sc, full_entry[sc], order, 8);
          read_now(sc, full_entry[sc], order, 8);
        end
      end
    end
    reach(0);
    reach(1);
    repeat (20) @(negedge clk_phy);
    for (int sc = 0; sc < 2; sc++) begin
      env.check_overlay_word(sc, full_entry[sc], 0);
      env.check_overlay_word(sc, full_entry[sc], 4);
      env.check_overlay_word(sc, twin_entry[sc], 3);
      env.check_overlay_word(sc, late_entry[sc], 4);
    end
    apb_sync();

    // a cleared way allocated again keeps no old slot
    for (int sc = 0; sc < 2; sc++) begin
      set = int'(set_hash(late_entry[sc], 0));
      void'(env.apb_push(1'b1, overlay_clear_address(sc), {23'h0, env.overlay_way(sc, late_entry[sc]) == 1, set[7:0]}, CHECK_OK, 0, "single clear"));
    end
    apb_sync();
    for (int sc = 0; sc < 2; sc++) begin
      align(sc, 1);
      read_now(sc, late_entry[sc], 2, 8);
    end
    reach(0);
    reach(1);
    repeat (20) @(negedge clk_phy);
    for (int sc = 0; sc < 2; sc++) begin
      env.check_overlay_word(sc, late_entry[sc], 0);
      env.check_overlay_word(sc, late_entry[sc], 3);
      env.check_overlay_word(sc, late_entry[sc], 4);
    end
    apb_sync();
  endtask

  // after a clear raced a merge the entry holds the new target alone in slot 0, or nothing
  task automatic race_outcome(bit [30:0] address, int set, int way, bit [15:0] target);
    bit [31:0] tag [2];
    bit [31:0] pair;
    int found;
    env.model[0].race_open = 1'b0;
    found = -1;
    for (int w = 0; w < 2; w++) begin
      reg_read(overlay_address(0, w, set, 0), tag[w]);
      if (tag[w] == {1'b1, address}) begin
        found = w;
      end
    end
    $display("clear raced a merge in set %0d: %s", set, found < 0 ? "entry cleared" : "new target kept alone");
    // no entry at all: the merge was written back before the clear took effect
    if (found < 0) begin
      for (int w = 0; w < 2; w++) begin
        if (env.model[0].tag_valid[w][set] && env.model[0].tag_address[w][set] == address) begin
          env.model[0].tag_valid[w][set] = 1'b0;
        end
        env.expect_equal("tag valid after a raced clear", tag[w][31], env.model[0].tag_valid[w][set]);
      end
      return;
    end
    reg_read(overlay_address(0, found, set, 1), pair);
    env.checks++;
    if (pair != {16'h0, 1'b1, target[14:0]}) begin
      env.mismatch($sformatf("overlay set %0d way %0d after a clear raced a merge: slots 1,0 expected %h seen %h", set, found, {16'h0, 1'b1, target[14:0]}, pair));
    end
    for (int w = 0; w < 2; w++) begin
      if (w == found) begin
        env.model[0].tag_valid[w][set] = 1'b1;
        env.model[0].tag_address[w][set] = address;
        env.model[0].slots[w][set] = {112'h0, 1'b1, target[14:0]};
      end else if (env.model[0].tag_valid[w][set] && env.model[0].tag_address[w][set] == address) begin
        env.model[0].tag_valid[w][set] = 1'b0;
      end
    end
    env.expect_equal("other tag after a raced clear", tag[1 - found][31], env.model[0].tag_valid[1 - found][set]);
  endtask

  // registers, descriptors and the cell table, with nothing injected until software asks
  task automatic test_tables();
    bit [30:0] a;
    bit [30:0] b;
    bit [30:0] c;
    bit [30:0] example;
    bit [30:0] old_address;
    bit [30:0] new_address;
    bit [30:0] between;
    bit [31:0] rdata;
    bit error;
    bit aborted;
    longint from_edge;
    longint to_edge;
    bit reprogrammed;
    bit [15:0] bad_addresses [18];
    for (int sc = 0; sc < 2; sc++) begin
      env.default_banks(sc);
      start_traffic(sc, 1'b1);
    end

    // unprogrammed descriptors inject nothing, nor do ones written without the enable
    repeat (300) @(negedge clk_phy);
    for (int sc = 0; sc < 2; sc++) begin
      range_write(sc, 0, 0, {1'b0, env.address_of(env.work_banks[sc][0], 0)});
      range_write(sc, 0, 1, {1'b0, ROW_MASK});
      range_write(sc, 0, 2, {1'b0, 15'h0, make_target(0, 0, 0, 0, 0)});
    end
    repeat (200) @(negedge clk_phy);
    stop_traffic(0);
    stop_traffic(1);
    settle();
    check_counters(0);
    check_counters(1);
    check_log_state();
    reg_check(ADDRESS_STATUS, 32'h0000_000C, "STATUS when idle");

    // register map
    reg_check(ADDRESS_ID, ID_VALUE, "ID");
    check_inject("INJECT reset value");
    set_inject(2'b01);
    check_inject("INJECT with sc0 armed");
    write_inject(32'hFFFF_FFFE);
    check_inject("INJECT with sc1 armed and upper bits written");
    write_inject(32'hFFFF_FFFC);
    check_inject("INJECT after a write of upper bits alone");
    write_inject(32'hFFFF_FFFF);
    check_inject("INJECT after a write of all ones");
    for (int sc = 0; sc < 2; sc++) begin
      reg_check(latency_address(sc), READ_LATENCY_RESET, "READ_LATENCY reset value");
      reg_write(latency_address(sc), 24);
      reg_check(latency_address(sc), 24, "READ_LATENCY low end");
      reg_write(latency_address(sc), 32'hFFFF_FF58);
      reg_check(latency_address(sc), 88, "READ_LATENCY high end with upper bits");
      for (int k = 0; k < 4; k++) begin
        int value;
        value = k == 0 ? 23 : k == 1 ? 89 : k == 2 ? 0 : 127;
        apb_access(1'b1, latency_address(sc), value, rdata, error, aborted, from_edge, to_edge);
        env.expect_equal($sformatf("pslverr of READ_LATENCY %0d", value), error, 1);
      end
      reg_check(latency_address(sc), 88, "READ_LATENCY after refused writes");
      reg_write(latency_address(sc), READ_LATENCY_RESET);
    end
    // read-only registers take a write without an error and keep their value
    reg_write(ADDRESS_ID, 32'hFFFF_FFFF);
    reg_check(ADDRESS_ID, ID_VALUE, "ID after a write");
    reg_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDRESS_LOG_COUNT, 32'hFFFF_FFFF);
    reg_write(ADDRESS_LOG_DATA + 16'h8, 32'hFFFF_FFFF);
    reg_check(ADDRESS_LOG_POP, 0, "LOG_POP read");
    reg_check(overlay_clear_address(0), 0, "OVERLAY_CLEAR read");
    reg_check(overlay_clear_address(1), 0, "OVERLAY_CLEAR read");
    bad_addresses = '{16'h000C, 16'h001C, 16'h002C, 16'h0040, 16'h00FC, 16'h0120, 16'h017C, 16'h01A0, 16'h0200, 16'h0FFC,
                      16'h100C, 16'h0000, 16'h13F0, 16'h0000, 16'h1800, 16'h3FFC, 16'h8014, 16'hFFFC};
    bad_addresses[11] = range_address(0, DESCRIPTORS, 0);
    bad_addresses[13] = range_address(1, DESCRIPTORS, 1);
    foreach (bad_addresses[k]) begin
      reg_expect_error(1'b0, bad_addresses[k]);
      if (k % 3 == 0) begin
        reg_expect_error(1'b1, bad_addresses[k]);
      end
    end

    // descriptor words read back, the last descriptor included
    for (int sc = 0; sc < 2; sc++) begin
      range_write(sc, DESCRIPTORS - 1, 0, 32'hD555_AAAA);
      range_write(sc, DESCRIPTORS - 1, 1, 32'h2AAA_5555);
      range_write(sc, DESCRIPTORS - 1, 2, 32'h7FFF_1234);
      reg_check(range_address(sc, DESCRIPTORS - 1, 0), 32'h5555_AAAA, "descriptor VALUE");
      reg_check(range_address(sc, DESCRIPTORS - 1, 1), 32'h2AAA_5555, "descriptor MASK");
      reg_check(range_address(sc, DESCRIPTORS - 1, 2), 32'h0000_1234, "descriptor CONTROL");
      reg_check(range_address(sc, 0, 2), {16'h0, make_target(0, 0, 0, 0, 0)}, "descriptor CONTROL");
    end

    // every descriptor keeps its own target while the others are written and read
    for (int index = 0; index < DESCRIPTORS; index++) begin
      env.range_write(1, index, 2, {1'b0, 15'h0, 16'h8C31 ^ 16'(index * 16'h0457)});
    end
    env.range_write(1, DESCRIPTORS / 2, 2, {1'b0, 15'h0, 16'h5A3C});
    apb_sync();
    for (int index = DESCRIPTORS - 1; index >= 0; index--) begin
      void'(env.apb_push(1'b0, range_address(1, index, 2), 0, CHECK_VALUE, {16'h0, env.model[1].range_target[index]}, $sformatf("sc1 descriptor %0d CONTROL", index)));
    end
    apb_sync();

    // the worked example of the cell table
    example = burst_address(1, 5, 2, 18'h2A5C3, 7'h31);
    env.expect_equal("worked example address", example, 31'h6D52E1B1);
    env.expect_equal("worked example set of way 0", set_hash(example, 0), 111);
    env.expect_equal("worked example set of way 1", set_hash(example, 1), 108);
    env.expect_equal("worked example set of way 2", set_hash(example, 2), 139);
    env.expect_equal("worked example set of way 3", set_hash(example, 3), 225);
    env.expect_equal("worked example target", make_target(1, 0, 5, 17, 1), 16'h9511);
    env.model[0].guard_cell(2, 139, env.edge_count - 24);
    reg_write(16'h545C, 32'h0000_9511);
    reg_write(16'h5458, 32'hED52_E1B1);
    env.model[0].guard_end(env.edge_count + 4);
    check_cell(0, 2, 139);

    // staged target reused, one address in every way, wrong set, invalid entry
    a = env.address_of(env.work_banks[0][3], 33);
    b = env.address_of(env.work_banks[0][3], 34);
    c = env.address_of(env.work_banks[0][3], 35);
    reg_write(cell_address(0, 0, 0, 1), {16'h0, make_target(0, 0, 12, 12, 0)});
    env.model[0].guard_cell(1, set_hash(a, 1), env.edge_count - 24);
    reg_write(cell_address(0, 1, set_hash(a, 1), 0), {1'b1, a});
    env.model[0].guard_end(env.edge_count + 4);
    env.model[0].guard_cell(3, set_hash(b, 3), env.edge_count - 24);
    reg_write(cell_address(0, 3, set_hash(b, 3), 0), {1'b1, b});
    env.model[0].guard_end(env.edge_count + 4);
    set_cell(0, 0, a, make_target(0, 1, 0, 0, 4'h1), 1'b1);
    set_cell(0, 2, a, make_target(0, 1, 15, 9, 4'h8), 1'b1);
    set_cell(0, 3, a, make_target(0, 0, 15, 39, 0), 1'b1);
    write_cell_at(0, 0, (set_hash(c, 0) + 1) % 256, {1'b1, c}, make_target(0, 0, 1, 1, 0));
    write_cell_at(0, 1, set_hash(c, 1), {1'b1, c ^ 31'h1}, make_target(0, 0, 2, 2, 0));
    set_cell(0, 2, c, make_target(0, 0, 3, 3, 0), 1'b0);
    set_cell(1, 2, c, make_target(0, 0, 4, 4, 0), 1'b1);
    check_cell(0, 1, set_hash(a, 1));
    check_cell(0, 3, set_hash(b, 3));
    check_cell(0, 2, set_hash(c, 2));

    // range priority, partial masks and an invalid winner
    set_range(0, 1, {1'b0, 3'd3, 27'h0}, 31'h3800_0000, make_target(0, 0, 7, 7, 0), 1'b1);
    set_range(0, 2, c, FULL_MASK, make_target(0, 0, 8, 8, 0), 1'b1);
    set_range(0, 3, env.address_of(env.work_banks[0][1], 0), ROW_MASK, make_target(0, 1, 13, 12, 4'h2), 1'b1);
    set_range(0, 4, env.address_of(env.work_banks[0][1], 64), ROW_MASK | 31'h40, make_target(0, 0, 14, 2, 0), 1'b1);
    set_range(0, 5, env.address_of(env.work_banks[0][6], 9), FULL_MASK, make_target(0, 0, 2, 45, 0), 1'b1);
    set_range(0, 6, env.address_of(env.work_banks[0][6], 9), FULL_MASK, make_target(0, 0, 3, 3, 0), 1'b1);
    set_range(0, 7, {1'b1, 30'h0}, 31'h4000_0000, make_target(0, 1, 4, 12, 4'h9), 1'b1);
    set_range(0, DESCRIPTORS - 1, '0, '0, make_target(0, 0, 9, 1, 0), 1'b1);
    align(0, 0);
    for (int k = 0; k < 8; k++) begin
      act_now(0, env.work_banks[0][k].rank, env.work_banks[0][k].bank_group, env.work_banks[0][k].bank, env.work_banks[0][k].row);
    end
    act_now(0, 1, 5, 2, 18'h2A5C3);
    cursor[0] += 2;
    read_now(0, example, 1, 8);
    read_now(0, a, 0, 8);
    read_now(0, b, 2, 8);
    read_now(0, c, 3, 8);
    for (int k = 0; k < 8; k++) begin
      read_now(0, env.address_of(env.work_banks[0][k], 64 + 9 * k), k % 4, 8);
      read_now(0, env.address_of(env.work_banks[0][k], 9), k % 4, 8);
    end
    read_now(0, env.address_of(env.work_banks[0][1], 127), 0, 8);
    reach(0);
    repeat (60) @(negedge clk_phy);
    check_counters(0);

    // reprogramming under traffic with the enable written last
    old_address = env.address_of(env.work_banks[0][4], 20);
    new_address = env.address_of(env.work_banks[0][5], 20);
    between = env.address_of(env.work_banks[0][5], 21);
    for (int k = 1; k < 8; k++) begin
      enable_range(0, k, 1'b0);
    end
    enable_range(0, DESCRIPTORS - 1, 1'b0);
    set_range(0, 1, old_address, ROW_MASK, make_target(0, 1, 11, 6, 4'hB), 1'b1);
    reprogrammed = 1'b0;
    align(0, 0);
    for (int k = 0; k < 4; k++) begin
      read_now(0, old_address + k, k, 8);
      read_now(0, between, k, 8);
    end
    reach(0);
    fork
      begin
        enable_range(0, 1, 1'b0);
        range_write(0, 1, 0, {1'b0, new_address});
        range_write(0, 1, 1, {1'b0, FULL_MASK});
        range_write(0, 1, 2, {1'b1, 15'h0, make_target(0, 1, 11, 6, 4'hB)});
        reprogrammed = 1'b1;
      end
      begin
        align(0, 1);
        while (!reprogrammed) begin
          read_now(0, between, env.random_below(4), 8);
          write_now(0, between, 8);
          reach(0);
        end
      end
    join
    repeat (20) @(negedge clk_phy);
    align(0, 0);
    read_now(0, new_address, 0, 8);
    read_now(0, between, 1, 8);
    read_now(0, old_address, 2, 8);
    reach(0);
    repeat (60) @(negedge clk_phy);
    check_counters(0);

    // counters clear on any write
    clear_counters(0);
    check_counters(0);
    check_log_state();
    for (int k = 0; k < 4; k++) begin
      drain_record(4, 1'b1);
    end
    staging_reset_case(2);
    staging_reset_case(40);
  endtask

  // A core reset clears the staged target, so an entry written after it with no TARGET write
  // in between carries target 0.
  task automatic staging_reset_case(int low_cycles);
    bit [30:0] address;
    int set;
    address = env.address_of(env.work_banks[0][2], 60 + low_cycles);
    set = (set_hash(address, 1) + 1) % SETS;
    reg_write(cell_address(0, 1, set_hash(address, 1), 1), 32'h0000_EA67);
    core_reset_at(env.edge_count + 4, env.edge_count + 6 + low_cycles);
    repeat (6) @(posedge pclk);
    poll_walk();
    env.model[0].guard_cell(1, set, env.edge_count - 24);
    reg_write(cell_address(0, 1, set, 0), {1'b1, address});
    env.model[0].guard_end(env.edge_count + 4);
    check_cell(0, 1, set);
  endtask

  // Column commands 1 to 3 cycles apart from the first cycle after a core reset, and a clear
  // of all sets as soon as the core takes it. Only the first command is legal, and each walk
  // ends within 520 cycles.
  task automatic crowded_walk(longint running);
    bit [31:0] rdata;
    bit error;
    bit aborted;
    longint from_edge;
    longint to_edge;
    longint walk_end;
    int tries;
    work_bank_t bank;
    bank = env.work_banks[0][0];
    fork
      begin
        cursor[0] = 2 * running;
        env.issue_act(0, cursor[0], bank.rank, bank.bank_group, bank.bank, bank.row, 1'b0);
        cursor[0] += 4;
        for (int k = 0; k < 300; k++) begin
          while (cursor[0] > env.now_phase() + 400) begin
            @(negedge clk_phy);
          end
          env.issue_column(0, cursor[0], k % 5 == 4 ? CMD_WRITE : CMD_READ, bank.rank, bank.bank_group, bank.bank, k % 128, k % 4, 1'b0, 1'b0, 0, 1'b0, 1'b1);
          cursor[0] += 2 * (1 + k % 3);
        end
        reach(0);
      end
      begin
        tries = 0;
        do begin
          apb_access(1'b1, overlay_clear_address(0), 32'h8000_0000, rdata, error, aborted, from_edge, to_edge);
          tries++;
        end while ((error || aborted) && tries < 12);
        env.expect_equal("pslverr of a clear of all sets after the core reset", error, 0);
        walk_end = from_edge > running + 520 ? from_edge : running + 520;
        env.checks++;
        if (to_edge > walk_end + 640) begin
          env.mismatch($sformatf("clear of all sets after the core reset completed %0d cycles after the reset", to_edge - running));
        end
        apb_access(1'b0, ADDRESS_STATUS, 0, rdata, error, aborted, from_edge, to_edge);
        if (from_edge > running + 530) begin
          env.expect_equal("STATUS walk busy after the reset walk", rdata[1:0], 0);
        end
      end
    join
  endtask

  // an INJECT write with no command near it, so every command is on one side of it
  task automatic write_inject(bit [31:0] data);
    env.inject_plan(data[1:0]);
    void'(env.apb_push(1'b1, ADDRESS_INJECT, data, CHECK_OK, 0, "INJECT write"));
    apb_sync();
    if (env.model[0].tentative_cycle.size() + env.model[1].tentative_cycle.size() > 0) begin
      env.mismatch("bench stimulus: a command met an INJECT write made on a quiet bus");
      env.model[0].settle_done();
      env.model[1].settle_done();
    end
  endtask

  task automatic set_inject(bit [1:0] value);
    write_inject({env.next_random()[31:2], value});
  endtask

  task automatic check_inject(string what);
    void'(env.apb_push(1'b0, ADDRESS_INJECT, 0, CHECK_INJECT, 0, what));
    apb_sync();
  endtask

  task automatic check_injections();
    for (int sc = 0; sc < 2; sc++) begin
      void'(env.apb_push(1'b0, counter_address(sc, INJECTIONS), 0, CHECK_COUNTER, 0, $sformatf("sc%0d INJECTIONS", sc)));
    end
    apb_sync();
  endtask

  // both subchannels from one cursor, so their commands share each cycle
  task automatic align_both(int parity);
    align(0, parity);
    align(1, parity);
    if (cursor[1] > cursor[0]) begin
      cursor[0] = cursor[1];
    end
    cursor[1] = cursor[0];
  endtask

  task automatic read_both(bit [30:0] address, int order, int gap);
    read_now(0, address, order, gap);
    read_now(1, address, order, gap);
  endtask

  task automatic write_both(bit [30:0] address, int gap);
    write_now(0, address, gap);
    write_now(1, address, gap);
  endtask

  task automatic reach_both();
    reach(0);
    reach(1);
  endtask

  // INJECT: reset value, one subchannel armed, re-arming, writes that meet reads, each reset alone
  task automatic test_inject();
    bit [30:0] range_hit;
    bit [30:0] cell_hit;
    bit [30:0] mixed;
    bit [30:0] stuck;
    bit [30:0] late;
    bit [30:0] taken [$];
    bit [31:0] count_before;
    int count_kept [2];
    bit [31:0] rdata;
    bit error;
    bit aborted;
    longint from_edge;
    longint to_edge;
    int tries;
    int cleared_way;
    int late_armed;
    int late_unarmed;
    bit meeting_done;
    bit reading;
    longint running;
    check_inject("INJECT reset value");

    // one row carries every target, the same on both subchannels
    range_hit = env.pick_address(0, 1, 3, 1, 18'h05A5A, taken);
    taken.push_back(range_hit);
    cell_hit = env.pick_address(0, 1, 3, 1, 18'h05A5A, taken);
    taken.push_back(cell_hit);
    mixed = env.pick_address(0, 1, 3, 1, 18'h05A5A, taken);
    taken.push_back(mixed);
    stuck = env.pick_address(0, 1, 3, 1, 18'h05A5A, taken);
    taken.push_back(stuck);
    late = env.pick_address(0, 1, 3, 1, 18'h05A5A, taken);
    for (int sc = 0; sc < 2; sc++) begin
      env.set_range(sc, 0, range_hit, FULL_MASK, make_target(0, 1, 3, 4, 4'h6), 1'b1);
      env.set_range(sc, 2, mixed, FULL_MASK, make_target(0, 0, 14, 33, 0), 1'b1);
      env.set_range(sc, 3, stuck, FULL_MASK, env.symbol_against(sc, stuck, 1'b1, 6, 3), 1'b0);
      env.set_range(sc, 4, late, FULL_MASK, env.symbol_against(sc, late, 1'b1, 11, 8), 1'b0);
      env.write_cell_at(sc, 1, set_hash(cell_hit, 1), {1'b1, cell_hit}, make_target(0, 0, 7, 21, 0));
      env.write_cell_at(sc, 3, set_hash(cell_hit, 3), {1'b1, cell_hit}, make_target(0, 1, 12, 9, 4'hA));
      env.write_cell_at(sc, 0, set_hash(mixed, 0), {1'b1, mixed}, make_target(0, 1, 1, 7, 4'h5));
      env.write_cell_at(sc, 2, set_hash(mixed, 2), {1'b1, mixed}, env.symbol_against(sc, mixed, 1'b1, 9, 4));
    end
    apb_sync();

    // an overlay entry made while armed, then kept as the only stuck source
    align_both(0);
    open_row(0, range_hit);
    open_row(1, range_hit);
    cursor[0] += 6;
    cursor[1] += 6;
    read_both(mixed, 1, 8);
    reach_both();
    repeat (20) @(negedge clk_phy);
    for (int sc = 0; sc < 2; sc++) begin
      env.write_cell_at(sc, 2, set_hash(mixed, 2), {1'b0, mixed}, 16'h0);
    end
    apb_sync();

    // sc1 armed alone: sc0 passes every read unchanged, logs nothing and allocates nothing
    set_inject(2'b10);
    check_inject("INJECT with sc1 armed");
    reg_read(counter_address(0, INJECTIONS), count_before);
    for (int sc = 0; sc < 2; sc++) begin
      env.enable_range(sc, 3, 1'b1);
    end
    apb_sync();
    align_both(1);
    read_both(range_hit, 0, 8);
    read_both(cell_hit, 1, 8);
    read_both(mixed, 3, 8);
    write_both(stuck, 8);
    read_both(stuck, 1, 4);
    read_both(range_hit, 2, 8);
    reach_both();
    repeat (60) @(negedge clk_phy);
    reg_read(counter_address(0, INJECTIONS), rdata);
    env.expect_equal("sc0 INJECTIONS while sc0 is not armed", rdata, count_before);
    check_overlay(0, 0, set_hash(stuck, 0));
    check_overlay(1, 0, set_hash(stuck, 0));
    check_log_state();
    while (env.log_model.entries.size() > 0) begin
      drain_record(4, 1'b1);
    end

    // neither armed: old entries are not forced, a stuck hit allocates nothing, a clear still works
    set_inject(2'b00);
    check_inject("INJECT with neither armed");
    for (int sc = 0; sc < 2; sc++) begin
      env.enable_range(sc, 3, 1'b0);
      env.enable_range(sc, 4, 1'b1);
    end
    apb_sync();
    align_both(0);
    read_both(mixed, 2, 8);
    read_both(late, 3, 8);
    write_both(late, 8);
    read_both(stuck, 0, 8);
    reach_both();
    repeat (40) @(negedge clk_phy);
    for (int sc = 0; sc < 2; sc++) begin
      check_overlay(sc, 0, set_hash(late, 0));
      check_overlay(sc, 1, set_hash(late, 0));
    end
    cleared_way = env.overlay_way(1, stuck);
    clear_overlay(1, cleared_way, set_hash(stuck, 0));
    check_overlay(1, cleared_way, set_hash(stuck, 0));

    // armed again: the entries made before are forced again and the stuck hit allocates
    set_inject(2'b11);
    check_inject("INJECT armed again");
    align_both(1);
    read_both(mixed, 1, 8);
    read_both(stuck, 2, 8);
    read_both(late, 3, 8);
    read_both(late, 0, 8);
    reach_both();
    repeat (20) @(negedge clk_phy);
    for (int sc = 0; sc < 2; sc++) begin
      env.enable_range(sc, 4, 1'b0);
    end
    apb_sync();
    for (int sc = 0; sc < 2; sc++) begin
      check_overlay(sc, 0, set_hash(late, 0));
    end
    check_counters(0);
    check_counters(1);
    check_log_state();

    // Writes under back-to-back reads at the longest read latency, the same reads on both
    // subchannels in each cycle. Each write starts at one pclk phase and the reads move by a
    // cycle from write to write, so that some pair of reads has its lookup in the cycle where
    // INJECT changes. A read seen armed before a disarm returns its burst after the write.
    for (int sc = 0; sc < 2; sc++) begin
      set_read_latency(sc, 88);
      env.dimm_latency[sc] = 88;
    end
    late_armed = 0;
    late_unarmed = 0;
    reading = 1'b0;
    meeting_done = 1'b0;
    fork
      begin
        int pick;
        while (!meeting_done) begin
          if (!reading || cursor[0] > env.now_phase() + 24) begin
            @(negedge clk_phy);
          end else begin
            pick = env.random_below(3);
            read_both(pick == 0 ? range_hit : pick == 1 ? cell_hit : mixed, env.random_below(4), 8);
          end
        end
      end
      begin
        for (int t = 0; t < 8; t++) begin
          bit [1:0] value;
          longint base;
          value = t % 2 == 0 ? 2'b00 : 2'b11;
          @(apb_sample);
          base = env.edge_count;
          env.inject_plan(value);
          cursor[0] = 2 * (base + 8 + t % 4) + t / 4;
          cursor[1] = cursor[0];
          reading = 1'b1;
          repeat (2) @(apb_sample);
          void'(env.apb_push(1'b1, ADDRESS_INJECT, {env.next_random()[31:2], value}, CHECK_OK, 0, "INJECT write under traffic"));
          apb_sync();
          reading = 1'b0;
          repeat (80) @(negedge clk_phy);

          // pclk samples psel and completes the access about a core cycle after these marks
          if (value == 2'b00) begin
            late_armed += env.settle_inject($sformatf("INJECT write %0d (disarm)", t), apb_setup_edge - 16, apb_ready_edge + 2);
          end else begin
            late_unarmed += env.settle_inject($sformatf("INJECT write %0d (arm)", t), apb_setup_edge - 16, apb_ready_edge + 2);
          end
        end
        meeting_done = 1'b1;
      end
    join
    reach_both();
    repeat (60) @(negedge clk_phy);
    env.checks++;
    if (late_armed == 0 || late_unarmed == 0) begin
      env.mismatch($sformatf("bench stimulus: %0d armed reads returned after a disarm and %0d unarmed ones after an arm", late_armed, late_unarmed));
    end
    for (int sc = 0; sc < 2; sc++) begin
      set_read_latency(sc, READ_LATENCY_RESET);
      env.dimm_latency[sc] = READ_LATENCY_RESET;
    end
    check_inject("INJECT after the writes under traffic");
    check_injections();
    check_log_state();
    for (int k = 0; k < 2; k++) begin
      drain_record(4, 1'b1);
    end

    // each reset alone with INJECT at 0, under traffic that an armed subchannel would corrupt
    for (int sc = 0; sc < 2; sc++) begin
      env.default_banks(sc);
      env.set_range(sc, 5, '0, '0, make_target(0, 0, 4, 20, 0), 1'b1);
    end
    apb_sync();
    set_inject(2'b00);
    for (int sc = 0; sc < 2; sc++) begin
      count_kept[sc] = env.model[sc].counters[INJECTIONS];
    end
    start_traffic(0, 1'b1);
    start_traffic(1, 1'b1);
    repeat (100) @(negedge clk_phy);

    // the first apb access after a timestamp reset
    ts_reset_cycles = 10;
    wait (rst_ts_n == 1'b0);
    wait (rst_ts_n == 1'b1);
    check_inject("INJECT at once after the timestamp reset");
    repeat (60) @(negedge clk_phy);

    // the queued read starts in the first cycle that the slave samples after its reset
    apb_reset_cycles = 4;
    check_inject("INJECT in the first access after the apb reset");
    repeat (60) @(negedge clk_phy);
    for (int sc = 0; sc < 2; sc++) begin
      reg_read(counter_address(sc, INJECTIONS), rdata);
      env.expect_equal($sformatf("sc%0d INJECTIONS over the timestamp and apb resets", sc), rdata, count_kept[sc]);
    end

    // a core reset in traffic; INJECT is read from the first access that the core takes
    running = env.edge_count + 40;
    core_reset_at(env.edge_count + 4, running);
    tries = 0;
    do begin
      apb_access(1'b0, ADDRESS_INJECT, 0, rdata, error, aborted, from_edge, to_edge);
      tries++;
    end while ((error || aborted) && tries < 12);
    env.expect_equal("pslverr of the first INJECT read taken after the core reset", error, 0);
    env.expect_equal("INJECT after the core reset", rdata, 3);
    $display("INJECT read after the core reset: taken at try %0d, %0d cycles after the release", tries, from_edge - running);
    stop_traffic(0);
    stop_traffic(1);
    for (int sc = 0; sc < 2; sc++) begin
      env.enable_range(sc, 5, 1'b1);
    end
    apb_sync();
    start_traffic(0, 1'b1);
    start_traffic(1, 1'b1);
    repeat (80) @(negedge clk_phy);
    stop_traffic(0);
    stop_traffic(1);
    settle();
    poll_walk();
    env.checks++;
    if (env.model[0].counters[INJECTIONS] == 0 || env.model[1].counters[INJECTIONS] == 0) begin
      env.mismatch("bench stimulus: no read was injected after the core reset");
    end
    check_inject("INJECT at the end");
    check_injections();
    check_log_state();
    for (int k = 0; k < 2; k++) begin
      drain_record(4, 1'b1);
    end
  endtask

  // the event log: full, dropped, popped, emptied by a core reset
  task automatic test_log();
    longint running;
    bit [31:0] rdata;
    for (int sc = 0; sc < 2; sc++) begin
      env.default_banks(sc);
      env.mix_percent[sc] = 100;
      set_range(sc, 0, '0, '0, make_target(0, 0, sc, 5, 0), 1'b1);
      start_traffic(sc, 1'b1);
    end
    while (env.log_model.entries.size() < LOG_ENTRIES || env.log_model.dropped < 20) begin
      @(negedge clk_phy);
    end
    stop_traffic(0);
    stop_traffic(1);
    settle();
    check_log_state();
    check_counters(0);
    check_counters(1);
    reg_write(ADDRESS_LOG_DROPPED, 32'h1234);
    check_log_state();
    drain_record(4, 1'b1);
    drain_record(2, 1'b1);
    check_log_state();
    align(0, 0);
    open_row(0, env.address_of(env.work_banks[0][0], 0));
    cursor[0] += 2;
    read_now(0, env.address_of(env.work_banks[0][0], 7), 1, 8);
    quiet_subchannel(0);
    check_log_state();
    for (int sc = 0; sc < 2; sc++) begin
      clear_counters(sc);
      check_counters(sc);
    end

    // a core reset empties the log; a pop of an empty log does nothing
    running = env.edge_count + 40;
    fork
      core_reset_at(env.edge_count + 4, running);
    join
    crowded_walk(running);
    repeat (90) @(negedge clk_phy);
    poll_walk();
    check_log_state();
    reg_write(ADDRESS_LOG_POP, 0);
    drain_record(4, 1'b0);
    check_log_state();
    for (int sc = 0; sc < 2; sc++) begin
      set_range(sc, 0, '0, '0, make_target(1, 1, 15 - sc, 9, 4'h7), 1'b1);
      align(sc, sc);
      act_now(sc, 1, 7, 3, 18'h00007);
      cursor[sc] += 2;
      env.issue_column(sc, cursor[sc], CMD_WRITE, 1, 7, 3, 66, 0, 1'b0, 1'b0, 0, 1'b0, 1'b1);
      cursor[sc] += 8;
      env.issue_column(sc, cursor[sc], CMD_READ, 1, 7, 3, 66, 3, 1'b0, 1'b0, 0, 1'b0, 1'b1);
      cursor[sc] += 8;
      quiet_subchannel(sc);
    end
    check_log_state();
    while (env.log_model.entries.size() > 0) begin
      drain_record(4, 1'b1);
    end
    drain_record(4, 1'b1);
    check_log_state();
    check_counters(0);
    check_counters(1);
    write_record_cases();
  endtask

  // Writes that hit transient and stuck targets together: the record counts the stuck ones
  // alone in its hit flags, range index and lowest cell way.
  task automatic write_record_cases();
    bit [30:0] first;
    bit [30:0] second;
    bit [30:0] third;
    bit [30:0] taken [$];
    bit [31:0] rdata;
    first = burst_address(1, 2, 3, 18'h01234, 7'h56);
    env.expect_equal("burst address of the write record case", first, 31'h5609_1A56);
    env.expect_equal("its set in cell way 0", set_hash(first, 0), 8'h13);
    env.expect_equal("its set in cell way 2", set_hash(first, 2), 8'h7C);
    taken.push_back(first);
    second = env.pick_address(0, 1, 2, 3, 18'h01234, taken);
    taken.push_back(second);
    third = env.pick_address(0, 1, 2, 3, 18'h01234, taken);

    // transient range winner and cell way 0, stuck cell way 2
    set_range(0, 0, first, FULL_MASK, 16'h0410, 1'b1);
    write_cell_at(0, 0, 8'h13, {1'b1, first}, 16'h482F);
    write_cell_at(0, 2, 8'h7C, {1'b1, first}, 16'h8C31);

    // stuck range winner 5, transient cell way 3
    set_range(0, 5, second, FULL_MASK, make_target(1, 1, 9, 6, 4'h5), 1'b1);
    set_cell(0, 3, second, make_target(0, 0, 4, 17, 0), 1'b1);

    // transient range winner 6, stuck cell way 1
    set_range(0, 6, third, FULL_MASK, make_target(0, 1, 12, 2, 4'h9), 1'b1);
    set_cell(0, 1, third, make_target(1, 0, 7, 30, 4'h1), 1'b1);

    align(0, 0);
    open_row(0, first);
    cursor[0] += 6;
    write_now(0, first, 8);
    write_now(0, second, 8);
    write_now(0, third, 8);
    quiet_subchannel(0);
    reg_read(ADDRESS_LOG_DATA + 16'h4, rdata);
    env.expect_equal("LOG_DATA1 bits 31 to 17 of the write to 56091A56", rdata & 32'hFFFE_0000, 32'h80A8_0000);
    while (env.log_model.entries.size() > 0) begin
      drain_record(4, 1'b1);
    end
    check_log_state();
    check_counters(0);
  endtask

  initial begin
    clk_core = 1'b0;
    clk_phy = 1'b0;
    pclk = 1'b0;
    clk_ts = 1'b0;
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    rst_ts_n = 1'b0;
    ts_sync = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 16'h0;
    apb_pwdata = 32'h0;
    apb_state = 0;
    apb_wait = 0;
    apb_done_id = 0;
    apb_reset_id = -1;
    apb_reset_after = 0;
    apb_reset_length = 0;
    apb_reset_cycles = 0;
    apb_release_wait = 0;
    apb_accesses = 0;
    apb_disturbed = 0.0;
    apb_strict = 1'b0;
    apb_reset_samples = 0;
    pclk_count = 0;
    ts_sync_on_release = 1'b0;
    ts_after_release = 0;
    ts_sync_cycles = 0;
    ts_reset_cycles = 0;
    ts_load_at = -1;
    ts_reset_at = -1;
    settings_done = 1'b0;
    for (int sc = 0; sc < 2; sc++) begin
      host_cs_n[sc] = 4'hF;
      host_ca[sc] = '0;
      host_wrdata[sc] = '0;
      host_wrdata_en[sc] = 2'b00;
      dimm_rddata[sc] = '0;
      dimm_rddata_valid[sc] = 2'b00;
      cursor[sc] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.6667;
    end
    period_ps = int'(period_ns * 1000.0);
    phy_rise_ps = (period_ps + 2) / 4;
    core_fall_ps = (period_ps + 1) / 2;
    phy_fall_ps = (3 * period_ps + 2) / 4;
    watchdog_us = 120.0;
    env = new(test_name, seed, period_ps, phy_rise_ps, 1.1);
    settings_done = 1'b1;

    fork
      forever begin
        clk_core = 1'b1;
        #(phy_rise_ps * 1ps);
        clk_phy = 1'b1;
        #((core_fall_ps - phy_rise_ps) * 1ps);
        clk_core = 1'b0;
        #((phy_fall_ps - core_fall_ps) * 1ps);
        clk_phy = 1'b0;
        #((period_ps - phy_fall_ps) * 1ps);
      end
      begin
        #3.3ns;
        forever begin
          pclk = 1'b1;
          #5ns;
          pclk = 1'b0;
          #4ns;
          ->apb_sample;
          #1ns;
        end
      end
      begin
        #1.1ns;
        forever begin
          clk_ts = 1'b1;
          #3.2ns;
          clk_ts = 1'b0;
          #3.2ns;
        end
      end
      begin
        #(watchdog_us * 1us);
        $display("MISMATCH test=%s: watchdog after %0.1f us", test_name, watchdog_us);
        $display("BENCH FAIL");
        $finish;
      end
      forever begin
        @(negedge clk_phy);
        if (env.mismatches > MAX_MISMATCHES) begin
          finish_run();
        end
      end
    join_none

    bring_up();
    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_ts": test_reset_ts();
      "queue": test_queue();
      "phase": test_phase();
      "decode": test_decode();
      "overlay": test_overlay();
      "tables": test_tables();
      "log": test_log();
      "timestamp": test_timestamp();
      "inject": test_inject();
      default: env.mismatch($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    for (int sc = 0; sc < 2; sc++) begin
      foreach (env.model[sc].issues[k]) begin
        env.mismatch($sformatf("bench stimulus: %s", env.model[sc].issues[k]));
      end
      env.model[sc].issues.delete();
    end
    if (env.outcomes[0] + env.outcomes[1] + env.outcomes[2] > 0) begin
      $display("reads that met a clear: %0d before it, %0d after it, %0d either", env.outcomes[0], env.outcomes[1], env.outcomes[2]);
    end
    $display("test=%s seed=%0d cycles=%0d apb_accesses=%0d records_drained=%0d checks=%0d mismatches=%0d", test_name, seed, env.edge_count, apb_accesses, env.drained, env.checks, env.mismatches);
    if (env.mismatches == 0 && env.checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
