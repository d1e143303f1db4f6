// Intrinsic memory of the strip derivative: two 256x64 single-port SRAM macros at one address.
module nbldpc_intrinsic_ram (
    input  wire         clk,
    input  wire         enable,
    input  wire         write_enable,
    input  wire [7:0]   address,
    input  wire [127:0] write_data,
    output wire [127:0] read_data
);

    // Neither macro has a write mask, so both halves take every write of a word.
    fakeram_256x64 u_macro_lo (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data[63:0]),
        .rd_out  (read_data[63:0])
    );

    fakeram_256x64 u_macro_hi (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data[127:64]),
        .rd_out  (read_data[127:64])
    );

endmodule
