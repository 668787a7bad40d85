module range_match #(
  parameter RANGE_DESCRIPTORS = 56
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        lookup,
  input  wire [30:0] cmd_addr,

  input  wire        desc_write,
  input  wire [5:0]  desc_index,
  input  wire [1:0]  desc_word,
  input  wire [31:0] desc_wdata,
  output reg  [31:0] desc_rdata,

  output reg         range_hit,
  output reg  [5:0]  range_index,
  output reg  [15:0] range_target
);

  localparam COUNT = RANGE_DESCRIPTORS;

  genvar i;
  integer d;

  wire [COUNT-1:0]    hit;
  wire [16*COUNT-1:0] target_bus;
  wire [COUNT-1:0]    read_enable_bus;
  wire [31*COUNT-1:0] read_value_bus;
  wire [31*COUNT-1:0] read_mask_bus;
  wire [16*COUNT-1:0] read_target_bus;

  // a control write lands its target two cycles after its enable, so a lookup
  // compared before the write still reads the old target in stage 3. the two
  // steps have no reset, because a write answered at a core reset must still
  // land its target, which the reset keeps.
  reg        target_write_1;
  reg        target_write_2;
  reg [5:0]  target_index_1;
  reg [5:0]  target_index_2;
  reg [15:0] target_data_1;
  reg [15:0] target_data_2;

  always @(posedge clk) begin
    target_index_1 <= desc_index;
    target_index_2 <= target_index_1;
    target_data_1 <= desc_wdata[15:0];
    target_data_2 <= target_data_1;
  end

  always @(posedge clk) begin
    target_write_1 <= desc_write & (desc_word == 2'd2);
    target_write_2 <= target_write_1;
  end

  // descriptors and stage 1 compare
  generate
    for (i = 0; i < COUNT; i = i + 1) begin : g_descriptor
      localparam [5:0] INDEX = i;

      wire selected = desc_index == INDEX;
      wire value_clk;
      wire mask_clk;
      wire target_clk;
      reg  [30:0] value;
      reg  [30:0] mask;
      reg  [15:0] target;
      reg         enable;

      clock_gate u_value_gate (
        .clk       (clk),
        .enable    (desc_write & selected & (desc_word == 2'd0)),
        .scan_en   (scan_en),
        .gated_clk (value_clk)
      );

      clock_gate u_mask_gate (
        .clk       (clk),
        .enable    (desc_write & selected & (desc_word == 2'd1)),
        .scan_en   (scan_en),
        .gated_clk (mask_clk)
      );

      clock_gate u_target_gate (
        .clk       (clk),
        .enable    (target_write_2 & (target_index_2 == INDEX)),
        .scan_en   (scan_en),
        .gated_clk (target_clk)
      );

      always @(posedge value_clk) begin
        value <= desc_wdata[30:0];
      end

      always @(posedge mask_clk) begin
        mask <= desc_wdata[30:0];
      end

      always @(posedge target_clk) begin
        target <= target_data_2;
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          enable <= 1'b0;
        end else if (desc_write & selected & (desc_word == 2'd2)) begin
          enable <= desc_wdata[31];
        end
      end

      assign hit[i] = enable & ~|((cmd_addr ^ value) & mask);
      assign target_bus[16*i +: 16] = target;
      assign read_enable_bus[i] = selected & enable;
      assign read_value_bus[31*i +: 31] = {31{selected}} & value;
      assign read_mask_bus[31*i +: 31] = {31{selected}} & mask;
      assign read_target_bus[16*i +: 16] = {16{selected}} & target;
    end
  endgenerate

  // register read
  reg        read_enable;
  reg [30:0] read_value;
  reg [30:0] read_mask;
  reg [15:0] read_target;

  always @(*) begin
    read_enable = |read_enable_bus;
    read_value = 31'd0;
    read_mask = 31'd0;
    read_target = 16'd0;
    for (d = 0; d < COUNT; d = d + 1) begin
      read_value = read_value | read_value_bus[31*d +: 31];
      read_mask = read_mask | read_mask_bus[31*d +: 31];
      read_target = read_target | read_target_bus[16*d +: 16];
    end
    case (desc_word)
      2'd0: desc_rdata = {1'b0, read_value};
      2'd1: desc_rdata = {1'b0, read_mask};
      2'd2: desc_rdata = {read_enable, 15'd0, read_target};
      default: desc_rdata = 32'd0;
    endcase
  end

  // stage 1 registers
  reg             lookup_1;
  reg [COUNT-1:0] hit_1;

  always @(posedge clk) begin
    hit_1 <= hit;
  end

  // stage 2 priority in groups of eight
  reg [63:0]      hit_padded;
  reg [7:0]       group_hit;
  reg [7:0]       group_earlier;
  reg [COUNT-1:0] first;
  reg             found_2;
  reg [COUNT-1:0] first_2;

  always @(*) begin
    hit_padded = 64'd0;
    hit_padded[COUNT-1:0] = hit_1;
    for (d = 0; d < 8; d = d + 1) begin
      group_hit[d] = |hit_padded[8*d +: 8];
    end
    group_earlier[0] = 1'b0;
    for (d = 1; d < 8; d = d + 1) begin
      group_earlier[d] = group_earlier[d-1] | group_hit[d-1];
    end
    // no hit in an earlier group nor lower in its own
    for (d = 0; d < COUNT; d = d + 1) begin
      first[d] = hit_padded[d] & ~group_earlier[d / 8] & ~|(hit_padded[8*(d/8) +: 8] & ((8'd1 << (d % 8)) - 8'd1));
    end
  end

  always @(posedge clk) begin
    first_2 <= first;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      lookup_1 <= 1'b0;
      found_2 <= 1'b0;
    end else begin
      lookup_1 <= lookup;
      found_2 <= lookup_1 & |group_hit;
    end
  end

  // stage 3 winner index and target
  reg [5:0]  winner_index;
  reg [15:0] winner_target;

  always @(*) begin
    winner_index = 6'd0;
    winner_target = 16'd0;
    for (d = 0; d < COUNT; d = d + 1) begin
      winner_index = winner_index | ({6{first_2[d]}} & d[5:0]);
      winner_target = winner_target | ({16{first_2[d]}} & target_bus[16*d +: 16]);
    end
  end

  always @(posedge clk) begin
    range_index <= winner_index;
    range_target <= winner_target;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      range_hit <= 1'b0;
    end else begin
      range_hit <= found_2;
    end
  end

endmodule
