module control_known_tb;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int RANGE_DESCRIPTORS = 56;

  localparam real CORE_NS = 0.6667;
  localparam real PCLK_NS = 10.0;
  localparam real TS_NS = 6.4;
  localparam int APB_TIMEOUT = 400;

  reg clk_core;
  reg clk_phy;
  reg pclk;
  reg clk_ts;
  reg rst_core_n;
  reg rst_apb_n;
  reg rst_ts_n;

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

  reg ts_sync;
  wire [15:0] scan_out;

  potto_mfi #(
    .RANGE_DESCRIPTORS (RANGE_DESCRIPTORS)
  ) dut (
    .clk_core              (clk_core),
    .clk_phy               (clk_phy),
    .pclk                  (pclk),
    .clk_ts                (clk_ts),
    .rst_core_n            (rst_core_n),
    .rst_apb_n             (rst_apb_n),
    .rst_ts_n              (rst_ts_n),
    .host_sc0_cs_n         (host_cs_n[0]),
    .host_sc0_ca           (host_ca[0]),
    .host_sc0_wrdata       (host_wrdata[0]),
    .host_sc0_wrdata_en    (host_wrdata_en[0]),
    .host_sc0_rddata       (host_rddata[0]),
    .host_sc0_rddata_valid (host_rddata_valid[0]),
    .host_sc1_cs_n         (host_cs_n[1]),
    .host_sc1_ca           (host_ca[1]),
    .host_sc1_wrdata       (host_wrdata[1]),
    .host_sc1_wrdata_en    (host_wrdata_en[1]),
    .host_sc1_rddata       (host_rddata[1]),
    .host_sc1_rddata_valid (host_rddata_valid[1]),
    .dimm_sc0_cs_n         (dimm_cs_n[0]),
    .dimm_sc0_ca           (dimm_ca[0]),
    .dimm_sc0_wrdata       (dimm_wrdata[0]),
    .dimm_sc0_wrdata_en    (dimm_wrdata_en[0]),
    .dimm_sc0_rddata       (dimm_rddata[0]),
    .dimm_sc0_rddata_valid (dimm_rddata_valid[0]),
    .dimm_sc1_cs_n         (dimm_cs_n[1]),
    .dimm_sc1_ca           (dimm_ca[1]),
    .dimm_sc1_wrdata       (dimm_wrdata[1]),
    .dimm_sc1_wrdata_en    (dimm_wrdata_en[1]),
    .dimm_sc1_rddata       (dimm_rddata[1]),
    .dimm_sc1_rddata_valid (dimm_rddata_valid[1]),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .ts_sync               (ts_sync),
    .scan_en               (1'b0),
    .scan_in               (16'd0),
    .scan_out              (scan_out)
  );

  // clk_phy a quarter period after clk_core; pclk and clk_ts unrelated
  initial begin
    clk_core = 1'b0;
    forever #(CORE_NS / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_phy = 1'b0;
    #(CORE_NS / 4.0);
    forever #(CORE_NS / 2.0) clk_phy = ~clk_phy;
  end

  initial begin
    pclk = 1'b0;
    #0.37;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  initial begin
    clk_ts = 1'b0;
    #1.13;
    forever #(TS_NS / 2.0) clk_ts = ~clk_ts;
  end

  // control outputs, read half a cycle after the edge that launches them
  bit checking;
  int unknown;
  int samples;

  task automatic report_unknown(string name, logic [3:0] value);
    unknown++;
    if (unknown <= 20) begin
      $display("%0.3f ns: %s is %b", $realtime, name, value);
    end
  endtask

  always @(negedge clk_phy) begin
    if (checking) begin
      samples++;
      for (int sc = 0; sc < 2; sc++) begin
        if ($isunknown(dimm_cs_n[sc])) report_unknown($sformatf("dimm_sc%0d_cs_n", sc), dimm_cs_n[sc]);
        if ($isunknown(dimm_wrdata_en[sc])) report_unknown($sformatf("dimm_sc%0d_wrdata_en", sc), dimm_wrdata_en[sc]);
        if ($isunknown(host_rddata_valid[sc])) report_unknown($sformatf("host_sc%0d_rddata_valid", sc), host_rddata_valid[sc]);
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      samples++;
      if ($isunknown(apb_pready)) report_unknown("apb_pready", apb_pready);
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", apb_pslverr);
    end
  end

  // Control inputs stay idle unless a command is driven. Data inputs are unknown whenever they
  // carry nothing, so that an unknown which leaks from data into control shows.
  task automatic idle_ports();
    for (int sc = 0; sc < 2; sc++) begin
      host_cs_n[sc] = 4'hf;
      host_ca[sc] = 'x;
      host_wrdata[sc] = 'x;
      host_wrdata_en[sc] = 2'b00;
      dimm_rddata[sc] = 'x;
      dimm_rddata_valid[sc] = 2'b00;
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_phy);
  endtask

  // one DDR5 command per phase pair: first cycle in phase 0 on rank 0, second cycle in phase 1
  task automatic command(int sc, logic [13:0] first, logic [13:0] second);
    @(negedge clk_phy);
    host_cs_n[sc] = 4'b1110;
    host_ca[sc] = {second, first};
    @(negedge clk_phy);
    host_cs_n[sc] = 4'hf;
    host_ca[sc] = 'x;
  endtask

  // a BL16 burst at the DIMM side, data unknown
  task automatic read_burst(int sc);
    @(negedge clk_phy);
    dimm_rddata_valid[sc] = 2'b11;
    repeat (3) @(negedge clk_phy);
    @(negedge clk_phy);
    dimm_rddata_valid[sc] = 2'b00;
  endtask

  task automatic apb_access(bit write, logic [15:0] address, logic [31:0] data);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 'x;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    if (apb_pready !== 1'b1) begin
      $error("APB access to 0x%04h not completed after %0d cycles", address, APB_TIMEOUT);
    end
    $display("%0.3f ns: APB %s 0x%04h, %0d cycles, pslverr %b, prdata 0x%08h", $realtime,
             write ? "write" : "read ", address, waited, apb_pslverr, apb_prdata);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  string order;

  initial begin
    checking = 1'b0;
    unknown = 0;
    samples = 0;
    if (!$value$plusargs("order=%s", order)) begin
      order = "together";
    end
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    rst_ts_n = 1'b0;
    ts_sync = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    idle_ports();

    // power-up: the resets together, the core's before the others, the others before the
    // core's, or all of them for a few ns only. every output takes its reset value within a few
    // edges of its clock once each reset has been applied.
    case (order)
      "core_first": begin
        rst_apb_n = 1'b1;
        rst_ts_n = 1'b1;
        #100.0;
        rst_core_n = 1'b1;
        #100.0;
        rst_apb_n = 1'b0;
        rst_ts_n = 1'b0;
        #100.0;
        rst_apb_n = 1'b1;
        rst_ts_n = 1'b1;
        #(4 * PCLK_NS);
        checking = 1'b1;
      end
      "apb_first": begin
        rst_core_n = 1'b1;
        #100.0;
        rst_apb_n = 1'b1;
        rst_ts_n = 1'b1;
        #100.0;
        rst_core_n = 1'b0;
        #100.0;
        rst_core_n = 1'b1;
        #(4 * PCLK_NS);
        checking = 1'b1;
      end
      "short": begin
        #3.0;
        rst_core_n = 1'b1;
        rst_apb_n = 1'b1;
        rst_ts_n = 1'b1;
        #(4 * PCLK_NS);
        checking = 1'b1;
      end
      default: begin
        #(4 * PCLK_NS);
        checking = 1'b1;
        #(16 * PCLK_NS);
        rst_core_n = 1'b1;
        rst_apb_n = 1'b1;
        rst_ts_n = 1'b1;
      end
    endcase

    // registers and a table access during the clear walk
    core_cycles(20);
    apb_access(1'b0, 16'h0000, 32'd0);
    apb_access(1'b1, 16'h0100, 32'd44);
    apb_access(1'b0, 16'h0f00, 32'd0);
    apb_access(1'b0, 16'h4000, 32'd0);
    apb_access(1'b0, 16'h0004, 32'd0);

    // an activate and a read on each subchannel, and their bursts
    for (int sc = 0; sc < 2; sc++) begin
      command(sc, 14'h0000, 14'h0000);
    end
    core_cycles(12);
    for (int sc = 0; sc < 2; sc++) begin
      command(sc, 14'h001d, 14'h0400);
    end
    core_cycles(20);
    read_burst(0);
    read_burst(1);
    core_cycles(20);

    // core reset alone, with an APB access refused while it lasts
    rst_core_n = 1'b0;
    core_cycles(8);
    apb_access(1'b0, 16'h0000, 32'd0);
    rst_core_n = 1'b1;
    core_cycles(40);
    apb_access(1'b0, 16'h0004, 32'd0);

    // APB reset alone
    rst_apb_n = 1'b0;
    #(3 * PCLK_NS);
    rst_apb_n = 1'b1;
    #(5 * PCLK_NS);
    apb_access(1'b0, 16'h0000, 32'd0);
    core_cycles(20);

    $display("%0d samples of the control outputs after reset (power-up order %s), %0d unknown", samples, order, unknown);
    if (unknown != 0) begin
      $error("CONTROL OUTPUTS FAIL: %0d unknown samples", unknown);
    end else begin
      $display("CONTROL OUTPUTS PASS");
    end
    $finish;
  end

endmodule
