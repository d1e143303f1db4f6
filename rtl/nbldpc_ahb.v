// AHB-Lite register block and the fabric end of the configuration and status crossings.
module nbldpc_ahb #(
    parameter CANDIDATES = 4
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        ahb_hsel,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]  ahb_haddr,                // byte lanes are not decoded
    input  wire [1:0]  ahb_htrans,
    input  wire [2:0]  ahb_hsize,                // every size reads and writes the whole word
    input  wire [31:0] ahb_hwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        ahb_hwrite,
    input  wire        ahb_hready,
    output wire [31:0] ahb_hrdata,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    output wire        irq,
    input  wire [1:0]  strap_id,
    input  wire        test_enable,
    output wire        cross_fabric_link_request,
    output wire        cross_fabric_link_held,
    input  wire        cross_fabric_link_echo,
    input  wire        cross_core_link_request,
    input  wire        cross_core_link_held,
    output wire        cross_core_link_echo,
    output reg         cross_config_request,
    output reg  [4:0]  cross_config_data,
    input  wire        cross_config_ack,
    input  wire        cross_status_request,
    output reg         cross_status_ack,
    input  wire [15:0] cross_status_frames,
    input  wire [15:0] cross_status_not_converged,
    input  wire [7:0]  cross_status_busy_drops,
    input  wire [7:0]  cross_status_stray_words,
    input  wire [7:0]  cross_status_restarts,
    input  wire [4:0]  cross_status_last_iterations,
    input  wire        cross_status_last_converged,
    input  wire        cross_status_idle,
    input  wire [2:0]  cross_status_events
);

    localparam [5:0] ID         = 6'h00;
    localparam [5:0] CONFIG     = 6'h01;
    localparam [5:0] IRQ_STATUS = 6'h02;
    localparam [5:0] IRQ_ENABLE = 6'h03;
    localparam [5:0] FRAMES     = 6'h04;
    localparam [5:0] ERRORS     = 6'h05;
    localparam [5:0] LAST       = 6'h06;
    localparam [5:0] STATUS     = 6'h07;

    localparam [3:0] CANDIDATES_FIELD = CANDIDATES;

    // ADDRESS PHASE
    reg       write_phase;
    reg       read_phase;
    reg [5:0] word_address;

    wire transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;

    always @(posedge clk) begin
        if (rst) begin
            write_phase <= 1'b0;
            read_phase  <= 1'b0;
        end else begin
            write_phase <= transfer & ahb_hwrite;
            read_phase  <= transfer & ~ahb_hwrite;
        end
        if (transfer) begin
            word_address <= ahb_haddr[7:2];
        end
    end

    wire write_config     = write_phase & (word_address == CONFIG);
    wire write_irq_status = write_phase & (word_address == IRQ_STATUS);
    wire write_irq_enable = write_phase & (word_address == IRQ_ENABLE);

    assign ahb_hreadyout = 1'b1;
    assign ahb_hresp     = 1'b0;

    // LINK RESET
    wire hold;

    nbldpc_link_reset u_link_reset (
        .clk           (clk),
        .rst           (rst),
        .other_request (cross_core_link_request),
        .other_held    (cross_core_link_held),
        .echo          (cross_fabric_link_echo),
        .request       (cross_fabric_link_request),
        .held          (cross_fabric_link_held),
        .other_echo    (cross_core_link_echo),
        .hold          (hold)
    );

    // CONTROL REGISTERS
    wire control_clk;
    reg  [4:0] config_max_iterations;
    reg  [2:0] irq_enable;

    nbldpc_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (rst | write_config | write_irq_enable),
        .test_enable (test_enable),
        .gated_clk   (control_clk)
    );

    always @(posedge control_clk) begin
        if (rst) begin
            config_max_iterations <= 5'd8;
            irq_enable            <= 3'd0;
        end else begin
            if (write_config) begin
                config_max_iterations <= ahb_hwdata[4:0];
            end
            if (write_irq_enable) begin
                irq_enable <= ahb_hwdata[2:0];
            end
        end
    end

    // CONFIGURATION SENDER
    // A write or a link reset owes one transfer of the register, over a four-phase request and
    // acknowledge. A write during a transfer sends again behind it.
    wire config_ack_seen;
    reg  config_owed;

    nbldpc_sync u_config_ack_sync (
        .clk (clk),
        .rst (hold),
        .d   (cross_config_ack),
        .q   (config_ack_seen)
    );

    wire config_send = ~hold & config_owed & ~cross_config_request & ~config_ack_seen;

    always @(posedge clk) begin
        if (hold) begin
            config_owed          <= 1'b1;
            cross_config_request <= 1'b0;
        end else begin
            config_owed <= write_config | (config_owed & ~config_send);
            if (config_send) begin
                cross_config_request <= 1'b1;
            end else if (config_ack_seen) begin
                cross_config_request <= 1'b0;
            end
        end
    end

    // The held value has no reset, so that a transfer in progress at a link reset still sees it.
    always @(posedge clk) begin
        if (config_send) begin
            cross_config_data <= config_max_iterations;
        end
    end

    wire config_acknowledged = ~config_owed & ~cross_config_request & ~config_ack_seen;

    // STATUS RECEIVER
    wire status_seen;

    nbldpc_sync u_status_sync (
        .clk (clk),
        .rst (hold),
        .d   (cross_status_request),
        .q   (status_seen)
    );

    wire status_capture = ~hold & status_seen & ~cross_status_ack;

    always @(posedge clk) begin
        if (hold) begin
            cross_status_ack <= 1'b0;
        end else if (status_capture) begin
            cross_status_ack <= 1'b1;
        end else if (~status_seen) begin
            cross_status_ack <= 1'b0;
        end
    end

    // SNAPSHOT REGISTERS
    // The gate opens only to capture a snapshot or to reset, so these flops take the snapshot on every
    // edge they see.
    wire snapshot_clk;
    reg  [15:0] frames;
    reg  [15:0] not_converged;
    reg  [7:0]  busy_drops;
    reg  [7:0]  stray_words;
    reg  [7:0]  restarts;
    reg  [4:0]  last_iterations;
    reg         last_converged;
    reg         core_idle;

    nbldpc_clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (rst | status_capture),
        .test_enable (test_enable),
        .gated_clk   (snapshot_clk)
    );

    always @(posedge snapshot_clk) begin
        if (rst) begin
            frames          <= 16'd0;
            not_converged   <= 16'd0;
            busy_drops      <= 8'd0;
            stray_words     <= 8'd0;
            restarts        <= 8'd0;
            last_iterations <= 5'd0;
            last_converged  <= 1'b0;
            core_idle       <= 1'b0;
        end else begin
            frames          <= cross_status_frames;
            not_converged   <= cross_status_not_converged;
            busy_drops      <= cross_status_busy_drops;
            stray_words     <= cross_status_stray_words;
            restarts        <= cross_status_restarts;
            last_iterations <= cross_status_last_iterations;
            last_converged  <= cross_status_last_converged;
            core_idle       <= cross_status_idle;
        end
    end

    // INTERRUPT
    // An event in the cycle of a clearing write sets its bit again.
    reg  [2:0] irq_status;
    wire [2:0] irq_events = status_capture ? cross_status_events : 3'd0;
    wire [2:0] irq_clear  = write_irq_status ? ahb_hwdata[2:0] : 3'd0;

    always @(posedge clk) begin
        if (rst) begin
            irq_status <= 3'd0;
        end else begin
            irq_status <= irq_events | (irq_status & ~irq_clear);
        end
    end

    assign irq = (irq_status & irq_enable) != 3'd0;

    // READ DATA
    reg [31:0] read_data;

    always @* begin
        case (word_address)
            ID:         read_data = {16'h4e42, 8'h01, CANDIDATES_FIELD, 2'b00, strap_id};
            CONFIG:     read_data = {27'd0, config_max_iterations};
            IRQ_STATUS: read_data = {29'd0, irq_status};
            IRQ_ENABLE: read_data = {29'd0, irq_enable};
            FRAMES:     read_data = {not_converged, frames};
            ERRORS:     read_data = {8'd0, restarts, stray_words, busy_drops};
            LAST:       read_data = {23'd0, last_converged, 3'd0, last_iterations};
            STATUS:     read_data = {30'd0, config_acknowledged, core_idle};
            default:    read_data = 32'd0;
        endcase
    end

    assign ahb_hrdata = read_phase ? read_data : 32'd0;

endmodule
