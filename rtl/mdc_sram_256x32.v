// CLUT SRAM wrapper

module mdc_sram_256x32 (
    input         clk,
    input         write_enable,
    input  [3:0]  write_mask,
    input  [7:0]  write_address,
    input  [31:0] write_data,
    input         read_enable,
    input  [7:0]  read_address,
    output [31:0] read_data
);

    // Port 0 only writes, so its read data output dout0 is left unconnected.
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (~write_enable),
        .web0   (1'b0),
        .wmask0 (write_mask),
        .addr0  (write_address),
        .din0   (write_data),
        .dout0  (),
        .clk1   (clk),
        .csb1   (~read_enable),
        .addr1  (read_address),
        .dout1  (read_data)
    );

endmodule
