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

  output wire [3:0]   skipped,
  output reg          overflow
);

  localparam BUFFERED = 11;
  localparam WIDTH = 223;

  genvar g;
  integer i;

  wire [WIDTH-1:0] push_entry = {push_payload, push_stamp};

  reg [WIDTH-1:0]    head;
  reg                head_valid;
  reg                head_fresh;
  reg [3:0]          read_index;
  reg [3:0]          write_index;
  reg [BUFFERED-1:0] occupied;
  reg [6:0]          word_count;

  // window flags of a stamp, against the due stamp of the cycle they serve.
  // late: the window ends in that cycle or has ended. passed: it has ended.
  function [3:0] window;
    input [7:0] due;
    input [7:0] stamp;
    reg   [7:0] distance;
    begin
      distance = due - stamp;
      window[0] = (distance == 8'hFF) | (distance == 8'h00) | (distance == 8'h01);
      window[1] = (distance == 8'hFE) | (distance == 8'hFF) | (distance == 8'h00);
      window[2] = (distance != 8'h00) & ~distance[7];
      window[3] = (distance[7:1] != 7'd0) & ~distance[7];
    end
  endfunction

  // due stamps, phase 0 at R1 less the read latency: due_stamp serves the
  // next cycle and due_ahead the one after. phase 0 at R1 is 2n in cycle n
  // after reset.
  reg [7:0] due_ahead;
  reg [7:0] due_stamp;

  always @(posedge clk) begin
    due_ahead <= {word_count + 7'd3, 1'b0} - {1'b0, read_latency};
    due_stamp <= due_ahead;
  end

  // buffer entries, each with its flags for the cycle after next
  wire [WIDTH*BUFFERED-1:0] entry_bus;
  wire [BUFFERED-1:0]       write_slot;
  reg  [3:0]                slot_flags [0:BUFFERED-1];

  generate
    for (g = 0; g < BUFFERED; g = g + 1) begin : g_entry
      wire            entry_clk;
      reg [WIDTH-1:0] entry;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (write_slot[g]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= push_entry;
      end

      always @(posedge clk) begin
        slot_flags[g] <= window(due_ahead, write_slot[g] ? push_stamp : entry[7:0]);
      end

      assign entry_bus[WIDTH*g +: WIDTH] = entry;
    end
  endgenerate

  // stamps rise in queue order, so the entries whose window has passed are
  // the oldest ones. when the head leaves they all go with it, and the head
  // takes the oldest entry left.
  reg [BUFFERED-1:0] passed;
  reg [BUFFERED-1:0] kept;

  always @(*) begin
    for (i = 0; i < BUFFERED; i = i + 1) begin
      passed[i] = occupied[i] & slot_flags[i][3];
    end
    for (i = 0; i < BUFFERED; i = i + 1) begin
      kept[i] = occupied[i] & ~slot_flags[i][3] & ((read_index == i[3:0]) | passed[(i + BUFFERED - 1) % BUFFERED]);
    end
  end

  reg [WIDTH-1:0] oldest;
  reg [3:0]       oldest_flags;
  reg [3:0]       after_oldest;

  always @(*) begin
    oldest = {WIDTH{1'b0}};
    oldest_flags = 4'd0;
    after_oldest = 4'd0;
    for (i = 0; i < BUFFERED; i = i + 1) begin
      oldest = oldest | ({WIDTH{kept[i]}} & entry_bus[WIDTH*i +: WIDTH]);
      oldest_flags = oldest_flags | ({4{kept[i]}} & slot_flags[i]);
      after_oldest = after_oldest | ({4{kept[i]}} & ((i == BUFFERED - 1) ? 4'd0 : i[3:0] + 4'd1));
    end
  end

  // a head whose window has passed by the next cycle leaves now, so that a
  // burst in that cycle meets the oldest open entry after READ_LATENCY is lowered
  wire [3:0] head_flags = window(due_stamp, head[7:0]);
  wire       head_passed = head_valid & head_flags[3] & ~pop;

  wire any_kept = |kept;
  wire load_head = ~head_valid | pop | head_passed;
  wire from_buffer = load_head & any_kept;
  wire to_head = load_head & ~any_kept & push;
  wire [BUFFERED-1:0] leaving = {BUFFERED{load_head}} & (passed | kept);

  reg full;

  always @(*) begin
    full = 1'b0;
    for (i = 0; i < BUFFERED; i = i + 1) begin
      full = full | ((write_index == i[3:0]) & occupied[i] & ~leaving[i]);
    end
  end

  wire to_buffer = push & ~to_head & ~full;

  generate
    for (g = 0; g < BUFFERED; g = g + 1) begin : g_write
      assign write_slot[g] = to_buffer & (write_index == g);
    end
  endgenerate

  wire head_clk;

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (from_buffer | to_head),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always @(posedge head_clk) begin
    head <= any_kept ? oldest : push_entry;
  end

  reg [3:0] passed_count;

  always @(*) begin
    passed_count = 4'd0;
    for (i = 0; i < BUFFERED; i = i + 1) begin
      passed_count = passed_count + {3'd0, passed[i]};
    end
  end

  assign skipped = (load_head ? passed_count : 4'd0) + {3'd0, head_passed};

  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_fresh <= 1'b0;
      read_index <= 4'd0;
      write_index <= 4'd0;
      occupied <= {BUFFERED{1'b0}};
      word_count <= 7'd0;
      overflow <= 1'b0;
    end else begin
      if (load_head) begin
        head_valid <= any_kept | push;
      end
      head_fresh <= to_head;
      if (from_buffer) begin
        read_index <= after_oldest;
      end else if (load_head) begin
        read_index <= write_index;
      end
      if (to_buffer) begin
        write_index <= (write_index == BUFFERED - 1) ? 4'd0 : write_index + 4'd1;
      end
      occupied <= (occupied & ~leaving) | write_slot;
      word_count <= word_count + 7'd1;
      overflow <= push & ~to_head & full;
    end
  end

  // flags of the next cycle's head: a head loaded from the buffer brings its
  // own, one pushed straight in is not ready in the next cycle
  always @(posedge clk) begin
    if (from_buffer) begin
      head_win0 <= oldest_flags[0];
      head_win1 <= oldest_flags[1];
      head_late <= oldest_flags[2];
    end else begin
      head_win0 <= head_flags[0];
      head_win1 <= head_flags[1];
      head_late <= head_flags[2];
    end
  end

  assign head_ready = head_valid & ~head_fresh;
  assign head_payload = head[WIDTH-1:8];

endmodule
