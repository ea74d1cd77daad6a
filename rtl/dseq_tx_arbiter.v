module dseq_tx_arbiter (
    input wire clk,
    input wire rst,
    input wire valid_rst,
    input wire scan_en,
    input wire mbist_lock,

    // SNACKs from the task pipes
    input wire p0_snack_valid,
    input wire [63:0] p0_snack_entry,
    input wire p1_snack_valid,
    input wire [63:0] p1_snack_entry,
    output reg p0_snack_pop,
    output reg p1_snack_pop,

    // task ends
    input wire p0_end_valid,
    input wire [7:0] p0_end_tag,
    input wire p1_end_valid,
    input wire [7:0] p1_end_tag,

    // Data-Out descriptors from the segmenter
    input wire seg_desc_valid,
    output wire seg_desc_ready,
    input wire [127:0] seg_desc_data,

    // transmit stream
    output wire desc_valid,
    input wire desc_ready,
    output wire [127:0] desc_data
);

    `include "dseq_defs.vh"

    // SNACK queues
    wire s0_valid;
    wire s0_dead;
    wire s0_killed;
    wire [63:0] s0_data;
    wire s1_valid;
    wire s1_dead;
    wire s1_killed;
    wire [63:0] s1_data;
    wire s0_pop;
    wire s1_pop;

    dseq_fifo #(
        .WIDTH(64),
        .DEPTH(SNACK_QDEPTH),
        .PTR_W(3),
        .KILL(1),
        .TAG_LSB(SNACK_TAG_LSB)
    ) u_queue0 (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .push(p0_snack_valid),
        .push_data(p0_snack_entry),
        .pop(s0_pop),
        .kill_valid(p0_end_valid),
        .kill_tag(p0_end_tag),
        .head_valid(s0_valid),
        .head_dead(s0_dead),
        .head_killed(s0_killed),
        .head_data(s0_data)
    );

    dseq_fifo #(
        .WIDTH(64),
        .DEPTH(SNACK_QDEPTH),
        .PTR_W(3),
        .KILL(1),
        .TAG_LSB(SNACK_TAG_LSB)
    ) u_queue1 (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .push(p1_snack_valid),
        .push_data(p1_snack_entry),
        .pop(s1_pop),
        .kill_valid(p1_end_valid),
        .kill_tag(p1_end_tag),
        .head_valid(s1_valid),
        .head_dead(s1_dead),
        .head_killed(s1_killed),
        .head_data(s1_data)
    );

    // output register and its skid register
    reg out_valid;
    reg [127:0] out_data;
    reg hold_valid;
    reg [127:0] hold_data;
    reg snack_turn;
    reg seg_turn;

    wire feed_ready = !hold_valid && !mbist_lock;

    // SNACKs first, taking turns between the pipes; a descriptor that waited
    // behind a SNACK goes next, so that neither side can starve the other
    // the selects use registered state only, so a word whose task ends in
    // this cycle is taken and then dropped
    wire s0_ready = s0_valid && !s0_dead;
    wire s1_ready = s1_valid && !s1_dead;
    wire seg_first = seg_turn && seg_desc_valid;
    wire take0 = feed_ready && s0_ready && !seg_first && (!s1_ready || !snack_turn);
    wire take1 = feed_ready && s1_ready && !seg_first && !take0;
    assign seg_desc_ready = feed_ready && (seg_first || (!s0_ready && !s1_ready));
    wire take_seg = seg_desc_valid && seg_desc_ready;

    assign s0_pop = take0 || (s0_valid && s0_dead);
    assign s1_pop = take1 || (s1_valid && s1_dead);

    wire [63:0] snack = take1 ? s1_data : s0_data;
    wire [127:0] snack_word = {
        29'd0,
        snack[SNACK_RUN_LSB +: 16],
        snack[SNACK_BEG_LSB +: 16],
        32'd0,
        snack[SNACK_ITTH_LSB +: 24],
        snack[SNACK_TAG_LSB +: 8],
        2'b00,
        1'b1
    };

    wire [7:0] seg_tag = seg_desc_data[10:3];
    wire seg_killed = (p0_end_valid && seg_tag == p0_end_tag) || (p1_end_valid && seg_tag == p1_end_tag);
    wire feed_valid = (take0 && !s0_killed) || (take1 && !s1_killed) || (take_seg && !seg_killed);
    wire [127:0] feed_data = (take0 || take1) ? snack_word : seg_desc_data;

    // a held word of an ended task is dropped before it reaches the port
    wire [7:0] hold_tag = hold_data[10:3];
    wire hold_killed = (p0_end_valid && hold_tag == p0_end_tag) || (p1_end_valid && hold_tag == p1_end_tag);
    wire out_free = !out_valid || desc_ready;

    // The output takes the reset one cycle ahead of the unit, as the input
    // ready does, so that no word leaves at an edge where the unit is in reset.
    always @(posedge clk) begin
        if (rst || valid_rst || mbist_lock) begin
            out_valid <= 1'b0;
            hold_valid <= 1'b0;
        end else if (out_free) begin
            out_valid <= hold_valid ? !hold_killed : feed_valid;
            hold_valid <= 1'b0;
        end else if (hold_valid) begin
            hold_valid <= !hold_killed;
        end else begin
            hold_valid <= feed_valid;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            snack_turn <= 1'b0;
            seg_turn <= 1'b0;
            p0_snack_pop <= 1'b0;
            p1_snack_pop <= 1'b0;
        end else begin
            if (take0) begin
                snack_turn <= 1'b1;
            end else if (take1) begin
                snack_turn <= 1'b0;
            end
            if (take0 || take1) begin
                seg_turn <= seg_desc_valid;
            end else if (take_seg) begin
                seg_turn <= 1'b0;
            end
            p0_snack_pop <= s0_pop;
            p1_snack_pop <= s1_pop;
        end
    end

    // data registers
    wire out_clk;
    dseq_clock_gate u_out_gate (
        .clk(clk),
        .enable(out_free),
        .test_enable(scan_en),
        .gated_clk(out_clk)
    );

    always @(posedge out_clk) begin
        out_data <= hold_valid ? hold_data : feed_data;
    end

    wire hold_clk;
    dseq_clock_gate u_hold_gate (
        .clk(clk),
        .enable(!hold_valid),
        .test_enable(scan_en),
        .gated_clk(hold_clk)
    );

    always @(posedge hold_clk) begin
        hold_data <= feed_data;
    end

    assign desc_valid = out_valid;
    assign desc_data = out_data;

endmodule
