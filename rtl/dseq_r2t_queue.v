module dseq_r2t_queue (
    input wire clk,
    input wire rst,
    input wire scan_en,

    // ranges from the task pipes
    input wire p0_r2t_valid,
    input wire [127:0] p0_r2t_entry,
    input wire p1_r2t_valid,
    input wire [127:0] p1_r2t_entry,
    output reg p0_r2t_pop,
    output reg p1_r2t_pop,

    // task ends
    input wire p0_end_valid,
    input wire [7:0] p0_end_tag,
    input wire p1_end_valid,
    input wire [7:0] p1_end_tag,

    // pending table
    output wire rt_ren,
    output wire [5:0] rt_raddr,
    input wire [127:0] rt_rdata,
    output wire rt_wen,
    output wire [5:0] rt_waddr,
    output wire [127:0] rt_wdata,

    // ranges to the segmenter
    input wire seg_want,
    output wire range_valid,
    output wire [127:0] range_entry,
    output wire range_pending
);

    `include "dseq_defs.vh"

    integer k;

    // PDU count less one, carried in the unused top bits of the entry
    function [127:0] with_count;
        input [127:0] entry;
        reg [19:0] length;
        reg [4:0] tlog;
        reg [19:0] whole;
        reg exact;
        reg [6:0] pdus_less_one;
        begin
            length = entry[R2T_LENGTH_LSB +: 20];
            tlog = entry[R2T_TLOG_LSB +: 5];
            whole = length >> tlog;
            exact = (length & ~({20{1'b1}} << tlog)) == 20'd0;
            pdus_less_one = whole[6:0] - {6'd0, exact};
            with_count = {pdus_less_one, entry[120:0]};
        end
    endfunction

    wire [127:0] p0_range = with_count(p0_r2t_entry);
    wire [127:0] p1_range = with_count(p1_r2t_entry);

    // input queues
    wire q0_valid;
    wire q0_dead;
    wire q0_killed;
    wire [127:0] q0_data;
    wire q1_valid;
    wire q1_dead;
    wire q1_killed;
    wire [127:0] q1_data;
    wire q0_push;
    wire q1_push;
    wire q0_pop;
    wire q1_pop;

    dseq_fifo #(
        .WIDTH(128),
        .DEPTH(R2T_QDEPTH),
        .PTR_W(3),
        .KILL(1),
        .TAG_LSB(R2T_TAG_LSB)
    ) u_queue0 (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .push(q0_push),
        .push_data(p0_range),
        .pop(q0_pop),
        .kill_valid(p0_end_valid),
        .kill_tag(p0_end_tag),
        .head_valid(q0_valid),
        .head_dead(q0_dead),
        .head_killed(q0_killed),
        .head_data(q0_data)
    );

    dseq_fifo #(
        .WIDTH(128),
        .DEPTH(R2T_QDEPTH),
        .PTR_W(3),
        .KILL(1),
        .TAG_LSB(R2T_TAG_LSB)
    ) u_queue1 (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .push(q1_push),
        .push_data(p1_range),
        .pop(q1_pop),
        .kill_valid(p1_end_valid),
        .kill_tag(p1_end_tag),
        .head_valid(q1_valid),
        .head_dead(q1_dead),
        .head_killed(q1_killed),
        .head_data(q1_data)
    );

    // table state
    // the head always points at a valid entry unless the table is empty
    reg [6:0] head;
    reg [6:0] tail;
    reg [63:0] entry_valid;
    reg [7:0] entry_tag [0:63];
    reg read_pending;
    reg read_killed;
    reg [7:0] read_tag;
    reg write_turn;

    wire [6:0] used = tail - head;
    wire table_full = used == 7'd64;
    wire table_empty = head == tail;

    // the table sees task ends one cycle late, through local registers, to
    // keep the 64 tag compares off the end wires, and a range read in the
    // cycle of an end is dropped when it lands instead
    reg end0_late;
    reg [7:0] end0_tag_late;
    reg end1_late;
    reg [7:0] end1_tag_late;
    reg [63:0] entry_hit;
    always @(*) begin
        for (k = 0; k < 64; k = k + 1) begin
            entry_hit[k] = (end0_late && entry_tag[k] == end0_tag_late)
                || (end1_late && entry_tag[k] == end1_tag_late);
        end
    end

    wire [63:0] entry_live = entry_valid & ~entry_hit;

    // table read at the head
    wire read_issue = seg_want && !table_empty;

    assign rt_ren = read_issue;
    assign rt_raddr = head[5:0];

    // first live entry after the head, wrapping
    wire [63:0] after_head = {{63{1'b1}}, 1'b0} << head[5:0];
    wire [63:0] live_after = entry_live & after_head;
    wire [63:0] live_before = entry_live & ~after_head & ~(64'd1 << head[5:0]);

    // lowest set bit, searched in groups of eight to keep the depth down
    function [2:0] lowest8;
        input [7:0] bits;
        integer b;
        begin
            lowest8 = 3'd0;
            for (b = 7; b >= 0; b = b - 1) begin
                if (bits[b]) begin
                    lowest8 = b[2:0];
                end
            end
        end
    endfunction

    function [5:0] lowest64;
        input [63:0] bits;
        reg [7:0] group_any;
        reg [23:0] group_low;
        reg [2:0] group;
        integer g;
        begin
            for (g = 0; g < 8; g = g + 1) begin
                group_any[g] = |bits[8*g +: 8];
                group_low[3*g +: 3] = lowest8(bits[8*g +: 8]);
            end
            group = lowest8(group_any);
            lowest64 = {group, group_low[3*group +: 3]};
        end
    endfunction

    wire [5:0] first_after = lowest64(live_after);
    wire [5:0] first_before = lowest64(live_before);

    wire any_after = |live_after;
    wire any_before = |live_before;
    wire [6:0] next_live_ptr = any_after ? {head[6], first_after} : {~head[6], first_before};

    // head moves past read and killed entries
    reg [6:0] head_next;
    always @(*) begin
        if (entry_live[head[5:0]] && !read_issue && !table_empty) begin
            head_next = head;
        end else if (any_after || any_before) begin
            head_next = next_live_ptr;
        end else begin
            head_next = tail;
        end
    end

    // bypass to the segmenter
    wire bypass_ok = seg_want && !read_pending && table_empty && !q0_valid && !q1_valid;
    wire bypass0 = bypass_ok && p0_r2t_valid;
    wire bypass1 = bypass_ok && p1_r2t_valid && !p0_r2t_valid;

    wire landing_killed = (p0_end_valid && read_tag == p0_end_tag)
        || (p1_end_valid && read_tag == p1_end_tag)
        || (end0_late && read_tag == end0_tag_late)
        || (end1_late && read_tag == end1_tag_late);

    assign q0_push = p0_r2t_valid && !bypass0;
    assign q1_push = p1_r2t_valid && !bypass1;

    // queue heads into the table
    // the source is picked from registered state, and a head whose task
    // ends in this cycle is dropped instead of written
    wire q0_ready = q0_valid && !q0_dead;
    wire q1_ready = q1_valid && !q1_dead;
    wire from1 = q1_ready && (!q0_ready || write_turn);

    // a queue head skips the table when the table is empty and no read is
    // in flight, to save the write and read cycles on short ranges
    wire head_ok = seg_want && !read_pending && table_empty;
    wire head0 = head_ok && q0_ready && !from1 && !q0_killed;
    wire head1 = head_ok && from1 && !q1_killed;

    wire write0 = q0_ready && !from1 && !q0_killed && !table_full && !head_ok;
    wire write1 = from1 && !q1_killed && !table_full && !head_ok;

    assign q0_pop = write0 || head0 || (q0_valid && q0_dead) || (q0_ready && !from1 && q0_killed);
    assign q1_pop = write1 || head1 || (q1_valid && q1_dead) || (from1 && q1_killed);

    assign range_valid = (read_pending && !read_killed && !landing_killed) || head0 || head1 || bypass0 || bypass1;
    assign range_entry = read_pending ? rt_rdata : head0 ? q0_data : head1 ? q1_data : bypass1 ? p1_range : p0_range;
    assign range_pending = read_pending;

    assign rt_wen = write0 || write1;
    assign rt_waddr = tail[5:0];
    assign rt_wdata = from1 ? q1_data : q0_data;

    wire [7:0] write_tag = from1 ? q1_data[R2T_TAG_LSB +: 8] : q0_data[R2T_TAG_LSB +: 8];

    // table control
    always @(posedge clk) begin
        if (rst) begin
            head <= 7'd0;
            tail <= 7'd0;
            entry_valid <= 64'd0;
            read_pending <= 1'b0;
            write_turn <= 1'b0;
            end0_late <= 1'b0;
            end1_late <= 1'b0;
            p0_r2t_pop <= 1'b0;
            p1_r2t_pop <= 1'b0;
        end else begin
            entry_valid <= entry_live;
            if (read_issue) begin
                entry_valid[head[5:0]] <= 1'b0;
            end
            if (rt_wen) begin
                entry_valid[tail[5:0]] <= 1'b1;
                tail <= tail + 1'b1;
            end
            head <= head_next;
            read_pending <= read_issue;
            if (write0 || head0) begin
                write_turn <= 1'b1;
            end else if (write1 || head1) begin
                write_turn <= 1'b0;
            end
            p0_r2t_pop <= q0_pop || bypass0;
            p1_r2t_pop <= q1_pop || bypass1;
            end0_late <= p0_end_valid;
            end1_late <= p1_end_valid;
        end
    end

    // entry tags and the read in flight
    always @(posedge clk) begin
        end0_tag_late <= p0_end_tag;
        end1_tag_late <= p1_end_tag;
        if (rt_wen) begin
            entry_tag[tail[5:0]] <= write_tag;
        end
        if (read_issue) begin
            read_tag <= entry_tag[head[5:0]];
            read_killed <= entry_hit[head[5:0]];
        end
    end

endmodule
