// NB-LDPC decoder macro: two lanes, four check-update units, six check banks and four intrinsic memories.
module nbldpc #(
    parameter CANDIDATES = 5
) (
    input  wire        core_clk,
    input  wire        fab_clk,
    input  wire        core_rst_n,
    input  wire        fab_rst_n,
    input  wire [1:0]  strap_id,

    // west and east
    input  wire [63:0] west_data,
    input  wire [1:0]  west_tag,
    input  wire        west_sof,
    input  wire        west_valid,
    output wire [63:0] east_data,
    output wire [1:0]  east_tag,
    output wire        east_sof,
    output wire        east_valid,

    // north
    output wire [63:0] dec_data,
    output wire        dec_valid,
    input  wire        dec_ready,
    output wire        dec_last,
    output wire        dec_status,
    output wire        dec_idle,

    // AHB-Lite
    input  wire        ahb_hsel,
    input  wire [7:0]  ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire [31:0] ahb_hrdata,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    output wire        irq,

    // test
    input  wire        scan_en,
    input  wire        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]  scan_in,              // chains are stitched after synthesis
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]  scan_out
);

    localparam SW = 4 + 12 * CANDIDATES;

    // RESETS
    // With test_mode high the tester drives the synchronized core reset.
    wire core_rst_n_synchronized;
    wire core_rst = test_mode ? ~core_rst_n : ~core_rst_n_synchronized;
    wire fab_rst  = ~fab_rst_n;

    nbldpc_sync u_core_reset_sync (
        .clk (core_clk),
        .rst (1'b0),
        .d   (core_rst_n),
        .q   (core_rst_n_synchronized)
    );

    assign scan_out = 8'd0;

    // CLOCK GATES
    // A core reset opens every gate so that the synchronous resets reach all flops.
    wire input_clk;
    wire lane0_clk;
    wire lane1_clk;
    wire check_clk;
    wire output_clk;
    wire input_busy;
    wire output_busy;
    wire lane_clock_enable;
    wire check_clock_enable;
    wire readout_start;

    nbldpc_clock_gate u_input_clock_gate (
        .clk         (core_clk),
        .enable      (input_busy | east_valid | core_rst),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    nbldpc_clock_gate u_lane0_clock_gate (
        .clk         (core_clk),
        .enable      (lane_clock_enable | core_rst),
        .test_enable (scan_en),
        .gated_clk   (lane0_clk)
    );

    nbldpc_clock_gate u_lane1_clock_gate (
        .clk         (core_clk),
        .enable      (lane_clock_enable | core_rst),
        .test_enable (scan_en),
        .gated_clk   (lane1_clk)
    );

    nbldpc_clock_gate u_check_clock_gate (
        .clk         (core_clk),
        .enable      (check_clock_enable | core_rst),
        .test_enable (scan_en),
        .gated_clk   (check_clk)
    );

    nbldpc_clock_gate u_output_clock_gate (
        .clk         (core_clk),
        .enable      (output_busy | readout_start | core_rst),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    // EAST FORWARDING
    nbldpc_forward u_forward (
        .clk        (core_clk),
        .west_data  (west_data),
        .west_tag   (west_tag),
        .west_sof   (west_sof),
        .west_valid (west_valid),
        .east_data  (east_data),
        .east_tag   (east_tag),
        .east_sof   (east_sof),
        .east_valid (east_valid)
    );

    // INPUT STAGE
    wire         frame_start;
    wire         group_ready;
    wire [7:0]   group_address;
    wire [511:0] group_data;
    wire         group_taken;
    wire         event_busy_drop;
    wire         event_stray;
    wire         event_restart;

    nbldpc_input u_input (
        .clk             (input_clk),
        .free_clk        (core_clk),
        .rst             (core_rst),
        .word_data       (east_data),
        .word_tag        (east_tag),
        .word_sof        (east_sof),
        .word_valid      (east_valid),
        .strap_id        (strap_id),
        .accept          (dec_idle),
        .frame_start     (frame_start),
        /* verilator lint_off PINCONNECTEMPTY */
        .loading         (),
        /* verilator lint_on PINCONNECTEMPTY */
        .group_ready     (group_ready),
        .group_address   (group_address),
        .group_data      (group_data),
        .group_taken     (group_taken),
        .event_busy_drop (event_busy_drop),
        .event_stray     (event_stray),
        .event_restart   (event_restart),
        .busy            (input_busy)
    );

    // SEQUENCER
    wire [4:0]  max_iterations;
    wire        config_valid;
    wire        link_reset;
    wire        issue_valid;
    wire        issue_first_pass;
    wire [2:0]  issue_phase;
    wire [7:0]  issue_group;
    wire [11:0] issue_bank;
    wire [23:0] issue_address;
    wire [7:0]  issue_coefficient;
    wire [7:0]  issue_position;
    wire [1:0]  issue_first_visit;
    wire [7:1]  stage_valid;
    wire [2:0]  c1_phase;
    wire        c7_first_pass;
    wire [2:0]  c7_phase;
    wire [7:0]  c7_group;
    wire [3:0]  check_was_nonzero;
    wire [3:0]  check_is_nonzero;
    wire        stopped;
    wire [3:0]  decision_write;
    wire [3:0]  memory_enable;
    wire [3:0]  memory_write_enable;
    wire [31:0] memory_address;
    wire        readout_converged;
    wire        readout_request;
    wire [7:0]  readout_address;
    wire        readout_done;
    wire        event_frame_done;
    wire        event_not_converged;
    wire [4:0]  last_iterations;
    wire        last_converged;

    nbldpc_sequencer u_sequencer (
        .clk                 (core_clk),
        .rst                 (core_rst),
        .frame_start         (frame_start),
        .max_iterations      (max_iterations),
        .config_valid        (config_valid),
        .link_reset          (link_reset),
        .dec_idle            (dec_idle),
        .group_ready         (group_ready),
        .group_address       (group_address),
        .group_taken         (group_taken),
        .issue_valid         (issue_valid),
        .issue_first_pass    (issue_first_pass),
        .issue_phase         (issue_phase),
        .issue_group         (issue_group),
        .issue_bank          (issue_bank),
        .issue_address       (issue_address),
        .issue_coefficient   (issue_coefficient),
        .issue_position      (issue_position),
        .issue_first_visit   (issue_first_visit),
        .stage_valid         (stage_valid),
        .c7_first_pass       (c7_first_pass),
        .c7_phase            (c7_phase),
        .c7_group            (c7_group),
        .check_was_nonzero   (check_was_nonzero),
        .check_is_nonzero    (check_is_nonzero),
        .stopped             (stopped),
        .decision_write      (decision_write),
        .memory_enable       (memory_enable),
        .memory_write_enable (memory_write_enable),
        .memory_address      (memory_address),
        .readout_start       (readout_start),
        .readout_converged   (readout_converged),
        .readout_request     (readout_request),
        .readout_address     (readout_address),
        .readout_done        (readout_done),
        .event_frame_done    (event_frame_done),
        .event_not_converged (event_not_converged),
        .last_iterations     (last_iterations),
        .last_converged      (last_converged),
        .lane_clock_enable   (lane_clock_enable),
        .check_clock_enable  (check_clock_enable)
    );

    // ROUTER
    wire [5:0]      bank_read_enable;
    wire [35:0]     bank_read_address;
    wire [6*SW-1:0] bank_read_data;
    wire [5:0]      bank_write_enable;
    wire [35:0]     bank_write_address;
    wire [6*SW-1:0] bank_write_data;
    wire            lane_valid;
    wire            lane_first_pass;
    wire [4*SW-1:0] lane_state;
    wire [7:0]      lane_coefficient;
    wire [7:0]      lane_position;
    wire            check_valid;
    wire            check_first_pass;
    wire [1:0]      check_first_visit;
    wire [4*SW-1:0] check_carried_state;
    wire [15:0]     check_forward_select;
    wire [7:0]      check_coefficient;
    wire [7:0]      check_position;
    wire [4*SW-1:0] check_results;

    nbldpc_router #(
        .CANDIDATES (CANDIDATES)
    ) u_router (
        .clk                  (core_clk),
        .rst                  (core_rst),
        .issue_valid          (issue_valid),
        .issue_first_pass     (issue_first_pass),
        .issue_phase          (issue_phase),
        .issue_group          (issue_group),
        .issue_bank           (issue_bank),
        .issue_address        (issue_address),
        .issue_coefficient    (issue_coefficient),
        .issue_position       (issue_position),
        .issue_first_visit    (issue_first_visit),
        .flush                (frame_start),
        .stopped              (stopped),
        .bank_read_enable     (bank_read_enable),
        .bank_read_address    (bank_read_address),
        .bank_read_data       (bank_read_data),
        .bank_write_enable    (bank_write_enable),
        .bank_write_address   (bank_write_address),
        .bank_write_data      (bank_write_data),
        .lane_valid           (lane_valid),
        .lane_first_pass      (lane_first_pass),
        .lane_state           (lane_state),
        .lane_coefficient     (lane_coefficient),
        .lane_position        (lane_position),
        .check_valid          (check_valid),
        .check_first_pass     (check_first_pass),
        .check_first_visit    (check_first_visit),
        .check_carried_state  (check_carried_state),
        .check_forward_select (check_forward_select),
        .check_coefficient    (check_coefficient),
        .check_position       (check_position),
        .check_results        (check_results),
        .stage_valid          (stage_valid),
        .c1_phase             (c1_phase),
        .c7_first_pass        (c7_first_pass),
        .c7_phase             (c7_phase),
        .c7_group             (c7_group)
    );

    // CHECK BANKS
    // Bank 2r+p holds the checks of block row r with parity p. Bits above
    // the state are written as zero.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [383:0] bank_read_word;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [383:0] bank_write_word;

    genvar n;
    generate
        for (n = 0; n < 6; n = n + 1) begin : bank_word
            if (SW < 64) begin : narrow
                assign bank_write_word[64*n +: 64] = {{(64-SW){1'b0}}, bank_write_data[SW*n +: SW]};
            end else begin : full
                assign bank_write_word[64*n +: 64] = bank_write_data[SW*n +: SW];
            end
            assign bank_read_data[SW*n +: SW] = bank_read_word[64*n +: SW];
        end
    endgenerate

    nbldpc_check_ram u_check_bank0 (
        .clk           (core_clk),
        .read_enable   (bank_read_enable[0]),
        .read_address  (bank_read_address[5:0]),
        .read_data     (bank_read_word[63:0]),
        .write_enable  (bank_write_enable[0]),
        .write_address (bank_write_address[5:0]),
        .write_data    (bank_write_word[63:0])
    );

    nbldpc_check_ram u_check_bank1 (
        .clk           (core_clk),
        .read_enable   (bank_read_enable[1]),
        .read_address  (bank_read_address[11:6]),
        .read_data     (bank_read_word[127:64]),
        .write_enable  (bank_write_enable[1]),
        .write_address (bank_write_address[11:6]),
        .write_data    (bank_write_word[127:64])
    );

    nbldpc_check_ram u_check_bank2 (
        .clk           (core_clk),
        .read_enable   (bank_read_enable[2]),
        .read_address  (bank_read_address[17:12]),
        .read_data     (bank_read_word[191:128]),
        .write_enable  (bank_write_enable[2]),
        .write_address (bank_write_address[17:12]),
        .write_data    (bank_write_word[191:128])
    );

    nbldpc_check_ram u_check_bank3 (
        .clk           (core_clk),
        .read_enable   (bank_read_enable[3]),
        .read_address  (bank_read_address[23:18]),
        .read_data     (bank_read_word[255:192]),
        .write_enable  (bank_write_enable[3]),
        .write_address (bank_write_address[23:18]),
        .write_data    (bank_write_word[255:192])
    );

    nbldpc_check_ram u_check_bank4 (
        .clk           (core_clk),
        .read_enable   (bank_read_enable[4]),
        .read_address  (bank_read_address[29:24]),
        .read_data     (bank_read_word[319:256]),
        .write_enable  (bank_write_enable[4]),
        .write_address (bank_write_address[29:24]),
        .write_data    (bank_write_word[319:256])
    );

    nbldpc_check_ram u_check_bank5 (
        .clk           (core_clk),
        .read_enable   (bank_read_enable[5]),
        .read_address  (bank_read_address[35:30]),
        .read_data     (bank_read_word[383:320]),
        .write_enable  (bank_write_enable[5]),
        .write_address (bank_write_address[35:30]),
        .write_data    (bank_write_word[383:320])
    );

    // LANES
    wire [39:0]              lane0_intrinsic;
    wire [39:0]              lane1_intrinsic;
    wire [3:0]               lane0_decision_old;
    wire [3:0]               lane0_decision_new;
    wire [3:0]               lane1_decision_old;
    wire [3:0]               lane1_decision_new;
    wire [12*CANDIDATES-1:0] lane0_deviations_a;
    wire [12*CANDIDATES-1:0] lane0_deviations_b;
    wire [12*CANDIDATES-1:0] lane1_deviations_a;
    wire [12*CANDIDATES-1:0] lane1_deviations_b;

    nbldpc_lane #(
        .CANDIDATES (CANDIDATES)
    ) u_lane0 (
        .clk              (lane0_clk),
        .rst              (core_rst),
        .in_valid         (lane_valid),
        .in_first_pass    (lane_first_pass),
        .in_state_a       (lane_state[0 +: SW]),
        .in_state_b       (lane_state[SW +: SW]),
        .in_coefficient_a (lane_coefficient[3:0]),
        .in_coefficient_b (lane_coefficient[7:4]),
        .in_position_a    (lane_position[3:0]),
        .in_position_b    (lane_position[7:4]),
        .in_intrinsic     (lane0_intrinsic),
        /* verilator lint_off PINCONNECTEMPTY */
        .out_valid        (),
        /* verilator lint_on PINCONNECTEMPTY */
        .out_decision_old (lane0_decision_old),
        .out_decision_new (lane0_decision_new),
        .out_deviations_a (lane0_deviations_a),
        .out_deviations_b (lane0_deviations_b)
    );

    nbldpc_lane #(
        .CANDIDATES (CANDIDATES)
    ) u_lane1 (
        .clk              (lane1_clk),
        .rst              (core_rst),
        .in_valid         (lane_valid),
        .in_first_pass    (lane_first_pass),
        .in_state_a       (lane_state[2*SW +: SW]),
        .in_state_b       (lane_state[3*SW +: SW]),
        .in_coefficient_a (lane_coefficient[3:0]),
        .in_coefficient_b (lane_coefficient[7:4]),
        .in_position_a    (lane_position[3:0]),
        .in_position_b    (lane_position[7:4]),
        .in_intrinsic     (lane1_intrinsic),
        /* verilator lint_off PINCONNECTEMPTY */
        .out_valid        (),
        /* verilator lint_on PINCONNECTEMPTY */
        .out_decision_old (lane1_decision_old),
        .out_decision_new (lane1_decision_new),
        .out_deviations_a (lane1_deviations_a),
        .out_deviations_b (lane1_deviations_b)
    );

    // CHECK-UPDATE UNITS
    // Unit u takes lane u/2 toward its lower (u even) or higher (u odd) block row.
    nbldpc_check_update #(
        .CANDIDATES (CANDIDATES)
    ) u_check_update0 (
        .clk               (check_clk),
        .rst               (core_rst),
        .in_valid          (check_valid),
        .in_first_pass     (check_first_pass),
        .in_first_visit    (check_first_visit[0]),
        .in_carried_state  (check_carried_state[0 +: SW]),
        .in_forward_select (check_forward_select[3:0]),
        .in_results        (check_results),
        .in_coefficient    (check_coefficient[3:0]),
        .in_position       (check_position[3:0]),
        .in_decision_old   (lane0_decision_old),
        .in_decision_new   (lane0_decision_new),
        .in_deviations     (lane0_deviations_a),
        /* verilator lint_off PINCONNECTEMPTY */
        .out_valid         (),
        /* verilator lint_on PINCONNECTEMPTY */
        .out_state         (check_results[0 +: SW]),
        .out_was_nonzero   (check_was_nonzero[0]),
        .out_is_nonzero    (check_is_nonzero[0])
    );

    nbldpc_check_update #(
        .CANDIDATES (CANDIDATES)
    ) u_check_update1 (
        .clk               (check_clk),
        .rst               (core_rst),
        .in_valid          (check_valid),
        .in_first_pass     (check_first_pass),
        .in_first_visit    (check_first_visit[1]),
        .in_carried_state  (check_carried_state[SW +: SW]),
        .in_forward_select (check_forward_select[7:4]),
        .in_results        (check_results),
        .in_coefficient    (check_coefficient[7:4]),
        .in_position       (check_position[7:4]),
        .in_decision_old   (lane0_decision_old),
        .in_decision_new   (lane0_decision_new),
        .in_deviations     (lane0_deviations_b),
        /* verilator lint_off PINCONNECTEMPTY */
        .out_valid         (),
        /* verilator lint_on PINCONNECTEMPTY */
        .out_state         (check_results[SW +: SW]),
        .out_was_nonzero   (check_was_nonzero[1]),
        .out_is_nonzero    (check_is_nonzero[1])
    );

    nbldpc_check_update #(
        .CANDIDATES (CANDIDATES)
    ) u_check_update2 (
        .clk               (check_clk),
        .rst               (core_rst),
        .in_valid          (check_valid),
        .in_first_pass     (check_first_pass),
        .in_first_visit    (check_first_visit[0]),
        .in_carried_state  (check_carried_state[2*SW +: SW]),
        .in_forward_select (check_forward_select[11:8]),
        .in_results        (check_results),
        .in_coefficient    (check_coefficient[3:0]),
        .in_position       (check_position[3:0]),
        .in_decision_old   (lane1_decision_old),
        .in_decision_new   (lane1_decision_new),
        .in_deviations     (lane1_deviations_a),
        /* verilator lint_off PINCONNECTEMPTY */
        .out_valid         (),
        /* verilator lint_on PINCONNECTEMPTY */
        .out_state         (check_results[2*SW +: SW]),
        .out_was_nonzero   (check_was_nonzero[2]),
        .out_is_nonzero    (check_is_nonzero[2])
    );

    nbldpc_check_update #(
        .CANDIDATES (CANDIDATES)
    ) u_check_update3 (
        .clk               (check_clk),
        .rst               (core_rst),
        .in_valid          (check_valid),
        .in_first_pass     (check_first_pass),
        .in_first_visit    (check_first_visit[1]),
        .in_carried_state  (check_carried_state[3*SW +: SW]),
        .in_forward_select (check_forward_select[15:12]),
        .in_results        (check_results),
        .in_coefficient    (check_coefficient[7:4]),
        .in_position       (check_position[7:4]),
        .in_decision_old   (lane1_decision_old),
        .in_decision_new   (lane1_decision_new),
        .in_deviations     (lane1_deviations_b),
        /* verilator lint_off PINCONNECTEMPTY */
        .out_valid         (),
        /* verilator lint_on PINCONNECTEMPTY */
        .out_state         (check_results[3*SW +: SW]),
        .out_was_nonzero   (check_was_nonzero[3]),
        .out_is_nonzero    (check_is_nonzero[3])
    );

    // INTRINSIC MEMORIES
    // Memory m holds the columns j with j mod 4 = m. Lane 0 owns memories 0
    // and 2, lane 1 memories 1 and 3.
    wire [127:0] intrinsic_read_data [0:3];
    wire [127:0] intrinsic_write_data [0:3];

    nbldpc_decision_buffer u_decision_buffer0 (
        .clk             (core_clk),
        .rst             (core_rst),
        .even_read_data  (intrinsic_read_data[0]),
        .odd_read_data   (intrinsic_read_data[2]),
        .even_load_data  (group_data[127:0]),
        .odd_load_data   (group_data[383:256]),
        .even_write      (decision_write[0]),
        .odd_write       (decision_write[2]),
        .even_write_data (intrinsic_write_data[0]),
        .odd_write_data  (intrinsic_write_data[2]),
        .c1_valid        (stage_valid[1]),
        .c1_phase        (c1_phase),
        .c6_decision_old (lane0_decision_old),
        .c6_decision_new (lane0_decision_new),
        .c7_valid        (stage_valid[7]),
        .c7_first_pass   (c7_first_pass),
        .c7_phase        (c7_phase),
        .stopped         (stopped),
        .intrinsic       (lane0_intrinsic)
    );

    nbldpc_decision_buffer u_decision_buffer1 (
        .clk             (core_clk),
        .rst             (core_rst),
        .even_read_data  (intrinsic_read_data[1]),
        .odd_read_data   (intrinsic_read_data[3]),
        .even_load_data  (group_data[255:128]),
        .odd_load_data   (group_data[511:384]),
        .even_write      (decision_write[1]),
        .odd_write       (decision_write[3]),
        .even_write_data (intrinsic_write_data[1]),
        .odd_write_data  (intrinsic_write_data[3]),
        .c1_valid        (stage_valid[1]),
        .c1_phase        (c1_phase),
        .c6_decision_old (lane1_decision_old),
        .c6_decision_new (lane1_decision_new),
        .c7_valid        (stage_valid[7]),
        .c7_first_pass   (c7_first_pass),
        .c7_phase        (c7_phase),
        .stopped         (stopped),
        .intrinsic       (lane1_intrinsic)
    );

    nbldpc_intrinsic_ram u_intrinsic0 (
        .clk          (core_clk),
        .enable       (memory_enable[0]),
        .write_enable (memory_write_enable[0]),
        .address      (memory_address[7:0]),
        .write_data   (intrinsic_write_data[0]),
        .read_data    (intrinsic_read_data[0])
    );

    nbldpc_intrinsic_ram u_intrinsic1 (
        .clk          (core_clk),
        .enable       (memory_enable[1]),
        .write_enable (memory_write_enable[1]),
        .address      (memory_address[15:8]),
        .write_data   (intrinsic_write_data[1]),
        .read_data    (intrinsic_read_data[1])
    );

    nbldpc_intrinsic_ram u_intrinsic2 (
        .clk          (core_clk),
        .enable       (memory_enable[2]),
        .write_enable (memory_write_enable[2]),
        .address      (memory_address[23:16]),
        .write_data   (intrinsic_write_data[2]),
        .read_data    (intrinsic_read_data[2])
    );

    nbldpc_intrinsic_ram u_intrinsic3 (
        .clk          (core_clk),
        .enable       (memory_enable[3]),
        .write_enable (memory_write_enable[3]),
        .address      (memory_address[31:24]),
        .write_data   (intrinsic_write_data[3]),
        .read_data    (intrinsic_read_data[3])
    );

    // OUTPUT STAGE
    nbldpc_output u_output (
        .clk          (output_clk),
        .rst          (core_rst),
        .start        (readout_start),
        .converged    (readout_converged),
        .read_request (readout_request),
        .read_address (readout_address),
        .read_data    ({intrinsic_read_data[3], intrinsic_read_data[2],
                        intrinsic_read_data[1], intrinsic_read_data[0]}),
        .dec_data     (dec_data),
        .dec_valid    (dec_valid),
        .dec_ready    (dec_ready),
        .dec_last     (dec_last),
        .dec_status   (dec_status),
        .done         (readout_done),
        .busy         (output_busy)
    );

    // CROSSINGS
    wire        cross_fabric_link_request;
    wire        cross_fabric_link_held;
    wire        cross_fabric_link_echo;
    wire        cross_core_link_request;
    wire        cross_core_link_held;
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
        .core_idle                    (dec_idle),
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

    nbldpc_ahb #(
        .CANDIDATES (CANDIDATES)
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
        .strap_id                     (strap_id),
        .test_enable                  (scan_en),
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

endmodule
