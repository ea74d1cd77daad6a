module dseq_ram_2p #(
  parameter DEPTH = 128,
  parameter ADDR_W = (DEPTH > 64) ? 7 : 6
) (
  input  wire              clk,
  input  wire              rst,

  input  wire              ren,
  input  wire [ADDR_W-1:0] raddr,
  output wire [63:0]       rdata,
  input  wire              wen,
  input  wire [ADDR_W-1:0] waddr,
  input  wire [63:0]       wdata,

  input  wire              bist_sel,
  input  wire [7:0]        bist_addr,
  input  wire              bist_we,
  input  wire              bist_re,
  input  wire              bist_pattern,
  output wire              bist_fail
);

  // bist multiplexers
  wire              bist_in_range;
  wire              macro_ren;
  wire [ADDR_W-1:0] macro_raddr;
  wire              macro_wen;
  wire [ADDR_W-1:0] macro_waddr;
  wire [63:0]       macro_wdata;
  wire [63:0]       macro_wmask;

  assign bist_in_range = (bist_addr[7:ADDR_W] == {(8 - ADDR_W){1'b0}});
  assign macro_ren = bist_sel ? (bist_re & bist_in_range) : ren;
  assign macro_raddr = bist_sel ? bist_addr[ADDR_W-1:0] : raddr;
  assign macro_wen = bist_sel ? (bist_we & bist_in_range) : wen;
  assign macro_waddr = bist_sel ? bist_addr[ADDR_W-1:0] : waddr;
  assign macro_wdata = bist_sel ? {64{bist_pattern}} : wdata;
  assign macro_wmask = {64{1'b1}};

  generate
    if (DEPTH == 128) begin : g_macro
      fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .ren_in    (macro_ren),
        .raddr_in  (macro_raddr),
        .rdata_out (rdata),
        .wclk      (clk),
        .wen_in    (macro_wen),
        .waddr_in  (macro_waddr),
        .wdata_in  (macro_wdata),
        .wmask_in  (macro_wmask)
      );
    end else begin : g_macro
      fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .ren_in    (macro_ren),
        .raddr_in  (macro_raddr),
        .rdata_out (rdata),
        .wclk      (clk),
        .wen_in    (macro_wen),
        .waddr_in  (macro_waddr),
        .wdata_in  (macro_wdata),
        .wmask_in  (macro_wmask)
      );
    end
  endgenerate

  // read comparator
  reg check;
  reg expected;
  reg fail;

  always @(posedge clk) begin
    if (rst)
      check <= 1'b0;
    else
      check <= bist_sel & bist_re & bist_in_range;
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
