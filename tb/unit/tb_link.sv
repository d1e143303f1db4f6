// Unit testbench of the register block and the core end of the crossings on two asynchronous clocks.
`timescale 1ps/1ps

module tb_link;

    // CLOCKS
    int core_period = 941;
    int fab_period  = 2500;
    int fab_offset  = 0;
    int seed        = 1;
    int soak_runs   = 40;

    logic core_clk = 1'b0;
    logic fab_clk  = 1'b0;

    initial begin
        void'($value$plusargs("core_period=%d", core_period));
        void'($value$plusargs("fab_period=%d", fab_period));
        void'($value$plusargs("fab_offset=%d", fab_offset));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("soak=%d", soak_runs));
    end

    initial begin
        #1;
        forever begin
            #(core_period / 2) core_clk = 1'b1;
            #(core_period - core_period / 2) core_clk = 1'b0;
        end
    end

    initial begin
        #(1 + fab_offset);
        forever begin
            #(fab_period / 2) fab_clk = 1'b1;
            #(fab_period - fab_period / 2) fab_clk = 1'b0;
        end
    end

    // DESIGN
    logic        core_rst = 1'b1;
    logic        fab_rst  = 1'b1;
    logic        event_frame_done = 1'b0;
    logic        event_not_converged = 1'b0;
    logic        event_busy_drop = 1'b0;
    logic        event_stray = 1'b0;
    logic        event_restart = 1'b0;
    logic [4:0]  last_iterations = 5'd0;
    logic        last_converged = 1'b0;
    logic        core_idle = 1'b0;

    logic        ahb_hsel = 1'b0;
    logic [7:0]  ahb_haddr = 8'd0;
    logic [1:0]  ahb_htrans = 2'b00;
    logic        ahb_hwrite = 1'b0;
    logic [2:0]  ahb_hsize = 3'd2;
    logic [31:0] ahb_hwdata = 32'd0;
    logic        ahb_hready = 1'b1;
    wire  [31:0] ahb_hrdata;
    wire         ahb_hreadyout;
    wire         ahb_hresp;
    wire         irq;

    wire [4:0]  max_iterations;
    wire        config_valid;
    wire        link_reset;

    wire        cross_fabric_link_request;
    wire        cross_fabric_link_held;
    wire        cross_fabric_link_echo;
    wire        cross_core_link_held;
    wire        cross_core_link_request;
    wire        cross_core_link_echo;
    wire        cross_config_request;
    wire [4:0]  cross_config_data;
    wire        cross_config_ack;
    wire        cross_status_request;
    wire        cross_status_ack;
    wire [15:0] cross_status_frames;
    wire [15:0] cross_status_not_converged;
    wire [7:0]  cross_status_busy_drops;
    wire [7:0]  cross_status_stray_words;
    wire [7:0]  cross_status_restarts;
    wire [4:0]  cross_status_last_iterations;
    wire        cross_status_last_converged;
    wire        cross_status_idle;
    wire [2:0]  cross_status_events;

    nbldpc_ahb #(
        .CANDIDATES (4)
    ) u_ahb (
        .clk                          (fab_clk),
        .rst                          (fab_rst),
        .ahb_hsel                     (ahb_hsel),
        .ahb_haddr                    (ahb_haddr),
        .ahb_htrans                   (ahb_htrans),
        .ahb_hsize                    (ahb_hsize),
        .ahb_hwdata                   (ahb_hwdata),
        .ahb_hwrite                   (ahb_hwrite),
        .ahb_hready                   (ahb_hready),
        .ahb_hrdata                   (ahb_hrdata),
        .ahb_hreadyout                (ahb_hreadyout),
        .ahb_hresp                    (ahb_hresp),
        .irq                          (irq),
        .strap_id                     (2'd2),
        .test_enable                  (1'b0),
        .cross_fabric_link_request    (cross_fabric_link_request),
        .cross_fabric_link_held       (cross_fabric_link_held),
        .cross_fabric_link_echo       (cross_fabric_link_echo),
        .cross_core_link_request      (cross_core_link_request),
        .cross_core_link_held         (cross_core_link_held),
        .cross_core_link_echo         (cross_core_link_echo),
        .cross_config_request         (cross_config_request),
        .cross_config_data            (cross_config_data),
        .cross_config_ack             (cross_config_ack),
        .cross_status_request         (cross_status_request),
        .cross_status_ack             (cross_status_ack),
        .cross_status_frames          (cross_status_frames),
        .cross_status_not_converged   (cross_status_not_converged),
        .cross_status_busy_drops      (cross_status_busy_drops),
        .cross_status_stray_words     (cross_status_stray_words),
        .cross_status_restarts        (cross_status_restarts),
        .cross_status_last_iterations (cross_status_last_iterations),
        .cross_status_last_converged  (cross_status_last_converged),
        .cross_status_idle            (cross_status_idle),
        .cross_status_events          (cross_status_events)
    );

    nbldpc_link u_link (
        .clk                          (core_clk),
        .rst                          (core_rst),
        .max_iterations               (max_iterations),
        .config_valid                 (config_valid),
        .link_reset                   (link_reset),
        .event_frame_done             (event_frame_done),
        .event_not_converged          (event_not_converged),
        .event_busy_drop              (event_busy_drop),
        .event_stray                  (event_stray),
        .event_restart                (event_restart),
        .last_iterations              (last_iterations),
        .last_converged               (last_converged),
        .core_idle                    (core_idle),
        .cross_fabric_link_request    (cross_fabric_link_request),
        .cross_fabric_link_held       (cross_fabric_link_held),
        .cross_fabric_link_echo       (cross_fabric_link_echo),
        .cross_core_link_request      (cross_core_link_request),
        .cross_core_link_held         (cross_core_link_held),
        .cross_core_link_echo         (cross_core_link_echo),
        .cross_config_request         (cross_config_request),
        .cross_config_data            (cross_config_data),
        .cross_config_ack             (cross_config_ack),
        .cross_status_request         (cross_status_request),
        .cross_status_ack             (cross_status_ack),
        .cross_status_frames          (cross_status_frames),
        .cross_status_not_converged   (cross_status_not_converged),
        .cross_status_busy_drops      (cross_status_busy_drops),
        .cross_status_stray_words     (cross_status_stray_words),
        .cross_status_restarts        (cross_status_restarts),
        .cross_status_last_iterations (cross_status_last_iterations),
        .cross_status_last_converged  (cross_status_last_converged),
        .cross_status_idle            (cross_status_idle),
        .cross_status_events          (cross_status_events)
    );

    // RESULTS
    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %0t: %s", $time, what);
        end
    endtask

    // CORE MODEL
    // Counters since the last core reset, and the events owed to the next snapshot.
    int        model_frames;
    int        model_not_converged;
    int        model_busy_drops;
    int        model_stray_words;
    int        model_restarts;
    logic [4:0] model_iterations;
    logic       model_converged;
    logic [2:0] owed_events;

    function automatic int saturate(input int value, input int limit);
        return (value > limit) ? limit : value;
    endfunction

    // A snapshot is open from the core's send until the fabric captures it or the fabric end is reset.
    bit         status_open;
    logic [2:0] status_events;
    logic [15:0] status_frames;
    logic [15:0] status_not_converged;
    logic [7:0]  status_busy_drops;
    logic [7:0]  status_stray_words;
    logic [7:0]  status_restarts;
    int          snapshots_sent;
    int          snapshots_captured;

    bit debug = 1'b0;

    initial begin
        debug = $test$plusargs("debug");
    end

    always @(posedge core_clk) begin
        if (debug) begin
            $display("%0t core: rst %0d state %0d send %0d arrive %0d hold %0d request %0d ack_seen %0d",
                     $time, core_rst, u_link.u_link_reset.state, u_link.send, u_link.config_arrive, link_reset,
                     cross_status_request, u_link.status_ack_seen);
        end
    end

    always @(posedge fab_clk) begin
        if (debug) begin
            $display("%0t fabric: rst %0d state %0d capture %0d send %0d hold %0d seen %0d ack %0d", $time,
                     fab_rst, u_ahb.u_link_reset.state, u_ahb.status_capture, u_ahb.config_send, u_ahb.hold,
                     u_ahb.status_seen, cross_status_ack);
        end
    end

    always @(posedge core_clk) begin
        if (u_link.send) begin
            check(owed_events == u_link.flags, "snapshot events are those since the last snapshot");
            status_open          = 1'b1;
            status_events        = owed_events;
            status_frames        = 16'(model_frames);
            status_not_converged = 16'(model_not_converged);
            status_busy_drops    = 8'(model_busy_drops);
            status_stray_words   = 8'(model_stray_words);
            status_restarts      = 8'(model_restarts);
            snapshots_sent++;
        end
        if (link_reset) begin
            owed_events = 3'd0;
        end else begin
            owed_events = (u_link.send ? 3'd0 : owed_events)
                        | {event_busy_drop | event_stray | event_restart, event_not_converged, event_frame_done};
        end
        if (core_rst) begin
            model_frames        = 0;
            model_not_converged = 0;
            model_busy_drops    = 0;
            model_stray_words   = 0;
            model_restarts      = 0;
            model_iterations    = 5'd0;
            model_converged     = 1'b0;
        end else begin
            model_frames        = saturate(model_frames + int'(event_frame_done), 65535);
            model_not_converged = saturate(model_not_converged + int'(event_not_converged), 65535);
            model_busy_drops    = saturate(model_busy_drops + int'(event_busy_drop), 255);
            model_stray_words   = saturate(model_stray_words + int'(event_stray), 255);
            model_restarts      = saturate(model_restarts + int'(event_restart), 255);
            if (event_frame_done) begin
                model_iterations = last_iterations;
                model_converged  = last_converged;
            end
        end
    end

    // CONFIGURATION MODEL
    // A transfer is open from the fabric's send until the core takes it or the core end is reset.
    logic [4:0] config_shadow;
    bit         config_open;
    logic [4:0] config_sent;
    int         config_sends;
    int         config_arrivals;
    bit         fabric_hold_before;
    bit         core_hold_before;

    // The register model follows the bus: a write counts if neither of its phases ends in reset.
    bit config_write_phase;

    always @(posedge fab_clk) begin
        if (fab_rst) begin
            config_shadow      = 5'd8;
            config_write_phase = 1'b0;
        end else begin
            if (config_write_phase) begin
                config_shadow = ahb_hwdata[4:0];
            end
            config_write_phase = ahb_hsel & ahb_htrans[1] & ahb_hready & ahb_hwrite & (ahb_haddr[7:2] == 6'd1);
        end
    end

    always @(posedge fab_clk) begin
        if (u_ahb.hold & ~fabric_hold_before) begin
            status_open = 1'b0;
        end
        fabric_hold_before = u_ahb.hold;
        if (u_ahb.status_capture) begin
            check(status_open, "a captured snapshot was sent and not captured before");
            check(cross_status_events == status_events && cross_status_frames == status_frames
                  && cross_status_not_converged == status_not_converged
                  && cross_status_busy_drops == status_busy_drops
                  && cross_status_stray_words == status_stray_words
                  && cross_status_restarts == status_restarts,
                  "a captured snapshot carries the values sent");
            status_open = 1'b0;
            snapshots_captured++;
        end
        if (u_ahb.config_send) begin
            config_open = 1'b1;
            config_sent = u_ahb.config_max_iterations;
            config_sends++;
        end
    end

    // The core takes a configuration only once one has arrived since its last link reset.
    bit config_arrived = 1'b0;

    always @(posedge core_clk) begin
        check(config_valid == config_arrived, "config_valid shows an arrival since the last link reset");
        if (link_reset) begin
            config_arrived = 1'b0;
        end else if (u_link.config_arrive) begin
            config_arrived = 1'b1;
        end
    end

    always @(posedge core_clk) begin
        if (link_reset & ~core_hold_before) begin
            config_open = 1'b0;
        end
        core_hold_before = link_reset;
        if (u_link.config_arrive) begin
            check(config_open, "an arriving configuration was sent and not taken before");
            check(cross_config_data == config_sent, "an arriving configuration carries the value sent");
            config_open = 1'b0;
            config_arrivals++;
        end
    end

    // LINK RESET
    // After a reset of one domain, the other domain's ends must be reset at an edge before the first
    // domain's ends are released.
    bit fabric_reset_owed = 1'b0;
    bit core_reset_owed = 1'b0;
    bit core_hold_last = 1'b0;
    bit fabric_hold_last = 1'b0;

    always @(posedge core_clk) begin
        if (link_reset) begin
            core_reset_owed = 1'b0;
        end
        if (core_hold_last && !link_reset) begin
            check(!fabric_reset_owed, "the fabric ends were reset between a core reset and the core's release");
        end
        if (core_rst) begin
            fabric_reset_owed = 1'b1;
        end
        core_hold_last = link_reset;
    end

    always @(posedge fab_clk) begin
        if (u_ahb.hold) begin
            fabric_reset_owed = 1'b0;
        end
        if (fabric_hold_last && !u_ahb.hold) begin
            check(!core_reset_owed, "the core ends were reset between a fabric reset and the fabric's release");
        end
        if (fab_rst) begin
            core_reset_owed = 1'b1;
        end
        fabric_hold_last = u_ahb.hold;
    end

    // AHB-LITE
    task automatic ahb_write(input logic [7:0] address, input logic [31:0] data);
        @(negedge fab_clk);
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        ahb_haddr  = address;
        @(negedge fab_clk);
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hwdata = data;
    endtask

    task automatic ahb_read(input logic [7:0] address, output logic [31:0] data);
        @(negedge fab_clk);
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b0;
        ahb_haddr  = address;
        @(negedge fab_clk);
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = $urandom;
        data       = ahb_hrdata;
    endtask

    // A write with the read of the same address in its data phase.
    task automatic ahb_write_read(input logic [7:0] address, input logic [31:0] value, output logic [31:0] data);
        @(negedge fab_clk);
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        ahb_haddr  = address;
        @(negedge fab_clk);
        ahb_hwrite = 1'b0;
        ahb_hwdata = value;
        @(negedge fab_clk);
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        data       = ahb_hrdata;
    endtask

    task automatic fab_cycles(input int count);
        repeat (count) @(negedge fab_clk);
    endtask

    task automatic core_cycles(input int count);
        repeat (count) @(negedge core_clk);
    endtask

    // Long enough for both handshakes and a snapshot and a transfer behind them at any clock ratio used.
    task automatic quiesce();
        int longest;
        longest = (core_period > fab_period) ? core_period : fab_period;
        #(longest * 80);
        @(negedge fab_clk);
    endtask

    // CORE EVENTS
    bit traffic_on;
    int traffic_running = 0;

    task automatic pulse_events(input logic [4:0] kinds);
        @(negedge core_clk);
        event_frame_done    = kinds[0];
        event_not_converged = kinds[1];
        event_busy_drop     = kinds[2];
        event_stray         = kinds[3];
        event_restart       = kinds[4];
        if (kinds[0]) begin
            last_iterations = 5'($urandom);
            last_converged  = ~kinds[1];
        end
        @(negedge core_clk);
        {event_restart, event_stray, event_busy_drop, event_not_converged, event_frame_done} = 5'd0;
    endtask

    task automatic core_traffic();
        while (traffic_on) begin
            @(negedge core_clk);
            {event_restart, event_stray, event_busy_drop, event_not_converged, event_frame_done} = 5'd0;
            case ($urandom % 8)
                0: event_frame_done = 1'b1;
                1: begin
                    event_frame_done    = 1'b1;
                    event_not_converged = 1'b1;
                end
                2: event_busy_drop = 1'b1;
                3: event_stray = 1'b1;
                4: event_restart = 1'b1;
                5: {event_restart, event_stray, event_busy_drop} = 3'b111;
                default: ;
            endcase
            if (event_frame_done) begin
                last_iterations = 5'($urandom);
                last_converged  = ~event_not_converged;
            end
            if ($urandom % 16 == 0) begin
                core_idle = ~core_idle;
            end
            if ($urandom % 4 == 0) begin
                core_cycles($urandom % 12);
            end
        end
        {event_restart, event_stray, event_busy_drop, event_not_converged, event_frame_done} = 5'd0;
        traffic_running--;
    endtask

    task automatic fabric_traffic();
        while (traffic_on) begin
            ahb_write(8'h04, 32'($urandom % 32));
            fab_cycles($urandom % 6);
        end
        traffic_running--;
    endtask

    // CHECKS AT REST
    task automatic check_rest(input string where);
        logic [31:0] data;
        check(!link_reset && !u_ahb.hold, {where, ": both ends leave the link reset"});
        check(!config_open && !status_open, {where, ": no transfer is left open"});
        ahb_read(8'h04, data);
        check(data == {27'd0, config_shadow}, {where, ": CONFIG reads back"});
        check(max_iterations == config_shadow && config_valid, {where, ": the core holds the configuration"});
        ahb_read(8'h1c, data);
        check(data == {30'd0, 1'b1, core_idle}, {where, ": STATUS shows idle and the acknowledged configuration"});
        ahb_read(8'h10, data);
        check(data == {16'(model_not_converged), 16'(model_frames)}, {where, ": FRAMES matches the events"});
        ahb_read(8'h14, data);
        check(data == {8'd0, 8'(model_restarts), 8'(model_stray_words), 8'(model_busy_drops)},
              {where, ": ERRORS matches the events"});
        ahb_read(8'h18, data);
        check(data == {23'd0, model_converged, 3'd0, model_iterations}, {where, ": LAST matches the last frame"});
    endtask

    // Every kind of event raises its bit once, and a cleared bit stays clear.
    task automatic check_interrupts(input string where, input bit clear_first);
        logic [31:0] data;
        ahb_write(8'h0c, 32'd7);
        if (clear_first) begin
            ahb_write(8'h08, 32'd7);
        end
        quiesce();
        ahb_read(8'h08, data);
        check(data == 32'd0 && !irq, {where, ": no event is reported again"});
        pulse_events(5'b00001);
        quiesce();
        ahb_read(8'h08, data);
        check(data == 32'd1 && irq, {where, ": a frame done event is reported"});
        pulse_events(5'b00011);
        pulse_events(5'b01000);
        quiesce();
        ahb_read(8'h08, data);
        check(data == 32'd7, {where, ": not converged and ingress error events are reported"});
        ahb_write(8'h0c, 32'd2);
        ahb_write(8'h08, 32'd5);
        quiesce();
        ahb_read(8'h08, data);
        check(data == 32'd2 && irq, {where, ": a write of 1 clears only its bits"});
        ahb_write(8'h08, 32'd2);
        fab_cycles(1);
        check(!irq, {where, ": irq falls with its bit"});
        quiesce();
        ahb_read(8'h08, data);
        check(data == 32'd0, {where, ": a cleared bit is not set again"});
    endtask

    // Bring the counts of completed transfers on both crossings to the given parities.
    task automatic set_parity(input bit config_odd, input bit status_odd);
        int guard;
        guard = 0;
        while (config_arrivals % 2 != int'(config_odd) && guard < 4) begin
            ahb_write(8'h04, 32'($urandom % 32));
            quiesce();
            guard++;
        end
        guard = 0;
        while (snapshots_captured % 2 != int'(status_odd) && guard < 4) begin
            pulse_events(5'b10000);
            quiesce();
            guard++;
        end
        check(config_arrivals % 2 == int'(config_odd) && snapshots_captured % 2 == int'(status_odd),
              "the transfer counts reach the parities asked for");
    endtask

    // RESETS
    localparam int CORE_SHORT    = 0;
    localparam int CORE_LONG     = 1;
    localparam int FAB_SHORT     = 2;
    localparam int FAB_LONG      = 3;
    localparam int CORE_TWICE    = 4;
    localparam int FAB_TWICE     = 5;
    localparam int CORE_THEN_FAB = 6;
    localparam int FAB_THEN_CORE = 7;
    localparam int BOTH          = 8;
    localparam int KINDS         = 9;

    string kind_names[KINDS] = '{"core one cycle", "core long", "fabric one cycle", "fabric long",
                                 "core twice", "fabric twice", "core then fabric", "fabric then core", "both"};

    task automatic core_reset(input int cycles);
        @(negedge core_clk);
        core_rst = 1'b1;
        core_cycles(cycles);
        core_rst = 1'b0;
    endtask

    // At rest the reset is met by writes that must be ignored, and the first transfer after it is a write
    // in the first cycle, read back at once. In mid-traffic the bus is left to the traffic.
    task automatic fab_reset(input int cycles);
        logic [31:0] data;
        logic [4:0]  value;
        if (traffic_on) begin
            @(negedge fab_clk);
            fab_rst = 1'b1;
            fab_cycles(cycles);
            fab_rst = 1'b0;
        end else begin
            @(negedge fab_clk);
            fab_rst    = 1'b1;
            ahb_hsel   = 1'b1;
            ahb_htrans = 2'b10;
            ahb_hwrite = 1'b1;
            ahb_haddr  = 8'h0c;
            ahb_hwdata = 32'd7;
            fab_cycles(cycles);
            fab_rst   = 1'b0;
            value     = 5'($urandom);
            ahb_haddr = 8'h04;
            @(negedge fab_clk);
            ahb_hwrite = 1'b0;
            ahb_hwdata = {27'd0, value};
            @(negedge fab_clk);
            ahb_hsel   = 1'b0;
            ahb_htrans = 2'b00;
            data       = ahb_hrdata;
            check(data == {27'd0, value}, "a write in the first cycle after the fabric reset is taken");
            ahb_read(8'h10, data);
            check(data == 32'd0, "FRAMES returns to its reset value before the next snapshot");
            ahb_read(8'h14, data);
            check(data == 32'd0, "ERRORS returns to its reset value before the next snapshot");
            ahb_read(8'h0c, data);
            check(data == 32'd0, "a write during the fabric reset is ignored");
            ahb_read(8'h08, data);
            check(data == 32'd0 && !irq, "the fabric reset clears IRQ_STATUS and irq");
        end
    endtask

    task automatic apply_reset(input int kind);
        int gap;
        gap = $urandom % 40;
        case (kind)
            CORE_SHORT: core_reset(1);
            CORE_LONG:  core_reset(20 + $urandom % 60);
            FAB_SHORT:  fab_reset(1);
            FAB_LONG:   fab_reset(5 + $urandom % 30);
            CORE_TWICE: begin
                core_reset(1 + $urandom % 2);
                core_cycles(gap);
                core_reset(1 + $urandom % 3);
            end
            FAB_TWICE: begin
                fab_reset(1);
                fab_cycles(gap % 12);
                fab_reset(1 + $urandom % 2);
            end
            CORE_THEN_FAB: begin
                core_reset(1);
                core_cycles(gap);
                fab_reset(1 + $urandom % 2);
            end
            FAB_THEN_CORE: begin
                fab_reset(1);
                core_cycles(gap);
                core_reset(1 + $urandom % 3);
            end
            default: begin
                fork
                    core_reset(1 + $urandom % 4);
                    fab_reset(1 + $urandom % 2);
                join
            end
        endcase
    endtask

    int covered[KINDS][4];

    function automatic bit resets_fabric(input int kind);
        return kind == FAB_SHORT || kind == FAB_LONG || kind == FAB_TWICE || kind == CORE_THEN_FAB
            || kind == FAB_THEN_CORE || kind == BOTH;
    endfunction

    // A fabric reset meets a pending interrupt, which it must clear. Before a core reset alone the
    // interrupt bits are cleared, and no event may raise them again.
    task automatic scenario(input int kind, input bit config_odd, input bit status_odd, input bit traffic);
        string where;
        where = $sformatf("%s, transfers %s/%s%s", kind_names[kind], config_odd ? "odd" : "even",
                          status_odd ? "odd" : "even",
                          traffic ? ", mid-traffic" : "");
        ahb_write(8'h0c, 32'd7);
        pulse_events(5'b00001);
        quiesce();
        set_parity(config_odd, status_odd);
        if (!resets_fabric(kind)) begin
            ahb_write(8'h08, 32'd7);
            quiesce();
        end
        if (traffic) begin
            traffic_on = 1'b1;
            traffic_running = 2;
            fork
                core_traffic();
                fabric_traffic();
            join_none
            #($urandom % (fab_period * 40));
        end else if (resets_fabric(kind)) begin
            check(irq, {where, ": irq is pending before the reset"});
        end
        covered[kind][{config_odd, status_odd}]++;
        apply_reset(kind);
        if (traffic) begin
            #($urandom % (fab_period * 20));
            traffic_on = 1'b0;
            while (traffic_running != 0) begin
                @(negedge fab_clk);
            end
        end
        quiesce();
        check_rest(where);
        check_interrupts(where, traffic);
        check_rest({where, ", after events"});
    endtask

    // SEQUENCE
    initial begin
        logic [31:0] data;
        void'($urandom(seed));
        config_shadow = 5'd8;
        traffic_on    = 1'b0;
        #(core_period * 5 + fab_period * 5);
        @(negedge core_clk);
        core_rst = 1'b0;
        @(negedge fab_clk);
        fab_rst = 1'b0;
        quiesce();

        // Registers and bus
        ahb_read(8'h00, data);
        check(data == 32'h4e42_0142, "ID reads the identity, CANDIDATES and strap");
        check(ahb_hreadyout && !ahb_hresp, "HREADYOUT is high and HRESP is OKAY");
        check_rest("after power-up");
        ahb_write_read(8'h04, 32'h0000_0013, data);
        check(data == 32'h13, "a read in the data phase of a write sees the new value");
        ahb_read(8'h24, data);
        check(data == 32'd0, "an unused address reads zero");
        ahb_write(8'h0c, 32'hffff_fff5);
        ahb_read(8'h0c, data);
        check(data == 32'd5, "IRQ_ENABLE keeps three bits");
        @(negedge fab_clk);
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        ahb_hready = 1'b0;
        ahb_haddr  = 8'h0c;
        @(negedge fab_clk);
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hready = 1'b1;
        ahb_hwdata = 32'd2;
        ahb_read(8'h0c, data);
        check(data == 32'd5, "a transfer with HREADY low is not taken");
        ahb_write(8'h0c, 32'd0);
        quiesce();
        check_rest("after register accesses");
        check_interrupts("after power-up", 1'b1);

        // A clearing write in the cycle an event sets its bit, with the address phase placed one cycle
        // before the capture, which the status synchronizer's first stage announces.
        for (int bit_index = 0; bit_index < 3; bit_index++) begin
            ahb_write(8'h08, 32'd7);
            quiesce();
            fork
                pulse_events(bit_index == 0 ? 5'b00001 : (bit_index == 1 ? 5'b00011 : 5'b00100));
                begin
                    @(negedge fab_clk);
                    while (!(u_ahb.u_status_sync.first_stage && !u_ahb.u_status_sync.second_stage)) begin
                        @(negedge fab_clk);
                    end
                    ahb_hsel   = 1'b1;
                    ahb_htrans = 2'b10;
                    ahb_hwrite = 1'b1;
                    ahb_haddr  = 8'h08;
                    @(negedge fab_clk);
                    ahb_hsel   = 1'b0;
                    ahb_htrans = 2'b00;
                    ahb_hwrite = 1'b0;
                    ahb_hwdata = 32'd7;
                    check(u_ahb.status_capture && u_ahb.write_irq_status, "the clearing write meets the capture");
                end
            join
            quiesce();
            ahb_read(8'h08, data);
            check(data[bit_index], "a bit cleared in the cycle its event arrives stays set");
        end
        ahb_write(8'h08, 32'd7);
        quiesce();
        check_rest("after clearing writes that meet events");

        // Consecutive events
        repeat (20) pulse_events(5'b11111);
        fork
            begin
                @(negedge core_clk);
                {event_restart, event_stray, event_busy_drop, event_not_converged, event_frame_done} = 5'b11111;
                core_cycles(300);
                {event_restart, event_stray, event_busy_drop, event_not_converged, event_frame_done} = 5'd0;
            end
        join
        quiesce();
        check_rest("after consecutive events");
        ahb_read(8'h14, data);
        check(data == 32'h00ffffff, "error counters saturate at 255");

        // Each reset kind after odd and even transfer counts, at rest and in mid-traffic
        for (int kind = 0; kind < KINDS; kind++) begin
            for (int levels = 0; levels < 4; levels++) begin
                scenario(kind, levels[1], levels[0], 1'b0);
                scenario(kind, levels[1], levels[0], 1'b1);
            end
        end

        // Random soak
        for (int run = 0; run < soak_runs; run++) begin
            scenario($urandom % KINDS, 1'($urandom), 1'($urandom), 1'b1);
        end

        for (int kind = 0; kind < KINDS; kind++) begin
            for (int levels = 0; levels < 4; levels++) begin
                check(covered[kind][levels] > 0, "every reset kind met every pair of transfer parities");
            end
        end
        $display("config transfers %0d sent, %0d taken; snapshots %0d sent, %0d captured",
                 config_sends, config_arrivals, snapshots_sent, snapshots_captured);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "tb_link failed");
        end
        $finish;
    end

    initial begin
        #(64'd2_000_000_000);
        $display("FAIL: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "tb_link timed out");
    end

endmodule
