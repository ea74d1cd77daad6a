module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        logic [63:0] read_word;
        read_word = mem[addr_in];
        if (dseq_sram_fault_pkg::fault_macro == 2)
          read_word[dseq_sram_fault_pkg::fault_bit] = dseq_sram_fault_pkg::fault_value[0];
        rd_out <= read_word;
      end
    end
  end

endmodule
