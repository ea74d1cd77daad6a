module dseq_slot_pool (
  input clk,
  input rst,
  input take,
  input free_valid,
  input [5:0] free_slot,
  output avail,
  output reg [5:0] slot
);

  reg [63:0] free_mask;

  assign avail = |free_mask;

  // lowest free slot
  integer i;

  always @* begin
    slot = 6'd0;
    for (i = 63; i >= 0; i = i - 1) begin
      if (free_mask[i])
        slot = i[5:0];
    end
  end

  // The freed slot number is a data register without reset, so it is only
  // decoded when free_valid says it holds a slot.
  wire [63:0] taken = {63'd0, take & avail} << slot;
  wire [63:0] freed = free_valid ? ({63'd0, 1'b1} << free_slot) : 64'd0;

  always @(posedge clk) begin
    if (rst)
      free_mask <= {64{1'b1}};
    else
      free_mask <= (free_mask & ~taken) | freed;
  end

endmodule
