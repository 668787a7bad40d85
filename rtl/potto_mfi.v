module potto_mfi #(
  parameter RANGE_DESCRIPTORS = 27
) (
  input  wire         clk_core,
  input  wire         clk_phy,
  input  wire         pclk,
  input  wire         clk_ts,
  input  wire         rst_core_n,
  input  wire         rst_apb_n,
  input  wire         rst_ts_n,
  input  wire [3:0]   host_sc0_cs_n,
  input  wire [27:0]  host_sc0_ca,
  input  wire [159:0] host_sc0_wrdata,
  input  wire [1:0]   host_sc0_wrdata_en,
  output wire [159:0] host_sc0_rddata,
  output wire [1:0]   host_sc0_rddata_valid,
  input  wire [3:0]   host_sc1_cs_n,
  input  wire [27:0]  host_sc1_ca,
  input  wire [159:0] host_sc1_wrdata,
  input  wire [1:0]   host_sc1_wrdata_en,
  output wire [159:0] host_sc1_rddata,
  output wire [1:0]   host_sc1_rddata_valid,
  output wire [3:0]   dimm_sc0_cs_n,
  output wire [27:0]  dimm_sc0_ca,
  output wire [159:0] dimm_sc0_wrdata,
  output wire [1:0]   dimm_sc0_wrdata_en,
  input  wire [159:0] dimm_sc0_rddata,
  input  wire [1:0]   dimm_sc0_rddata_valid,
  output wire [3:0]   dimm_sc1_cs_n,
  output wire [27:0]  dimm_sc1_ca,
  output wire [159:0] dimm_sc1_wrdata,
  output wire [1:0]   dimm_sc1_wrdata_en,
  input  wire [159:0] dimm_sc1_rddata,
  input  wire [1:0]   dimm_sc1_rddata_valid,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [15:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,
  input  wire         ts_sync,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = 16'd0;

  // reset synchronizers
  wire rst_core_sync_n;
  wire rst_phy_sync_n;
  wire rst_apb_sync_n;
  wire rst_apb_core_n;
  wire rst_ts_sync_n;

  reset_sync u_rst_core (
    .clk    (clk_core),
    .arst_n (rst_core_n),
    .rst_n  (rst_core_sync_n)
  );

  reset_sync u_rst_phy (
    .clk    (clk_phy),
    .arst_n (rst_core_n),
    .rst_n  (rst_phy_sync_n)
  );

  reset_sync u_rst_apb (
    .clk    (pclk),
    .arst_n (rst_apb_n),
    .rst_n  (rst_apb_sync_n)
  );

  // the apb reset in the core domain clears the bridge's reset notice
  reset_sync u_rst_apb_core (
    .clk    (clk_core),
    .arst_n (rst_apb_n),
    .rst_n  (rst_apb_core_n)
  );

  reset_sync u_rst_ts (
    .clk    (clk_ts),
    .arst_n (rst_ts_n),
    .rst_n  (rst_ts_sync_n)
  );

  // register bus
  wire        reg_write;
  wire [15:2] reg_addr;
  wire [31:0] reg_wdata;

  wire        log_reg_req;
  wire        log_reg_ack;
  wire [31:0] log_reg_rdata;
  wire        log_reg_err;

  wire        sc0_reg_req;
  wire        sc0_reg_ack;
  wire [31:0] sc0_reg_rdata;
  wire        sc0_reg_err;

  wire        sc1_reg_req;
  wire        sc1_reg_ack;
  wire [31:0] sc1_reg_rdata;
  wire        sc1_reg_err;

  // records and status
  wire        sc0_record_valid;
  wire [79:0] sc0_record_info;
  wire        sc0_walk_busy;

  wire        sc1_record_valid;
  wire [79:0] sc1_record_info;
  wire        sc1_walk_busy;

  wire [1:0]  inject;

  wire [47:0] ts_value;
  wire        ts_valid;
  wire        log_empty;
  wire        log_full;

  subchannel #(
    .RANGE_DESCRIPTORS (RANGE_DESCRIPTORS)
  ) u_sc0 (
    .clk_core          (clk_core),
    .clk_phy           (clk_phy),
    .rst_core_sync_n   (rst_core_sync_n),
    .rst_phy_sync_n    (rst_phy_sync_n),
    .scan_en           (scan_en),
    .host_cs_n         (host_sc0_cs_n),
    .host_ca           (host_sc0_ca),
    .host_wrdata       (host_sc0_wrdata),
    .host_wrdata_en    (host_sc0_wrdata_en),
    .host_rddata       (host_sc0_rddata),
    .host_rddata_valid (host_sc0_rddata_valid),
    .dimm_cs_n         (dimm_sc0_cs_n),
    .dimm_ca           (dimm_sc0_ca),
    .dimm_wrdata       (dimm_sc0_wrdata),
    .dimm_wrdata_en    (dimm_sc0_wrdata_en),
    .dimm_rddata       (dimm_sc0_rddata),
    .dimm_rddata_valid (dimm_sc0_rddata_valid),
    .reg_req           (sc0_reg_req),
    .reg_write         (reg_write),
    .reg_addr          ({reg_addr, 2'b00}),
    .reg_wdata         (reg_wdata),
    .reg_ack           (sc0_reg_ack),
    .reg_rdata         (sc0_reg_rdata),
    .reg_err           (sc0_reg_err),
    .record_valid      (sc0_record_valid),
    .record_info       (sc0_record_info),
    .walk_busy         (sc0_walk_busy),
    .inject_armed      (inject[0])
  );

  subchannel #(
    .RANGE_DESCRIPTORS (RANGE_DESCRIPTORS)
  ) u_sc1 (
    .clk_core          (clk_core),
    .clk_phy           (clk_phy),
    .rst_core_sync_n   (rst_core_sync_n),
    .rst_phy_sync_n    (rst_phy_sync_n),
    .scan_en           (scan_en),
    .host_cs_n         (host_sc1_cs_n),
    .host_ca           (host_sc1_ca),
    .host_wrdata       (host_sc1_wrdata),
    .host_wrdata_en    (host_sc1_wrdata_en),
    .host_rddata       (host_sc1_rddata),
    .host_rddata_valid (host_sc1_rddata_valid),
    .dimm_cs_n         (dimm_sc1_cs_n),
    .dimm_ca           (dimm_sc1_ca),
    .dimm_wrdata       (dimm_sc1_wrdata),
    .dimm_wrdata_en    (dimm_sc1_wrdata_en),
    .dimm_rddata       (dimm_sc1_rddata),
    .dimm_rddata_valid (dimm_sc1_rddata_valid),
    .reg_req           (sc1_reg_req),
    .reg_write         (reg_write),
    .reg_addr          ({reg_addr, 2'b00}),
    .reg_wdata         (reg_wdata),
    .reg_ack           (sc1_reg_ack),
    .reg_rdata         (sc1_reg_rdata),
    .reg_err           (sc1_reg_err),
    .record_valid      (sc1_record_valid),
    .record_info       (sc1_record_info),
    .walk_busy         (sc1_walk_busy),
    .inject_armed      (inject[1])
  );

  event_log u_log (
    .clk_core         (clk_core),
    .rst_core_sync_n  (rst_core_sync_n),
    .sc0_record_valid (sc0_record_valid),
    .sc0_record_info  (sc0_record_info),
    .sc1_record_valid (sc1_record_valid),
    .sc1_record_info  (sc1_record_info),
    .ts_value         (ts_value),
    .ts_valid         (ts_valid),
    .reg_req          (log_reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr[4:2]),
    .reg_ack          (log_reg_ack),
    .reg_rdata        (log_reg_rdata),
    .reg_err          (log_reg_err),
    .log_empty        (log_empty),
    .log_full         (log_full)
  );

  // apb crossing
  wire        req;
  wire        req_write;
  wire [15:2] req_addr;
  wire [31:0] req_wdata;
  wire        ack;
  wire [31:0] ack_rdata;
  wire        ack_err;
  wire        core_alive;
  wire        core_epoch;
  wire        core_echo;

  apb_slave u_apb (
    .pclk           (pclk),
    .rst_apb_sync_n (rst_apb_sync_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .ack_rdata      (ack_rdata),
    .ack_err        (ack_err),
    .core_alive     (core_alive),
    .core_epoch     (core_epoch),
    .core_echo      (core_echo)
  );

  apb_bridge u_bridge (
    .clk_core        (clk_core),
    .rst_core_sync_n (rst_core_sync_n),
    .rst_apb_core_n  (rst_apb_core_n),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .ack_err         (ack_err),
    .core_alive      (core_alive),
    .core_epoch      (core_epoch),
    .core_echo       (core_echo),
    .sc0_walk_busy   (sc0_walk_busy),
    .sc1_walk_busy   (sc1_walk_busy),
    .ts_valid        (ts_valid),
    .log_empty       (log_empty),
    .log_full        (log_full),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .log_reg_req     (log_reg_req),
    .log_reg_ack     (log_reg_ack),
    .log_reg_rdata   (log_reg_rdata),
    .log_reg_err     (log_reg_err),
    .sc0_reg_req     (sc0_reg_req),
    .sc0_reg_ack     (sc0_reg_ack),
    .sc0_reg_rdata   (sc0_reg_rdata),
    .sc0_reg_err     (sc0_reg_err),
    .sc1_reg_req     (sc1_reg_req),
    .sc1_reg_ack     (sc1_reg_ack),
    .sc1_reg_rdata   (sc1_reg_rdata),
    .sc1_reg_err     (sc1_reg_err),
    .inject          (inject)
  );

  timestamp u_timestamp (
    .clk_ts          (clk_ts),
    .rst_ts_sync_n   (rst_ts_sync_n),
    .ts_sync         (ts_sync),
    .clk_core        (clk_core),
    .rst_core_sync_n (rst_core_sync_n),
    .ts_value        (ts_value),
    .ts_valid        (ts_valid)
  );

endmodule
