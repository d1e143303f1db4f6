// West-to-east forwarding register of the ingress bus.
module nbldpc_forward (
    input  wire        clk,
    input  wire [63:0] west_data,
    input  wire [1:0]  west_tag,
    input  wire        west_sof,
    input  wire        west_valid,
    output reg  [63:0] east_data,
    output reg  [1:0]  east_tag,
    output reg         east_sof,
    output reg         east_valid
);

    // The strip keeps forwarding while this instance is in reset, so there is no reset here.
    always @(posedge clk) begin
        east_data  <= west_data;
        east_tag   <= west_tag;
        east_sof   <= west_sof;
        east_valid <= west_valid;
    end

endmodule
