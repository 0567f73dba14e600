// Plane line buffer

module mdc_line_buffer #(
    parameter DECODE_WIDTH = 2,
    parameter LANES = (DECODE_WIDTH > 2) ? 2 : 1
) (
    input                     clk,
    input                     clk_core,
    input                     rst_n,

    // decoder write side
    input                     write_half,
    input  [9:0]              write_word,
    input  [LANES-1:0]        write_enable,
    input  [4*LANES-1:0]      write_mask,
    input  [32*LANES-1:0]     write_data,

    // mixer read side
    input                     read_enable,
    input                     read_half,
    input  [9:0]              read_word,
    output reg [31:0]         read_data
);

    // Return {word div 3, word mod 3} for a line word index below 768.
    function [9:0] split_word;
        input [9:0] word;
        integer bit_index;
        reg [2:0] partial;
        reg [9:0] quotient;
        reg [1:0] remainder;
        begin
            remainder = 2'd0;
            for (bit_index = 9; bit_index >= 0; bit_index = bit_index - 1) begin
                partial = {remainder, word[bit_index]};
                quotient[bit_index] = (partial >= 3'd3);
                if (partial >= 3'd3)
                    remainder = partial[1:0] - 2'd3;
                else
                    remainder = partial[1:0];
            end
            split_word = {quotient[7:0], remainder};
        end
    endfunction

    // write lane placement
    wire [9:0] write_split = split_word(write_word);
    wire [7:0] write_row = write_split[9:2];
    wire [1:0] write_bank = write_split[1:0];

    reg  [2:0]  ram_write_enable;
    reg  [11:0] ram_write_mask;
    reg  [26:0] ram_write_address;
    reg  [95:0] ram_write_data;

    // route lane 0, and lane 1 holding the following word, to their SRAMs
    always @* begin : write_routing
        integer bank;
        for (bank = 0; bank < 3; bank = bank + 1) begin
            ram_write_enable[bank] = write_enable[0] && (write_bank == bank);
            ram_write_mask[4*bank +: 4] = write_mask[3:0];
            ram_write_address[9*bank +: 9] = {write_half, write_row};
            ram_write_data[32*bank +: 32] = write_data[31:0];
        end
        if (LANES > 1) begin
            for (bank = 0; bank < 3; bank = bank + 1) begin
                if (write_bank == (bank + 2) % 3) begin
                    ram_write_enable[bank] = write_enable[LANES-1];
                    ram_write_mask[4*bank +: 4] = write_mask[4*LANES-1 -: 4];
                    ram_write_data[32*bank +: 32] = write_data[32*LANES-1 -: 32];
                    if (bank == 0)
                        ram_write_address[9*bank +: 9] = {write_half, write_row + 8'd1};
                end
            end
        end
    end

    // read bank and row
    wire [9:0] read_split = split_word(read_word);
    wire [8:0] read_address = {read_half, read_split[9:2]};
    wire [1:0] read_bank = read_split[1:0];

    // macros
    // The macros and their capture registers are clocked by the ungated core clock, so that no gate sits in
    // front of them. Their chip selects come from the decoder and the mixer, which assert none while clk is
    // stopped.
    wire [31:0] ram_read_data0;
    wire [31:0] ram_read_data1;
    wire [31:0] ram_read_data2;

    mdc_sram_512x32 u_ram0 (
        .clk           (clk_core),
        .write_enable  (ram_write_enable[0]),
        .write_mask    (ram_write_mask[3:0]),
        .write_address (ram_write_address[8:0]),
        .write_data    (ram_write_data[31:0]),
        .read_enable   (read_enable && (read_bank == 2'd0)),
        .read_address  (read_address),
        .read_data     (ram_read_data0)
    );

    mdc_sram_512x32 u_ram1 (
        .clk           (clk_core),
        .write_enable  (ram_write_enable[1]),
        .write_mask    (ram_write_mask[7:4]),
        .write_address (ram_write_address[17:9]),
        .write_data    (ram_write_data[63:32]),
        .read_enable   (read_enable && (read_bank == 2'd1)),
        .read_address  (read_address),
        .read_data     (ram_read_data1)
    );

    mdc_sram_512x32 u_ram2 (
        .clk           (clk_core),
        .write_enable  (ram_write_enable[2]),
        .write_mask    (ram_write_mask[11:8]),
        .write_address (ram_write_address[26:18]),
        .write_data    (ram_write_data[95:64]),
        .read_enable   (read_enable && (read_bank == 2'd2)),
        .read_address  (read_address),
        .read_data     (ram_read_data2)
    );

    // capture registers
    // They load every cycle with no enable and no reset, so that synthesis infers no clock gate in front of them.
    reg [31:0] read_capture0;
    reg [31:0] read_capture1;
    reg [31:0] read_capture2;

    always @(posedge clk_core) begin
        read_capture0 <= ram_read_data0;
        read_capture1 <= ram_read_data1;
        read_capture2 <= ram_read_data2;
    end

    // select pipeline
    reg [1:0] read_select_sample;
    reg [1:0] read_select_capture;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_select_sample <= 2'd0;
            read_select_capture <= 2'd0;
        end else begin
            read_select_sample <= read_bank;
            read_select_capture <= read_select_sample;
        end
    end

    // select the captured word
    always @* begin
        case (read_select_capture)
            2'd1:    read_data = read_capture1;
            2'd2:    read_data = read_capture2;
            default: read_data = read_capture0;
        endcase
    end

endmodule
