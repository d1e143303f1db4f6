// Message symbols of one check toward one column.
module nbldpc_lane_message #(
    parameter CANDIDATES = 5
) (
    input  wire [4+12*CANDIDATES-1:0] state,
    input  wire [3:0]                 coefficient,
    input  wire [3:0]                 position,
    input  wire [3:0]                 decision,
    output wire [3:0]                 symbol_zero,     // costs 0
    output reg  [4*CANDIDATES-1:0]    symbols,
    output reg  [4*CANDIDATES-1:0]    costs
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

    function automatic [3:0] gf_inverse;
        input [3:0] a;
        begin
            case (a)
                4'd1:    gf_inverse = 4'd1;
                4'd2:    gf_inverse = 4'd9;
                4'd3:    gf_inverse = 4'd14;
                4'd4:    gf_inverse = 4'd13;
                4'd5:    gf_inverse = 4'd11;
                4'd6:    gf_inverse = 4'd7;
                4'd7:    gf_inverse = 4'd6;
                4'd8:    gf_inverse = 4'd15;
                4'd9:    gf_inverse = 4'd2;
                4'd10:   gf_inverse = 4'd12;
                4'd11:   gf_inverse = 4'd5;
                4'd12:   gf_inverse = 4'd10;
                4'd13:   gf_inverse = 4'd4;
                4'd14:   gf_inverse = 4'd3;
                4'd15:   gf_inverse = 4'd8;
                default: gf_inverse = 4'd0;
            endcase
        end
    endfunction

    wire [3:0] syndrome = state[3:0];
    wire [3:0] inverse  = gf_inverse(coefficient);

    assign symbol_zero = decision ^ gf_multiply(syndrome, inverse);

    // DEVIATION SYMBOLS
    // A deviation from this column itself is given the symbol that costs 0,
    // where it has no effect, so it needs no separate flag.
    always @(*) begin : deviation_symbols
        integer   i;
        reg [3:0] offset;
        reg [3:0] source;
        symbols = {4*CANDIDATES{1'b0}};
        costs   = {4*CANDIDATES{1'b0}};
        for (i = 0; i < CANDIDATES; i = i + 1) begin
            offset = state[12*i+4 +: 4];
            source = state[12*i+12 +: 4];
            if (source == position) begin
                offset = 4'd0;
            end
            symbols[4*i +: 4] = decision ^ gf_multiply(syndrome ^ offset, inverse);
            costs[4*i +: 4]   = state[12*i+8 +: 4];
        end
    end

endmodule
