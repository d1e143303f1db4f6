// Intrinsic list of one column: its four likeliest symbols and their costs.
module nbldpc_input_sort (
    input  wire        clk,
    input  wire [15:0] llr,                  // bit k at 4k+3:4k, sign and magnitude
    output wire [15:0] symbols,              // a0 at 3:0
    output wire [8:0]  offsets               // o1 at 2:0, o2 at 5:3, o3 at 8:6
);

    // The first entry is the hard decision or a tie with it, at cost 0. The other three cost no more than
    // the three cheapest single flipped bits, so at most 7, and are produced with three bits each.

    // A symbol is handled as the pattern of bits in which it differs from the signs, so its cost is the
    // weight of the pattern. Two patterns compare by the weights of the bits only one of them has, which
    // leaves 25 distinct comparisons for the 120 pairs, and ties go by the symbol's highest differing bit.

    // PATTERN WEIGHTS
    wire [3:0]  sign;
    wire [11:0] magnitude;
    reg  [79:0] weight;                      // pattern p at 5p+4:5p

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_bit
            assign sign[k]              = llr[4*k+3];
            assign magnitude[3*k+2:3*k] = llr[4*k+2:4*k];
        end
    endgenerate

    always @* begin : weights
        integer pattern;
        integer bit_index;
        for (pattern = 0; pattern < 16; pattern = pattern + 1) begin
            weight[5*pattern +: 5] = 5'd0;
            for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin
                if (pattern[bit_index]) begin
                    weight[5*pattern +: 5] = weight[5*pattern +: 5] + {2'b00, magnitude[3*bit_index +: 3]};
                end
            end
        end
    end

    // PAIR ORDER
    reg [255:0] ahead;                       // bit 16p+q: pattern p sorts before pattern q
    reg [4:0]   own_weight;
    reg [4:0]   other_weight;
    reg [3:0]   difference;
    reg         lower_symbol;

    always @* begin : pair_order
        integer pattern;
        integer other;
        integer bit_index;
        ahead = 256'd0;
        for (pattern = 0; pattern < 16; pattern = pattern + 1) begin
            for (other = pattern + 1; other < 16; other = other + 1) begin
                own_weight   = weight[5*(pattern & ~other) +: 5];
                other_weight = weight[5*(other & ~pattern) +: 5];
                difference   = pattern[3:0] ^ other[3:0];
                lower_symbol = 1'b0;
                for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin
                    if (difference[bit_index]) begin
                        lower_symbol = sign[bit_index] == pattern[bit_index];
                    end
                end
                ahead[16*pattern + other] = (own_weight < other_weight)
                                          | ((own_weight == other_weight) & lower_symbol);
                ahead[16*other + pattern] = ~ahead[16*pattern + other];
            end
        end
    end

    // RANK SELECTION
    reg [3:0]  count;
    reg [15:0] chosen;                       // pattern of rank r at 4r+3:4r

    always @* begin : rank_selection
        integer pattern;
        integer other;
        integer rank;
        chosen = 16'd0;
        for (pattern = 0; pattern < 16; pattern = pattern + 1) begin
            count = 4'd0;
            for (other = 0; other < 16; other = other + 1) begin
                if (other != pattern) begin
                    count = count + {3'b000, ahead[16*other + pattern]};
                end
            end
            for (rank = 0; rank < 4; rank = rank + 1) begin
                if (count == rank[3:0]) begin
                    chosen[4*rank +: 4] = chosen[4*rank +: 4] | pattern[3:0];
                end
            end
        end
    end

    reg [15:0] chosen_q;
    reg [3:0]  sign_q;
    reg [11:0] magnitude_q;

    always @(posedge clk) begin
        chosen_q    <= chosen;
        sign_q      <= sign;
        magnitude_q <= magnitude;
    end

    // SYMBOLS AND OFFSETS
    reg [8:0] offset_sum;

    always @* begin : offset_sums
        integer rank;
        integer bit_index;
        for (rank = 1; rank < 4; rank = rank + 1) begin
            offset_sum[3*rank-3 +: 3] = 3'd0;
            for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin
                if (chosen_q[4*rank + bit_index]) begin
                    offset_sum[3*rank-3 +: 3] = offset_sum[3*rank-3 +: 3] + magnitude_q[3*bit_index +: 3];
                end
            end
        end
    end

    assign symbols = chosen_q ^ {4{sign_q}};
    assign offsets = offset_sum;

endmodule
