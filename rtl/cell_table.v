module cell_table (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // lookup: read in L0, compare in L3, results in L4
  input  wire        lookup,
  input  wire [31:0] lookup_sets,
  input  wire        compare,
  input  wire [30:0] compare_addr,
  output reg  [3:0]  hit,
  output reg  [63:0] targets,

  // clear walk, stepped by the overlay
  input  wire        walk_busy,
  input  wire        walk_write,
  input  wire [7:0]  walk_set,

  // register access, fields held until access_ack
  input  wire        access_req,
  input  wire        access_write,
  input  wire        access_target,
  input  wire [1:0]  access_way,
  input  wire [7:0]  access_set,
  input  wire [31:0] access_wdata,
  output wire        access_ack,
  output wire [31:0] access_rdata
);

  genvar w;

  // a target beyond bit 39 or device 9 does nothing
  function in_range;
    input       symbol;
    input [5:0] position;
    begin
      in_range = symbol ? (position < 6'd10) : (position < 6'd40);
    end
  endfunction

  // sram port registers
  reg [3:0]  ram_ce;
  reg        ram_we;
  reg        ram_data;

  // register access state
  reg [15:0] staged_target;
  reg        pending;
  reg        read_1;
  reg        read_2;
  reg        read_3;
  reg        write_1;
  reg        stage_1;

  wire staging = access_req & access_write & access_target;

  // lookups first, then the walk; accesses wait for the walk to end
  wire grant = pending & ~lookup & ~walk_busy;

  wire [47:0]  write_word = {48{ram_data}} & {staged_target, access_wdata};
  wire [255:0] read_bus;
  wire [3:0]   way_hit;

  generate
    for (w = 0; w < 4; w = w + 1) begin : g_way
      wire [31:0] key = read_bus[64*w +: 32];
      wire        symbol = read_bus[64*w+46];
      wire [5:0]  position = read_bus[64*w+36 +: 6];
      reg  [7:0]  ram_addr;

      sram_256x64 u_ram (
        .clk   (clk),
        .ce    (ram_ce[w]),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata ({16'd0, write_word}),
        .rdata (read_bus[64*w +: 64])
      );

      assign way_hit[w] = key[31] & (key[30:0] == compare_addr) & in_range(symbol, position);

      always @(posedge clk) begin
        if (lookup) begin
          ram_addr <= lookup_sets[8*w +: 8];
        end else if (walk_write) begin
          ram_addr <= walk_set;
        end else begin
          ram_addr <= access_set;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    ram_we <= ~lookup & (walk_write | grant & access_write);
    ram_data <= grant;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 4'd0;
    end else begin
      ram_ce <= {4{lookup | walk_write}} | ({4{grant}} & (4'd1 << access_way));
    end
  end

  // compare results
  wire targets_clk;

  clock_gate u_targets_gate (
    .clk       (clk),
    .enable    (compare),
    .scan_en   (scan_en),
    .gated_clk (targets_clk)
  );

  always @(posedge targets_clk) begin
    targets <= {read_bus[239:224], read_bus[175:160], read_bus[111:96], read_bus[47:32]};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      hit <= 4'd0;
    end else begin
      hit <= {4{compare}} & way_hit;
    end
  end

  // register access
  always @(posedge clk) begin
    if (!rst_n) begin
      staged_target <= 16'd0;
    end else if (staging) begin
      staged_target <= access_wdata[15:0];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      read_1 <= 1'b0;
      read_2 <= 1'b0;
      read_3 <= 1'b0;
      write_1 <= 1'b0;
      stage_1 <= 1'b0;
    end else begin
      pending <= (access_req & ~staging) | (pending & ~grant);
      read_1 <= grant & ~access_write;
      read_2 <= read_1;
      read_3 <= read_2;
      write_1 <= grant & access_write;
      stage_1 <= staging;
    end
  end

  wire [47:0] way_word = read_bus[64*access_way +: 48];

  assign access_ack = read_3 | write_1 | stage_1;
  assign access_rdata = access_target ? {16'd0, way_word[47:32]} : way_word[31:0];

endmodule
