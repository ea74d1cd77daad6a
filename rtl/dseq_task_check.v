module dseq_task_check (
  input [23:0] event_itth,
  input [15:0] datasn,
  input [23:0] offset,
  input [23:0] length,
  input [23:0] length_m1,
  input [24:0] offset_end,
  input [23:0] task_itth,
  input [23:0] edtl,
  input [4:0] tlog,
  input [4:0] ilog,
  input [19:0] max_burst,
  output itth_match,
  output datain_ok,
  output r2t_ok
);

  wire length_zero = length == 24'd0;
  wire within_edtl = offset_end <= {1'b0, edtl};

  assign itth_match = event_itth == task_itth;

  // Data-In
  wire [23:0] i_span = length_m1 >> ilog;
  wire [35:0] datain_offset = {20'd0, datasn} << ilog;

  assign datain_ok = ~length_zero & (i_span == 24'd0) & (datain_offset == {12'd0, offset}) & within_edtl;

  // new R2T
  wire [23:0] t_span = length_m1 >> tlog;

  assign r2t_ok = ~length_zero & within_edtl & (length <= {4'd0, max_burst}) & (t_span[23:7] == 17'd0);

endmodule
