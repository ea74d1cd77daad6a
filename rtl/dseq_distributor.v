module dseq_distributor (
  input clk,
  input rst,
  input mbist_lock,
  input cmd_in_valid,
  output cmd_in_ready,
  input [127:0] cmd_in_data,
  input [127:0] cmd_in_next_data,
  input [1:0] cmd_in_count,
  input hdr_in_valid,
  output hdr_in_ready,
  input [127:0] hdr_in_data,
  input [127:0] hdr_in_next_data,
  input [1:0] hdr_in_count,
  output p0_ev_valid,
  output [151:0] p0_ev_data,
  output p1_ev_valid,
  output [151:0] p1_ev_data,
  input p0_slot_avail,
  input [5:0] p0_slot,
  output p0_slot_take,
  input p1_slot_avail,
  input [5:0] p1_slot,
  output p1_slot_take,
  input p0_r2t_pop,
  input p0_snack_pop,
  input p0_cpl_pop,
  input p1_r2t_pop,
  input p1_snack_pop,
  input p1_cpl_pop,
  input p0_r2t_credit,
  input p0_snack_credit,
  input p0_cpl_credit,
  input p1_r2t_credit,
  input p1_snack_credit,
  input p1_cpl_credit,
  input cpl_posted
);

  `include "dseq_defs.vh"

  reg [3:0] p0_r2t_count;
  reg [3:0] p0_snack_count;
  reg [4:0] p0_cpl_count;
  reg [3:0] p1_r2t_count;
  reg [3:0] p1_snack_count;
  reg [4:0] p1_cpl_count;
  reg [7:0] cpl_next;
  reg [8:0] cpl_outstanding;

  // credit check per pipeline
  wire p0_open = ~rst & ~mbist_lock & (p0_r2t_count != 4'd0) & (p0_snack_count != 4'd0) & (p0_cpl_count != 5'd0);
  wire p1_open = ~rst & ~mbist_lock & (p1_r2t_count != 4'd0) & (p1_snack_count != 4'd0) & (p1_cpl_count != 5'd0);

  // command decode
  wire [2:0] cmd_op = cmd_in_data[34:32];
  wire cmd_abort = cmd_op == OP_ABORT;
  wire cmd_reserved_clear = (cmd_in_data[63:38] == 26'd0) & (cmd_in_data[127:88] == 40'd0);
  wire cmd_moves_data = ((cmd_op == OP_READ) | (cmd_op == OP_WRITE)) & cmd_reserved_clear;

  // arbitration on one pipeline in the order of the port transfers. For each
  // word of the header buffer, head and tail, hdr_before counts the words of
  // the command buffer that the command port took at an earlier edge. A header
  // taken at the same edge as a command counts it as later, so it goes first.
  // A word waits for any older word of its pipeline in either buffer, also one
  // queued behind the other pipeline's word.
  reg [1:0] hdr_before_head;
  reg [1:0] hdr_before_tail;

  wire hdr_pipe = hdr_in_data[4];
  wire cmd_pipe = cmd_in_data[0];
  wire hdr_next_pipe = hdr_in_next_data[4];
  wire cmd_next_pipe = cmd_in_next_data[0];
  wire cmd_next_abort = cmd_in_next_data[34:32] == OP_ABORT;
  wire same_pipe = hdr_pipe == cmd_pipe;
  wire cpl_room = ~cpl_outstanding[8];
  wire cmd_room = cmd_abort | cpl_room;
  wire hdr_wants = hdr_in_valid & (hdr_pipe ? p1_open : p0_open);
  wire cmd_wants = cmd_in_valid & (cmd_pipe ? p1_open : p0_open) & cmd_room;

  // a command that waits only for completion room, which the peer rules
  // never let happen, lets later headers of its pipeline pass
  wire hdr_after_cmd = (hdr_before_head != 2'd0) & same_pipe & cmd_room;
  wire hdr_after_next_cmd = (hdr_before_head == 2'd2) & (cmd_next_pipe == hdr_pipe) & (cmd_next_abort | cpl_room);
  wire cmd_after_hdr = hdr_in_valid & (hdr_before_head == 2'd0) & same_pipe;
  wire cmd_after_next_hdr = (hdr_in_count == 2'd2) & (hdr_before_tail == 2'd0) & (hdr_next_pipe == cmd_pipe);
  wire hdr_go = hdr_wants & ~hdr_after_cmd & ~hdr_after_next_cmd;
  wire cmd_go = cmd_wants & ~cmd_after_hdr & ~cmd_after_next_hdr;
  wire cmd_stamp = cmd_go & ~cmd_abort;

  // order of the buffered words after this edge
  wire [1:0] head_before_left = hdr_before_head - {1'b0, cmd_go & (hdr_before_head != 2'd0)};
  wire [1:0] tail_before_left = hdr_before_tail - {1'b0, cmd_go & (hdr_before_tail != 2'd0)};
  wire [1:0] entering_before = cmd_in_count - {1'b0, cmd_go};
  wire head_from_tail = (hdr_in_count == 2'd2) & hdr_go;
  wire head_from_port = (hdr_in_count == 2'd0) | ((hdr_in_count == 2'd1) & hdr_go);
  wire tail_kept = (hdr_in_count == 2'd2) & ~hdr_go;

  always @(posedge clk) begin
    if (rst) begin
      hdr_before_head <= 2'd0;
      hdr_before_tail <= 2'd0;
    end else begin
      if (head_from_tail)
        hdr_before_head <= tail_before_left;
      else if (head_from_port)
        hdr_before_head <= entering_before;
      else
        hdr_before_head <= head_before_left;
      if (tail_kept)
        hdr_before_tail <= tail_before_left;
      else
        hdr_before_tail <= entering_before;
    end
  end

  assign hdr_in_ready = hdr_go;
  assign cmd_in_ready = cmd_go;

  // bitmap slot
  wire cmd_slot_avail = cmd_pipe ? p1_slot_avail : p0_slot_avail;
  wire [5:0] cmd_slot = cmd_pipe ? p1_slot : p0_slot;
  wire cmd_has_slot = cmd_moves_data & cmd_slot_avail;

  assign p0_slot_take = cmd_go & ~cmd_pipe & cmd_has_slot;
  assign p1_slot_take = cmd_go & cmd_pipe & cmd_has_slot;

  // event records
  wire [151:0] cmd_event = {cmd_in_data[7:0], cmd_has_slot, cmd_slot, cpl_next, 1'b1, cmd_in_data};
  wire [151:0] hdr_event = {hdr_in_data[11:4], 1'b0, 6'd0, 8'd0, 1'b0, hdr_in_data};
  wire p0_hdr = hdr_go & ~hdr_pipe;
  wire p1_hdr = hdr_go & hdr_pipe;

  assign p0_ev_valid = p0_hdr | (cmd_go & ~cmd_pipe);
  assign p1_ev_valid = p1_hdr | (cmd_go & cmd_pipe);
  assign p0_ev_data = p0_hdr ? hdr_event : cmd_event;
  assign p1_ev_data = p1_hdr ? hdr_event : cmd_event;

  // credits
  always @(posedge clk) begin
    if (rst) begin
      p0_r2t_count <= R2T_QDEPTH;
      p0_snack_count <= SNACK_QDEPTH;
      p0_cpl_count <= CPL_QDEPTH;
      p1_r2t_count <= R2T_QDEPTH;
      p1_snack_count <= SNACK_QDEPTH;
      p1_cpl_count <= CPL_QDEPTH;
    end else begin
      p0_r2t_count <= p0_r2t_count + p0_r2t_pop + p0_r2t_credit - p0_ev_valid;
      p0_snack_count <= p0_snack_count + p0_snack_pop + p0_snack_credit - p0_ev_valid;
      p0_cpl_count <= p0_cpl_count + p0_cpl_pop + p0_cpl_credit - p0_ev_valid;
      p1_r2t_count <= p1_r2t_count + p1_r2t_pop + p1_r2t_credit - p1_ev_valid;
      p1_snack_count <= p1_snack_count + p1_snack_pop + p1_snack_credit - p1_ev_valid;
      p1_cpl_count <= p1_cpl_count + p1_cpl_pop + p1_cpl_credit - p1_ev_valid;
    end
  end

  // completion slots
  always @(posedge clk) begin
    if (rst) begin
      cpl_next <= 8'd0;
      cpl_outstanding <= 9'd0;
    end else begin
      cpl_next <= cpl_next + cmd_stamp;
      cpl_outstanding <= cpl_outstanding + cmd_stamp - cpl_posted;
    end
  end

endmodule
