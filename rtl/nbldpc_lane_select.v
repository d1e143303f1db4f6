// Best deviations toward one check by (r, e).
module nbldpc_lane_select #(
    parameter CANDIDATES = 5
) (
    input  wire [63:0]                reliabilities,   // 16 symbols, 4 bits each
    input  wire [3:0]                 decision,
    input  wire [3:0]                 coefficient,
    output reg  [8*CANDIDATES-1:0]    deviations       // {r, e} of each slot
);

    function automatic [3:0] gf_multiply;
        input [3:0] a;
        input [3:0] b;
        reg   [6:0] product;
        integer     i;
        begin
            product = 7'd0;
            for (i = 0; i < 4; i = i + 1) begin
                if (b[i]) begin
                    product = product ^ ({3'd0, a} << i);
                end
            end
            gf_multiply[0] = product[0] ^ product[4];
            gf_multiply[1] = product[1] ^ product[4] ^ product[5];
            gf_multiply[2] = product[2] ^ product[5] ^ product[6];
            gf_multiply[3] = product[3] ^ product[6];
        end
    endfunction

    // OFFSETS
    // The offset h*(x+d) is split into h*x, which is linear in h, and the
    // common term h*d, so that no symbol needs a full multiplier.
    wire [3:0] decision_offset = gf_multiply(coefficient, decision);

    reg [3:0]  offset      [0:15];
    reg [3:0]  reliability [0:15];

    always @(*) begin : keys
        integer x;
        for (x = 0; x < 16; x = x + 1) begin
            offset[x]      = gf_multiply(coefficient, x[3:0]) ^ decision_offset;
            reliability[x] = reliabilities[4*x +: 4];
        end
    end

    // RANK BY COUNTING
    // Offsets of different symbols differ, so keys never tie and one
    // comparison serves both orders of a pair. Two offsets h*(x+d) and
    // h*(y+d) first differ at the top bit of h*(x+y), which does not depend
    // on d, so the offset order of a pair is one bit of the offset of x.
    // The decision itself has r = 0 and e = 0, the lowest key of all, so it
    // takes rank 0 and the deviations hold ranks 1 to CANDIDATES.
    reg [1:0]  top_bit [1:15];
    reg [15:0] lower   [0:15];    // lower[x][y]: key of y below key of x
    reg [3:0]  rank    [0:15];

    always @(*) begin : ranks
        integer   x;
        integer   y;
        reg [3:0] spread;
        reg       offset_below;
        for (x = 1; x < 16; x = x + 1) begin
            spread = gf_multiply(coefficient, x[3:0]);
            if (spread[3]) begin
                top_bit[x] = 2'd3;
            end else if (spread[2]) begin
                top_bit[x] = 2'd2;
            end else if (spread[1]) begin
                top_bit[x] = 2'd1;
            end else begin
                top_bit[x] = 2'd0;
            end
        end
        for (x = 0; x < 16; x = x + 1) begin
            lower[x] = 16'd0;
        end
        for (x = 0; x < 16; x = x + 1) begin
            for (y = x + 1; y < 16; y = y + 1) begin
                offset_below = ~offset[x][top_bit[x ^ y]];
                lower[y][x] = ({reliability[x], ~offset_below} < {reliability[y], offset_below});
                lower[x][y] = ~lower[y][x];
            end
        end
        for (x = 0; x < 16; x = x + 1) begin
            rank[x] = 4'd0;
            for (y = 0; y < 16; y = y + 1) begin
                if (y != x) begin
                    rank[x] = rank[x] + {3'd0, lower[x][y]};
                end
            end
        end
    end

    // SELECTION
    always @(*) begin : selection
        integer x;
        integer slot;
        deviations = {8*CANDIDATES{1'b0}};
        for (slot = 0; slot < CANDIDATES; slot = slot + 1) begin
            for (x = 0; x < 16; x = x + 1) begin
                if (rank[x] == slot[3:0] + 4'd1) begin
                    deviations[8*slot +: 8] = deviations[8*slot +: 8] | {reliability[x], offset[x]};
                end
            end
        end
    end

endmodule
