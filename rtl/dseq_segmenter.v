module dseq_segmenter (
    input wire clk,
    input wire rst,
    input wire scan_en,

    // ranges from the R2T queue, PDU count less one in bits 127:121
    input wire range_valid,
    input wire [127:0] range_entry,
    input wire range_pending,
    output wire seg_want,

    // task ends
    input wire p0_end_valid,
    input wire [7:0] p0_end_tag,
    input wire p1_end_valid,
    input wire [7:0] p1_end_tag,

    // descriptors to the transmit arbiter
    output wire seg_desc_valid,
    input wire seg_desc_ready,
    output wire [127:0] seg_desc_data
);

    `include "dseq_defs.vh"

    // range being cut
    reg cur_valid;
    reg [7:0] cur_tag;
    reg [23:0] cur_itt_high;
    reg [31:0] cur_ttt;
    reg [4:0] cur_tlog;
    reg cur_recovery;
    reg [20:0] cur_last_length;
    reg [23:0] cur_offset;
    reg [6:0] cur_left;
    reg [6:0] cur_datasn;

    // prefetched range
    reg next_valid;
    reg [127:0] next_entry;

    wire cur_killed = (p0_end_valid && cur_tag == p0_end_tag) || (p1_end_valid && cur_tag == p1_end_tag);
    wire next_killed = (p0_end_valid && next_entry[R2T_TAG_LSB +: 8] == p0_end_tag)
        || (p1_end_valid && next_entry[R2T_TAG_LSB +: 8] == p1_end_tag);

    // descriptor
    // the transmit arbiter drops it if its task ends in this cycle
    wire [20:0] pdu_size = 21'd1 << cur_tlog;
    wire cur_final = cur_left == 7'd0;
    wire [20:0] cur_length = cur_final ? cur_last_length : pdu_size;

    assign seg_desc_valid = cur_valid;
    assign seg_desc_data = {
        cur_length,
        cur_offset,
        9'd0,
        cur_datasn,
        cur_ttt,
        cur_itt_high,
        cur_tag,
        cur_recovery,
        cur_final,
        1'b0
    };

    wire cut = cur_valid && seg_desc_ready;
    wire cur_done = cur_valid && (cur_killed || (cut && cur_final));
    wire cur_free = !cur_valid || cur_done;

    // room for one more range in the cycle after a read
    wire [1:0] held = {1'b0, cur_valid} + {1'b0, next_valid} + {1'b0, range_pending};
    assign seg_want = held - {1'b0, cur_done} < 2'd2;

    // a killed prefetch still moves up, as an empty slot, so that the
    // source select stays on registered state
    wire load_cur = cur_free && (next_valid || range_valid);
    wire [127:0] load_entry = next_valid ? next_entry : range_entry;
    wire load_next = range_valid && !(cur_free && !next_valid);

    always @(posedge clk) begin
        if (rst) begin
            cur_valid <= 1'b0;
            next_valid <= 1'b0;
        end else if (cur_free) begin
            cur_valid <= next_valid ? !next_killed : range_valid;
            next_valid <= next_valid && range_valid;
        end else if (next_valid) begin
            next_valid <= !next_killed;
        end else begin
            next_valid <= range_valid;
        end
    end

    // range fields held for the whole range
    wire [4:0] load_tlog = load_entry[R2T_TLOG_LSB +: 5];
    wire [19:0] load_length = load_entry[R2T_LENGTH_LSB +: 20];
    wire [19:0] load_low = load_length & ~({20{1'b1}} << load_tlog);
    wire [20:0] load_last = load_low == 20'd0 ? 21'd1 << load_tlog : {1'b0, load_low};

    wire fixed_clk;
    dseq_clock_gate u_fixed_gate (
        .clk(clk),
        .enable(load_cur),
        .test_enable(scan_en),
        .gated_clk(fixed_clk)
    );

    always @(posedge fixed_clk) begin
        cur_tag <= load_entry[R2T_TAG_LSB +: 8];
        cur_itt_high <= load_entry[R2T_ITTH_LSB +: 24];
        cur_ttt <= load_entry[R2T_TTT_LSB +: 32];
        cur_tlog <= load_tlog;
        cur_recovery <= load_entry[R2T_RECOVERY_BIT];
        cur_last_length <= load_last;
    end

    // position, stepped one cut at a time
    wire step_clk;
    dseq_clock_gate u_step_gate (
        .clk(clk),
        .enable(load_cur || cut),
        .test_enable(scan_en),
        .gated_clk(step_clk)
    );

    always @(posedge step_clk) begin
        if (load_cur) begin
            cur_offset <= load_entry[R2T_OFFSET_LSB +: 24];
            cur_left <= load_entry[127:121];
            cur_datasn <= load_entry[R2T_DATASN_LSB +: 7];
        end else begin
            cur_offset <= cur_offset + {3'd0, pdu_size};
            cur_left <= cur_left - 1'b1;
            cur_datasn <= cur_datasn + 1'b1;
        end
    end

    // prefetch register
    wire next_clk;
    dseq_clock_gate u_next_gate (
        .clk(clk),
        .enable(load_next),
        .test_enable(scan_en),
        .gated_clk(next_clk)
    );

    always @(posedge next_clk) begin
        next_entry <= range_entry;
    end

endmodule
