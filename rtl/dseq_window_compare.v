module dseq_window_compare (
  input [15:0] datasn,
  input [15:0] base,
  input [15:0] next,
  input [15:0] exp,
  output below_base,
  output in_window,
  output at_base,
  output from_next,
  output above_next,
  output exp_near,
  output [15:0] base_gap,
  output [15:0] next_gap
);

  wire [16:0] base_diff = {1'b0, datasn} - {1'b0, base};
  wire [16:0] next_diff = {1'b0, datasn} - {1'b0, next};
  wire [16:0] exp_diff = {1'b0, exp} - {1'b0, base};

  assign below_base = base_diff[16];
  assign in_window = base_diff[15:7] == 9'd0;
  assign at_base = datasn == base;
  assign from_next = ~next_diff[16];
  assign above_next = ~next_diff[16] & (next_diff[15:0] != 16'd0);
  assign exp_near = exp_diff <= 17'd128;
  assign base_gap = base_diff[15:0];
  assign next_gap = next_diff[15:0];

endmodule
