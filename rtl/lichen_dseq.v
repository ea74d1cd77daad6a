module lichen_dseq (
    // core clock and reset
    input wire core_clk,
    input wire core_rst_n,

    // commands from the host queue
    input wire cmd_valid,
    output wire cmd_ready,
    input wire [127:0] cmd_data,

    // headers from the PDU parser
    input wire hdr_valid,
    output wire hdr_ready,
    input wire [127:0] hdr_data,

    // descriptors and SNACKs to the transmit engine
    output wire desc_valid,
    input wire desc_ready,
    output wire [127:0] desc_data,

    // completions to the host
    output wire cpl_valid,
    input wire cpl_ready,
    output wire [63:0] cpl_data,

    // register ring
    input wire ring_clk,
    input wire ring_rst_n,
    input wire ring_in_valid,
    input wire [47:0] ring_in_data,
    output wire ring_out_valid,
    output wire [47:0] ring_out_data,

    // test access port
    input wire tck,
    input wire trst_n,
    input wire tms,
    input wire tdi,
    output wire tdo,

    // scan
    input wire scan_mode,
    input wire scan_en,
    input wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    `include "dseq_defs.vh"

    // core reset tree
    wire core_rst;
    wire ring_rst;
    reg rst_cmd_skid;
    reg rst_hdr_skid;
    reg rst_distributor;
    reg rst_pool0;
    reg rst_pool1;
    reg rst_pipe0;
    reg rst_pipe1;
    reg rst_r2t_queue;
    reg rst_segmenter;
    reg rst_tx_arbiter;
    reg rst_status_seq;
    reg rst_session;
    reg rst_mbist;
    reg rst_ram;

    always @(posedge core_clk) begin
        rst_cmd_skid <= core_rst;
        rst_hdr_skid <= core_rst;
        rst_distributor <= core_rst;
        rst_pool0 <= core_rst;
        rst_pool1 <= core_rst;
        rst_pipe0 <= core_rst;
        rst_pipe1 <= core_rst;
        rst_r2t_queue <= core_rst;
        rst_segmenter <= core_rst;
        rst_tx_arbiter <= core_rst;
        rst_status_seq <= core_rst;
        rst_session <= core_rst;
        rst_mbist <= core_rst;
        rst_ram <= core_rst;
    end

    // shared wires
    wire mbist_lock;
    wire cpl_posted;
    wire [511:0] session_cfg;

    wire cmd_in_valid;
    wire cmd_in_ready;
    wire [127:0] cmd_in_data;
    wire [127:0] cmd_in_next_data;
    wire [1:0] cmd_in_count;
    wire hdr_in_valid;
    wire hdr_in_ready;
    wire [127:0] hdr_in_data;
    wire [127:0] hdr_in_next_data;
    wire [1:0] hdr_in_count;
    // pipeline 0
    wire p0_ev_valid;
    wire [151:0] p0_ev_data;
    wire p0_slot_avail;
    wire [5:0] p0_slot;
    wire p0_slot_take;
    wire p0_slot_free_valid;
    wire [5:0] p0_slot_free;
    wire p0_st_ren;
    wire [6:0] p0_st_raddr;
    wire [127:0] p0_st_rdata;
    wire p0_st_wen;
    wire [6:0] p0_st_waddr;
    wire [127:0] p0_st_wdata;
    wire p0_bm_ren;
    wire [5:0] p0_bm_raddr;
    wire [127:0] p0_bm_rdata;
    wire p0_bm_wen;
    wire [5:0] p0_bm_waddr;
    wire [127:0] p0_bm_wdata;
    wire p0_r2t_valid;
    wire [127:0] p0_r2t_entry;
    wire p0_snack_valid;
    wire [63:0] p0_snack_entry;
    wire p0_cpl_valid;
    wire [7:0] p0_cpl_slot;
    wire [51:0] p0_cpl_entry;
    wire p0_end_valid;
    wire [7:0] p0_end_tag;
    wire p0_r2t_credit;
    wire p0_snack_credit;
    wire p0_cpl_credit;
    wire p0_r2t_pop;
    wire p0_snack_pop;
    wire p0_cpl_pop;
    wire [7:0] p0_count_inc;
    wire [8:0] p0_active;
    // pipeline 1
    wire p1_ev_valid;
    wire [151:0] p1_ev_data;
    wire p1_slot_avail;
    wire [5:0] p1_slot;
    wire p1_slot_take;
    wire p1_slot_free_valid;
    wire [5:0] p1_slot_free;
    wire p1_st_ren;
    wire [6:0] p1_st_raddr;
    wire [127:0] p1_st_rdata;
    wire p1_st_wen;
    wire [6:0] p1_st_waddr;
    wire [127:0] p1_st_wdata;
    wire p1_bm_ren;
    wire [5:0] p1_bm_raddr;
    wire [127:0] p1_bm_rdata;
    wire p1_bm_wen;
    wire [5:0] p1_bm_waddr;
    wire [127:0] p1_bm_wdata;
    wire p1_r2t_valid;
    wire [127:0] p1_r2t_entry;
    wire p1_snack_valid;
    wire [63:0] p1_snack_entry;
    wire p1_cpl_valid;
    wire [7:0] p1_cpl_slot;
    wire [51:0] p1_cpl_entry;
    wire p1_end_valid;
    wire [7:0] p1_end_tag;
    wire p1_r2t_credit;
    wire p1_snack_credit;
    wire p1_cpl_credit;
    wire p1_r2t_pop;
    wire p1_snack_pop;
    wire p1_cpl_pop;
    wire [7:0] p1_count_inc;
    wire [8:0] p1_active;
    // input buffers
    dseq_skid u_cmd_skid (
        .clk(core_clk),
        .rst(rst_cmd_skid),
        .ready_rst(core_rst),
        .scan_en(scan_en),
        .mbist_lock(mbist_lock),
        .in_valid(cmd_valid),
        .in_ready(cmd_ready),
        .in_data(cmd_data),
        .out_valid(cmd_in_valid),
        .out_ready(cmd_in_ready),
        .out_data(cmd_in_data),
        .out_next_data(cmd_in_next_data),
        .out_count(cmd_in_count)
    );

    dseq_skid u_hdr_skid (
        .clk(core_clk),
        .rst(rst_hdr_skid),
        .ready_rst(core_rst),
        .scan_en(scan_en),
        .mbist_lock(mbist_lock),
        .in_valid(hdr_valid),
        .in_ready(hdr_ready),
        .in_data(hdr_data),
        .out_valid(hdr_in_valid),
        .out_ready(hdr_in_ready),
        .out_data(hdr_in_data),
        .out_next_data(hdr_in_next_data),
        .out_count(hdr_in_count)
    );

    // distributor
    dseq_distributor u_distributor (
        .clk(core_clk),
        .rst(rst_distributor),
        .mbist_lock(mbist_lock),
        .cmd_in_valid(cmd_in_valid),
        .cmd_in_ready(cmd_in_ready),
        .cmd_in_data(cmd_in_data),
        .cmd_in_next_data(cmd_in_next_data),
        .cmd_in_count(cmd_in_count),
        .hdr_in_valid(hdr_in_valid),
        .hdr_in_ready(hdr_in_ready),
        .hdr_in_data(hdr_in_data),
        .hdr_in_next_data(hdr_in_next_data),
        .hdr_in_count(hdr_in_count),
        .p0_ev_valid(p0_ev_valid),
        .p0_ev_data(p0_ev_data),
        .p1_ev_valid(p1_ev_valid),
        .p1_ev_data(p1_ev_data),
        .p0_slot_avail(p0_slot_avail),
        .p0_slot(p0_slot),
        .p0_slot_take(p0_slot_take),
        .p1_slot_avail(p1_slot_avail),
        .p1_slot(p1_slot),
        .p1_slot_take(p1_slot_take),
        .p0_r2t_pop(p0_r2t_pop),
        .p0_snack_pop(p0_snack_pop),
        .p0_cpl_pop(p0_cpl_pop),
        .p1_r2t_pop(p1_r2t_pop),
        .p1_snack_pop(p1_snack_pop),
        .p1_cpl_pop(p1_cpl_pop),
        .p0_r2t_credit(p0_r2t_credit),
        .p0_snack_credit(p0_snack_credit),
        .p0_cpl_credit(p0_cpl_credit),
        .p1_r2t_credit(p1_r2t_credit),
        .p1_snack_credit(p1_snack_credit),
        .p1_cpl_credit(p1_cpl_credit),
        .cpl_posted(cpl_posted)
    );

    // bitmap slots and task pipeline 0
    dseq_slot_pool u_pool0 (
        .clk(core_clk),
        .rst(rst_pool0),
        .take(p0_slot_take),
        .free_valid(p0_slot_free_valid),
        .free_slot(p0_slot_free),
        .avail(p0_slot_avail),
        .slot(p0_slot)
    );

    dseq_task_pipe u_pipe0 (
        .clk(core_clk),
        .rst(rst_pipe0),
        .scan_en(scan_en),
        .ev_valid(p0_ev_valid),
        .ev_data(p0_ev_data),
        .session_cfg(session_cfg),
        .st_ren(p0_st_ren),
        .st_raddr(p0_st_raddr),
        .st_rdata(p0_st_rdata),
        .st_wen(p0_st_wen),
        .st_waddr(p0_st_waddr),
        .st_wdata(p0_st_wdata),
        .bm_ren(p0_bm_ren),
        .bm_raddr(p0_bm_raddr),
        .bm_rdata(p0_bm_rdata),
        .bm_wen(p0_bm_wen),
        .bm_waddr(p0_bm_waddr),
        .bm_wdata(p0_bm_wdata),
        .r2t_valid(p0_r2t_valid),
        .r2t_entry(p0_r2t_entry),
        .snack_valid(p0_snack_valid),
        .snack_entry(p0_snack_entry),
        .cpl_valid(p0_cpl_valid),
        .cpl_slot(p0_cpl_slot),
        .cpl_entry(p0_cpl_entry),
        .end_valid(p0_end_valid),
        .end_tag(p0_end_tag),
        .slot_free_valid(p0_slot_free_valid),
        .slot_free(p0_slot_free),
        .r2t_credit(p0_r2t_credit),
        .snack_credit(p0_snack_credit),
        .cpl_credit(p0_cpl_credit),
        .count_inc(p0_count_inc),
        .active(p0_active)
    );

    // bitmap slots and task pipeline 1
    dseq_slot_pool u_pool1 (
        .clk(core_clk),
        .rst(rst_pool1),
        .take(p1_slot_take),
        .free_valid(p1_slot_free_valid),
        .free_slot(p1_slot_free),
        .avail(p1_slot_avail),
        .slot(p1_slot)
    );

    dseq_task_pipe u_pipe1 (
        .clk(core_clk),
        .rst(rst_pipe1),
        .scan_en(scan_en),
        .ev_valid(p1_ev_valid),
        .ev_data(p1_ev_data),
        .session_cfg(session_cfg),
        .st_ren(p1_st_ren),
        .st_raddr(p1_st_raddr),
        .st_rdata(p1_st_rdata),
        .st_wen(p1_st_wen),
        .st_waddr(p1_st_waddr),
        .st_wdata(p1_st_wdata),
        .bm_ren(p1_bm_ren),
        .bm_raddr(p1_bm_raddr),
        .bm_rdata(p1_bm_rdata),
        .bm_wen(p1_bm_wen),
        .bm_waddr(p1_bm_waddr),
        .bm_wdata(p1_bm_wdata),
        .r2t_valid(p1_r2t_valid),
        .r2t_entry(p1_r2t_entry),
        .snack_valid(p1_snack_valid),
        .snack_entry(p1_snack_entry),
        .cpl_valid(p1_cpl_valid),
        .cpl_slot(p1_cpl_slot),
        .cpl_entry(p1_cpl_entry),
        .end_valid(p1_end_valid),
        .end_tag(p1_end_tag),
        .slot_free_valid(p1_slot_free_valid),
        .slot_free(p1_slot_free),
        .r2t_credit(p1_r2t_credit),
        .snack_credit(p1_snack_credit),
        .cpl_credit(p1_cpl_credit),
        .count_inc(p1_count_inc),
        .active(p1_active)
    );

    wire seg_want;
    wire range_valid;
    wire [127:0] range_entry;
    wire range_pending;
    wire seg_desc_valid;
    wire seg_desc_ready;
    wire [127:0] seg_desc_data;

    // R2T table macro ports (two 64x64 two-port macros, low word 63:0, high word 127:64)
    wire rt_ren;
    wire [5:0] rt_raddr;
    wire [127:0] rt_rdata;
    wire rt_wen;
    wire [5:0] rt_waddr;
    wire [127:0] rt_wdata;

    // completion ring macro ports (256x64 single port)
    wire cr_ce;
    wire cr_we;
    wire [7:0] cr_addr;
    wire [63:0] cr_wdata;
    wire [63:0] cr_rdata;

    dseq_r2t_queue u_r2t_queue (
        .clk(core_clk),
        .rst(rst_r2t_queue),
        .scan_en(scan_en),
        .p0_r2t_valid(p0_r2t_valid),
        .p0_r2t_entry(p0_r2t_entry),
        .p1_r2t_valid(p1_r2t_valid),
        .p1_r2t_entry(p1_r2t_entry),
        .p0_r2t_pop(p0_r2t_pop),
        .p1_r2t_pop(p1_r2t_pop),
        .p0_end_valid(p0_end_valid),
        .p0_end_tag(p0_end_tag),
        .p1_end_valid(p1_end_valid),
        .p1_end_tag(p1_end_tag),
        .rt_ren(rt_ren),
        .rt_raddr(rt_raddr),
        .rt_rdata(rt_rdata),
        .rt_wen(rt_wen),
        .rt_waddr(rt_waddr),
        .rt_wdata(rt_wdata),
        .seg_want(seg_want),
        .range_valid(range_valid),
        .range_entry(range_entry),
        .range_pending(range_pending)
    );

    dseq_segmenter u_segmenter (
        .clk(core_clk),
        .rst(rst_segmenter),
        .scan_en(scan_en),
        .range_valid(range_valid),
        .range_entry(range_entry),
        .range_pending(range_pending),
        .seg_want(seg_want),
        .p0_end_valid(p0_end_valid),
        .p0_end_tag(p0_end_tag),
        .p1_end_valid(p1_end_valid),
        .p1_end_tag(p1_end_tag),
        .seg_desc_valid(seg_desc_valid),
        .seg_desc_ready(seg_desc_ready),
        .seg_desc_data(seg_desc_data)
    );

    dseq_tx_arbiter u_tx_arbiter (
        .clk(core_clk),
        .rst(rst_tx_arbiter),
        .valid_rst(core_rst),
        .scan_en(scan_en),
        .mbist_lock(mbist_lock),
        .p0_snack_valid(p0_snack_valid),
        .p0_snack_entry(p0_snack_entry),
        .p1_snack_valid(p1_snack_valid),
        .p1_snack_entry(p1_snack_entry),
        .p0_snack_pop(p0_snack_pop),
        .p1_snack_pop(p1_snack_pop),
        .p0_end_valid(p0_end_valid),
        .p0_end_tag(p0_end_tag),
        .p1_end_valid(p1_end_valid),
        .p1_end_tag(p1_end_tag),
        .seg_desc_valid(seg_desc_valid),
        .seg_desc_ready(seg_desc_ready),
        .seg_desc_data(seg_desc_data),
        .desc_valid(desc_valid),
        .desc_ready(desc_ready),
        .desc_data(desc_data)
    );

    dseq_status_seq u_status_seq (
        .clk(core_clk),
        .rst(rst_status_seq),
        .valid_rst(core_rst),
        .scan_en(scan_en),
        .mbist_lock(mbist_lock),
        .p0_cpl_valid(p0_cpl_valid),
        .p0_cpl_slot(p0_cpl_slot),
        .p0_cpl_entry(p0_cpl_entry),
        .p1_cpl_valid(p1_cpl_valid),
        .p1_cpl_slot(p1_cpl_slot),
        .p1_cpl_entry(p1_cpl_entry),
        .p0_cpl_pop(p0_cpl_pop),
        .p1_cpl_pop(p1_cpl_pop),
        .cr_ce(cr_ce),
        .cr_we(cr_we),
        .cr_addr(cr_addr),
        .cr_wdata(cr_wdata),
        .cr_rdata(cr_rdata),
        .cpl_valid(cpl_valid),
        .cpl_ready(cpl_ready),
        .cpl_data(cpl_data),
        .cpl_posted(cpl_posted)
    );


    wire reg_req;
    wire [7:0]   reg_addr;
    wire reg_write;
    wire [31:0]  reg_wdata;
    wire reg_ack;
    wire [31:0]  reg_rdata;
    wire reg_error;
    wire core_alive;

    wire mbist_start;
    wire mbist_done;
    wire [14:0]  mbist_cycles;
    wire [10:0]  mbist_fail;
    wire bist_sel;
    wire [7:0]   bist_addr;
    wire bist_we;
    wire bist_re;
    wire bist_pattern;

    wire tap_scan_in;
    wire tap_scan_out;

    // resets
    dseq_reset_sync u_core_rst_sync (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .rst(core_rst)
    );

    dseq_reset_sync u_ring_rst_sync (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .rst(ring_rst)
    );

    // register ring
    dseq_ring_node u_ring_node (
        .ring_clk(ring_clk),
        .ring_rst(ring_rst),
        .scan_en(scan_en),
        .ring_in_valid(ring_in_valid),
        .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .reg_req(reg_req),
        .reg_addr(reg_addr),
        .reg_write(reg_write),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .reg_error(reg_error),
        .core_alive(core_alive),
        .mbist_lock(mbist_lock)
    );

    dseq_session_params u_session_params (
        .clk(core_clk),
        .rst(rst_session),
        .scan_en(scan_en),
        .reg_req(reg_req),
        .reg_addr(reg_addr),
        .reg_write(reg_write),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .reg_error(reg_error),
        .core_alive(core_alive),
        .mbist_lock(mbist_lock),
        .p0_count_inc(p0_count_inc),
        .p1_count_inc(p1_count_inc),
        .p0_active(p0_active),
        .p1_active(p1_active),
        .session_cfg(session_cfg)
    );

    // test access port and mbist
    dseq_tap u_tap (
        .tck(tck),
        .trst_n(trst_n),
        .tms(tms),
        .tdi(tdi),
        .tdo(tdo),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .scan_in(tap_scan_in),
        .scan_out(tap_scan_out),
        .mbist_start(mbist_start),
        .mbist_done(mbist_done),
        .mbist_fail(mbist_fail),
        .mbist_cycles(mbist_cycles)
    );

    dseq_mbist u_mbist (
        .clk(core_clk),
        .rst(rst_mbist),
        .start(mbist_start),
        .mbist_lock(mbist_lock),
        .done(mbist_done),
        .cycles(mbist_cycles),
        .bist_sel(bist_sel),
        .bist_addr(bist_addr),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_pattern(bist_pattern)
    );

    // task state, fail bits 0 to 3
    dseq_ram_2p #(.DEPTH(128)) u_st0_lo (
        .clk(core_clk),
        .rst(rst_ram),
        .ren(p0_st_ren),
        .raddr(p0_st_raddr),
        .rdata(p0_st_rdata[63:0]),
        .wen(p0_st_wen),
        .waddr(p0_st_waddr),
        .wdata(p0_st_wdata[63:0]),
        .bist_sel(bist_sel),
        .bist_addr(bist_addr),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_pattern(bist_pattern),
        .bist_fail(mbist_fail[0])
    );

    dseq_ram_2p #(.DEPTH(128)) u_st0_hi (
        .clk(core_clk),
        .rst(rst_ram),
        .ren(p0_st_ren),
        .raddr(p0_st_raddr),
        .rdata(p0_st_rdata[127:64]),
        .wen(p0_st_wen),
        .waddr(p0_st_waddr),
        .wdata(p0_st_wdata[127:64]),
        .bist_sel(bist_sel),
        .bist_addr(bist_addr),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_pattern(bist_pattern),
        .bist_fail(mbist_fail[1])
    );

    dseq_ram_2p #(.DEPTH(128)) u_st1_lo (
        .clk(core_clk),
        .rst(rst_ram),
        .ren(p1_st_ren),
        .raddr(p1_st_raddr),
        .rdata(p1_st_rdata[63:0]),
        .wen(p1_st_wen),
        .waddr(p1_st_waddr),
        .wdata(p1_st_wdata[63:0]),
        .bist_sel(bist_sel),
        .bist_addr(bist_addr),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_pattern(bist_pattern),
        .bist_fail(mbist_fail[2])
    );

    dseq_ram_2p #(.DEPTH(128)) u_st1_hi (
        .clk(core_clk),
        .rst(rst_ram),
        .ren(p1_st_ren),
        .raddr(p1_st_raddr),
        .rdata(p1_st_rdata[127:64]),
        .wen(p1_st_wen),
        .waddr(p1_st_waddr),
        .wdata(p1_st_wdata[127:64]),
        .bist_sel(bist_sel),
        .bist_addr(bist_addr),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_pattern(bist_pattern),
        .bist_fail(mbist_fail[3])
    );

    // bitmaps, fail bits 4 to 7
    dseq_ram_2p #(.DEPTH(64)) u_bm0_lo (
        .clk(core_clk),
        .rst(rst_ram),
        .ren(p0_bm_ren),
        .raddr(p0_bm_raddr),
        .rdata(p0_bm_rdata[63:0]),
        .wen(p0_bm_wen),
        .waddr(p0_bm_waddr),
        .wdata(p0_bm_wdata[63:0]),
        .bist_sel(bist_sel),
        .bist_addr(bist_addr),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_pattern(bist_pattern),
        .bist_fail(mbist_fail[4])
    );

    dseq_ram_2p #(.DEPTH(64)) u_bm0_hi (
        .clk(core_clk),
        .rst(rst_ram),
        .ren(p0_bm_ren),
        .raddr(p0_bm_raddr),
        .rdata(p0_bm_rdata[127:64]),
        .wen(p0_bm_wen),
        .waddr(p0_bm_waddr),
        .wdata(p0_bm_wdata[127:64]),
        .bist_sel(bist_sel),
        .bist_addr(bist_addr),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_pattern(bist_pattern),
        .bist_fail(mbist_fail[5])
    );

    dseq_ram_2p #(.DEPTH(64)) u_bm1_lo (
        .clk(core_clk),
        .rst(rst_ram),
        .ren(p1_bm_ren),
        .raddr(p1_bm_raddr),
        .rdata(p1_bm_rdata[63:0]),
        .wen(p1_bm_wen),
        .waddr(p1_bm_waddr),
        .wdata(p1_bm_wdata[63:0]),
        .bist_sel(bist_sel),
        .bist_addr(bist_addr),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_pattern(bist_pattern),
        .bist_fail(mbist_fail[6])
    );

    dseq_ram_2p #(.DEPTH(64)) u_bm1_hi (
        .clk(core_clk),
        .rst(rst_ram),
        .ren(p1_bm_ren),
        .raddr(p1_bm_raddr),
        .rdata(p1_bm_rdata[127:64]),
        .wen(p1_bm_wen),
        .waddr(p1_bm_waddr),
        .wdata(p1_bm_wdata[127:64]),
        .bist_sel(bist_sel),
        .bist_addr(bist_addr),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_pattern(bist_pattern),
        .bist_fail(mbist_fail[7])
    );

    // pending r2t table, fail bits 8 and 9
    dseq_ram_2p #(.DEPTH(64)) u_rt_lo (
        .clk(core_clk),
        .rst(rst_ram),
        .ren(rt_ren),
        .raddr(rt_raddr),
        .rdata(rt_rdata[63:0]),
        .wen(rt_wen),
        .waddr(rt_waddr),
        .wdata(rt_wdata[63:0]),
        .bist_sel(bist_sel),
        .bist_addr(bist_addr),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_pattern(bist_pattern),
        .bist_fail(mbist_fail[8])
    );

    dseq_ram_2p #(.DEPTH(64)) u_rt_hi (
        .clk(core_clk),
        .rst(rst_ram),
        .ren(rt_ren),
        .raddr(rt_raddr),
        .rdata(rt_rdata[127:64]),
        .wen(rt_wen),
        .waddr(rt_waddr),
        .wdata(rt_wdata[127:64]),
        .bist_sel(bist_sel),
        .bist_addr(bist_addr),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_pattern(bist_pattern),
        .bist_fail(mbist_fail[9])
    );

    // completion ring, fail bit 10
    dseq_ram_1p u_cring (
        .clk(core_clk),
        .rst(rst_ram),
        .ce(cr_ce),
        .we(cr_we),
        .addr(cr_addr),
        .wdata(cr_wdata),
        .rdata(cr_rdata),
        .bist_sel(bist_sel),
        .bist_addr(bist_addr),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_pattern(bist_pattern),
        .bist_fail(mbist_fail[10])
    );

    // scan chains
    // The TAP's asynchronous-reset flip-flops have no scan twin, so they are a
    // ready-made segment at the head of chain 15; the other chains are
    // stitched by placement after global placement.
    assign tap_scan_in = scan_in[15];
    assign scan_out[15] = tap_scan_out;
    assign scan_out[14:0] = 15'd0;

endmodule
