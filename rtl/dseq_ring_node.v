module dseq_ring_node (
  input  wire        ring_clk,
  input  wire        ring_rst,
  input  wire        scan_en,

  input  wire        ring_in_valid,
  input  wire [47:0] ring_in_data,
  output wire        ring_out_valid,
  output wire [47:0] ring_out_data,

  output wire        reg_req,
  output wire [7:0]  reg_addr,
  output wire        reg_write,
  output wire [31:0] reg_wdata,
  input  wire        reg_ack,
  input  wire [31:0] reg_rdata,
  input  wire        reg_error,
  input  wire        core_alive,
  input  wire        mbist_lock
);

  localparam [1:0] OP_ENUMERATE = 2'd0;
  localparam [1:0] OP_READ = 2'd1;
  localparam [1:0] OP_WRITE = 2'd2;
  localparam [1:0] OP_ANSWER = 2'd3;

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] PENDING = 2'd1;
  localparam [1:0] REQUEST = 2'd2;
  localparam [1:0] ANSWER = 2'd3;

  // core levels
  wire ack_sync;
  wire alive_sync;
  wire lock_sync;

  dseq_sync u_ack_sync (
    .clk (ring_clk),
    .d   (reg_ack),
    .q   (ack_sync)
  );

  dseq_sync u_alive_sync (
    .clk (ring_clk),
    .d   (core_alive),
    .q   (alive_sync)
  );

  dseq_sync u_lock_sync (
    .clk (ring_clk),
    .d   (mbist_lock),
    .q   (lock_sync)
  );

  // packet fields
  wire [1:0] in_op;
  wire [4:0] in_node;
  wire       in_enumerate;
  wire       in_access;

  assign in_op = ring_in_data[47:46];
  assign in_node = ring_in_data[44:40];
  assign in_enumerate = ring_in_valid & (in_op == OP_ENUMERATE);
  assign in_access = ring_in_valid & ((in_op == OP_READ) | (in_op == OP_WRITE));

  // node id
  reg [4:0] node_id;
  reg       enumerated;

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      node_id <= 5'd0;
      enumerated <= 1'b0;
    end else if (in_enumerate) begin
      node_id <= in_node;
      enumerated <= 1'b1;
    end
  end

  // access control
  reg  [1:0] state;
  reg        req;
  wire       take;
  wire       refuse;
  wire       capture;
  wire       send;

  assign take = (state == IDLE) & enumerated & in_access & (in_node == node_id);
  assign refuse = ~alive_sync | lock_sync;
  assign capture = ((state == PENDING) & ~ack_sync & refuse) | ((state == REQUEST) & (ack_sync | ~alive_sync));
  assign send = (state == ANSWER) & ~ring_in_valid;

  // a core reset during an access is answered with an error, and the next
  // request waits for ack low. the core side ignores a request that is still
  // high when its own reset ends until it has seen it low, so a request given
  // up here is never served late
  always @(posedge ring_clk) begin
    if (ring_rst) begin
      state <= IDLE;
      req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take)
            state <= PENDING;
        end
        PENDING: begin
          if (!ack_sync && refuse) begin
            state <= ANSWER;
          end else if (!ack_sync) begin
            state <= REQUEST;
            req <= 1'b1;
          end
        end
        REQUEST: begin
          if (ack_sync || !alive_sync) begin
            state <= ANSWER;
            req <= 1'b0;
          end
        end
        default: begin
          if (send)
            state <= IDLE;
        end
      endcase
    end
  end

  // access and answer registers
  wire        access_enable;
  wire        access_clk;
  wire        core_error;
  reg  [4:0]  access_node;
  reg  [7:0]  access_addr;
  reg         access_write;
  reg  [31:0] access_data;
  reg         answer_error;

  assign access_enable = ~ring_rst & (take | capture);
  assign core_error = (state == PENDING) | ~ack_sync | ~alive_sync | reg_error;

  dseq_clock_gate u_access_gate (
    .clk         (ring_clk),
    .enable      (access_enable),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always @(posedge access_clk) begin
    if (take) begin
      access_node <= in_node;
      access_addr <= ring_in_data[39:32];
      access_write <= (in_op == OP_WRITE);
      access_data <= ring_in_data[31:0];
      answer_error <= 1'b0;
    end else begin
      answer_error <= core_error;
      if (!access_write)
        access_data <= core_error ? 32'd0 : reg_rdata;
    end
  end

  assign reg_req = req;
  assign reg_addr = access_addr;
  assign reg_write = access_write;
  assign reg_wdata = access_data;

  // ring output
  reg         out_valid;
  reg  [47:0] out_data;
  wire        out_enable;
  wire        out_clk;

  always @(posedge ring_clk) begin
    if (ring_rst)
      out_valid <= 1'b0;
    else if (ring_in_valid)
      out_valid <= ~take;
    else
      out_valid <= send;
  end

  assign out_enable = ring_in_valid | send;

  dseq_clock_gate u_out_gate (
    .clk         (ring_clk),
    .enable      (out_enable),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk) begin
    if (in_enumerate)
      out_data <= {ring_in_data[47:45], in_node + 5'd1, ring_in_data[39:0]};
    else if (ring_in_valid)
      out_data <= ring_in_data;
    else
      out_data <= {OP_ANSWER, answer_error, access_node, access_addr, access_data};
  end

  assign ring_out_valid = out_valid;
  assign ring_out_data = out_data;

endmodule
