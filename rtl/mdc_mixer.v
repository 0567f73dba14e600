// Plane mixer
module mdc_mixer (
    input         clk_core,
    input         clk_plane0,
    input         clk_plane1,
    input  [1:0]  gate_enable,
    input         core_link_pix_rst_n,

    // line events and registers
    input         line_event,
    input         event_active,
    input  [10:0] event_line,
    input  [23:0] background,
    input  [1:0]  plane_on,

    // plane 0 line state
    input         line_ready0,
    input  [2:0]  line_format0,
    input  [10:0] line_x_start0,
    input  [10:0] line_width0,
    input  [7:0]  line_alpha0,
    input  [10:0] decoded_count0,

    // plane 1 line state
    input         line_ready1,
    input  [2:0]  line_format1,
    input  [10:0] line_x_start1,
    input  [10:0] line_width1,
    input  [7:0]  line_alpha1,
    input  [10:0] decoded_count1,

    // line buffer read ports
    output        buffer0_read_enable,
    output        buffer0_read_half,
    output [9:0]  buffer0_read_word,
    input  [31:0] buffer0_read_data,
    output        buffer1_read_enable,
    output        buffer1_read_half,
    output [9:0]  buffer1_read_word,
    input  [31:0] buffer1_read_data,

    // CLUT read ports
    output        clut0_read_enable,
    output [7:0]  clut0_read_address,
    input  [31:0] clut0_read_data,
    output        clut1_read_enable,
    output [7:0]  clut1_read_address,
    input  [31:0] clut1_read_data,

    // CLUT slot state
    output        clut_slot,
    output        clut_idle,
    output        clut_line_done,
    input         clut0_previous_done,
    input         clut1_previous_done,

    // output FIFO write side
    output        fifo_write_valid,
    output [25:0] fifo_write_data,
    input         fifo_almost_full
);

    localparam [1:0] STATE_DONE = 2'd0;
    localparam [1:0] STATE_WAIT = 2'd1;
    localparam [1:0] STATE_RUN  = 2'd2;

    localparam [10:0] LAST_PIXEL = 11'd1279;

    // Return the radix-4 partial product of one digit from the precomputed multiples.
    function automatic [10:0] digit_row;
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
    reg [1:0]  state;
    reg [10:0] pixel_x;
    reg        slot;
    reg        line_frame;
    reg [23:0] line_background;
    reg [1:0]  line_plane_on;

    // wait for the CLUT writes of the previous slot
    wire clut_ready = (clut0_previous_done || !line_plane_on[0]) && (clut1_previous_done || !line_plane_on[1]);

    // issue a pixel while the FIFO has room for every pixel in flight
    wire issue = (state == STATE_RUN) && !fifo_almost_full;

    always @(posedge clk_core or negedge core_link_pix_rst_n) begin
        if (!core_link_pix_rst_n) begin
            state <= STATE_DONE;
            pixel_x <= 11'd0;
            slot <= 1'b0;
            line_frame <= 1'b0;
            line_background <= 24'd0;
            line_plane_on <= 2'd0;
        end else if (line_event) begin
            state <= event_active ? STATE_WAIT : STATE_DONE;
            pixel_x <= 11'd0;
            slot <= ~slot;
            line_frame <= (event_line == 11'd0);
            line_background <= background;
            line_plane_on <= plane_on;
        end else begin
            if ((state == STATE_WAIT) && clut_ready)
                state <= STATE_RUN;
            if (issue) begin
                pixel_x <= pixel_x + 11'd1;
                if (pixel_x == LAST_PIXEL)
                    state <= STATE_DONE;
            end
        end
    end

    // pixel flags c0 to c6
    reg [6:0] valid;
    reg [6:0] line_start;
    reg [6:0] frame_start;

    always @(posedge clk_core or negedge core_link_pix_rst_n) begin
        if (!core_link_pix_rst_n) begin
            valid <= 7'd0;
            line_start <= 7'd0;
            frame_start <= 7'd0;
        end else begin
            valid <= {valid[5:0], issue};
            line_start <= {line_start[5:0], issue && (pixel_x == 11'd0)};
            frame_start <= {frame_start[5:0], issue && (pixel_x == 11'd0) && line_frame};
        end
    end

    // CLUT slot state
    // The CLUT is read in c2, so the queue may write once no pixel is in c0 to c2 and none is issued.
    assign clut_slot = slot;
    assign clut_idle = (state != STATE_RUN) && (valid[2:0] == 3'd0);
    assign clut_line_done = (state == STATE_DONE);

    // issue to the planes that are on
    wire [1:0] plane_issue = {2{issue}} & line_plane_on;
    wire [1:0] plane_pixel_c0 = {2{valid[0]}} & line_plane_on;
    wire [1:0] plane_pixel_c2 = {2{valid[2]}} & line_plane_on;

    // plane stages c0 to c4
    wire [7:0]  plane0_alpha;
    wire [26:0] plane0_difference;
    wire [32:0] plane0_difference_x3;
    wire [7:0]  plane1_alpha;
    wire [26:0] plane1_difference;
    wire [32:0] plane1_difference_x3;

    mdc_mixer_plane u_plane0 (
        .clk                 (clk_plane0),
        .clk_core            (clk_core),
        .gate_enable         (gate_enable[0]),
        .rst_n               (core_link_pix_rst_n),
        .line_event          (line_event),
        .event_half          (event_line[0]),
        .line_ready          (line_ready0),
        .line_format         (line_format0),
        .line_x_start        (line_x_start0),
        .line_width          (line_width0),
        .line_alpha          (line_alpha0),
        .decoded_count       (decoded_count0),
        .under               (line_background),
        .issue               (plane_issue[0]),
        .pixel_c0            (plane_pixel_c0[0]),
        .pixel_c2            (plane_pixel_c2[0]),
        .buffer_read_enable  (buffer0_read_enable),
        .buffer_read_half    (buffer0_read_half),
        .buffer_read_word    (buffer0_read_word),
        .buffer_read_data    (buffer0_read_data),
        .clut_read_enable    (clut0_read_enable),
        .clut_read_address   (clut0_read_address),
        .clut_read_data      (clut0_read_data),
        .pixel_alpha         (plane0_alpha),
        .pixel_difference    (plane0_difference),
        .pixel_difference_x3 (plane0_difference_x3)
    );

    // Plane 1 is blended over plane 0's result, which is not known yet, so its difference is taken to zero.
    mdc_mixer_plane u_plane1 (
        .clk                 (clk_plane1),
        .clk_core            (clk_core),
        .gate_enable         (gate_enable[1]),
        .rst_n               (core_link_pix_rst_n),
        .line_event          (line_event),
        .event_half          (event_line[0]),
        .line_ready          (line_ready1),
        .line_format         (line_format1),
        .line_x_start        (line_x_start1),
        .line_width          (line_width1),
        .line_alpha          (line_alpha1),
        .decoded_count       (decoded_count1),
        .under               (24'd0),
        .issue               (plane_issue[1]),
        .pixel_c0            (plane_pixel_c0[1]),
        .pixel_c2            (plane_pixel_c2[1]),
        .buffer_read_enable  (buffer1_read_enable),
        .buffer_read_half    (buffer1_read_half),
        .buffer_read_word    (buffer1_read_word),
        .buffer_read_data    (buffer1_read_data),
        .clut_read_enable    (clut1_read_enable),
        .clut_read_address   (clut1_read_address),
        .clut_read_data      (clut1_read_data),
        .pixel_alpha         (plane1_alpha),
        .pixel_difference    (plane1_difference),
        .pixel_difference_x3 (plane1_difference_x3)
    );

    integer blend0_channel;
    integer weight1_channel;
    integer blend1_channel;

    // c5 blend plane 0 over the background
    // out = under + ((pixel - under) * w) >> 8 is the blend formula rearranged, with an arithmetic shift.
    wire [7:0] alpha0 = plane0_alpha & {8{line_plane_on[0]}};

    reg [10:0] blend0_multiple1;
    reg [10:0] blend0_multiple3;
    reg [10:0] blend0_row0;
    reg [10:0] blend0_row1;
    reg [10:0] blend0_row2;
    reg [10:0] blend0_row3;
    reg [15:0] blend0_carry_row;
    reg [15:0] blend0_sum;
    reg [23:0] blend0;

    always @* begin
        for (blend0_channel = 0; blend0_channel < 3; blend0_channel = blend0_channel + 1) begin
            blend0_multiple1 = {{2{plane0_difference[9*blend0_channel + 8]}}, plane0_difference[9*blend0_channel +: 9]};
            blend0_multiple3 = plane0_difference_x3[11*blend0_channel +: 11];
            blend0_row0 = digit_row(alpha0[1:0], blend0_multiple1, blend0_multiple3);
            blend0_row1 = digit_row(alpha0[3:2], blend0_multiple1, blend0_multiple3);
            blend0_row2 = digit_row(alpha0[5:4], blend0_multiple1, blend0_multiple3);
            blend0_row3 = digit_row(alpha0[7:6], blend0_multiple1, blend0_multiple3);
            blend0_carry_row = alpha0[7] ? {{5{blend0_multiple1[10]}}, blend0_multiple1} : 16'd0;
            blend0_sum = {{5{blend0_row0[10]}}, blend0_row0}
                       + {{3{blend0_row1[10]}}, blend0_row1, 2'd0}
                       + {blend0_row2[10], blend0_row2, 4'd0}
                       + {blend0_row3[9:0], 6'd0}
                       + blend0_carry_row
                       + {line_background[8*blend0_channel +: 8], 8'd0};
            blend0[8*blend0_channel +: 8] = blend0_sum[15:8];
        end
    end

    reg [23:0] blend0_c6;

    always @(posedge clk_core) begin
        blend0_c6 <= blend0;
    end

    // c5 weight plane 1
    // 256 - w is ~a + ~a[7] for w = a + a[7].
    wire [8:0] remain1 = {1'b0, ~plane1_alpha} + {8'd0, ~plane1_alpha[7]};

    reg [10:0] weight1_multiple1;
    reg [10:0] weight1_multiple3;
    reg [10:0] weight1_row0;
    reg [10:0] weight1_row1;
    reg [10:0] weight1_row2;
    reg [10:0] weight1_row3;
    reg [47:0] weighted1;

    always @* begin
        for (weight1_channel = 0; weight1_channel < 3; weight1_channel = weight1_channel + 1) begin
            weight1_multiple1 = {2'd0, plane1_difference[9*weight1_channel +: 9]};
            weight1_multiple3 = plane1_difference_x3[11*weight1_channel +: 11];
            weight1_row0 = digit_row(plane1_alpha[1:0], weight1_multiple1, weight1_multiple3);
            weight1_row1 = digit_row(plane1_alpha[3:2], weight1_multiple1, weight1_multiple3);
            weight1_row2 = digit_row(plane1_alpha[5:4], weight1_multiple1, weight1_multiple3);
            weight1_row3 = digit_row(plane1_alpha[7:6], weight1_multiple1, weight1_multiple3);
            weighted1[16*weight1_channel +: 16] = {5'd0, weight1_row0}
                                        + {3'd0, weight1_row1, 2'd0}
                                        + {1'd0, weight1_row2, 4'd0}
                                        + {weight1_row3[9:0], 6'd0}
                                        + (plane1_alpha[7] ? {5'd0, weight1_multiple1} : 16'd0);
        end
    end

    reg [47:0] weighted1_c6;
    reg [8:0]  remain1_c6;
    reg [9:0]  remain1_x3_c6;

    always @(posedge clk_plane1) begin
        weighted1_c6 <= weighted1;
        remain1_c6 <= remain1;
        remain1_x3_c6 <= {1'b0, remain1} + {remain1, 1'b0};
    end

    // c6 blend plane 1 over plane 0
    // A plane that is off adds nothing and keeps all of plane 0, whatever its stopped registers hold.
    wire [47:0] weighted1_on = weighted1_c6 & {48{line_plane_on[1]}};
    wire [8:0]  remain1_on = line_plane_on[1] ? remain1_c6 : 9'd256;
    wire [9:0]  remain1_x3_on = line_plane_on[1] ? remain1_x3_c6 : 10'd768;

    reg [10:0] blend1_row0;
    reg [10:0] blend1_row1;
    reg [10:0] blend1_row2;
    reg [10:0] blend1_row3;
    reg [15:0] blend1_sum;
    reg [23:0] blend1;

    always @* begin
        for (blend1_channel = 0; blend1_channel < 3; blend1_channel = blend1_channel + 1) begin
            blend1_row0 = digit_row(blend0_c6[8*blend1_channel +: 2], {2'd0, remain1_on}, {1'b0, remain1_x3_on});
            blend1_row1 = digit_row(blend0_c6[8*blend1_channel + 2 +: 2], {2'd0, remain1_on}, {1'b0, remain1_x3_on});
            blend1_row2 = digit_row(blend0_c6[8*blend1_channel + 4 +: 2], {2'd0, remain1_on}, {1'b0, remain1_x3_on});
            blend1_row3 = digit_row(blend0_c6[8*blend1_channel + 6 +: 2], {2'd0, remain1_on}, {1'b0, remain1_x3_on});
            blend1_sum = {5'd0, blend1_row0}
                       + {3'd0, blend1_row1, 2'd0}
                       + {1'd0, blend1_row2, 4'd0}
                       + {blend1_row3[9:0], 6'd0}
                       + weighted1_on[16*blend1_channel +: 16];
            blend1[8*blend1_channel +: 8] = blend1_sum[15:8];
        end
    end

    // write the FIFO at the end of c6
    assign fifo_write_valid = valid[6];
    assign fifo_write_data = {frame_start[6], line_start[6], blend1};

endmodule
