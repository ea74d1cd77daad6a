module dseq_recovery_check (
  input [23:0] offset,
  input [23:0] length,
  input [24:0] offset_end,
  input [23:0] burst_offset,
  input [19:0] burst_length,
  input [4:0] tlog,
  output in_burst,
  output [6:0] first_pdu
);

  wire [24:0] relative = {1'b0, offset} - {1'b0, burst_offset};
  wire [24:0] burst_end = {1'b0, burst_offset} + {5'd0, burst_length};
  wire [23:0] t_mask = ~({24{1'b1}} << tlog);
  wire aligned = (relative[23:0] & t_mask) == 24'd0;
  wire [23:0] first_full = relative[23:0] >> tlog;

  assign in_burst = (length != 24'd0) & ~relative[24] & aligned & (offset_end <= burst_end);
  assign first_pdu = first_full[6:0];

endmodule
