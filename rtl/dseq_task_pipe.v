module dseq_task_pipe (
  input clk,
  input rst,
  input scan_en,
  input ev_valid,
  input [151:0] ev_data,
  input [511:0] session_cfg,
  output st_ren,
  output [6:0] st_raddr,
  input [127:0] st_rdata,
  output st_wen,
  output [6:0] st_waddr,
  output [127:0] st_wdata,
  output bm_ren,
  output [5:0] bm_raddr,
  input [127:0] bm_rdata,
  output bm_wen,
  output [5:0] bm_waddr,
  output [127:0] bm_wdata,
  output reg r2t_valid,
  output reg [127:0] r2t_entry,
  output reg snack_valid,
  output reg [63:0] snack_entry,
  output reg cpl_valid,
  output reg [7:0] cpl_slot,
  output reg [51:0] cpl_entry,
  output reg end_valid,
  output reg [7:0] end_tag,
  output reg slot_free_valid,
  output reg [5:0] slot_free,
  output reg r2t_credit,
  output reg snack_credit,
  output reg cpl_credit,
  output reg [7:0] count_inc,
  output reg [8:0] active
);

  `include "dseq_defs.vh"

  // task state as carried by the stages
  localparam WS_V = 0;
  localparam WS_ITTH = 1;
  localparam WS_DIR = 25;
  localparam WS_HELD = 27;
  localparam WS_SESS = 28;
  localparam WS_CSLOT = 31;
  localparam WS_BSLOT = 39;
  localparam WS_EDTL = 45;
  localparam WS_BASE = 69;
  localparam WS_NEXT = 85;
  localparam WS_EXP = 101;
  localparam WS_HSTATUS = 117;
  localparam WS_HRESP = 125;
  localparam WS_BOFF = 133;
  localparam WS_BLEN = 157;
  localparam WS_OPEN = 177;
  localparam WS_W = 178;

  // stage registers
  reg e0_valid;
  reg [151:0] e0_ev;
  reg e1_valid;
  reg [151:0] e1_ev;
  reg e2_valid;
  reg [151:0] e2_ev;
  reg [WS_W-1:0] e2_ws;
  reg [30:0] e2_cmd_cfg;
  reg e2_hdr_bad;
  reg e2_cmd_bad;
  reg [4:0] e2_read_tlog;
  reg e2_read_itth;
  reg e2_read_datain;
  reg e2_read_r2t;
  reg [4:0] e2_open_tlog;
  reg e2_open_itth;
  reg e2_open_datain;
  reg e2_open_r2t;
  reg e2_read_in_burst;
  reg [6:0] e2_read_first_pdu;
  reg e2_ahead_in_burst;
  reg [6:0] e2_ahead_first_pdu;
  reg [7:0] e2_next_rel;
  reg fwd1;
  reg fwd2;
  reg e3_valid;
  reg [151:0] e3_ev;
  reg [WS_W-1:0] e3_ws;
  reg [127:0] e3_bm;
  reg e3_newtask;
  reg e3_new_burst;
  reg e3_end;
  reg e3_st_we;
  reg e3_bm_we;
  reg e3_push_r2t;
  reg [6:0] e3_r2t_dsn;
  reg [4:0] e3_r2t_tlog;
  reg e3_push_snack;
  reg [15:0] e3_snack_beg;
  reg [15:0] e3_snack_run;
  reg e3_push_cpl;
  reg [2:0] e3_cpl_code;
  reg [7:0] e3_cpl_status;
  reg [7:0] e3_cpl_resp;
  reg e3_cpl_read;
  reg [7:0] e3_cpl_slot;
  reg e3_free;
  reg [5:0] e3_free_slot;
  reg [7:0] e3_count;
  reg e4_valid;
  reg [7:0] e4_tag;
  reg [WS_W-1:0] e4_ws;
  reg [127:0] e4_bm;
  reg [127:0] task_valid;

  wire [7:0] e0_tag = e0_ev[EV_TAG_LSB +: 8];
  wire [7:0] e1_tag = e1_ev[EV_TAG_LSB +: 8];
  wire [7:0] e2_tag = e2_ev[EV_TAG_LSB +: 8];
  wire [7:0] e3_tag = e3_ev[EV_TAG_LSB +: 8];

  // stage valids
  always @(posedge clk) begin
    if (rst) begin
      e0_valid <= 1'b0;
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      e4_valid <= 1'b0;
    end else begin
      e0_valid <= ev_valid;
      e1_valid <= e0_valid;
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
      e4_valid <= e3_valid;
    end
  end

  // stage clock gates
  wire e0_clk;
  wire e1_clk;
  wire e2_clk;
  wire e3_clk;
  wire e4_clk;

  dseq_clock_gate e0_gate (
    .clk(clk),
    .enable(ev_valid),
    .test_enable(scan_en),
    .gated_clk(e0_clk)
  );

  dseq_clock_gate e1_gate (
    .clk(clk),
    .enable(e0_valid),
    .test_enable(scan_en),
    .gated_clk(e1_clk)
  );

  dseq_clock_gate e2_gate (
    .clk(clk),
    .enable(e1_valid),
    .test_enable(scan_en),
    .gated_clk(e2_clk)
  );

  dseq_clock_gate e3_gate (
    .clk(clk),
    .enable(e2_valid),
    .test_enable(scan_en),
    .gated_clk(e3_clk)
  );

  dseq_clock_gate e4_gate (
    .clk(clk),
    .enable(e3_valid),
    .test_enable(scan_en),
    .gated_clk(e4_clk)
  );

  // e0: event register, task state read
  always @(posedge e0_clk) begin
    e0_ev <= ev_data;
  end

  assign st_ren = e0_valid;
  assign st_raddr = e0_tag[7:1];

  always @(posedge e1_clk) begin
    e1_ev <= e0_ev;
  end

  // e1: task state from the macro
  wire [1:0] m_mode = st_rdata[ST_MODE_LSB +: 2];
  wire m_held = m_mode == MODE_HELD;
  wire [1:0] m_dir = m_held ? MODE_READ : m_mode;
  wire [15:0] m_exp = st_rdata[ST_EXP_LSB +: 16];
  wire [15:0] m_next = st_rdata[ST_NEXT_LSB +: 16];
  wire m_v = task_valid[e1_tag[7:1]];

  wire [WS_W-1:0] m_ws = {
    st_rdata[ST_OPEN_BIT],
    st_rdata[ST_BLEN_LSB +: 20],
    st_rdata[ST_BOFF_LSB +: 24],
    st_rdata[ST_RESPONSE_LSB +: 8],
    st_rdata[ST_STATUS_LSB +: 8],
    m_exp,
    m_next,
    st_rdata[ST_BASE_LSB +: 16],
    st_rdata[ST_EDTL_LSB +: 24],
    st_rdata[ST_BSLOT_LSB +: 6],
    st_rdata[ST_CSLOT_LSB +: 8],
    st_rdata[ST_SESSION_LSB +: 3],
    m_held,
    m_dir,
    st_rdata[ST_ITTH_LSB +: 24],
    m_v
  };

  // e1: forwarding from events two and three ahead
  // A write at the end of e3 and a read at the end of e0 can meet on one edge, and the macros'
  // read-during-write data is undefined, so state always comes from e3 or e4 when their tag matches.
  wire hit_e2 = e2_valid & (e2_tag == e1_tag);
  wire hit_e3 = e3_valid & (e3_tag == e1_tag);
  wire hit_e4 = e4_valid & (e4_tag == e1_tag);
  wire [WS_W-1:0] f_ws = hit_e3 ? e3_ws : (hit_e4 ? e4_ws : m_ws);
  wire [7:0] f_next_rel = (hit_e3 | hit_e4 | ~m_held) ? 8'd0 : st_rdata[ST_NEXT_REL_LSB +: 8];

  // Every event reads the bitmap, because its e3 copy is forwarded to the next event of the task.
  assign bm_ren = e1_valid;
  assign bm_raddr = f_ws[WS_BSLOT +: 6];

  // e1: session lookup
  wire [63:0] task_session = session_cfg[f_ws[WS_SESS +: 3]*64 +: 64];
  wire [63:0] cmd_session = session_cfg[e1_ev[37:35]*64 +: 64];
  wire [29:0] task_cfg = {task_session[51:32], task_session[12:8], task_session[4:0]};
  wire [30:0] cmd_cfg = {cmd_session[31], cmd_session[51:32], cmd_session[12:8], cmd_session[4:0]};

  // e1: checks that need no task state
  wire [127:0] d1 = e1_ev[127:0];
  wire [1:0] d1_type = d1[1:0];
  wire d1_reserved_common = d1[3] | (d1[127:116] != 12'd0) | ((d1_type != HDR_R2T) & d1[2]);
  wire d1_reserved_type = ((d1_type == HDR_DATAIN) & (d1[67:52] != 16'd0)) | ((d1_type == HDR_RESP) & ((d1[67:52] != 16'd0) | (d1[91:84] != 8'd0) | (d1[115:92] != 24'd0)));
  wire d1_hdr_bad = (d1_type == 2'd3) | d1_reserved_common | d1_reserved_type;
  wire [2:0] d1_op = d1[34:32];
  wire d1_op_bad = (d1_op == OP_BIDI) | (d1_op > OP_ABORT);
  wire d1_cmd_bad = (d1[63:38] != 26'd0) | (d1[127:88] != 40'd0) | d1_op_bad;
  wire [23:0] d1_itth = e1_ev[EV_COMMAND_BIT] ? d1[31:8] : d1[35:12];
  wire [23:0] d1_offset = d1[91:68];
  wire [23:0] d1_length = d1[115:92];
  wire [23:0] d1_length_m1 = d1_length - 24'd1;
  wire [24:0] d1_offset_end = {1'b0, d1_offset} + {1'b0, d1_length};

  // e1: ranges for both possible task states
  // The command one ahead may open the task in this cycle, so each range is checked against the
  // task as read and against the command's task, and e2 only selects.
  wire read_itth;
  wire read_datain;
  wire read_r2t;
  wire open_itth;
  wire open_datain;
  wire open_r2t;

  dseq_task_check read_check (
    .event_itth(d1_itth),
    .datasn(d1[51:36]),
    .offset(d1_offset),
    .length(d1_length),
    .length_m1(d1_length_m1),
    .offset_end(d1_offset_end),
    .task_itth(f_ws[WS_ITTH +: 24]),
    .edtl(f_ws[WS_EDTL +: 24]),
    .tlog(task_cfg[4:0]),
    .ilog(task_cfg[9:5]),
    .max_burst(task_cfg[29:10]),
    .itth_match(read_itth),
    .datain_ok(read_datain),
    .r2t_ok(read_r2t)
  );

  dseq_task_check open_check (
    .event_itth(d1_itth),
    .datasn(d1[51:36]),
    .offset(d1_offset),
    .length(d1_length),
    .length_m1(d1_length_m1),
    .offset_end(d1_offset_end),
    .task_itth(e2_ev[31:8]),
    .edtl(e2_ev[87:64]),
    .tlog(e2_cmd_cfg[4:0]),
    .ilog(e2_cmd_cfg[9:5]),
    .max_burst(e2_cmd_cfg[29:10]),
    .itth_match(open_itth),
    .datain_ok(open_datain),
    .r2t_ok(open_r2t)
  );

  // e1: recovery R2T for both possible bursts
  wire read_in_burst;
  wire [6:0] read_first_pdu;
  wire ahead_in_burst;
  wire [6:0] ahead_first_pdu;

  dseq_recovery_check read_burst (
    .offset(d1_offset),
    .length(d1_length),
    .offset_end(d1_offset_end),
    .burst_offset(f_ws[WS_BOFF +: 24]),
    .burst_length(f_ws[WS_BLEN +: 20]),
    .tlog(task_cfg[4:0]),
    .in_burst(read_in_burst),
    .first_pdu(read_first_pdu)
  );

  dseq_recovery_check ahead_burst (
    .offset(d1_offset),
    .length(d1_length),
    .offset_end(d1_offset_end),
    .burst_offset(e2_ev[91:68]),
    .burst_length(e2_ev[111:92]),
    .tlog(task_cfg[4:0]),
    .in_burst(ahead_in_burst),
    .first_pdu(ahead_first_pdu)
  );

  always @(posedge clk) begin
    fwd1 <= e1_valid & hit_e2;
    fwd2 <= e1_valid & hit_e3;
  end

  always @(posedge e2_clk) begin
    e2_ev <= e1_ev;
    e2_ws <= f_ws;
    e2_next_rel <= f_next_rel;
    e2_cmd_cfg <= cmd_cfg;
    e2_hdr_bad <= d1_hdr_bad;
    e2_cmd_bad <= d1_cmd_bad;
    e2_read_tlog <= task_cfg[4:0];
    e2_read_itth <= read_itth;
    e2_read_datain <= read_datain;
    e2_read_r2t <= read_r2t;
    e2_open_tlog <= e2_cmd_cfg[4:0];
    e2_open_itth <= open_itth;
    e2_open_datain <= open_datain;
    e2_open_r2t <= open_r2t;
    e2_read_in_burst <= read_in_burst;
    e2_read_first_pdu <= read_first_pdu;
    e2_ahead_in_burst <= ahead_in_burst;
    e2_ahead_first_pdu <= ahead_first_pdu;
  end

  // e2: forwarding select
  // The event one ahead is taken from e3. The path from e3 through the checks, the merge and the
  // window advance back into e3 is the one-cycle loop, so e2 selects results rather than operands.
  wire use_open = fwd1 & e3_newtask;
  wire use_ahead = fwd1 & e3_new_burst;

  wire itth_match = use_open ? e2_open_itth : e2_read_itth;
  wire datain_ok = use_open ? e2_open_datain : e2_read_datain;
  wire r2t_ok = use_open ? e2_open_r2t : e2_read_r2t;
  wire [4:0] tlog = use_open ? e2_open_tlog : e2_read_tlog;
  wire rec_in_burst = use_ahead ? e2_ahead_in_burst : e2_read_in_burst;
  wire [6:0] rec_first = use_ahead ? e2_ahead_first_pdu : e2_read_first_pdu;

  // a held Response keeps next as an offset above exp_datasn in the macro
  wire [15:0] e2_next = e2_ws[WS_NEXT +: 16] + {8'd0, e2_next_rel};
  wire [WS_W-1:0] e2_ws_full = {e2_ws[WS_W-1:WS_NEXT+16], e2_next, e2_ws[WS_NEXT-1:0]};
  wire [WS_W-1:0] s_ws = fwd1 ? e3_ws : e2_ws_full;
  wire [127:0] far_bm = fwd2 ? e4_bm : bm_rdata;
  wire [127:0] s_bm = fwd1 ? e3_bm : far_bm;

  wire s_v = s_ws[WS_V];
  wire [1:0] s_dir = s_ws[WS_DIR +: 2];
  wire s_held = s_ws[WS_HELD];
  wire [7:0] s_cslot = s_ws[WS_CSLOT +: 8];
  wire [5:0] s_bslot = s_ws[WS_BSLOT +: 6];
  wire [15:0] s_base = s_ws[WS_BASE +: 16];
  wire [15:0] s_next = s_ws[WS_NEXT +: 16];
  wire [15:0] s_exp = s_ws[WS_EXP +: 16];
  wire [7:0] s_hstatus = s_ws[WS_HSTATUS +: 8];
  wire s_open = s_ws[WS_OPEN];

  wire [127:0] d2 = e2_ev[127:0];
  wire is_cmd = e2_ev[EV_COMMAND_BIT];
  wire [1:0] h_type = d2[1:0];
  wire h_recovery = d2[2];
  wire [15:0] h_dsn = d2[51:36];
  wire [23:0] h_offset = d2[91:68];
  wire [23:0] h_length = d2[115:92];
  wire [7:0] h_status = d2[75:68];
  wire [7:0] h_resp = d2[83:76];
  wire [23:0] c_itth = d2[31:8];
  wire [2:0] c_op = d2[34:32];
  wire [2:0] c_sess = d2[37:35];
  wire [23:0] c_edtl = d2[87:64];
  wire [7:0] c_cslot = e2_ev[EV_CSLOT_LSB +: 8];
  wire [5:0] c_bslot = e2_ev[EV_BSLOT_LSB +: 6];
  wire c_has_slot = e2_ev[EV_HAS_SLOT_BIT];
  wire c_data = (c_op == OP_READ) | (c_op == OP_WRITE);

  // window compares, both sources
  wire near_below;
  wire near_in_window;
  wire near_at_base;
  wire near_from_next;
  wire near_above_next;
  wire near_exp_near;
  wire [15:0] near_base_gap;
  wire [15:0] near_next_gap;
  wire far_below;
  wire far_in_window;
  wire far_at_base;
  wire far_from_next;
  wire far_above_next;
  wire far_exp_near;
  wire [15:0] far_base_gap;
  wire [15:0] far_next_gap;

  dseq_window_compare near_compare (
    .datasn(h_dsn),
    .base(e3_ws[WS_BASE +: 16]),
    .next(e3_ws[WS_NEXT +: 16]),
    .exp(e3_ws[WS_EXP +: 16]),
    .below_base(near_below),
    .in_window(near_in_window),
    .at_base(near_at_base),
    .from_next(near_from_next),
    .above_next(near_above_next),
    .exp_near(near_exp_near),
    .base_gap(near_base_gap),
    .next_gap(near_next_gap)
  );

  dseq_window_compare far_compare (
    .datasn(h_dsn),
    .base(e2_ws[WS_BASE +: 16]),
    .next(e2_next),
    .exp(e2_ws[WS_EXP +: 16]),
    .below_base(far_below),
    .in_window(far_in_window),
    .at_base(far_at_base),
    .from_next(far_from_next),
    .above_next(far_above_next),
    .exp_near(far_exp_near),
    .base_gap(far_base_gap),
    .next_gap(far_next_gap)
  );

  wire below_base = fwd1 ? near_below : far_below;
  wire in_window = fwd1 ? near_in_window : far_in_window;
  wire at_base = fwd1 ? near_at_base : far_at_base;
  wire from_next = fwd1 ? near_from_next : far_from_next;
  wire above_next = fwd1 ? near_above_next : far_above_next;
  wire exp_near = fwd1 ? near_exp_near : far_exp_near;
  wire [15:0] base_gap = fwd1 ? near_base_gap : far_base_gap;
  wire [15:0] next_gap = fwd1 ? near_next_gap : far_next_gap;
  wire bit_set = fwd1 ? e3_bm[h_dsn[6:0]] : far_bm[h_dsn[6:0]];

  // window advance
  wire [127:0] adv_bm;
  wire [127:0] adv_run;
  wire [6:0] adv_first;
  wire adv_wrap;

  dseq_window_advance advance (
    .window(s_bm),
    .position(h_dsn[6:0]),
    .cleared(adv_bm),
    .run(adv_run),
    .first_clear(adv_first),
    .wrap(adv_wrap)
  );

  // held Response, base reaches exp_datasn when the run covers exp_datasn - 1
  wire [6:0] exp_last = s_exp[6:0] - 7'd1;
  wire [127:0] exp_bit = {127'd0, 1'b1} << exp_last;
  wire reached = exp_near & ((adv_run & exp_bit) != 128'd0);
  wire [8:0] base_page = s_base[15:7] + {8'd0, adv_wrap};
  wire [15:0] adv_base = {base_page, adv_first};
  wire [127:0] dsn_bit = {127'd0, 1'b1} << h_dsn[6:0];

  // e2: commands
  wire is_abort = is_cmd & (c_op == OP_ABORT);
  wire cmd_new = is_cmd & ~is_abort;
  wire abort_hit = is_abort & s_v & itth_match;
  wire cmd_refused = cmd_new & (e2_cmd_bad | ~e2_cmd_cfg[30] | s_v);
  wire cmd_busy = cmd_new & ~cmd_refused & c_data & ~c_has_slot;
  wire cmd_open = cmd_new & ~cmd_refused & ~cmd_busy;

  // e2: headers
  wire is_r2t = ~is_cmd & (h_type == HDR_R2T);
  wire is_datain = ~is_cmd & (h_type == HDR_DATAIN);
  wire is_resp = ~is_cmd & (h_type == HDR_RESP);
  wire hdr_live = ~is_cmd & ~e2_hdr_bad & s_v & itth_match;
  wire wrong_dir = (is_r2t & (s_dir != MODE_WRITE)) | (is_datain & (s_dir != MODE_READ));
  wire hdr_proto = hdr_live & wrong_dir;
  wire hdr_go = hdr_live & ~wrong_dir;
  wire r2t_new = hdr_go & is_r2t & ~h_recovery & r2t_ok;
  wire r2t_rec = hdr_go & is_r2t & h_recovery & s_open & rec_in_burst;
  wire r2t_range = hdr_go & is_r2t & ~r2t_new & ~r2t_rec;
  wire din_in = hdr_go & is_datain & datain_ok;
  wire din_range = hdr_go & is_datain & ~datain_ok;
  wire din_dup = din_in & (below_base | bit_set);
  wire din_window = din_in & ~below_base & ~bit_set & ~in_window;
  wire din_take = din_in & ~below_base & ~bit_set & in_window;
  wire din_advance = din_take & at_base;
  wire din_end = din_advance & s_held & reached;
  wire resp_read = hdr_go & is_resp & (s_dir == MODE_READ);
  wire exp_above = ~below_base & ~at_base;
  wire resp_end = (hdr_go & is_resp & (s_dir != MODE_READ)) | (resp_read & ~s_held & ~exp_above);
  wire resp_dup = resp_read & s_held;
  wire resp_hold = resp_read & ~s_held & exp_above;
  wire task_end = abort_hit | hdr_proto | din_end | resp_end;

  // e2: requests
  wire n_push_cpl = task_end | cmd_refused | cmd_busy;
  wire [2:0] n_cpl_code = is_abort ? CODE_ABORTED : (cmd_new ? ((e2_cmd_bad | ~e2_cmd_cfg[30] | s_v) ? CODE_REFUSED : CODE_BUSY) : (wrong_dir ? CODE_PROTOCOL : CODE_GOOD));
  wire [7:0] n_cpl_status = (is_cmd | wrong_dir) ? 8'd0 : (is_resp ? h_status : s_hstatus);
  wire [7:0] n_cpl_resp = (is_cmd | wrong_dir) ? 8'd0 : (is_resp ? h_resp : s_ws[WS_HRESP +: 8]);
  wire n_cpl_read = cmd_new ? (c_op == OP_READ) : (s_dir == MODE_READ);
  wire [7:0] n_cpl_slot = cmd_new ? c_cslot : s_cslot;
  wire n_free = (task_end & (s_dir != MODE_NODATA)) | (cmd_new & c_has_slot & ~cmd_open);
  wire [5:0] n_free_slot = cmd_new ? c_bslot : s_bslot;
  wire n_push_r2t = r2t_new | r2t_rec;
  wire [6:0] n_r2t_dsn = h_recovery ? rec_first : 7'd0;
  wire n_push_snack = (din_take & above_next) | resp_hold;
  wire [15:0] n_snack_beg = is_resp ? s_base : s_next;
  wire [15:0] n_snack_run = is_resp ? base_gap : next_gap;
  wire n_st_we = cmd_open | r2t_new | din_take | resp_hold;
  wire n_bm_we = (cmd_open & c_data) | din_take;

  wire [7:0] n_count;

  assign n_count[CNT_HDR_BAD] = ~is_cmd & e2_hdr_bad;
  assign n_count[CNT_HDR_IDLE] = ~is_cmd & ~e2_hdr_bad & ~s_v;
  assign n_count[CNT_HDR_STALE] = ~is_cmd & ~e2_hdr_bad & s_v & ~itth_match;
  assign n_count[CNT_HDR_RANGE] = r2t_range | din_range;
  assign n_count[CNT_DUP] = din_dup | resp_dup;
  assign n_count[CNT_WINDOW] = din_window;
  assign n_count[CNT_ABORT_MISS] = is_abort & ~abort_hit;
  assign n_count[CNT_BUSY] = cmd_busy;

  // e2: merge
  wire [WS_W-1:0] open_ws = {
    1'b0,
    20'd0,
    24'd0,
    8'd0,
    8'd0,
    16'd0,
    16'd0,
    16'd0,
    c_edtl,
    c_bslot,
    c_cslot,
    c_sess,
    1'b0,
    c_op[1:0],
    c_itth,
    1'b1
  };

  wire [15:0] n_base = din_advance ? adv_base : s_base;
  wire [15:0] n_next_datain = from_next ? h_dsn + 16'd1 : s_next;
  wire [15:0] n_next_resp = above_next ? h_dsn : s_next;
  wire [15:0] n_next = din_take ? n_next_datain : (resp_hold ? n_next_resp : s_next);
  wire n_held = s_held | resp_hold;
  wire [15:0] n_exp = resp_hold ? h_dsn : s_exp;
  wire [7:0] n_hstatus = resp_hold ? h_status : s_hstatus;
  wire [7:0] n_hresp = resp_hold ? h_resp : s_ws[WS_HRESP +: 8];
  wire [23:0] n_boff = r2t_new ? h_offset : s_ws[WS_BOFF +: 24];
  wire [19:0] n_blen = r2t_new ? h_length[19:0] : s_ws[WS_BLEN +: 20];
  wire n_open = s_open | r2t_new;
  wire n_v = s_v & ~task_end;

  wire [WS_W-1:0] task_ws = {
    n_open,
    n_blen,
    n_boff,
    n_hresp,
    n_hstatus,
    n_exp,
    n_next,
    n_base,
    s_ws[WS_EDTL +: 24],
    s_bslot,
    s_cslot,
    s_ws[WS_SESS +: 3],
    n_held,
    s_dir,
    s_ws[WS_ITTH +: 24],
    n_v
  };

  wire [WS_W-1:0] n_ws = cmd_open ? open_ws : task_ws;

  reg [127:0] n_bm;

  always @* begin
    if (cmd_open)
      n_bm = 128'd0;
    else if (din_advance)
      n_bm = adv_bm;
    else if (din_take)
      n_bm = s_bm | dsn_bit;
    else
      n_bm = s_bm;
  end

  always @(posedge e3_clk) begin
    e3_ev <= e2_ev;
    e3_ws <= n_ws;
    e3_bm <= n_bm;
    e3_newtask <= cmd_open;
    e3_new_burst <= r2t_new;
    e3_end <= task_end;
    e3_st_we <= n_st_we;
    e3_bm_we <= n_bm_we;
    e3_push_r2t <= n_push_r2t;
    e3_r2t_dsn <= n_r2t_dsn;
    e3_r2t_tlog <= tlog;
    e3_push_snack <= n_push_snack;
    e3_snack_beg <= n_snack_beg;
    e3_snack_run <= n_snack_run;
    e3_push_cpl <= n_push_cpl;
    e3_cpl_code <= n_cpl_code;
    e3_cpl_status <= n_cpl_status;
    e3_cpl_resp <= n_cpl_resp;
    e3_cpl_read <= n_cpl_read;
    e3_cpl_slot <= n_cpl_slot;
    e3_free <= n_free;
    e3_free_slot <= n_free_slot;
    e3_count <= n_count;
  end

  // e3: write-back
  wire [1:0] e3_dir = e3_ws[WS_DIR +: 2];
  wire e3_held = e3_ws[WS_HELD];
  wire [1:0] e3_mode = e3_held ? MODE_HELD : e3_dir;
  wire [15:0] e3_next = e3_ws[WS_NEXT +: 16];
  wire [15:0] e3_exp = e3_ws[WS_EXP +: 16];
  wire [7:0] e3_next_rel = e3_next[7:0] - e3_exp[7:0];

  wire [66:0] pack_common = {
    e3_ws[WS_EDTL +: 24],
    e3_ws[WS_BSLOT +: 6],
    e3_ws[WS_CSLOT +: 8],
    e3_ws[WS_SESS +: 3],
    e3_mode,
    e3_ws[WS_ITTH +: 24]
  };

  wire [60:0] pack_read = e3_held ? {5'd0, e3_ws[WS_HRESP +: 8], e3_ws[WS_HSTATUS +: 8], e3_next_rel, e3_exp, e3_ws[WS_BASE +: 16]} : {29'd0, e3_next, e3_ws[WS_BASE +: 16]};
  wire [60:0] pack_write = {16'd0, e3_ws[WS_OPEN], e3_ws[WS_BLEN +: 20], e3_ws[WS_BOFF +: 24]};
  wire [60:0] pack_tail = (e3_dir == MODE_WRITE) ? pack_write : ((e3_dir == MODE_READ) ? pack_read : 61'd0);

  assign st_wen = e3_valid & e3_st_we;
  assign st_waddr = e3_tag[7:1];
  assign st_wdata = {pack_tail, pack_common};
  assign bm_wen = e3_valid & e3_bm_we;
  assign bm_waddr = e3_ws[WS_BSLOT +: 6];
  assign bm_wdata = e3_bm;

  // task valid bits and active count
  always @(posedge clk) begin
    if (rst) begin
      task_valid <= 128'd0;
      active <= 9'd0;
    end else if (e3_valid) begin
      if (e3_newtask | e3_end)
        task_valid[e3_tag[7:1]] <= e3_newtask;
      active <= active + {8'd0, e3_newtask} - {8'd0, e3_end};
    end
  end

  // e4: forwarding copy
  always @(posedge e4_clk) begin
    e4_tag <= e3_tag;
    e4_ws <= e3_ws;
    e4_bm <= e3_bm;
  end

  // e4: requests to the back end
  wire r2t_clk;
  wire snack_clk;
  wire cpl_clk;

  dseq_clock_gate r2t_gate (
    .clk(clk),
    .enable(e3_valid & e3_push_r2t),
    .test_enable(scan_en),
    .gated_clk(r2t_clk)
  );

  dseq_clock_gate snack_gate (
    .clk(clk),
    .enable(e3_valid & e3_push_snack),
    .test_enable(scan_en),
    .gated_clk(snack_clk)
  );

  dseq_clock_gate cpl_gate (
    .clk(clk),
    .enable(e3_valid & e3_push_cpl),
    .test_enable(scan_en),
    .gated_clk(cpl_clk)
  );

  wire [127:0] d3 = e3_ev[127:0];
  wire [23:0] d3_itth = e3_ev[EV_COMMAND_BIT] ? d3[31:8] : d3[35:12];

  always @(posedge r2t_clk) begin
    r2t_entry <= {7'd0, d3[2], e3_r2t_tlog, e3_r2t_dsn, d3[111:92], d3[91:68], d3[67:36], d3[35:12], e3_tag};
  end

  always @(posedge snack_clk) begin
    snack_entry <= {e3_snack_run, e3_snack_beg, d3_itth, e3_tag};
  end

  always @(posedge cpl_clk) begin
    cpl_slot <= e3_cpl_slot;
    cpl_entry <= {e3_cpl_read, e3_cpl_resp, e3_cpl_status, e3_cpl_code, d3_itth, e3_tag};
  end

  always @(posedge clk) begin
    if (rst) begin
      r2t_valid <= 1'b0;
      snack_valid <= 1'b0;
      cpl_valid <= 1'b0;
      end_valid <= 1'b0;
      slot_free_valid <= 1'b0;
      r2t_credit <= 1'b0;
      snack_credit <= 1'b0;
      cpl_credit <= 1'b0;
      count_inc <= 8'd0;
    end else begin
      r2t_valid <= e3_valid & e3_push_r2t;
      snack_valid <= e3_valid & e3_push_snack;
      cpl_valid <= e3_valid & e3_push_cpl;
      end_valid <= e3_valid & e3_end;
      slot_free_valid <= e3_valid & e3_free;
      r2t_credit <= e3_valid & ~e3_push_r2t;
      snack_credit <= e3_valid & ~e3_push_snack;
      cpl_credit <= e3_valid & ~e3_push_cpl;
      count_inc <= e3_valid ? e3_count : 8'd0;
    end
  end

  always @(posedge clk) begin
    end_tag <= e3_tag;
    slot_free <= e3_free_slot;
  end

endmodule
