module dseq_skid (
  input clk,
  input rst,
  input ready_rst,
  input scan_en,
  input mbist_lock,
  input in_valid,
  output reg in_ready,
  input [127:0] in_data,
  output out_valid,
  input out_ready,
  output [127:0] out_data,
  output [127:0] out_next_data,
  output [1:0] out_count
);

  reg [1:0] count;
  reg [127:0] head;
  reg [127:0] tail;

  wire push = in_valid & in_ready;
  wire pop = out_valid & out_ready;

  assign out_valid = count != 2'd0;
  assign out_data = head;
  assign out_next_data = tail;
  assign out_count = count;

  // occupancy and registered ready
  wire [1:0] count_next = count + {1'b0, push} - {1'b0, pop};

  always @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  // Ready takes the reset one cycle ahead of the buffer, so that no word
  // transfers at an edge where the buffer behind it is in reset.
  always @(posedge clk) begin
    if (ready_rst | rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ~mbist_lock & ~count_next[1];
    end
  end

  // entries
  wire head_load = (push & ((count == 2'd0) | ((count == 2'd1) & pop))) | (pop & (count == 2'd2));
  wire tail_load = push & (count == 2'd1) & ~pop;
  wire head_clk;
  wire tail_clk;

  dseq_clock_gate head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  dseq_clock_gate tail_gate (
    .clk(clk),
    .enable(tail_load),
    .test_enable(scan_en),
    .gated_clk(tail_clk)
  );

  always @(posedge head_clk) begin
    if (count == 2'd2)
      head <= tail;
    else
      head <= in_data;
  end

  always @(posedge tail_clk) begin
    tail <= in_data;
  end

endmodule
