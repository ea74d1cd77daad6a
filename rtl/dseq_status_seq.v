module dseq_status_seq (
    input wire clk,
    input wire rst,
    input wire valid_rst,
    input wire scan_en,
    input wire mbist_lock,

    // completions from the task pipes
    input wire p0_cpl_valid,
    input wire [7:0] p0_cpl_slot,
    input wire [51:0] p0_cpl_entry,
    input wire p1_cpl_valid,
    input wire [7:0] p1_cpl_slot,
    input wire [51:0] p1_cpl_entry,
    output reg p0_cpl_pop,
    output reg p1_cpl_pop,

    // completion ring
    output wire cr_ce,
    output wire cr_we,
    output wire [7:0] cr_addr,
    output wire [63:0] cr_wdata,
    input wire [63:0] cr_rdata,

    // completion stream
    output wire cpl_valid,
    input wire cpl_ready,
    output wire [63:0] cpl_data,
    output reg cpl_posted
);

    `include "dseq_defs.vh"

    localparam WINDOW = 9;

    // completion queues, slot above the entry
    wire q0_valid;
    wire [59:0] q0_data;
    wire q1_valid;
    wire [59:0] q1_data;
    wire q0_pop;
    wire q1_pop;
    wire q0_dead_unused;
    wire q0_killed_unused;
    wire q1_dead_unused;
    wire q1_killed_unused;

    dseq_fifo #(
        .WIDTH(60),
        .DEPTH(CPL_QDEPTH),
        .PTR_W(4),
        .KILL(0),
        .TAG_LSB(0)
    ) u_queue0 (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .push(p0_cpl_valid),
        .push_data({p0_cpl_slot, p0_cpl_entry}),
        .pop(q0_pop),
        .kill_valid(1'b0),
        .kill_tag(8'd0),
        .head_valid(q0_valid),
        .head_dead(q0_dead_unused),
        .head_killed(q0_killed_unused),
        .head_data(q0_data)
    );

    dseq_fifo #(
        .WIDTH(60),
        .DEPTH(CPL_QDEPTH),
        .PTR_W(4),
        .KILL(0),
        .TAG_LSB(0)
    ) u_queue1 (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .push(p1_cpl_valid),
        .push_data({p1_cpl_slot, p1_cpl_entry}),
        .pop(q1_pop),
        .kill_valid(1'b0),
        .kill_tag(8'd0),
        .head_valid(q1_valid),
        .head_dead(q1_dead_unused),
        .head_killed(q1_killed_unused),
        .head_data(q1_data)
    );

    wire [7:0] q0_slot = q0_data[59:52];
    wire [51:0] q0_entry = q0_data[51:0];
    wire [7:0] q1_slot = q1_data[59:52];
    wire [51:0] q1_entry = q1_data[51:0];

    // next slot to fetch for the output
    reg [11:0] fetch_seq;
    reg [7:0] fetch_next_slot;
    reg [255:0] in_ring;
    reg head_in_ring;

    wire [7:0] head_slot = fetch_seq[7:0];

    // window positions
    // each position waits for one slot, and a freed head position takes
    // the slot nine ahead
    reg [WINDOW-1:0] window_head;
    reg [WINDOW-1:0] window_valid;
    reg [7:0] window_slot [0:WINDOW-1];

    reg [WINDOW-1:0] q0_match;
    reg [WINDOW-1:0] q1_match;
    integer k;
    always @(*) begin
        for (k = 0; k < WINDOW; k = k + 1) begin
            q0_match[k] = q0_slot == window_slot[k];
            q1_match[k] = q1_slot == window_slot[k];
        end
    end

    // output stage occupancy
    reg stage_valid;
    reg out_valid;
    reg [1:0] spare_count;

    wire [2:0] held = {2'b00, stage_valid} + {2'b00, out_valid} + {1'b0, spare_count};
    wire room = held < 3'd3;
    wire head_in_window = |(window_valid & window_head);
    wire fetch_window = room && head_in_window && !mbist_lock;
    wire fetch_ring = room && head_in_ring && !mbist_lock;
    wire fetch = fetch_window || fetch_ring;

    // queue heads go to the window when inside it, else to the ring
    wire q0_near = |q0_match;
    wire q1_near = |q1_match;
    wire q0_to_window = q0_valid && q0_near && !mbist_lock;
    wire q1_to_window = q1_valid && q1_near && !mbist_lock;

    // while the head waits in the ring its reads take the port, and
    // completions further ahead stay queued so that the backlog drains
    wire ring_open = !head_in_ring && !mbist_lock;
    reg write_turn;
    wire ring_from1 = q1_valid && (!q0_valid || write_turn);
    wire q0_to_ring = ring_open && !ring_from1 && q0_valid && !q0_near;
    wire q1_to_ring = ring_open && ring_from1 && !q1_near;

    assign q0_pop = q0_to_window || q0_to_ring;
    assign q1_pop = q1_to_window || q1_to_ring;

    assign cr_ce = fetch_ring || q0_to_ring || q1_to_ring;
    assign cr_we = q0_to_ring || q1_to_ring;
    assign cr_addr = fetch_ring ? head_slot : (ring_from1 ? q1_slot : q0_slot);
    assign cr_wdata = {12'd0, ring_from1 ? q1_entry : q0_entry};

    wire [WINDOW-1:0] window_take = fetch ? window_head : {WINDOW{1'b0}};
    wire [WINDOW-1:0] window_fill = (q0_to_window ? q0_match : {WINDOW{1'b0}})
        | (q1_to_window ? q1_match : {WINDOW{1'b0}});

    // window entries
    wire [52*WINDOW-1:0] window_entries;
    reg [51:0] window_head_entry;
    genvar i;
    generate
        for (i = 0; i < WINDOW; i = i + 1) begin : g_window
            wire write0 = q0_to_window && q0_match[i];
            wire write1 = q1_to_window && q1_match[i];
            wire entry_clk;
            reg [51:0] data;

            dseq_clock_gate u_gate (
                .clk(clk),
                .enable(write0 || write1),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= write1 ? q1_entry : q0_entry;
            end

            assign window_entries[i*52 +: 52] = data;
        end
    endgenerate

    always @(*) begin
        window_head_entry = 52'd0;
        for (k = 0; k < WINDOW; k = k + 1) begin
            if (window_head[k]) begin
                window_head_entry = window_head_entry | window_entries[k*52 +: 52];
            end
        end
    end

    // fetch control
    always @(posedge clk) begin
        if (rst) begin
            fetch_seq <= 12'd0;
            fetch_next_slot <= 8'd1;
            window_head <= {{(WINDOW-1){1'b0}}, 1'b1};
            window_valid <= {WINDOW{1'b0}};
            in_ring <= 256'd0;
            head_in_ring <= 1'b0;
            write_turn <= 1'b0;
            p0_cpl_pop <= 1'b0;
            p1_cpl_pop <= 1'b0;
            for (k = 0; k < WINDOW; k = k + 1) begin
                window_slot[k] <= k[7:0];
            end
        end else begin
            if (fetch) begin
                fetch_seq <= fetch_seq + 1'b1;
                fetch_next_slot <= fetch_next_slot + 1'b1;
                window_head <= {window_head[WINDOW-2:0], window_head[WINDOW-1]};
                in_ring[head_slot] <= 1'b0;
                for (k = 0; k < WINDOW; k = k + 1) begin
                    if (window_head[k]) begin
                        window_slot[k] <= head_slot + 8'd9;
                    end
                end
            end
            // the slots set below are never the head or the one after it
            head_in_ring <= fetch ? in_ring[fetch_next_slot] : in_ring[head_slot];
            window_valid <= (window_valid & ~window_take) | window_fill;
            if (q0_to_ring) begin
                in_ring[q0_slot] <= 1'b1;
            end
            if (q1_to_ring) begin
                in_ring[q1_slot] <= 1'b1;
            end
            if (q0_to_ring) begin
                write_turn <= 1'b1;
            end else if (q1_to_ring) begin
                write_turn <= 1'b0;
            end else begin
                write_turn <= !write_turn;
            end
            p0_cpl_pop <= q0_pop;
            p1_cpl_pop <= q1_pop;
        end
    end

    // stage after the fetch, where the ring word arrives
    reg stage_from_ring;
    reg [11:0] stage_seq;
    reg [51:0] stage_entry;

    always @(posedge clk) begin
        if (rst || mbist_lock) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= fetch;
        end
    end

    wire stage_clk;
    dseq_clock_gate u_stage_gate (
        .clk(clk),
        .enable(fetch),
        .test_enable(scan_en),
        .gated_clk(stage_clk)
    );

    always @(posedge stage_clk) begin
        stage_from_ring <= fetch_ring;
        stage_seq <= fetch_seq;
        stage_entry <= window_head_entry;
    end

    wire [51:0] stage_word = stage_from_ring ? cr_rdata[51:0] : stage_entry;
    wire [63:0] stage_cpl = {stage_word[CPL_READ_BIT], stage_seq, stage_word[50:0]};

    // output register with two spare entries behind it
    reg [63:0] out_data;
    reg [63:0] spare_data0;
    reg [63:0] spare_data1;
    reg spare_wr;
    reg spare_rd;

    wire out_free = !out_valid || cpl_ready;
    wire spare_empty = spare_count == 2'd0;
    wire spare_pop = out_free && !spare_empty;
    wire spare_push = stage_valid && !(out_free && spare_empty);

    // The output takes the reset one cycle ahead of the unit, as the input
    // ready does, so that no word leaves at an edge where the unit is in reset.
    always @(posedge clk) begin
        if (rst || valid_rst || mbist_lock) begin
            out_valid <= 1'b0;
            spare_count <= 2'd0;
            spare_wr <= 1'b0;
            spare_rd <= 1'b0;
        end else begin
            if (out_free) begin
                out_valid <= !spare_empty || stage_valid;
            end
            spare_count <= spare_count + spare_push - spare_pop;
            if (spare_push) begin
                spare_wr <= !spare_wr;
            end
            if (spare_pop) begin
                spare_rd <= !spare_rd;
            end
        end
    end

    // a transfer in the cycle that MBIST locks still frees its slot
    always @(posedge clk) begin
        if (rst) begin
            cpl_posted <= 1'b0;
        end else begin
            cpl_posted <= out_valid && cpl_ready;
        end
    end

    wire out_clk;
    dseq_clock_gate u_out_gate (
        .clk(clk),
        .enable(out_free),
        .test_enable(scan_en),
        .gated_clk(out_clk)
    );

    always @(posedge out_clk) begin
        out_data <= spare_empty ? stage_cpl : (spare_rd ? spare_data1 : spare_data0);
    end

    // the spare entry at the write pointer is free whenever the stage is valid
    wire spare_clk0;
    wire spare_clk1;
    dseq_clock_gate u_spare_gate0 (
        .clk(clk),
        .enable(stage_valid && !spare_wr),
        .test_enable(scan_en),
        .gated_clk(spare_clk0)
    );

    dseq_clock_gate u_spare_gate1 (
        .clk(clk),
        .enable(stage_valid && spare_wr),
        .test_enable(scan_en),
        .gated_clk(spare_clk1)
    );

    always @(posedge spare_clk0) begin
        spare_data0 <= stage_cpl;
    end

    always @(posedge spare_clk1) begin
        spare_data1 <= stage_cpl;
    end

    assign cpl_valid = out_valid;
    assign cpl_data = out_data;

endmodule
