module fault_queue (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // one entry per read in command order, from L4
  input  wire         push,
  input  wire [7:0]   push_stamp,
  input  wire [214:0] push_payload,
  input  wire [6:0]   read_latency,

  // head, with its match window for the next cycle at R1
  input  wire         pop,
  output wire         head_ready,
  output wire [214:0] head_payload,
  output reg          head_win0,
  output reg          head_win1,
  output reg          head_late,

  output reg          overflow
);

  localparam BUFFERED = 11;
  localparam WIDTH = 223;

  genvar g;
  integer i;

  wire [WIDTH-1:0] push_entry = {push_payload, push_stamp};

  reg [WIDTH-1:0] head;
  reg             head_valid;
  reg             head_fresh;
  reg [3:0]       read_index;
  reg [3:0]       write_index;
  reg [3:0]       count;
  reg [6:0]       word_count;

  // the head takes the oldest buffered entry in the cycle it leaves
  wire load_head = ~head_valid | pop;
  wire from_buffer = load_head & (count != 4'd0);
  wire to_head = load_head & (count == 4'd0) & push;
  wire full = (count == BUFFERED[3:0]) & ~from_buffer;
  wire to_buffer = push & ~to_head & ~full;

  // buffer entries
  wire [WIDTH*BUFFERED-1:0] entry_bus;

  generate
    for (g = 0; g < BUFFERED; g = g + 1) begin : g_entry
      wire            entry_clk;
      reg [WIDTH-1:0] entry;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (to_buffer & (write_index == g)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= push_entry;
      end

      assign entry_bus[WIDTH*g +: WIDTH] = entry;
    end
  endgenerate

  reg [WIDTH-1:0] oldest;

  always @(*) begin
    oldest = {WIDTH{1'b0}};
    for (i = 0; i < BUFFERED; i = i + 1) begin
      oldest = oldest | ({WIDTH{read_index == i[3:0]}} & entry_bus[WIDTH*i +: WIDTH]);
    end
  end

  wire head_clk;

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (from_buffer | to_head),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always @(posedge head_clk) begin
    head <= from_buffer ? oldest : push_entry;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_fresh <= 1'b0;
      read_index <= 4'd0;
      write_index <= 4'd0;
      count <= 4'd0;
      word_count <= 7'd0;
      overflow <= 1'b0;
    end else begin
      if (load_head) begin
        head_valid <= from_buffer | push;
      end
      head_fresh <= from_buffer | to_head;
      if (from_buffer) begin
        read_index <= (read_index == BUFFERED - 1) ? 4'd0 : read_index + 4'd1;
      end
      if (to_buffer) begin
        write_index <= (write_index == BUFFERED - 1) ? 4'd0 : write_index + 4'd1;
      end
      count <= count - {3'd0, from_buffer} + {3'd0, to_buffer};
      word_count <= word_count + 7'd1;
      overflow <= push & ~to_head & full;
    end
  end

  // window of the head for the next cycle, whose phase 0 at R1 is 2n in cycle
  // n after reset. it comes from the current head, so a head loaded now is not
  // ready in the next cycle. the stamp is matched against the read latency of
  // the moment, which is taken off the phase a cycle ahead.
  reg [7:0] due_stamp;

  always @(posedge clk) begin
    due_stamp <= {word_count + 7'd2, 1'b0} - {1'b0, read_latency};
  end

  wire [7:0] distance = due_stamp - head[7:0];

  always @(posedge clk) begin
    head_win0 <= (distance == 8'hFF) | (distance == 8'h00) | (distance == 8'h01);
    head_win1 <= (distance == 8'hFE) | (distance == 8'hFF) | (distance == 8'h00);
    head_late <= (distance != 8'h00) & ~distance[7];
  end

  assign head_ready = head_valid & ~head_fresh;
  assign head_payload = head[WIDTH-1:8];

endmodule
