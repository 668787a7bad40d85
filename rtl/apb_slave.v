module apb_slave (
  input  wire        pclk,
  input  wire        rst_apb_sync_n,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [15:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  output reg  [31:0] apb_prdata,
  output reg         apb_pready,
  output reg         apb_pslverr,
  output reg         req,
  output reg         req_write,
  output reg  [15:2] req_addr,
  output reg  [31:0] req_wdata,
  input  wire        ack,
  input  wire [31:0] ack_rdata,
  input  wire        ack_err,
  input  wire        core_alive,
  input  wire        core_epoch,
  output reg         core_echo
);

  wire ack_sync;
  wire alive_sync;
  wire epoch_sync;

  sync_2ff u_sync_ack (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  sync_2ff u_sync_alive (
    .clk (pclk),
    .d   (core_alive),
    .q   (alive_sync)
  );

  sync_2ff u_sync_epoch (
    .clk (pclk),
    .d   (core_epoch),
    .q   (epoch_sync)
  );

  // core reset notice: the epoch toggles at a core reset that this side has
  // already echoed, however short the pulse, so a change means a core reset
  // since the last edge. an apb reset clears the echo here and the epoch in
  // the core, so until the two first agree a difference can be that clear in
  // transit, and it only holds a new access for an edge.
  reg echo_synced;

  always @(posedge pclk) begin
    if (!rst_apb_sync_n) begin
      core_echo <= 1'b0;
      echo_synced <= 1'b0;
    end else begin
      core_echo <= epoch_sync;
      echo_synced <= echo_synced | (epoch_sync == core_echo);
    end
  end

  wire epoch_moved = epoch_sync ^ core_echo;
  wire core_reset_seen = epoch_moved & echo_synced;

  // a new request waits until the previous acknowledge has fallen
  wire start = apb_psel & ~apb_pready & ~req & ~ack_sync;

  wire finish = req & ack_sync;

  // refused while the core side is in reset, and at a core reset notice
  // unless the core side answered first
  wire refuse = (start | req) & (~alive_sync | core_reset_seen) & ~finish;

  wire complete = finish | refuse;

  always @(posedge pclk) begin
    if (!rst_apb_sync_n) begin
      req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      req <= req ? ~complete : start & alive_sync & ~epoch_moved;
      apb_pready <= complete;
      apb_pslverr <= finish ? ack_err : refuse;
    end
  end

  // held while req is high
  always @(posedge pclk) begin
    if (start) begin
      req_write <= apb_pwrite;
      req_addr <= apb_paddr[15:2];
      req_wdata <= apb_pwdata;
    end
  end

  always @(posedge pclk) begin
    apb_prdata <= finish ? ack_rdata : 32'd0;
  end

endmodule
