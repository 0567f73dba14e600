// Pixel output FIFO
module mdc_async_fifo #(
    parameter ALMOST_FULL_LEVEL = 24
) (
    // core side
    input             write_clk,
    input             write_rst_n,
    input             write_valid,
    input      [25:0] write_data,
    output reg [5:0]  write_level,
    output reg        write_almost_full,

    // pixel side
    input             read_clk,
    input             read_rst_n,
    input             read_ready,
    output            read_valid,
    output     [25:0] read_data
);

    // storage
    // No reset, because the read side never reads an entry that was not written.
    reg [25:0] storage [0:31];

    // write pointer
    reg  [5:0] write_binary;
    reg  [5:0] write_gray;
    wire [5:0] read_gray_sync;

    // read pointer
    reg  [5:0] read_binary;
    reg  [5:0] read_gray;
    wire [5:0] write_gray_sync;

    // convert the synchronized read pointer to binary
    reg [5:0] read_binary_sync;
    integer bit_index;

    always @* begin
        read_binary_sync[5] = read_gray_sync[5];
        for (bit_index = 4; bit_index >= 0; bit_index = bit_index - 1)
            read_binary_sync[bit_index] = read_binary_sync[bit_index + 1] ^ read_gray_sync[bit_index];
    end

    // refuse a write into a full FIFO
    wire write_full = (write_gray == {~read_gray_sync[5:4], read_gray_sync[3:0]});
    wire write_accept = write_valid && !write_full;

    wire [5:0] write_binary_next = write_binary + {5'd0, write_accept};

    always @(posedge write_clk) begin
        if (write_accept)
            storage[write_binary[4:0]] <= write_data;
    end

    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_binary <= 6'd0;
            write_gray <= 6'd0;
        end else begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ {1'b0, write_binary_next[5:1]};
        end
    end

    // write-side level
    // Level and almost-full count from the pointers of the previous cycle, so the mixer allows for that lag.
    wire [5:0] level_next = write_binary - read_binary_sync;

    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_level <= 6'd0;
            write_almost_full <= 1'b0;
        end else begin
            write_level <= level_next;
            write_almost_full <= (level_next >= ALMOST_FULL_LEVEL);
        end
    end

    // pointer synchronizers
    mdc_sync #(
        .WIDTH (6)
    ) u_read_pointer_sync (
        .clk        (write_clk),
        .rst_n      (write_rst_n),
        .data_async (read_gray),
        .data_sync  (read_gray_sync)
    );

    mdc_sync #(
        .WIDTH (6)
    ) u_write_pointer_sync (
        .clk        (read_clk),
        .rst_n      (read_rst_n),
        .data_async (write_gray),
        .data_sync  (write_gray_sync)
    );

    // read side
    assign read_valid = (read_gray != write_gray_sync);
    assign read_data = storage[read_binary[4:0]];

    wire [5:0] read_binary_next = read_binary + {5'd0, read_ready && read_valid};

    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_binary <= 6'd0;
            read_gray <= 6'd0;
        end else begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ {1'b0, read_binary_next[5:1]};
        end
    end

endmodule
