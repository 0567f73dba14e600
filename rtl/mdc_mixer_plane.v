// Mixer plane stages
module mdc_mixer_plane (
    input             clk,
    input             clk_core,
    input             gate_enable,
    input             rst_n,

    // line state
    input             line_event,
    input             event_half,
    input             line_ready,
    input      [2:0]  line_format,
    input      [10:0] line_x_start,
    input      [10:0] line_width,
    input      [7:0]  line_alpha,
    input      [10:0] decoded_count,
    input      [23:0] under,

    // pixel issue and the ungated pixel flags of c0 and c2
    input             issue,
    input             pixel_c0,
    input             pixel_c2,

    // line buffer read port
    output            buffer_read_enable,
    output reg        buffer_read_half,
    output reg [9:0]  buffer_read_word,
    input      [31:0] buffer_read_data,

    // CLUT read port
    output            clut_read_enable,
    output     [7:0]  clut_read_address,
    input      [31:0] clut_read_data,

    // pixel for the blend stages
    output reg [7:0]  pixel_alpha,
    output reg [26:0] pixel_difference,
    output reg [32:0] pixel_difference_x3
);

    localparam [2:0] FORMAT_DYUV = 3'd4;

    // Return the radix-4 partial product of one digit from the precomputed multiples.
    function [10:0] digit_row;
        input [1:0]  digit;
        input [10:0] multiple1;
        input [10:0] multiple3;
        begin
            case (digit)
                2'd0:    digit_row = 11'd0;
                2'd1:    digit_row = multiple1;
                2'd2:    digit_row = {multiple1[9:0], 1'b0};
                default: digit_row = multiple3;
            endcase
        end
    endfunction

    // line state
    reg        line_dyuv;
    reg [8:0]  line_weight;
    reg [10:0] line_weight_x3;
    reg [10:0] line_limit;
    reg [11:0] pixel_index;

    // load the banks of the ungated clock only while the plane clock runs
    // Each of them has a gate of its own, which must not sit behind the plane gate.
    wire line_load = gate_enable && line_event;
    wire index_load = gate_enable && (line_event || issue);

    // take the plane state at the line event
    wire [8:0]  weight = {1'b0, line_alpha} + {8'd0, line_alpha[7]};
    wire [10:0] decoded_limit = (decoded_count < line_width) ? decoded_count : line_width;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            line_dyuv <= 1'b0;
            line_weight <= 9'd0;
            line_weight_x3 <= 11'd0;
            line_limit <= 11'd0;
            buffer_read_half <= 1'b0;
        end else if (line_load) begin
            line_dyuv <= (line_format == FORMAT_DYUV);
            line_weight <= weight;
            line_weight_x3 <= {2'd0, weight} + {1'b0, weight, 1'b0};
            line_limit <= line_ready ? decoded_limit : 11'd0;
            buffer_read_half <= event_half;
        end
    end

    // step the plane pixel index with the screen position
    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n)
            pixel_index <= 12'd0;
        else if (index_load) begin
            if (line_event)
                pixel_index <= 12'd0 - {1'b0, line_x_start};
            else
                pixel_index <= pixel_index + 12'd1;
        end
    end

    always @(posedge clk_core) begin
        if (rst_n) begin
            plane_state_gated: assert (gate_enable || !(line_load || index_load));
        end
    end

    wire visible = !pixel_index[11] && (pixel_index[10:0] < line_limit);

    // c0 read request
    reg visible_c0;
    reg odd_c0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            visible_c0 <= 1'b0;
        else
            visible_c0 <= issue && visible;
    end

    always @(posedge clk) begin
        buffer_read_word <= pixel_index[10:1];
        odd_c0 <= pixel_index[0];
    end

    // qualify the reads with ungated state
    // Flags frozen by a stopped plane clock then start no read when the clock runs again.
    assign buffer_read_enable = visible_c0 && pixel_c0;

    // c1 line buffer access
    reg visible_c1;
    reg odd_c1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            visible_c1 <= 1'b0;
        else
            visible_c1 <= visible_c0;
    end

    always @(posedge clk) begin
        odd_c1 <= odd_c0;
    end

    // c2 select the pixel and address the CLUT
    reg visible_c2;
    reg odd_c2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            visible_c2 <= 1'b0;
        else
            visible_c2 <= visible_c1;
    end

    always @(posedge clk) begin
        odd_c2 <= odd_c1;
    end

    wire [15:0] buffer_pixel = odd_c2 ? buffer_read_data[31:16] : buffer_read_data[15:0];

    assign clut_read_enable = visible_c2 && pixel_c2 && !line_dyuv;
    assign clut_read_address = buffer_pixel[7:0];

    // repeat the pair chroma for both pixels
    // A delta-YUV word holds {Y1, Cr, Y0, Cb}.
    wire [23:0] dyuv_color = {buffer_pixel[15:8], buffer_read_data[7:0], buffer_read_data[23:16]};

    // c3 CLUT access
    reg        visible_c3;
    reg [23:0] dyuv_color_c3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            visible_c3 <= 1'b0;
        else
            visible_c3 <= visible_c2;
    end

    always @(posedge clk) begin
        dyuv_color_c3 <= dyuv_color;
    end

    // c4 pixel color and alpha
    reg        visible_c4;
    reg [23:0] dyuv_color_c4;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            visible_c4 <= 1'b0;
        else
            visible_c4 <= visible_c3;
    end

    always @(posedge clk) begin
        dyuv_color_c4 <= dyuv_color_c3;
    end

    // make a hidden pixel transparent
    wire [23:0] color = line_dyuv ? dyuv_color_c4 : clut_read_data[23:0];
    wire [7:0]  source_alpha = line_dyuv ? 8'hff : clut_read_data[31:24];
    wire [7:0]  alpha = visible_c4 ? source_alpha : 8'd0;

    // weight the pixel alpha by the plane alpha
    wire [10:0] alpha_row0 = digit_row(alpha[1:0], {2'd0, line_weight}, line_weight_x3);
    wire [10:0] alpha_row1 = digit_row(alpha[3:2], {2'd0, line_weight}, line_weight_x3);
    wire [10:0] alpha_row2 = digit_row(alpha[5:4], {2'd0, line_weight}, line_weight_x3);
    wire [10:0] alpha_row3 = digit_row(alpha[7:6], {2'd0, line_weight}, line_weight_x3);
    wire [15:0] alpha_product = {5'd0, alpha_row0} + {3'd0, alpha_row1, 2'd0} + {1'd0, alpha_row2, 4'd0} + {alpha_row3[9:0], 6'd0};

    // take the difference to the color underneath
    reg [26:0] difference;
    reg [32:0] difference_x3;
    integer channel;

    always @* begin
        for (channel = 0; channel < 3; channel = channel + 1) begin
            difference[9*channel +: 9] = {1'b0, color[8*channel +: 8]} - {1'b0, under[8*channel +: 8]};
            difference_x3[11*channel +: 11] = {{2{difference[9*channel + 8]}}, difference[9*channel +: 9]}
                                            + {difference[9*channel + 8], difference[9*channel +: 9], 1'b0};
        end
    end

    always @(posedge clk) begin
        pixel_alpha <= alpha_product[15:8];
        pixel_difference <= difference;
        pixel_difference_x3 <= difference_x3;
    end

endmodule
