module dseq_ram_1p (
  input  wire        clk,
  input  wire        rst,

  input  wire        ce,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [63:0] wdata,
  output wire [63:0] rdata,

  input  wire        bist_sel,
  input  wire [7:0]  bist_addr,
  input  wire        bist_we,
  input  wire        bist_re,
  input  wire        bist_pattern,
  output wire        bist_fail
);

  // bist multiplexers
  wire        macro_ce;
  wire        macro_we;
  wire [7:0]  macro_addr;
  wire [63:0] macro_wdata;

  assign macro_ce = bist_sel ? (bist_re | bist_we) : ce;
  assign macro_we = bist_sel ? bist_we : we;
  assign macro_addr = bist_sel ? bist_addr : addr;
  assign macro_wdata = bist_sel ? {64{bist_pattern}} : wdata;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // read comparator
  reg check;
  reg expected;
  reg fail;

  always @(posedge clk) begin
    if (rst)
      check <= 1'b0;
    else
      check <= bist_sel & bist_re;
  end

  always @(posedge clk) begin
    expected <= bist_pattern;
  end

  always @(posedge clk) begin
    if (rst)
      fail <= 1'b0;
    else if (check && (rdata != {64{expected}}))
      fail <= 1'b1;
  end

  assign bist_fail = fail;

endmodule
