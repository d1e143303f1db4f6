// One domain's end of the link-reset handshake between the core and fabric clocks.
module nbldpc_link_reset (
    input  wire clk,
    input  wire rst,
    input  wire other_request,               // the other domain's request, unsynchronized
    input  wire other_held,                  // the other domain's ends are held, unsynchronized
    input  wire echo,                        // own request as the other domain returns it, unsynchronized
    output reg  request,
    output reg  held,                        // this domain's handshake has not ended
    output wire other_echo,                  // the other domain's request as seen here, returned to it
    output wire hold                         // this domain's crossing ends are held in reset
);

    localparam [1:0] DRAIN = 2'd0;
    localparam [1:0] RAISE = 2'd1;
    localparam [1:0] LOWER = 2'd2;
    localparam [1:0] RUN   = 2'd3;

    // SYNCHRONIZERS
    // The echo synchronizer resets to 1, so that the drain step waits for the true echo to be seen low.
    wire echo_seen;
    wire other_request_seen;
    wire other_held_seen;

    nbldpc_sync #(
        .RESET_VALUE (1'b1)
    ) u_echo_sync (
        .clk (clk),
        .rst (rst),
        .d   (echo),
        .q   (echo_seen)
    );

    nbldpc_sync #(
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk (clk),
        .rst (rst),
        .d   (other_request),
        .q   (other_request_seen)
    );

    nbldpc_sync #(
        .RESET_VALUE (1'b0)
    ) u_held_sync (
        .clk (clk),
        .rst (rst),
        .d   (other_held),
        .q   (other_held_seen)
    );

    assign other_echo = other_request_seen;

    // HANDSHAKE
    reg [1:0] state;
    reg [1:0] next_state;

    always @* begin
        next_state = state;
        case (state)
            DRAIN: begin
                if (~echo_seen) begin
                    next_state = RAISE;
                end
            end
            RAISE: begin
                if (echo_seen) begin
                    next_state = LOWER;
                end
            end
            LOWER: begin
                if (~echo_seen) begin
                    next_state = RUN;
                end
            end
            default: begin
                next_state = RUN;
            end
        endcase
    end

    // Request and held have their own flops, because they cross to the other clock and must not glitch.
    always @(posedge clk) begin
        if (rst) begin
            state   <= DRAIN;
            request <= 1'b0;
            held    <= 1'b1;
        end else begin
            state   <= next_state;
            request <= next_state == RAISE;
            held    <= next_state != RUN;
        end
    end

    // The other domain's ends are held by its held level rather than by its request. A reset that cuts a
    // request short can leave an echo in flight, which a later raise takes for its own, but held stays
    // high across every reset until the other domain's last handshake ends.
    assign hold = rst | held | other_held_seen;

endmodule
