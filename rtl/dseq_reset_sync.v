module dseq_reset_sync (
  input  wire clk,
  input  wire rst_n,
  output wire rst
);

  wire rst_n_sync;

  dseq_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

endmodule
