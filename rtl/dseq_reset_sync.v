module dseq_reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire scan_mode,
  output wire rst
);

  wire rst_n_sync;

  dseq_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // test controls reset from the pin in scan mode
  assign rst = scan_mode ? ~rst_n : ~rst_n_sync;

endmodule
