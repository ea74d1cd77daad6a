module dseq_fifo #(
    parameter WIDTH = 64,
    parameter DEPTH = 8,
    parameter PTR_W = 3,
    parameter KILL = 0,
    parameter TAG_LSB = 0
) (
    input wire clk,
    input wire rst,
    input wire scan_en,

    input wire push,
    input wire [WIDTH-1:0] push_data,
    input wire pop,

    input wire kill_valid,
    input wire [7:0] kill_tag,

    output wire head_valid,
    output wire head_dead,
    output wire head_killed,
    output wire [WIDTH-1:0] head_data
);

    reg [PTR_W-1:0] wr_ptr;
    reg [PTR_W-1:0] rd_ptr;
    reg [DEPTH-1:0] valid;
    reg [DEPTH-1:0] dead;
    wire [WIDTH*DEPTH-1:0] entries;
    wire [DEPTH-1:0] tag_hit;

    // entry storage
    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            wire entry_clk;
            reg [WIDTH-1:0] data;

            dseq_clock_gate u_gate (
                .clk(clk),
                .enable(push && wr_ptr == i),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= push_data;
            end

            assign entries[i*WIDTH +: WIDTH] = data;
            assign tag_hit[i] = KILL != 0 && kill_valid && data[TAG_LSB +: 8] == kill_tag;
        end
    endgenerate

    assign head_valid = valid[rd_ptr];
    assign head_data = entries[rd_ptr*WIDTH +: WIDTH];
    assign head_dead = dead[rd_ptr];
    assign head_killed = tag_hit[rd_ptr];

    // pointers and entry flags
    always @(posedge clk) begin
        if (rst) begin
            wr_ptr <= {PTR_W{1'b0}};
            rd_ptr <= {PTR_W{1'b0}};
            valid <= {DEPTH{1'b0}};
            dead <= {DEPTH{1'b0}};
        end else begin
            dead <= dead | (valid & tag_hit);
            if (pop) begin
                valid[rd_ptr] <= 1'b0;
                rd_ptr <= rd_ptr + 1'b1;
            end
            if (push) begin
                valid[wr_ptr] <= 1'b1;
                dead[wr_ptr] <= 1'b0;
                wr_ptr <= wr_ptr + 1'b1;
            end
        end
    end

endmodule
