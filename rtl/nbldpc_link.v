// Core end of the configuration and status crossings, with the event counters.
module nbldpc_link (
    input  wire        clk,
    input  wire        rst,
    output reg  [4:0]  max_iterations,
    output reg         config_valid,
    output wire        link_reset,
    input  wire        event_frame_done,
    input  wire        event_not_converged,
    input  wire        event_busy_drop,
    input  wire        event_stray,
    input  wire        event_restart,
    input  wire [4:0]  last_iterations,
    input  wire        last_converged,
    input  wire        core_idle,
    input  wire        cross_fabric_link_request,
    input  wire        cross_fabric_link_held,
    output wire        cross_fabric_link_echo,
    output wire        cross_core_link_request,
    output wire        cross_core_link_held,
    input  wire        cross_core_link_echo,
    input  wire        cross_config_request,
    input  wire [4:0]  cross_config_data,
    output reg         cross_config_ack,
    output reg         cross_status_request,
    input  wire        cross_status_ack,
    output reg  [15:0] cross_status_frames,
    output reg  [15:0] cross_status_not_converged,
    output reg  [7:0]  cross_status_busy_drops,
    output reg  [7:0]  cross_status_stray_words,
    output reg  [7:0]  cross_status_restarts,
    output reg  [4:0]  cross_status_last_iterations,
    output reg         cross_status_last_converged,
    output reg         cross_status_idle,
    output reg  [2:0]  cross_status_events      // frame done, not converged, ingress error
);

    // LINK RESET
    wire hold;

    nbldpc_link_reset u_link_reset (
        .clk           (clk),
        .rst           (rst),
        .other_request (cross_fabric_link_request),
        .other_held    (cross_fabric_link_held),
        .echo          (cross_core_link_echo),
        .request       (cross_core_link_request),
        .held          (cross_core_link_held),
        .other_echo    (cross_fabric_link_echo),
        .hold          (hold)
    );

    assign link_reset = hold;

    // COUNTERS
    reg [15:0] frames;
    reg [15:0] not_converged;
    reg [7:0]  busy_drops;
    reg [7:0]  stray_words;
    reg [7:0]  restarts;
    reg [4:0]  iterations;
    reg        converged;

    always @(posedge clk) begin
        if (rst) begin
            frames        <= 16'd0;
            not_converged <= 16'd0;
            busy_drops    <= 8'd0;
            stray_words   <= 8'd0;
            restarts      <= 8'd0;
            iterations    <= 5'd0;
            converged     <= 1'b0;
        end else begin
            if (event_frame_done & (frames != 16'hffff)) begin
                frames <= frames + 16'd1;
            end
            if (event_not_converged & (not_converged != 16'hffff)) begin
                not_converged <= not_converged + 16'd1;
            end
            if (event_busy_drop & (busy_drops != 8'hff)) begin
                busy_drops <= busy_drops + 8'd1;
            end
            if (event_stray & (stray_words != 8'hff)) begin
                stray_words <= stray_words + 8'd1;
            end
            if (event_restart & (restarts != 8'hff)) begin
                restarts <= restarts + 8'd1;
            end
            if (event_frame_done) begin
                iterations <= last_iterations;
                converged  <= last_converged;
            end
        end
    end

    // Both crossings use a four-phase request and acknowledge. A level that a link reset returns to zero
    // only ever closes a transfer and never opens one, which a toggle would not guarantee.

    // CONFIGURATION RECEIVER
    wire config_seen;

    nbldpc_sync u_config_sync (
        .clk (clk),
        .rst (hold),
        .d   (cross_config_request),
        .q   (config_seen)
    );

    wire config_arrive = ~hold & config_seen & ~cross_config_ack;

    always @(posedge clk) begin
        if (hold) begin
            cross_config_ack <= 1'b0;
            config_valid     <= 1'b0;
        end else if (config_arrive) begin
            cross_config_ack <= 1'b1;
            config_valid     <= 1'b1;
        end else if (~config_seen) begin
            cross_config_ack <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            max_iterations <= 5'd8;
        end else if (config_arrive) begin
            max_iterations <= cross_config_data;
        end
    end

    // EVENT FLAGS
    // A flag taken by a snapshot is cleared unless its event arrives in the same cycle.
    reg  [2:0] flags;
    wire [2:0] events = {event_busy_drop | event_stray | event_restart, event_not_converged, event_frame_done};

    // STATUS SENDER
    wire status_ack_seen;
    reg  resend;                             // one snapshot is owed after a link reset

    nbldpc_sync u_status_ack_sync (
        .clk (clk),
        .rst (hold),
        .d   (cross_status_ack),
        .q   (status_ack_seen)
    );

    wire changed = (flags != 3'd0) | (core_idle != cross_status_idle);
    wire send    = ~hold & ~cross_status_request & ~status_ack_seen & (resend | changed);

    always @(posedge clk) begin
        if (hold) begin
            flags                <= 3'd0;
            resend               <= 1'b1;
            cross_status_request <= 1'b0;
        end else begin
            flags <= events | (send ? 3'd0 : flags);
            if (send) begin
                resend               <= 1'b0;
                cross_status_request <= 1'b1;
            end else if (status_ack_seen) begin
                cross_status_request <= 1'b0;
            end
        end
    end

    // The snapshot holds still from its request until the next one, also through a link reset, so that a
    // capture in progress at the other end still sees it. It has no reset.
    always @(posedge clk) begin
        if (send) begin
            cross_status_idle            <= core_idle;
            cross_status_frames          <= frames;
            cross_status_not_converged   <= not_converged;
            cross_status_busy_drops      <= busy_drops;
            cross_status_stray_words     <= stray_words;
            cross_status_restarts        <= restarts;
            cross_status_last_iterations <= iterations;
            cross_status_last_converged  <= converged;
            cross_status_events          <= flags;
        end
    end

endmodule
