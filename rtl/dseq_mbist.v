module dseq_mbist (
  input  wire        clk,
  input  wire        rst,

  input  wire        start,
  output wire        mbist_lock,
  output wire        done,
  output wire [14:0] cycles,

  output wire        bist_sel,
  output wire [7:0]  bist_addr,
  output wire        bist_we,
  output wire        bist_re,
  output wire        bist_pattern
);

  localparam IDLE = 3'd0;
  localparam RUN = 3'd1;
  localparam CHECK = 3'd2;
  localparam SETTLE = 3'd3;
  localparam FINISHED = 3'd4;

  // march elements
  localparam W0_UP = 3'd0;
  localparam R0W1_UP = 3'd1;
  localparam R1W0_UP = 3'd2;
  localparam R0W1_DOWN = 3'd3;
  localparam R1W0_DOWN = 3'd4;
  localparam R0_UP = 3'd5;

  // start edge
  wire start_sync;
  reg  start_seen;
  wire start_rise;

  dseq_sync u_start_sync (
    .clk (clk),
    .d   (start),
    .q   (start_sync)
  );

  // the reset value of 1 makes the first sample after reset the old value
  always @(posedge clk) begin
    if (rst)
      start_seen <= 1'b1;
    else
      start_seen <= start_sync;
  end

  assign start_rise = start_sync & ~start_seen;

  // sequencer
  reg  [2:0]  state;
  reg  [2:0]  element;
  reg         second_op;
  reg  [7:0]  addr;
  reg         lock;
  reg  [14:0] count;
  wire        single_op;
  wire        descending;
  wire        last_op_of_word;
  wire        last_word;
  wire [7:0]  next_addr;

  assign single_op = (element == W0_UP) | (element == R0_UP);
  assign descending = (element == R0W1_DOWN) | (element == R1W0_DOWN);
  assign last_op_of_word = single_op | second_op;
  assign last_word = descending ? (addr == 8'h00) : (addr == 8'hff);
  assign next_addr = descending ? addr - 8'd1 : addr + 8'd1;

  always @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      element <= W0_UP;
      second_op <= 1'b0;
      addr <= 8'h00;
    end else begin
      case (state)
        IDLE: begin
          if (start_rise)
            state <= RUN;
        end
        RUN: begin
          if (!last_op_of_word) begin
            second_op <= 1'b1;
          end else if (!last_word) begin
            second_op <= 1'b0;
            addr <= next_addr;
          end else if (element != R0_UP) begin
            // an element that keeps the direction starts from the wrapped address
            second_op <= 1'b0;
            element <= element + 3'd1;
            if ((element != R1W0_UP) && (element != R1W0_DOWN))
              addr <= next_addr;
          end else begin
            state <= CHECK;
          end
        end
        CHECK: begin
          state <= SETTLE;
        end
        SETTLE: begin
          state <= FINISHED;
        end
        default: begin
          state <= FINISHED;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (rst)
      lock <= 1'b0;
    else if (start_rise)
      lock <= 1'b1;
  end

  // run length, frozen a cycle before done
  always @(posedge clk) begin
    if (rst)
      count <= 15'd0;
    else if (((state == RUN) || (state == CHECK)) && (count != 15'h7fff))
      count <= count + 15'd1;
  end

  // operation decode
  reg pattern;

  always @(*) begin
    case (element)
      R0W1_UP: pattern = second_op;
      R1W0_UP: pattern = ~second_op;
      R0W1_DOWN: pattern = second_op;
      R1W0_DOWN: pattern = ~second_op;
      default: pattern = 1'b0;
    endcase
  end

  assign bist_sel = lock;
  assign bist_addr = addr;
  assign bist_we = (state == RUN) & (element != R0_UP) & (single_op | second_op);
  assign bist_re = (state == RUN) & (element != W0_UP) & ~second_op;
  assign bist_pattern = pattern;

  // Done crosses to the TAP through a synchronizer, so it comes from one flop
  // and not from a decode of the state, which could glitch.
  reg done_flag;

  always @(posedge clk) begin
    if (rst)
      done_flag <= 1'b0;
    else if (state == SETTLE)
      done_flag <= 1'b1;
  end

  assign mbist_lock = lock;
  assign done = done_flag;
  assign cycles = count;

endmodule
