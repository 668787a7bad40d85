module subchannel #(
  parameter RANGE_DESCRIPTORS = 56
) (
  input  wire         clk_core,
  input  wire         clk_phy,
  input  wire         rst_core_sync_n,
  input  wire         rst_phy_sync_n,
  input  wire         scan_en,

  input  wire [3:0]   host_cs_n,
  input  wire [27:0]  host_ca,
  input  wire [159:0] host_wrdata,
  input  wire [1:0]   host_wrdata_en,
  output wire [159:0] host_rddata,
  output wire [1:0]   host_rddata_valid,

  output wire [3:0]   dimm_cs_n,
  output wire [27:0]  dimm_ca,
  output wire [159:0] dimm_wrdata,
  output wire [1:0]   dimm_wrdata_en,
  input  wire [159:0] dimm_rddata,
  input  wire [1:0]   dimm_rddata_valid,

  // register bus; write, address and data are held until reg_ack
  input  wire         reg_req,
  input  wire         reg_write,
  input  wire [15:0]  reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output reg  [31:0]  reg_rdata,
  output reg          reg_err,

  output reg          record_valid,
  output reg  [79:0]  record_info,
  output wire         walk_busy,
  input  wire         inject_armed
);

  genvar g;
  integer k;

  // ports and pass-through
  wire [3:0]   in_cs_n;
  wire [27:0]  in_ca;
  wire [159:0] in_wrdata;
  wire [1:0]   in_wrdata_en;
  wire [3:0]   c1_cs_n;
  wire [27:0]  c1_ca;
  wire [3:0]   c2_cs_n;
  wire [27:0]  c2_ca;
  wire [159:0] c2_wrdata;
  wire [1:0]   c2_wrdata_en;
  wire [159:0] dimm_data;
  wire [1:0]   dimm_valid;
  wire [159:0] r4_data;
  wire [1:0]   r4_valid;

  host_port u_host (
    .clk               (clk_phy),
    .rst_n             (rst_phy_sync_n),
    .clk_core          (clk_core),
    .host_cs_n         (host_cs_n),
    .host_ca           (host_ca),
    .host_wrdata       (host_wrdata),
    .host_wrdata_en    (host_wrdata_en),
    .host_rddata       (host_rddata),
    .host_rddata_valid (host_rddata_valid),
    .cs_n              (in_cs_n),
    .ca                (in_ca),
    .wrdata            (in_wrdata),
    .wrdata_en         (in_wrdata_en),
    .rddata            (r4_data),
    .rddata_valid      (r4_valid)
  );

  cmd_pipe u_pipe (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .cs_n         (in_cs_n),
    .ca           (in_ca),
    .wrdata       (in_wrdata),
    .wrdata_en    (in_wrdata_en),
    .c1_cs_n      (c1_cs_n),
    .c1_ca        (c1_ca),
    .c2_cs_n      (c2_cs_n),
    .c2_ca        (c2_ca),
    .c2_wrdata    (c2_wrdata),
    .c2_wrdata_en (c2_wrdata_en)
  );

  dimm_port u_dimm (
    .clk               (clk_phy),
    .rst_n             (rst_phy_sync_n),
    .clk_core          (clk_core),
    .dimm_cs_n         (dimm_cs_n),
    .dimm_ca           (dimm_ca),
    .dimm_wrdata       (dimm_wrdata),
    .dimm_wrdata_en    (dimm_wrdata_en),
    .dimm_rddata       (dimm_rddata),
    .dimm_rddata_valid (dimm_rddata_valid),
    .cs_n              (c2_cs_n),
    .ca                (c2_ca),
    .wrdata            (c2_wrdata),
    .wrdata_en         (c2_wrdata_en),
    .rddata            (dimm_data),
    .rddata_valid      (dimm_valid)
  );

  // decoded commands (L0)
  wire        cmd_valid;
  wire        cmd_read;
  wire        cmd_write;
  wire        cmd_mrr;
  wire        cmd_lookup;
  wire [30:0] cmd_addr;
  wire [1:0]  cmd_order;
  wire [15:0] cmd_phase;
  wire        protocol_error;

  cmd_tracker u_tracker (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .inject_armed   (inject_armed),
    .cs_n           (c1_cs_n),
    .ca             (c1_ca),
    .cmd_valid      (cmd_valid),
    .cmd_read       (cmd_read),
    .cmd_write      (cmd_write),
    .cmd_mrr        (cmd_mrr),
    .cmd_lookup     (cmd_lookup),
    .cmd_addr       (cmd_addr),
    .cmd_order      (cmd_order),
    .cmd_phase      (cmd_phase),
    .protocol_error (protocol_error)
  );

  // per-subchannel registers
  reg [6:0]  read_latency;
  reg [95:0] counters;

  // lookup pipeline, L1 to L5
  wire look0 = cmd_valid & cmd_lookup;
  wire probe0 = look0 & ~walk_busy;
  wire entry0 = cmd_valid & (cmd_read | cmd_mrr);

  reg [4:1] look;
  reg [4:1] probe;
  reg [5:1] write;
  reg [4:1] entry;

  always @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      look <= 4'd0;
      probe <= 4'd0;
      write <= 5'd0;
      entry <= 4'd0;
    end else begin
      look <= {look[3:1], look0};
      probe <= {probe[3:1], probe0};
      write <= {write[4:1], cmd_valid & cmd_write};
      entry <= {entry[3:1], entry0};
    end
  end

  // command fields, each stage loaded only behind a command
  wire [4:0] stage_load = {look[4] | entry[4], look[3] | entry[3], look[2] | entry[2], look[1] | entry[1], cmd_valid};

  wire [41*4-1:0] stage_fields;

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_stage
      wire        stage_clk;
      reg  [40:0] fields;

      clock_gate u_gate (
        .clk       (clk_core),
        .enable    (stage_load[g]),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
      );

      if (g == 0) begin : g_first
        always @(posedge stage_clk) begin
          fields <= {cmd_phase[7:0], cmd_order, cmd_addr};
        end
      end else begin : g_next
        always @(posedge stage_clk) begin
          fields <= stage_fields[41*(g-1) +: 41];
        end
      end

      assign stage_fields[41*g +: 41] = fields;
    end
  endgenerate

  wire stage5_clk;
  reg  [32:0] stage5;

  clock_gate u_stage5_gate (
    .clk       (clk_core),
    .enable    (stage_load[4]),
    .scan_en   (scan_en),
    .gated_clk (stage5_clk)
  );

  always @(posedge stage5_clk) begin
    stage5 <= stage_fields[41*3 +: 33];
  end

  wire [30:0] addr3 = stage_fields[41*2 +: 31];
  wire [1:0]  order4 = stage_fields[41*3+31 +: 2];
  wire [7:0]  stamp4 = stage_fields[41*3+33 +: 8];
  wire [30:0] addr5 = stage5[30:0];
  wire [1:0]  order5 = stage5[32:31];

  // set index of each cell way: rotate left by 7w, fold the bytes
  wire [31:0] lookup_sets;

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_hash
      wire [30:0] rotated;

      if (g == 0) begin : g_plain
        assign rotated = cmd_addr;
      end else begin : g_rotated
        assign rotated = {cmd_addr[30-7*g:0], cmd_addr[30:31-7*g]};
      end

      assign lookup_sets[8*g +: 8] = rotated[7:0] ^ rotated[15:8] ^ rotated[23:16] ^ {1'b0, rotated[30:24]};
    end
  endgenerate

  // range match, result in L3
  wire        range_hit;
  wire [5:0]  range_index;
  wire [15:0] range_target;
  wire [31:0] desc_rdata;

  // the descriptors see a local copy of the address, so their read mux starts
  // at a nearby register; writes land and reads answer a cycle later.
  reg [5:0] desc_index;
  reg [1:0] desc_word;
  reg       desc_write;
  reg       desc_read;

  range_match #(
    .RANGE_DESCRIPTORS (RANGE_DESCRIPTORS)
  ) u_range (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .scan_en      (scan_en),
    .lookup       (look0),
    .cmd_addr     (cmd_addr),
    .desc_write   (desc_write),
    .desc_index   (desc_index),
    .desc_word    (desc_word),
    .desc_wdata   (reg_wdata),
    .desc_rdata   (desc_rdata),
    .range_hit    (range_hit),
    .range_index  (range_index),
    .range_target (range_target)
  );

  reg        range_hit4;
  reg [5:0]  range_index4;
  reg [15:0] range_target4;

  // a target beyond bit 39 or device 9 does nothing
  wire range_in_range = range_target[14] ? (range_target[9:4] < 6'd10) : (range_target[9:4] < 6'd40);

  always @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      range_hit4 <= 1'b0;
    end else begin
      range_hit4 <= range_hit & range_in_range;
    end
  end

  wire range_clk;

  clock_gate u_range_gate (
    .clk       (clk_core),
    .enable    (look[3]),
    .scan_en   (scan_en),
    .gated_clk (range_clk)
  );

  always @(posedge range_clk) begin
    range_index4 <= range_index;
    range_target4 <= range_target;
  end

  // register access decode
  wire window_overlay = reg_addr[15];
  wire window_cell = ~reg_addr[15] & reg_addr[14];
  wire window_range = ~reg_addr[15] & ~reg_addr[14] & reg_addr[12];
  wire window_register = ~reg_addr[15] & ~reg_addr[14] & ~reg_addr[12];

  wire [4:0] offset = reg_addr[6:2];
  wire register_mapped = offset < 5'd8;

  // read latency outside 24 to 88 phases is refused
  wire latency_legal = (reg_wdata[6:0] >= 7'd24) & (reg_wdata[6:0] <= 7'd88);
  wire latency_refused = window_register & reg_write & (offset == 5'd0) & ~latency_legal;
  wire range_mapped = (reg_addr[9:4] < RANGE_DESCRIPTORS) & (reg_addr[3:2] != 2'd3);
  wire overlay_mapped = ~reg_write & (reg_addr[4:2] < 3'd5);
  wire overlay_clear = window_register & reg_write & (offset == 5'd7);

  wire range_read = window_range & range_mapped & ~reg_write;
  wire range_write = window_range & range_mapped & reg_write;
  wire cell_req = reg_req & window_cell;
  wire overlay_req = reg_req & ((window_overlay & overlay_mapped) | overlay_clear);
  wire direct = reg_req & ~window_cell & ~(window_overlay & overlay_mapped) & ~overlay_clear & ~range_read;

  always @(posedge clk_core) begin
    desc_index <= reg_addr[9:4];
    desc_word <= reg_addr[3:2];
  end

  always @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      desc_write <= 1'b0;
      desc_read <= 1'b0;
    end else begin
      desc_write <= reg_req & range_write;
      desc_read <= reg_req & range_read;
    end
  end

  // cell table
  wire        cell_walk_write;
  wire [7:0]  walk_set;
  wire [3:0]  cell_hit;
  wire [63:0] cell_targets;
  wire        cell_ack;
  wire [31:0] cell_rdata;

  cell_table u_cell (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .scan_en       (scan_en),
    .lookup        (probe0),
    .lookup_sets   (lookup_sets),
    .compare       (probe[3]),
    .compare_addr  (addr3),
    .hit           (cell_hit),
    .targets       (cell_targets),
    .walk_busy     (walk_busy),
    .walk_write    (cell_walk_write),
    .walk_set      (walk_set),
    .access_req    (cell_req),
    .access_write  (reg_write),
    .access_target (reg_addr[2]),
    .access_way    (reg_addr[12:11]),
    .access_set    (reg_addr[10:3]),
    .access_wdata  (reg_wdata),
    .access_ack    (cell_ack),
    .access_rdata  (cell_rdata)
  );

  // stuck hits of this command, range first
  wire [4:0] stuck_valid = {cell_hit[3] & cell_targets[63], cell_hit[2] & cell_targets[47], cell_hit[1] & cell_targets[31], cell_hit[0] & cell_targets[15], range_hit4 & range_target4[15]};

  // sticky overlay
  wire         overlay_hit;
  wire [127:0] overlay_slots;
  wire         overlay_added;
  wire         overlay_refused;
  wire         overlay_ack;
  wire [31:0]  overlay_rdata;

  sticky_overlay u_overlay (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .scan_en      (scan_en),
    .lookup       (probe0),
    .lookup_set   (lookup_sets[7:0]),
    .view1        (probe[1]),
    .view2        (probe[2]),
    .view3        (probe[3]),
    .compare_addr (addr3),
    .merge        (look[4]),
    .merge_probe  (probe[4]),
    .stuck_valid  (stuck_valid),
    .stuck_target ({cell_targets, range_target4}),
    .hit          (overlay_hit),
    .hit_slots    (overlay_slots),
    .place_addr   (addr5),
    .added        (overlay_added),
    .refused      (overlay_refused),
    .walk_busy    (walk_busy),
    .walk_write   (cell_walk_write),
    .walk_set     (walk_set),
    .access_req   (overlay_req),
    .access_read  (window_overlay),
    .access_all   (reg_wdata[31]),
    .access_way   (window_overlay ? reg_addr[13] : reg_wdata[8]),
    .access_set   (window_overlay ? reg_addr[12:5] : reg_wdata[7:0]),
    .access_word  (reg_addr[4:2]),
    .access_ack   (overlay_ack),
    .access_rdata (overlay_rdata)
  );

  // fault queue, one entry per read or mrr from L4
  wire         head_ready;
  wire [214:0] head_payload;
  wire         head_win0;
  wire         head_win1;
  wire         head_late;
  wire         head_pop;
  wire         queue_overflow;
  wire [3:0]   queue_skipped;
  wire         stale;
  wire         unmatched;

  wire [67:0] cell_fields = {cell_hit[3], cell_targets[63:48], cell_hit[2], cell_targets[47:32], cell_hit[1], cell_targets[31:16], cell_hit[0], cell_targets[15:0]};

  fault_queue u_queue (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .scan_en       (scan_en),
    .push          (entry[4]),
    .push_stamp    (stamp4),
    .read_latency  (read_latency),
    .push_payload  ({order4, range_hit4, range_target4, cell_fields, overlay_slots}),
    .pop           (head_pop),
    .head_ready    (head_ready),
    .head_payload  (head_payload),
    .head_win0     (head_win0),
    .head_win1     (head_win1),
    .head_late     (head_late),
    .skipped       (queue_skipped),
    .overflow      (queue_overflow)
  );

  read_rewrite u_rewrite (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .scan_en      (scan_en),
    .in_data      (dimm_data),
    .in_valid     (dimm_valid),
    .head_ready   (head_ready),
    .head_payload (head_payload),
    .head_win0    (head_win0),
    .head_win1    (head_win1),
    .head_late    (head_late),
    .pop          (head_pop),
    .stale        (stale),
    .unmatched    (unmatched),
    .out_data     (r4_data),
    .out_valid    (r4_valid)
  );

  // records: a looked-up read with any target applied, a write with a stuck hit
  wire [7:0] slots_applied;

  generate
    for (g = 0; g < 8; g = g + 1) begin : g_applied
      assign slots_applied[g] = overlay_slots[16*g+15];
    end
  endgenerate

  wire cell_any = |cell_hit;
  wire read_record = look[4] & ~write[4] & (range_hit4 | cell_any | overlay_hit);
  wire write_record = look[4] & write[4] & |stuck_valid;

  // a write's record counts its stuck hits only
  wire       range_counted = write[4] ? stuck_valid[0] : range_hit4;
  wire [3:0] cell_counted = write[4] ? stuck_valid[4:1] : cell_hit;
  wire       cell_counted_any = |cell_counted;
  wire [1:0] lowest_way = cell_counted[0] ? 2'd0 : (cell_counted[1] ? 2'd1 : (cell_counted[2] ? 2'd2 : 2'd3));

  reg       record5;
  reg       range5;
  reg       cell5;
  reg       overlay5;
  reg [1:0] way5;
  reg [5:0] index5;
  reg [7:0] slots5;

  always @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      record5 <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      record5 <= read_record | write_record;
      record_valid <= record5;
    end
  end

  always @(posedge clk_core) begin
    range5 <= range_counted;
    cell5 <= cell_counted_any;
    overlay5 <= ~write[4] & overlay_hit;
    way5 <= {2{cell_counted_any}} & lowest_way;
    index5 <= {6{range_counted}} & range_index4;
    slots5 <= {8{~write[4]}} & slots_applied;
  end

  wire record_clk;

  clock_gate u_record_gate (
    .clk       (clk_core),
    .enable    (record5),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always @(posedge record_clk) begin
    record_info <= {22'd0, order5, slots5, 1'b0, addr5, way5, index5, write[5], overlay_refused, overlay_added, overlay5, cell5, range5, 2'b00};
  end

  // counters: protocol errors, stale entries, unmatched bursts, refusals,
  // injections, queue overflows at offsets 0x04 to 0x18; events and clears
  // are registered first
  reg [5:0] count_event;
  reg [3:0] stale_count;
  reg [5:0] count_clear;

  always @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      count_event <= 6'd0;
      stale_count <= 4'd0;
      count_clear <= 6'd0;
    end else begin
      count_event <= {queue_overflow, record_valid, overlay_refused, unmatched, 1'b0, protocol_error};
      stale_count <= {3'd0, stale} + queue_skipped;
      for (k = 0; k < 6; k = k + 1) begin
        count_clear[k] <= direct & reg_write & window_register & (offset == k[4:0] + 5'd1);
      end
    end
  end

  // stale entries can leave several at once
  wire [16:0] stale_sum = {1'b0, counters[31:16]} + {13'd0, stale_count};

  always @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      read_latency <= 7'd40;
      counters <= 96'd0;
    end else begin
      if (direct & reg_write & window_register & (offset == 5'd0) & latency_legal) begin
        read_latency <= reg_wdata[6:0];
      end
      for (k = 0; k < 6; k = k + 1) begin
        if (count_clear[k]) begin
          counters[16*k +: 16] <= 16'd0;
        end else if (k == 1) begin
          counters[16*k +: 16] <= stale_sum[16] ? 16'hFFFF : stale_sum[15:0];
        end else if (count_event[k] & ~&counters[16*k +: 16]) begin
          counters[16*k +: 16] <= counters[16*k +: 16] + 16'd1;
        end
      end
    end
  end

  // answers
  reg [31:0] register_rdata;

  always @(*) begin
    case (offset)
      5'd0: register_rdata = {25'd0, read_latency};
      5'd1: register_rdata = {16'd0, counters[15:0]};
      5'd2: register_rdata = {16'd0, counters[31:16]};
      5'd3: register_rdata = {16'd0, counters[47:32]};
      5'd4: register_rdata = {16'd0, counters[63:48]};
      5'd5: register_rdata = {16'd0, counters[79:64]};
      5'd6: register_rdata = {16'd0, counters[95:80]};
      default: register_rdata = 32'd0;
    endcase
  end

  wire direct_err = (window_register & ~register_mapped) | (window_range & ~range_mapped) | window_overlay | latency_refused;
  wire [31:0] direct_rdata = {32{window_register & ~reg_write}} & register_rdata;

  // a descriptor write is answered by the flop that enables it, so a core
  // reset can never take one without the other
  reg answered;

  always @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      answered <= 1'b0;
    end else begin
      answered <= (direct & ~range_write) | desc_read | cell_ack | overlay_ack;
    end
  end

  assign reg_ack = answered | desc_write;

  always @(posedge clk_core) begin
    if (direct) begin
      reg_rdata <= direct_rdata;
      reg_err <= direct_err;
    end else if (desc_read) begin
      reg_rdata <= desc_rdata;
      reg_err <= 1'b0;
    end else if (cell_ack) begin
      reg_rdata <= cell_rdata;
      reg_err <= 1'b0;
    end else if (overlay_ack) begin
      reg_rdata <= overlay_rdata;
      reg_err <= 1'b0;
    end
  end

endmodule
