module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:63];

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      logic [63:0] read_word;
      read_word = mem[raddr_in];
      if (dseq_sram_fault_pkg::fault_macro == 1)
        read_word[dseq_sram_fault_pkg::fault_bit] = dseq_sram_fault_pkg::fault_value[0];
      rdata_out <= read_word;
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
