module dseq_session_params (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire         reg_req,
  input  wire [7:0]   reg_addr,
  input  wire         reg_write,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata,
  output wire         reg_error,
  output wire         core_alive,

  input  wire         mbist_lock,
  input  wire [7:0]   p0_count_inc,
  input  wire [7:0]   p1_count_inc,
  input  wire [8:0]   p0_active,
  input  wire [8:0]   p1_active,
  output wire [511:0] session_cfg
);

  localparam [31:0] ID_VALUE = 32'h4C445351;

  function [4:0] clamp_log2;
    input [4:0] value;
    begin
      if (value < 5'd9)
        clamp_log2 = 5'd9;
      else if (value > 5'd20)
        clamp_log2 = 5'd20;
      else
        clamp_log2 = value;
    end
  endfunction

  // request, armed only once req has been seen low after reset
  wire req_sync;
  reg  armed;
  reg  ack;
  reg  alive;
  wire serve;

  dseq_sync u_req_sync (
    .clk (clk),
    .d   (reg_req),
    .q   (req_sync)
  );

  assign serve = armed & req_sync & ~ack;

  always @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      ack <= 1'b0;
    end else if (!req_sync) begin
      armed <= 1'b1;
      ack <= 1'b0;
    end else if (serve) begin
      ack <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst)
      alive <= 1'b0;
    else
      alive <= 1'b1;
  end

  // address decode
  wire is_id;
  wire is_status;
  wire is_session;
  wire is_counter;
  wire access_error;
  wire write_strobe;

  assign is_id = (reg_addr == 8'h00);
  assign is_status = (reg_addr == 8'h01);
  assign is_session = (reg_addr[7:4] == 4'h1);
  assign is_counter = (reg_addr[7:4] == 4'h2);
  assign access_error = mbist_lock | (reg_write ? ~(is_session | is_counter) : ~(is_id | is_status | is_session | is_counter));
  assign write_strobe = serve & reg_write & ~access_error;

  // sessions
  wire [255:0] len_words;
  wire [255:0] burst_words;

  // The session and counter registers load only in reset, on a served access
  // or on an event, so their clocks run only then.
  wire session_clk;

  dseq_clock_gate u_session_gate (
    .clk         (clk),
    .enable      (rst | serve),
    .test_enable (scan_en),
    .gated_clk   (session_clk)
  );

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_session
      reg [4:0]  t_log2;
      reg [4:0]  i_log2;
      reg        enable;
      reg [19:0] burst;

      always @(posedge session_clk) begin
        if (rst) begin
          t_log2 <= 5'd0;
          i_log2 <= 5'd0;
          enable <= 1'b0;
        end else if (write_strobe && (reg_addr == 8'h10 + 2 * s)) begin
          t_log2 <= reg_wdata[4:0];
          i_log2 <= reg_wdata[12:8];
          enable <= reg_wdata[31];
        end
      end

      always @(posedge session_clk) begin
        if (rst)
          burst <= 20'd0;
        else if (write_strobe && (reg_addr == 8'h11 + 2 * s))
          burst <= reg_wdata[19:0];
      end

      assign len_words[32 * s +: 32] = {enable, 18'd0, i_log2, 3'd0, t_log2};
      assign burst_words[32 * s +: 32] = {12'd0, burst};
      assign session_cfg[64 * s +: 64] = {12'd0, burst, enable, 18'd0, clamp_log2(i_log2), 3'd0, clamp_log2(t_log2)};
    end
  endgenerate

  // event counters
  wire [15:0]  increments;
  wire [255:0] counter_words;

  assign increments = {p1_count_inc, p0_count_inc};

  genvar k;
  generate
    for (k = 0; k < 16; k = k + 1) begin : g_counter
      reg [15:0] count;
      wire       count_clk;

      dseq_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (rst | serve | increments[k]),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
      );

      always @(posedge count_clk) begin
        if (rst)
          count <= 16'd0;
        else if (write_strobe && (reg_addr == 8'h20 + k))
          count <= 16'd0;
        else if (increments[k] && (count != 16'hffff))
          count <= count + 16'd1;
      end

      assign counter_words[16 * k +: 16] = count;
    end
  endgenerate

  // read multiplexer
  wire [31:0] status_word;
  reg  [31:0] read_value;

  assign status_word = {6'd0, p1_active, p0_active, 6'd0, mbist_lock, alive};

  always @(*) begin
    if (is_id)
      read_value = ID_VALUE;
    else if (is_status)
      read_value = status_word;
    else if (is_session && reg_addr[0])
      read_value = burst_words[32 * reg_addr[3:1] +: 32];
    else if (is_session)
      read_value = len_words[32 * reg_addr[3:1] +: 32];
    else
      read_value = {16'd0, counter_words[16 * reg_addr[3:0] +: 16]};
  end

  // answer registers, held for the ring side while ack is high
  wire        answer_clk;
  reg  [31:0] answer_data;
  reg         answer_error;

  dseq_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (serve),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always @(posedge answer_clk) begin
    answer_data <= (access_error | reg_write) ? 32'd0 : read_value;
    answer_error <= access_error;
  end

  assign reg_ack = ack;
  assign reg_rdata = answer_data;
  assign reg_error = answer_error;
  assign core_alive = alive;

endmodule
