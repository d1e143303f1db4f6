// Two abutted decoder macros: the west copy forwards the ingress bus to the east copy.
module nbldpc_pair (
    input  wire         core_clk,
    input  wire         fab_clk,
    input  wire         core_rst_n,
    input  wire         fab_rst_n,

    // west and east
    input  wire [63:0]  west_data,
    input  wire [1:0]   west_tag,
    input  wire         west_sof,
    input  wire         west_valid,
    output wire [63:0]  east_data,
    output wire [1:0]   east_tag,
    output wire         east_sof,
    output wire         east_valid,

    // north of the west copy
    output wire [63:0]  dec0_data,
    output wire         dec0_valid,
    input  wire         dec0_ready,
    output wire         dec0_last,
    output wire         dec0_status,
    output wire         dec0_idle,

    // north of the east copy
    output wire [63:0]  dec1_data,
    output wire         dec1_valid,
    input  wire         dec1_ready,
    output wire         dec1_last,
    output wire         dec1_status,
    output wire         dec1_idle,

    // AHB-Lite of the west copy
    input  wire         ahb0_hsel,
    input  wire [7:0]   ahb0_haddr,
    input  wire [1:0]   ahb0_htrans,
    input  wire         ahb0_hwrite,
    input  wire [2:0]   ahb0_hsize,
    input  wire [31:0]  ahb0_hwdata,
    input  wire         ahb0_hready,
    output wire [31:0]  ahb0_hrdata,
    output wire         ahb0_hreadyout,
    output wire         ahb0_hresp,
    output wire         irq0,

    // AHB-Lite of the east copy
    input  wire         ahb1_hsel,
    input  wire [7:0]   ahb1_haddr,
    input  wire [1:0]   ahb1_htrans,
    input  wire         ahb1_hwrite,
    input  wire [2:0]   ahb1_hsize,
    input  wire [31:0]  ahb1_hwdata,
    input  wire         ahb1_hready,
    output wire [31:0]  ahb1_hrdata,
    output wire         ahb1_hreadyout,
    output wire         ahb1_hresp,
    output wire         irq1,

    // test
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // EAST BUS BETWEEN THE COPIES
    wire [63:0] middle_data;
    wire [1:0]  middle_tag;
    wire        middle_sof;
    wire        middle_valid;

    // COPIES
    // The west copy has strap 0 and scan chains 7:0, the east copy strap 1 and chains 15:8.
    nbldpc u_west (
        .core_clk      (core_clk),
        .fab_clk       (fab_clk),
        .core_rst_n    (core_rst_n),
        .fab_rst_n     (fab_rst_n),
        .strap_id      (2'd0),
        .west_data     (west_data),
        .west_tag      (west_tag),
        .west_sof      (west_sof),
        .west_valid    (west_valid),
        .east_data     (middle_data),
        .east_tag      (middle_tag),
        .east_sof      (middle_sof),
        .east_valid    (middle_valid),
        .dec_data      (dec0_data),
        .dec_valid     (dec0_valid),
        .dec_ready     (dec0_ready),
        .dec_last      (dec0_last),
        .dec_status    (dec0_status),
        .dec_idle      (dec0_idle),
        .ahb_hsel      (ahb0_hsel),
        .ahb_haddr     (ahb0_haddr),
        .ahb_htrans    (ahb0_htrans),
        .ahb_hwrite    (ahb0_hwrite),
        .ahb_hsize     (ahb0_hsize),
        .ahb_hwdata    (ahb0_hwdata),
        .ahb_hready    (ahb0_hready),
        .ahb_hrdata    (ahb0_hrdata),
        .ahb_hreadyout (ahb0_hreadyout),
        .ahb_hresp     (ahb0_hresp),
        .irq           (irq0),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[7:0]),
        .scan_out      (scan_out[7:0])
    );

    nbldpc u_east (
        .core_clk      (core_clk),
        .fab_clk       (fab_clk),
        .core_rst_n    (core_rst_n),
        .fab_rst_n     (fab_rst_n),
        .strap_id      (2'd1),
        .west_data     (middle_data),
        .west_tag      (middle_tag),
        .west_sof      (middle_sof),
        .west_valid    (middle_valid),
        .east_data     (east_data),
        .east_tag      (east_tag),
        .east_sof      (east_sof),
        .east_valid    (east_valid),
        .dec_data      (dec1_data),
        .dec_valid     (dec1_valid),
        .dec_ready     (dec1_ready),
        .dec_last      (dec1_last),
        .dec_status    (dec1_status),
        .dec_idle      (dec1_idle),
        .ahb_hsel      (ahb1_hsel),
        .ahb_haddr     (ahb1_haddr),
        .ahb_htrans    (ahb1_htrans),
        .ahb_hwrite    (ahb1_hwrite),
        .ahb_hsize     (ahb1_hsize),
        .ahb_hwdata    (ahb1_hwdata),
        .ahb_hready    (ahb1_hready),
        .ahb_hrdata    (ahb1_hrdata),
        .ahb_hreadyout (ahb1_hreadyout),
        .ahb_hresp     (ahb1_hresp),
        .irq           (irq1),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[15:8]),
        .scan_out      (scan_out[15:8])
    );

endmodule
