module apb_bridge (
  input  wire        clk_core,
  input  wire        rst_core_sync_n,
  input  wire        rst_apb_core_n,
  input  wire        req,
  input  wire        req_write,
  input  wire [15:2] req_addr,
  input  wire [31:0] req_wdata,
  output reg         ack,
  output reg  [31:0] ack_rdata,
  output reg         ack_err,
  output reg         core_alive,
  output reg         core_epoch,
  input  wire        core_echo,
  input  wire        sc0_walk_busy,
  input  wire        sc1_walk_busy,
  input  wire        ts_valid,
  input  wire        log_empty,
  input  wire        log_full,
  output reg         reg_write,
  output reg  [15:2] reg_addr,
  output reg  [31:0] reg_wdata,
  output reg         log_reg_req,
  input  wire        log_reg_ack,
  input  wire [31:0] log_reg_rdata,
  input  wire        log_reg_err,
  output reg         sc0_reg_req,
  input  wire        sc0_reg_ack,
  input  wire [31:0] sc0_reg_rdata,
  input  wire        sc0_reg_err,
  output reg         sc1_reg_req,
  input  wire        sc1_reg_ack,
  input  wire [31:0] sc1_reg_rdata,
  input  wire        sc1_reg_err,
  output reg  [1:0]  inject
);

  localparam [31:0] ID_VALUE = 32'h504D4649;

  wire req_sync;
  wire echo_sync;

  sync_2ff u_sync_req (
    .clk (clk_core),
    .d   (req),
    .q   (req_sync)
  );

  sync_2ff u_sync_echo (
    .clk (clk_core),
    .d   (core_echo),
    .q   (echo_sync)
  );

  // reset notice to the pclk side. the notice takes a core reset two edges
  // late, so any answer registered at the reset's first edges reaches the
  // slave ahead of it. the epoch has no core reset: in a core reset it turns
  // to the opposite of the echo, which toggles it each time the slave has
  // echoed it. an apb reset clears it with the echo, so the two start from
  // known values. the core side takes requests again only after the echo and
  // a low request, so the slave has refused whatever it had in progress at
  // the reset.
  reg notice_rst_1;
  reg notice_rst_n;

  always @(posedge clk_core) begin
    notice_rst_1 <= rst_core_sync_n;
    notice_rst_n <= notice_rst_1;
  end

  always @(posedge clk_core) begin
    if (!rst_apb_core_n) begin
      core_epoch <= 1'b0;
    end else if (!notice_rst_n) begin
      core_epoch <= ~echo_sync;
    end
  end

  wire notice_echoed = echo_sync == core_epoch;

  // handshake state
  reg armed;
  reg busy;
  reg decode;
  reg local_ack;
  reg [31:0] local_rdata;
  reg local_err;

  wire accept = req_sync & armed & ~busy;

  wire answer = local_ack | log_reg_ack | sc0_reg_ack | sc1_reg_ack;

  // address map
  wire sel_global = reg_addr[15:5] == 11'h000;
  wire sel_log = reg_addr[15:5] == 11'h001;
  wire sel_sc_register = reg_addr[15:8] == 8'h01;
  wire sel_sc_range = reg_addr[15:11] == 5'b00010;
  wire sel_sc_cell = reg_addr[15:14] == 2'b01;
  wire sel_sc_overlay = reg_addr[15];

  wire sc_index = (sel_sc_register & reg_addr[7]) | (sel_sc_range & reg_addr[10]) | (sel_sc_cell & reg_addr[13]) | (sel_sc_overlay & reg_addr[14]);

  wire sel_sc = sel_sc_register | sel_sc_range | sel_sc_cell | sel_sc_overlay;

  wire sel_none = ~sel_global & ~sel_log & ~sel_sc;

  // global registers
  wire [31:0] status = {27'd0, log_full, log_empty, ts_valid, sc1_walk_busy, sc0_walk_busy};

  wire global_id = reg_addr[4:2] == 3'd0;
  wire global_status = reg_addr[4:2] == 3'd1;
  wire global_inject = reg_addr[4:2] == 3'd2;

  wire [31:0] global_rdata = ({32{global_id & ~reg_write}} & ID_VALUE) | ({32{global_status & ~reg_write}} & status);

  wire global_err = ~global_id & ~global_status;

  // INJECT is selected a cycle after the decode and answers with the local acknowledge, and a
  // write lands a cycle after that, so that the decode and the write each have a cycle
  reg inject_select;
  reg inject_write;

  wire inject_access = local_ack & inject_select;

  // one answer at a time, so the acknowledges select the data
  wire [31:0] answer_rdata = ({32{local_ack}} & local_rdata) | ({32{log_reg_ack}} & log_reg_rdata) | ({32{sc0_reg_ack}} & sc0_reg_rdata) | ({32{sc1_reg_ack}} & sc1_reg_rdata) | ({32{inject_access & ~reg_write}} & {30'd0, inject});

  wire answer_err = ((local_ack & local_err) | (log_reg_ack & log_reg_err) | (sc0_reg_ack & sc0_reg_err) | (sc1_reg_ack & sc1_reg_err)) & ~inject_access;

  // an access whose request fell before its answer (apb reset) is finished
  // without an acknowledge, because the apb side may already have raised a
  // new request that must not take this answer
  //
  // core_alive rises once req is seen low, and armed once it is seen low after
  // the reset notice was echoed, so a request that the slave refused at the
  // reset is never taken. armed clears at the reset's first edge and stays
  // clear until the notice has gone out, while core_alive falls only with the
  // notice, behind any answer.
  reg echoed;

  wire handshake_run = rst_core_sync_n & notice_rst_n;

  always @(posedge clk_core) begin
    if (!notice_rst_n) begin
      core_alive <= 1'b0;
    end else if (rst_core_sync_n) begin
      core_alive <= core_alive | ~req_sync;
    end
  end

  always @(posedge clk_core) begin
    if (!handshake_run) begin
      echoed <= 1'b0;
      armed <= 1'b0;
    end else begin
      echoed <= echoed | notice_echoed;
      armed <= (armed | (echoed & ~req_sync)) & ~accept;
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      busy <= 1'b0;
      decode <= 1'b0;
      local_ack <= 1'b0;
      log_reg_req <= 1'b0;
      sc0_reg_req <= 1'b0;
      sc1_reg_req <= 1'b0;
    end else begin
      busy <= accept | (busy & ~answer);
      decode <= accept;
      local_ack <= decode & (sel_global | sel_none);
      log_reg_req <= decode & sel_log;
      sc0_reg_req <= decode & sel_sc & ~sc_index;
      sc1_reg_req <= decode & sel_sc & sc_index;
    end
  end

  // request fields, stable from the slave while req is high
  always @(posedge clk_core) begin
    if (accept) begin
      reg_write <= req_write;
      reg_addr <= req_addr;
      reg_wdata <= req_wdata;
    end
  end

  always @(posedge clk_core) begin
    if (decode) begin
      local_rdata <= {32{sel_global}} & global_rdata;
      local_err <= sel_none | (sel_global & global_err);
    end
  end

  // injection arm, one bit a subchannel
  always @(posedge clk_core) begin
    inject_select <= sel_global & global_inject;
    inject_write <= inject_access & reg_write;
  end

  always @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      inject <= 2'b11;
    end else if (inject_write) begin
      inject <= reg_wdata[1:0];
    end
  end

  // an answer given before a core reset, also one registered at the reset's
  // first edge, stays up until the slave has taken it and dropped req. a write
  // that lands at that edge is then answered, never refused.
  always @(posedge clk_core) begin
    ack <= req_sync & (ack | (answer & ~armed));
  end

  // held while ack is high
  always @(posedge clk_core) begin
    if (answer) begin
      ack_rdata <= answer_rdata;
      ack_err <= answer_err;
    end
  end

endmodule
