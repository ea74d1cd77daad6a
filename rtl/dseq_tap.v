module dseq_tap #(
  parameter [31:0] IDCODE = 32'h1D5E0001
) (
  input  wire        tck,
  input  wire        trst_n,
  input  wire        tms,
  input  wire        tdi,
  output wire        tdo,

  input  wire        scan_mode,
  input  wire        scan_en,
  input  wire        scan_in,
  output wire        scan_out,

  output wire        mbist_start,
  input  wire        mbist_done,
  input  wire [10:0] mbist_fail,
  input  wire [14:0] mbist_cycles
);

  // controller states
  localparam [3:0] EXIT2_DR = 4'h0;
  localparam [3:0] EXIT1_DR = 4'h1;
  localparam [3:0] SHIFT_DR = 4'h2;
  localparam [3:0] PAUSE_DR = 4'h3;
  localparam [3:0] SELECT_IR = 4'h4;
  localparam [3:0] UPDATE_DR = 4'h5;
  localparam [3:0] CAPTURE_DR = 4'h6;
  localparam [3:0] SELECT_DR = 4'h7;
  localparam [3:0] EXIT2_IR = 4'h8;
  localparam [3:0] EXIT1_IR = 4'h9;
  localparam [3:0] SHIFT_IR = 4'hA;
  localparam [3:0] PAUSE_IR = 4'hB;
  localparam [3:0] RUN_IDLE = 4'hC;
  localparam [3:0] UPDATE_IR = 4'hD;
  localparam [3:0] CAPTURE_IR = 4'hE;
  localparam [3:0] TEST_RESET = 4'hF;

  // instructions
  localparam [3:0] INSTR_IDCODE = 4'h1;
  localparam [3:0] INSTR_MBIST_CTRL = 4'h8;
  localparam [3:0] INSTR_MBIST_STATUS = 4'h9;

  // reset synchronizer
  wire       trst_gated_n;
  reg  [1:0] trst_sync;
  wire       tap_rst_n;
  reg        tdo_q;

  assign trst_gated_n = trst_n | scan_mode;

  // flops with asynchronous reset have no scan twin in the library, so they
  // carry their own scan multiplexers and form a segment from scan_in to
  // scan_out, headed by the falling-edge tdo flop
  always @(posedge tck or negedge trst_gated_n) begin
    if (!trst_gated_n)
      trst_sync <= 2'b00;
    else if (scan_en)
      trst_sync <= {trst_sync[0], tdo_q};
    else
      trst_sync <= {trst_sync[0], 1'b1};
  end

  assign tap_rst_n = trst_sync[1] | scan_mode;

  // controller
  reg [3:0] state;
  reg [3:0] state_next;

  always @(*) begin
    case (state)
      TEST_RESET: state_next = tms ? TEST_RESET : RUN_IDLE;
      RUN_IDLE: state_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_IR: state_next = tms ? TEST_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR : RUN_IDLE;
      default: state_next = TEST_RESET;
    endcase
  end

  always @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n)
      state <= TEST_RESET;
    else if (scan_en)
      state <= {state[2:0], trst_sync[1]};
    else
      state <= state_next;
  end

  // instruction register
  reg [3:0] ir_shift;
  reg [3:0] ir;

  always @(posedge tck) begin
    if (state == CAPTURE_IR)
      ir_shift <= INSTR_IDCODE;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  always @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n)
      ir <= INSTR_IDCODE;
    else if (scan_en)
      ir <= {ir[2:0], state[3]};
    else if (state == TEST_RESET)
      ir <= INSTR_IDCODE;
    else if (state == UPDATE_IR)
      ir <= ir_shift;
  end

  // mbist start
  reg        start;
  reg [31:0] dr;

  always @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n)
      start <= 1'b0;
    else if (scan_en)
      start <= ir[3];
    else if (state == TEST_RESET)
      start <= 1'b0;
    else if ((state == UPDATE_DR) && (ir == INSTR_MBIST_CTRL))
      start <= dr[0];
  end

  assign mbist_start = start;
  assign scan_out = start;

  // mbist status, qualified by the synchronized done
  wire        done_sync;
  wire [27:0] status;

  dseq_sync u_done_sync (
    .clk (tck),
    .d   (mbist_done),
    .q   (done_sync)
  );

  assign status = done_sync ? {mbist_cycles, mbist_fail, |mbist_fail, 1'b1} : 28'd0;

  // data registers
  reg  [31:0] dr_capture;
  reg  [31:0] dr_shifted;
  wire        dr_enable;
  wire        dr_clk;

  always @(*) begin
    case (ir)
      INSTR_IDCODE: dr_capture = IDCODE;
      INSTR_MBIST_STATUS: dr_capture = {4'd0, status};
      INSTR_MBIST_CTRL: dr_capture = {31'd0, start};
      default: dr_capture = 32'd0;
    endcase
  end

  always @(*) begin
    case (ir)
      INSTR_IDCODE: dr_shifted = {tdi, dr[31:1]};
      INSTR_MBIST_STATUS: dr_shifted = {dr[31:28], tdi, dr[27:1]};
      default: dr_shifted = {dr[31:1], tdi};
    endcase
  end

  assign dr_enable = (state == CAPTURE_DR) | (state == SHIFT_DR);

  dseq_clock_gate u_dr_gate (
    .clk         (tck),
    .enable      (dr_enable),
    .test_enable (scan_en),
    .gated_clk   (dr_clk)
  );

  always @(posedge dr_clk) begin
    if (state == CAPTURE_DR)
      dr <= dr_capture;
    else
      dr <= dr_shifted;
  end

  // tdo on the falling edge
  always @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n)
      tdo_q <= 1'b0;
    else if (scan_en)
      tdo_q <= scan_in;
    else if (state == SHIFT_DR)
      tdo_q <= dr[0];
    else if (state == SHIFT_IR)
      tdo_q <= ir_shift[0];
    else
      tdo_q <= 1'b0;
  end

  assign tdo = tdo_q;

endmodule
