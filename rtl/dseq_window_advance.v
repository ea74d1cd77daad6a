module dseq_window_advance (
  input [127:0] window,
  input [6:0] position,
  output [127:0] cleared,
  output [127:0] run,
  output [6:0] first_clear,
  output wrap
);

  // position decode
  wire [127:0] below;
  wire [127:0] upto;

  genvar i;
  genvar k;

  generate
    for (i = 0; i < 128; i = i + 1) begin : decode
      assign below[i] = i < position;
      assign upto[i] = i <= position;
    end
  endgenerate

  // run of set bits from position
  // The lower half is the window with the bits up to position forced set and the upper half the
  // bits below position, so one prefix AND over 256 bits follows the run across the wrap.
  wire [255:0] chain_in = {window & below, window | upto};
  wire [256*9-1:0] chain;

  assign chain[255:0] = chain_in;

  generate
    for (k = 0; k < 8; k = k + 1) begin : level
      for (i = 0; i < 256; i = i + 1) begin : node
        if (((i >> k) % 2) == 1) begin : combine
          assign chain[256*(k+1)+i] = chain[256*k+i] & chain[256*k+((i >> k) << k)-1];
        end else begin : pass
          assign chain[256*(k+1)+i] = chain[256*k+i];
        end
      end
    end
  endgenerate

  wire [255:0] prefix = chain[256*9-1:256*8];
  wire [127:0] low_run = prefix[127:0] & ~below;
  wire [127:0] high_run = prefix[255:128];

  assign wrap = prefix[127];
  assign run = low_run | high_run;
  assign cleared = window & ~run;

  // first clear bit after the run
  wire [255:0] stop = ~chain_in & {prefix[254:0], 1'b1};
  wire [127:0] stop_any = stop[127:0] | stop[255:128];
  reg [6:0] stop_index;
  integer j;

  always @* begin
    stop_index = 7'd0;
    for (j = 0; j < 128; j = j + 1) begin
      if (stop_any[j])
        stop_index = stop_index | j[6:0];
    end
  end

  assign first_clear = stop_index;

endmodule
